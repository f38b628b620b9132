r01: first synthesis and placement, lane count
==============================================

The first full-size synthesis of the RTL at four lanes gave 43,886 standard
cells (746,626 um2, 8,559 registers) against the plan's estimate of 32,000.
Placement on a core of 1,885.9 um square reached 53.2% utilization with
clk_core setup slack of +0.997 ns (ideal clocks, slow corner, 5% derates,
scan flops and clock gates in), so timing is not what sizes the design.

====================  =======  =======
Unit                  Cells    Plan
====================  =======  =======
correlator            13,350   10,500
peak_unit             10,981   4,500
phase_unit            5,604    3,000
capture               4,498    5,000
register_ring         2,907    3,000
BIST (11 + control)   2,330    3,500
sample rings (8)      2,187    -
async_fifo            718      -
adc_frontend          569      800
core glue             626      -
====================  =======  =======

A lane alone costs about 2,650 cells, against 2,200 in the estimate, so the
count at three lanes is about 41,200 and at four 43,900. Three lanes come
nearest the estimate, so ``LANES`` is set to 3: 1,280 cycles per input
sample, a capacity of 89.8 kS/s per channel against the 80 kS/s required.

The estimate is off even at three lanes. Most of the excess is in the peak
and phase units (16,600 cells against 7,500), which keep a wide state per
channel and sweep in flops, and in the correlator's holding bank and shadow
line (about 4,100 cells outside the lanes), which came in with the fix for
review finding O1 and were never in the estimate. The peak and phase units
are being reworked for area without removing function.

The specification's throughput goal in the limits assumes four lanes
(``bench_sample_cycles`` at most 960, where the requirements give
3,840 / lanes), so at three lanes it reads 1,280 and stands in the pending
list with that reason.
