r03: whole sign-off of the frozen layout
========================================

Run r03 is the whole ``signoff run`` on the layout of the frozen RTL, built
by ``make gds`` from the committed sources (core 1,893.60 x 1,893.78 um, die
2,620 um). It ran for 54 minutes, DRC being the longest check (3,208 s).

Of 32 checks, 28 passed and 4 had nothing to judge. Two failed, and both
stand in ``signoff/pending``:

* ``goals``: ``bench_sample_cycles`` is 1,280 at three lanes, against the
  locked 960, which is 3,840 / lanes at four lanes.
* ``record``: ``runs/signoff.csv`` has no row yet.

The run was made under a scratch copy of the configuration named after its
build folder, so the pending rows (keyed ``abaya_bf``) did not apply and the
verdict line reads SIGNOFF FAIL rather than OPEN.

=================================  ======================  ======================
Figure                             r02                     r03
=================================  ======================  ======================
checks passed                      16                      28
setup slack, slow (sign-off)       +0.383 ns               +0.280 ns
hold slack (sign-off)              +0.075 ns               +0.084 ns
utilization (routed)               54.9%                   53.16%
DRC markers counted                396                     0
LVS                                bond pad fails          clean
power at the workload              not run                 25.8 mW
static IR drop                     not run                 0.38% (VDD and VSS)
synthesized cells                  41,289                  41,117
=================================  ======================  ======================

What changed between the runs: the ports were timed against the clock pin,
every crossing was listed, the chip node's answer was qualified with its
request, the input pad and bond pad got their views, the flow streams the
platform's bond pad so that its pins agree with its layout, and the core was
sized for 53% on the routed design. The 915 Pad.fR markers where each bond
pad meets its I/O cell are inside black boxes and were noted, not counted.

The project's own checks on the same layout (``make checks``) pass for scan
shift through all four chains, the four-state reset run on the RTL,
utilization (53.16%), spares (1.92%, farthest flop 217.8 um), decap and fill
(60.5%, no empty site) and TopMetal2 spacing (5.00 um closest). The
four-state reset run on the final netlist fails: every scan chain ends on
an SRAM output register, which has no reset, so ``scan_out`` is unknown
after reset. That miss is listed in ``signoff/pending``.

Not run: ``make signoff`` as one command from a clean clone (its parts were
run: ``make gds``, the sign-off command, ``make checks``), and ``make
handoff`` on this layout.
