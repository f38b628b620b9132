Release history
===============

Before release 3.3 the block was signed off as seven releases. Release 1.0
(revision 1, run r10) and release 1.1 (revision 2 by a change in metal
alone, run r14) share one mask set below Metal1. Release 2.0 is a new mask
set with revision 2's function and 48% less core power on the sustained
workload: run r22, ``make signoff`` with ``signoff run --release`` in a
clean clone of the release commit placed beside the locked files, reads
**SIGNOFF PASS**, and every own check passed and refused its bad input. Release 2.1 changes release 2.0
in metal alone, so that the scan_out pads stay low in function, and adds
netlist runs with the layout's delays: run r26, the same ``make signoff``,
reads **SIGNOFF PASS** for both releases' configurations. Commit 3058f60
builds releases 2.0 and 2.1. Release 3.0 is a new mask set with release
2.1's function, signed off by run r31 at commit 17f8a2b. Release 3.1 is a
new mask set that mends four faults of the peak unit and chains passes with
a backlog, signed off by run r35. Release 3.2 is a new mask set that counts
a pass's skipped lags back from its first lag without wrapping, signed off
by run r45 at commit 3b613ff.

The sections below keep each release's figures as they were recorded. File
names and make targets in them are those of the release's own commit, since
main builds release 3.3 alone (README, Building each release).

Release 3.2
-----------

Release 3.2 is commit cc92daf, whose layout run r45 signed off at commit
3b613ff; the commits between change only records and documents.

Release 3.2 is a new mask set that mends release 3.1's lag skip
check (design review, L1). A pass's skipped lags are counted back from its
first lag without wrapping, so a search whose window lies wholly ahead of
the pass is no longer aborted when the array has been off for most of a lap
of the 16-bit lag, or when a long window lies far ahead. Everything else is
release 3.1's function: the array takes 89.8 kS/s per channel against the
80 kS/s required, with passes every 3,840 clk_core cycles under a backlog.
Pads, pin order, clocks, modes, port budgets, the register map, the ring
protocol and the ID (0xABAF0302) are those of releases 3.0 and 3.1, and the
package marking tells the dies apart (integration notes, Releases).

Release 3.2 is signed off. Run r45 was ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of commit 3b613ff beside the
locked limits: **SIGNOFF PASS** (30 passed, record 19 of 19), and every own
check that followed passed and refused its bad input, so ``make signoff``
ended with status 0. Release 3.3 counts a skip of a lap or more in full
(design review, N1).

Release 3.2 targets and results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure is release 3.2's, from run r45 unless the run column says
otherwise.

======================================  ========================  ==============================  =======
Target                                  Required                  Measured                        Run
======================================  ========================  ==============================  =======
core power (power less pads),           at most 20.85 mW          16.802 mW                       r45
sustained correlation at
slow_1p08V_125C
clk_core at the slow corner             8.695 ns (115 MHz)        +0.316 ns worst setup slack     r45
                                                                  (clk_ring to clk_core bound);
                                                                  clk_core's own paths +0.465 ns
setup and hold, every mode and corner   no negative slack         setup +0.316 ns, hold +0.059    r45
                                                                  ns, TNS 0
timing with the density fill's load     no negative slack         setup +0.044 ns, hold +0.041    r45
                                                                  ns (bound)
ADC port budget, 10 pF                  26 ns of 40 ns, at pin    in +11.089 ns, out +5.906 ns    r45
register ring port budget, 10 pF        45 ns of 100 ns, at pin   in +46.267 ns, out +44.601 ns   r45
cells (planned 32,000, ceiling 64,000)  32,000                    33,990                          r45
LANES                                   3 to 6                    3                               r01
throughput, cycles per input sample     3,840 / LANES, 1,280      1,280 (passes with a backlog    r45
                                                                  every 3,840 cycles)
die area                                6,864,400 um2             6,728,836 um2 (2,594 um side)   r45
core utilization (routed)               53%                       53.14%                          r45
static IR drop at workload power        1.6% per rail             0.273% VDD, 0.237% VSS          r45
static IR drop in scan shift, 25 MHz    2% per rail               0.38% VDD, 0.34% VSS (0101)     r45
total power, sustained correlation      -                         16.828 mW (pads 0.026 mW)       r45
spare cells                             1.5%, 250 um reach        1.92%, 219.9 um                 r45
decap                                   4% of row area            61.44%                          r45
TopMetal2 spacing (TM2.bR)              5 um                      5.00 um                         r45
antenna, DRC and density, LVS           clean                     clean                           r45
DRC, the kit's extra rules              clean                     clean (863 rules)               r44
scan shift through four chains          every chain               2060, 2060, 2059, 2055 flops    r45
BIST of 11 SRAMs on the final netlist   pass, catch a fault, and  12 of 12 cases, ``ring_irq``    r45
                                        raise ``ring_irq``        set
no control output or clock gate         RTL and netlist           known (143 and 193 gates)       r45
unknown after reset
``scan_out`` with ``test_mode`` low     0 (equivalence, reset)    0 (proved, and 0000 in the      r45
                                                                  reset run)
timing-annotated runs, slow corner      every check met outside   scan, BIST, reset and workload  r45
                                        the exempt groups         pass
timing-annotated runs, fast corner      every check met outside   scan, BIST, reset and workload  r45
                                        the exempt groups         pass
data stability of qualified crossings   every destination holds   136 destinations, none takes    r45
                                        with its qualifier low    the source
RTL equal to release 3.1's              every register matched,   867 matched; 1 changed,         r45
                                        or listed with a reason   listed
lag skip across a lap (L1)              a test that fails on      two tests pass; each fails on   r45
                                        release 3.1's RTL         release 3.1's RTL
mutants caught, all / control           85% / 70%, and no lower   96.7% / 85.0%                   r45
                                        than release 2.0's
line and branch coverage                90% / 90%, and no lower   99.83% / 99.18%                 r45
                                        than release 2.0's
hand-off views read back                within 1% of the period   within 9 ps (slow), 1 ps        r43
                                                                  (typical, fast)
======================================  ========================  ==============================  =======

The timing-annotated runs are scan shift, BIST (12 cases), the reset run
and the workload at each corner, with the clocks running from time 0. Each
run is described in ``runs/``, with the table of runs in ``runs/runs.rst``.
Runs r41 (the slack and fill check), r42 (the record), r43 (the hand-off
views) and r44 (the kit's extra DRC rules) were made on the layout that r45
rebuilt byte for byte. Runs r38 to r40 were earlier layouts of the same RTL,
whose fill-load bound missed (``runs/r38_release_3_2_layout.rst``).

Release 3.2: closed, open and not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Closed by run r45: row L1 of the design review. Two bench tests fail on
  release 3.1's RTL and pass now: a skip of six lags under a window of
  32,767 lags that starts 32,768 lags ahead (restart run), and the lap run,
  an enable at sample 65,466 after ``rst_core_n`` under the window 65,476 to
  29. Row L2 (the step-up rule stated at the pins) changes the interface
  alone. Rows K1 to K6 stay closed, with their tests passing.
* Open and listed: the input rate that a sample ring's one-word write
  buffer allows is one frame in 27 clk_adc cycles, not the eight samples in
  nine cycles that were asked to be stated, and no bench run covers it (K7).
  The four surviving mutants (16, 100, 101 and 106, verification notes). The
  capture unit's banks and the ring nodes' registers keep their hold
  multiplexers (about 0.5 mW). The bench stops clk_core for 0.8 us to
  overflow the FIFO, which normal operation cannot do. ``ring_sdi`` and
  ``ring_sfr`` pass through gates of ring node 0 before their first
  register. The design has 33,990 cells against the planned 32,000. The
  core resets in the middle of the resets, gain and irq runs are not each
  followed by a read of every reset value. Sign-off's eight bench runs take
  about 63 to 78 s together, over the 40 s that it asks for, and the lap
  run (about 130 s) runs on the RTL only, in ``make bench`` and CI, not in
  sign-off's gate-level runs or mutants. The throughput
  measurement assumes that every pass with a backlog has the same length.
  The tests do not tell the expected lag 1 after a core reset from 0, do not
  reach the term for a channel whose window has closed, and see the end of
  a BIST run clear a search that is not armed through the status bits only.
  The skip rule is tested at one point each side of the lap (d = -32,768
  with six lags skipped, and d = -9 with 65,466 skipped), not swept around
  its edges, and no test has a skip that must abort across the lap. A skip
  of 65,536 lags or more is counted modulo 65,536, as the lags are, so an
  array off for over a lap can leave a skipped window behind the pass
  unreported. The RTL check against release 3.1 rests on the checker's
  comparison without its certificate, since the designs differ by the
  listed change. The fill-load bound is the thinnest margin, +0.044 ns on
  ring node 3's read path (run r45).
* Not checked: timing with the fill extracted (a bound only), dynamic IR
  drop, the pad ring's IOVDD and IOVSS rails, and scan capture timing and
  test patterns beyond shift. Decap fills every row gap (61.19% of the row
  area), and its effect within a cycle is estimated from charge alone.
  Sign-off's extraction gives the nets to the bond pads no parasitics. The
  layout tool's flop power, which the shift IR figures use, is about half
  sign-off's. The Liberty views hold the ``func`` mode only. In the timed
  runs the SRAM models ignore their notifier, the SDF carries no on-chip
  variation and no fill load, and group 3 tells a scan input from a data
  input by its limit alone. The crossing stability check runs at zero
  delay, and sees only the states that the bench reaches.

Release 3.1
-----------

Release 3.1 is commit f235a0c, whose layout run r35 signed off at commit
ee329dc; the commits between change only checks and records.

Release 3.1 is a new mask set that mends four faults of release
3.0's peak unit and lets a pass with a backlog chain on from the one before
(design review, K1 to K5). A maximum replaced while the interpolator takes
up the old candidate is no longer read with an unwritten neighbour, a lag
skip aborts a search only when it holds a maximum or skips lags of the
window, the first pass after an arm is checked as well, and the end of a
BIST run aborts an armed search. Passes with a backlog start every 3,840
clk_core cycles, so the preload and the drain add no cycle and the array
takes 89.8 kS/s per channel against the 80 kS/s required (run r35). The
bench measures the throughput from pass start to pass
start and gives power over the sustained correlation alone (K5, K6). Pads,
pin order, clocks, modes, port budgets, the register map, the ring protocol
and the ID (0xABAF0302) are those of release 3.0, and the package marking
tells the dies apart (integration notes, Releases).

Release 3.1 is signed off. Run r35 was ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of commit ee329dc beside the
locked limits: **SIGNOFF PASS** (30 passed, record 19 of 19). Of the own
checks that followed, one refused nothing: the timed scan run's bad case
named a scan link that the new chain order no longer has, so ``make
signoff`` ended in error. The case now finds its link in the SDF
(commit aade6c8), and on r35's build it is refused (run r37). Every other
own check passed and refused its bad input. Release 3.2 mends its lag skip check
(design review, L1).

Release 3.1 targets and results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure is release 3.1's, from run r35 unless the run column says
otherwise.

======================================  ========================  ==============================  =======
Target                                  Required                  Measured                        Run
======================================  ========================  ==============================  =======
core power (power less pads),           at most 20.85 mW          16.987 mW                       r35
sustained correlation at
slow_1p08V_125C
clk_core at the slow corner             8.695 ns (115 MHz)        +0.476 ns worst setup slack     r35
                                                                  (clk_ring to clk_core bound);
                                                                  clk_core's own paths +0.575 ns
setup and hold, every mode and corner   no negative slack         setup +0.476 ns, hold +0.069    r35
                                                                  ns, TNS 0
timing with the density fill's load     no negative slack         setup +0.123 ns, hold +0.074    r35
                                                                  ns (bound)
ADC port budget, 10 pF                  26 ns of 40 ns, at pin    in +11.005 ns, out +6.296 ns    r35
register ring port budget, 10 pF        45 ns of 100 ns, at pin   in +46.803 ns, out +44.328 ns   r35
cells (planned 32,000, ceiling 64,000)  32,000                    34,964                          r35
LANES                                   3 to 6                    3                               r01
throughput, cycles per input sample     3,840 / LANES, 1,280      1,280 (passes with a backlog    r35
                                                                  every 3,840 cycles)
die area                                6,864,400 um2             6,744,409 um2 (2,597 um side)   r35
core utilization (routed)               53%                       53.19%                          r35
static IR drop at workload power        1.6% per rail             0.284% VDD, 0.244% VSS          r35
static IR drop in scan shift, 25 MHz    2% per rail               0.37% VDD, 0.34% VSS (0101)     r35
total power, sustained correlation      -                         17.013 mW (pads 0.026 mW)       r35
spare cells                             1.5%, 250 um reach        1.61%, 219.4 um                 r35
decap                                   4% of row area            61.19%                          r35
TopMetal2 spacing (TM2.bR)              5 um                      5.00 um                         r35
antenna, DRC and density, LVS           clean                     clean                           r35
DRC, the kit's extra rules              clean                     clean (863 rules)               r36
scan shift through four chains          every chain               2060, 2060, 2059, 2055 flops    r35
BIST of 11 SRAMs on the final netlist   pass, catch a fault, and  12 of 12 cases, ``ring_irq``    r35
                                        raise ``ring_irq``        set
no control output or clock gate         RTL and netlist           known (143 and 203 gates)       r35
unknown after reset
``scan_out`` with ``test_mode`` low     0 (equivalence, reset)    0 (proved, and 0000 in the      r35
                                                                  reset run)
timing-annotated runs, slow corner      every check met outside   scan, BIST, reset and workload  r35
                                        the exempt groups         pass
timing-annotated runs, fast corner      every check met outside   scan, BIST, reset and workload  r35
                                        the exempt groups         pass
data stability of qualified crossings   every destination holds   138 destinations, none takes    r35
                                        with its qualifier low    the source
RTL equal to release 3.0's              every register matched,   864 matched; 4 added, 2         r35
                                        or listed with a reason   removed, 16 changed, listed
peak unit faults of release 3.0 (K1 to  a test each that fails    four tests pass; each fails on  r35
K4)                                     on release 3.0's RTL      release 3.0's RTL
                                                                  (verification notes)
mutants caught, all / control           85% / 70%, and no lower   96.7% / 85.0%                   r35
                                        than release 2.0's
line and branch coverage                90% / 90%, and no lower   99.83% / 99.18%                 r35
                                        than release 2.0's
hand-off views read back                within 1% of the period   within 9 ps (slow), 1 ps        r34
                                                                  (typical, fast)
======================================  ========================  ==============================  =======

The timing-annotated runs are scan shift, BIST (12 cases), the reset run
and the workload at each corner, with the clocks running from time 0. Each
run is described in ``runs/``, with the table of runs in ``runs/runs.rst``.
Runs r32 (the first layout, whose sign-off ended without a verdict), r33
(the record), r34 (the hand-off views) and r36 (the kit's extra DRC rules)
were made on the layout that r35 rebuilt byte for byte.

Release 3.1: closed, open and not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Closed by run r35: rows K1 to K6 of the design review. Each of the four
  peak unit faults has a bench test that fails on release 3.0's RTL; the
  workload run measures the pass period with a backlog (1,284 cycles per
  sample on release 3.0's RTL, 1,280 now), and power and the IR drop at the
  workload are taken from the first completed pass to the end of the stream.
* Open and listed: the input rate that a sample ring's one-word write
  buffer allows is one frame in 27 clk_adc cycles, not the eight samples in
  nine cycles that were asked to be stated, and no bench run covers it (K7).
  The four surviving mutants (16, 100, 101 and 106, verification notes). The
  capture unit's banks and the ring nodes' registers keep their hold
  multiplexers (about 0.5 mW). The bench stops clk_core for 0.8 us to
  overflow the FIFO, which normal operation cannot do. ``ring_sdi`` and
  ``ring_sfr`` pass through gates of ring node 0 before their first
  register. The design has 34,964 cells against the planned 32,000. The
  core resets in the middle of the resets, gain and irq runs are not each
  followed by a read of every reset value. The bench runs take about 77 s
  together, over the 40 s that sign-off asks for. The throughput
  measurement assumes that every pass with a backlog has the same length.
  The tests do not tell the expected lag 1 after a core reset from 0, do not
  reach the term for a channel whose window has closed, and see the end of
  a BIST run clear a search that is not armed through the status bits only.
  The RTL check against release 3.0 rests on the checker's comparison
  without its certificate, since the designs differ by the listed changes.
* Not checked: timing with the fill extracted (a bound only), dynamic IR
  drop, the pad ring's IOVDD and IOVSS rails, and scan capture timing and
  test patterns beyond shift. Decap fills every row gap (61.19% of the row
  area), and its effect within a cycle is estimated from charge alone.
  Sign-off's extraction gives the nets to the bond pads no parasitics. The
  layout tool's flop power, which the shift IR figures use, is about half
  sign-off's. The Liberty views hold the ``func`` mode only. In the timed
  runs the SRAM models ignore their notifier, the SDF carries no on-chip
  variation and no fill load, and group 3 tells a scan input from a data
  input by its limit alone. The crossing stability check runs at zero
  delay, and sees only the states that the bench reaches.

Release 3.0
-----------

Release 3.0 is commit 17f8a2b, at which run r31, ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone beside the locked files, read
**SIGNOFF PASS** (30 passed), and every own check passed and refused its bad
input, so ``make signoff`` ended with status 0. It is a new mask set with
revision 2's function and release 2.1's quiet scan outputs. Release 2.1's
timing-annotated workload run failed (design review, E6 to E8), and release
3.0 removed the causes in the RTL and in the checks: the peak unit's read
registers load only in the request cycle, the replica SRAM sees the ring's
write data only in its write steps, and the scan stage holds every
``scan_out`` pad low while ``test_mode`` is low. Release 3.1 mends four
faults of its peak unit (design review, K1 to K4). Its throughput figure
was PASS_CYCLES / LANES, which cannot show the pass overhead, and its power
window held power-up (K5, K6); the figures below are kept as recorded.

Release 3.0 targets and results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure is release 3.0's, from run r31 unless the run column says
otherwise.

======================================  ========================  ==============================  =======
Target                                  Required                  Measured                        Run
======================================  ========================  ==============================  =======
core power (power less pads), workload  at most 20.85 mW          13.428 mW (release 2.1:         r31
at slow_1p08V_125C                                                13.512 mW)
clk_core at the slow corner             8.695 ns (115 MHz)        +0.517 ns worst setup slack     r31
                                                                  (clk_ring to clk_core bound);
                                                                  clk_core's own paths +0.719 ns
setup and hold, every mode and corner   no negative slack         setup +0.517 ns, hold +0.055    r31
                                                                  ns, TNS 0
timing with the density fill's load     no negative slack         setup +0.250 ns, hold +0.073    r31
                                                                  ns (bound)
ADC port budget, 10 pF                  26 ns of 40 ns, at pin    in +10.988 ns, out +6.543 ns    r31
register ring port budget, 10 pF        45 ns of 100 ns, at pin   in +47.452 ns, out +44.567 ns   r31
cells (planned 32,000, ceiling 64,000)  32,000                    34,217                          r31
LANES                                   3 to 6                    3                               r01
throughput, cycles per input sample     3,840 / LANES, 1,280      1,280                           r31
die area                                6,864,400 um2             6,728,836 um2 (2,594 um side)   r31
core utilization (routed)               53%                       53.34%                          r31
static IR drop at workload power        1.6% per rail             0.219% VDD, 0.187% VSS          r31
static IR drop in scan shift, 25 MHz    2% per rail               0.37% VDD, 0.33% VSS (0101)     r31
total power at the workload             -                         13.504 mW (pads 0.076 mW)       r31
spare cells                             1.5%, 250 um reach        1.91%, 219.8 um                 r31
decap                                   4% of row area            61.17%                          r31
TopMetal2 spacing (TM2.bR)              5 um                      5.00 um                         r31
antenna, DRC and density, LVS           clean                     clean                           r31
DRC, the kit's extra rules              clean                     clean (863 rules)               r29
scan shift through four chains          every chain               2058, 2057, 2057, 2053 flops    r31
BIST of 11 SRAMs on the final netlist   pass, catch a fault, and  12 of 12 cases, ``ring_irq``    r31
                                        raise ``ring_irq``        set
no control output or clock gate         RTL and netlist           known (142 and 220 gates)       r31
unknown after reset
``scan_out`` with ``test_mode`` low     0 (equivalence, reset)    0 (proved, and 0000 in the      r31
                                                                  reset run)
timing-annotated runs, slow corner      every check met outside   scan, BIST, reset and workload  r31
                                        the exempt groups         pass
timing-annotated runs, fast corner      every check met outside   scan, BIST, reset and workload  r31
                                        the exempt groups         pass
data stability of qualified crossings   every destination holds   140 destinations, none takes    r31
                                        with its qualifier low    the source
RTL equal to revision 2's               every register matched,   856 matched, 3 listed changes   r31
                                        or listed with a reason
mutants caught, all / control           85% / 70%, and no lower   96.7% / 85.0%                   r31
                                        than release 2.0's
line and branch coverage                90% / 90%, and no lower   99.83% / 99.17%                 r31
                                        than release 2.0's
hand-off views read back                within 1% of the period   within 9 ps (slow), 1 ps        r28
                                                                  (typical, fast)
======================================  ========================  ==============================  =======

The timing-annotated runs are scan shift, BIST (12 cases), the reset run
and the workload at each corner, with the clocks running from time 0. Each
run is described in ``runs/``, with the table of runs in ``runs/runs.rst``.
Runs r28 (the first layout, recorded) and r29 (the extra DRC rules) were
made on the layout that r31 rebuilt byte for byte.

Release 3.0: closed, open and not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Closed by run r31: rows E6 to E8 and T1 to T3 of the design review. Every
  timed run starts its clocks at time 0, and the reset group takes the
  checks of a reset's own domain until its synchronizer releases (E6, T2).
  ``time_down`` and ``declared_down`` load only in the request cycle (E7),
  and the crossing stability check refuses release 2.1's netlist by that
  name (T3). In timed runs the bench accepts a change of the ``adc_gain``
  pins up to 14 ns after the clk_adc edge (E8). The bench reads every reset
  value after power-up and after a core reset over registers and node data
  that hold ones (T1).
* Open and listed: the four surviving mutants (16, 100, 101 and 106,
  verification notes). The capture unit's banks and the ring nodes'
  registers keep their hold multiplexers (about 0.5 mW). The bench stops
  clk_core for 0.8 us to overflow the FIFO, which normal operation cannot
  do. ``ring_sdi`` and ``ring_sfr`` pass through gates of ring node 0
  before their first register. The design has 34,217 cells against the
  planned 32,000. The core resets in the middle of the resets, gain and irq
  runs are not each followed by a read of every reset value.
* Not checked: timing with the fill extracted (a bound only), dynamic IR
  drop, the pad ring's IOVDD and IOVSS rails, and scan capture timing and
  test patterns beyond shift. Decap fills every row gap (61.17% of the row
  area), and its effect within a cycle is estimated from charge alone.
  Sign-off's extraction gives the nets to the bond pads no parasitics. The
  layout tool's flop power, which the shift IR figures use, is about half
  sign-off's. The Liberty views hold the ``func`` mode only. In the timed
  runs the SRAM models ignore their notifier, the SDF carries no on-chip
  variation and no fill load, and group 3 tells a scan input from a data
  input by its limit alone. The crossing stability check runs at zero
  delay, and sees only the states that the bench reaches.

Release 2.1
-----------

Release 2.1 is release 2.0 with each ``scan_out`` pad driven by a spare
``sg13g2_mux2_1``: ``test_mode`` on its select, the chain end on A1, and A0
on its spare group's tie-low net. The pads are 0 in function and follow
their chains in shift. The ECO stage (``flow/scan_out_eco.tcl``) takes the
cells by query on release 2.0's final database (groups 75 and 4), routes
13 nets again, and adds, removes, moves or resizes no cell. TopMetal1,
TopMetal2 and every layer below Metal1 keep release 2.0's shapes, and the
GDS redraws metal fill only around the metal that changed. Firmware sees
the same function, register map and ID (0xABAF0302), and the package
marking tells the dies apart (integration notes, Releases).

Release 2.1's func constraints leave out the two ``scan_out`` exceptions,
which sit in ``constraints/func_scan_out.sdc`` for release 2.0 alone, and
its sign-off configuration (``signoff/abaya_bf_rel21.toml``) holds
``test_mode`` low and lists only the scan inputs as inserted, so sign-off's
equivalence check compares ``scan_out`` with the RTL's 0.

Release 2.1 is commit 3058f60. In a clean clone of it placed beside the
locked files (run r26), ``make signoff SIGNOFF_FLAGS=--release`` rebuilt
both releases from the sources, byte for byte the DEFs of runs r22 and r24,
and read **SIGNOFF PASS** for ``signoff/abaya_bf.toml`` and for
``signoff/abaya_bf_rel21.toml`` (frozen 11 of 11). The figures below are
from run r26 unless named otherwise.

======================================  ========================  ==============================  =======
Target                                  Required                  Release 2.1                     Run
======================================  ========================  ==============================  =======
scan_out with test_mode low             0                         0 (sign-off equiv against the   r26
                                                                  RTL; reset run)
cells added, removed, resized, moved    0                         0, 0, 0, 0; 13 nets rerouted    r26
layers kept (TopMetal1 and 2, and       unchanged                 unchanged (sign-off frozen;     r26
below Metal1 in the GDS)                                          29 GDS layers equal)
clk_core at the slow corner             8.695 ns (115 MHz)        +0.593 ns worst setup slack     r26
                                                                  (clk_ring to clk_core bound);
                                                                  clk_core's own paths +0.651 ns
setup and hold, every mode and corner   no negative slack         met (hold +0.069 ns)            r26
timing with the density fill's load     no negative slack         +0.269 ns setup (bound)         r26
core power (power less pads), workload  at most 20.85 mW          13.51 mW                        r26
pad power at the workload               -                         0.074 mW (release 2.0: 0.377)   r26
static IR drop at workload power        1.6% per rail             0.22% VDD, 0.19% VSS            r26
static IR drop in scan shift, 25 MHz    2% per rail               0.36% VDD, 0.33% VSS (0101)     r26
spare cells left unused                 1.5%, 250 um reach        1.91%, 220.6 um                 r26
decap                                   4% of row area            61.4%                           r26
TopMetal2 spacing (TM2.bR)              5 um                      5.00 um closest                 r26
antenna, DRC (main rules), LVS          clean                     clean                           r26
scan shift through four chains          every chain               passes (2058/2057/2057/2053)    r26
BIST of 11 SRAMs on the final netlist   pass, catch a fault, and  12 of 12 cases, ``ring_irq``    r26
                                        raise ``ring_irq``        set in each
no control output or clock gate         RTL and netlist           passes on both, scan_out 0000   r26
unknown after reset
timing-annotated netlist runs           every check met but the   scan, BIST, reset at slow and   r26
                                        listed groups             fast pass; workload fails
                                                                  (listed)
hand-off views read back                within 1% of the period   9 ps (slow), 1 ps (typ, fast)   r25
DRC, the kit's extra rules              clean                     clean (863 rules)               r27
======================================  ========================  ==============================  =======

* Closed: every sign-off check of both configurations with the release
  bars, the frozen layers and the goals of 0 on changed cells, the core
  power goal, scan_out proved 0 in function, release 2.0's timing with the
  split constraints equal to run r22's in every mode and corner, every
  other own check of release 2.1 with its bad input, and the
  timing-annotated scan, BIST and reset runs at both corners. Those two
  benches hold the clocks at the start until the resets have reached every
  flop, as at power-up (design review, E6).
* Open and listed: the timing-annotated workload run fails. The locked
  bench requires the ``adc_gain`` pins to change in the time step of the
  clk_adc edge, which no run with delays meets, and the run leaves setup
  violations that fire by design but are in no exempt group: at the first
  reset, where the bench asserts the resets with the clocks running from an
  unknown state, and at the peak unit's read registers, which load a
  ring-side address in every cycle (verification notes). The four surviving
  mutants of release 2.0 stay.
* Not checked: as for release 2.0, less the zero-delay item for the scan,
  BIST and reset runs. The kit's extra DRC rules were run outside the
  release run, on the same layout (run r27, clean, 863 rules).

Release 2.0
-----------

Release 2.0 is commit ae0e411, at which run r22 read SIGNOFF PASS with the
release bars (``runs/r22_release_2_0.rst``). The commits after it add
records, documents and the gate-enable group of the worst-path report, and
change no source of the design, the flow or the sign-off configuration.

Release 2.0 keeps revision 2's function, pads, pin order, clocks, modes,
port budgets, register map and ID (0xABAF0302), and draws less power. The
bench of revision 2 is locked, and revision 2's RTL became the source, a
change of the RTL after its freeze made for this respin alone
(specification, Power and clock gating).

* Measured first (run r16): release 1.1's core took 26.064 mW at the locked
  corner, 13.90 mW of it in flop clock pins and 7.27 mW in the clock tree.
  The goal ``core_power_mw`` in ``signoff/abaya_bf.toml`` is 20.85 mW.
* 115 new clock gates stop 3,764 flops whose banks load once per result,
  search, slot, register write or SRAM read, with each gate's enable
  exactly its bank's load condition and the hold multiplexer gone. The
  gates sit at the root of their sinks and are copied where the sinks lie
  far apart, leaf buffers are stepped down, and a power recovery stage
  after routing downsizes cells against the slack with the fill's load.
* The core is sized again for 53% from the synthesized netlist: 1,867.20 x
  1,867.32 um in a 2,594 um die, with the same pad sides, pin order,
  clk_adc at the centre of the west edge, and macro arrangement.
* ``make equivalence-rtl`` proves the RTL equal to revision 2's, register by
  register with the gates as enables, and lists the ten SRAM read strobes
  that it adds.

============================  ==============  ==============  ==========
Power at the workload (mW)    Release 1.1     Release 2.0     Change
                              (run r16)       (run r22)
============================  ==============  ==============  ==========
total (power_mw)              26.176          13.889          -46.9%
pads (pad_power_mw)           0.112           0.377           +0.265
core                          26.064          13.512          -48.2%
flop clock pins               13.903          5.031           -8.872
clock tree                    7.269           3.569           -3.700
============================  ==============  ==============  ==========

``runs/r22_power_breakdown.rst`` compares both runs by unit and by kind.

* Closed: every sign-off check with the release bars, the core power goal,
  every own check with its bad input (scan shift at the new chain lengths,
  the four-state reset run on RTL and netlist, BIST on the final netlist,
  spares, utilization, decap, TopMetal2, timing with the fill's load, IR in
  shift, timing tables, worst paths and clock trees, the power breakdown,
  the gating report and the RTL proof), and the hand-off views read back.
* Open and listed: four surviving mutants (16, 100, 101, 106), with their
  reasons in the verification notes; none changes a pin, and the bars hold.
  The capture unit's banks and the ring nodes' registers keep their hold
  multiplexers, since the equivalence checker could not pair them gated
  (about 0.5 mW). The scan_out pads now toggle in operation and take
  0.27 mW more pad power (design review, G11).
* Not checked: as for release 1.0 below, and the clock gates' behaviour
  with the layout's delays (every netlist run is at zero delay). The
  kit's extra DRC rules were run outside the release run, on the same
  layout (run r23, clean).

Targets and results
~~~~~~~~~~~~~~~~~~~

Release 2.0's figures are from its release run r22, whose layout equals
that of run r21 in the working tree.

======================================  ========================  ==============================  =======
Target                                  Required                  Measured                        Run
======================================  ========================  ==============================  =======
core power (power less pads), workload  at most 20.85 mW, 80% of  13.51 mW (release 1.1: 26.06    r22
at slow_1p08V_125C                      release 1.1's             mW in run r16)
clk_core at the slow corner             8.695 ns (115 MHz)        +0.593 ns worst setup slack     r22
                                                                  (clk_ring to clk_core bound);
                                                                  clk_core's own paths +0.651 ns
setup and hold, every mode and corner   no negative slack         met (hold +0.069 ns)            r22
timing with the density fill's load     no negative slack         +0.269 ns setup (bound)         r22
ADC port budget, 10 pF                  26 ns of 40 ns, at pin    met                             r22
register ring port budget, 10 pF        45 ns of 100 ns, at pin   met                             r22
cells (planned 32,000, ceiling 64,000)  32,000                    34,310 at three lanes           r22
LANES                                   3 to 6                    3                               r01
throughput, cycles per input sample     3,840 / LANES, 1,280      1,280                           r22
die area                                6,864,400 um2             6,728,836 um2 (2,594 um)        r22
core utilization (routed)               53%                       53.17%                          r22
static IR drop at workload power        1.6% per rail             0.22% VDD, 0.19% VSS            r22
static IR drop in scan shift, 25 MHz    2% per rail               0.36% VDD, 0.33% VSS (0101)     r22
total power at the workload             -                         13.89 mW, pads 0.38 mW          r22
spare cells                             1.5%, 250 um reach        1.92%, 220.6 um                 r22
decap                                   4% of row area            61.4%, no empty site            r22
TopMetal2 spacing (TM2.bR)              5 um                      5.00 um closest                 r22
antenna, DRC and density, LVS           clean                     clean (main rules)              r22
DRC, the kit's extra rules              clean                     clean (863 rules)               r23
scan shift through four chains          every chain               passes (2058/2057/2057/2053)    r22
BIST of 11 SRAMs on the final netlist   pass, catch a fault, and  12 of 12 cases, ``ring_irq``    r22
                                        raise ``ring_irq``        set in each
no control output or clock gate         RTL and netlist           passes on both                  r22
unknown after reset
RTL equal to revision 2's               every register matched    856 paired, 10 strobes added    r22
mutants caught, all / control           85% / 70%                 96.7% / 85.0%                   r22
line and branch coverage                90% / 90%                 99.8% / 99.2%                   r22
======================================  ========================  ==============================  =======

Each run is described in ``runs/`` (table in ``runs/runs.rst``). Release
2.1's table is in its own section, and the tables of releases 1.0 and 1.1
stay in theirs.

Building each release
~~~~~~~~~~~~~~~~~~~~~

* Releases 2.0 and 2.1: check out commit 3058f60, then ``make signoff``
  builds and signs off both (``make gds`` and ``make rel21-gds`` build them
  alone, ``make signoff-rel20`` and ``make signoff-rel21`` sign off one).
  ``make handoff`` and ``make handoff-check`` give release 2.0's views,
  ``make rel21-handoff`` and ``make rel21-handoff-check`` release 2.1's.
* Release 1.1: check out commit 5e1e672, then ``make rev2-gds`` and ``make
  signoff-rev2`` (``make rev2-handoff``).
* Release 1.0: check out commit 9d41fcc, then ``make gds`` and ``make
  signoff``.

Releases 1.0 and 1.1 stay signed off by runs r10 and r14. A sign-off of a
rebuild of either must stand beside the locked limits and bench of its
time, because the current lock holds release 2.0's bench, which fails
release 1.0's function and is not the bench file of release 1.1's commit.

Own checks of releases 2.0 and 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make gds`` builds release 2.0's final GDS from a clean checkout in about
seven minutes, and ``make rel21-gds`` release 2.1's from it in two more.
``make signoff`` rebuilds both, runs the sign-off command for each
release's configuration side by side, and then the project's own checks
(``make checks`` and ``make checks-bad`` for release 2.0, ``make
rel21-checks`` and ``make rel21-checks-bad`` for release 2.1), which cover
what the command does not measure:

* scan shift through all four chains, and the four-state reset run on the
  RTL and the final netlist, in which every output and every clock gate
  must be known (``check-scan-shift``, ``check-reset-x``,
  ``check-reset-x-netlist``);
* every BIST engine on the final netlist, with one stuck data bit per SRAM
  and ``ring_irq`` after each run (``check-bist-netlist``);
* utilization, spare cells, decap and fill in the rows, and TopMetal2
  spacing (``check-utilization``, ``check-spares``, ``check-decap``,
  ``check-tm2``);
* timing in both modes with the density fill's load added, since the fill
  lives in the GDS alone (``check-fill-timing``);
* static IR drop in scan shift (``ir-shift``), and the timing tables, worst
  paths and clock trees of the sign-off run (``timing-report``);
* power by unit and kind (``power-breakdown``; ``POWER_COMPARE`` names an
  earlier sign-off folder and netlist for a side-by-side table), and each
  clock gate with its sinks, enable activity and saving, with every ungated
  flop against its reason (``gating-report``);
* the RTL proved equal to revision 2's (``equivalence-rtl``), which takes
  the reference from the repository's history, so a shallow checkout
  cannot run it; CI therefore leaves it out;
* for release 2.1, the GDS below Metal1 and on TopMetal1 and 2 compared
  with release 2.0's shape for shape (``check-base-layers``), the reset run
  with ``scan_out`` held at 0000 through a ring frame, and the
  timing-annotated netlist runs (``timed-runs``, about 25 minutes): an SDF
  a corner from sign-off's extraction, then scan shift, BIST and the reset
  run at the slow and fast corners and the workload at the slow corner, on
  the kit's timed cell and SRAM models.

Each script has a ``-bad`` target in ``make checks-bad``, a bad input that
it must refuse. The pad sides and the clk_adc pad's position are checked on
the placed design (``make check-floorplan``, in CI), since pads do not move
after the floorplan. The constraints set no slew limit on clock paths, so
the project has no clock-slew check of its own, and the sign-off command
judges clock slew against the Liberty limits.

``make signoff SIGNOFF_FLAGS=--record`` writes ``runs/signoff.csv``, and
``SIGNOFF_FLAGS=--release`` applies the release bars; the command refuses
the two together. ``make handoff`` writes the hand-off views from the
signed-off build, and ``make handoff-check`` reads them back.
``make fill-density`` and ``make decap-capacitance`` give the figures that
the specification's Metal fill and Decap sections use.

Release 1.0
-----------

Release 1.0 is commit 9d41fcc, at which run r10 read SIGNOFF PASS with the
release bars. Its layout was built in the same clean clone from commit
e625ef0 (run r09), and the later commit changes only the run records. The
commits after it add records and documents and change no source of the
design, the flow or the checks.

* Closed: every sign-off check, the locked goals (1,280 cycles a sample at
  three lanes and the 2,620 um die), every own check with its bad input, the
  fill's load on timing (a bound, since sign-off's extraction reads no fill,
  specification, Metal fill), BIST and scan on the final netlist, and IR in
  both modes.
* Open and listed: five surviving mutants (16, 91, 101, 102, 106), each with
  its reason in the verification notes. The bench stops clk_core for 0.8 us
  to overflow the FIFO, which normal operation cannot do.
* Not checked: timing with the fill extracted (only bounded), dynamic IR
  drop, the pad ring's IOVDD and IOVSS rails, scan capture timing and test
  patterns beyond shift, and the BIST simulation with the layout's delays
  (it runs at zero delay). The integration notes list the known
  limitations.
* Hand-off: ``make handoff`` writes into ``build/handoff`` the GDS, the DEF,
  the LEF abstract, Liberty at the slow, typical and fast corners (one
  session a corner), the netlist with and without supply pins, SPEF per
  corner and one SDC per mode, and ``make handoff-check`` reads the LEF and
  Liberty views back against flat timing of the netlist and SPEF. The
  integration notes give the pads, clocks and resets, port timing, power
  and IR, register ring, BIST and scan usage. The run records ``runs/r10_*`` hold the timing tables of both modes,
  the worst paths and the clock trees.

Release 1.1
-----------

Revision 2 adds one interrupt source: with IRQ_ENABLE bit 1 set,
``ring_irq`` is also asserted while BIST is complete, and the ID reads
0xABAF0302 (interface, Revisions and Interrupt). Release 1.0 is taken as
fabricated, so revision 2 is a change in metal alone on its final database.
At commit 5e1e672 the RTL and testbench changes are patches in ``eco/``.
The ECO stage (``flow/rev2_eco.tcl``) builds the logic cones that change between the two syntheses from 26 spare cells, routes 61 nets again,
and adds, removes, moves or resizes no cell. TopMetal1, TopMetal2 and every
layer below Metal1 keep release 1.0's shapes, and the GDS redraws metal
fill only around the metal that changed.

Release 1.1 is commit 5e1e672, and the commits after it change only
records and documents. In a clean clone of it placed beside the locked
limits (run r14), ``make signoff-rev2`` and ``make signoff-rev1`` (the two
halves of ``make signoff``, run side by side) rebuilt both layouts from the
sources and read **SIGNOFF PASS** for ``signoff/abaya_bf_rev2.toml`` (31
passed, frozen 11 of 11) and for ``signoff/abaya_bf.toml`` (30 passed), both
with ``--release``, and every own check of both revisions passed and refused
its bad input. The first ECO layout (run r12) had missed the fill bound by
0.123 ns on the new read path, which the ECO script then rebuilt.

======================================  ========================  ==============================  =======
Target                                  Required                  Revision 2                      Run
======================================  ========================  ==============================  =======
clk_core at the slow corner             8.695 ns (115 MHz)        +0.447 ns worst setup slack     r14
                                                                  (clk_ring to clk_core bound);
                                                                  clk_core's own paths +0.539 ns
setup and hold, every mode and corner   no negative slack         met (hold +0.079 ns)            r14
timing with the density fill's load     no negative slack         +0.177 ns setup (bound)         r14
cells added, removed, resized, moved    0                         0, 0, 0, 0                      r14
layers kept (TopMetal1 and 2, and       unchanged                 unchanged (sign-off frozen;     r14
below Metal1 in the GDS)                                          29 GDS layers equal)
throughput, cycles per input sample     3,840 / LANES, 1,280      1,280                           r14
static IR drop at workload power        1.6% per rail             0.46% VDD, 0.33% VSS            r14
static IR drop in scan shift, 25 MHz    2% per rail               0.38% VDD, 0.38% VSS (0101)     r14
workload power                          -                         26.2 mW                         r14
spare cells left unused                 1.5%, 250 um reach        1.85%, 217.7 um                 r14
decap                                   4% of row area            59.9%                           r14
antenna, DRC (main rules), LVS          clean                     clean                           r14
DRC, the kit's extra rules              clean                     clean (863 rules)               r15
scan shift through four chains          every chain               passes (2054/2056/2054/2051)    r14
BIST of 11 SRAMs on the ECO netlist     pass, catch a fault, and  12 of 12 cases, ``ring_irq``    r14
                                        raise ``ring_irq``        set in each
no control output unknown after reset   RTL and netlist           passes on both                  r14
mutants caught, all / control           85% / 70%                 96.7% / 80.0%                   r14
line and branch coverage                90% / 90%                 99.8% / 99.2%                   r14
======================================  ========================  ==============================  =======

* Closed: every sign-off check of both configurations, the frozen layers
  and the goals of 0 on changed cells, the bench's ``irq`` run on the
  patched RTL and on the netlists (and its failure on the 1.0 RTL), the
  ECO netlist's cones against the patched RTL's synthesis, the GDS below
  Metal1, and the hand-off views of revision 2 read back against flat
  timing.
* Open and listed: the same five surviving mutants as release 1.0 (16, 91,
  101, 102, 106); the one mutant drawn in the new logic is caught by the
  ``irq`` run. A BIST_START that names no engine leaves BIST complete set,
  as the interface states.
* Not checked: as for release 1.0, and the BIST-complete level with the
  layout's delays (the netlist runs are at zero delay).
* Build: see Building each release, under Release 2.0.
