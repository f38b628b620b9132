r07: bench with the settled stream and gain rules
=================================================

Run r07 is ``signoff run --only bench,coverage,mutants,gatesim,record`` on
the layout of r04 and r06, after the specification (Stream restart) and the
interface (ADC port) settled four cases that the reset sweeps had found open,
and the bench gained checks for them. The RTL and the layout did not change.

=================================  ======================  ======================
Figure                             r05                     r07
=================================  ======================  ======================
bench runs passing                 7 of 7                  7 of 7
RTL simulation time (sign-off)     14.9 s                  17.1 s
line coverage                      99.82%                  99.82%
branch coverage                    99.17%                  99.17%
mutants caught, all / control      28 of 30 / 16 of 20     28 of 30 / 16 of 20
gate-level runs, synth and final   14 of 14                14 of 14
record                             passes                  passes
=================================  ======================  ======================

The restart run now checks that words sent while capture is disabled leave
nothing behind, that a channel 0 word that breaks the stream (out of order,
or with the resync flag after a FIFO overflow) becomes n = 0, and that
``rst_adc_n`` while capture waits for a frame start adds no restart. The gain
run turns manual mode off on all eight channels. Each new check was seen to
fail on a broken scratch copy of the design, and the bench before this change
passed every one of those copies for the capture rules.

To overflow the FIFO, the bench stops clk_core for about 0.8 us, which is
outside normal operation; capture cannot fall behind in any other way. The
six surviving mutants are unchanged, and the delay from a reset or a
configuration transfer to the first broadcast code is still not specified.
