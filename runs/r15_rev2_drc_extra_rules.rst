r15: DRC with the kit's extra rules on the revision 2 GDS
=========================================================

A release of over 10,000 cells runs the kit's main DRC rules only, so run
r14 did not run the extra ones on revision 2's GDS. Run r15 is ``signoff run
signoff/abaya_bf_rev2.toml --only drc`` without the release bars on the
same build and GDS in r14's clone, with its own output folder. It took
2,414 s and passed: 863 rules and density with no marker, no shape of the
database missing from the GDS and no cell differing from it. The 915
markers where a bond pad meets its I/O cell lie inside the kit's pad cells
and are not counted, as in every earlier run::

    PASS  drc          3 of 3 items passed, 2414 s
        gds/wires: 0 shapes of the database are missing from the GDS
        gds/cells: 0 cells differ between the GDS and the database
        deck: ran 863 KLayout rules, density

Run r12 had passed the same rules on the first ECO layout (3,274 s), so the
redrawn fill windows passed the extra rules on both ECO layouts.
