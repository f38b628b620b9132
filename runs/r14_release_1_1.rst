r14: release 1.1 (revision 2), and release 1.0 again, with the release bars
===========================================================================

Run r14 is a clean clone of commit 5e1e672 placed beside the locked limits,
with ``build`` linked to an empty folder. ``make gds rev2-gds`` rebuilt
release 1.0's layout from synthesis and then revision 2's from the patched
RTL and the ECO stage. Both final DEFs were byte for byte those of the
working build, and the revision 2 GDS equal to it shape for shape
(strmcmp). ``make signoff-rev1`` and ``make signoff-rev2`` then ran side by
side with ``SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`` (``make signoff`` runs
the same two targets one after the other). The release 1.0 half started
from commit 2b1b7a5, which differs from 5e1e672 only in
``flow/rev2_eco.tcl``, a file that it does not read.

::

    SIGNOFF PASS abaya_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS abaya_bf-rev2: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       11 of 11 items passed, 406 s
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 65
    PASS  equiv        6 of 6 items passed, 228 s
    PASS  record       16 of 16 items passed, 0 s

Each took about 46 minutes with its own checks. Every own check of both
revisions passed and refused its bad input (``r14_signoff_rev1.txt``,
``r14_signoff_rev2.txt``). The record of revision 2 is run r13's, written on
the first ECO layout, and the release layout's figures lie within its 2%
(hold +0.078788 against +0.078826 ns).

Revision 2 against release 1.0
------------------------------

===================================  =====================  =====================
Figure                               release 1.0 (r10)      revision 2 (r14)
===================================  =====================  =====================
spare cells in use                   0                      26 (24 logic, 2 flops)
nets routed again                    -                      61 by the stage, 65 by
                                                            sign-off's count
func slow: WNS, TNS, worst hold      +0.447, 0, +0.235      +0.447, 0, +0.235
func typical                         +2.581, 0, +0.138      +2.581, 0, +0.138
func fast                            +3.798, 0, +0.079      +3.798, 0, +0.079
shift slow                           +15.870, 0, +0.298     +15.869, 0, +0.298
shift typical                        +16.978, 0, +0.166     +16.978, 0, +0.166
shift fast                           +17.632, 0, +0.079     +17.632, 0, +0.079
fill bound, func slow setup          +0.177                 +0.177
DRC (main rules), LVS, antenna       clean                  clean
IR at workload power, VDD / VSS      0.46% / 0.33%          0.46% / 0.33%
IR in scan shift, 0101, VDD / VSS    0.38% / 0.37%          0.38% / 0.38%
workload power                       26.17 mW               26.18 mW
spare share left, farthest flop      1.89%, 217.7 um        1.85%, 217.7 um
scan chains                          2054/2054/2054/2051    2054/2056/2054/2051
===================================  =====================  =====================

The timing tables, worst paths and clock trees of revision 2 are in
``r14_rev2_timing.rst``, ``r14_rev2_worst_paths.rst`` and
``r14_rev2_clocks.txt``. The new paths are not among the worst: the worst
setup path is still the bounded crossing from ring node 3's command register
into its port's read data.

Spare cells used
----------------

=====  ===========================================================  ==================================
Group  Cells                                                        Function
=====  ===========================================================  ==================================
11     flop, mux2_1_0 to _2, nand2_1_1                              IRQ_ENABLE bit 1, write data
                                                                    delay, interrupt term
75     flop, mux2_1_2                                               BIST complete, read select
76     mux2_1_0 to _2, nand2_1_0 to _2, nor2_1_0 to _2,             write strobe, address decode, ID
       inv_1_0 to _2                                                bits 0 and 1, read strobe
10     mux2_1_1, mux2_1_2                                           write data delay, enable hold
66     mux2_1_2, nor2_1_2, inv_1_0                                  BIST complete next state
12     inv_1_0, nand2_1_0                                           interrupt level next state
=====  ===========================================================  ==================================

``spare_11_flop`` and ``spare_75_flop`` join scan chain 1 between
``u_core.u_ring_1.buffer_data[9]`` and ``[12]`` and between
``u_core.u_capture.restart_count[9]`` and ``[14]``, each on its own clock
leaf. ``doc/layout_rev2_region.png`` shows the region with the new nets
highlighted.

The bench on the release 1.0 RTL
--------------------------------

In the same clone the patched bench was built against the unpatched
``rtl/`` and its ``irq`` run was repeated: it ends in BENCH FAIL with 19
errors, the first of them::

    ERROR at 7713 ns: ID reads abaf0301
    ERROR at 61313 ns: IRQ_ENABLE written with bits 1:0 = 10 (node 0 register 3): read 00000000, expected 00000002 under mask ffffffff
    ERROR at 478113 ns: end of a run: ring_irq did not go to 1 right after clk_ring edge 948 to 948 of the BIST_START frame

The same run passes on the patched RTL and, in sign-off's ``bench`` and
``gatesim`` checks of this run, on the resynthesized and the ECO netlists.

Hand-off views
--------------

``make handoff`` and ``make rev2-handoff`` wrote both revisions' views in
the same clone (``r14_handoff.txt``). Both read-backs passed at the three
corners: the largest difference between a view's port slack and flat timing
was 9 ps for each revision, and the two revisions' port slacks differ by at
most 10 ps. The read-back refused the slow view with one arc scaled by 1.1.

Not checked here
----------------

The release runs the kit's main DRC rules only, as for release 1.0. Run r15
ran the extra rules on this GDS and passed (863 rules). BIST and the interrupt are simulated at
zero delay on the netlist, and dynamic IR drop is not analysed.
