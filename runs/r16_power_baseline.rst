r16: power baseline of release 1.1
==================================

Release 2.0 must cut core power by at least 20% on the sustained workload, so
we measured release 1.1 first, at the power corner of the limits
(slow_1p08V_125C). Main was rebuilt before the revision 2 sources were folded
in (``make rev2-gds`` at commit 7348f2e). Its final DEF and netlist were byte
for byte those of run r14's release clone. Sign-off's power check then ran
alone on it (``signoff run signoff/abaya_bf_rev2.toml --only power --out
build/baseline_power``, 422 s)::

    PASS  power        5 of 5 items passed, 422 s
        note: activity comes from a run without cell delays, so glitch power is left out
    figures: power_mw=26.176

=======================  ==========
Figure                   r16 (mW)
=======================  ==========
power_mw                 26.176
pad_power_mw             0.112
core (difference)        26.064
internal_power_mw        20.563
switching_power_mw       5.522
leakage_power_mw         0.091
clock_power_mw           7.269
sequential_power_mw      15.258
combinational_power_mw   1.856
macro_power_mw           1.680
=======================  ==========

The target is therefore 0.8 x 26.064 = 20.851 mW of core power, which
``signoff/abaya_bf.toml`` states as the goal ``core_power_mw`` with a maximum
of 20.85 mW.

``scripts/power_breakdown.py`` sums ``power/instances.tsv`` by unit and by
kind (``runs/r16_power_breakdown.rst``). The power check alone records no
timing, so the clock-pin slew was given as 49 ps, the median at the flop clock
pins in r14's slow setup report on the same layout. The main findings:

- Flop clock pins take 13.90 mW (53%) and the clock tree 7.27 mW (28%).
  Data, logic and SRAMs together take under 5 mW.
- Sign-off charges about 17 fJ for each toggle of a holding flop's clock pin
  (34 fJ a clk_core cycle), because it adds Liberty's unconditional entry to
  the conditional one. A flop that is clocked but holds costs 3.9 uW at
  115 MHz before its share of the tree.
- Of 8,296 flops, 3,929 are clocked in an average clk_core cycle. The peak
  unit clocks 1,434 (its unit gate is open 63% of the time), the sample rings
  568, the correlator's control and result banks 913, and capture 449.
- The 26 gates of release 1.1 save 14.96 mW of clock pins (``make
  gating-report``). The decimator's and the phase unit's gates pass 2.0% and
  0.2% of edges.

Not measured here: the power of any other workload, and glitch power, which
the check leaves out.
