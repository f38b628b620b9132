r25: timing-annotated runs, hand-off views and release 2.0's timing with split constraints
==========================================================================================

Run r25 took the layout of run r24 (release 2.1's first ECO layout, which
the release run r26 rebuilt byte for byte) through ``make rel21-timed``,
``make rel21-checks-bad``, ``make rel21-handoff`` and ``make
rel21-handoff-check``, and timed release 2.0 once more with the split
constraints.

Timing-annotated runs
---------------------

The first runs were made on release 2.0's netlist and run r22's extraction
while the runs were written. At the slow corner every BIST case left 84
setup violations and the reset run 24, all within 0.3 ns of the first
clk_core edge that met the first reset at the flops, when every D input
turned from X to known. Our own benches now hold the clocks until the
resets have reached every flop (verification notes, design review E6). On
release 2.1 (wall times on a loaded machine, one thread a simulation, six
BIST cases side by side):

===================  ======  =========  ==========  ======================  ====  =======
Run                  Corner  Wall       Violations  Exempt                  Left  Verdict
===================  ======  =========  ==========  ======================  ====  =======
scan shift           slow    49 s       0           0                       0     PASS
scan shift           fast    50 s       0           0                       0     PASS
BIST, 12 cases       slow    42 s       12          12 synchronizer         0     PASS
BIST, 12 cases       fast    36 s       12          12 synchronizer         0     PASS
reset run            slow    2 s        0           0                       0     PASS
reset run            fast    2 s        0           0                       0     PASS
workload             slow    1,138 s    434         213 synchronizer,       220   FAIL
                                                    1 gate in reset
===================  ======  =========  ==========  ======================  ====  =======

The SDF of each corner held 150,613 checks, and every entry was applied in
every run. One BIST case took under 20 s. The workload run fails on three
counts, all listed: the locked bench's pin check wants zero delay (15
errors such as ``adc_gain pins changed 6.033 ns after the clk_adc edge``),
84 setup checks at the first reset, which the locked bench asserts with
the clocks running, and 136 setup checks of the peak unit's
``time_down[*]`` (129) and ``declared_down`` (7), which load a value that
ring node command bits select in every cycle. After the first reset, the
exempt violations were 202 at the FIFO's write pointer synchronizers and 11
at the ring ports' request synchronizers.

Bad inputs
----------

Every check refused its bad input (1 min 51 s)::

    move_one_cell: refused as expected: BASE LAYERS FAIL instances: cell abaya_bf places sg13g2_inv_1 r0 377.28,461.16 in the reference only
    sram_output_late: refused as expected: BIST ERROR good: u_ring_3 failed on a good memory (BIST_STATUS 000807ff)
    scan_link_short: refused as expected: TIMED VIOLATION scan_shift 11780.866 ns setup u_core.u_register_ring.gen_node[2].u_port.rdata[4]$_DFF_P_ (sg13g2_sdfrbpq_1)
    instance_missing: refused as expected: TIMED ERROR reset_x: 22 SDF entries not applied
    mux_select_tied: refused as expected: RESET ERROR at 1173.9 ns: scan_out is 1000, not 0000 in functional mode
    scan_out_toggles: refused as expected: RESET ERROR at 1173.9 ns: scan_out is 1000, not 0000 in functional mode

Hand-off views
--------------

``runs/r25_handoff.txt`` holds the read-back. Every judged port agrees
within 9 ps at the slow corner and 1 ps at the typical and fast ones, as
for release 2.0. Release 2.1's ``func.sdc`` has no ``scan_out`` exception,
so the check finds no ``scan_out`` path in that mode.

Release 2.0 with the split constraints
--------------------------------------

``signoff run signoff/abaya_bf.toml --only slack,exceptions,sdc,constrained``
on release 2.0's layout read every slack figure of run r22 to the last
digit: setup +0.593016 ns and hold +0.069315 ns, 37,111 timed endpoints,
18 exceptions and 1,870 excepted endpoints, in both modes at all three
corners.
