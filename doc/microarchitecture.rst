Abaya-BF microarchitecture
==========================

This note fixes the units of ``abaya_core``, their files, their ports and the
timing of every interface between them. ``rtl/abaya_core.v`` is the
integration and instantiates every unit below with exactly these port names.
Formats of data words, registers and the ring frame are in the specification
and in the interface description.

Units and files
---------------

Every module sits in ``rtl/<module>.v``. A unit may add submodules, named with
its own prefix (for example ``correlator_lane``).

==================  ============================================  ==========
Module              Function                                      Clock
==================  ============================================  ==========
abaya_bf            pad ring and ``abaya_core``                   all
abaya_core          integration only                              all
reset_control       reset synchronizers and far-side clears       all
adc_frontend        pad registers, gain control, FIFO writer      clk_adc
async_fifo          8-deep FIFO, Gray pointers                    both
capture             mixer, decimator, ring writer, fill counts    clk_core
sample_ring         one ring: write buffer and ``sram_512x32``    clk_core
correlator          channel muxes, lanes, replica, result store   clk_core
peak_unit           running maxima, interpolation, results        clk_core
phase_unit          conjugate product, CORDIC, delays             clk_core
bist_control        BIST node registers and engine starts         clk_core
bist_engine         March C- engine for one SRAM                  clk_core
register_ring       six ring nodes, handshakes, chip registers    both
sram_512x32/16/64   macro wrappers (BIST guard, output register)  clk_core
sync_2ff            two-flop synchronizer                         any
clock_gate          wrapper of ``sg13g2_slgcp_1``                 any
==================  ============================================  ==========

Hierarchy names that the floorplan relies on: ``u_core/u_ring_0`` to
``u_ring_7`` (each holds ``u_sram/u_macro``), ``u_core/u_correlator/u_replica``,
``u_result_up`` and ``u_result_dn`` (each holds ``u_sram/u_macro``).

Conventions
-----------

* ``rst_n`` is the domain's own reset from ``reset_control``: asserted
  asynchronously, released synchronously. Only control flops take it. Data
  registers of crossings and storage arrays have no reset.
* ``*_down`` inputs are far-side resets, active high, synchronized into the
  receiving clock on both edges. They clear handshake and FIFO control flops
  synchronously, so a register that survives the reset only ever changes at
  its own clock edge.
* ``scan_en`` drives the test enable of every ``clock_gate``.
* ``test_mode`` forces the SRAM enables low inside the wrappers.
* ``LANES`` is the number of correlator lanes, default 4, accepted 3 to 6.
  ``FILL = 480 + LANES - 1`` samples.

Register bus
------------

Each of nodes 1 to 5 reaches its unit over one bus in the clk_core domain,
driven by ``register_ring``.

==========  ===  ======  =====================================================
Signal      Dir  Width   Meaning
==========  ===  ======  =====================================================
reg_req     in   1       one-cycle request
reg_write   in   1       1 write, 0 read; stable from request to done
reg_addr    in   6       register address; stable from request to done
reg_wdata   in   32      write data; stable from request to done
reg_done    out  1       one-cycle answer, 1 to 8 cycles after ``reg_req``
reg_ok      out  1       with ``reg_done``: 1 accepted, 0 refused
reg_rdata   out  32      with ``reg_done``: read data (0 on writes and refusals)
==========  ===  ======  =====================================================

A new request never comes before the previous one is done. An unmapped
address, a write to a read-only register and an access that the
specification refuses all answer with ``reg_ok`` low and change nothing.

ADC front end and FIFO
----------------------

FIFO word (23 bits), written by ``adc_frontend``, read by ``capture``:

=======  ===========================================================
Bits     Field
=======  ===========================================================
22       resync: first word after a loss, always a channel 0 word
21       overrange flag of the sample
20:19    gain code in force for that channel when the sample was taken
18:16    channel
15:0     sample, two's complement
=======  ===========================================================

``async_fifo``: ``wr_en`` is ignored while ``wr_full``; ``rd_data`` is the
head word while ``rd_empty`` is low (show-ahead) and ``rd_en`` pops it.
``wr_clear`` and ``rd_clear`` empty the FIFO from the other side's reset.

Configuration handshake (four-phase, core to ADC): ``capture`` holds
``config_data`` stable and raises ``config_req``; ``adc_frontend``
synchronizes it, loads its copy and raises ``config_ack``; ``capture``
synchronizes the acknowledge and drops the request; ``adc_frontend`` drops the
acknowledge. ``config_data`` is the GAIN_CONFIG register value. ``capture``
starts a transfer after every write of GAIN_CONFIG and whenever either
``rst_core_n`` or ``rst_adc_n`` has ended and both sides are out of reset.

Sample rings
------------

``capture`` writes one word at a time: ``ring_wr_en[c]`` is a one-cycle pulse
with ``ring_wr_addr`` and ``ring_wr_data``. ``sample_ring`` writes it at once
unless ``rd_en`` is high in that cycle; then it keeps the word in its one-word
buffer and writes it in the first cycle with ``rd_en`` low. A second word
never arrives while the buffer is full (1,437 cycles apart).

The correlator reads with ``rd_en`` and ``rd_addr`` from its own registers in
cycle k. The macro reads at the end of cycle k and the wrapper's output
register holds the word in cycle k + 2 (``rd_data``).

``sample_index`` is the index (modulo 2^16) of the newest baseband sample
that all eight channels have handed to their rings, and ``sample_strobe``
pulses in the cycle it advances. The ring address of sample s is s mod 512.
``fill_full[c]`` is high while channel c holds at least FILL samples since the
last stream restart or BIST. ``stream_restart`` pulses once for every stream
restart.

Pass schedule
-------------

The slot counter runs four cycles ahead of the tap broadcast, where the
replica read for that tap is issued, and slot s (1 to 8) reads the taps for
channel s - 1. A pass starts in one of two ways:

* ``start_idle``: with the array enabled and ``array_busy`` low, at the
  first edge at which the backlog is at least LANES. The pass begins with
  slot 0, which only preloads channel 0 from ``slot_cycle`` =
  ``PRELOAD_START`` (481 - LANES).
* ``start_chained``: at ``slot_cycle`` = ``PRELOAD_START`` - 1
  (480 - LANES) of slot 8 of a running pass, if the array is enabled and
  the backlog is at least LANES then. The chained pass has no slot 0. It
  preloads channel 0 in the last LANES - 1 cycles of slot 8, and its slot 1
  follows slot 8 with no gap, so chained passes start every 3,840 cycles.

``array_busy`` stays high across chained passes and falls at ``pass_done``
only when no pass is counting. The results of the earlier pass drain while
the chained pass runs, so each pass's results take their lag and fill flags
(``result_lag``, ``result_full``) at channel 0's bank load, before a chained
pass replaces ``pass_lag`` and ``full_at_start``. PASS_LAG
(``completed_lag``) takes the last written lag at ``pass_done``, and
PASS_CYCLES loads in the cycle after the last broadcast, before a chained
pass restarts ``pass_timer``.

Correlator results
------------------

During the first LANES cycles of each slot (and after the last slot of a
pass, or in the first cycles of a chained pass's slot 1) the correlator
writes the previous channel's results, one lag per cycle in ascending lag
order, and pulses ``result_valid`` with:

==============  ======  ===============================================
Signal          Width   Meaning
==============  ======  ===============================================
result_channel  3       channel
result_lag      16      lag (sample index of the newest sample of the lag)
result_ok       1       the channel's fill count was full at pass start
result_up       64      up-sweep result, Q in 63:32, I in 31:0
result_dn       64      down-sweep result, same layout
==============  ======  ===============================================

The same word is written to address ``channel * 64 + lag mod 64`` of the up
and down result SRAMs.

Peak read port: ``peak_rd_req`` is held with ``peak_rd_sweep`` (0 up, 1 down)
and ``peak_rd_addr`` until ``peak_rd_grant`` pulses, which happens only in a
cycle without a result write. ``peak_rd_valid`` pulses with ``peak_rd_data``
two cycles after the grant.

The peak unit's interpolator reads the three results of the entry at its
index while that entry is in READ. It drops its work once the entry leaves
READ, which a larger maximum does at any step (the cycle that loads the
index included), and the entry is read again when it is promoted.

Peak to phase
-------------

``peak_unit`` pulses ``phase_start`` once every channel and sweep has a final
peak or a no-peak flag. ``phase_unit`` then reads, through ``phase_index``
(``{channel, sweep}``, combinational lookup), ``phase_declared``,
``phase_lag`` (integer peak lag) and ``phase_value`` (the complex result at
that lag), and raises ``phase_done`` when every result is written.
``phase_clear`` (arm, abort, BIST) clears the phase results and
``phase_done``. ``peak_unit`` raises ``result_ready`` when all peaks are final
and ``phase_done`` is high, and ``result_aborted`` when a search is aborted.

BIST
----

``bist_control`` pulses ``engine_start[k]`` for every engine in an accepted
mask. Engine order: 0 to 7 rings, 8 replica, 9 result up, 10 result down.
An engine raises ``busy`` until it finishes, then ``done`` (level) and
``fail`` (level, 1 on any miscompare), both cleared by its next start.
``bist_busy`` is high while any engine is busy; ``bist_clear`` pulses once
when the last engine finishes. It clears the fill counts, the replica-loaded
flag, the peak state and the ready flag, and aborts an armed search, which
sets ``result_aborted``.

Engine to wrapper: ``bist_sel`` selects the BIST port (the wrapper delays
``A_BIST_EN`` and guards the enables by one cycle each side, so the engine
waits three cycles after changing ``bist_sel`` before its first access and
after its last access before dropping it); ``bist_men``, ``bist_wen``,
``bist_ren``, ``bist_addr`` and ``bist_din`` go to the macro's BIST pins;
``bist_dout`` is the wrapper's output register, valid two cycles after the
read.
