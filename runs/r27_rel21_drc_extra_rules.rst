r27: DRC with the kit's extra rules on release 2.1
==================================================

A release of over 10,000 cells runs the kit's main DRC rules only, so run
r26 did not run the extra ones. Run r27 is ``signoff run
signoff/abaya_bf_rel21.toml --only drc`` without the release bars, with its
own output folder, on run r24's GDS in the working tree, whose DEF is byte
for byte that of r26. It took 5,412 s beside the release run and passed:
863 rules and density with no marker, no shape of the database missing
from the GDS and no cell differing from it. The 915 markers where a bond
pad meets its I/O cell lie inside the kit's pad cells and are not counted,
as in every earlier run::

    PASS  drc          3 of 3 items passed, 5412 s
        gds/wires: 0 shapes of the database are missing from the GDS
        gds/cells: 0 cells differ between the GDS and the database
        deck: ran 863 KLayout rules, density

The GDS of r24 and r26 differ in their header, which holds the time they
were written. They were not compared shape by shape.
