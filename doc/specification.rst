Abaya-BF specification
======================

Abaya-BF is the receiver of an ultra-short-baseline acoustic positioning
head. It takes eight hydrophone channels from an external ADC, brings each to
complex baseband, correlates every channel against an up-sweep and a
down-sweep hyperbolic chirp replica, and reports for each channel the arrival
time, the Doppler time scale and the phase against a reference element. It
is one flat block, ``abaya_bf``, on IHP SG13G2 at 115 MHz in the slow corner.

Pins, registers, the ring frame and the reset behaviour seen from outside are
in the interface description. Unit ports are in the microarchitecture note.
This document gives the arithmetic, bit for bit, as the reference model
(``model/``) implements it.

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

  y = saturate12((acc + 2^14) >> 15)

with an arithmetic shift and saturation to [-2048, 2047]. Outputs m = 0 to 2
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
becomes n = 0. Fill counts are cleared. Each channel's fill count advances
with every word written and saturates at 480 + LANES - 1 (483 at four lanes).
A restart while a search is armed aborts that search (peak unit).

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
slot 0 follows LANES - 1 preload cycles and the slots follow each other with
no gap.

Pass scheduling
~~~~~~~~~~~~~~~

The correlator keeps the newest lag of its last pass, T. A pass may start when
the array is enabled, no pass runs, and the backlog b = sample_index - T
(modulo 2^16) is at least LANES. The pass then has newest lag
t = T + LANES, except when b > 16: then t = sample_index and the lags in
between are skipped. When the array is enabled (ARRAY_CONTROL 0 to 1), T is
set to sample_index, so the first pass starts once LANES new samples exist.
A result is valid (``result_ok``) when its channel's fill count was full at
the start of the pass.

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
maximum replaces the candidate.

The window of channel c closes when a result of channel c with
d >= WINDOW_LENGTH is written. At the close the maximum is final: if it has
not yet become a candidate its three results are read at once (lag n + 1 has
been written by then). An entry whose final maximum does not exceed
THRESHOLD, or that saw no valid result in the window, gets the no-peak flag.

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
