r46 to r50: the layout of release 3.3
=====================================

Release 3.3's RTL (commit 64b4d48) adds the peak unit's lap flag to
release 3.2 and reads the capture unit's sample strobe, which release 3.2
left unread. Synthesis gave 34,356 cells against release 3.2's 33,990, and
every layout below was made by ``make gds`` in the main checkout.

r46: the first layout
---------------------

``signoff run signoff/abaya_bf.toml -j 6 --only slack`` passed (setup
+0.231 ns, hold +0.067 ns), but the fill-load bound missed::

    FILL func slow setup +0.231 -> -0.028 hold +0.213 -> +0.230
    FILL MISS func slow setup -0.028 with fill

The path runs in the peak unit from ``channel_2[1]`` to the interpolator's
``state[1]``, 45 stages, with the launch clock 0.35 ns later than the
capture clock. Its largest stage was one cell::

    0.0487    0.4626    0.4426   10.2489 v u_core.u_peak_unit.u_interpolator._214631812663_/Y (sg13g2_nand2_1)
    0.0052    0.2213    0.2853   10.5342 ^ u_core.u_peak_unit.u_interpolator._572512291930_/Y (sg13g2_nor3_1)

The nand2_1 drives 199 um of wire. The layout tool's timing at the ECO's
input gave it 0.352 ns of slew, so the ECO's rule for slow drivers (from
250 um and 0.5 ns, release 3.2) did not reach it, while sign-off's
extraction with the fill's load gave 0.46 ns. The layout tool reads such a
slew about 30% below sign-off with fill, so the rule now starts at 150 um
and 0.3 ns (commit 6be34c9). In the layout tool's timing 13 drivers met
the old rule and 42 would meet 150 um and 0.35 ns.

r47: slow drivers from 150 um
-----------------------------

The ECO put a ``sg13g2_buf_4`` beside 38 slow drivers, besides
those given their function's drive-4 cell, and removed the same two delay
cells as in r46 (``hold12545``, ``hold12579``).

==========================================  ===========  ===========
Figure                                      r46          r47
==========================================  ===========  ===========
setup, func slow (ns)                       +0.231       +0.222
hold (ns)                                   +0.067       +0.068
fill bound, func slow setup (ns)            -0.028       +0.052
fill bound, worst hold (ns)                 +0.056       +0.056
==========================================  ===========  ===========

The fill bound's worst path is ring node 3's read path again, from
``command[2]`` to ``rdata[7]``, as in release 3.2. The peak unit's path
keeps more than that.

r48: the record
---------------

Run r48 was ``signoff run signoff/abaya_bf.toml -j 6 --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals
--record`` on r47's layout, in 32 minutes. Every group passed, and it wrote
the 17 figures of ``runs/signoff.csv`` (commit 34cbbad)::

    PASS  bench        13 of 13 items passed, 139 s
            note: the runs took 89 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        42 of 42 items passed, 171 s
    PASS  routing      6 of 6 items passed, 1453 s
    PASS  power        5 of 5 items passed, 1899 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared

Setup +0.222 ns, hold +0.068 ns, 34,356 cells synthesized, die 6,744,410
um2 (2,597 um), power 17.090 mW (core 17.064 mW, pads 0.026 mW) over the
same window as releases 3.1 and 3.2, and ``sample_cycles`` 1,280. The
cells are 366 more than release 3.2's. The lap flag and its 16-bit compare
should need a few tens, so most of the rest comes from synthesis mapping
the design a little differently; the cell counts of the units were not
compared. The die is release 3.1's again.

r49: the hand-off views
-----------------------

``make handoff``, ``make handoff-check`` and ``make handoff-check-bad``
wrote the LEF and each corner's Liberty view in a session of its own and
read them back: every port slack within 9 ps at the slow corner and 1 ps at
the typical and fast ones (``runs/r49_handoff.txt``), and the view with
adc_gain[0]'s late arcs scaled by 1.1 refused.

r50: the kit's extra DRC rules
------------------------------

Run r50 was ``signoff run signoff/abaya_bf.toml -j 5 --only drc --out
build/signoff_drc`` on the same layout. A run that is not a release runs
the kit's extra rules: 863 KLayout rules and the density rules, in 3,894 s,
with no marker but the 915 of the kit's bond pad against its I/O cell
(``Pad.fR``), which sign-off notes and does not count. The GDS held every
shape and cell of the database.
