r26: release run of releases 2.0 and 2.1
========================================

Run r26 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit 3058f60 placed beside the locked files, with ``build`` linked to an
empty folder. It rebuilt release 2.0 from the sources (its DEF byte for
byte run r22's) and release 2.1 from that database (its DEF byte for byte
run r24's), then ran sign-off for both configurations side by side with
seven jobs each, and the own checks of each release.

=============================  ==============================  ==============================
Item                           ``signoff/abaya_bf.toml``       ``signoff/abaya_bf_rel21.toml``
=============================  ==============================  ==============================
verdict                        SIGNOFF PASS, 30 passed         SIGNOFF PASS, 31 passed
lock                           PASS                            PASS
record                         17 of 17                        17 of 17
frozen                         not applicable                  11 of 11
goals                          3 of 3                          7 of 7
=============================  ==============================  ==============================

``runs/r26_signoff_rel20.txt`` and ``runs/r26_signoff_rel21.txt`` hold the
checks. Release 2.1's frozen check gives 0 cells added, removed, resized or
moved, and 13 nets rerouted. Its equivalence check compared with
``scan_en = 0, test_mode = 0`` and proved ``scan_out`` equal to the RTL's 0.

Before and after
----------------

Sign-off's figures, release 2.0 against release 2.1, both from this run.
TNS is 0 in every mode and corner of both.

=======================================  ===============  ===============
Figure                                   Release 2.0      Release 2.1
=======================================  ===============  ===============
setup, func slow (ns)                    +0.593           +0.593
setup, func typical (ns)                 +2.640           +2.640
setup, func fast (ns)                    +3.817           +3.817
hold, func slow (ns)                     +0.211           +0.211
hold, func typical (ns)                  +0.137           +0.137
hold, func fast (ns)                     +0.069           +0.069
setup, shift slow (ns)                   +15.392          +15.392
setup, shift typical (ns)                +16.702          +16.702
setup, shift fast (ns)                   +17.467          +17.467
hold, shift slow (ns)                    +0.315           +0.315
hold, shift typical (ns)                 +0.188           +0.188
hold, shift fast (ns)                    +0.097           +0.097
clk_core's own paths, setup slow (ns)    +0.651           +0.651
fill bound, func slow setup (ns)         +0.269           +0.269
fill bound, shift fast hold (ns)         +0.072           +0.072
power_mw                                 13.889           13.586
pad_power_mw                             0.377            0.074
core power (mW)                          13.512           13.512
IR drop at the workload, VDD             0.221%           0.221%
IR drop at the workload, VSS             0.194%           0.194%
IR drop in shift, 0101, VDD              0.36%            0.36%
IR drop in shift, 0101, VSS              0.33%            0.33%
spare cells left unused                  1.92%            1.91%
DRC (main rules), LVS, antenna           clean            clean
timed endpoints                          37,111           37,107
exceptions                               18               16
=======================================  ===============  ===============

The four spare cells used are ``spare_75_mux2_1_2``, ``spare_75_mux2_1_1``
and ``spare_75_mux2_1_0`` of group 75 (``scan_out[0]`` to ``[2]``) and
``spare_4_mux2_1_2`` of group 4 (``scan_out[3]``).

Own checks
----------

Release 2.0's checks and bad inputs all passed, as in run r22, with the
reset run now driving one ring frame. Release 2.1's scan shift, reset run
(``scan_out`` held at 0000), BIST 12 of 12 with ``ring_irq``, spares,
utilization, decap, TopMetal2, fill bound, IR in shift, timing tables,
worst paths, clock trees, gating report and base layers passed, and so did
the timing-annotated scan, BIST and reset runs at both corners. The
timing-annotated workload run failed, as in run r25, and is a listed miss
(verification notes, Timing-annotated netlist runs). ``make signoff``
therefore ends with status 1 after both SIGNOFF PASS lines::

    TIMED workload slow: timing checks annotated 150613, violations seen 434, SDF entries not applied or paths left at default 0
    TIMED workload slow: violations left 220 (84 while a reset was asserted), own check failed
    TIMED workload slow: FAIL

Every bad input of both releases was refused, those of release 2.1 with
the lines of run r25. The whole run took 80 minutes, of which the timed
workload run took 1,182 s.

Reports of release 2.1 from this run: ``runs/r26_rel21_timing.rst`` (slack
by clock and port budgets, with ``scan_out`` held constant in func),
``runs/r26_rel21_worst_paths.rst``, ``runs/r26_rel21_clocks.txt`` (clock
trees equal to run r22's within 1 ps of skew), ``runs/r26_timed_summary.txt``
and ``runs/r26_power_compare.rst`` (by unit and kind, against release 2.0
of the same run: only the pads change, by -0.303 mW).
