r29: DRC with the kit's extra rules on release 3.0
==================================================

Run r29 is ``signoff run signoff/abaya_bf.toml --only drc`` without the
release bars, with its own output folder, on the GDS that the working tree
built from commit 65adf46 (the layout of run r28). It took 5,438 s and
passed: 863 rules and density with no marker, no shape of the database
missing from the GDS and no cell differing from it. The 915 markers where
a bond pad meets its I/O cell lie inside the kit's pad cells and are not
counted, as in every earlier run::

    PASS  drc          3 of 3 items passed, 5438 s
        gds/wires: 0 shapes of the database are missing from the GDS
        gds/cells: 0 cells differ between the GDS and the database
        deck: ran 863 KLayout rules, density
