r35 to r37: release run of release 3.1
======================================

Run r35 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit ee329dc placed beside the locked files, with ``build`` linked to an
empty folder. It rebuilt the layout from the sources, its DEF byte for byte
that of runs r32 to r34, ran sign-off with eight jobs and then every own
check of release 3.1 with its bad inputs. Sign-off read **SIGNOFF PASS**,
30 passed, with the release bars (lock, and record 19 of 19).
``runs/r35_signoff.txt`` holds sign-off's lines::

    PASS  bench        13 of 13 items passed, 100 s
            note: the runs took 67 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 214 s
    PASS  slack        42 of 42 items passed, 732 s
    PASS  drc          3 of 3 items passed, 3116 s
    PASS  power        5 of 5 items passed, 3456 s
            note: activity is counted from 3.09001e+06 to 8.97953e+06 ns of the run's 1.15631e+07
    PASS  ir           2 of 2 items passed, 3736 s
    PASS  mutants      2 of 2 items passed, 3740 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS abaya_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Of the own checks, ``timed-scan-bad`` passed its bad input
(``scan_link_short: the check passed a bad input``): the case named the
link from ring port rdata[8] to rdata[4], which release 3.1's chain order
no longer has, so ``make signoff`` ended in error (make's exit code 2)
after 132 minutes. Commit aade6c8
takes the link from the SDF instead; run r37 ran ``make timed-scan-bad`` on
r35's build with it, and the case was refused (below). Every other own
check passed and refused its bad input. Release 3.1's DRC with the kit's
extra rules, which a release run of over 10,000 cells leaves out, is run
r36 (below).

Release 3.1 against release 3.0
-------------------------------

Release 3.0's figures are those of its release run r31. TNS is 0 in every
mode and corner of both. ``runs/r35_timing.rst`` has the tables by clock,
port and corner, ``runs/r35_worst_paths.rst`` the worst paths per clock,
interface and crossing, and ``runs/r35_clocks.txt`` the clock trees (all
three written by ``make timing-report`` from this run).

=======================================  ===============  ===============
Figure                                   Release 3.0      Release 3.1
=======================================  ===============  ===============
cells synthesized                        34,217           34,964
standard cell area (um2)                 876,609          878,953
utilization (routed)                     53.34%           53.19%
die (um)                                 2,594            2,597
setup, func slow, worst (ns)             +0.517           +0.476
setup, func slow, clk_core's own (ns)    +0.719           +0.575
setup, func typical / fast (ns)          +2.594 / +3.762  +2.587 / +3.777
hold, func slow / typical / fast (ns)    +0.234 / +0.152  +0.271 / +0.159
                                         / +0.055         / +0.069
hold, shift fast (ns)                    +0.093           +0.100
fill bound, func slow setup (ns)         +0.250           +0.123
fill bound, worst hold (ns)              +0.073           +0.074
power window (ms)                        1.316 to 9.763   3.090 to 8.980
power_mw                                 13.504           17.013
pad_power_mw                             0.076            0.026
core power (mW)                          13.428           16.987
IR drop at the workload, VDD / VSS       0.219% / 0.187%  0.284% / 0.244%
IR drop in shift, 0101, VDD / VSS        0.37% / 0.33%    0.37% / 0.34%
sample_cycles                            1,280 (by        1,280 (pass
                                         construction)    period 3,840)
spare cells / farthest flop              1.91%, 219.8 um  1.61%, 219.4 um
decap (share of row area)                61.17%           61.19%
scan chains (flops)                      2058, 2057,      2060, 2060,
                                         2057, 2053       2059, 2055
mutants, all / control                   96.7% / 85.0%    96.7% / 85.0%
line / branch coverage                   99.83% / 99.17%  99.83% / 99.18%
=======================================  ===============  ===============

The worst setup path is the clk_ring to clk_core bound (set_max_delay of
6 ns), ``gen_node[3].u_node.command[4]`` to ``gen_node[3].u_port.rdata[23]``,
5.206 ns in 33 stages; clk_core's own worst path is +0.575 ns, from the peak
unit's up-sweep magnitude (``u_magnitude_up.abs_q[2]`` to
``magnitude[25]``), 7.488 ns in 47 stages (``runs/r35_worst_paths.rst``).
The worst hold is the replica SRAM's A_MEN from ``bist_en_qq`` at the fast
corner, +0.069 ns. With the fill's load the worst setup path is again the
bounded crossing (``gen_node[3].u_node.command[5]`` to
``gen_node[3].u_port.rdata[5]``), at +0.123 ns; it was not compared path by
path with release 3.0's +0.250 ns.

Power is taken over the sustained correlation alone, from the workload's
first completed pass to its last ADC frame, so the figures are the
workload's own; release 3.0's window held power-up and ring traffic without
correlation. The survivors of the mutant draw are those of release 3.0 (16,
100, 101, 106, verification notes). Coverage leaves two lines and five
branches, among them the interpolator's REQUEST state waiting for a grant.

Timing-annotated runs
---------------------

The SDF of each corner was written from this run's extraction; every entry
was applied in every run. Counts are violations; groups 1 to 3 are exempt,
"left" fails a run.

==========  ======  =======  ===========  ==========  =======  =======  =======  ====  =======
Run         Corner  Wall     Checks       Violations  Group 1  Group 2  Group 3  Left  Verdict
==========  ======  =======  ===========  ==========  =======  =======  =======  ====  =======
scan shift  slow    70 s     150,978      0           0        0        0        0     PASS
scan shift  fast    64 s     150,977      0           0        0        0        0     PASS
BIST        slow    64 s     1,811,736    948         36       912      0        0     PASS
BIST        fast    60 s     1,811,724    48          0        0        48       0     PASS
reset run   slow    4 s      150,978      68          0        68       0        0     PASS
reset run   fast    3 s      150,977      0           0        0        0        0     PASS
workload    slow    1,615 s  150,978      550         401      77       72       0     PASS
workload    fast    1,514 s  150,977      164         141      0        23       0     PASS
==========  ======  =======  ===========  ==========  =======  =======  =======  ====  =======

Group 1 is the first stages of the synchronizers and reset synchronizers,
group 2 the setup and hold checks of a reset's own domain from its pin's
fall to its synchronizer's release (every count here is from
``rst_core_n``), and group 3 the scan input of a flop after a lockup latch
in a functional run. The BIST run holds 12 simulations, so its checks are
twelve times the SDF's.

The workload runs now hold the throughput stretch after the power window,
with a core reset before it, and take correspondingly longer. The bad inputs
of these runs:

* ``sram_output_late``: ``BIST ERROR good: u_ring_3 failed on a good memory (BIST_STATUS 000807ff)``
* ``scan_link_short`` (r35, the link named by hand): ``the check passed a bad input``;
  (r37, the link from the SDF): ``TIMED VIOLATION scan_shift 380.549 ns setup u_core.u_adc_frontend.adc_gain[1]$_DFF_P_ (sg13g2_sdfrbpq_2)``
* ``instance_missing``: ``TIMED ERROR reset_x: 22 SDF entries not applied``
* ``config_req_setup_long``: ``TIMED VIOLATION reset_x 488.085 ns setup u_core.u_capture.config_req$_DFFE_PP0P_ (sg13g2_sdfrbpq_1, inside the rst_ring_n window)``
* ``scan_out_gate_open``: ``RESET ERROR at 1473.9 ns: scan_out is 1000, not 0000 in functional mode``

Crossing stability
------------------

``make check-crossing-stability`` traced 138 destinations of the four
qualified crossings in the final netlist: release 3.0's 140 but the peak
unit's ``seen``, which is gone, and ``lag_break``, which no longer takes
the ring's command. In all eight bench runs on the RTL and on the final
netlist no destination took the unknown source while its qualifier was low,
and every destination was seen with its qualifier low::

    STABILITY PASS: 138 destinations of 4 crossings held through 16 runs (ring, workload, peak, bist, gain, resets, restart, irq on rtl and netlist), 576 s

``runs/r35_crossing_destinations.txt`` (written by the check) lists each
destination with its qualifier and the samples with the qualifier low.
Both bad inputs were refused by name:

* ``stability_release_2.1``: ``STABILITY ERROR netlist peak: request destination u_core.u_peak_unit.time_down[12,13,14,15,16,17,18,19,20,21,22,23] unknown at 7629167.3 ns, where the reference is known (qualifier 0 then 0)``
* ``time_down_gate_tied``: ``STABILITY ERROR netlist peak: request destination u_core.u_peak_unit.time_down[12,13,14,15,16,17,18,19,20,21,22,23] unknown at 7629167.3 ns, where the reference is known (qualifier 0 then 0)``

Other own checks
----------------

The other own checks, each on r35's final netlist or layout unless named:

* Scan shift through chains of 2,060, 2,060, 2,059 and 2,055 flops, each
  pattern checked bit for bit at ``scan_out``.
* The four-state reset run with one ring frame: 84 signals and 143 clock
  gates known on the RTL, 7 signals and 203 gates on the netlist, with
  ``scan_out`` held at 0000.
* BIST on the netlist at zero delay: 12 of 12 cases, ``ring_irq`` set.
* Utilization 53.19%, spares 1.61% (84 groups) with the farthest flop
  219.4 um from a group, decap 61.19% of the core rows, TopMetal2 spacing.
* Timing with the fill's load (now in OpenROAD): func slow setup +0.476 to
  +0.123 ns, func fast hold +0.069 to +0.074 ns, shift fast hold +0.100 to
  +0.079 ns.
* IR drop in scan shift: 0.25% / 0.23% for a random pattern at 18.3 mW and
  0.37% / 0.34% for 0101 at 26.9 mW (VDD / VSS), by the layout tool's power.
* Power by kind at the workload (mW): flop clock pins 5.759, flop data
  1.869, clock tree 3.995, logic 2.758, SRAMs 2.583, pads 0.026, fill and
  decap 0.023; 203 clock gates hold 6,879 flops and 1,439 stay ungated.
* The RTL against release 3.0: 864 registers matched, 4 added, 2 removed,
  16 changed, each listed with its reason.

Their bad inputs were refused, each with the miss it was made for:
``scan_link_cut``, ``reset_removed``, ``core_enlarged``,
``spares_removed``, ``fill_removed``, ``tm2_close``,
``result_dn_fail_tied``, ``fill_heavy``, ``ir_shift_tight_limit``,
``arrival_cut``, ``gate_enable_tied_high`` and ``value_enable_high``
(``make signoff``'s output).

r36: the kit's extra DRC rules
------------------------------

Run r36 was ``signoff run signoff/abaya_bf.toml -j 6 --only drc --out
build/signoff_drc`` on run r32's build, whose DEF is r35's byte for byte. A
run that is not a release runs the kit's extra rules: 863 KLayout rules and
the density rules, in 3,296 s, with no marker but the 915 of the kit's bond
pad against its I/O cell (``Pad.fR``), which sign-off notes and does not
count. The GDS held every shape and cell of the database.
