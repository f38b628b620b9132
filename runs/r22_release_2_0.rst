r22: release run of release 2.0
===============================

Run r22 is the release run of release 2.0: ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` in a clean clone of commit
ae0e411, placed beside the locked files so that the lock check compares
them. It rebuilt the layout from the sources (final DEF and netlist byte for
byte those of run r21) and took 41 minutes in all. Sign-off read **SIGNOFF
PASS** with the release bars, 30 passed, and matched the 17 figures that
run r21 had recorded (``runs/r22_signoff.txt``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=13.889 period_ns=8.695 setup_slack_ns=0.59302 hold_slack_ns=0.069315 ... core_power_mw=13.512
    SIGNOFF PASS abaya_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The core power goal (at most 20.85 mW) reads 13.512 mW, 48.2% below
release 1.1's 26.064 mW (run r16). ``runs/r22_power_breakdown.rst`` has
both runs side by side by unit and by kind:

======================  ===========  ==========  ===========
Kind                    r16 (mW)     r22 (mW)    Change (mW)
======================  ===========  ==========  ===========
flop clock pins         13.903       5.031       -8.872
flop data               1.342        1.449       +0.107
clock tree              7.269        3.569       -3.700
logic                   1.846        1.762       -0.084
SRAM                    1.680        1.678       -0.002
pads                    0.112        0.377       +0.265
core (total less pads)  26.064       13.512      -12.552
======================  ===========  ==========  ===========

The flops clocked in an average cycle fell from 3,929 to 1,501: the peak
unit from 1,434 to 250, the sample rings from 568 to 52, the result banks
and SRAM outputs from 444 to 8, and the correlator's control from 469 to
242. The power breakdown takes a clock pin's energy per toggle from Liberty
at the median slew in the slow setup report, which was 49 ps on release
1.1 and 95 ps here, where the leaf buffers were stepped down. The note that
the layout tool gives flops about half the internal power that sign-off
does still holds. Every figure here is sign-off's.

Every own check passed and refused its bad input, with the figures of run
r21: scan shift through chains of 2058, 2057, 2057 and 2053 flops, the
four-state reset run with 141 gates (RTL) and 192 gates and copies
(netlist) known, BIST 12 of 12 with ``ring_irq``, utilization 53.17%,
spares 1.92% within 220.6 um, decap 61.37%, TopMetal2 5.00 um, IR in shift
0.36% and 0.33% (0101), the RTL proof (856 registers paired, 10 strobes
added) and the gating report (192 gate cells, 6,841 flops gated, 1,462
ungated, each against its reason in ``flow/ungated_reasons.txt``,
``runs/r22_gating_report.rst``). With the fill's load the setup slack reads
+0.269 ns (func, slow) and the hold slack +0.072 ns (shift, fast), and the
fill-load session read shift hold at the fast corner within 2 ps of
sign-off's this time.

The timing tables and worst paths are ``runs/r22_timing.rst`` and
``runs/r22_worst_paths.rst``; the clock gates' enable paths were added to
the latter after the run, from the run's own sign-off folder. The worst
enable setup at the slow corner is +0.806 ns, into a peak entry's maximum
gate whose clock comes 0.7 ns before that of the flop that launches its
enable. The clock trees are in ``runs/r22_clocks.txt`` and, per gate with
its enable slack from the tree stage, in ``runs/r22_cts_clocks.txt``.

Not run here: the kit's extra DRC rules, which a release of over 10,000
cells leaves out (run r23 ran them on the same layout, clean), and the hand-off views, which were written and
read back on run r21's identical layout.
