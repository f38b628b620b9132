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
                a pass cost 966 cycles per sample at   next channel into a shadow delay      (``FIGURE sample_cycles``
                four lanes, not 960.                   line. Slots are exactly 480 cycles.   equal to 3,840 / LANES,
                                                                                             PASS_CYCLES checked
                                                                                             against 3,840)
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
V1    serious   A search stayed armed while the array  The peak unit aborts an armed search  bench ``restart`` (array
                was enabled again after new samples,   when channel 0's first result of a    enabled again after a
                or while a backlog over 16 was         pass does not follow the last lag it  long disable, backlog
                skipped. A pass that skipped more      took, as on a stream restart          skip, both aborting)
                than about 31 lags could write lags    (specification, Search).
                n + 63 to n + 65 over a waiting
                candidate's n - 1 to n + 1 before
                they were read, and report them as
                valid.
====  ========  =====================================  ====================================  ==========================

Revision 2
----------

The change for revision 2 (interface, Revisions) was worked through in the
same way before its ECO script was written, with the cases below.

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
