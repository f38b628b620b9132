r51 to r53: release run of release 3.3
======================================

Run r51 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit 34cbbad placed beside the locked files, with ``build`` linked to an
empty folder. It rebuilt the layout from the sources, its DEF and netlist
byte for byte those of runs r47 to r50, ran sign-off with eight jobs and
then every own check of release 3.3 with its bad inputs. Sign-off read
**SIGNOFF PASS**, 30 passed, with the release bars (lock, and record 19 of
19). ``runs/r51_signoff.txt`` holds sign-off's lines::

    PASS  bench        13 of 13 items passed, 182 s
            note: the runs took 84 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 667 s
    PASS  slack        42 of 42 items passed, 253 s
    PASS  power        5 of 5 items passed, 2872 s
            note: activity is counted from 3.09001e+06 to 8.97953e+06 ns of the run's 1.15631e+07
    PASS  drc          3 of 3 items passed, 2794 s
    PASS  ir           2 of 2 items passed, 3266 s
    PASS  mutants      2 of 2 items passed, 3596 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS abaya_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks' results:

* Scan shift through chains of 2,060, 2,060, 2,060 and 2,056 flops, each
  checked bit for bit at ``scan_out``.
* Four-state reset runs: 84 signals and 143 clock gates known on the RTL,
  7 output groups and 200 gate cells on the netlist, ``scan_out`` held at
  0000.
* Utilization 53.22%, spares 1.59% (83 groups) with the farthest flop
  219.7 um from a group, decap 61.21% of the core rows, TopMetal2 spacing
  5.00 um.
* BIST of the 11 SRAMs on the final netlist: 12 of 12 cases, each failing
  memory named, ``ring_irq`` set.
* Fill-load bound: setup +0.222 to +0.052 ns (func, slow), worst hold with
  fill +0.056 ns (shift, fast).
* IR drop in shift: 0.37% on VDD and 0.34% on VSS with the alternating
  (0101) pattern at 27.0 mW, 0.25% and 0.23% with the random one.
* Gating report: 200 gate cells, 6,879 gated flops and 1,440 ungated.
* RTL check against release 3.2: 867 registers matched, 2 added
  (``lapped``, ``sample_strobe``), none removed, one listed change
  (``lag_break``).
* Crossing stability: ``STABILITY PASS: 137 destinations of 4 crossings
  held through 16 runs``, 673 s (``runs/r51_crossing_destinations.txt``).
* Timing-annotated runs: scan, BIST and reset passed at both corners. The
  two workload runs reached the script's wall of 1,800 s and reported::

      TIMED workload slow: NOT RUN, no end within 1800 s, see build/timed/workload-slow/workload.log, wall 1800 s
      TIMED workload fast: NOT RUN, no end within 1800 s, see build/timed/workload-fast/workload.log, wall 1800 s

  The last line of each log was ``ring_irq`` at 8.38 ms of the bench's
  11.56 ms. Release 3.2's slow workload run had taken 1,612 s.

Every other own check passed, and all 19 bad inputs were refused, by name:
``scan_link_cut``, ``reset_removed``, ``core_enlarged``, ``spares_removed``,
``fill_removed``, ``tm2_close``, ``result_dn_fail_tied``, ``fill_heavy``,
``ir_shift_tight_limit``, ``arrival_cut``, ``gate_enable_tied_high``,
``value_enable_high``, ``sram_output_late``, ``scan_link_short``,
``instance_missing``, ``config_req_setup_long``, ``scan_out_gate_open``,
``stability_release_2.1`` and ``time_down_gate_tied``. Because of the two
workload runs, ``make signoff`` ended with status 1 after 146 minutes.

The DEF and netlist of this run equal those of main's build (runs r47 to
r50) byte for byte. The GDS files differ only in their timestamps: KLayout's
``strmcmp`` finds no difference between them.

Release 3.3 against release 3.2
-------------------------------

Release 3.2's figures are those of its release run r45. TNS is 0 in every
mode and corner of both. ``runs/r51_timing.rst`` has the tables by clock,
port and corner, ``runs/r51_worst_paths.rst`` the worst paths per clock,
interface and crossing, and ``runs/r51_clocks.txt`` the clock trees (all
three written by ``make timing-report`` from this run).

=======================================  ===============  ===============
Figure                                   Release 3.2      Release 3.3
=======================================  ===============  ===============
cells synthesized                        33,990           34,356
standard cell area (um2)                 869,626          879,982
utilization (routed)                     53.14%           53.22%
die (um)                                 2,594            2,597
setup, func slow, worst (ns)             +0.316           +0.222
setup, func slow, clk_core's own (ns)    +0.465           +0.439
setup, func typical / fast (ns)          +2.446 / +3.663  +2.439 / +3.653
hold, func slow / typical / fast (ns)    +0.284 / +0.148  +0.212 / +0.135
                                         / +0.059         / +0.068
hold, shift fast (ns)                    +0.090           +0.094
fill bound, func slow setup (ns)         +0.044           +0.052
fill bound, worst hold (ns)              +0.041           +0.056
power window (ms)                        3.090 to 8.980   3.090 to 8.980
power_mw                                 16.828           17.090
core power (mW)                          16.802           17.064
IR drop at the workload, VDD / VSS       0.273% / 0.237%  0.270% / 0.224%
IR drop in shift (0101), VDD / VSS       0.38% / 0.34%    0.37% / 0.34%
spares, share and reach                  1.92%, 219.9 um  1.59%, 219.7 um
decap                                    61.44%           61.21%
clock gate cells (with copies)           193              200
reset-x netlist gates known              193              200
crossing destinations held               136              137
=======================================  ===============  ===============

The worst setup path is the clk_ring to clk_core read path of ring node 3
under its 6 ns bound, and the fill bound's worst is the same path family
(``command[2]`` to ``rdata[7]``). The peak unit's clock gate has copies 4
and 5 again in this layout, and the threshold gate lost its copy 1, so the
crossing stability check traces 137 destinations
(``runs/r51_crossing_destinations.txt``).

r52: the timed workload runs again
----------------------------------

The wall only guards against a hang, so it went to 3,600 s (commit
91e7766). Run r52 was ``make -j2 timed-workload-slow timed-workload-fast``
in a clean clone of that commit, with the netlist, SPEF and chain record of
r51's build. It wrote the same two SDF files as r51, byte for byte.

The fast run passed. The slow run failed::

    TIMED workload slow: 1 simulation(s), wall 2181 s
    TIMED workload slow: exempt scan_after_lockup 24 (group 3, scan input after a lockup latch, functional run)
    TIMED workload slow: violations left 17 (0 inside a reset window), own check passed
    TIMED VIOLATION workload 3432463.930 ns setup u_core.u_register_ring.gen_node[3].u_node.bit_index[2]$_DFFE_PP0P_ (sg13g2_sdfrbpq_1)

All 17 are setup checks on the scan input (SCD) of ring node 3's
``bit_index[2]``, the clk_ring flop behind chain 3's lockup latch
``scan_lockup_3_7``, at clk_core edges that fall 0.38 ns before a clk_ring
edge. The scan input is exempt in functional runs (group 3), and one of its
violations was exempted. The SDF gives its setup limit as 0.3945 ns; the
script rounded that to 394 ps, while the simulator reported 395 ps for the
other 17, so they were not matched to the scan input. The bench itself
passed.

r53: the timed workload runs with the limit matched
---------------------------------------------------

Each SDF limit now stands for the whole picoseconds on both sides of it
(commit c2d47ec). The data input's limits of that flop (0.3721 and 0.3355
ns) stay apart from the scan input's (0.3945 and 0.3940 ns), so a violation
on D is still held. Run r53 was the same ``make`` in the same clone at that
commit.

Both passed::

    TIMED workload slow: 1 simulation(s), wall 1994 s
    TIMED workload slow: violations left 0 (0 inside a reset window), own check passed
    TIMED workload slow: PASS
    TIMED workload fast: 1 simulation(s), wall 1885 s
    TIMED workload fast: violations left 0 (0 inside a reset window), own check passed
    TIMED workload fast: PASS

``make timed-runs-bad`` at the same commit refused its five bad inputs
again (``sram_output_late``, ``scan_link_short``, ``instance_missing``,
``config_req_setup_long``, ``scan_out_gate_open``). No bad input was made
for the limit matching itself: the check above shows that the scan input's
limits of that flop (394 and 395 ps) and the data input's (335, 336, 372
and 373 ps) stay apart.

Timing-annotated runs
---------------------

The SDF of each corner was written from r51's extraction; every entry was
applied in every run. Counts are violations; groups 1 to 3 are exempt,
"left" fails a run. Scan, BIST and reset are r51's, the workload r53's.

==========  ======  =======  ===========  ==========  =======  =======  =======  ====  =======
Run         Corner  Wall     Checks       Violations  Group 1  Group 2  Group 3  Left  Verdict
==========  ======  =======  ===========  ==========  =======  =======  =======  ====  =======
scan shift  slow    104 s    150,965      0           0        0        0        0     PASS
scan shift  fast    90 s     150,965      0           0        0        0        0     PASS
BIST        slow    84 s     1,811,580    1,524       12       1,308    204      0     PASS
BIST        fast    76 s     1,811,580    108         0        0        108      0     PASS
reset run   slow    4 s      150,965      76          1        75       0        0     PASS
reset run   fast    3 s      150,965      0           0        0        0        0     PASS
workload    slow    1,994 s  150,965      552         402      109      41       0     PASS
workload    fast    1,885 s  150,965      147         135      0        12       0     PASS
==========  ======  =======  ===========  ==========  =======  =======  =======  ====  =======

Every group 2 count is from ``rst_core_n``. The lap and lap_passed runs of
the bench are not among the timed runs, nor among sign-off's gate-level
runs: they run on the RTL in ``make bench`` and CI.

What was not run
----------------

The kit's extra DRC rules, which a release run of over 10,000 cells leaves
out, are run r50 on the same layout (clean). The hand-off views are run
r49. Nothing else of ``make signoff`` was skipped, but the two workload
runs are r53's, not r51's, and ``make signoff`` itself ended with status 1.
