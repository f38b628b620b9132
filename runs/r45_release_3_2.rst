r45: release run of release 3.2
===============================

Run r45 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit 3b613ff placed beside the locked files, with ``build`` linked to an
empty folder. It rebuilt the layout from the sources, its DEF and netlist
byte for byte those of runs r41 to r44, ran sign-off with eight jobs and
then every own check of release 3.2 with its bad inputs. Sign-off read
**SIGNOFF PASS**, 30 passed, with the release bars (lock, and record 19 of
19). ``runs/r45_signoff.txt`` holds sign-off's lines::

    PASS  bench        13 of 13 items passed, 163 s
            note: the runs took 79 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 725 s
    PASS  slack        42 of 42 items passed, 1248 s
    PASS  power        5 of 5 items passed, 2850 s
            note: activity is counted from 3.09001e+06 to 8.97953e+06 ns of the run's 1.15631e+07
    PASS  drc          3 of 3 items passed, 3084 s
    PASS  ir           2 of 2 items passed, 3312 s
    PASS  mutants      2 of 2 items passed, 3707 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS abaya_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed and refused its bad input, so ``make signoff``
ended with status 0 after 135 minutes. The own checks' results:

* Scan shift through chains of 2,060, 2,060, 2,059 and 2,055 flops, each
  checked bit for bit at ``scan_out``.
* Four-state reset runs: 84 signals and 143 clock gates known on the RTL,
  7 output groups and 193 gate cells on the netlist, ``scan_out`` held at
  0000.
* Utilization 53.14%, spares 1.92% (78 groups) with the farthest flop
  219.9 um from a group, decap 61.44% of the core rows, TopMetal2 spacing
  5.00 um.
* BIST of the 11 SRAMs on the final netlist: 12 of 12 cases, each failing
  memory named, ``ring_irq`` set.
* Fill-load bound: setup +0.316 to +0.044 ns (func, slow), worst hold with
  fill +0.041 ns (shift, fast).
* IR drop in shift: 0.38% on VDD and 0.34% on VSS with the alternating
  (0101) pattern at 26.9 mW, 0.27% and 0.23% with the random one.
* Gating report: 193 gate cells, 6,874 gated flops and 1,438 ungated.
* RTL check against release 3.1: 867 registers matched, none added or
  removed, one listed change (``lag_break``).
* Crossing stability: ``STABILITY PASS: 136 destinations of 4 crossings
  held through 16 runs``, 507 s.

Bad inputs refused, by name: ``scan_link_cut``, ``reset_removed``,
``core_enlarged``, ``spares_removed``, ``fill_removed``, ``tm2_close``,
``result_dn_fail_tied``, ``fill_heavy``, ``ir_shift_tight_limit``,
``arrival_cut``, ``gate_enable_tied_high``, ``value_enable_high``,
``sram_output_late``, ``scan_link_short``, ``instance_missing``,
``config_req_setup_long``, ``scan_out_gate_open``, ``stability_release_2.1``
and ``time_down_gate_tied`` (``make signoff``'s output).

Release 3.2 against release 3.1
-------------------------------

Release 3.1's figures are those of its release run r35. TNS is 0 in every
mode and corner of both. ``runs/r45_timing.rst`` has the tables by clock,
port and corner, ``runs/r45_worst_paths.rst`` the worst paths per clock,
interface and crossing, and ``runs/r45_clocks.txt`` the clock trees (all
three written by ``make timing-report`` from this run).

=======================================  ===============  ===============
Figure                                   Release 3.1      Release 3.2
=======================================  ===============  ===============
cells synthesized                        34,964           33,990
standard cell area (um2)                 878,953          869,626
utilization (routed)                     53.19%           53.14%
die (um)                                 2,597            2,594
setup, func slow, worst (ns)             +0.476           +0.316
setup, func slow, clk_core's own (ns)    +0.575           +0.465
setup, func typical / fast (ns)          +2.587 / +3.777  +2.446 / +3.663
hold, func slow / typical / fast (ns)    +0.271 / +0.159  +0.284 / +0.148
                                         / +0.069         / +0.059
hold, shift fast (ns)                    +0.100           +0.090
fill bound, func slow setup (ns)         +0.123           +0.044
fill bound, worst hold (ns)              +0.074           +0.041
power window (ms)                        3.090 to 8.980   3.090 to 8.980
power_mw                                 17.013           16.828
core power (mW)                          16.987           16.802
IR drop at the workload, VDD / VSS       0.284% / 0.244%  0.273% / 0.237%
IR drop in shift (0101), VDD / VSS       0.37% / 0.34%    0.38% / 0.34%
spares, share and reach                  1.61%, 219.4 um  1.92%, 219.9 um
decap                                    61.19%           61.44%
clock gate cells (with copies)           203              193
reset-x netlist gates known              203              193
crossing destinations held               138              136
=======================================  ===============  ===============

The worst setup path is still the clk_ring to clk_core read path of ring
node 3 under its 6 ns bound (``command[4]`` to ``rdata[23]``), and the fill
bound's worst is the same path family (``command[0]`` to ``rdata[30]``).
The peak unit's clock gate has two copies fewer in this layout, so the
crossing stability check traces 136 destinations, the two gone being
``u_clock_gate.u_cell_copy4`` and ``copy5`` of the peak unit
(``runs/r45_crossing_destinations.txt``).

Timing-annotated runs
---------------------

The SDF of each corner was written from this run's extraction; every entry
was applied in every run. Counts are violations; groups 1 to 3 are exempt,
"left" fails a run.

==========  ======  =======  ===========  ==========  =======  =======  =======  ====  =======
Run         Corner  Wall     Checks       Violations  Group 1  Group 2  Group 3  Left  Verdict
==========  ======  =======  ===========  ==========  =======  =======  =======  ====  =======
scan shift  slow    63 s     150,775      0           0        0        0        0     PASS
scan shift  fast    74 s     150,776      0           0        0        0        0     PASS
BIST        slow    64 s     1,809,300    948         24       924      0        0     PASS
BIST        fast    62 s     1,809,312    72          12       0        60       0     PASS
reset run   slow    3 s      150,775      84          0        84       0        0     PASS
reset run   fast    3 s      150,776      0           0        0        0        0     PASS
workload    slow    1,612 s  150,775      524         406      77       41       0     PASS
workload    fast    1,578 s  150,776      154         144      0        10       0     PASS
==========  ======  =======  ===========  ==========  =======  =======  =======  ====  =======

Every group 2 count is from ``rst_core_n``. The lap run of the bench is not
among the timed runs, nor among sign-off's gate-level runs: it runs on the
RTL in ``make bench`` and CI.

What was not run
----------------

The kit's extra DRC rules, which a release run of over 10,000 cells leaves
out, are run r44 on the same layout (clean). The hand-off views are run
r43. Nothing else of ``make signoff`` was skipped.
