r09: figures recorded for the rebuilt layout
============================================

Run r09 is a clean clone of the commit that adds the drive-4 ECO, placed
beside the working repository, with ``build`` linked to an empty folder. Its
``make signoff SIGNOFF_FLAGS="--release --record"`` rebuilt the layout from
synthesis in about 12 minutes, and the final DEF was byte for byte that of
the working build. The sign-off command then refused the two flags together
(SIGNOFF ERROR: a release compares figures with the record, which must be
written in a run of its own), so no check ran and the own checks that read
the sign-off folder failed for want of it.

The record was then written by ``signoff run --record --only
bench,size,placement,routing,timing,power`` on the same build (26 minutes,
routing the longest at 1,128 s). Every check run passed.

================================  ==============  ==============
Figure                            r04             r09
================================  ==============  ==============
synth_cells                       41,117          41,019
cell_area_um2                     924,845         938,304
setup_slack_ns (func, slow)       +0.632          +0.447
hold_slack_ns (fast)              +0.076          +0.079
power_mw                          26.22           26.17
wire_length_um                    3,151,010       3,212,990
timed_endpoints                   36,663          36,739
================================  ==============  ==============

The lag-skip abort in the peak unit changed synthesis, and the ECO's 599
drive-4 cells for weak drivers on long wires account for most of the added
cell area. Setup is 0.185 ns lower than in r04. The worst path is now the
bounded crossing from ring node 3's command register into its port's read
data (6 ns), which the ECO's new routes lengthened, while the phase unit path
that the fill bound had broken is no longer near the top. The DRC, LVS,
antenna, IR and gate-level checks were not part of r09; the release run
that follows runs them all and compares with this record.
