Abaya-BF specification
======================

Abaya-BF is the receiver of an ultra-short-baseline acoustic positioning
head. It takes eight hydrophone channels from an external ADC, brings each to
complex baseband, correlates every channel against an up-sweep and a
down-sweep hyperbolic chirp replica, and reports for each channel the arrival
time, the Doppler time scale and the phase against a reference element. It
is one flat block, ``abaya_bf``, on IHP SG13G2 at 115 MHz in the slow corner.

Pins, registers, the ring frame and the reset behaviour seen from outside are
in the interface description, and unit ports in the microarchitecture note.
The arithmetic below is given bit for bit, as the reference model
(``model/``) implements it.

Data flow
---------

* The ADC front end (clk_adc) registers the ADC bus at the pads, runs the
  gain loop and writes raw samples with their channel, gain code and flags
  into an 8-deep asynchronous FIFO.
* Capture (clk_core) mixes each channel by fs/4, decimates by four to 12-bit
  complex baseband at 80 kS/s and writes each channel's samples into its own
  512-word sample ring.
* The correlator (clk_core) runs a pass over all eight channels whenever
  LANES new samples exist. Each of the LANES lanes computes one lag against
  both replicas, and the results go to the up and down result SRAMs, 64 lags
  per channel.
* The peak unit finds the up and down peaks per channel inside an armed
  search window and interpolates them. The phase unit measures each
  element's phase against the reference element with an iterative CORDIC.
* Configuration, results and BIST control are reached over the register
  ring (clk_ring), whose nodes reach the core through four-phase handshakes.

Throughput
~~~~~~~~~~

A pass takes 8 x 480 tap cycles for LANES input samples, so each input
sample costs 3,840 / LANES cycles. The block is built with three lanes
(LANES = 3, chosen from the first cell count, see the run records): 1,280
cycles per sample, or 89.8 kS/s of capacity per channel at 115 MHz against
the 80 kS/s required. Four lanes would give 960 cycles and 119.8 kS/s.

While a backlog waits, each pass chains on from the one before (Pass
scheduling), so the LANES - 1 preload cycles and the drain of the results
overlap the passes on either side and passes start every 3,840 cycles. The
workload run measures that period from pass start to pass start, with the
input 0.8% above capacity: 3,840 cycles, bounds 3,839.2 to 3,840.9, so
1,280 cycles per input sample and 89.8 kS/s of capacity per channel (run
r35). A pass that starts with no pass running still spends its preload
cycles first, which happens only when no sample waits.

An input sample arrives every 1,437.5 clk_core cycles, so the array is busy
about 89% of the time at three lanes. The sample index advances at most
110 ns after the clk_adc edge that captured the frame's channel 7 sample.

Memories
--------

=================  ================================  =====  =========================================
Instance           Macro                             Count  Use
=================  ================================  =====  =========================================
u_ring_0..7        RM_IHPSG13_1P_512x32_c2_bm_bist   8      baseband samples of one channel
u_replica          RM_IHPSG13_1P_512x16_c2_bm_bist   1      480 taps, both sweeps, 4-bit I and Q
u_result_up, _dn   RM_IHPSG13_1P_512x64_c2_bm_bist   2      64 lags per channel, 32-bit I and Q
=================  ================================  =====  =========================================

Every macro sits behind a wrapper. The wrapper ties A_DLY high, clocks both
ports from clk_core, registers A_DOUT at the macro pins with no logic in
between, holds A_MEN, A_BIST_MEN and A_BIST_EN low in test mode, and keeps
both enables low for one cycle on each side of an A_BIST_EN change. The
slow-corner clock-to-output of the macros is 6.25 to 6.56 ns, about 6.9 ns
with the 5% derate, which leaves about 1.5 ns of the 8.434 ns budget
(period less setup uncertainty) for the wire and the register's setup.

Clocks and modes
----------------

=========  ===============  ========  =====================  =================================
Clock      Pad              Period    Uncertainty (setup)    Logic
=========  ===============  ========  =====================  =================================
clk_core   south edge       8.695 ns  0.261 ns               capture, correlator, peak, phase,
                                                             BIST, core side of the ring
clk_adc    west edge, mid   40 ns     1.2 ns                 ADC front end, FIFO write side
clk_ring   east edge        100 ns    3.0 ns                 ring nodes, ``ring_irq``
=========  ===============  ========  =====================  =================================

Hold uncertainty is 50 ps for every clock. In the functional mode (``func``,
test_mode = 0, scan_en = 0, BIST included) the three clocks are
asynchronous and every crossing goes through a synchronizer, the FIFO or a
qualified handshake. In scan shift (``shift``, test_mode = 1, scan_en = 1)
the tester drives all three clock pads from one 40 ns waveform and the
constraints time them together, so chain links between domains are checked
through their lockup latches.

Resets
------

Each domain has one reset pin, asserted asynchronously and released through
a two-flop synchronizer in its own clock. Every handshake and the FIFO are
cleared on both sides when either side's reset is asserted. The far side
sees the reset through a two-flop synchronizer that is synchronous on both
edges, so a register that survives the reset changes only at its own clock
edge. Only control flops take the resets; registers that hold crossing data
and the FIFO storage have none, so a reset can cancel or complete a transfer
but never corrupt one. The minimum lengths (four periods of the slowest clock
whose logic the reset clears) and the behaviour of each reset alone are in
the interface description. In test mode the synchronizers are bypassed and
the reset pins drive the flops directly.

Crossings
---------

Every signal that passes between the three clock domains takes one of the
paths below, and the crossing table of the sign-off configuration lists
each of them.

==================  ==================  ==================================================
From                To                  Scheme
==================  ==================  ==================================================
ADC front end       capture             8-deep FIFO, Gray pointers through two-flop
                                        synchronizers
ring node           core registers      four-phase request, command and write data held
                                        until the acknowledge
core registers      ring node           four-phase acknowledge, read data held until the
                                        request falls
capture             ADC front end       configuration word held until the acknowledge
result-ready level  ``ring_irq``        two-flop synchronizer
each reset          other domains       reset synchronizer
==================  ==================  ==================================================

The data of a qualified crossing is held stable by its source while the
synchronized qualifier (request, acknowledge or FIFO write pointer) shows
it valid. Every destination must therefore load (register), be written
(SRAM input) or open (clock gate enable) only while that qualifier is high,
and hold its value otherwise. From release 3.0 the crossing table names
every destination of each qualified crossing in its ``to`` list, and
``make check-crossing-stability`` checks that each destination holds its
value, is not written or stays closed while its qualifier is low.

Qualified destinations
~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's timed workload run found destinations of the ring nodes'
command and data registers that loaded in every cycle (design review, E7).
Release 3.0 changes the RTL after its freeze for this reason alone:

* The peak unit's read registers ``time_down`` and ``declared_down`` load
  only in the cycle of ``reg_req``, through their own clock gate
  (``u_time_down_gate``), and hold otherwise. Before, they loaded in every
  cycle a value that the node's command bits selected. The read data at the
  ring pins is unchanged.
* The replica SRAM's write data (``A_DIN``) carries the ring's write data
  only in the two write steps of a REPLICA_DATA write and is 0 otherwise.
  Before, it followed the ring node's data register while no write was
  under way.

The destinations of each qualified crossing and their qualifiers are listed
below. "Node n" stands for that node's ``command`` and ``data`` registers,
and ``request_sync`` for the synchronized request of the same node's port.
Clones of a clock gate are named once. Many of these registers are also
changed by their own unit (counters, peak entries, answer registers), and
for them "holds" means that they take nothing from the source while the
qualifier is low.

==============================================================  ==========================  ==========================
Destination                                                     Source                      Qualifier
==============================================================  ==========================  ==========================
Chip registers ``scratch``, ``irq_enable``,                     node 0                      ``request_sync`` of node 0
``irq_enable_bist``, ``reg_ok``, ``reg_rdata``
Clock gate ``u_scratch_gate``                                   node 0                      ``request_sync`` of node 0
Capture ``enabled``, ``gain_codes``, ``gain_manual``,           node 1                      ``request_sync`` of node 1
``gain_recovery``, ``config_pending``, ``restart_count``,
``stream_restart``, ``fill_count``, ``fill_ahead``,
``reg_ok``, ``reg_rdata``
Correlator ``array_enabled``, ``accepted``, ``done``,           node 2                      ``request_sync`` of node 2
``answer``, ``step``, ``step_replica``,
``replica_address``, ``replica_loaded``,
``result_address``, ``result_pending``, ``ring_address``,
``ring_addr_even``, ``ring_addr_odd``, ``ring_rd_en``,
``read_channel``, ``read_host``, ``read_sweep``,
``read_valid``, ``pass_cycles_last``,
``pass_cycles_longest``
Correlator clock gates ``u_answer_gate``,                       node 2                      ``request_sync`` of node 2
``u_newest_lag_gate``, ``u_pass_cycles_last_gate``,
``u_pass_cycles_longest_gate``, ``u_replica_address_gate``,
``u_result_address_gate``, ``u_ring_address_gate``
Replica SRAM ``A_DIN``, ``A_WEN``, ``A_REN``                    node 2                      ``request_sync`` of node 2
Result SRAMs (up and down) ``A_ADDR``, ``A_MEN``, ``A_REN``,    node 2                      ``request_sync`` of node 2
and each wrapper's ``macro_read_q``
Peak unit ``armed``, ``closed``, ``result_ready``,              node 3                      ``request_sync`` of node 3
``result_aborted``, ``phase_clear``, ``window_start``,
``window_length``, ``threshold``, ``time_down``,
``declared_down``, and ``state`` and ``declared`` of
entries 0 to 15
Peak clock gates ``u_clock_gate``, ``u_closed_gate``,           node 3                      ``request_sync`` of node 3
``u_window_start_gate``, ``u_window_length_gate``,
``u_threshold_gate``
Peak interpolator ``state``                                     nodes 2 and 3               ``request_sync`` of each
Port 3 ``ok`` and ``rdata``, since the peak unit's read data    node 3                      ``request_sync`` of node 3
is combinational
Phase unit ``reference``, ``delay_scale``,                      node 4                      ``request_sync`` of node 4
``phase_per_lag``, and port 4 ``ok`` and ``rdata``
Phase clock gates ``u_delay_scale_gate``,                       node 4                      ``request_sync`` of node 4
``u_phase_per_lag_gate``
BIST control ``bist_busy``, ``engine_start``, ``reg_ok``,       node 5                      ``request_sync`` of node 5
``reg_rdata``
Node n ``data`` and ``granted``                                 port n ``ok`` and           the node's ``ack_sync``
                                                                ``rdata``
Capture ``word``                                                FIFO ``storage``            entry written, as the
                                                                                            synchronized write pointer
                                                                                            shows
Front end ``manual_codes``, ``manual_mode``,                    capture ``config_word``     the front end's
``recovery_limit``                                                                          synchronized ``request``
==============================================================  ==========================  ==========================

Capture
-------

Mixer and decimator
~~~~~~~~~~~~~~~~~~~

For each channel, raw samples x[n] are numbered from n = 0 at the frame that
restarts the stream. The mixer multiplies by exp(-j pi n / 2):

=========  ========  ========
n mod 4    I         Q
=========  ========  ========
0          x[n]      0
1          0         -x[n]
2          -x[n]     0
3          0         x[n]
=========  ========  ========

The decimator is a 16-tap linear-phase FIR with the integer coefficients

  h = -7, -8, -3, 28, 100, 207, 318, 389, 389, 318, 207, 100, 28, -3, -8, -7

(sum 2048). Output m is computed at n = 4m + 3 for m = 3, 4, 5 and so on:

  acc = sum over k = 0..15 of h[k] * mix[4m + 3 - k]   (I and Q alike)

  y = (acc + 2^14) >> 15

with an arithmetic shift. At most eight taps see a nonzero I or Q input, so
abs(y) never exceeds 32,768 x 1,060 / 2^15 = 1,060 and fits 12 bits without
saturation. Outputs m = 0 to 2
are not produced, so the first baseband sample of a channel comes 16 raw
samples after a restart.

Baseband word
~~~~~~~~~~~~~

=======  =====================================================
Bits     Field
=======  =====================================================
11:0     I
23:12    Q
25:24    gain code of the newest raw sample of the output
26       any of the four newest raw samples was over range
31:27    0
=======  =====================================================

Sample index and rings
~~~~~~~~~~~~~~~~~~~~~~

A global sample index (16 bits, wrapping) counts baseband samples. It is 0
after ``rst_core_n``, so the first output frame after the reset is sample 1.
The index advances by one when channel 7's word of an output frame has been
handed to its ring, and it does not restart with the stream, so lags stay on
one time base. With capture enabled before the ADC stream starts, output
m = s + 2 of the decimator is sample s. Each channel's word for sample s is written at
address s mod 512 of its ring.

Stream restart
~~~~~~~~~~~~~~

Capture restarts the stream, clearing the mixer and decimator state of every
channel, when:

* capture is enabled (CAPTURE_CONTROL 0 to 1),
* a FIFO word carries the resync flag (a loss on the ADC side: reset or full
  FIFO),
* a word arrives out of channel order,
* the ADC side is in reset (``rst_adc_n``).

After a restart, capture discards words up to the next channel 0 word, which
becomes n = 0. A channel 0 word that breaks the stream (out of order or with
the resync flag) is itself that word. While capture is disabled, words are
still read from the FIFO and dropped, so none is left over when it is enabled.
Fill counts are cleared. Each channel's fill count advances with every word
written and saturates at 480 + LANES - 1 (482 at three lanes).
A restart while a search is armed aborts that search (peak unit).
Each loss counts once in the restart count of SAMPLE_INDEX: a resync word,
or ``rst_adc_n``, that comes while capture already waits for a frame start
does not count again.

Correlator
----------

For a pass with newest lag t, lane j (0 to LANES - 1) computes lag t - j of
every channel against both replicas:

  y(t - j) = sum over k = 0..479 of x(t - j - k) * conj(h(k))

where x is the complex baseband sample (I, Q as 12-bit integers) and h(k) the
tap at replica address k (4-bit I and Q). The conjugate product is

  re = xI * hI + xQ * hQ,    im = xQ * hI - xI * hQ

summed exactly in 26-bit accumulators (no overflow is possible). Results are
sign-extended to 32 bits: a result word has I in 31:0 and Q in 63:32.

A pass processes channels 0 to 7 in slots of exactly 480 cycles; tap k of
every slot is broadcast to all lanes in cycle k of the slot. The first tap of
slot 0 follows LANES - 1 preload cycles, which a chained pass takes from the
last slot of the pass before, and the slots follow each other with no gap.

Pass scheduling
~~~~~~~~~~~~~~~

The correlator keeps the newest lag of its last pass, T. A pass may start when
the array is enabled and the backlog b = sample_index - T (modulo 2^16) is
at least LANES. The pass then has newest lag t = T + LANES, except when
b > 16: then t = sample_index and the lags in between are skipped. When the
array is enabled (ARRAY_CONTROL 0 to 1), T is set to sample_index, so the
first pass starts once LANES new samples exist.

A pass starts in one of two ways:

* When no pass runs, it starts at the next clk_core edge after the sample
  index advance that allows it, and its LANES - 1 preload cycles come first.
* When a pass runs, the backlog is checked once, in the cycle before the
  preload of a next channel would begin in the running pass's last slot
  (cycle 480 - LANES of the slot counter). If the backlog is at least LANES
  then, the new pass starts in that cycle and is chained: it preloads its
  channel 0 in the last LANES - 1 cycles of that slot, and its slot 0
  follows with no gap while the results of the pass before drain. Chained
  passes therefore start every 3,840 cycles. A pass allowed after that
  check starts at the next clk_core edge after the running pass has written
  its last result.

A result is valid (``result_ok``) when its channel's fill count was full at
the start of the pass. The results of each pass keep that pass's lags and
fill flags, PASS_LAG gives the newest lag of the last pass whose results are
all written, and PASS_CYCLES takes a pass's length in the cycle after its
last broadcast, before a chained pass starts the count again.

Peak unit
---------

Magnitude of a result with components I and Q (26-bit values):

  mag = max(abs(I), abs(Q)) + (min(abs(I), abs(Q)) >> 1)

Search
~~~~~~

A search is armed by SEARCH_CONTROL. For a lag l let d = l - WINDOW_START
as a signed 16-bit number; WINDOW_LENGTH is taken from its bits 14:0. The
window holds the lags with 0 <= d < WINDOW_LENGTH. For each channel c and
sweep s the unit keeps a running maximum over the valid results in the
window: a result replaces the maximum when its magnitude is strictly
greater. The maximum at lag n becomes a candidate once lag n + 32 of that
channel has been written; the unit then reads the results at lags n - 1, n
and n + 1 from the result SRAM and keeps them. A later, strictly greater
maximum replaces the candidate, whose reads are dropped at whatever step
they are. The new maximum is read when it becomes a candidate or at the
close.

The window of channel c closes when a result of channel c with
d >= WINDOW_LENGTH is written. At the close the maximum is final: if it has
not yet become a candidate its three results are read at once (lag n + 1 has
been written by then). An entry whose final maximum does not exceed
THRESHOLD, or that saw no valid result in the window, gets the no-peak flag.

A search needs an unbroken lag sequence. The unit follows the correlator's
lags whether a search is armed or not, and channel 0's first result of a
pass must have the lag after the last result written (lag 1 after
``rst_core_n``), within the same lap of the sample index. A pass that starts
elsewhere, or a lap or more later, has skipped the lags in between, also
when the array was off when the search was armed. Lags are
skipped when the array is enabled while samples wait that no pass has taken
(T is set to sample_index) and when a backlog over 16 is skipped.

A pass that skips lags aborts an armed search, as a stream restart does,
when the search holds a maximum, or when a skipped lag lies in the window
(0 <= d < WINDOW_LENGTH) while the window of some channel has not closed. A
skip that lies wholly before the window, with no maximum held, does not
abort. The skipped lags of the window would never be searched. With d0 the
d of the pass's first lag and K the number of lags skipped since the last
result written (not a 16-bit difference), the skipped lags have d0 - 1 down
to d0 - K, counted without wrapping. Only the 32,767 lags before the pass's
first lag can count as skipped, so after a lap or more every one of them
counts. The unit takes a lap from the sample index, which comes round to
the last result's lag one lap after it was written. A window that still
lies wholly ahead (d0 <= 0) has lost none, however long the array was off.
With a
maximum held, a pass that skips more than about 31 lags could promote a
waiting candidate at lag n, or close its window, and write lags n + 63 to
n + 65 over the addresses of n - 1 to n + 1 before the unit reads them,
because a channel keeps only 64 lags.

Interpolation
~~~~~~~~~~~~~

With m-, m0, m+ the magnitudes at n - 1, n, n + 1 and d = 2 m0 - m- - m+:

  f = 0                                   if d <= 0
  f = trunc(128 * (m+ - m-) / d)           otherwise, clamped to [-128, 127]

(truncation toward zero). The peak time is n * 256 + f as a 24-bit number
modulo 2^24. For each channel with both peaks: arrival = (up + down) >> 1
and time scale = down - up, both on 24 bits (the sum taken on 25 bits, the
difference modulo 2^24).

Phase unit
----------

Once every channel and sweep is final, the phase unit works through i = 2c +
s for c = 0 to 7 and s = 0, 1. An entry is computed when both channel c and
the reference element (REFERENCE) have a declared peak in sweep s.

Normalization: each complex peak value p (the result at the integer peak lag)
is shifted right arithmetically by the smallest k in 0 to 11 for which both
components fit in [-2^14, 2^14 - 1].

Conjugate product of the normalized element value e and reference value r:

  zr = eI * rI + eQ * rQ,    zi = eQ * rI - eI * rQ

CORDIC, vectoring, on 32-bit signed x = zr, y = zi, angle a in units of
2^-16 turn (16-bit, wrapping):

* if x < 0 and y >= 0: (x, y) = (y, -x), a = 16384
* if x < 0 and y < 0: (x, y) = (-y, x), a = -16384
* otherwise a = 0
* for i = 0 to 15: if y >= 0 then x, y = x + (y >> i), y - (x >> i) and
  a = a + A[i], else x, y = x - (y >> i), y + (x >> i) and a = a - A[i]

with arithmetic shifts and A[i] = round(atan(2^-i) * 65536 / (2 pi)):
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.

Correction for the integer lag difference between element and reference:

  phase = a - (n_c - n_ref) * PHASE_PER_LAG   (16 bits, wrapping)

  delay = (phase * DELAY_SCALE) >> 16       (signed 16 x 16, arithmetic)

The result set is ready, and ``ring_irq`` raised when enabled, once every
channel and sweep is final and the phase unit has written every entry.
Ready follows at most 2,040 clk_core cycles after the last entry is final.

Floorplan
---------

The core is square and sized for 53% utilization, counted as the macro area
plus every standard cell but filler and decap over the core area on the
routed database. The floorplan derives it from the synthesized netlist, so
the outline follows the RTL:

  side = sqrt((macro area + (1 + growth) x cell area with scan) / 0.53)

rounded up to whole rows of 3.78 um. The growth is the standard-cell area that
placement, spares, clock trees and repair add, net of power recovery, as a
share of the synthesized area with scan. It measured 13.6% on release 1.1's
layout and 10.9% to 13.1% with the release 2.0 flow, and the flow uses 12%.
A change of 2% in the growth moves the routed utilization by about 0.5%.

Release 1.x had a fixed core of 1,893.60 x 1,893.78 um (501 rows) in a
2,620 um die, which the locked die area allows at most. The release 2.0 RTL
lost its hold multiplexers to the clock gates, so its cell area with scan
fell to 770,799 um2 (825,967 um2 before), and the floorplan gives a core of
1,867.20 x 1,867.32 um (494 rows) in a die of 2,594 um square, which read
53.17% routed (release run r22). Release 3.0's core is derived the same
way and comes out the same, 1,867.20 x 1,867.32 um in a 2,594 um die, at
53.34% routed (run r31). Release 3.1's netlist gives a core of 1,871.04 x
1,871.10 um in a 2,597 um die, at 53.19% routed (run r35), and release
3.2's a core of 1,867.20 x 1,867.32 um in a 2,594 um die, at 53.14% routed
(run r45), and release 3.3's release 3.1's core again, at 53.22% routed
(run r51). The sides, pad
order and macro arrangement are those of release 1.x, placed by query
relative to the core:

* Sample rings 0 to 3 lie along the north edge (R0, pins facing south) and
  rings 4 to 7 along the south edge (MX, pins facing north), 20 um apart. A
  row of four is 4 x 416.64 + 3 x 20 = 1,726.6 um long, which leaves
  120.6 um at the west end of the north row and 70.3 um at each end of the
  south row. Each ring's read register, write buffer and BIST engine sit in
  its pin channel.
* The ADC front end sits at the west edge level with the clk_adc pad, with
  its pad registers at the pads. The north-west ADC pads reach it through the
  channel between the north row and the core edge.
* The FIFO and decimator lie east of the front end. The lane array is at the
  centre with the replica SRAM north of it (R0, pins toward the lanes).
* The result SRAMs are in the east half, u_result_up (R0) above u_result_dn
  (MX), with their pins facing a shared channel that holds the peak and phase
  units. The ring nodes sit at the east edge, level with the ring pads.
* Signals route on Metal1 to Metal5. The SRAMs block Metal1 to Metal4 and
  Metal5 runs horizontally, so nothing crosses a ring row north to south
  except through the gaps.

The ring rows need a core of at least 1,766.6 um (20 um at the west end of
the north row), which a cell area with scan of about 600,000 um2 would
reach. The floorplan stage fails if a pad side's pitch is too small, if the
result SRAMs do not fit, or if the largest core that the die area allows
would put the expected utilization over 54%.

Each side of the die adds the core-to-pad margin (40 um or more), the 180 um
pad, the 70 um bond pad and the 70 um seal-ring offset, 360 um in all, which
the core origin rounds up to 362.88 um on its 30.24 um grid. The pad ring
holds 48 signal pads and 24 supply pads: west 21 (clk_adc in the middle, ten
either side), north 17 (eleven in the west half), east 21 and south 13. At
81 um a pad with its filler, the rows need a die of 2,422 um at least, so
every die that the core allows holds them. Pads are spread evenly over their
side, which keeps clk_adc on the west centre line and clk_core on the south
one at any size.

Power grid
----------

The core ring and straps are on TopMetal1 (vertical) and TopMetal2
(horizontal), Metal5 straps run over the rows and across every SRAM's Metal4
supply pins, and Metal1 carries the followpins. The grid is fed only at the
six VDD and six VSS core pads. TopMetal2 lines wider than 5 um keep 5 um to a
parallel neighbour that runs beside them for more than 50 um (rule TM2.bR), in
the ring and straps too.

Static IR drop is linear in current, so the limit of 2% at 1.25 times the
workload power is 1.6% at the workload power, which is the figure measured.
A first estimate of 20 to 40 mW gives up to 46 mA at 1.25 times and 1.08 V,
so each rail has a budget of 0.45 ohm from its six pads to the worst cell.
The budget is derived again from the first measured workload power. Run
r04 measured 26.2 mW, which is 30.3 mA at 1.25 times and 1.08 V, so the
budget is 0.71 ohm a rail. The measured drops (4.58 mV on VDD and 3.51 mV on
VSS at the workload power) give 0.19 and 0.14 ohm, about a quarter of it.
Release 2.0 keeps the grid and draws 13.9 mW, and its drop is 0.221% on VDD
and 0.19% on VSS (run r21).

Decap
~~~~~

Every row gap that decap fits holds it, so decap covers 60.5% of the core
row area against the floor of 4% (run r04). Run r06's power report by
instance gives its cost:

=================================  ==========================================
Item                               Figure
=================================  ==========================================
decap cells                        113,489 ``sg13g2_decap_8`` and 9,165
                                   ``sg13g2_decap_4``
decap leakage                      23.3 uW, 0.09% of the 26.2 mW workload
                                   power and 26% of the 89.8 uW leakage
capacitance                        35.5 fF a ``sg13g2_decap_8`` at 1.2 V
                                   (``make decap-capacitance``), half that a
                                   ``sg13g2_decap_4``, so 4.19 nF in all
charge a clk_core cycle            26.2 mW at 1.08 V over 8.695 ns is 211 pC
=================================  ==========================================

We keep decap in the rows beyond the floor. Its leakage does not register in
the power budget, and the static drop (0.42% and 0.32%) leaves no reason to
trade it away either. The static analysis does not see the drop within a
cycle, which decap is there for. The 4.19 nF can supply a whole cycle's
charge with a droop of 50 mV (4.7% of 1.08 V), while decap at the 4% floor
(about 0.28 nF) would droop by far more than the supply before the pads'
bond wires could respond.

Metal fill
~~~~~~~~~~

Density fill is drawn into the GDS alone, in the top cell, after the final
database is written, so the database that sign-off extracts holds none. The
extractor would not see it there either. In a one-off probe on run r06's
database, 259,018 fill shapes inserted with OpenROAD's density_fill left
the SPEF of sign-off's extraction command unchanged but for its date. We
therefore bound the fill's
effect on timing and add it to sign-off's parasitics
(``make check-fill-timing``).

Each metal pass places rectangles with a gap between them (3 x 3 um squares
at 0.8 um, then 1 x 4 um strips along the routing direction and 1 x 1.5 and
1 x 1 um shapes at 0.45 um). A shape keeps one and a half gaps from drawn
metal, so the nearest fill is 0.675 um from a wire, against the PDK's
minimum of 0.42 um (MFil.c), and a one-off KLayout probe of the GDS found
0.675 um as the least spacing on every layer. The PDK asks for 35% to 60% of each metal over the
die (Mn.j, Mn.k), which every layer meets. TopMetal1 gets no fill, and no
signal routes on it. The density of run r06's GDS, from ``make
fill-density``:

========  =========  ========  =========  ========  ========
Layer     Die drawn  Die fill  Die total  Core      Core fill
                                          drawn
========  =========  ========  =========  ========  ========
Metal1    35.7%      6.1%      41.8%      40.7%     1.3%
Metal2    16.5%      28.3%     44.8%      14.4%     22.5%
Metal3    33.3%      16.7%     50.0%      17.4%     21.2%
Metal4    33.4%      18.0%     51.4%      17.8%     23.7%
Metal5    30.3%      24.0%     54.3%      11.7%     35.0%
========  =========  ========  =========  ========  ========

The fill floats, but we count it as grounded, which gives the larger load.
Two terms are added per um of wire:

* Sidewall. Each side of a wire faces fill with the probability
  p = core fill / (1 - core drawn), that is, the share of the empty area
  that holds fill. The coupling to a neighbour at 0.675 um is the PDK
  extraction rules' coupling at minimum spacing (IHP_rcx_patterns.rules,
  the file that sign-off extracts with), scaled by the ratio of the
  spacings. Coupling falls faster than that with spacing, so this is an
  upper figure. The term is 2 p times that coupling.
* Plate. A wire crosses fill on the layer below and above with the
  probability given by that layer's core fill density. The coupling to a
  full plane is the rise in an isolated wire's capacitance in the same
  rules when the layer below (or above) is added as a plane, taking the
  larger of the patterns with and without the plane on the other side.

=======  =====  ===============  ========  =====  ==============
Layer    p      Coupling at      Sidewall  Plate  Added (aF/um)
                0.675 um
=======  =====  ===============  ========  =====  ==============
Metal1   0.02   35.7 aF/um       1.6       3.3    5
Metal2   0.26   36.7 aF/um       19.3      4.6    24
Metal3   0.26   37.4 aF/um       19.2      11.3   31
Metal4   0.29   39.3 aF/um       22.7      14.3   37
Metal5   0.40   38.8 aF/um       30.7      3.0    34
=======  =====  ===============  ========  =====  ==============

The figures are held in ``flow/fill_capacitance.txt``. The plate couplings
per full plane are 23.1 (below) and 20.2 (above) aF/um on Metal2, 20.2 and
28.3 on Metal3, 20.3 and 28.7 on Metal4, and 12.8 below Metal5. The
sidewall figure checks against the PDK's interconnect file (sg13g2_typ.itf),
which gives Metal2 to Metal5 as 0.49 um thick in oxide of relative
permittivity 4.1, so the parallel-plate part alone is 26 aF/um at 0.675 um.
Two one-off KLayout probes of the same GDS suggest that p and the plate
densities are upper figures too. Only 8% to 16% of the edge length of the top cell's wires
on Metal2 to Metal5 has fill within 1.5 um, and the signal wires lie over
or under fill for 1% to 32% of their area, below the core fill density of
that layer in every case.

For every net, the added capacitance is its routed length on each layer in
the final DEF times the layer's figure. It is spread over the net's ground
capacitors in a copy of each corner's SPEF in proportion to their values,
and in the file's own unit, so the corner's scale (1.12 slow, 0.88 fast)
applies to it as to the extracted capacitance. Clock nets get it too. On
run r06's layout this adds 100.2 pF over 3.15 m of wire, against 487.5 pF
of extracted wire capacitance at the typical corner. Each session
first times the design without fill and fails unless it repeats sign-off's
worst slacks within 2 ps (they agree within 1 ps on run r06).
``make check-fill-timing`` on run r06's sign-off folder gives these worst
slacks (ns):

=====  ======  =================  =================
Mode   Corner  Setup, without     Hold, without
               and with fill      and with fill
=====  ======  =================  =================
func   slow    +0.632, +0.265     +0.232, +0.230
func   fast    +3.921, +3.840     +0.076, +0.082
shift  slow    +15.149, +14.738   +0.314, +0.226
shift  fast    +17.417, +17.276   +0.080, +0.082
=====  ======  =================  =================

The largest loss is in the functional mode at the slow corner. The worst
path is the bounded crossing from a ring node into the core side of its
port (set_max_delay of 6 ns, 0.632 to 0.265 ns), and the worst clk_core
path drops from 0.832 to 0.269 ns. Every slack stays positive with the
bound.

The loss is largest where a drive-1 or drive-2 cell drives a long wire.
After the peak unit's lag-skip change, the rebuilt layout lost 0.84 ns on
one clk_core path in the phase unit, whose four rebuffers of drive 1 each
drove 0.15 to 0.24 pF, and the bound read -0.227 ns. The ECO stage therefore
gives every drive-1 or drive-2 driver of a net routed longer than 500 um the
drive-4 cell of its function (599 cells on that layout), and the bound then
reads +0.177 ns at the slow corner with +0.447 ns before the fill's load
(release run r10). The figures rest on the model above and not on an extraction with
fill, because sign-off's extractor ignores fill shapes.

Test
----

* Every flop is a scan flop. Four chains, balanced within 10%, are stitched
  by location after the first global placement. A chain that changes clock
  domain passes a lockup latch. Each chain ends on a flop that is known
  after reset and is no synchronizer's first stage, so ``scan_out`` never
  reads unknown in operation. From release 2.1 each ``scan_out`` pad is
  held low while ``test_mode`` is low (Releases).
* Every clock gate is open while scan_en is high, so each chain shifts
  through gated and free branches alike (Power and clock gating).
* Every SRAM has its own BIST engine (March C-, solid and checkerboard
  backgrounds) on the macro's BIST port, started by mask from the BIST node.
* Spare cell groups (NAND2, NOR2, MUX2, INV, one scan flop, ties) lie on a
  grid of at most 250 um pitch, in every SRAM pin channel and along the
  north-edge channel, covering at least 1.5% of the standard-cell area, so
  that no flop is more than 250 um (Manhattan) from a group. Release 2.0
  holds 78 groups, 1.92% of the standard-cell area, with every flop within
  220.6 um of one (run r22).
* Decap (at least 4% of the core row area) and fill cells go in after
  detailed routing, and timing, IR drop and LVS are signed off on that
  database. Metal density fill is drawn into the GDS alone. LVS reads it
  there, it floats and carries no current, and its load on timing is
  bounded separately (Metal fill).

Power and clock gating
----------------------

The head runs from a battery, and the sustained full-correlation workload
(the bench's workload run) sets its life. Sign-off measures power at
slow_1p08V_125C on the final netlist with that run's activity. Release 1.1
drew 26.176 mW there, of which the pads took 0.112 mW, so its core took
26.064 mW (run r16). Release 2.0 must take at most 80% of that, 20.85 mW,
which ``signoff/abaya_bf.toml`` holds as the goal ``core_power_mw``.

Most of release 1.1's power was clock: 13.90 mW in the flops' clock pins
and 7.27 mW in the tree, against 1.34 mW of flop data, 1.85 mW of logic and
1.68 mW in the SRAMs. A holding ``sg13g2_sdfrbpq_1`` takes 17.2 fJ at each
clock toggle at that corner (Liberty's unconditional and conditional
entries, which sign-off adds), so 34.5 fJ a cycle or 4.0 uW at 115 MHz,
whether Q changes or not. Of 8,296 flops, 3,929 were clocked in an average
cycle, because only whole units were gated. The peak entries alone clocked
about 1,000 flops in every cycle while the peak unit ran.

Register banks
~~~~~~~~~~~~~~

A bank is gated through the ``clock_gate`` wrapper of ``sg13g2_slgcp_1``:

* The gate's enable is exactly the bank's load condition, and the bank's
  hold multiplexer goes. An enable stuck high then loads the bank in every
  cycle and one stuck low never loads it, so the bench sees either.
* The test enable is ``scan_en``, so every gate is open in scan shift.
* A gate in front of a bank with an asynchronous reset either also opens
  while that reset is low or opens on the load condition alone (table
  below).
* An SRAM wrapper's output register opens on a registered strobe of a read
  at the macro's pins, on the port that A_BIST_EN selects and after the
  guard, since the macro changes A_DOUT only on an edge that reads. The
  wrapper adds that one flop.
* No synchronizer is gated. A register named in a crossing is gated
  only by its synchronized qualifier, as ``time_down`` and
  ``declared_down`` are from release 3.0 (Crossings).

=======================  ======================================================
Gate opens               Banks with an asynchronous reset
=======================  ======================================================
on the load condition    SCRATCH, WINDOW_START, WINDOW_LENGTH, THRESHOLD,
and while rst_n is low   DELAY_SCALE, PHASE_PER_LAG, the peak unit's closed
                         flags, the phase unit's index and valid flags, and
                         the banks behind the unit gates of the lanes, the
                         peak and phase units, the BIST node and the BIST
                         engines
on the load condition    in the correlator ``newest_lag``, ``pass_lag`` and
alone                    ``full_at_start``, ``completed_lag`` and ``passes``,
                         the slot counter, the result write registers,
                         ``result_full``, ``pass_cycles_last``,
                         ``pass_cycles_longest``, ``replica_address``,
                         ``result_address``, ``ring_address``, ``result_q``
                         and ``answer``, and in the peak unit
                         ``expected_lag``
=======================  ======================================================

A reset that is low from the start of a simulation has no falling edge. The
first group then takes its reset values on clock edges during the reset,
while the second takes them only from the reset's falling edge and otherwise
keeps its start values until it first loads. Silicon is not affected, since
these flops are reset asynchronously.

A closed ``sg13g2_slgcp_1`` takes about 11 fJ a cycle at its clock pin.
A bank of n flops that loads in a share a of the cycles saves
34.5 n (1 - a) fJ a cycle, so it pays for its gate once n (1 - a) exceeds
0.33, which one rarely loaded flop already does. In area the gate
(30.8 um2) pays from two flops, since each removes an ``sg13g2_mux2_1``
(18.1 um2). We gate banks from four flops up, so that every gated branch of
the tree drives a few leaves, and leave banks that load in most cycles
alone.

================================  =====  =======  ==========================================
Unit                              Gates  Flops    Banks
================================  =====  =======  ==========================================
peak unit                         58     1,833    each entry's maximum, fraction and value
                                                  (16 entries), configuration, next lag,
                                                  closed flags, interpolator operands
phase unit                        26     720      configuration, index, operands, valid
                                                  flags, 16 results, CORDIC operands
correlator                        13     539      pass, slot, result bank, result write,
                                                  timers, addresses, answer
sample rings                      16     544      write buffers, SRAM output registers
result SRAMs                      2      128      SRAM output registers
================================  =====  =======  ==========================================

These 115 gates add to release 1.1's 26 unit gates (lanes, decimator, peak
and phase units, BIST engines and answers). Release 3.0 adds the peak
unit's ``u_time_down_gate``, and release 3.1 the peak unit's
``u_expected_gate`` (its ``expected_lag``, which takes the place of the
next lag) and the correlator's ``u_result_full_gate``; run r35's gating
report counts 203 gate cells with their copies, 6,879 gated flops and 1,439
ungated, release 3.2's (run r45) 193 gate cells, 6,874 gated flops and
1,438 ungated, with fewer copies of the same gates, and release 3.3's (run
r51) 200 gate cells, 6,879 gated flops and 1,440 ungated. The replica SRAM's output
register stays ungated because the replica is read in most cycles of a
pass. The capture unit's banks and the ring nodes' command and data
registers were gated in a first version too, but the equivalence checker
could not pair them with revision 2's registers, so they keep their hold
multiplexers (about 0.5 mW at the workload, verification notes).
``make gating-report`` lists every gate with its sinks, its enable's
activity and the clock-pin power it saves, and every ungated flop against
its reason in ``flow/ungated_reasons.txt``.

Clock trees
~~~~~~~~~~~

Before the tree is built, each gate is placed at the centre of its sinks,
so that its branch starts there and stops with it. A gate whose sinks spread
over more than 400 um is copied once for each group of sinks (k-means on
their pins, up to eight copies), every copy with the gate's own clock,
enable and test enable. After the tree is built, each leaf buffer is stepped
down in size while its sinks keep a slew of 0.18 ns at the slow corner,
their arrival stays within the latest of their clock and the paths they
launch keep the setup margin. The tree stage reports insertion, skew and
each gate's enable slack per clock (``reports/cts_clocks.txt``).

The gated output registers put the SRAM clock pins 0.17 to 0.27 ns before
their read registers. An early SRAM clock gives its read path that time and
takes it from its input paths, which have several ns to spare, so the tree
stage allows an SRAM up to 0.4 ns early and still holds a late one to
0.15 ns.

Power recovery
~~~~~~~~~~~~~~

Between detailed routing and the ECO, a power recovery stage takes cells
off the critical paths down in size. It times the routed design with the
fill's capacitance (Metal fill) added to every net. The drivers of nets
routed longer than 500 um get their drive-4 cells there already, so that the
cells ahead of them are judged with that load, and keep them. Ends that miss
the setup margin of 0.5 ns are mended first. A cell then goes down only
where the slack with the fill's load keeps that margin, or the worst slack
left where the repair fell short of it, in both modes at both corners. The
netlist is almost all drive-1 cells, so the stage has little to take, and on
the release layout it mostly mends setup.

Releases
--------

Revision 2 (release 1.1) was a change in metal alone on release 1.0's
database. Its ECO scripts, patches and checks stay in release 1.1's commit
5e1e672. Release 2.0 takes revision 2's RTL and bench as its source and
differs from release 1.1 in power alone.

Release 2.1 is a change in metal alone on release 2.0's final database, and
its ECO scripts and checks stay in commit 3058f60, which builds releases
2.0 and 2.1. Release 2.0's chains end on ring node 3's frame counter, so
its scan_out pads toggle in function with every ring frame, four 16 mA
outputs switching 10 pF beside the hydrophone inputs. In release 2.1 each
pad's core pin is driven by a spare ``sg13g2_mux2_1`` with ``test_mode`` on
S, the chain end on A1 and A0 left on its group's tie-low net, so the pad
is 0 whenever ``test_mode`` is low and follows its chain in shift. The
groups hold no AND cell, which is why a multiplexer is used.

* ``flow/scan_out_eco.tcl`` finds the pads by the ports on their pad pins,
  ``test_mode`` as the pad's own output net, and the free spare mux2 cells
  of release 2.0's database. For each pad it takes the cell that adds the
  least wire between the chain end, the pad and the ``test_mode`` tap.
  Spares lie on a 220 um grid, so the nearest groups to the east pads are
  75 (three cells, 106 to 283 um from the pads) and 4 (one cell, 343 um).
* ``test_mode`` is tapped at its pad, whose output net had two loads and
  takes six, within the fanout limit of 8, so no spare inverter is needed.
* Only the 13 touched nets are routed again. No cell is added, removed,
  moved or resized, and the clock trees keep their cells and sinks. The
  stage stops on any antenna fault, since no diode can be added. None
  occurred.
* The GDS keeps release 2.0's cells, seal ring and Activ and GatPoly fill,
  and metal fill is redrawn only in 5 um windows around the metal that
  changed (``flow/eco_fill.py``). ``make check-base-layers`` compares every
  layer below Metal1 and TopMetal1 and 2 with release 2.0's, shape for
  shape.
* The function mode's two scan output exceptions (``set_max_delay`` and
  ``set_false_path -hold`` to ``scan_out[*]``) match no path once the pads
  are constant. At commit 3058f60 they sit in their own constraints file,
  which only release 2.0's configuration and flow read. Release 2.0 rebuilt
  with the split gives the same DEF, netlist and chain record byte for
  byte. Release 3.0 needs neither line, and main no longer holds that file.
* Release 2.1's sign-off configuration holds ``test_mode`` low beside
  ``scan_en`` and lists only ``scan_in*`` as inserted, so sign-off's
  equivalence check compares ``scan_out`` with the RTL's constant 0.

Release 3.0 is a new mask set with revision 2's function and release 2.1's
quiet scan outputs, built by the whole flow as release 2.0 was. Release
2.1's timing-annotated workload run failed (design review, E6 to E8), so
its ``make signoff`` ended with status 1. One cause lay in the RTL, the
peak unit's read registers, and two in the checks: no exempt group covered
the checks that a reset assertion fires in its own domain, and the bench
required the ``adc_gain`` pins to change in the time step of the clk_adc
edge.

* Two destinations of qualified crossings load only under their qualifier
  (Crossings, Qualified destinations).
* The scan stage places an ``sg13g2_and2_1`` beside the last flop of each
  chain (``scan_out_gate_0`` to ``scan_out_gate_3``), with the chain end
  and ``test_mode`` on its inputs and its output on the ``scan_out`` pad's
  core pin. The pad is 0 whenever ``test_mode`` is low and follows its
  chain in shift.
* Sign-off's configuration holds ``test_mode`` low beside ``scan_en`` and
  lists only ``scan_in*`` as inserted, as release 2.1's does, so its
  equivalence check proves ``scan_out`` equal to the RTL's 0.
* Clock gates with a reset term in their enable keep release 2.1's
  enables. They open while the reset is asserted and close at the release
  edge (design review, T1).
* The core is sized again from the netlist for 53%, with release 2.0's
  sides, pad order and macro arrangement (a 2,594 um die, run r31).
* Pads, pin order, clocks, modes, port budgets, the register map, the ring
  protocol and the ID (0xABAF0302) are kept. The ID has no mask-set field,
  so the package marking tells the dies apart.

Every timing-annotated run must pass on release 3.0's final netlist at the
slow and fast corners, the workload included (verification notes,
Timing-annotated netlist runs). All eight pass (run r31).

Release 3.1 is a new mask set, built by the whole flow, whose RTL mends four
faults of release 3.0's peak unit and chains passes with a backlog
(design review, K1 to K5):

* The interpolator drops its work once the entry at its index leaves READ,
  at any step (Search).
* The peak unit follows the correlator's lags whether armed or not, and a
  skip aborts an armed search only with a maximum held or over the window
  of a channel that has not closed (Search).
* The end of a BIST run aborts an armed search (interface, node 5).
* A pass with a backlog at the end of the pass before starts in that
  pass's last slot (Pass scheduling).
* The core is sized again from the netlist for 53%, with the same sides,
  pad order and macro arrangement: a 2,597 um die (run r35), within the
  locked area.
* Pads, pin order, clocks, modes, port budgets, the register map, the ring
  protocol and the ID (0xABAF0302) are kept, so the package marking tells
  the dies apart.

Release 3.2 is a new mask set, built by the whole flow, whose RTL mends
release 3.1's lag skip check (design review, L1). The skipped lags of a
pass are counted back from its first lag without wrapping, so a window
that lies wholly ahead of the pass is never taken as skipped (Search). The
RTL differs from release 3.1's in the next state of the peak unit's
``lag_break`` alone. The flow's ECO stage also takes hold delay cells off
setup paths where hold keeps its margin, and helps slow drivers on
near-critical paths, for the timing with the fill's load. The core is sized
again from the netlist for 53%, with the same sides, pad order and macro
arrangement (a 2,594 um die, run r45). Pads, pin order, clocks, modes, port
budgets, the register map, the ring protocol and the ID (0xABAF0302) are
kept.

Release 3.3 is a new mask set, built by the whole flow, whose RTL counts a
skip of a lap or more in full (design review, N1). The peak unit sets a
flag when the sample index comes round to the last result's lag, and a
pass after it counts every one of the 32,767 lags before it as skipped
(Search). The RTL differs from release 3.2's in the peak unit's
``lapped`` flag, the next state of its ``lag_break``, and the capture
unit's ``sample_strobe``, which the peak unit now reads. The ECO stage helps
slow drivers from 150 um of wire and 0.3 ns of slew, for the timing with
the fill's load. The core is sized again from the netlist for 53%, with the
same sides, pad order and macro arrangement (a 2,597 um die, run r51).
Pads, pin order, clocks, modes, port budgets, the register map, the ring
protocol and the ID (0xABAF0302) are kept.

Budgets
-------

===========================  ================================================
Item                         Figure
===========================  ================================================
cells, first estimate        23,200 + 2,200 per lane, 32,000 at four lanes
cells, first synthesis       43,886 at four lanes, about 2,650 per lane
cells, at RTL freeze         41,117 at three lanes (run r03)
cells, release 1.0           41,019 after the peak unit's lag-skip abort
                             (run r09)
cells, release 2.0           34,310 synthesized, the hold multiplexers of
                             the gated banks gone (run r21)
cells, release 3.0           34,217 synthesized (run r31)
cells, release 3.1           34,964 synthesized, the lag-skip check and the
                             chained pass added (run r35)
cells, release 3.2           33,990 synthesized (run r45)
cells, release 3.3           34,356 synthesized (run r51)
flops                        8,303, all scan, 78 of them spares (run r21)
macro area                   983,276 um2
standard-cell area           release 2.0: 0.77 mm2 after scan, 0.87 mm2
                             routed (run r21)
core power, workload         at most 20.85 mW at slow_1p08V_125C; 17.06 mW
                             over the sustained correlation (run r51)
ADC output path              window of 14 ns less 1.2 ns uncertainty is
                             12.8 ns; pad 0.3, tree 1.0, clock-to-output 0.4,
                             wire 0.5 and a 16 mA pad into 10 pF 4.2, so
                             6.4 ns
ADC input hold (fast)        minimum input delay 0, so delay cells are
                             expected on the ADC inputs
SRAM read                    6.9 ns of 8.434 ns, register at the pins
lane                         products and pairwise sums in one stage, the
                             26-bit accumulate loop in the next
throughput                   3,840 / LANES cycles per input sample, 1,280
                             at three lanes
===========================  ================================================
