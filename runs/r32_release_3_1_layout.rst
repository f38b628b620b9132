r32 to r34: the first layout of release 3.1, its record and its views
=====================================================================

The three runs used one layout: a clean clone of commit a681528 (then
bb0c407, which changes only the bench) placed beside the locked files, with
``build`` linked to an empty folder. Its RTL is that of commit f125230: the
peak unit's four repairs and the chained pass. ``make gds`` took 10 minutes.
The DEF equals the one built in the main checkout from the same RTL, byte
for byte, and release run r35 rebuilt it again.

r32: a whole sign-off that ended without a verdict
--------------------------------------------------

Run r32 was started by mistake from ``make -n signoff``: the recipe names
``$(MAKE)``, so make ran it, without ``--record`` and with its output into
a pipe that had closed. Its output was moved to a file with a debugger
while it ran, but the run ended without writing ``report.json`` or a verdict, and the
own checks that followed ran as a dry run (make's ``-n`` reached them). What
it left was read, not judged by sign-off:

* ``drc/``: no marker in the main rules, the density rules, the wells and
  any of the six decks of the kit's extra rules, except the kit's bond pad
  against its I/O cell (``Pad.fR``, 915 markers), which sign-off notes and
  does not count.
* ``mutants/mutants.csv``: 29 of 30 mutants of all kinds caught (one as a
  hang) and 17 of 20 control mutants, with one more proved equivalent. The
  survivors are 16, 100, 101 and 106, those of release 3.0.
* ``coverage/uncovered.txt``: five branches, one of them new (the
  interpolator's REQUEST state waiting for a grant).

The own checks were then run on r32's build by ``make -k checks
checks-bad``. Four of them read ``report.json`` and failed for want of it
(timing tables, power breakdown, gating report) or compared with sign-off's
timing (fill timing). The fill-timing check failed on its own first step,
``FILL ERROR func fast min slack +0.0728 is not sign-off's 0.069102``: the
layout tool's timer read the slew at an o21ai_1 output on the replica SRAM's
A_MEN hold path as 0.089 ns against sign-off's 0.041 ns. OpenROAD reproduces
sign-off to the picosecond, so the check now runs in it (commits 89d818a and
42395d6); run again on r33's timing it passed, with the fill bound at +0.123
ns setup (func, slow) and +0.074 ns hold (func, fast). The other own checks
passed: scan shift through chains of 2,060, 2,060, 2,059 and 2,055 flops,
the four-state reset runs, BIST on the netlist, utilization 53.19%, spares
1.61% within 219.4 um, decap 61.19%, TopMetal2 spacing, IR drop in shift
(0101: 0.37% VDD, 0.34% VSS), the RTL check against release 3.0 (864
matched, 4 added, 2 removed, 16 changed), and the timed scan, BIST and reset
runs at both corners.

r33: the record
---------------

Run r33 was ``signoff run signoff/abaya_bf.toml -j 4 --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals
--record`` on the same build, in 50 minutes. Every check passed, and it
wrote the 17 figures of ``runs/signoff.csv`` (commit ee329dc)::

    PASS  slack        42 of 42 items passed, 1402 s
    PASS  bench        13 of 13 items passed, 1426 s
            note: the runs took 77 s in all; over 40 s makes gatesim and mutants slow
    PASS  power        5 of 5 items passed, 2995 s
            note: activity is counted from 3.09001e+06 to 8.97953e+06 ns of the run's 1.15631e+07
    N/A   record       17 figures were written to runs/signoff.csv, not compared

The power window now runs from the workload's first completed pass
(3.090 ms) to its last ADC frame (8.980 ms), correlation alone: core power
16.987 mW and total 17.013 mW (pads 0.026 mW), against release 3.0's
13.428 mW over a window that began at the end of power-up and held 30%
without correlation. The goal is 20.85 mW. Setup is +0.476 ns (the
clk_ring to clk_core bound; clk_core's own paths +0.575 ns), hold +0.069
ns (func, fast: the replica SRAM's A_MEN from ``bist_en_qq``), 34,964 cells
synthesized, die 6,744,410 um2 (2,597 um), and ``sample_cycles`` 1,280.

r34: the hand-off views
-----------------------

``make handoff``, ``make handoff-check`` and ``make handoff-check-bad`` in
the main checkout, whose build held the same DEF, wrote the LEF and each
corner's Liberty view in a session of its own and read them back:
every port slack within 9 ps at the slow corner and 1 ps at the typical and
fast ones (``runs/r34_handoff.txt``, an excerpt of the read-back's output),
and the view with adc_gain[0]'s late arcs scaled by 1.1 refused.
