Abaya-BF interface
==================

This is what the chip shows at its pins and through its register ring. It is
written to verify from: every number that a testbench needs is here once.

Revisions
---------

Two revisions of the chip exist. Revision 2 was made from revision 1 by a
change in metal alone and adds one interrupt source: with IRQ_ENABLE bit 1
set, ``ring_irq`` is also asserted while the memory self-test is complete.
Its ID register reads version 2. Pins, clocks, timing, every other register
and every other field are the same in both revisions. Where this document
does not name a revision, it describes both. Release 2.0 is a new mask set
with revision 2's function, registers and ID, and differs from release 1.1
in power alone, so this document describes it as revision 2. Release 2.1
changes release 2.0 in metal alone so that the scan outputs stay low in
function (Scan outputs below). Release 3.0 is a new mask set with revision
2's function, registers and ID, and keeps the scan outputs low in function
as release 2.1 does. Firmware sees no difference between releases 2.0, 2.1
and 3.0, and the ID is the same.

Pins
----

=============  ===  =====  ========  =====================================================
Pin            Dir  Width  Clock     Function
=============  ===  =====  ========  =====================================================
clk_core       in   1      -         core clock, 115 MHz
clk_adc        in   1      -         ADC board clock, 25 MHz
clk_ring       in   1      -         register ring clock, 10 MHz
rst_core_n     in   1      async     core reset, active low
rst_adc_n      in   1      async     ADC front-end reset, active low
rst_ring_n     in   1      async     register ring reset, active low
adc_data       in   16     clk_adc   sample, two's complement
adc_chan       in   3      clk_adc   channel of the sample
adc_valid      in   1      clk_adc   sample present
adc_ovr        in   1      clk_adc   sample is over range
adc_gain_stb   out  1      clk_adc   gain command present (one cycle)
adc_gain_ch    out  3      clk_adc   channel of the command
adc_gain       out  2      clk_adc   new gain code (3 highest gain, 0 lowest)
ring_sdi       in   1      clk_ring  ring data in
ring_sfr       in   1      clk_ring  ring frame in (high for every bit of a frame)
ring_sdo       out  1      clk_ring  ring data out
ring_sfo       out  1      clk_ring  ring frame out
ring_irq       out  1      clk_ring  interrupt level (see Interrupt)
test_mode      in   1      static    0 in function
scan_en        in   1      static    0 in function
scan_in        in   4      -         scan chain inputs
scan_out       out  4      -         scan chain outputs (see Scan outputs)
=============  ===  =====  ========  =====================================================

All inputs are sampled and all outputs change on the rising edge of their
clock. Every ADC pin is registered at the pad, and every ring output comes
from a register. ``ring_sdi`` and ``ring_sfr`` pass through the first ring
node's logic before its registers, within their 45 ns input budget.

Scan outputs
------------

==========================  ======================  ======================  ======================================
Mode                        Release 3.0             Release 2.1             Release 2.0
==========================  ======================  ======================  ======================================
function (test_mode low)    0                       0                       last flop of chain i, a bit of ring
                                                                            node 3's frame counter, which toggles
                                                                            with every ring frame
shift (test_mode high)      last flop of chain i    last flop of chain i    last flop of chain i
reset asserted              0 with test_mode low    0 with test_mode low    0 (the counter is reset)
==========================  ======================  ======================  ======================================

In release 3.0 each ``scan_out`` pad is driven by an AND gate of its chain
end and ``test_mode``, and in release 2.1 by a multiplexer whose select is
``test_mode``, so a board that ties ``test_mode`` low sees four static
outputs. In releases 1.0 and 1.1 the pads follow the last flop of each
chain in every mode, as in release 2.0.

ADC port
--------

The ADC presents one sample per ``adc_valid`` cycle, channels in ascending
order 0 to 7; eight samples starting with channel 0 form a frame. At 320 kS/s
per channel a sample arrives on average every 9.77 clk_adc cycles, but
``adc_valid`` may be high in consecutive cycles. Sustained input faster than
one frame in 27 clk_adc cycles (about 2.9 times the nominal rate) is not
supported: a channel's baseband words, one in four frames, must come at least
480 + LANES clk_core cycles apart, or a sample ring's one-word write buffer
can lose a word while the correlator reads that ring. Between the array's
capacity and that rate the correlator's backlog rule applies (specification,
Pass scheduling).

Gain control keeps a 2-bit code per channel (3 after reset). In automatic
mode an over-range sample steps its channel down by one code: the command
leaves the chip on ``adc_gain_*`` with ``adc_gain_stb`` high exactly four
clk_adc edges after the edge that captured the sample (the edge of capture
is edge 0, the pins change right after edge 4). A channel steps up by one
code once it has delivered R consecutive samples without over-range (R from
GAIN_CONFIG, 0 disables stepping up), and its recovery count restarts after
every step. A step that would pass code 0 or 3 sends no command, and the
recovery count still restarts.

A step-up is on the pins right after edge 5, counted from the R-th sample as
for a step-down, and one edge later for each edge at which a step-down is due
instead. A waiting step-up of a channel whose over-range sample is captured
at edge 0 goes out only if it is on the pins by right after edge 3;
otherwise it is dropped, because the step-down right after edge 4 carries
the channel's code.

In manual mode the codes are the manual codes and over-range is ignored. The
recovery counts hold while manual mode is on, and a configuration transfer
leaves them as they are.

After ``rst_adc_n`` ends, the front end waits for the first configuration
transfer from the core, then sends all eight codes (channel 0 to 7, one per
cycle on eight consecutive cycles, ``adc_gain_stb`` high), and only then
accepts samples. It accepts those captured from the load edge + 9 on (edge
13 after ``rst_adc_n``, Broadcast timing). It sends all eight codes again, in
the same way, after any configuration transfer that leaves manual mode on or
changes the manual codes while in manual mode. A transfer that turns manual
mode off sends no codes: every channel keeps its code, and the automatic
loop goes on from it. The gain pins never change on a reset alone: the
output registers are reset at a clk_adc edge.

Broadcast timing
~~~~~~~~~~~~~~~~

A configuration transfer is started by a reset or by a GAIN_CONFIG write.
Counting as edge 0 the first clk_adc edge after the event, the front end
loads the configuration at the edge in the Load column, and the channel 0
code of its broadcast is on the pins right after the edge in the Channel 0
column. Channel c follows c edges after channel 0.

=================================  ===========  ===========
Event                              Load         Channel 0
=================================  ===========  ===========
``rst_adc_n`` released             edge 4       edge 9
``rst_core_n`` released            edge 2 to 4  edge 7 to 9
node 1 raises the request of a     edge 2 to 4  edge 7 to 9
GAIN_CONFIG write
=================================  ===========  ===========

Node 1 raises its request at clk_ring edge 51 of the write frame, where edge
0 samples bit 0 on ``ring_sdi`` (node 1 takes bit 50, the first gap bit after
the data, at edge 51). ``rst_core_n`` alone sends no codes, because the front
end keeps running and the reset configuration is automatic. After both
resets the channel 0 code leaves at the later of the two rows, each counted
from its own release.

The ``rst_adc_n`` row is exact. The front end leaves its reset at edge 1, and
its request and far-side reset synchronizers take edges 2 and 3, so it loads
at edge 4. The core's request is up long before, at most four clk_core
periods after the release. In the other two rows the core raises the request
five clk_core edges after the event (two synchronizer flops, two flops of the
register write or of the far-side reset, and the request flop). That is 34.8
to 43.5 ns, or up to 52.2 ns when a synchronizer flop resolves late, so the
front end's synchronizer takes it at edge 0, 1 or 2 and loads two edges
later. The code leaves five edges after the load: one to start the
broadcast, three command stages and the output register. A release that
falls in the setup and hold window of edge 0 can be taken one edge later,
which moves the ``rst_adc_n`` row by one edge. The bounds of the other rows
already include it.

A sample follows the configuration that was loaded at or before the edge
that captured it. With the channel 0 code on the pins right after edge B, a
sample captured at edge B - 5 or later follows the new configuration and one
captured at edge B - 6 or earlier the old one, so its step-down can still
leave right after edge B - 2. The table holds when no earlier transfer or
broadcast is running. A transfer that meets one is loaded after it ends.

Register ring
-------------

The ring carries frames bit-serially at clk_ring. A frame enters on
``ring_sdi`` while ``ring_sfr`` is high and passes six nodes; each node delays
it by one bit, so it leaves on ``ring_sdo`` and ``ring_sfo`` six clk_ring
periods later. Between frames ``ring_sfr`` must be low for at least one bit.

Frame, bit 0 first:

=======  =======================================================
Bits     Field
=======  =======================================================
0        1 write, 0 read
1-3      node, most significant bit first
4-9      register, most significant bit first
10-17    gap, sent as 0
18-49    data, bit 31 first
50-57    gap, sent as 0
58       acknowledge, sent as 0
=======  =======================================================

A frame is 59 bits long. The addressed node performs the access in the core
domain and sets the acknowledge bit to 1 when it was done, and leaves it 0
when it was refused. A read replaces the data field with the register value,
a write passes the data on. A node with no access pending leaves the frame
unchanged. Nodes 6 and 7 do not exist and their frames come back with the
acknowledge bit clear.

====  ===========  ==============================
Node  Name         Unit
====  ===========  ==============================
0     chip         identification and status
1     capture      capture and gain control
2     correlator   lane array and replica memory
3     peak         search window and peaks
4     phase        phase and delay
5     bist         memory self-test
====  ===========  ==============================

An access is refused (acknowledge clear, nothing changes, read data field
passed unchanged) when the core is in reset, when the register does not exist
or is read-only and written, and in the cases the register tables name. A
write-only register (type W) reads as 0 with the acknowledge set.

After ``rst_ring_n`` ends, a node acts on a frame only once it has seen
``ring_sfr`` low, and the first node passes no frame on until then. A frame
that was already running when the reset ended is dropped: it does not come
out of ``ring_sfo``. With release before clk_ring edge 0, the earliest frame
that is accepted has its bit 0 sampled at edge 3.

Registers
---------

Reset values apply after ``rst_core_n``. Fields not named read as 0 and are
ignored on writes.

Node 0, chip
~~~~~~~~~~~~

====  ==========  ====  ===========  ===================================================
Reg   Name        Type  Reset        Fields
====  ==========  ====  ===========  ===================================================
0     ID          RO    0xABAF0301,  31:16 0xABAF, 11:8 LANES (3), 7:0 version (1 in
                        0xABAF0302   revision 1, 2 in revision 2)
1     SCRATCH     RW    0            31:0 free
2     STATUS      RO    -            0 ready, 1 aborted, 2 replica loaded, 3 capture
                                     enabled, 4 array enabled, 5 array busy, 6 BIST busy
3     IRQ_ENABLE  RW    1            0 ``ring_irq`` follows ready or aborted,
                                     1 ``ring_irq`` follows BIST complete (revision 2;
                                     in revision 1 it reads 0 and writes are ignored)
====  ==========  ====  ===========  ===================================================

Node 1, capture
~~~~~~~~~~~~~~~

====  ===============  ====  ==========  ===============================================
Reg   Name             Type  Reset       Fields
====  ===============  ====  ==========  ===============================================
0     CAPTURE_CONTROL  RW    0           0 enable; refused while BIST is busy
1     GAIN_CONFIG      RW    0x0400FFFF  15:0 manual codes (channel c in 2c+1:2c),
                                         16 manual mode, 27:20 recovery count R
2     SAMPLE_INDEX     RO    0           15:0 newest complete sample,
                                         31:16 stream restarts (wraps)
3     FILL             RO    0           8:0 lowest fill count, 23:16 full channels
====  ===============  ====  ==========  ===============================================

Node 2, correlator
~~~~~~~~~~~~~~~~~~

====  ===============  ====  =====  ================================================
Reg   Name             Type  Reset  Fields
====  ===============  ====  =====  ================================================
0     ARRAY_CONTROL    RW    0      0 enable; setting it is refused while the replica
                                    is not loaded or BIST is busy
1     REPLICA_ADDRESS  RW    0      8:0 next tap address
2     REPLICA_DATA     RW    -      15:0 tap at the address, 31:16 tap at address + 1;
                                    the address then advances by 2 (modulo 512)
                                    after a read or a write. Refused while the
                                    array is enabled or busy, or BIST is busy. A
                                    write at address 478 sets the replica-loaded
                                    flag.
3     ARRAY_STATUS     RO    0      0 enabled, 1 busy, 2 replica loaded,
                                    31:16 completed passes (wraps)
4     PASS_CYCLES      RW    0      15:0 last pass, 31:16 longest pass, in clk_core
                                    cycles from its first tap broadcast to its last,
                                    both counted; any write clears both
5     PASS_LAG         RO    0      15:0 newest lag of the last completed pass
6     RESULT_ADDRESS   RW    0      8:0 result SRAM address (channel * 64 + lag mod
                                    64), 9 sweep (0 up, 1 down)
7     RESULT_I         RO    -      31:0 I of the result at RESULT_ADDRESS; the read
                                    also latches its Q for RESULT_Q
8     RESULT_Q         RO    -      31:0 Q latched by the last RESULT_I read
9     RING_ADDRESS     RW    0      8:0 sample ring address, 11:9 channel
10    RING_DATA        RO    -      31:0 baseband word at RING_ADDRESS; refused while
                                    the array is enabled or busy
====  ===============  ====  =====  ================================================

Tap word: 3:0 up I, 7:4 up Q, 11:8 down I, 15:12 down Q, each a 4-bit two's
complement number. Tap k holds replica sample r(479 - k), so the host loads
each replica time-reversed.

Node 3, peak
~~~~~~~~~~~~

Index i = 2c + s for channel c and sweep s (0 up, 1 down).

=========  ==============  ====  =====  ============================================
Reg        Name            Type  Reset  Fields
=========  ==============  ====  =====  ============================================
0          SEARCH_CONTROL  W     -      0 arm (clears all results, ready and
                                        aborted, and starts a search), 1 abort
1          WINDOW_START    RW    0      15:0 first lag of the window
2          WINDOW_LENGTH   RW    1      15:0 number of lags, 1 or more
3          THRESHOLD       RW    0      26:0 smallest magnitude that is a peak
                                        (a peak must exceed it)
4          SEARCH_STATUS   RO    0      0 armed, 1 ready, 2 aborted,
                                        31:16 closed, bit 16 + i
16 + i     PEAK_TIME       RO    0      23:0 peak time in 1/256 lag, 30 no peak,
                                        31 valid
32 + i     PEAK_LEVEL      RO    0      26:0 magnitude at the peak lag, 31 valid
48 + c     ARRIVAL         RO    0      23:0 mean of up and down peak times,
                                        31 valid
56 + c     TIME_SCALE      RO    0      23:0 down minus up peak time, 31 valid
=========  ==============  ====  =====  ============================================

A SEARCH_CONTROL write with both bits set is an abort. An abort with no
search armed is acknowledged and changes nothing. With PEAK_TIME bit 30 set,
bits 23:0 read 0, and PEAK_LEVEL gives the largest magnitude among the valid
results that the entry saw in the window, or 0 when it saw none.

Node 4, phase
~~~~~~~~~~~~~

=======  =============  ====  =====  ===========================================
Reg      Name           Type  Reset  Fields
=======  =============  ====  =====  ===========================================
0        REFERENCE      RW    0      2:0 reference element
1        DELAY_SCALE    RW    0      15:0 signed scale from angle to delay
2        PHASE_PER_LAG  RW    0      15:0 signed angle per lag of peak offset
3        PHASE_STATUS   RO    0      0 done, 1 busy
16 + i   PHASE          RO    0      15:0 corrected angle (2^16 is a full turn),
                                     31 valid
32 + i   DELAY          RO    0      15:0 signed delay, 31 valid
=======  =============  ====  =====  ===========================================

Node 5, BIST
~~~~~~~~~~~~

====  ===========  ====  =====  ==============================================
Reg   Name         Type  Reset  Fields
====  ===========  ====  =====  ==============================================
0     BIST_START   W     -      10:0 engines to start: 7:0 rings, 8 replica,
                                9 result up, 10 result down. Refused while
                                capture or the array is enabled, the array is
                                busy or BIST is busy.
1     BIST_STATUS  RO    0      10:0 done, 26:16 failed, 31 busy
====  ===========  ====  =====  ==============================================

Each engine's done and failed bits hold until that engine's next start, so
after BIST_START 0x001 and then 0x100, BIST_STATUS reads 0x00000101.

The end of a run clears the fill counts (FILL) and the replica-loaded flag.
An armed search is aborted at the same time, as on a stream restart:
aborted is set, ready stays clear, the valid bits clear, and ``ring_irq``
rises while IRQ_ENABLE bit 0 is set. A search that is not armed loses ready, aborted
and every peak and phase result.

Interrupt
---------

``ring_irq`` is a level. It is high while IRQ_ENABLE bit 0 is set and the
search is ready or aborted (SEARCH_STATUS bits 1 and 2), or, in revision 2,
while IRQ_ENABLE bit 1 is set and BIST is complete. The core registers the
level and two clk_ring flops synchronize it to the pin.

BIST is complete from the end of a BIST run until the next BIST_START that
starts an engine, or until ``rst_core_n``. A run ends when BIST_STATUS busy
falls, and the done bits of the engines that it started are then set. A
BIST_START write that is refused leaves the state as it is. One that names
no engine is acknowledged unless it is refused, and starts nothing.
IRQ_ENABLE bit 1 only masks the level: clearing it does not clear
BIST complete, and setting it again shows a run that ended before.

Every run takes the same time, since all engines test 512 words with the
same march: busy falls right after the 10,249th clk_core edge after the edge
that takes the start (busy rises right after that edge). Node 5 raises the
request of the BIST_START write at clk_ring edge 55 of the frame (counted as
in Broadcast timing), and the core takes the start at the fourth clk_core
edge after it, or the fifth when the request synchronizer resolves late.

The level follows its sources two clk_core edges after busy falls or the
start is taken, and one edge after an IRQ_ENABLE write is taken. ``ring_irq``
then changes right after the second or third clk_ring edge that follows the
clk_core edge of the event: the second when the first clk_ring edge comes
after the level has changed, the third otherwise. The latency from the busy
fall to ``ring_irq`` is therefore at most three clk_ring periods (300 ns).

Requests that meet
------------------

=============================================  ===========================================
Case                                           Outcome
=============================================  ===========================================
capture write and correlator read, one ring    read goes first, write follows from the
                                               one-word buffer in the first free cycle
result write and peak read, one result SRAM    write goes first, the read waits
gain step-down and step-up, same output cycle  step-down goes, step-up waits for the next
                                               cycle with no step-down due
two step-downs in one cycle                    cannot happen: one sample per cycle
replica access while the array runs or BIST    refused
BIST start while capture or array enabled      refused
capture or array enable while BIST busy        refused
ring access while the core is in reset         refused, frame passed on unchanged
arm while a search runs                        the search restarts, earlier results lost
GAIN_CONFIG written twice quickly              the later value reaches the front end
                                               last; transfers are never lost
stream restart while a search is armed         the search is aborted, ready stays clear,
                                               aborted is set, valid bits clear
pass that skips lags (array enabled after new  aborted as on a stream restart when the
samples, backlog over 16) while a search is    search holds a maximum, or when a skipped
armed                                          lag lies in the window while the window of
                                               some channel is open. A skip wholly before
                                               the window, with no maximum held, does not
                                               abort. The skipped lags are those after
                                               the last result written, also when the
                                               array was off at the arm, and the lag
                                               expected after ``rst_core_n`` is 1. They
                                               are counted back from the pass's first lag
                                               without wrapping: only the 32,767 lags
                                               before it count, and a window that lies
                                               wholly ahead of the pass loses none
end of a BIST run while a search is armed      aborted as on a stream restart (Node 5)
WINDOW_START, WINDOW_LENGTH or THRESHOLD       taken at once. The window applies to the
written while a search is armed                results written after it, THRESHOLD to
                                               each window that closes after it
configuration registers written while the      taken at once, the order is free; results
phase unit runs                                computed before and after the write differ
=============================================  ===========================================

Resets
------

The three resets are asserted asynchronously and released through two-flop
synchronizers in their own domains. Each must be held low for at least:

==========  ========  ==============================================
Reset       Minimum   What it clears
==========  ========  ==============================================
rst_core_n  400 ns    every core register, FIFO read side, ring node
                      handshake state (through the ring domain), the
                      front end's configuration handshake
rst_adc_n   160 ns    front end, gain codes (at a clk_adc edge), FIFO
                      write side, capture's configuration handshake
rst_ring_n  400 ns    ring nodes and their handshakes, the ``ring_irq``
                      synchronizer
==========  ========  ==============================================

A reset of one domain alone:

* ``rst_adc_n``: the sample stream is lost. While capture is enabled, it
  restarts all channels at the next frame start and aborts an armed search,
  unless it already waits for a frame start. With capture disabled nothing
  restarts, and the restart when capture is enabled aborts the search. Core
  registers keep their values. When the reset ends the core sends the
  configuration again and the front end broadcasts the eight gain codes.
* ``rst_core_n``: every core register returns to its reset value. The front
  end keeps running and receives the reset configuration when the core
  comes back. Ring accesses during the reset are refused. Node n raises the
  request of an access at edge 10 + n of a read frame and 50 + n of a write
  (counted as in Broadcast timing). After the release, an access whose
  request rises at or before the second clk_ring edge after the release is
  refused, and one at the fourth or later is done. At the third, either can
  happen.
* ``rst_ring_n``: frames are lost and handshakes cancelled. Core registers
  keep their values and a register write is either done whole or not at all.
  ``ring_irq`` follows the ready flag again after the reset.

In revision 2, the BIST-complete level behaves as follows under a reset of
one domain alone:

* ``rst_adc_n``: no effect. A running self-test goes on, and BIST complete
  and IRQ_ENABLE keep their values.
* ``rst_core_n``: BIST complete and IRQ_ENABLE bit 1 clear at once, and so
  does the registered level, so ``ring_irq`` falls right after the second or
  third clk_ring edge after the reset is asserted. A self-test that is
  running stops and never sets BIST complete; the done bits read 0.
* ``rst_ring_n``: ``ring_irq`` is low during the reset. The core keeps BIST
  complete and IRQ_ENABLE, a running self-test goes on, and ``ring_irq``
  shows the level again right after the fourth or fifth clk_ring edge after
  the release (two edges for the reset's own synchronizer, two for the
  interrupt's).
