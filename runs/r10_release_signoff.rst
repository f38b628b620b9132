r10: release 1.0, SIGNOFF PASS from a clean clone
=================================================

Run r10 is ``make signoff SIGNOFF_FLAGS=--release`` in the clean clone of
r09, placed beside the locked limits so that the ``lock`` check compares
(2 of 2 passed). The clone's ``build`` started empty at r09, whose ``make``
built the layout there from synthesis at commit e625ef0. The clone was then
brought to commit 9d41fcc, which adds only r09's record and
``runs/signoff.csv``, so make rebuilt nothing. The run took 38 minutes and
exited 0. The verdict is SIGNOFF PASS, with 30 checks passed and frozen,
rebuilt, levels and faults not applicable, and ``record`` matched all 16
figures of r09. Every own check passed and refused its bad input
(``r10_signoff.txt``).

==================================  ===================  ===================
Figure                              r04                  r10
==================================  ===================  ===================
verdict                             (r06) OPEN, goals    PASS, release
setup, func slow (ns)               +0.632               +0.447
hold, fast (ns)                     +0.076               +0.079
setup with the fill's load (ns)     +0.265 (r06 layout)  +0.177
workload power (mW)                 26.22                26.17
static IR drop, VDD / VSS           0.42% / 0.32%        0.46% / 0.33%
IR in scan shift, 0101, VDD / VSS   -                    0.38% / 0.37%
synthesized cells                   41,117               41,019
standard-cell area (um2)            924,845              938,304
utilization (own check)             53.21%               53.58%
spares, reach                       1.92%, 217.8 um      1.89%, 217.7 um
decap                               60.46%               59.91%
DRC, LVS, antenna                   clean                clean
line / branch coverage              99.82% / 99.17%      99.82% / 99.18%
mutants, all / control              28 of 30 / 16 of 20  29 of 30 / 16 of 20
BIST on the final netlist           -                    12 of 12 cases
==================================  ===================  ===================

The drop and the power moved with the layout that the lag-skip abort and the
ECO's drive-4 cells gave. The release leaves the kit's extra DRC rules out
for a design of over 10,000 cells, so run r11 runs the DRC alone, with them,
on the same GDS.

Worst paths
-----------

``r10_timing.rst`` holds WNS, TNS and worst hold per clock for both modes at
every corner, the port budgets and the clk_adc output window, and
``r10_worst_paths.rst`` the worst setup and hold path of each clock,
interface group and crossing at the slow and fast corners. What limits them:

* The func WNS (+0.447 ns, slow) is the bounded crossing from ring node 3's
  command register into its port's read data (6 ns max delay), through the
  register decode and the read multiplexer, about 40 cells. If margin were
  needed, the next step is to register the decoded command in the clk_ring
  domain, where it is quasi-static for the whole transfer, or to place node
  3's port beside the node.
* clk_core setup (+0.539 ns, slow) is the peak unit's magnitude adder from
  ``abs_i`` to ``magnitude``. Next: split the max and half-min sum across the
  pipeline stage that follows.
* clk_core hold (+0.079 ns, fast) runs from a ring port's read data into the
  peak interpolator's divisor, and into the SRAMs (+0.235 ns slow) the
  macro's own hold time binds. Next: a larger hold margin in the flow's
  repair for paths into the SRAMs.
* The ADC outputs (+6.107 ns setup, slow) are set by the 16 mA pad into
  10 pF, which takes 4.7 of the 5.3 ns of the path, and the clock tree's
  1.4 ns. They use 47.8% of the clk_adc output window at the slow corner.
  Next: a stronger pad, or a shorter clock branch to the ``adc_gain`` flops.
* Inputs (ADC and ring) hold at +0.247 and +0.100 ns at the fast corner,
  since the minimum input delay is 0. Next: delay cells on those inputs,
  paid from more than 10 ns of setup margin.
* Crossings other than the one above have 3.7 ns or more of their 6 ns
  bound. In shift, setup has 15 ns or more and hold binds on scan links
  (+0.079 ns, fast).

``r10_clocks.txt`` gives each clock's insertion delay and skew over every
clock sink: clk_core has 1.85 to 2.11 ns of insertion (0.259 ns of skew) at
the slow corner and its SRAM pins lie within 0.116 ns of each other.

Not checked
-----------

* The extra DRC rules, which run r11 then ran clean on the same GDS. The
  fill's effect on timing is the bound of
  the specification (Metal fill), not an extraction with fill.
* The IR drop in shift is the layout tool's grid analysis, not sign-off's.
  A one-off probe with the open tool on the previous layout read 0.60% and
  0.50% for the 0101 pattern, also far below 2%.

Hand-off
--------

``make handoff`` then wrote the views from this build in 3 minutes, and
``make handoff-check`` read them back at every corner: 64 port slacks each,
the Liberty views within 9 ps of flat timing at the slow corner and 1 ps at
typical and fast, the LEF 2,620 um square with 48 signal and 4 supply pins
(``r10_handoff.txt``). ``make handoff-check-bad`` refused the slow view with
one arc scaled by 1.1.
