r08: bench, coverage and mutants with the lag-skip abort
=========================================================

Run r08 is ``signoff run --only bench,coverage,mutants`` on the RTL after
two changes. The peak unit now aborts an armed search when channel 0's first
result of a pass does not follow the last lag it took (specification,
Search), and the interface states the clk_adc edges from a reset or a
GAIN_CONFIG write to the configuration load and the first gain code
(interface, Broadcast timing), which the gain and resets runs check at both
ends. The layout was not rebuilt for this run.

=================================  ======================  ======================
Figure                             r07                     r08
=================================  ======================  ======================
bench runs passing                 7 of 7                  7 of 7
RTL simulation time (sign-off)     17.1 s                  22.7 s
line coverage                      99.82%                  99.82%
branch coverage                    99.17%                  99.18%
mutants caught, all / control      28 of 30 / 16 of 20     29 of 30 / 16 of 20
=================================  ======================  ======================

Mutant 21 (the front end's configuration clock gate held open) is now caught
by the gain run, which sees the configuration loaded two clk_adc edges early.
The restart run's two new cases (the array enabled again after a long
disable, and a backlog skip, each with a search armed) fail on the RTL before
the change with six errors and pass after it. The unit bench of the peak and
phase units (``tb/unit``, run by hand, 4,711 checks) held one channel 0
result on the bus for several cycles across an arm, which the correlator
never does and which the new rule reads as a skip; the case now drops the
result after one cycle and passes.

The gate-level runs were not part of r08. They come with the layout rebuilt
from this RTL.
