r30: first release run of release 3.0, refused by the record
============================================================

Run r30 was ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
commit 34ca1ea beside the locked files. It rebuilt the layout byte for byte
(the DEF of runs r28 and r29), and every check of sign-off passed but one::

    FAIL  record       16 of 17 items passed, 0 s
        fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_power_from_ns
    SIGNOFF FAIL abaya_bf (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The bench prints ``FIGURE power_from_ns`` at the end of its power-up, and
the configuration starts the power window there, so that the 1.5 ms of
reset-value reads added for design review T1 do not dilute the workload's
average. Sign-off records every figure that a bench prints, and this one
came after run r28's record. The window covers 1.316 to 9.763 ms of the
workload run, 8.447 ms long as the whole run was before, and power_mw read
13.504 as in run r28. Commit 17f8a2b adds the figure to
``runs/signoff.csv`` (``signoff run ... --only bench --record``), and
release run r31 was started from it. The own checks of r30 ran on to their
end as a rehearsal of r31's.
