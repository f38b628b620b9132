r12: first sign-off of revision 2, and the fill miss on the ID read path
========================================================================

Run r12 is ``make signoff-rev2`` in the working repository on the first ECO
layout of revision 2, built by the ECO script of commit 09b88de. The sign-off command read **SIGNOFF PASS
abaya_bf-rev2: 31 passed** in 3,274 s, with frozen 11 of 11 (0 cells added,
removed, resized or moved, 64 nets rerouted), equiv 6 of 6, rtl 7 of 7 and
mutants 2 of 2. Its own checks then failed on the fill bound::

    FILL func slow setup +0.447 -> -0.123 hold +0.235 -> +0.254
    FILL MISS func slow setup -0.123 with fill

The failing path ran from ring node 0's ``command[1]`` through the existing
decode to reg_ok's next state and then through six drive-1 spare gates in
groups 76, 11, 76 and 0 into ``reg_rdata[1]`` (6 ns crossing bound)::

    spare_76_nor2_1_1/Y   0.0607 pF  0.788 ns slew  0.666 ns
    spare_11_nand2_1_2/Y  0.0572 pF  0.661 ns slew  0.850 ns
    spare_76_nor2_1_2/Y   0.0416 pF  0.590 ns slew  0.727 ns
    ...
    reg_rdata[1]/D arrival 5.678 ns, required 5.555 ns, slack -0.123 ns

Sign-off's own timing (without fill) had this path at +0.8 ns, so only the
fill's load showed it. The gates had been placed one by one at the free
spare nearest their inputs, and the strobe, which arrives last, passed all
of them.

Fix (commit 5e1e672). Bit 1 now decodes the address and the write bit
first, and the strobe enters two gates before the register. That first made
the address paths too short for hold in scan shift (-0.033 ns, then -0.025
ns on ``reg_rdata[0]`` at the flow's fast corner), because clk_ring's tree
reaches node 0 about 0.4 ns before clk_core's leaves reach the chip
registers. The address bits are now taken behind the delay cells that hold
repair had put after them in release 1.0.

==============================  ===============  ===============
Figure                          r12 (first ECO)  after the fix
==============================  ===============  ===============
sign-off setup, func slow       +0.447 ns        +0.447 ns
sign-off hold, fast             +0.079 ns        +0.079 ns
fill bound, func slow setup     -0.123 ns        +0.177 ns
reg_rdata[1] setup (flow)       +0.806 ns        +2.205 ns
new endpoints, worst shift      +0.113 ns        +0.140 ns
hold (flow, fast)
nets routed again by the stage  60               61
spare cells used                26               26
==============================  ===============  ===============

The figures after the fix are sign-off's parasitics and slack checks
(``--only parasitics,slack``) and ``make check-fill-timing`` on that
extraction, in the working build. The whole sign-off of the fixed layout is
run r14. The rest of r12's own checks passed on the first layout: scan shift
(2054, 2056, 2054, 2051), the reset run on the patched RTL and the ECO
netlist, utilization 53.58%, spares 1.85% and 217.7 um, decap 59.91%,
TopMetal2 5.00 um, BIST 12 of 12 with ``ring_irq`` set, and IR in scan
shift 0.26% (random) and 0.38% (0101).
