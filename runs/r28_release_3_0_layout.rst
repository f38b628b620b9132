r28: the first layout of release 3.0, recorded
==============================================

Run r28 was ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 65adf46 placed beside the locked files, with ``build`` linked to an
empty folder. That commit holds release 3.0's RTL (the peak unit's
``time_down`` and ``declared_down`` behind ``u_time_down_gate``, the
replica SRAM's write data held at 0 outside its write steps), the AND gate
on each scan output and the crossing table with its ``to`` lists. The
layout took 6 minutes to GDS and the whole run 72 minutes. Sign-off read
**SIGNOFF PASS**, 29 passed, and wrote ``runs/signoff.csv``::

    PASS  crossings    10 of 10 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 134 s
    PASS  slack        42 of 42 items passed, 145 s
    PASS  mutants      2 of 2 items passed, 2878 s
    PASS  drc          3 of 3 items passed, 3674 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS abaya_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The crossings check judged the 88 destination groups of the ring's command
and data by name (3,792 crossings). The equivalence check held
``test_mode`` and ``scan_en`` at 0 and proved ``scan_out`` equal to the
RTL's 0.

=======================================  ===============  ===============
Figure                                   r26 (2.1)        r28 (3.0)
=======================================  ===============  ===============
cells synthesized                        34,310           34,217
standard cell area (um2)                 870,685          876,609
utilization (routed)                     53.17%           53.34%
die (um)                                 2,594            2,594
setup, func slow, worst (ns)             +0.593           +0.517
hold, func slow / typical / fast (ns)    +0.211 / +0.137  +0.234 / +0.152
                                         / +0.069         / +0.055
hold, shift fast (ns)                    +0.097           +0.093
TNS, every mode and corner               0                0
fill bound, func slow setup (ns)         +0.269           +0.250
fill bound, worst hold (ns)              +0.072           +0.073
power_mw                                 13.586           13.504
pad_power_mw                             0.074            0.076
core power (mW)                          13.512           13.428
IR drop at the workload, VDD / VSS       0.221% / 0.194%  0.219% / 0.187%
IR drop in shift, 0101, VDD / VSS        0.36% / 0.33%    0.37% / 0.33%
spare cells / farthest flop              1.91%, 220.6 um  1.91%, 219.8 um
decap (share of row area)                61.37%           61.17%
mutants, all / control                   96.7% / 85.0%    96.7% / 85.0%
line / branch coverage                   99.83% / 99.16%  99.83% / 99.17%
=======================================  ===============  ===============

In both releases the worst setup path is the clk_ring to clk_core bound
(set_max_delay of 6 ns), not a path of clk_core's own. In release 2.1 it
was +0.593 ns and clk_core's own paths +0.651 ns (run r26). In release 3.0
it is +0.517 ns, from ``gen_node[3].u_node.command[4]`` to
``gen_node[3].u_port.rdata[20]``, 5.160 ns in 33 stages with the hold
delay cell ``hold12562`` (0.334 ns) on it; clk_core's own worst path is
+0.719 ns, from ``u_peak_unit.channel_2[1]`` to the enable of
``entry[11].u_entry.u_maximum_gate``, 6.778 ns in 42 stages. Both paths
are read from the setup report of run r31, whose layout is this run's
byte for byte (``runs/r31_worst_paths.rst``). The fill bound's worst hold
is func at the fast corner, which the fill's load improves from +0.055 to
+0.073 ns. The four surviving mutants are those of release 2.0.

Own checks
----------

The own checks of commit 65adf46 passed: scan shift (2058, 2057, 2057 and
2053 flops), the four-state reset run on RTL and netlist with ``scan_out``
held at 0000, BIST 12 of 12 with ``ring_irq``, utilization, spares, decap,
TopMetal2, the fill bound, IR in shift, timing tables, worst paths, clock
trees, the gating report and ``make equivalence-rtl``, which matched 856
registers and found exactly the three listed changes. Every bad input was
refused except one: ``equivalence-rtl-bad`` failed with "344 of 873
differences reported" rather than naming the peak value bank, since the
checker's report holds only part of a long list of differences. Commit
84e1728 prints every reported unlisted register first, and the case then
failed with ``EQUIVALENCE FAIL changed: u_core.u_peak_unit.entry[0].u_entry.value
differs from revision 2 and is not listed``.

The timing-annotated runs and the crossing stability check were not yet
targets of that commit. They were run on this layout from the working tree
that became commit 78e9b3d, with sign-off's extraction of this run:

* ``make timed-runs``: all eight runs passed (scan, BIST, reset and
  workload at slow and fast), 150,893 checks annotated and every SDF entry
  applied.
* ``make check-crossing-stability``: 16 runs on the RTL and the final
  netlist, no destination taking the unknown source, 464 s.

``make handoff``, ``make handoff-check`` and ``make handoff-check-bad`` ran
on the same layout in the working tree: every judged port agrees within
9 ps at slow and 1 ps at typical and fast (``runs/r28_handoff.txt``).

Not run here: the kit's extra DRC rules (run r29).
