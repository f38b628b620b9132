r17, r18 and r20: function checks on the gated RTL
==================================================

Before any layout of release 2.0, sign-off's function checks ran on the RTL
with the register-bank clock gates (``signoff run signoff/abaya_bf.toml
--only lock,design,bench,coverage,mutants -j 6``, each with its own output
folder). Run r17 took the first gated RTL, which also gated the ring nodes'
command and data registers. Those gates were then taken off again, because
the equivalence checker could not pair the gated ring-node registers with
revision 2's (verification notes, Equivalence with revision 2), and run r18
took the RTL that the first layout was built from. The four-state reset run
on that layout (run r19) found the holding bank's gate unknown after reset,
so the bank's gate now also opens during reset, and run r20 took that RTL,
which is release 2.0's.

==================  ================  ================  ================  =====
Figure              r17               r18               r20               Bar
==================  ================  ================  ================  =====
bench runs          8 of 8 pass       8 of 8 pass       8 of 8 pass       all
mutants, all        29 of 30 (96.7%)  29 of 30 (96.7%)  29 of 30 (96.7%)  26
mutants, control    17 of 20 (85%)    17 of 20 (85%)    17 of 20 (85%)    14
                    and 1 equivalent  and 1 equivalent  and 1 equivalent
lines               99.83%            99.83%            99.83%            90%
branches            99.16%            99.16%            99.16%            90%
mutants time        322 s             325 s             372 s             -
==================  ================  ================  ================  =====

All three runs left the same survivors: 16 (FIFO ``wr_gray`` not reset), 100 (a
BIST engine leaving IDLE as if start were high), 101 (the BIST gate's reset
term inverted) and 106 (the replica read in every cycle). Mutant 102 of this
draw, a BIST count bit stuck in the IDLE branch, was proved equivalent. The
verification notes give the reason for each survivor; none changes a pin
under inputs that the specification allows, so no run of the locked bench
can catch it, and the bars hold without them::

    PASS  mutants      2 of 2 items passed, 325 s
        note: survivor 16 (all): rtl/async_fifo.v:60: u_core.u_fifo.wr_gray is never reset
        note: survivor 100 (control): rtl/bist_engine.v:87: u_core.u_bist_ring_1.start stuck at 1 ...
        note: survivor 101 (control): rtl/bist_engine.v:32: '~rst_n' inverted in 'start | busy | ~rst_n' ...
        note: survivor 106 (control): rtl/correlator.v:315: u_core.u_correlator.in_slot stuck at 1 ...

Coverage misses the same places in all three runs: lines 181 and 182 of
``rtl/bist_engine.v`` (a failure on a good memory), and the ``else`` arms of
``rtl/bist_engine.v:87``, ``rtl/peak_interpolator.v:64`` and
``rtl/phase_unit.v:116`` with one more branch.
