Design review
=============

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it and reported faults they could show. A second reading of the plan
added six cases. The table keeps each case, its severity, the fix (or the
reason for none) and the testbench run or flow run that covers it. Bench runs
are the ``+test=`` runs of ``tb/abaya_bf_tb.sv``.

First review
------------

====  ========  =====================================  ====================================  ==========================
Case  Severity  Failing case                           Fix                                   Covered by
====  ========  =====================================  ====================================  ==========================
O1    serious   Slots needed 480 + L - 1 cycles, so    A second channel mux preloads the     bench ``workload``
                a pass cost 966 cycles per sample at   next channel into a shadow delay      (PASS_CYCLES checked
                four lanes, not 960.                   line. Slots are exactly 480 cycles.   against 3,840; the pass
                                                                                             period with a backlog
                                                                                             measured, K5)
O2    serious   A ring write could not report its      Frame of command, gap, data, gap of   bench ``ring``
                acknowledge in its own frame.          eight bits and acknowledge bit.
O3    minor     A capture write could meet a           One-word write buffer per ring; the   bench ``workload`` (ring
                correlator read on a ring port.        read goes first.                      words read back against
                                                                                             the model)
O4    minor     Lane-to-stage wiring reversed lags.    Lane j takes stage L - 1 - j and the  bench ``workload``
                                                       replica is loaded time-reversed.      (results lag by lag)
L1    serious   A lost raw sample shifted one          Frame-start mark and resync flag;     bench ``resets``,
                channel against the others for good.   every loss restarts all channels      ``restart``
                                                       together.
L2    serious   rst_adc_n alone left the chip's and    Eight-code broadcast after the        bench ``resets``
                the ADC's gain codes disagreeing.      reset, configuration resent, output
                                                       registers reset at a clock edge.
L3    serious   After reset, re-enable or BIST the     Fill counts, restart from the newest  bench ``restart``,
                correlator read stale ring entries.    sample on a backlog above 16, array   ``bist``
                                                       refused until the replica is
                                                       reloaded after BIST.
L4    serious   A window that closed before a late     The running maximum is frozen at the  bench ``peak``
                peak was confirmed lost the peak or    close and declared once lag n + 1 is
                raised ready early.                    written; ready waits for every entry
                                                       and the CORDIC.
L5    serious   A frame starting right after           A node acts only after seeing         bench ``resets``
                rst_ring_n was decoded shifted.        ``ring_sfr`` low; the first node
                                                       drops a running frame.
L6    minor     The A_BIST_EN rule could be broken     The wrappers hold and guard the       bench ``bist``, scan shift
                in scan shift and by replica writes.   enables; replica writes are refused   simulation
                                                       during BIST.
L7    minor     rst_ring_n cleared a pending ready.    Only the receiving synchronizer is    bench ``resets``
                                                       cleared.
L8    minor     A reset could corrupt data held in a   Only control flops take the resets.   bench ``resets``
                crossing.
B1    serious   The cells limit is twice the           None: the ceiling covers synthesis    first synthesis run in
                estimate.                              spread; the unit budget and LANES     ``runs/``
                                                       hold the planned size.
B2    serious   The throughput goal did not match      As O1; the goal follows LANES.        bench ``workload``
                3,840 / lanes.
B3    serious   The IR budget failed at 40 mW.         0.45 ohm per rail, derived again      sign-off power and ir
                                                       from the first measured power: 0.71   (run r04: 26.2 mW,
                                                       ohm at 26.2 mW (specification,        0.42% and 0.32%
                                                       Power grid).                          drop)
B4    minor     A 350 um spare grid misses flops.      Pitch of 250 um or less and groups    own spare-distance check
                                                       in every pin channel.                 on the placed design
B5    minor     The ring row left out gaps and halo.   Explicit halos, end channels          floorplan check
                                                       checked at freeze.
B6    minor     A centred clk_adc among 22 west pads   21 west pads, ten either side.        floorplan check
                did not fit.
M1    serious   Spare groups on a grid miss the north  Groups along that channel and in      own spare-distance check
                ADC pad registers.                     every ring pin channel.               on the placed design
M2    minor     Shift mode left chain links between    The shift SDC times all three clocks  sign-off timing of
                domains untimed.                       from one 40 ns waveform.              ``shift``
====  ========  =====================================  ====================================  ==========================

Second review
-------------

====  =====================================  ============================================  ==========================
Case  Failing case                           Fix                                           Covered by
====  =====================================  ============================================  ==========================
1     An asynchronous clear of the far side  Far-side clears are synchronized on both      bench ``resets``
      of a handshake could half-write a      edges in the receiving clock, so enables of   (rst_ring_n in every ring
      core register.                         surviving registers change only at their own  cycle of a write)
                                             clock edge.
2     A maximum that stood 32 lags was       The 32-lag event only makes a candidate; a    bench ``peak``
      declared although a larger one came    larger maximum replaces it and peaks are
      later in the window.                   final at the close.
3     Element and reference peaking at       The phase is corrected by the integer lag     bench ``workload`` (an
      different integer lags gave a phase    difference times PHASE_PER_LAG.               element with a different
      error of about 15 degrees.                                                           integer peak lag)
4     A stream restart inside a search gave  A restart aborts an armed search; aborted is  bench ``restart``
      a valid but wrong time scale.          set and the valid bits stay clear.
5     After rst_ring_n a later node could    Forwarded frame flops reset low and the       bench ``resets``
      take a partial frame as a new one.     first node drops a frame that was running.
6     After rst_core_n alone the front end   The configuration is sent whenever either     bench ``resets``
      kept a configuration the registers no  reset ends.
      longer showed.
====  =====================================  ============================================  ==========================

Found in verification
---------------------

Cases found later, while verifying the RTL, are kept in the same form.

====  ========  =====================================  ====================================  ==========================
Case  Severity  Failing case                           Fix                                   Covered by
====  ========  =====================================  ====================================  ==========================
V1    serious   A search stayed armed while the array  A pass that skips lags aborts an      bench restart (array
                was enabled again after new samples,   armed search, as a stream restart     enabled again after a long
                or while a backlog over 16 was         does, while the search holds a        disable, backlog skips
                skipped. A pass that skipped more      maximum or when a skipped lag lies    before and over the
                than about 31 lags could write lags n  in its window (specification,         window)
                + 63 to n + 65 over a waiting          Search; from release 3.1, K2 and
                candidate's n - 1 to n + 1 before      K3).
                they were read, and report them as
                valid.
====  ========  =====================================  ====================================  ==========================

Revision 2
----------

The change for revision 2 (interface, Revisions) was worked through in the
same way before its ECO script was written, with the cases below. The ECO
scripts and checks that the rows name stay in release 1.1's commit 5e1e672.

====  ========  =====================================  ====================================  ==========================
Case  Severity  Failing case                           Fix                                   Covered by
====  ========  =====================================  ====================================  ==========================
E1    serious   A BIST-complete level derived from     BIST complete is a register of its    bench ``irq`` (refused
                the done bits alone would stay set     own, set by the clear pulse at the    start, starts of no
                through a start of other engines, and  end of a run and held only while      engine, accepted start,
                a level held across rst_core_n would   busy is low, with rst_core_n as its   rst_core_n, and each
                raise ring_irq with nothing done. A    reset. A start that names no engine   reset alone in the middle
                rst_ring_n alone must not lose it.     raises no busy and leaves it set      of a run)
                                                       (interface, Interrupt).
E2    serious   A spare flop on a clock gate's branch  The script takes only spare flops     ECO stage (clock source
                or another domain's tree would break   whose clock net comes from clk_core   traced), sign-off
                the registers' timing and scan; off    through buffers alone, and stitches   ``clocks``, ``frozen``
                every chain it would leave the design  each into a chain link between two    clock_tree, ``make
                without full scan.                     clk_core flops on its own leaf.       check-scan-shift``
E3    serious   Synthesis folded the ID constants      The new ID bits are forced after the  bench ``irq`` (ID),
                into node 0's read multiplexer, so no  multiplexer: bit 0 low and bit 1      sign-off ``equiv`` and
                net carries ID bit 0 or bit 1 alone.   high when address 0 is read, with     ``rtl``, ``make
                                                       the read strobe from reg_ok's next    rev2-cones``
                                                       state.
E4    serious   Redrawing the density fill over the    The ECO's GDS keeps release 1.0's     ``make
                whole die would move Activ and         fill shapes and redraws metal fill    check-base-layers``
                GatPoly fill, a change below Metal1.   only in windows around changed        (GDS below Metal1 equal
                                                       metal.                                to 1.0's), sign-off
                                                                                             ``drc``
E5    moderate  A rerouted net, longer than before,    The stage runs the antenna check on   ECO stage
                can break an antenna rule, and no      the rerouted database and the         (``check_antennas``),
                diode may be added.                    router's layer choice; a violation    sign-off ``antenna``
                                                       stops it.
E6    serious   In scan shift the three clocks are     Four spare mux2 with the select tied  sign-off ``slack`` (shift
                one, and clk_ring's tree reaches the   low delay the write data, as two      hold at the fast corner)
                ring node 0.4 ns before clk_core's     delay cells do for bit 0.
                leaf at the new enable flop: hold
                failed by 0.042 ns on the first ECO.
E7    serious   Found on run r12: six drive-1 spares   Bit 1 selects the address and the     ``make check-fill-timing``
                in three groups behind reg_ok's        write bit first and takes the strobe  (+0.177 ns, run r14);
                strobe missed the 6 ns ring crossing   two gates before its register; the    sign-off ``slack`` (shift
                by 0.123 ns with the fill's load. A    address comes behind release 1.0's    hold)
                shorter path then failed hold in       delay cells after node 0's command
                scan shift by 0.025 ns.                bits.
====  ========  =====================================  ====================================  ==========================

Release 2.0
-----------

Release 2.0 is a new mask set with revision 2's function and lower power.
Revision 2's RTL and bench became the source, which is a change of the RTL
after its freeze, made for this respin alone. The plan's power recovery was
reviewed before the work (P1 to P5), and the work itself added the G rows.

====  ========  =====================================  ====================================  ==========================
Case  Severity  Failing case                           Fix                                   Covered by
====  ========  =====================================  ====================================  ==========================
P1    serious   Downsizing after routing sees no       Power recovery times the routed       ``make check-fill-timing``
                fill, so it would take back the        design with the fill's capacitance,   in both modes at both
                drive-4 drivers of long nets that the  raises the drivers of nets over       corners
                fill bound needs (+0.177 ns with       500 um to drive 4 first and keeps
                them, -0.227 ns without).              them.
P2    serious   Gating logic can leave mutants that    Each enable is exactly its bank's     sign-off ``coverage`` and
                change only power, and the release     load condition and the hold           ``mutants`` before the
                bars fail an open item.                multiplexer goes, so a stuck enable   first layout (run r18), on
                                                       changes state. Survivors are listed   the final RTL (r20) and in
                                                       with their reasons.                   the release run
P3    serious   Releases 1.0 and 1.1 cannot pass       None needed: both stay signed off by  none (README)
                sign-off beside the new lock, whose    runs r10 and r14. A rebuild of
                bench is revision 2's.                 either is signed off beside the
                                                       limits of its time.
P4    serious   Removing hold multiplexers shrinks     The square core is derived from the   ``make check-utilization``
                the cells, so the fixed outline        synthesized area for 53%, and the     (52 to 54%), ``make
                would fall below 53%.                  die follows it within the locked      check-floorplan``, sign-off
                                                       area.                                 ``goals`` (die area)
P5    serious   A baseline at the wrong corner and     Release 1.1's core power measured by  run r16, sign-off goal
                with the pads in would let the core    sign-off at slow_1p08V_125C, and the  ``core_power_mw``
                miss a true 20% cut.                   target stated from it in mW.
G1    serious   A gate's enable must be set up at the  Gates sit at the centre of their      sign-off ``slack``
                gate's clock, which arrives before     sinks, so the branch below is short;  (clock-gating checks);
                the sinks' by the branch below it.     the tree stage reports each gate's    ``reports/cts_clocks.txt``
                                                       enable slack.
G2    serious   A gate whose test enable is not        Every gate is the ``clock_gate``      ``make check-scan-shift``
                scan_en stops its branch in shift      wrapper with ``scan_en`` as its test  through all four chains
                and breaks the chains through it.      enable.
G3    serious   A gated bank that a crossing reads,    No register named as a crossing's     sign-off ``crossings``
                or a gated crossing destination, can   source or destination got a new
                take a word outside its handshake.     gate, and no synchronizer is gated.
G4    serious   A gated SRAM or BIST output register   The output register's gate opens on   bench ``bist`` and
                can miss a word: a read through the    a registered strobe of a read at the  ``workload``, ``make
                BIST port, or one hidden by the        macro pins, on the port that          check-bist-netlist`` (12
                A_BIST_EN guard.                       A_BIST_EN selects and after the       cases), ``make
                                                       guard.                                equivalence-rtl`` (each
                                                                                             wrapper from its first
                                                                                             read)
G5    serious   Gated branches end at other depths     The flow repairs hold at the slow     sign-off ``slack`` (hold
                than free ones, so hold at the fast    and fast corners together after the   at the fast corner)
                corner can fail between them.          tree and again after routing.
G6    moderate  In scan shift every gate is open, so   None needed: shift power equals       ``make ir-shift`` (0101
                shift draws what the ungated design    release 1.1's and stays within the    pattern)
                drew.                                  2% limit.
G7    serious   As P1, for any downsizing that the     Recovery is judged against the        ``make check-fill-timing``
                ECO or repair does later.              slack with the fill's load.
G8    moderate  A new gate in front of a bank with an  The gates of the configuration banks  bench ``ring`` (reset
                asynchronous reset stays shut while    and flags and the unit gates also     values), ``make
                the reset is low from power-up, so     open while the reset is low. The      equivalence-rtl``
                the bank never loads its reset value   correlator's banks and the peak
                in simulation.                         unit's expected lag take their reset
                                                       value from its falling edge
                                                       (specification, Register banks). The
                                                       equivalence proof drops the term and
                                                       checks that the same reset clears
                                                       every register behind it.
G9    moderate  With the output registers behind       An SRAM may be clocked up to 0.4 ns   clock tree stage, sign-off
                their gates, the SRAM clock pins       before its read registers, since its  ``slack``
                arrive 0.17 to 0.27 ns before their    inputs have several ns to spare; a
                read registers, over the flow's old    late SRAM is still held to 0.15 ns.
                limit of 0.15 ns either way.
G10   minor     The capture unit's banks and the ring  They keep their hold multiplexers,    ``make gating-report``
                nodes' registers, once gated, could    about 0.5 mW at the workload, with    gives every ungated
                not be paired with revision 2's by     the reason in the gating report.      flop's reason
                the equivalence checker.
G11   minor     Chain ends on ring-node counters       None: the stitcher ends each chain    sign-off ``power``
                toggle the scan_out pads in            on a flop known after reset; listed   (pad_power_mw)
                function, about 0.27 mW of pad power   in the integration notes.
                against 0.11 mW before.
G12   moderate  Found on run r19: the correlator's     The bank's gate also opens during     ``make
                holding bank has no reset and its      reset and shifts the bank empty; the  check-reset-x-netlist``
                gate opens while it holds a nonzero    RTL proof holds with the term.        (every gate known after
                entry, so in a four-state run of the                                         reset)
                netlist the gate stayed unknown
                after reset.
====  ========  =====================================  ====================================  ==========================

Release 2.1
-----------

Release 2.1 holds the scan_out pads low in function by a change in metal
alone on release 2.0, and adds netlist runs with the layout's delays. The
plan for it was read before the work (R1 to R5, and S4 from the reading of
a faster grade), and the E rows are the further cases that the change
itself raised.

====  ========  =====================================  ====================================  ==========================
Case  Severity  Failing case                           Fix                                   Covered by
====  ========  =====================================  ====================================  ==========================
R1    serious   Timing checks fire by design at every  The first stage of every              timed workload and reset
                asynchronous crossing: the FIFO's      synchronizer and reset synchronizer   runs (exempt count of each
                Gray pointer against clk_core, and     in the crossing table is exempt,      group reported apart)
                reset synchronizers released at any    counted apart and kept from making
                phase.                                 X. Every other check must be met.
R2    serious   Clock gates whose enable holds the     The gate input of those gates is      timed reset, BIST and
                reset term see it change at any        exempt while their reset is           workload runs (exempt
                phase when the reset is asserted, and  asserted, and in functional runs the  counts by group)
                in function the flop after each        scan input of each flop after a
                lockup latch sees another domain's     lockup latch, both from the RTL and
                data on its scan input.                the chain record.
R3    serious   The netlist runs define FUNCTIONAL,    The SRAMs run on the models' timed    timed BIST at both
                whose SRAM model has no specify        branch with clock-to-output           corners; refuses an SDF
                block, so BIST passes with any SRAM    annotated at the macro pins, and an   with one SRAM's
                timing.                                entry not applied fails the run.      clock-to-output past the
                                                                                             period
R4    serious   With the pads constant, the func       The two lines move to                 release run of both
                SDC's two scan_out exceptions match    ``constraints/func_scan_out.sdc``,    configurations; release
                no path, and sign-off's exceptions     which only release 2.0's              2.0's timing equal to
                check fails; deleted, release 2.0      configuration and flow read, and the  r22's
                leaves scan_out unconstrained in       modes move into each release's
                function.                              configuration.
R5    serious   Nothing would check that scan_out is   Release 2.1's configuration holds     sign-off ``equiv`` on
                low in function: a select on a         test_mode low with scan_en and        release 2.1; ``make
                tie-high net would bring the toggling  inserts only the scan inputs, so      check-reset-x-netlist``
                back with every check passing.         equivalence compares scan_out with    refuses the ECO with its
                                                       the RTL's 0; the reset run asserts    selects on a tie-high net
                                                       scan_out at 0 through a ring frame.
S4    serious   As R4, carried from the faster         As R4.                                as R4
                grade's reading.
E1    serious   A select on the wrong net (scan_en,    The ECO finds test_mode by the port   sign-off ``equiv``; ``make
                a tie net) or A0 on anything but a     on its pad's pin and stops unless     check-reset-x-netlist``;
                tie-low net gives a pad that toggles   A0 is on a tie-low net; scan shift    ``make check-scan-shift``
                in function or a chain that shifts     runs with test_mode high through      through all four chains
                nothing.                               every chain.
E2    moderate  test_mode's net could pass the         The pad's own output net carries two  sign-off ``electrical``
                fanout limit of 8 with four more       loads and takes six; the ECO stops    (fanout)
                loads.                                 if the limit would be passed.
E3    serious   A new long wire can break an antenna   The ECO stops on any antenna          ``check_antennas`` in the
                rule, and no diode can be added.       violation, to be mended by the new    ECO stage, sign-off
                                                       wire's layers; none occurred.         ``antenna``, DRC
E4    serious   Redrawing fill could touch the base    Only metal fill is redrawn, in        ``make
                layers or move fill that the masks     windows around the changed metal;     check-base-layers``
                below Metal1 already hold.             Activ and GatPoly fill are copied.    (refuses a moved cell),
                                                                                             sign-off ``frozen``
E5    serious   Splitting the func SDC could change    The same lines in two files, which    release 2.0 rebuilt byte
                release 2.0's constraints, layout or   every stage of release 2.0 reads      for byte; release run's
                timing.                                together.                             release 2.0 timing
                                                                                             against r22
E6    moderate  Found on the first timed runs: from    Our own benches hold the clocks for   timed BIST and reset runs
                the unknown start state, the first     20 ns (BIST) or 80 ns (reset run)     (no violation left); the
                reset turns D inputs from X to known   while the resets reach every flop,    workload run counts 84 and
                within 0.3 ns of a clk_core edge at    as at power-up. The locked bench      fails (listed). Release
                the slow corner, so setup checks fire  cannot be changed. Closed in release  3.0: every timed run (r31)
                that have no counterpart on silicon.   3.0 by the reset group (T2), with
                                                       the clocks running from time 0.
E7    moderate  Found on the timed workload run: the   None in metal: the value is used      timed workload run (136
                peak unit's ``time_down`` and          only while the command is held by     violations, listed).
                ``declared_down`` load in every cycle  the qualified handshake, so the       Release 3.0: timed
                a value that ring node command bits    results match. Listed for a later     workload runs and the
                select, and those shift with every     RTL change that loads them on the     crossing stability check
                frame, so setup checks fire.           request. Closed in release 3.0,       (r31)
                                                       which makes that change
                                                       (specification, Crossings).
E8    moderate  The locked bench requires the          None: the bench is locked. The timed  timed workload run (own
                ``adc_gain`` pins to change in the     workload run is kept and recorded as  check fails with 15
                time step of the clk_adc edge, which   failing. Closed in release 3.0: in    errors, listed). Release
                no run with delays meets.              timed runs the bench accepts a        3.0: timed workload runs
                                                       change up to 14 ns after the edge.    at both corners (r31)
====  ========  =====================================  ====================================  ==========================

Release 3.0
-----------

Release 3.0 is a new mask set with revision 2's function and release 2.1's
quiet scan outputs, made because release 2.1's timed workload run failed
(E6 to E8 above, which release 3.0 closes). Its plan was read before the
work for faults in ordinary operation, at resets and mode changes, and
against the budgets, and the reading found three serious ones.

====  ========  =====================================  ====================================  ==========================
Case  Severity  Failing case                           Fix                                   Covered by
====  ========  =====================================  ====================================  ==========================
T1    serious   A reset term taken from a register of  The registered term is dropped. The   bench reset-value reads in
                the gate's own clock, sampling the     gates keep release 2.1's enables,     the first access after
                synchronized reset, would keep the     and their gate-input checks during a  each reset, in the timed
                reset-term gates open for one edge     reset fall in the reset group of T2.  runs (r31)
                after the release. At that edge
                SCRATCH, WINDOW_START, WINDOW_LENGTH,
                THRESHOLD and the phase unit's scale
                registers would load the ring node's
                unreset data register (X after
                power-up) instead of their reset
                values.
T2    serious   An exempt group of registers that a    For each reset, from its pin's fall   every timed run at both
                reset does not clear misses the        until its synchronizer releases, the  corners with the clocks
                cleared ones and exempts other         setup and hold checks on flops and    from time 0, the group
                domains. With the clocks running from  clock gates of that reset's own       counted per run (r31)
                time 0, rst_core_n reaches the flops   domain form the reset group. The
                up to 6.5 ns after its pin at the      notifier still makes X, other
                slow corner, so a cleared flop         domains keep every check, and
                changes its neighbours' D inputs near  recovery and removal at release stay
                a clock edge (84 setup checks per      checked.
                BIST case, E6). rst_ring_n alone
                would exempt every core check.
T3    serious   A check that a crossing's destination  Every qualified crossing gets an      the own crossing stability
                is listed could not fail on the        explicit ``to`` list. The own check   check on release 3.0 and
                structure it was meant for.            holds each destination (register      its two bad inputs (r31)
                ``time_down`` and ``declared_down``    holds, SRAM not written, gate
                keep their names and inputs, the ring  closed) while its qualifier is low,
                nodes' qualified entry had no ``to``   and refuses release 2.1's netlist
                list, and sign-off's crossings check   and release 3.0's with
                already fails an unlisted crossing     ``time_down``'s enable tied high,
                but does not judge data stability.     each by name.
====  ========  =====================================  ====================================  ==========================

Release 3.1
-----------

Release 3.1 is a new mask set that mends four faults of release 3.0's peak
unit (K1 to K4) and measures two figures honestly (K5, K6). Each fault was
worked through at the pins on release 3.0's RTL before the change.

====  ========  =====================================  ====================================  ==========================
Case  Severity  Failing case                           Fix                                   Covered by
====  ========  =====================================  ====================================  ==========================
K1    serious   A maximum that replaces a candidate    The interpolator drops its work once  bench peak
                in the cycle in which the              the entry at its index leaves READ,   replaced_candidate, which
                interpolator takes that candidate up   at any step, the load cycle           fails on release 3.0's RTL
                was missed by the abort, which         included; the entry waits to be       (r35)
                compared with the interpolator's       promoted again (specification,
                previous index. The new lag was read   Search).
                with lag n + 1 unwritten and marked
                valid (PEAK_TIME 6 0x800217EE for
                0x800217F2 at three lanes).
K2    moderate  A skip wholly before the window        A skip aborts only with a maximum     bench restart
                aborted a search that held no          held or with a skipped lag in the     skip_before_window and the
                maximum, since any result after the    window of a channel that has not      first backlog burst (r35)
                arm enabled the check.                 closed.
K3    serious   The first pass after an arm was never  The unit follows the correlator's     bench peak late_enable,
                compared with the correlator's last    lags whether armed or not (lag 1      restart array enable after
                lag, so a window that the array never  expected after rst_core_n), so every  a long disable (r35)
                computed ended ready with valid peaks  pass is compared.
                on the tail of the pulse.
K4    serious   The end of a BIST run cleared an       An armed search is aborted at the     bench bist
                armed search with neither ready nor    end of the run as on a stream         bist_with_search_armed
                aborted, and ring_irq never rose for   restart (interface, node 5).          (r35)
                a driver that waits for it.
K5    moderate  The throughput figure was PASS_CYCLES  A pass with a backlog at the end of   bench workload
                / LANES, 1,280 by construction. With   the pass before chains on from its    (sample_cycles 1280; 1284
                a backlog a pass started every 3,852   slot 8, so such passes start every    on release 3.0's RTL), r35
                cycles (1,284 per sample).             3,840 cycles; the bench measures the
                                                       period from pass start to pass
                                                       start.
K6    moderate  The power window ran from power-up to  The window runs from the first        sign-off power and ir
                the end of the run, 30% of it without  completed pass to the stream's end,   (r35)
                correlation, so power and the IR drop  at times that the bench prints.
                at the workload were not the
                sustained workload's.
K7    minor     Found while writing the interface: a   None in the RTL: the interface        no bench run (a unit
                sample ring's one-word write buffer    states the supported rate (ADC        simulation of one ring
                loses a word when two words of one     port).                                showed the lost word; not
                channel come within a read window of                                         kept)
                that ring, so input faster than one
                frame in 27 clk_adc cycles is lost,
                not eight samples in nine cycles.
====  ========  =====================================  ====================================  ==========================

Release 3.2
-----------

Release 3.2 is a new mask set that mends one fault of release 3.1's lag
skip check (L1). The interface's rule for a dropped step-up is now stated
at the pins (L2), with no change to the design.

====  ========  =====================================  ====================================  ==========================
Case  Severity  Failing case                           Fix                                   Covered by
====  ========  =====================================  ====================================  ==========================
L1    serious   The skip check compared the lag        The skipped lags are counted back     bench restart
                expected after the last result with    from the pass's first lag without     skip_half_lap_before_window
                the window modulo 2^16. With the       wrapping, so only the 32,767 lags     and bench lap, each failing
                array off for most of a lap since the  before it can count and a window      on release 3.1's RTL
                last result or ``rst_core_n``, or a    that lies wholly ahead loses none     (r45)
                long window far ahead, a lag of an     (specification, Search).
                earlier lap stood for a window lag
                still to come, and a search that had
                lost nothing was aborted (window
                65,476 to 29 after an enable at
                sample 65,466).
L2    minor     The interface counted the edges at     The rule is given at the pins: with   documents only
                which a step-up enters the command     the capture at edge 0, a waiting
                stages, three edges before the pins,   step-up goes out only if it is on
                while the paragraph gives a step-up's  the pins by right after edge 3.
                timing at the pins.
====  ========  =====================================  ====================================  ==========================

Release 3.3
-----------

Release 3.3 is a new mask set that mends one more fault of the lag skip
check (N1).

====  ========  =====================================  ====================================  ==========================
Case  Severity  Failing case                           Fix                                   Covered by
====  ========  =====================================  ====================================  ==========================
N1    serious   The skip count was a 16-bit            A flag set when the sample index      bench ``lap_passed``,
                difference, so with the array off      comes round to the last result's lag  failing on release 3.2's
                for 65,536 + K samples it read K. A    and cleared by the next result marks  RTL
                window that went by more than K lags   a lap, and after it every one of the
                before the pass was taken as           32,767 lags before the pass counts
                searched, and the search ended ready   as skipped (specification, Search).
                with no-peak entries instead of
                aborted (arm at sample 39,455 under
                the window 41,455, enable at sample
                4,571 of the next lap).
====  ========  =====================================  ====================================  ==========================
