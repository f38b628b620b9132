r06: make signoff from a clean clone, verdict OPEN
==================================================

Run r06 is ``make signoff`` in a fresh clone at the commit that records r05.
It rebuilt everything from the committed sources and ran the whole
``signoff run`` and the own checks in 55 minutes, DRC being the longest check
(2,862 s). The command exited 0.

The verdict is SIGNOFF OPEN: 28 checks passed, 5 had nothing to judge and
``goals`` is open under its pending row (``bench_sample_cycles`` 1,280 at
three lanes against the locked 960). ``record`` passed all 16 figures against
``runs/signoff.csv``, so the layout and its figures are those of r04. The
``lock`` check had nothing to compare in the clone, which holds no locked
source; ``signoff lock`` in the working repository reads LOCK PASS.

Every own check passed and each refused its bad input, with the figures of
r04. Nothing failed and nothing went unchecked in this run beyond the items
listed as not applicable.
