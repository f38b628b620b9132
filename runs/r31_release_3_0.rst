r31: release run of release 3.0
===============================

Run r31 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit 17f8a2b placed beside the locked files, with ``build`` linked to an
empty folder. It rebuilt the layout from the sources, its DEF byte for byte
that of runs r28, r29 and r30, ran sign-off with eight jobs and then every
own check of release 3.0 with its bad inputs. Sign-off read **SIGNOFF
PASS**, 30 passed, with the release bars (lock, and record 18 of 18), and
``make signoff`` ended with status 0 after 83 minutes. ``runs/r31_signoff.txt``
holds sign-off's lines::

    PASS  crossings    10 of 10 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 80 s
        note: compared only with scan_en = 0, test_mode = 0
    PASS  slack        42 of 42 items passed, 133 s
    PASS  power        5 of 5 items passed, 2138 s
        note: activity is counted from 1.31591e+06 to 9.76301e+06 ns of the run's 9.76301e+06
    PASS  mutants      2 of 2 items passed, 2426 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS abaya_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 3.0 against release 2.1
-------------------------------

Release 2.1's figures are those of its release run r26. TNS is 0 in every
mode and corner of both. ``runs/r31_timing.rst`` has the tables by clock,
port and corner, ``runs/r31_worst_paths.rst`` the worst paths per clock,
interface and crossing, and ``runs/r31_clocks.txt`` the clock trees.

=======================================  ===============  ===============
Figure                                   Release 2.1      Release 3.0
=======================================  ===============  ===============
cells synthesized                        34,310           34,217
standard cell area (um2)                 870,685          876,609
utilization (routed)                     53.17%           53.34%
die (um)                                 2,594            2,594
setup, func slow (ns)                    +0.593           +0.517
setup, func typical (ns)                 +2.640           +2.594
setup, func fast (ns)                    +3.817           +3.762
hold, func slow (ns)                     +0.211           +0.234
hold, func typical (ns)                  +0.137           +0.152
hold, func fast (ns)                     +0.069           +0.055
setup, shift slow (ns)                   +15.392          +15.504
setup, shift typical (ns)                +16.702          +16.790
setup, shift fast (ns)                   +17.467          +17.519
hold, shift slow (ns)                    +0.315           +0.308
hold, shift typical (ns)                 +0.188           +0.191
hold, shift fast (ns)                    +0.097           +0.093
fill bound, func slow setup (ns)         +0.269           +0.250
fill bound, worst hold (ns)              +0.072           +0.073
power_mw                                 13.586           13.504
pad_power_mw                             0.074            0.076
core power (mW)                          13.512           13.428
IR drop at the workload, VDD             0.221%           0.219%
IR drop at the workload, VSS             0.194%           0.187%
IR drop in shift, 0101, VDD              0.36%            0.37%
IR drop in shift, 0101, VSS              0.33%            0.33%
spare cells (share, farthest flop)       1.91%, 220.6 um  1.91%, 219.8 um
decap (share of row area)                61.37%           61.17%
DRC (main rules), LVS, antenna           clean            clean
timed endpoints                          37,107           37,163
exceptions                               16               16
=======================================  ===============  ===============

The worst setup path of both releases is the clk_ring to clk_core bound
(set_max_delay of 6 ns), not a path of clk_core's own. In release 2.1 it
was +0.593 ns and clk_core's own paths +0.651 ns (run r26). In release 3.0
(run r31, func slow) it is +0.517 ns, from
``gen_node[3].u_node.command[4]`` to ``gen_node[3].u_port.rdata[20]``,
5.160 ns in 33 stages with the hold delay cell ``hold12562`` (0.334 ns) on
it; clk_core's own worst path is +0.719 ns, from
``u_peak_unit.channel_2[1]`` to the enable of
``entry[11].u_entry.u_maximum_gate``, 6.778 ns in 42 stages
(``runs/r31_worst_paths.rst``). Release 3.0's core power is measured from
the end of the bench's power-up (1.316 ms) to the end of the workload run,
8.447 ms, the length of the whole run before the power-up reads were added.
Release 2.1's run counted from time 0.

Timing-annotated runs
---------------------

The SDF of each corner was written from this run's extraction; every entry
was applied in every run. Counts are violations; groups 1 to 3 are exempt,
"left" fails a run.

==========  ======  =======  ===========  ==========  =======  =======  =======  ====  =======
Run         Corner  Wall     Checks       Violations  Group 1  Group 2  Group 3  Left  Verdict
==========  ======  =======  ===========  ==========  =======  =======  =======  ====  =======
scan shift  slow    41 s     150,893      0           0        0        0        0     PASS
scan shift  fast    43 s     150,893      0           0        0        0        0     PASS
BIST        slow    41 s     1,810,716    792         0        756      36       0     PASS
BIST        fast    33 s     1,810,716    12          0        0        12       0     PASS
reset run   slow    2 s      150,893      15          1        14       0        0     PASS
reset run   fast    2 s      150,893      0           0        0        0        0     PASS
workload    slow    985 s    150,893      285         217      68       0        0     PASS
workload    fast    968 s    150,893      73          73       0        0        0     PASS
==========  ======  =======  ===========  ==========  =======  =======  =======  ====  =======

Group 1 is the first stages of the synchronizers and reset synchronizers,
group 2 the setup and hold checks of a reset's own domain from its pin's
fall to its synchronizer's release (every count here is from
``rst_core_n``), and group 3 the scan input of a flop after a lockup latch
in a functional run. The BIST run holds 12 simulations, so its checks are
twelve times the SDF's 150,893. The runs went four at a time, the workload
runs first. The bad inputs of these runs were refused:

* ``sram_output_late``: ``BIST ERROR good: u_ring_3 failed on a good memory (BIST_STATUS 000807ff)``
* ``scan_link_short``: ``TIMED VIOLATION scan_shift 7460.889 ns setup u_core.u_register_ring.gen_node[2].u_port.rdata[4]$_DFF_P_ (sg13g2_sdfrbpq_1)``
* ``instance_missing``: ``TIMED ERROR reset_x: 22 SDF entries not applied``
* ``config_req_setup_long``: ``TIMED VIOLATION reset_x 488.088 ns setup u_core.u_capture.config_req$_DFFE_PP0P_ (sg13g2_sdfrbpq_1, inside the rst_ring_n window)``
* ``scan_out_gate_open``: ``RESET ERROR at 1173.9 ns: scan_out is 0100, not 0000 in functional mode``

Crossing stability
------------------

``make check-crossing-stability`` traced 140 destinations of the four
qualified crossings in the final netlist (the ring's command and data to
124 groups in clk_core, the port's answer to 12 in clk_ring, the FIFO words
to one and the capture configuration to three in clk_adc). In all eight
bench runs on the RTL and on the final netlist no destination took the
unknown source while its qualifier was low, and every destination was seen
with its qualifier low::

    STABILITY PASS: 140 destinations of 4 crossings held through 16 runs (ring, workload, peak, bist, gain, resets, restart, irq on rtl and netlist), 375 s

``runs/r31_crossing_destinations.txt`` lists each destination with its
qualifier and the samples with the qualifier low. Both bad inputs were
refused by name:

* ``stability_release_2.1``: ``STABILITY ERROR netlist peak: request destination u_core.u_peak_unit.time_down[12,13,14,15,16,17,18,19,20,21,22,23] unknown at 7629167.3 ns``
* ``time_down_gate_tied``: ``STABILITY ERROR netlist peak: request destination u_core.u_peak_unit.time_down[12,13,14,15,16,17,18,19,20,21,22,23] unknown at 7629167.3 ns``

The crossing table's ``to`` list for the ring's command and data holds the
88 destination groups of sign-off's report (clock gate copies folded), and
sign-off's crossings check judged 3,792 crossings under it.

Other own checks
----------------

Scan shift (2058, 2057, 2057 and 2053 flops), the four-state reset run on
RTL (142 clock gates) and netlist (220) with ``scan_out`` held at 0000,
BIST 12 of 12 with ``ring_irq``, utilization 53.34%, spares, decap,
TopMetal2 at 5.00 um, the fill bound, IR in shift, the timing tables, worst
paths and clock trees, the gating report and ``make equivalence-rtl`` (856
registers matched, 3 listed changes) passed, and each refused its bad
input.

The bench
---------

``runs/r31_bench_diff.txt`` is ``git diff 8ecb289 17f8a2b --
tb/abaya_bf_tb.sv``, the bench of this release against revision 2's. It
holds the ``adc_gain`` window in timed runs, the
reset-value reads after power-up and after a core reset over ones, three
more registers read after a core reset in mid-traffic, the start of the
power window, and a 2 ms longer watchdog in power-up, which is no check
but lets the added reads finish. Mutants (29 of 30, and 17 of 20 in
control with one proved equivalent) and coverage (99.83% of lines, 99.17%
of branches) equal release 2.0's.

Not run here
------------

The kit's extra DRC rules (run r29 on the same layout), and the hand-off
views (run r28 on the same layout).
