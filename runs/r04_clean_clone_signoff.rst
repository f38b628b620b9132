r04: make signoff from a clean clone
====================================

Run r04 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of the
repository at the commit that ends every scan chain on a flop known after
reset. It rebuilt the netlist, the layout and the GDS, ran the whole
``signoff run`` and then the project's own checks and their bad inputs. It
took 62 minutes, the DRC check being the longest part (3,257 s). The clone's
final netlist and DEF were byte for byte the same as the working build of the
same commit.

Of 32 checks, 27 passed, 5 had nothing to judge, ``goals`` stayed open under
its pending row and ``record`` failed. The record check failed only because
its pending row was still in place while the run wrote ``runs/signoff.csv``
(sign-off: "nothing fails under the pending row abaya_bf:record: remove the
row"). The file is committed and the row removed, so the verdict of the next
whole run depends on ``goals`` alone, which is OPEN.

=================================  ======================  ======================
Figure                             r03                     r04
=================================  ======================  ======================
checks passed                      28 (scratch name)       27
setup slack, slow (sign-off)       +0.280 ns               +0.632 ns
hold slack (sign-off)              +0.084 ns               +0.076 ns
utilization (routed)               53.16%                  53.21%
power at the workload              25.8 mW                 26.2 mW
static IR drop, VDD / VSS          0.38% / 0.38%           0.42% / 0.32%
DRC, LVS, antenna                  clean                   clean
mutants caught, all / control      28 of 30 / 16 of 20     28 of 30 / 16 of 20
four-state reset, final netlist    fails (scan_out)        passes
=================================  ======================  ======================

The scan stitcher now traces which flops can hold an unknown value after
reset and ends each chain on the nearest flop that cannot and is no
synchronizer's first stage. Only 67 of 8,195 flops qualify under its
conservative trace (reset synchronizers, the ADC pad registers with reset and
the ring nodes' bit counters), so the chain ends lie 1.0 to 1.1 mm from their
scan_out pads. The longest such path still meets its budget by 3.69 ns at the
slow corner. The different chain order moved placement, which is where the
setup slack gained 0.35 ns.

Every own check passed on this layout, and each refused its bad input::

    scan shift passed: chains of 2049, 2050, 2050, 2046 flops
    reset check passed: 7 signals (7 output groups) and 26 clock gates known
    utilization 53.21%
    spare cells: 1.92%, farthest of 8195 flops 217.8 um from a group centre
    decap 60.46% of core rows, empty sites in rows: 0
    closest parallel neighbour of a wide TopMetal2 line: 5.00 um

Six mutants survive, as in r03. Each was worked through against the RTL and
tried in scratch runs that compared every output pin with the unmutated
design. None changed a pin under any input that the specification allows, so
no bench check can catch them. The reasons are kept in the verification
notes (``doc/verification.rst``).

A stricter copy of the kit's antenna deck, which counts no diode that only a
higher metal joins, was run once on r04's GDS as a probe (18 minutes). It
found no marker, so the nets into the I/O pads, whose LEF carries no antenna
values, pass as well.

``make handoff`` was run on this layout and wrote the slow, typical and fast
Liberty views in one session each. Not run in r04: the bench with its new
reset sweeps, which came after this commit (see r05).
