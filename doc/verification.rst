Verification notes
==================

The design is verified at its pins. The self-checking testbench
(``tb/abaya_bf_tb.sv``) drives the ADC port and the register ring as the
interface describes them and compares what comes back with the reference
model (``model/abaya_model.py``), whose expected results are generated into
``tests/cases/``. The sign-off command runs the same bench on the RTL, on the
synthesized and final netlists from random start states, for coverage and
against its mutants. The project's own four-state reset run and scan shift
run cover what the bench cannot see.

Bench runs
----------

===========  ==============================================================
Run          What it checks
===========  ==============================================================
workload     the full workload case: samples, correlator results lag by
             lag, peaks, delays and phases against the model, and
             PASS_CYCLES against 3,840 / LANES; then the throughput, as the
             pass period with a backlog (below)
peak         a peak that a window close and a late maximum meet (late_peak
             case), and the phase arithmetic at other integer lags; then,
             after a core reset, on an impulse stream: an array enabled
             under an armed window (aborted), a maximum replaced in the
             cycle in which the interpolator takes up the old candidate
             (every peak, level, arrival and time scale against the rule),
             and a held maximum with a skip after the window (aborted)
ring         the registers of nodes 0 to 5, requests that meet, and the
             frame bit by bit
bist         every SRAM's BIST by mask, the array refused until the
             replica is loaded again, and an armed search aborted by the
             end of a run, with ``ring_irq``
gain         the automatic gain loop and manual codes (gain and gain_manual
             cases), and the clk_adc edge at which a GAIN_CONFIG write is
             loaded, against its transfer and against its broadcast
resets       each reset alone and together at its minimum length, in every
             ring cycle of a write, and in every clk_core cycle of a sample's
             and a configuration's transfer between clk_adc and clk_core,
             and the start of the gain broadcast after a reset released at
             every 1 ns step of a clk_adc period
restart      a stream restart in mid-search, backlogs and the aborted flag,
             words sent while capture is disabled, channel 0 words that
             break the stream, and a resync word after a FIFO overflow
             (clk_core is stopped for 0.8 us to cause it), and lag skips
             by an array enable and by backlog bursts: wholly before the
             window (the search stays armed, then ends ready), half a lap
             before a window of 32,767 lags (stays armed) and over it
             (aborted)
===========  ==============================================================

The bench of revision 2 is the source from release 2.0 on. It expects ID
0xABAF0302 and IRQ_ENABLE bit 1 in the runs above and adds one run:

===========  ==============================================================
Run          What it checks
===========  ==============================================================
irq          the ID, IRQ_ENABLE reset value and all four bit patterns,
             ``ring_irq`` for ready and aborted with bit 0 set and clear,
             for the end of a BIST run with bit 1 set (exactly in the clk_ring
             edge window of the interface) and never with it clear, a
             stored completion shown when bit 1 is set again, a refused
             start and starts of no engine that leave it, an accepted start
             and ``rst_core_n`` that drop it (exactly in their windows), and
             each reset alone in the middle of a run
===========  ==============================================================

Every change of ``ring_irq`` in the irq run must come right after a clk_ring
edge. The windows are worked out from the logged clock edges after each
event, so both ends are exact. On release 1.0's RTL the run fails with 19
errors, the first being the ID.

Two more runs are part of ``make bench`` on the RTL but not of sign-off's
list, because their streams of about 2.1 and 2.2 million ADC words take 88
and 93 ms of simulated time. They take about 130 s and 145 s on the RTL and
would take over an hour each at gate level:

===========  ==============================================================
Run          What it checks
===========  ==============================================================
lap          a search whose window spans the lap of the 16-bit lag, with the
             array enabled at sample 65,466 after ``rst_core_n``, so that
             its first pass skips lags 1 to 65,466 ahead of the window
             (65,476, 90 lags). The search stays armed until the window
             closes after lag 29, and impulse peaks at lags 65,533 to 4
             give every peak, level, arrival and time scale against the
             rule.
lap_passed   a window that goes by with the array off. The search is armed
             at sample 39,455 under the window 41,455 (1,329 lags), and the
             array is enabled at sample 4,571 of the next lap, so its first
             pass skips 65,536 + 4,571 lags after lag 1 and the window lies
             27,325 to 28,653 lags before that pass. The first pass must
             abort the search (SEARCH_STATUS 0x00000004, ``ring_irq`` high,
             no result valid).
===========  ==============================================================

The reset sweeps start from random stream states (a fixed seed, so that a
failing state comes back). Random flop contents at power-up are left to the
sign-off command's gate-level runs, which start from three random states and
from all ones.

Throughput and the power window
-------------------------------

The workload run gives sign-off's power window as two figures: it prints
``power_from_ns`` at the first read that shows a completed pass and
``power_to_ns`` after the case's last ADC frame, so that the window holds
the sustained correlation alone.

After the window the run measures the throughput from the pins and
registers. It resets the core, which sets the sample index to 0, replays
the case's frames with the array off up to sample 449, enables the array
and then feeds one frame in 69 clk_adc cycles, 0.8% above the array's
capacity at three lanes, so that every pass starts with a backlog of LANES
to 16 samples and passes follow each other. Each ARRAY_STATUS read starts
at a known clk_ring edge, and the core samples the pass count at a fixed
unknown offset from it, within one clk_core period. A count seen to change
between two reads bounds the end of a pass, and every pair of passes bounds
the pass period; each read is timed for the middle of the window still
open. The run stops once the bounds hold one whole number of cycles over at
least 16 passes and fails when no whole number fits or the bounds are still
wider after 45 passes. ``sample_cycles`` is that period divided by LANES,
rounded up. The run also checks that no lag was skipped (PASS_LAG against
the passes counted) and compares results of chained passes (channels 0 and
7, both sweeps, and channels 3 and 4 two passes earlier) with the model.

The measurement sees any cycle added to a pass: release 3.0's RTL gives
3,852 cycles (1,284 per sample, an error), and a copy of the present RTL
with three cycles added to every chained pass gives 3,843 (1,281, an error),
while PASS_CYCLES reads 3,840 in both. It assumes that every pass has the
same length: a single pass 12 cycles longer among about 25 can still fit
3,840 at some phases.

Surviving mutants
-----------------

Run r04 caught 28 of 30 mutants of all kinds and 16 of 20 control mutants.
Each survivor was worked through against the RTL and tried in scratch runs
that compared every output pin with the unmutated design, in the seven bench
runs and in targeted cases. None changed a pin under any input that the
specification allowed then, so no bench check could catch it.

Mutant 21 (the front end's configuration clock gate always open) loads a
new configuration two clk_adc edges early. Since the interface states the
load edge (ADC port, Broadcast timing), the gain run catches it. Run r08, on
the RTL with the lag-skip abort, caught 29 of 30 and 16 of 20, and the
release run r10 gave the same with the same five survivors, which are
unchanged below.

=======  ==================================  ==========================================
Mutant   Change                              Why no pin changes
=======  ==================================  ==========================================
16       FIFO ``wr_gray`` not reset          The register still loads the Gray code of
                                             the cleared write pointer at every clk_adc
                                             edge, so any reset of one clk_adc period
                                             clears it, and the read side is held clear
                                             from the same pin for longer. Only pulses
                                             far below the 160 ns minimum showed it.
91       ``element_q`` reload condition      The extra reloads bring the same element
         inverted                            values back before they are read, because
                                             peak entries stay frozen while the phase
                                             unit runs. PHASE and DELAY are unchanged.
101      BIST ``done`` cleared whenever the  The engine's clock runs while idle only
         idle engine is clocked              when start is high or in reset, when done
                                             is cleared anyway. BIST_STATUS is
                                             unchanged.
102      Result BIST clock enabled whenever  The idle engine is clocked but changes no
         out of reset                        state without start. Only power changes.
106      Replica SRAM read in every cycle    The extra reads are of addresses that the
                                             lanes or a REPLICA_DATA read do not use in
                                             those cycles. Only power changes.
=======  ==================================  ==========================================

Release 2.0 moved the enables of many banks into clock gates, and the
locked bench had to catch mutants of that logic unchanged. Each gate's
enable is exactly its bank's old load condition and the hold multiplexer is
gone, so an enable stuck high loads the bank in every cycle and one stuck low
never loads it. Run r18 ran before the first layout and run r20 on the
release 2.0 RTL, alongside its layout. Run r20 caught 29 of 30 mutants of all kinds and 17 of 20 control mutants, with one
more proved equivalent (bars 26 and 14), and reached 99.83% of lines and
99.16% of branches. The release run r22 gave the same figures. Mutants 91 and 102 of the table above are caught or
proved in this draw. The survivors:

=======  ==================================  ==========================================
Mutant   Change                              Why no pin changes
=======  ==================================  ==========================================
16       FIFO ``wr_gray`` not reset          As above.
100      A BIST engine leaves IDLE as if     The engine's gate opens while idle only
         start were high                     when start is high or in reset, and reset
                                             takes the reset branch, so the IDLE branch
                                             never runs with start low.
101      BIST gate's ``~rst_n`` term         As mutant 101 above: the engine clocked
         inverted                            while idle out of reset changes no state.
106      Replica SRAM read in every cycle    As above.
=======  ==================================  ==========================================

No bench run can catch these four, since none changes a pin under inputs
that the specification allows. Mutant 16 needs a reset pulse far below the
minimum. The other three change only when an idle engine or the replica
is clocked or read, which is power.

Release 3.1's release run r35 drew from its own RTL and caught 29 of 30
mutants of all kinds and 17 of 20 control mutants, with one more proved
equivalent; the survivors are these four again. The bench reached 99.83% of
the lines and 99.18% of the branches.

Release 3.2's release run r45 gave the same figures on its own RTL: 29 of
30 and 17 of 20 caught, one more proved equivalent, the same four
survivors, and 99.83% of lines and 99.18% of branches. No mutant of that
draw lies in the new skip terms.

Release 3.3's release run r51 caught the same 29 of 30 and 17 of 20, with
one more proved equivalent and the same four survivors. No mutant of that
draw lies in the lap flag. The bench reached 99.66% of the lines and 99.02%
of the branches, below release 2.0's 99.8% and 99.2%. The lines and the
branch that set the lap flag (``peak_unit.v``, lines 363 and 364) are new,
and only a lap of the sample index reaches them. The lap and lap_passed
runs do that on the RTL, but sign-off's coverage runs only the eight listed
runs, so the figure counts them as missed. The other uncovered lines and
branches are those of release 3.2.

Equivalence with release 3.2
----------------------------

``make equivalence-rtl`` proves the RTL equal to release 3.2's (commit
3b613ff), the last RTL signed off, register by register and with each clock
gate taken as the enable of its registers. It pairs 867 registers, with
two added and none removed. The lists in ``tests/cases/equivalence`` give
the added registers, the peak unit's ``lapped`` and the capture unit's
``sample_strobe`` (which release 3.2 read nowhere, so synthesis of its RTL
left none), and one next state that changes on purpose, the peak unit's
``lag_break`` (the skip check). The checker then has to find exactly that point different and every
other one equal, with none left undecided. A register without a partner is
cut into an input that both sides share, so a next state that reads an
added register is either equal for every value of it or must be listed.
The proof assumes the following:

* ``scan_en`` is held low. With it high, every gate is open and a bank
  without its hold multiplexer loads in every cycle, which is scan shift.
* The SRAMs are abstract models whose array is compared at its pins and
  whose output changes only on an edge that reads, as the PDK's model does.
  Release 3.2's SRAM wrappers are the present ones.
* A new gate in front of a bank with an asynchronous reset also opens while
  that reset is low, so that a simulation that starts in reset loads the
  reset value. The checker counts that term as a difference, because it
  compares the data pin even while the clear holds the register. The proof
  drops the term, and the script refuses a gate whose registers are not all
  cleared by that same reset.
* Glitches and crossings are not checked, because three clocks are named.
* Each next state is compared one step at a time; the new behaviour over
  time is the bench's to check. With listed changes the checker reports a
  difference and the script judges its points against the lists, so the
  equality of the rest rests on the checker's comparison without its
  certificate, which only a run with no change gives.

``make equivalence-rtl-bad`` ties the enable of the peak value gate high and
must fail on the peak value bank, a difference that is not listed; the
check also fails when a changed register is taken off its list. The
reference comes from the repository's history, so a shallow checkout cannot
run the proof.

The capture unit's banks and the ring nodes' command and data registers
were gated in a first version as well. The checker could not pair the gated
registers with revision 2's (no answer, and two ring nodes' request flops
matched across nodes), so those banks keep their hold multiplexers. They
would save about 0.5 mW at the workload.

Points settled during verification
----------------------------------

The reset sweeps found cases where the documents did not say what must
happen. Five were settled in the specification (Stream restart) and the
interface (ADC port) as the design behaves, and the bench checks them:

* words read while capture is disabled are dropped,
* a channel 0 word that breaks the stream starts the next one,
* a loss while capture already waits for a frame start does not count again,
* a transfer that turns manual mode off keeps every code,
* the clk_adc edges from a reset or a GAIN_CONFIG write to the configuration
  load and to the first broadcast code (interface, Broadcast timing).

The gain and resets runs check both ends of each bound of the last point, and
the resets run fails unless it has seen the first code leave both after edge
7 and after edge 9 of a transfer.

Working through the peak unit showed one more weakness. A waiting candidate
could read results that were already overwritten when the lag sequence
skipped more than about 31 lags, which an array enable after new samples or
a backlog skip can cause. The peak unit aborts the search on a skip while it
holds a maximum or over its window (specification, Search), and the restart
and peak runs check both causes and both sides of the rule.

Release 3.1 mends four faults of the peak unit that release 3.0's bench did
not reach: a maximum replaced in the cycle in which the interpolator takes
up the old candidate was interpolated around its new lag with lag n + 1
unwritten; a skip wholly before the window aborted; the first pass after an
arm was never compared with the correlator's last lag, so a window that the
array never computed went unnoticed; and the end of a BIST run dropped an
armed search with neither ready nor aborted. Each has a bench test that
fails on release 3.0's RTL (replaced_candidate, skip_before_window and the
backlog burst before the window, late_enable and the array enable after a
long disable, bist_with_search_armed) and passes on the present RTL, also
on copies of it built with 4, 5 and 6 lanes. The expected lag after a core
reset (1, not 0) and the term for a channel whose window has closed are not
told apart by any test, and the end of a BIST run is checked to clear a
search that is not armed through the status bits only.

The skip check counts a pass's skipped lags back from its first lag without
wrapping, so a window that lies wholly ahead of the pass loses nothing, and a
lag of an earlier lap never stands for a lag of the window. Two tests fail on
release 3.1's RTL, which compared the lag after the last result written with
the window modulo 2^16, and pass on the present RTL. In the restart run the
array is off for six samples and the window of 32,767 lags starts 32,768
lags after the first lag of the next pass, so the lag after the last result
lies inside the window modulo 2^16. The lap run is the case of a window
across the lap after a core reset. On release 3.1's RTL both read aborted
right after the first pass that skips. The lap_passed run is the case of a
window that went by while the array was off, a lap before the pass that
skips it. Counted modulo 2^16 that skip holds only 4,571 lags, all after the
window, and on release 3.2's RTL the first pass closes every window with no
peak (SEARCH_STATUS 0xFFFF0002, PEAK_TIME 0xC0000000) instead of aborting.
With the lap flag it reads aborted. The flag stands on two facts of the
correlator: a pass's lags never run ahead of the sample index, and the
index moves one sample at a time. So the index reaches the last result's
lag again only a lap later, and any pass that starts after that has
skipped at least 65,536 less about 20 lags, more than the 32,767 that
count. A pass that skips 65,536 lags or more always starts after it. The
lap_passed run checks one placement. No test has a window ahead of a pass
that comes after a lap, a skip of two laps or more, or earlier passes
before the array goes off.

Timing-annotated netlist runs
-----------------------------

The netlist runs above are zero delay. The timed runs repeat them on the
final netlist with the PDK's own cell and SRAM models, their specify blocks
and timing checks on, negative limits acting, and delays annotated from an
SDF of one corner. ``make sdf`` writes that SDF with the layout tool from
the final netlist, the corner's Liberty (cells, pads and the PDK's SRAM
views), the func constraints with propagated clocks and sign-off's
extraction of the corner: maximum delays at the slow corner and minimum
delays at the fast one. The SRAMs are timed at their pins, with the clock to
``A_DOUT`` of the macro's Liberty. The extraction holds no density fill, so
the slow SDF is about 0.3 ns optimistic at the worst path, and the
fill-load timing check stays the timing figure of the layout.

======================  ================================================  ==========
Target                  Run                                               Corners
======================  ================================================  ==========
timed-scan-CORNER       scan shift through all four chains at 40 ns,      slow, fast
                        ``test_mode`` high
timed-bist-CORNER       the twelve BIST cases with ``ring_irq``           slow, fast
timed-reset-CORNER      the four-state reset run with one ring frame      slow, fast
timed-workload-CORNER   the locked bench's workload run at 8.695 ns       slow, fast
======================  ================================================  ==========

Every bench starts its clocks at time 0 and asserts the resets on a design
that starts unknown, as on silicon. ``make timed-runs`` runs all eight and
prints their summaries. A run fails when its own check fails, when an SDF
entry is not applied or a model path keeps its default delay, and when a
timing check is violated outside the groups below. Each run writes its
violation reports and a summary (``summary.txt``) with the corner, wall
time, checks annotated and violated, the exempt count of each group and the
violations left, each named with the reset windows that it fell in. A
simulation that has not ended after an hour counts as hung, and the run
fails.

In timed runs the workload bench is given ``+gain_window_ns``, the clk_adc
period less the output budget of ``adc_gain`` in the specification's limits
(40 - 26 = 14 ns). A change of a gain pin later than that after the clk_adc
rising edge is an error. Zero-delay runs keep the check that the pins change
in the time step of the edge.

Exempt groups
~~~~~~~~~~~~~

Some checks fire by design (design review, R1, R2 and T2). The groups are
built from lists that the project keeps: ``tb/timed_exemptions.toml`` names
the crossing table, each reset with its clock pad and release flop, and the
scan pin of group 3, whose flops come from the chain record. Each group is
counted apart in every run.

=====  ==================  ========================================  ==============  ===============================
Group  Name                Cells                                     Checks          When
=====  ==================  ========================================  ==============  ===============================
1      synchronizer        the first flop of another domain behind   setup, hold     functional runs
                           each ``synchroniser`` source of the
                           crossing table
1      reset_synchronizer  the ``to`` flops of the ``reset``         setup, hold,    functional runs
                           crossings                                 recovery,
                                                                     removal
2      reset_window        the flops, lockup latches and clock       setup, hold     from the fall of the reset pin
                           gates whose clock comes from the reset's                  until the release flop of its
                           own pad (clk_core for ``rst_core_n``,                     synchronizer
                           clk_adc for ``rst_adc_n``, clk_ring for                   (``u_core_release.stage2`` and
                           ``rst_ring_n``)                                           so on) rises
3      scan_after_lockup   the flop behind each lockup latch of the  setup, hold of  functional runs
                           chain record                              SCD
=====  ==================  ========================================  ==============  ===============================

Groups 1 and 3 apply to functional runs only, since in shift the three
pads take one clock and the scan input is the data path.

The domain of a cell is found by tracing its clock pin back through the
tree's buffers, inverters and clock gates to a clock pad, so a gated clock
belongs to its master. In test mode the reset pins reach the flops directly,
and a window closes with its pin.

A module bound into the bench holds the notifier of every cell of groups 1
and 3 at 0, so that their violations are reported and counted but make no
X, as a metastable first stage resolves on silicon and a scan input is not
selected in function. In group 2 the notifier acts. A flop that the reset
clears is held by it, and one that the reset does not clear keeps the X
until it loads again, so the bench's own checks after the reset fail on a
register that keeps it. Flops of the other domains keep every check inside
the window, and recovery and removal at the release stay checked for every
cell but the reset synchronizers. A width check is never exempt.

The simulator's report names the instance, the kind of check and its limit,
but not the pin. The SDF gives D and SCD limits of their own, so group 3
takes a violation only when its limit equals an SCD limit of that flop and
no D limit. The SDF's limits have a tenth of a picosecond and the report's
whole picoseconds, which the simulator rounds its own way, so each SDF
limit stands for the whole picoseconds on both sides of it (0.3945 ns for
394 and 395 ps). A run prints a note for a flop whose SCD and D limits are equal,
and a violation with that limit then fails the run.

Bench checks for release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock gates whose enable holds the reset term open while the reset is
asserted and close at the release edge (design review, T1). A gate that
closed one edge late would load the ring node's data register, which no
reset clears. Every run of the locked bench therefore reads every reset
value (``check_reset_values``) as its first accesses after power-up. It then
writes ones to SCRATCH, WINDOW_START, WINDOW_LENGTH, THRESHOLD, DELAY_SCALE
and PHASE_PER_LAG, ends with a refused read of the BIST node whose data
field is all ones, so that the data register of every node holds ones,
pulses ``rst_core_n`` alone for its minimum length and reads every reset
value again. The check after a core reset in mid-traffic also reads
WINDOW_LENGTH, THRESHOLD and PHASE_PER_LAG. The other core resets of the
resets, gain and irq runs keep their own first accesses, such as a write in
the first cycle after the release, and are not each followed by a full
read. On the RTL with the registered reset term of the first draft, every
run fails at the first read of WINDOW_LENGTH, and the second read finds ones
in all six banks.

Results on release 3.1
~~~~~~~~~~~~~~~~~~~~~~

On release 3.1's RTL and final netlist (release run r35) no destination
differs from the reference in any of the eight runs, and every destination
was seen with its qualifier low. The check traces 138 destinations:
release 3.0's but the peak unit's ``seen``, which is gone, and
``lag_break``, which now follows the result stream and the window
registers alone. ``runs/r35_crossing_destinations.txt`` holds the table.
The whole target took 576 s.

Results on release 3.0
~~~~~~~~~~~~~~~~~~~~~~

The release run r31 ran ``make timed-runs`` on the final netlist and
chain record of release 3.0, with SDF written from that run's extraction.
The runs go four at a time, the two workload runs first, which take about
16 minutes each with one thread. All eight passed. The SDF holds 150,893
checks, and every entry was applied in every run. The group columns give
exempt violations.

===================  ======  ======  ==========  =======  =======  =======  ====  =======
Run                  Corner  Wall    Violations  Group 1  Group 2  Group 3  Left  Verdict
===================  ======  ======  ==========  =======  =======  =======  ====  =======
scan shift           slow    41 s    0           0        0        0        0     PASS
scan shift           fast    43 s    0           0        0        0        0     PASS
BIST, 12 cases       slow    41 s    792         0        756      36       0     PASS
BIST, 12 cases       fast    33 s    12          0        0        12       0     PASS
reset run            slow    2 s     15          1        14       0        0     PASS
reset run            fast    2 s     0           0        0        0        0     PASS
workload             slow    985 s   285         217      68       0        0     PASS
workload             fast    968 s   73          73       0        0        0     PASS
===================  ======  ======  ==========  =======  =======  =======  ====  =======

Every group 2 violation fell in a ``rst_core_n`` window. In the BIST cases
and the reset run they are the first reset's X-to-known edges at the first
clk_core edges, and in the workload run 63 of them are that edge and 5 are
the bench's second core reset, on the peak unit's banks that hold ones. The
group 3 violations are the scan inputs of ``gen_node[3].u_node.bit_index[2]``
(slow) and ``bit_index[0]`` (fast), the last flops of chains 0 and 2, each
told from D by its limit. At the fast corner the SCD and D hold limits of
``u_adc_frontend.pad_ovr`` are both 99 ps, so a hold violation there would
fail the run. The workload's own figure, ``FIGURE sample_cycles 1280``,
equals the zero-delay run's.

Release 2.1's workload run failed on three counts (``adc_gain`` pins 6 ns
after the edge, the first reset's edges, and 136 setup checks of the peak
unit's ``time_down`` and ``declared_down``). With the checks above and
release 2.1's netlist it still fails on 159 setup checks of those two
registers alone, which release 3.0 loads in the request cycle only.

Bad inputs
~~~~~~~~~~

Each check refuses its bad input (``make timed-runs-bad``, run r35):

==============================  ===================================================  ==========================================
Target                          Bad input                                            Refused with
==============================  ===================================================  ==========================================
``timed-bist-bad``              slow SDF with u_ring_3's clock-to-output at 10 ns    ``u_ring_3 failed on a good memory``
``timed-scan-bad``              fast SDF with one scan link at zero delay, and the   a setup violation at the capturing flop
                                capturing flop's clock wire set so that the bit      (``u_adc_frontend.adc_gain[1]`` on
                                changes inside its scan-input window                 release 3.1)
``timed-missing-bad``           SDF with one spare flop renamed                      ``22 SDF entries not applied``
``timed-reset-window-bad``      slow SDF with an 8 ns setup limit on the D input     a setup violation at ``config_req``
                                of the core's ``config_req`` flop, which changes     inside the ``rst_ring_n`` window
                                after the core reset ends and before the ring
                                reset ends
``check-reset-x-scan-out-bad``  the final netlist with the test_mode input of the    ``scan_out is 0100, not 0000``
                                four ``scan_out_gate`` cells tied high
==============================  ===================================================  ==========================================

Notes
~~~~~

* The SRAM models time ``A_DOUT`` from both clock pins, and the Liberty has
  the ``A_CLK`` arc only. The wrappers drive both pins from one clock, so
  the SDF carries each ``A_CLK`` arc for ``A_BIST_CLK`` as well. BIST reads
  were otherwise timed at the model's own 1 ns.
* The SRAM models take no notice of their notifier, so a violation at an
  SRAM pin fails the run but makes no X.
* The PDK's hold limits at the fast corner are negative. A bit that races
  through a scan link then reaches the next flop before its clock edge, and
  the simulator reports the violation as a setup one, or none at all when
  the bit arrives before the setup window opens. The scan check's bit
  comparison catches the second case.
* The failing self-test of a scan link at the fast corner
  (``scripts/scan_link_case.py``) takes the first link in the SDF whose two
  flops share a clock buffer. It sets the launching flop's clock-to-output
  paths and the link's wire to 0, its clock wire to 100 ps, and the
  capturing flop's clock wire to 100 ps plus the middle of the window that
  the capturing flop's scan-input setup and hold limits leave, because the
  kit's hold limit there is negative and a bit that merely races arrives
  after the window. The bad input is therefore stronger than a short delay
  alone. A case that named one link by hand stopped failing when release
  3.1's chain order changed.
* The SDF has no on-chip variation derate, and the simulator reports a few
  pairs of negative setup and hold limits as infeasible, which were not
  looked into.

Crossing stability
------------------

Sign-off's crossings check judges how each crossing is built, not whether
its destinations hold still. ``make check-crossing-stability`` checks that
each destination of a qualified crossing holds its value (register), is not
written (SRAM input) or stays closed (clock gate enable) while its
synchronized qualifier is low. The source is made unknown for the
destination's clock while the qualifier is low, and the destinations must
not take the unknown.

* The check traces the final netlist forward from every source flop of a
  qualified entry in the crossing table, through combinational cells, to the
  first registers, SRAM pins and clock gate enables of the destination
  clock. On release 3.0 that gives 140 destinations with 876 bits. On
  release 2.1's netlist it finds the 138 destinations of sign-off's
  crossing report on release 2.0, bit for bit. Release 3.0 adds two clones
  of clock gates.
* Each source net gets a second net for its destination side, driven by
  ``qualifier ? source : 1'bx``. A combinational cell that reaches both clocks
  is copied (36 cells), so that the source side keeps the real value. Scan
  inputs stay on the real net, because ``scan_en`` is low in these runs.
* A second copy of the design (the reference) is bound into the bench and
  sees the same pins without the unknown source. Each destination is sampled
  in the middle of every cycle of its clock, when a register has settled and
  a gate enable or SRAM input already stands for the next edge. A bit that
  the reference knows and the design does not, or that differs from the
  reference, fails the run with the destination's name. Comparing with the
  reference keeps out unknowns that the design has anyway, such as the
  answer to a read of a result SRAM that was never written.
* The RTL runs force the same unknown at the destination side's view of each
  source: the port's register bus (``reg_write``, ``reg_addr``,
  ``reg_wdata``), the node's ``ok`` and ``rdata`` inputs, the FIFO's read
  data and the front end's configuration input. They watch the same
  destinations by their RTL names, with clones of a clock gate merged (134
  destinations).
* All eight runs of the locked bench are used, on the RTL and on the final
  netlist at zero delay with the cell models' specify blocks off. Each run
  must also end with ``BENCH PASS``.

=============  ==========================  ===========  ==================================================
Crossing       Source flops                Destination  Qualifier
                                           clock
=============  ==========================  ===========  ==================================================
request        node ``command`` and        clk_core     the port's synchronized request (``request_sync``,
               ``data``, 6 x 42                         ``u_request_sync.stage2``) of the same node
answer         port ``ok`` and ``rdata``,  clk_ring     the node's synchronized acknowledge (``ack_sync``,
               6 x 33                                   ``u_ack_sync.stage2``)
FIFO           ``storage``, 8 x 23         clk_core     the entry lies between ``rd_bin`` and the write
                                                        pointer decoded from ``wr_gray_seen``
configuration  capture ``config_word``,    clk_adc      the front end's synchronized request (``request``,
               25                                       ``u_request_sync.stage2``)
=============  ==========================  ===========  ==================================================

For a destination reached from several nodes (the interpolator state, from
nodes 2 and 3) each source keeps its own qualifier, and the destination
counts as seen with its qualifier low when either is low. The FIFO
qualifier is the window of entries that the read side may take. It is
worked out in the probe file from the read pointer and the synchronized
write pointer, not taken from the design's ``rd_empty``.

The check lists each destination with the number of samples in which its
qualifier was low while the reference knew at least one of its bits, and
lists every destination with none as not exercised. The table is written
to ``build/checks/crossing_stability/release/destinations.txt``.

Results on release 3.1
~~~~~~~~~~~~~~~~~~~~~~

On release 3.1's RTL and final netlist (release run r35) no destination
differs from the reference in any of the eight runs, and every destination
was seen with its qualifier low. The check traces 138 destinations:
release 3.0's but the peak unit's ``seen``, which is gone, and
``lag_break``, which now follows the result stream and the window
registers alone. ``runs/r35_crossing_destinations.txt`` holds the table.
The whole target took 576 s.

Results on release 3.0
~~~~~~~~~~~~~~~~~~~~~~

On release 3.0's RTL and final netlist (release run r31) no destination
differs from the reference in any of the eight runs, every run ends with
``BENCH PASS``, and every destination was seen with its qualifier low. The
whole target took 375 s on four cores. ``runs/r31_crossing_destinations.txt``
holds the table of destinations.

==============  ============  ==================================  =============
Crossing        Destinations  Samples with the qualifier low,     Not exercised
                              fewest for one destination
==============  ============  ==================================  =============
request         124 (118)     502,007 (``time_down``)             none
answer          12            436,551 (node 3 ``data``)           none
FIFO            1             3,370,169 (capture ``word``)        none
configuration   3             1,102,264                           none
==============  ============  ==================================  =============

Figures in brackets are the RTL's, where the clones of a clock gate count as
one destination. The sample counts are the same on the RTL and the netlist.
``time_down`` has the fewest because it is unknown until the first read of a
peak register, and only the workload and peak runs declare peaks. The ring
run alone leaves ``time_down`` and the capture ``word`` unexercised, which is
why every run of the bench is used.

Bad inputs
~~~~~~~~~~

``make check-crossing-stability-bad`` runs the peak run alone, in which the
peak entries hold declared peaks when their registers are read. Release
2.1's netlist is rebuilt from its release commit by ``make rel21-netlist``
and a rebuild made while the target was written was byte for byte the
netlist that release run r26 signed off. Both cases were refused in run
r31.

===================================  ==========================================  ====================================
Bad input                            Change                                      Refused with
===================================  ==========================================  ====================================
release 2.1's final netlist          ``time_down`` and ``declared_down`` load    ``request destination``
(rebuilt from commit 3058f60)        in every cycle a value that the node's      ``u_core.u_peak_unit.time_down[12,``
                                     command selects, and the replica's          ``...,23] unknown at 7629167.3 ns``
                                     ``A_DIN`` follows the node's data register  (also ``declared_down`` and the
                                                                                 replica's ``A_DIN``)
release 3.0's final netlist with     ``time_down`` loads in every cycle          ``request destination``
``u_time_down_gate``'s GATE tied                                                 ``u_core.u_peak_unit.time_down[12,``
to 1                                                                             ``...,23] unknown at 7629167.3 ns``
===================================  ==========================================  ====================================

The same release 2.1 changes in the RTL (its ``peak_unit.v`` and
``correlator.v`` in release 3.0's RTL) fail the RTL runs too, with
``time_down``, ``declared_down`` and the replica's ``A_DIN``. That was run by
hand and is not a target.

What the check does not show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The runs are at zero delay. The check says nothing about the timing of
  the data against its qualifier, which the synchronizer depth and the
  crossings' maximum delays cover.
* The unknown stands at the destination side in every cycle with the
  qualifier low, but it reaches a destination only where the logic does not
  mask it in the state that the run has reached. A load that happens only
  in a state that no bench run visits is not seen.
* In the RTL an ``if`` or ``case`` on an unknown takes one branch. A load
  guarded by an unknown condition can then be missed, and the comparison
  with the reference finds it only where the value changes. The netlist
  runs are the result of record.
* Scan inputs and lockup latches are left on the real source, so the scan
  path is not checked. It carries no function with ``scan_en`` low.
* A reset in mid-transfer is covered only as far as the resets, restart and
  gain runs reach it.
