r05: bench with the reset sweeps
================================

Run r05 is ``signoff run --only bench,coverage,mutants,gatesim,record`` on
the layout of r04, after the resets run gained its sweeps across the transfers
between clk_adc and clk_core. The RTL and the layout did not change, so the
other checks of r04 stand.

=================================  ======================  ======================
Figure                             r04                     r05
=================================  ======================  ======================
bench runs passing                 7 of 7                  7 of 7
RTL simulation time (sign-off)     16.4 s                  14.9 s
line coverage                      99.64%                  99.82%
branch coverage                    99.01%                  99.17%
mutants caught, all / control      28 of 30 / 16 of 20     28 of 30 / 16 of 20
gate-level runs, synth and final   14 of 14                14 of 14
record                             failed (row pending)    passes
=================================  ======================  ======================

The resets run now asserts rst_adc_n, rst_core_n and both at each of 16
clk_core cycles of one sample's transfer into the core, and at each clk_core
cycle of a GAIN_CONFIG transfer through its broadcast, 240 steps in all. The
old configuration sweep asserted rst_adc_n only after the broadcast had ended,
so it never cut a transfer. Each new check was seen to fail on a broken
scratch copy of the design, and none fails on the design. The simulation times
differ by machine load more than by the longer resets run, which takes about
1.5 s more on its own.

The six surviving mutants are those of r04. The sweeps were not written to
catch them, and the verification notes give the reason for each.
