r11: DRC with the kit's extra rules on the release GDS
======================================================

A release of over 10,000 cells runs the kit's main DRC rules only, so run
r10 (591 rules and density) did not run the extra ones. Run r11 is
``signoff run --only drc`` without the release bars on the same build and
GDS in r10's clone, which runs 863 rules and density. It took 2,925 s and
passed: no marker, the GDS holds every shape and cell of the database, and
the 915 markers where a bond pad meets its I/O cell lie inside the kit's
pad cells and are not counted, as in every earlier run.
