Integration notes
=================

Abaya-BF is a complete die: the pad ring, seal ring and fill are part of the
block, and nothing but the board sits around it. These notes are for the
board and package designers and for whoever builds the die into a product.

Board
-----

* The ADC's data-valid time and the board clock skew leave a narrow window.
  The chip's ADC inputs are budgeted at an input delay of 26 ns of the
  40 ns clk_adc period, and its ``adc_gain_*`` outputs at an output delay of
  26 ns, both against the clk_adc pad, with up to 10 pF of board load on
  every output.
* The register ring pins are budgeted at 45 ns of the 100 ns clk_ring period
  in both directions, with up to 10 pF on the outputs.
* The three clocks are independent in operation. For scan shift the tester
  drives all three clock pads from one 40 ns waveform.
* Output pads are ``sg13g2_IOPadOut16mA``. Their Liberty limit of load
  capacitance is below 10 pF, but their timing tables reach it, and the
  outputs are timed at 10 pF.

Supplies
--------

The core is fed at six VDD and six VSS pads (1.2 V nominal, signed off at
1.08 V) and the pad ring at six IOVDD and six IOVSS pads. Static IR drop in
the core is held to 1.6% at the sustained full-correlation workload, which
is 2% at 1.25 times that power.

Start-up
--------

1. Hold all three resets low for at least their minimum lengths (400 ns for
   ``rst_core_n`` and ``rst_ring_n``, 160 ns for ``rst_adc_n``) with the clocks
   running, then release them in any order.
2. Write GAIN_CONFIG if the defaults do not suit. The front end broadcasts
   all eight gain codes once the configuration has reached it.
3. Enable capture, load both replicas (240 frames to REPLICA_DATA from
   address 0), then enable the array.
4. Arm a search with WINDOW_START, WINDOW_LENGTH and THRESHOLD, wait for
   ``ring_irq`` and read the results.

BIST runs only with capture and the array disabled, and it overwrites every
memory, so the replicas must be loaded again afterwards.

Test
----

``test_mode`` and ``scan_en`` must be tied low in operation. Four scan chains
run from ``scan_in[i]`` to ``scan_out[i]``. With ``scan_en`` low, each
``scan_out`` follows a flop that is reset, so it is known once the resets
end. In test mode the reset
synchronizers are bypassed and the SRAMs are held disabled.
