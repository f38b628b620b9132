Integration notes
=================

Abaya-BF is a complete die: the pad ring, seal ring and fill are part of the
block, and nothing but the board sits around it. These notes are for the
board and package designers and for whoever builds the die into a product.

Releases
--------

Releases 2.0, 2.1 and 3.0 can reach an integrator with the same pads, pin
order, clocks, timing budgets, register map, ring protocol and ID
(0xABAF0302). The ID has no mask-set field, so firmware cannot tell the dies apart, and the
package marking must name the release. Release 2.1 differs from release 2.0
only in Metal1 to Metal5 and their vias. Release 3.0 is a new mask set with
the same function. It holds the ``scan_out`` pads low in function as
release 2.1 does, and its peak unit and replica SRAM load only under their
handshakes, which firmware cannot see either.

On a board, release 2.0 can be told from the other two with ``test_mode``
low: its ``scan_out`` pads follow ring node 3's frame counter and toggle
with every ring frame, while those of releases 2.1 and 3.0 stay low.
Releases 2.1 and 3.0 look the same at every pin, and only the marking tells
them apart.

Release 3.1 is a new mask set with the same pads, pin order, clocks, timing
budgets, register map, ring protocol and ID, and a die of 2,597 um (run
r35). Firmware sees four changes of the peak unit and the correlator
(specification, Releases): a lag skip aborts an armed search only with a
maximum held or over the window, also on the first pass after the arm; the
end of a BIST run aborts an armed search; a maximum replaced while its
neighbours are read gives the right fractional lag; and with a backlog,
passes follow each other every 3,840 cycles. A driver that waits for
``ring_irq`` after a BIST run with a search armed needs release 3.1. The ID
cannot tell it from release 3.0, so the marking must.

Release 3.2 is a new mask set with the same pads, pin order, clocks, timing
budgets, register map, ring protocol and ID, and a die of 2,594 um (run
r42). Firmware sees one change of the peak unit (specification, Search): a
pass that skips lags no longer aborts a search whose window lies wholly
ahead of it, however long the array was off. With release 3.1, a driver
that leaves the array off between pings for most of a lap of the sample
index (about 0.8 s at 80 kS/s) can see a good search aborted; with release
3.2 it cannot. The ID cannot tell the two apart, so the marking must.

Release 3.3 is a new mask set with the same pads, pin order, clocks, timing
budgets, register map, ring protocol and ID, and a die of 2,597 um (run
r51). Firmware sees one change of the peak unit (specification, Search): a
pass that comes a lap or more of the sample index after the last result
(about 0.8 s at 80 kS/s) aborts a search whose window lies in the 32,767
lags before it. With release 3.2, a driver that arms a search and leaves
the array off until its window has gone by and the index has wrapped can
read the search as ready with no peak in any channel; with release 3.3 it
reads aborted. The ID cannot tell the two apart, so the marking must.

===========================  ====================  ====================  ====================  ======================  ======================  ======================
Item                         Release 2.0           Release 2.1           Release 3.0           Release 3.1             Release 3.2             Release 3.3
===========================  ====================  ====================  ====================  ======================  ======================  ======================
``scan_out`` in function     last flop of each     0 (multiplexer)       0 (AND gate with      0 (AND gate with        0 (AND gate with        0 (AND gate with
                             chain                                       ``test_mode``)        ``test_mode``)          ``test_mode``)          ``test_mode``)
``scan_out`` in shift        last flop of each     last flop of each     last flop of each     last flop of each       last flop of each       last flop of each
                             chain                 chain                 chain                 chain                   chain                   chain
die side                     2,594 um              2,594 um              2,594 um (run r31)    2,597 um (run r35)      2,594 um (run r42)      2,597 um (run r51)
pad power at the workload    0.377 mW (run r22)    0.074 mW (run r24)    0.076 mW (run r31)    0.026 mW (run r35)      0.026 mW (run r42)      0.026 mW (run r51)
core power at the workload   13.512 mW (run r22)   13.512 mW (run r24)   13.428 mW (run r31)   16.987 mW (run r35)     16.802 mW (run r42)     17.064 mW (run r51)
func SDC of the hand-off     ``func.sdc`` with     ``func.sdc`` without  ``func.sdc`` without  ``func.sdc`` without    ``func.sdc`` without    ``func.sdc`` without
                             the ``scan_out``      them                  them                  them                    them                    them
                             exceptions
===========================  ====================  ====================  ====================  ======================  ======================  ======================

Release 3.1's, 3.2's and 3.3's power is taken over the sustained correlation alone, from the
workload's first completed pass to its last ADC frame. The earlier releases'
windows also held power-up and, up to release 2.1, ring traffic without
correlation, so their figures are lower than the workload's own.

Pads
----

The die is 2,597 um square (release 3.3) with 72 pads, each with a 70 x 70 um bond pad on
its outer side. Signal ports are drawn on their bond pads in Metal5, the
supply ports in TopMetal2. Pads are listed west and east from the south
corner, north and south from the west corner, and the pitches are those of
run r35's DEF (release 3.1). Release 1.x had a 2,620 um die with the same
pads in the same order. Release 3.0's core is sized again from its netlist
for 53% (a die of 2,594 um again, run r31), with the same pads in the same order.
Release 3.1's netlist gives a die of 2,597 um (run r35), with the same pads in
the same order. Release 3.2's gives 2,594 um again (run r45), with the same
pads in the same order. Release 3.3's gives 2,597 um (run r51), as release
3.1's did, with the same pads in the same order. The pitches below are release 3.1's.

=====  =====  ==========  ==================================================
Side   Pads   Pitch (um)  Pads in order
=====  =====  ==========  ==================================================
west   21     93, 94      VSS, adc_ovr, adc_valid, adc_chan[0:2], IOVSS,
                          adc_gain[0:1], adc_gain_ch[0], clk_adc,
                          adc_gain_ch[1:2], adc_gain_stb, IOVDD,
                          adc_data[15:11], VDD
north  17     89, 163     adc_data[10:0] in the west half, then VDD, VSS,
                          IOVDD, IOVSS, VDD, VSS in the east half
east   21     93, 94      scan_in[0:3], scan_en, test_mode, scan_out[0:3],
                          IOVSS, rst_core_n, rst_adc_n, rst_ring_n,
                          ring_sdi, ring_sfr, clk_ring, ring_sdo, ring_sfo,
                          ring_irq, IOVDD
south  13     150, 151    VDD, VSS, IOVDD, IOVSS, VDD, VSS, clk_core, IOVDD,
                          IOVSS, VDD, VSS, IOVDD, IOVSS
=====  =====  ==========  ==================================================

clk_adc is centred on the west edge and clk_core on the south edge (both at
1,297 um). The pads are the kit's:

=======================  =====  ==========================================
Cell                     Count  Use
=======================  =====  ==========================================
``sg13g2_IOPadIn``       35     every input, the three clocks included
``sg13g2_IOPadOut16mA``  13     every output, 16 mA drive
``sg13g2_IOPadVdd``      6      core supply VDD
``sg13g2_IOPadVss``      6      core ground VSS
``sg13g2_IOPadIOVdd``    6      pad supply IOVDD
``sg13g2_IOPadIOVss``    6      pad ground IOVSS
=======================  =====  ==========================================

Board
-----

* The ADC's data-valid time and the board clock skew leave a narrow window.
  The chip's ADC inputs are budgeted at an input delay of 26 ns of the
  40 ns clk_adc period, and its ``adc_gain_*`` outputs at an output delay of
  26 ns, both against the clk_adc pad, with up to 10 pF of board load on
  every output.
* The register ring pins are budgeted at 45 ns of the 100 ns clk_ring period
  in both directions, with up to 10 pF on the outputs.
* Inputs are timed with a 1.0 ns edge into an ``sg13g2_buf_8`` standing for
  the board's driver, and every minimum input and output delay is 0 ns.
* Output pads are ``sg13g2_IOPadOut16mA``. Their Liberty limit of load
  capacitance is below 10 pF, but their timing tables reach it, and the
  outputs are timed at 10 pF.

Clocks and resets
-----------------

================  =========  ===========  ==================================
Clock             Function   Scan shift   Logic
================  =========  ===========  ==================================
clk_core          115 MHz    25 MHz       capture, correlator, peak, phase,
                                          BIST, core side of the ring
clk_adc           25 MHz     25 MHz       ADC front end, FIFO write side
clk_ring          10 MHz     25 MHz       ring nodes, ``ring_irq``
================  =========  ===========  ==================================

The three clocks are independent in operation. For scan shift the tester
drives all three clock pads from one 40 ns waveform.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own clock, so its clock must run while it is low.

==========  ========
Reset       Minimum
==========  ========
rst_core_n  400 ns
rst_adc_n   160 ns
rst_ring_n  400 ns
==========  ========

The resets may be released in any order. What each reset clears, and what
a reset of one domain alone does, is given in the interface description
(Resets).

Supplies
--------

The core is fed at six VDD and six VSS pads (1.2 V nominal, signed off at
1.08 V) and the pad ring at six IOVDD and six IOVSS pads (the pad views of
the slow corner are at 3.0 V). Static IR drop in the core is held to 1.6% at
the sustained full-correlation workload, which is 2% at 1.25 times that
power.

Revisions
---------

Revision 2 differs from revision 1 in metal alone. Its pads, pins, clocks,
timing budgets and register map are the same, and it adds one interrupt
source (interface, Revisions and Interrupt). Firmware tells the two apart
by the ID register:

========  ============  ===================================================
Revision  ID            Interrupt sources
========  ============  ===================================================
1         0xABAF0301    ready or aborted (IRQ_ENABLE bit 0)
2         0xABAF0302    ready or aborted (bit 0), BIST complete (bit 1)
========  ============  ===================================================

Revision 1 also reads IRQ_ENABLE bit 1 back as 0 after it is written as 1,
so a driver that writes it before reading the ID still sees which
revision answered.

Release 2.0 is a new mask set with revision 2's function and ID
(0xABAF0302), so firmware cannot tell it from release 1.1 and need not. The
two dies differ in power (Power and IR) and size (2,594 against 2,620 um),
with the same pads in the same order. Release 3.0 is revision 2 again on a
new mask set, with the same ID (Releases).

Start-up
--------

1. Hold all three resets low for at least their minimum lengths with the
   clocks running, then release them in any order.
2. Write GAIN_CONFIG if the defaults do not suit. The front end broadcasts
   all eight gain codes once the configuration has reached it.
3. Enable capture, load both replicas (240 frames to REPLICA_DATA from
   address 0), then enable the array.
4. Arm a search with WINDOW_START, WINDOW_LENGTH and THRESHOLD, wait for
   ``ring_irq`` and read the results.

Register ring
-------------

Configuration, results and BIST control are reached only through the ring.
A frame of 59 bits enters on ``ring_sdi`` while ``ring_sfr`` is high and
leaves on ``ring_sdo`` and ``ring_sfo`` six clk_ring periods later, with the
acknowledge bit set when the access was done. ``ring_sfr`` must be low for
at least one bit between frames. After ``rst_ring_n`` ends, a frame that was
already running is dropped, and the earliest frame that is accepted has its
bit 0 sampled at the third clk_ring edge after the release. The frame
format and the registers are in the interface description (Register ring,
Registers).

Timing
------

Port margins against the budgets above at the pins, with 5% on-chip
variation, from sign-off's timing of release 2.0 (run r21, which the
release run r22 rebuilt; ``runs/r22_timing.rst`` has every corner and both
modes). Setup is worst at the slow corner and hold at the fast one.

=================  ========  =================  =========  =========
Interface          Clock     Budget, max / min  Setup,     Hold,
                                                slow (ns)  fast (ns)
=================  ========  =================  =========  =========
ADC inputs         clk_adc   26 / 0 ns          10.741     0.179
ADC gain outputs   clk_adc   26 / 0 ns, 10 pF   6.467      2.023
ring inputs        clk_ring  45 / 0 ns          45.623     0.140
ring outputs       clk_ring  45 / 0 ns, 10 pF   44.814     2.161
scan inputs        shift     10 / 0 ns          26.639     0.142
scan outputs       shift     10 / 0 ns, 10 pF   21.958     2.124
=================  ========  =================  =========  =========

The ADC gain outputs use 45.2% of the 14 ns clk_adc output window at the
slow corner (6.333 ns at the pin, 53.8% with the 1.2 ns uncertainty), 27.8%
at typical and 19.2% at fast. In the functional mode the scan ports are
bounded by 10 ns of path delay only (margins 5.747 ns in, 4.399 ns out at
the slow corner). Release 1.x's margins were within 0.4 ns of these
(run r10). Release 3.0's margins, from the same tables of run r31
(``runs/r31_timing.rst``), are 10.988 and 0.161 ns on the ADC inputs,
6.543 and 2.021 ns on the gain outputs, 47.452 and 0.118 ns on the ring
inputs, 44.567 and 2.162 ns on the ring outputs, and in shift 26.647 and
0.142 ns on the scan inputs and 20.783 and 2.323 ns on the scan outputs
(setup at slow, hold at fast). Release 3.1's, from run r35
(``runs/r35_timing.rst``), are 11.005 and 0.165 ns on the ADC inputs, 6.296
and 1.998 ns on the gain outputs, 46.803 and 0.100 ns on the ring inputs,
44.328 and 2.319 ns on the ring outputs, and in shift 26.704 and 0.140 ns on
the scan inputs and 21.063 and 2.340 ns on the scan outputs. Release 3.2's,
from run r45 (``runs/r45_timing.rst``), are 11.089 and 0.148 ns on the ADC
inputs, 5.906 and 2.005 ns on the gain outputs, 46.267 and 0.100 ns on the
ring inputs, 44.601 and 2.139 ns on the ring outputs, and in shift 26.819
and 0.148 ns on the scan inputs and 21.592 and 2.212 ns on the scan
outputs. Release 3.3's, from run r51 (``runs/r51_timing.rst``), are 11.050
and 0.182 ns on the ADC inputs, 5.867 and 2.008 ns on the gain outputs,
46.690 and 0.123 ns on the ring inputs, 44.358 and 2.285 ns on the ring
outputs, and in shift 26.410 and 0.094 ns on the scan inputs and 21.083
and 2.301 ns on the scan outputs.

Clock insertion delay at the slow corner, over every clock sink of the final
database (``runs/r22_clocks.txt``), is 2.04 to 2.38 ns at the clk_core
registers (skew 0.342 ns; SRAM clock pins 2.00 to 2.14 ns, earlier than the
registers that read them), 1.10 to 1.29 ns on clk_adc and 1.06 to 1.26 ns on
clk_ring. Release 2.0's trees hold the RTL's 141 clock gates and 51
copies, each placed at the centre of its sinks, so gated and free branches
end at different depths, which the flow's hold repair covers.

Power and IR
------------

Release 2.0 draws 13.89 mW at the sustained full-correlation workload, of
which the core takes 13.51 mW and the pads 0.38 mW (run r21, slow corner,
sign-off's figures). Release 1.1 drew 26.18 mW, 26.06 mW in the core (run
r16). The dies differ in power alone: the same pins, clocks, timing budgets,
registers and ID. In release 2.0 the scan_out pads take 0.27 mW more than
before, because the chains now end on ring-node counters that toggle in
operation. Release 2.1 holds them low in function and draws 13.59 mW, of
which the pads take 0.074 mW (run r24). Release 3.0 holds them low too, and
it draws 13.50 mW, of which the core takes 13.43 mW and the pads
0.076 mW (run r31), against a core goal of 20.85 mW. Its static drop at
the workload is 0.219% on VDD and 0.187% on VSS. Release 3.1's figures are
taken over the sustained correlation alone, from the workload's first
completed pass to its last ADC frame: 17.01 mW, of which the core takes
16.99 mW and the pads 0.026 mW, with a static drop of 0.284% on VDD
(3.07 mV) and 0.244% on VSS (2.64 mV) (run r35). Release 3.2 draws 16.83
mW over the same window, of which the core takes 16.80 mW and the pads
0.026 mW, with a static drop of 0.273% on VDD (2.94 mV) and 0.237% on VSS
(2.56 mV) (run r45). Release 3.3 draws 17.09 mW over the same window, of
which the core takes 17.06 mW and the pads 0.026 mW, with a static drop of
0.270% on VDD (2.92 mV) and 0.224% on VSS (2.42 mV) (run r51).

The static drop at the workload power, fed only at the six VDD and six VSS
pads, is 0.221% on VDD (2.39 mV) and 0.19% on VSS (2.10 mV), against the
limit of 1.6% (release 1.1: 0.46% and 0.33%).

Scan shift at 25 MHz on all three clock pads opens every clock gate, so it
draws what the ungated design drew (``make ir-shift``, run r21, slow
corner):

=========================  ==========  ==============  ==============
Shift pattern              Core power  VDD drop        VSS drop
=========================  ==========  ==============  ==============
random, each chain's LFSR  18.2 mW     2.78 mV, 0.26%  2.50 mV, 0.23%
0101, every flop toggles   26.6 mW     3.91 mV, 0.36%  3.59 mV, 0.33%
=========================  ==========  ==============  ==============

Both are far below the 2% per rail. In shift the core now draws about twice
the workload power, since the gates that save power in operation are open.
What limits the drop is the total core current, since most of it lies
between the pads and the core (3.12 mV of the 3.91 mV on VDD is the
average). A tester must shift at 40 ns (25 MHz), the only frequency at
which shift timing is signed off, with ``test_mode``, ``scan_en`` and the
resets high. The output pads toggle into the board's 10 pF as well; that
current is in the pad ring, which was not analysed.

BIST
----

Every SRAM has its own BIST engine (March C-, solid and checkerboard
backgrounds), started over the register ring:

=============  ===========  ===============================================
Register       Node, index  Use
=============  ===========  ===============================================
BIST_START     5, 0         engine mask: bits 7:0 sample rings 0 to 7, bit 8
                            the replica, bit 9 result up, bit 10 result down
BIST_STATUS    5, 1         bit 31 busy while any engine runs, then done in
                            bits 10:0 and failed in bits 26:16 in the mask's
                            order. Each engine's done and failed bits hold
                            until that engine's next start.
=============  ===========  ===============================================

The write of BIST_START is acknowledged only while capture and the array are
disabled, the array is idle and no BIST runs. Each engine makes 5,120 reads
and 5,120 writes on its macro's BIST port, and all selected engines run
together, so a full BIST takes as long as one engine: 10,245 clk_core cycles
on each port in the netlist simulation, 89.1 us at 115 MHz. Polled over the
ring every 8.6 us, busy read clear 100.4 us after the BIST_START frame began.
BIST overwrites every memory, so the replicas must be loaded again
afterwards.

On revision 2, firmware need not poll. It writes IRQ_ENABLE with bit 1 set
(2, or 3 to keep the search interrupt), writes BIST_START and waits for
``ring_irq``, which rises at most three clk_ring periods after busy falls.
Since ``ring_irq`` also follows ready and aborted while bit 0 is set, the
handler reads BIST_STATUS (busy clear) or SEARCH_STATUS to find the source.
The level stays until the next BIST_START that starts an engine or
``rst_core_n``, so the handler clears IRQ_ENABLE bit 1 before it enables
capture and arms a search. On revision 1 the bit reads 0 and firmware
polls as above.

``make check-bist-netlist`` runs this on the final netlist at zero delay
with the kit's cell, pad and SRAM models. It starts all 11 engines, needs
every one done without failure, and in 11 more cases forces one data output
bit of one SRAM stuck and needs exactly that engine's failure bit. The
stuck bit is forced at the macro's output, so the cases prove each engine's
compare and its path to BIST_STATUS, not the march's coverage inside the
array.

Scan
----

``test_mode`` and ``scan_en`` must be tied low in operation. For shift both
are high, and the three clock pads take one 40 ns waveform (25 MHz). Every
flop is a scan flop (``sg13g2_sdfrbpq_1`` or ``_2``), and all but the 78
spare flops lie on four chains from ``scan_in[i]`` to ``scan_out[i]``.

=====  =====  =========  =====================================================
Chain  Flops  Lockups    Domains in order
=====  =====  =========  =====================================================
0      2058   3          clk_core, clk_adc, clk_core, clk_ring
1      2057   1          clk_core, clk_ring
2      2057   1          clk_core, clk_ring
3      2053   3          clk_core, clk_ring, clk_core, clk_ring
=====  =====  =========  =====================================================

Chain lengths and lockups are those of release 2.0 (run r21, 8,225 flops),
whose scan shift simulation on the final netlist passed every chain bit for
bit. The chains pass gated and free branches alike, since every clock gate
is open while ``scan_en`` is high. The record is
``build/flow/scan_chains.txt``, which the stitching stage writes. Where a
chain passes into another domain, an ``sg13g2_dllrq_1`` lockup latch, open while
the clock of the flop before it is low, holds that flop's value for half a
cycle. In test mode the reset synchronizers are bypassed, so the reset pins
reach the flops directly, and the SRAMs are held disabled. With ``scan_en``
low, each ``scan_out`` follows a flop that is reset, so it is known once the
resets end. In release 2.1 a spare multiplexer in front of each
``scan_out`` pad passes the chain only while ``test_mode`` is high, and
drives 0 otherwise. The multiplexer and its wires move the arrival at the
``scan_out`` pins in shift from 6.84 to 7.17 ns at the slow corner (required
28.8 ns), and the hold margin from 5.49 to 5.87 ns (runs r22 and r24).

In release 3.0 the scan stage places an AND gate beside the last flop of
each chain (``scan_out_gate_0`` to ``scan_out_gate_3``), with the chain end
and ``test_mode`` on its inputs, so each ``scan_out`` pad is 0 while
``test_mode`` is low and follows its chain in shift. The chains keep their
lengths (2058, 2057, 2057 and 2053 flops), and the gate and its wires put
the arrival at the ``scan_out`` pins in shift at 8.02 ns at the slow corner
(required 28.8 ns), with a hold margin of 5.99 ns (run r31). Release 3.1's
chains hold 2,060, 2,060, 2,059 and 2,055 flops, and the arrival at the
``scan_out`` pins in shift is 7.74 ns at the slow corner, with a hold margin
of 6.08 ns (run r35). Release 3.2's chains hold the same numbers of flops,
and the arrival is 7.21 ns at the slow corner, with a hold margin of 5.72
ns (run r45). Release 3.3's chains hold 2,060, 2,060, 2,060 and 2,056
flops (the lap flag and the sample strobe are new), and the arrival is 7.72
ns at the slow corner, with a hold margin of 5.99 ns (run r51).

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final
layout, and ``make handoff-check`` reads them back. Release 1.1's views
came from its own commit (run r14), and those of releases 2.0 and 2.1 come
from commit 3058f60 (runs r21 and r25). Release 2.0's views have the same
pins as release 1.1's, on a smaller LEF outline. Release 3.0's views have
the same pins again. Its ``func.sdc``, like release 2.1's, has no
``scan_out`` exceptions, so the check finds no ``scan_out`` path in that
mode. Release 3.1's views (run r34) have the same pins on a 2,597 um
outline, and read back within 9 ps at the slow corner and 1 ps at the
typical and fast ones. Release 3.2's views (run r43) have the same pins on
a 2,594 um outline and read back within the same 9 ps and 1 ps. Release
3.3's views (run r49) have the same pins on a 2,597 um outline and read
back within the same 9 ps and 1 ps.

======================  ====================================  ==================================
View                    File                                  Read back by make handoff-check
======================  ====================================  ==================================
GDS                     ``abaya_bf.gds``                      present only
DEF                     ``abaya_bf.def``                      die area
LEF abstract            ``abaya_bf.lef``                      size, pins, timed as the block
Liberty, three corners  ``abaya_bf_{slow,typ,fast}.lib``      pins, timed as the block
netlist                 ``abaya_bf.v``                        timed flat (slow, fast)
netlist, supply pins    ``abaya_bf.pg.v``                     timed flat (typical), supply ports
SPEF, three corners     ``abaya_bf_{slow,typ,fast}.spef``     timed flat
SDC by mode             ``func.sdc``, ``shift.sdc``           func timed, shift present only
======================  ====================================  ==================================

Each Liberty view is written in a session with only its corner loaded, from
``func`` constraints without the board's driving cell, which would otherwise
be counted into every arc. The SPEF of each corner is sign-off's extraction
of that corner, and the Liberty view of the corner is written with it. The
netlist with supply pins keeps the decap cells, which the plain netlist
leaves out, and both leave out the bond pads, pad fillers, corners and
fill.

For each corner the check runs two fresh sessions. The first times the flat
netlist with the cell, pad and SRAM views and the corner's SPEF. The second
reads the LEF abstract and the block's Liberty view as one instance in a
board wrapper, checks that the LEF's size equals the die in the DEF and that
its signal and supply pins and the Liberty pins equal the netlists' ports,
and times the board. Both read ``func.sdc`` and compare each port's worst
setup and hold slack.

A port agrees when the two slacks differ by at most 1% of the period of the
port's clock (0.4 ns on clk_adc, 1.0 ns on clk_ring) and lie on the same
side of zero. We take the period rather than the slack because a view's
error is an error in delay, which the board sees against a budget that is a
share of the period, while 1% of a slack near zero (0.140 ns of hold on the
ring inputs at the fast corner in run r21) would be 1 ps, below what the
views' tables resolve. On release 2.0's views (``make handoff`` on run
r21's layout, which the release run r22 rebuilt), the largest difference
was 9 ps at the slow corner and 1 ps at the typical and fast ones, as on
release 1.0's (run r10) and release 2.1's (run r25), so the tolerance is
far from binding. The check fails on a missing view, a port without a figure on
either side, or a difference beyond the tolerance, and ``make
handoff-check-bad`` shows it refuse a slow view with one output arc scaled
by 1.1.

Known limitations
-----------------

* The Liberty views hold the ``func`` mode only. Scan shift has no view and
  is timed only flat, by sign-off.
* In ``func`` the resets and scan ports are bounded only by
  ``set_max_delay -ignore_clock_latency``, which a Liberty cell cannot hold,
  so their view slacks differ from the flat ones by the clock latency inside
  the die (up to 1.95 ns at the slow corner in run r21's views). The check
  lists these ports and does not judge them. The views also leave out path
  exceptions with ``-through`` or ``-to``.
* Sign-off's extraction gives the 48 nets between the signal pads and their
  bond pads no parasitics, so the SPEF and the views count only the pads'
  Liberty capacitance there. The flow's own extraction of the pad and bond
  pad metal puts 1.62 pF on each of these nets, and slow views written from
  it gave 5.222 ns of setup slack on ``adc_gain[0]`` against sign-off's
  6.380 ns (run r04's layout). Neither was checked against the pad's
  layout.
* The slow and fast SPEF differ from the typical one only in their
  capacitance unit (1.12 and 0.88 pF), so wire resistance is the same at
  every corner.
* On the same activity, the layout tool's power analysis gives the flops
  about half the internal power that sign-off's does (19.6 against 26.2 mW
  in all on run r06's layout, where a hand count from the Liberty clock-pin
  energy agrees with the lower figure). The power and IR figures here and
  the grid's budget use sign-off's higher figure, and the shift figures the
  layout tool's, so the shift drop may be low by up to that ratio; it would
  still be under 0.6%.
* Release 2.0's netlist is simulated at zero delay only (sign-off's
  gate-level runs and the BIST run on the netlist). Release 2.1's final
  netlist also runs with SDF delays at the slow and fast corners, on the
  kit's timed cell and SRAM models: scan shift, BIST and the reset run at
  both corners, and the workload at the slow corner (verification notes,
  Timing-annotated netlist runs). The final netlists of releases 3.0 and
  3.1 run all four at both corners, the workload included. The SDF leaves out the fill's
  load, like sign-off's extraction, so the slow runs are about 0.3 ns
  optimistic at the worst path, and the fill-load bound stays the timing
  figure. The SDF carries no on-chip variation derate either.
* In release 2.0 the scan chains end on ring-node counters that toggle in
  operation, so the scan_out pads draw about 0.27 mW into the board's load
  while ``test_mode`` is low. Releases 2.1, 3.0 and 3.1 hold them low.
* The density fill's load on timing is a bound from the fill rules and the
  drawn density, counting floating fill as grounded, since sign-off's
  extraction reads no fill (specification, Metal fill).

Not checked
-----------

* The GDS and the shift constraints are only checked to be present by the
  read-back. The GDS is the flow's final GDS, which sign-off's DRC and LVS
  read, copied unchanged.
* The LEF abstract's pin shapes and obstructions are not compared with the
  GDS.
* Scan capture (``test_mode`` high, ``scan_en`` low) is not timed, and no
  test patterns beyond the shift simulation through every chain exist.
