.. ==========================================================================
.. design_review.rst : review findings against the plan and their closure
.. ==========================================================================

=====================
Design Review Record
=====================

1 Scope
=======

The plan was reviewed twice before design work, each time against the
requirements alone, by working concrete cases through it. Each finding below
gives the failing case, its severity, the fix taken into the specification,
and the test or run that covers it. A row stays open until the named test or
run has passed on the current design, and the status column says which run
closed it.

2 Findings
==========

The table lists the findings of both reviews. DR1 to DR10 come from the
first review and DR11 to DR15 from the second.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 14 8

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR1
     - high
     - A core reset alone during a ring read clears the acknowledge and data
       after the ring side has caught the acknowledge, so zero is taken as a
       good reply, or the request is served again on reset state.
     - The ring node sees the core reset and ends the access with an error
       reply. The core side takes a new request only after it has seen the
       request low.
     - bench run ``test=ring``, with short core resets while a write's
       request is up
     - closed: ``test=ring`` passes (commits 2fcd14c, 8a01b0f)
   * - DR2
     - high
     - A core reset alone with fetches and scalar loads outstanding. The
       shared caches are not reset, returns carry no tag, and the first new
       request is matched to an old return.
     - In-flight counts survive a core reset and that many returns are
       discarded before a new request. SIMDs and the memory, LDS and export
       units share the core reset, so credits and strobes restart together.
     - bench run ``test=reset_core``
     - closed: ``test=reset_core`` passes (commit 71a6e66)
   * - DR3
     - medium
     - A transfer completes on the edge that applies the reset, and the
       launched wave is lost.
     - Every valid, ready and credit output is gated with its domain's
       synchronized reset.
     - bench assertion in each reset run; four-state reset simulation
     - closed: assertion in every run, and the four-state reset simulation of the synthesized netlist (commit 1887363) and of both final netlists (run R20)
   * - DR4
     - medium
     - The outline change stitches scan again, so hundreds of scan inputs
       change and the frozen logic check fails.
     - The reduced outline starts from the base's stitched netlist and is
       not stitched again.
     - ``sequencer_reduced`` frozen check; scan shift simulation on the
       reduced netlist
     - closed: R18 built the reduced outline from the base's stitched
       database without a new stitch; its ``signoff run`` passes frozen
       (logic, pin order, pins) and equiv, and the scan shift simulation
       passes on its final netlist (8 chains, 256 bits each)
   * - DR5
     - medium
     - Waves looping on two-register scalar loads back up the returns, and a
       queued launch never writes its offsets.
     - Fixed write edges in every slot: launch, first load register, second
       load register, ALU result.
     - bench run ``test=launch_full``
     - closed: ``test=launch_full`` passes (commit 71a6e66)
   * - DR6
     - high
     - A store of v1 in the slot after the VALU that writes v1 reaches memory
       before the SIMD has written v1.
     - VMEM, LDS and EXPORT heads wait for the VGPR write latency after the
       wave's last VALU packet starts.
     - bench run ``test=credits`` with its spacing assertion
     - closed: ``test=credits`` passes (commit 71a6e66)
   * - DR7
     - medium
     - A wave ends with a store outstanding, its slot is relaunched, and the
       late completion strobe lowers the new wave's counter.
     - An ended wave stays in standby until its counters are zero, and only
       then is its end reported and its slot freed.
     - bench run ``test=counters``
     - closed: ``test=counters`` passes (commit 71a6e66)
   * - DR8
     - low
     - The scalar-memory count falls when a return arrives, before the bank
       write, so a wait passes and the next instruction reads the old value.
     - The count falls at the edge of the last register write.
     - bench run ``test=counters``, returns in each phase of the slot
     - closed: ``test=counters`` passes (commit 71a6e66)
   * - DR9
     - high
     - Power analysis adds the stated macro power on top of the
       placeholders' Liberty power, about 63 mW instead of 10 mW, and the IR
       check fails for the wrong reason.
     - Power analysis reads a build-time copy of the macros' Liberty without
       power groups. The IR figure is an estimate.
     - ``signoff run`` power and ir, macro power checked against 10 mW
     - closed: the full ``signoff run`` of R08 on the routed database
       passes power and ir with the copies from ``make macro-liberty``:
       28.16 mW in all, 10.29 mW of it in the macros (53 mW with the kit's
       files on the placed database), and a static drop of 1.31% on VDD
       and 1.22% on VSS against the limit of 2.5%.
   * - DR10
     - medium
     - The strip of 0.08 H is not on the M6 grid, so a reduced floorplan
       built from its own corner puts every kept M6 pin off track.
     - The reduced outline keeps the base coordinate frame. H is a multiple
       of 2.4 um, so 0.08 H is a multiple of 0.192 um.
     - kept-pin comparison; ``sequencer_reduced`` routing
     - closed: H = 158.4 um makes the strip 66 x 0.192 um; R18 routed the
       reduced outline in the base frame with no router violation and DRC
       passing, and ``check-pins`` passes on its final database (1,077 kept
       pins unchanged, 776 south pins up 12.672 um); the comparison fails
       on the planted case of a pin one track off
   * - DR11
     - high
     - A fetch made past a wave's END returns after the slot was relaunched,
       and the new wave executes the old wave's words. A taken branch out of
       the window has the same fault with sequential fetches in flight.
     - Each fetch tag has a cancel bit, set for all of a wave's tags when it
       ends or leaves its window. Cancelled returns are taken and discarded.
     - bench run ``test=fetch_cancel`` with a slow instruction cache
     - closed: ``test=fetch_cancel`` passes (commit 71a6e66)
   * - DR12
     - high
     - A SIMD holds a credited VALU packet for 8 cycles, and a countdown
       started at issue lets the wave's store read the old VGPR.
     - The SIMD returns a credit when it starts a packet. The countdown
       starts at that credit, and the wave's memory heads wait until then.
     - bench run ``test=credits`` with a stalling SIMD
     - closed: ``test=credits`` passes (commit 71a6e66)
   * - DR13
     - high
     - The core reset asserts asynchronously and gates a fetch request
       valid in mid-cycle, so the cache takes a request that the in-flight
       count misses, and every later return is misaligned.
     - The core reset is synchronized on assertion as well as release, and
       that one signal gates the handshakes, moves the counts and resets the
       logic.
     - bench run ``test=reset_core`` with a request taken in the reset cycle
     - closed: ``test=reset_core`` passes (commit 71a6e66)
   * - DR14
     - high
     - Clearing the in-flight counts when both resets are asserted loses the
       returns still owed by caches that serve the neighbouring compute unit.
     - The shared caches' reset is a port, ``cache_rst_n``, and only it clears
       the counts.
     - bench run ``test=reset_ring_cache``
     - closed: ``test=reset_ring_cache`` passes (commit 71a6e66)
   * - DR15
     - high
     - A core reset shorter than a ``ring_clk`` period is missed by a sampled
       copy in the ring domain, and the ring access hangs.
     - The ring node's copy of the core reset asserts asynchronously and
       releases on ``ring_clk``, so any pulse ends the access with the error
       reply.
     - bench run ``test=ring`` with a 4-cycle core reset
     - closed: ``test=ring`` passes (commit 71a6e66)

3 Implementation Findings
=========================

The routed runs R08 to R10 showed faults of the implementation that changed
the design's clock, scan or repair structure. The table lists them in the
same form as above.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 14 8

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR16
     - high
     - The tree builder balanced the ring clock mux's ``core_clk`` input as a
       sink with 20 delay buffers, so in ``shift`` the ring node was clocked
       about 550 ps after the core registers and 125 paths between them
       missed hold by up to 481.5 ps (R08).
     - The mux input is kept off the tree while it is built and is then
       hung on the core tree net that lands the ring node on the core's
       mean arrival (specification, section 8).
     - ``signoff run`` timing in ``shift`` on the routed database
     - closed: R15's sign-off run meets shift-mode hold at every corner
       (+1.5 ps at FF, +14.5 ps at SS), the ring node's paths and the
       chains' lockup latches included; R14 had missed by 64 ps at the
       head latches of chains 5 and 6, which R15's stitch (DR21) replaced
   * - DR17
     - high
     - Repair to a setup margin of 0 ps left +0.9 ps at global route and
       -14.4 ps after extraction on 26 endpoints into
       ``u_branch_unit.line`` (R08).
     - Setup is repaired to 20 ps before routing, derived from that loss
       (specification, section 10).
     - ``signoff run`` timing at the slow corner
     - closed: R13's and R14's sign-off runs, setup +6.6 ps and +1.1 ps at
       SS
   * - DR18
     - high
     - The stock tree left 17 clock pins at up to 117.4 ps of slew at the
       typical corner against 60 ps, behind ICGx1 gates and long upper
       nets, and clocked the macros 70 to 150 ps after the core's mean.
     - Clock gates are ICGx3, moved beside their registers before the
       tree. Slow pins after the tree and at global route get a larger
       driver, a leaf copy or a repeater. Macros hang on the tree net that
       lands them 20 ps before the core's mean (specification, section 8).
     - ``signoff run`` clocks and the project's clock check
     - closed: R14's sign-off run, clock-pin slew 47.0 ps at TT, port
       registers within 43.1 ps of the mean at every corner (R13, with
       repeaters after the tree, had 62.1 ps and 74.8 ps)
   * - DR19
     - medium
     - Repair to the Liberty slew limit left 169 pins over 320 ps after
       extraction (R08).
     - Slew and capacitance are repaired to 20% under the limits before
       routing (specification, section 10).
     - ``signoff run`` electrical
     - closed: R13's sign-off run, no pin over (worst 317.1 ps at SS)
   * - DR20
     - medium
     - Chains 5 and 6 ended on ring node registers, so ``scan_out`` was
       timed on the ring node's clock, and three ``scan_out`` ports had no
       buffer (R08).
     - The stitch starts each chain with its ring node run and ends it on
       a core register, and every ``scan_out`` gets its own BUFx4.
     - ``signoff run`` crossings and electrical; scan shift check
     - closed: R13's sign-off run passes crossings and port buffers, and
       the scan shift check passes on its final netlist

   * - DR21
     - high
     - A chain that starts on ring node registers takes ``scan_in``, timed
       from the core's mean arrival, into a register of another clock. On
       the ring node's clock the head latch made ``constrained`` fail
       (hold cut between the clocks, R13); on ``core_clk`` it hung on a late
       leaf and missed hold by 64 ps in both modes, past what repair would
       buffer (R14).
     - Such a chain starts on one core register and takes the ring node's
       run between two lockup latches, each on the clock of the run before
       it (specification, section 8).
     - ``signoff run`` slack and constrained; scan shift check
     - closed: R15's sign-off run passes slack and constrained in both
       modes, the four lockup latches meet hold by 17.7 ps or more at FF on
       global-route estimates, and the scan shift check passes on its final
       netlist
   * - DR22
     - medium
     - After the stitch every QN in a chain also drives the next SI, so the
       segment test of the stitch, which wants a single load, finds no
       segment when the chains are ordered again after the tree. On R15's
       database after the tree it found none, and the leaf order split 168
       and reversed 107 of the 317 register pairs that the stitch had kept
       in order. The ring request synchronizer ``u_request_sync`` was
       reversed, and its first stage then drove the SI of a wave slot
       register 6.2 um away.
     - The leaf order takes its segments with the SI pins left out of the
       load count, or from the placement's chain list, and moves each
       segment whole and in order (specification, section 8).
     - ``signoff run`` crossings on the final netlist; the tree stage log
       of the next run, once the order reports the segments it holds
     - open: shown by ``scan::order_by_leaf`` on a copy of R15's
       ``4_1_cts_unrepaired.odb``; with the SI pins left out of the load
       count (``scan::functional_successor``) the order found the 317
       pairs on the same database and kept all of them in order
   * - DR23
     - medium
     - The leaf order looks for a shared branch among four clock nets above
       each register only, and otherwise takes the nearest register
       anywhere. On R15's tree database 520 links were made that way, and
       they held 137 of the 140 negative SI endpoints at FF on placement
       estimates. Ten of them went from a gated register to a free one,
       8 of them negative and the worst at -45.4 ps, where the placement
       order had no such link and its worst SI slack was -28.5 ps.
     - The clock path of each register is followed up to the root, so a
       shared branch always exists and the next register is the nearest
       below the lowest one. On the same database this left 49 negative SI
       endpoints, the worst at -26.3 ps, and no link from a gated register
       to a free one. The specification drops the fallback to the nearest
       register.
     - the tree report's link table on the tree stage database of the next
       run; ``signoff run`` hold in ``shift`` at FF
     - open: both orders, and a copy of the order that follows each path
       to the root, were timed by ``make tree-report`` at FF on copies of
       R15's tree database; the order as changed (paths to the root and
       whole segments) left 1,736 SI endpoints under 15 ps, 77 of them
       negative and the worst at -28.5 ps, against 2,732, 530 and -28.5 ps
       in the placement order
   * - DR24
     - medium
     - The flow's rule takes every clock net above the leaves, 1,613 nets
       on R15's tree database, and 653 of them are clock gate outputs that
       drive the tops of the gated subtrees. The builder's rule on 468 nets
       of that kind made R12's first pass 2 to 3 times slower in windows W0
       and W2. The densest 3.99 um tile of the ruled nets' pins (45 pins)
       lies in W2, which holds 697 pins of 272 ruled nets.
     - Before a full run takes the rule, the first pass is timed on W2 of
       the new tree with and without it, as in R12. If the rule slows it
       beyond noise, the gate outputs are left without the rule.
     - router time on W2 of the next tree; the next run's detailed route
       time against R19's 21 min 26 s at 10 threads
     - open: R22 routed with the rule on 1,691 nets and took 36 min for
       the first pass (R15 8.5 min), with a peak of 31.8 GB, and was
       stopped in the second pass. On windows of its global route the
       first pass took 6 to 8 times the CPU time of the same windows
       without the rule, padding the clock cells changed nothing beyond
       noise, and the rule on the free tree alone took about twice
       (runs/R22)
   * - DR25
     - medium
     - The change edits the tree stage of the base, which is frozen for
       the outline change. ``make`` then rebuilds a base whose chains differ
       from the base closure (R15) in 10,373 of the 15,601 links, so the
       released base no longer comes from this checkout, and the reduced
       outline's frozen check compares against the new base instead of
       the frozen one.
     - The specification states that the change opens a new base closure.
       Both levels are rebuilt and signed off again, the reduced outline
       starting from the new base's final database, and the README names
       the new closure.
     - ``make signoff`` from a clean checkout at both levels; the reduced
       level's frozen check and the pin comparison
     - open
   * - DR26
     - low
     - The leaf order rewires 10,373 links after the tree and removes the
       placement's buffers that fed only an old SI pin (73 on R15's
       database). A link left open, a moved chain end or lockup latch, or
       a chain list out of step with the netlist would break shift.
     - The order keeps both ends, each latch with its two neighbours and
       the ring node's run, and writes the list from the links it made. On
       R15's tree database no fixed position moved, every link of the new
       list was in the netlist, every latch stayed on the root of the
       register before it, and no net was newly left without a load. The
       route stage traces the list again from the ports.
     - ``check-scan`` and the floorplan check's scan target on the final
       netlist and database
     - open: the checks of the order were run on a copy of R15's tree
       database, and no final netlist with the change exists yet
   * - DR27
     - medium
     - The delay buffers of the clock gates are chosen before the macro
       buffers, the ring mux and the slow-pin repair of the same stage, and
       those steps move the free registers' mean from 454.6 to 405.6 ps and
       the gated groups 9.0 ps later against it on average. Right after the
       buffers, the 69 delayed gates sat 0.2 ps before the free mean and 3
       of them more than 8 ps after it. On R22's tree database before hold
       repair they land 9.1 ps after it, 52 of them more than 8 ps late and
       28 more than 12 ps. One BUFx2 moves its group by 18.4 to 24.8 ps at
       SS. Against the trial of the same placement without delay buffers,
       gates more than 8 ps late rose from 284 to 332 of 686, and hold
       repair after the tree found 1,132 endpoints and put in 1,198 buffers
       against 1,098 and 1,174. The skew of core registers at SS fell from
       64.2 to 46.9 ps, because the early groups went.
     - The gates are balanced on the finished tree, after the macro
       buffers, the ring mux and the slow-pin repair, against the free
       mean measured then. A buffer goes in only where its measured step
       leaves the group within 8 ps of that mean, and the stage logs the
       gated groups' offsets on the database that it writes.
     - the tree stage log and ``make tree-report`` at SS and FF on the next
       tree database; ``make tree-count`` for the hold buffers
     - open: the tree stage was run again on a copy of R22's placement with
       every gate's offset written after each step. It made the same 151
       moves and 82 delay buffers as R22. After R22 the delay buffers
       follow the slow-pin repair, with the free mean taken again each
       round; the next tree database shows whether that holds.
   * - DR28
     - medium
     - A gate move takes the nearest free net whose driver arrival lies 2
       to 20 ps before the wanted one, and counts neither the wire to the
       gate nor the gate's load on that net. On R22's placement the 151
       moves took 48 of those gates further from the free registers' mean
       and left only 65 within 8 ps. The added loads raised the free mean
       from 451.0 to 454.6 ps and shifted 434 of the 535 gates that stayed
       by more than 2 ps against it. Over all 686 gates, those more than
       8 ps off fell from 240 to 204, while the range widened from -37.4 to
       +27.9 ps to -40.1 to +26.7 ps. The delay step then compares each
       group with the mean taken before the moves, so 22 gates early by 12
       to 15.6 ps got no buffer, and the stage's log line gives its ranges
       against that old mean.
     - A move takes the net whose predicted landing, with the wire to the
       gate and the added load, is nearest the mean. The free mean is
       measured again after the moves, before delays are chosen and before
       the log line. Moves that do not cut the offsets of the gates they
       touch are dropped, and the delay buffers alone balance the gates.
     - the tree stage log, with the offsets before and after the moves;
       ``make tree-report`` on the next tree database
     - open: measured in the same run of the tree stage as DR27. After
       R22 the moves are dropped and the delay buffers alone balance the
       gates, against a mean taken again each round.
   * - DR29
     - low
     - A gate move never looks at the net it leaves. Five leaf nets of the
       builder (``clknet_leaf_19``, ``24``, ``53``, ``101`` and ``103`` of
       ``core_clk``) each fed four gates early by 18.5 to 37.4 ps, all four
       moved away, and the five BUFx8 leaf buffers drive nothing in R22's
       tree database. They switch at 800 MHz and load the nets above them
       for no sink, and the tree report does not count them among the
       dummy loads.
     - After the moves, a tree buffer whose output has no load is removed,
       and so on upward while the net above is left without load. After
       R22 no gate moves, so no net is left.
     - the tree stage log; ``make tree-count`` on the next tree database
     - open
   * - DR30
     - low
     - The free tree nets for the macro buffers and the ring mux are
       collected after the delay buffers, so the 82 nets that each run from
       a delay buffer to one gate are among them (741 nets in R22's log
       against 659 in the trial without buffers). At the hook-up all 82 lay
       in the macros' window (359.2 to 394.1 ps against 344.3 to 404.3 ps),
       and only distance kept them out. The buffer of
       ``u_sgpr_file.u_sgpr_bank1.u_macro`` took a leaf net 6.9 um from its
       pins while ``gate_delay_net_1_8`` lay 8.0 um away. A BUFx12 and its
       wire hung on that net would load a BUFx2, make the gate's registers
       late and clock the macro through a delay buffer.
     - The macro buffers and the ring mux take no net driven by a delay
       buffer of a gate or of the ring mux, so only nets of the built tree
       are candidates. After R22 the delay buffers go in after the macro
       buffers and the ring mux are hung.
     - the tree stage log, which names the net that each macro buffer and
       the ring mux take
     - open
   * - DR31
     - low
     - The specification lets hold repair use HB4xp67, but only the base's
       tree and global route stages lift the platform's list for it
       (``bounded_hold_repair``). The ECO (eco.tcl), the reduced outline's
       global route repair (reduce_grt.tcl) and its ECO (reduce_eco.tcl)
       set the list again and call ``repair_timing -hold`` directly, so
       they buffer hold at about 11 ps a cell at FF against 29 ps. The hold
       buffer target of 2,000 stands at both levels, and in release 1.0.1
       the reduced level held 283 more hold buffers than the base (4,773
       against 4,490). The ECO keeps the list on purpose, because an
       HB1xp67 there once failed slew after routing, but the specification
       does not say so.
     - The specification names the steps whose hold repair may use the
       delay cell and says why the ECOs may not. If the reduced outline's
       global route is to use it, reduce_grt.tcl calls
       ``bounded_hold_repair``.
     - ``make tree-count`` on the reduced level's stage databases, hold
       buffers by master
     - open
   * - DR32
     - high
     - The re-hook of late macros takes the nearest tree net whose driver
       arrival is earlier by the miss. It counts neither the longer wire from
       that net nor the load of the BUFx12, it does not time the macro again,
       and a macro that finds no net is only logged. In T28e the first hook-up
       left seven macros 24.1 to 59.1 ps after their target of 367.9 ps. The
       re-hook moved ``u_instruction_buffer.u_ibuf_simd3_odd.u_macro`` from
       421.7 to 406.0 ps and found no net for
       ``u_instruction_buffer.u_ibuf_simd0_odd.u_macro``, which stayed 59.1 ps
       late. On the tree database the latest macro clock pin lands 25.0 ps
       after the core registers' mean at SS and 23.2 ps after it at FF, where
       the target is 20 ps before it. Before repair 131 macro input endpoints
       miss hold at FF (worst -33.45 ps), and hold repair after the tree put
       178 buffers on macro inputs. The re-hook also reuses the variables of
       the ring mux's hook-up, so the stage log gives the net and figures of
       ``u_sgpr_file.u_sgpr_bank3.u_macro`` as those of the mux.
     - A macro takes the net whose predicted landing, with the wire to its pins
       and the BUFx12, is nearest the target. The pins are timed again after
       each re-hook, for up to three rounds, and the stage stops with an error
       if a macro still lands more than 15 ps after its target. The macro
       landings are logged again at the end of the stage, and the mux's log
       line reads the net that the mux is connected to.
     - the tree stage log of R23 and ``make tree-report`` at SS and FF on the
       routed database (macro class and macro input hold)
     - open
   * - DR33
     - medium
     - The table of section 8 puts the ring node 0 to +8 ps after the core's
       mean arrival in ``shift``, but the stage adds BUFx2 only while the node
       lands more than 8 ps early and does nothing when it lands late. In T28e
       it lands at 400.4 ps against 387.9 ps, 12.5 ps late, and T24b and T25a
       landed 9 to 11 ps late. The landing is taken before the last two sizing
       rounds and the 212 gate delay buffers, which move the core mean to
       390.3 ps and may resize the driver of the mux's net, and it is not
       measured again. The log does not show which net the mux took (DR32).
     - A node more than 8 ps late takes the nearest earlier tree net, as a late
       macro does, and BUFx2 then make up any shortfall, so that the stage
       holds the window of the table. The landing is measured and logged after
       the last step of the stage. The text of section 8 states the same window
       as its table.
     - the tree stage log of R23 and the ``signoff run`` hold in ``shift`` at
       FF, the ring node's paths and the lockup latches included
     - open
   * - DR34
     - medium
     - The gate copies do not follow section 8, which asks for at least 4
       registers a gate and a second split of any group over 14, and whose
       table gives leaf clusters of at most 12 sinks within 30 um. In T28e 59
       gates clock 1 to 3 registers, among them all 32 original exec mask gates
       (``u_exec_gate.u_icg``) with one register each. Six gates clock 15 to 18
       registers, and 458 groups span more than 30 um (up to 59 um). K-means
       starts from the gate's first register and then the farthest one, which
       leaves an outlying register as a group alone, and the second split runs
       only once. The builder takes the 1,220 gate clock pins as macro sinks
       and clusters them 4 at a time within 67.2 um. A gate with 1 to 3
       registers delays them 15.8 to 26.6 ps at SS against about 32 ps for 8 or
       more, and 58 of the 59 took a BUFx2. The text gives 20 to 60 ps for the
       gate delay, and T28e has 15.8 to 44.1 ps.
     - Groups under 4 registers join the nearest group, and the split repeats
       until no group holds more than 14 registers or spans more than 30 um.
       The seeds are spread over the registers instead of starting at the first
       load. The stage logs the range of group sizes and spans, and section 8
       gives the gate tree's clustering and the measured gate delay.
     - ``make tree-report`` on the next tree database (clock gates by registers
       clocked and by span) and the tree stage log
     - open
   * - DR35
     - medium
     - The sizing loop moves all leaf drivers in one round against one
       measurement, with no damping, and in T28e it did not settle. The fifth
       round of the first pass still changed 113 drivers, and the second round
       after the macros changed 184. The slew floor lasts for one call only,
       and the first round after the macros took 275 drivers down and back
       again. The BUFx2 step delays any gate early by more than 12 ps whatever
       its size, although the stage's description limits it to gates at their
       smallest size. The latest gated registers at SS (380.4 ps, 17.9 ps after
       the gated mean) sit behind ``gate_delay_1_4`` and an ICGx8DC, the
       largest gate size. A leaf net that also carries one of the builder's
       dummy loads (95 on ``core_clk``) counts as a net above the leaves. Its
       buffer is then not sized, and its registers are left out of the target.
     - A round sizes only the drivers whose offset exceeds half the step to
       their next size, the slew floor holds for the whole stage, and the loop
       ends when a round changes fewer than 1% of the drivers. A gate takes a
       BUFx2 only at the smallest size that its slew allows. Dummy loads are
       left out when leaf nets are found, and the stage logs the number of leaf
       drivers and each round's moves up and down.
     - the tree stage log of R23 and ``make tree-report`` at SS on its tree
       database
     - open
   * - DR36
     - medium
     - The last slow-pin repair comes before the two final sizing rounds and
       the 212 gate delay buffers, and nothing after them mends slew. T28e's
       tree stage therefore ends with 52 of 17,987 clock pins over 50 ps at SS,
       against 22 before those steps. The worst is 113.3 ps at
       ``free_branch_delay_0/A`` on the root net. The port buffer
       ``cts_gate_slew_1_port_0`` (BUFx16f) drives the gate tree's root and the
       free branch buffer over 140 um of half-perimeter, with 33.7 ps of wire
       at SS, and the repair leaves that net because it feeds buffers. The free
       branch buffer stands at the far end beside the branch driver, and at
       that input slew it takes 35.4 ps at SS, a step that depends on how the
       root net is routed and extracted.
     - The slow-pin repair runs again after the gate delay buffers and before
       the scan order, and a slow net that feeds buffers takes a repeater for
       its far branch. The free branch buffer stands beside the port buffer and
       drives the far branch itself, and its step is measured in the stage.
     - the last slew line of the tree stage log of R23, ``make tree-report`` at
       SS on the routed database and the ``signoff run`` clocks at TT
     - open
   * - DR37
     - medium
     - The free branch delay and the sizing loop balance free against gated
       registers on late arrivals at SS with placement estimates. At FF the
       same tree of T28e puts the free registers' mean 8.5 ps after the gated
       one (230.2 against 221.7 ps), against 2.6 ps at SS, and hold is repaired
       and signed off at FF. The gated leaves are the gate outputs, estimated
       with the platform's average signal RC and routed on M2 to M7, and they
       are long. Of the 11,209 gated registers 8,907 hang on leaf nets of 20 to
       60 um, against 640 of the 4,276 free ones, and the gated mean already
       rises 5.7 ps from the shortest leaves to the longest at SS. No later
       stage balances the two classes again, while in R15 extraction moved the
       tree's late end by 44 ps (R21).
     - The stage logs the free and gated means at SS and FF and keeps the
       number of free branch buffers that gives the smaller offset at the worse
       corner. The global route stage times both classes on its own estimates
       and, where they lie more than 5 ps apart, sizes the gates for one round
       before repair. The tree report gives the offset by leaf length on the
       routed and extracted databases.
     - ``make tree-report`` at SS and FF on the global-route and routed
       databases, against T28e's reports, and ``make tree-count`` for the hold
       buffers
     - open
   * - DR38
     - low
     - The change records that pins connected by odb after the builder ran keep
       their old arrival and read no slew until the timer's graph is built
       again. Before it, the stage hung the macros and the ring mux, added
       delay buffers and ordered the scan chains with new placement estimates
       alone, and hold repair followed in the same session. The figures that
       those steps logged from R15 to T27a may therefore be stale, and by the
       change's own account hold repair timed the reordered SI pins on the
       arrivals of their old links. DR27 to DR30 rest partly on such figures.
       DR27's delayed gates sat 0.2 ps before the free mean in the stage log
       and 9.1 ps after it on R22's database read afresh. The closures of DR16,
       DR18 and DR21 come from sign-off runs in new sessions and stand.
     - The figures of DR27 to DR30 taken from the stage log are read again from
       the tree report of the next tree database before those rows close. The
       tree report gives late arrivals beside the midway ones, and the tree
       stage ends by comparing its last logged core mean, macro pins, ring node
       and gated offsets with the report, failing on a difference over 1 ps.
     - ``make tree-report`` on R23's tree database against the tree stage log
       of R23
     - open
   * - DR39
     - medium
     - The rule and the M4 floor now fall on 619 nets, and 517 of them end at
       clock gates, or at the BUFx2 ahead of one, among the gates' registers.
       These are the builder's 305 leaf nets of the gate tree, with 4 gates
       each within up to 67.2 um, and the 212 nets of about 1.4 um from a BUFx2
       to its gate. Each gate clock pin and BUFx2 input on M1 then needs a via
       stack down from M4 at double spacing inside the register clusters, the
       case that took 6 to 8 times the CPU time on R22's windows (DR24). No
       timing of window W2 with this set of nets or with the M4 floor is
       recorded for T28e, although the fix of DR24 asks for one before a full
       run.
     - The 212 nets from a BUFx2 to its gate leave the rule and the floor,
       since they are about 1.4 um long. W2 of T28e's global route is timed
       with and without the rule and the floor on the gate tree's leaf nets,
       and those nets leave whichever of the two slows the first pass beyond
       noise.
     - R23's first pass against R22's 36 min, its detailed route time against
       R19's 21 min 26 s at 10 threads, and router time on W2
     - open
   * - DR40
     - low
     - A gate's clock pin now lands about 32 ps before its registers at SS (for
       8 or more of them), and the enable of an original gate reaches up to 14
       copies spread over its wave slot. Section 8 names neither the clock
       gating check nor this fanout. In T28e the tree stage's setup repair
       started at -138.3 ps on
       ``u_wave_state.g_simd[3].g_slot[7].u_wave_slot.u_base_line_gate.u_icg/ENA``,
       and base line gate enables were its worst endpoint through most of its
       iterations. It reached +20.2 ps with 70 buffers and 208 resized cells,
       on placement estimates only.
     - Section 8 states that the gating check of each copy is timed at its own
       clock pin, one gate delay before its registers, and that the copies
       share one enable net, which repair may buffer. The sign-off run lists
       the gating setup checks at SS on the extracted database apart from the
       rest, judged against the extraction loss of DR17.
     - ``signoff run`` timing at SS on the extracted database, with the gating
       checks listed apart
     - open
   * - DR41
     - medium
     - In R23 the ECO left net18452 (a BUFx6f 52 to 68 um from 22 of its 24
       loads) at 324 ps at SS against 320 ps. The split that follows judges
       itself on the session's wire-load estimate, which reads no wire on the
       new nets. A net whose far loads lie on both sides of the driver gets
       its buffer beside the driver. Clock nets are not excluded, and the
       288 ps limit stays in force for the later repairs.
     - The stage logs each split with the span of its loads and stops on a
       span over twice ECO_SLEW_SPLIT or on a pin left over 320 ps. Clock nets
       are left out with a log line, and the limit is set back to 320 ps after
       the pass. Section 8 states that the split is judged at sign-off.
     - the ECO log of R24 (the split of net18452) and the ``signoff run``
       slew of R24 at SS and FF in both modes
     - open
   * - DR42
     - medium
     - The shift list takes endpoints under 6 ps but raises them to 12 ps, so
       a pin read at 7 ps signs off near 2.4 ps, below the 3 ps goal. The gain
       is counted after the func repairs from a shortfall read before them,
       which doubles a func hold buffer and misses a setup repair's speedup.
       Setup slack is read once for up to six BUFx2 (108 ps or more at SS),
       and a pin left short or an empty list does not stop the stage.
     - The list uses ECO_SHIFT_HOLD_MARGIN, each pin's arrival is taken at the
       start of the session, the gain is the smaller of the rise and fall
       gains, and setup slack is read before each buffer. The stage stops on
       a pin left short, on a pin without an arrival, and when the parsed
       worst slack differs from the timer's.
     - the ECO log of R24 and the ``signoff run`` of R24 (hold in ``shift``
       at FF and SS, the hold goal, and setup in ``func`` at SS)
     - open
   * - DR43
     - medium
     - The reduced outline's ECO runs the slew split and the shift pass of the
       base's ECO. Placed after the func leftovers, the shift pass would judge
       setup room and its own gain on placement estimates, since the
       leftovers end with one. The SPEF read again after repair puts the
       pre-ECO wires back on changed nets, so the ECO's repaired figure is
       partly stale. The faults of DR41 and DR42 apply to this level too.
     - The shift pass runs ahead of the leftovers, on the extracted wires.
       At this level it takes DR42's changes: the list holds every endpoint
       under ECO_SHIFT_HOLD_MARGIN, each pin's rise and fall arrivals are
       read at the start of the session and the smaller gain counts, and
       func setup slack is read before each buffer. A smoke run on R25's
       global-route database (estimated wires) listed 287 endpoints, gave
       each of 8 ring node pins 4 BUFx2 (36.6 ps against 31.9 ps needed) and
       4 other pins one each (9.3 ps against 5.3 ps), and logged a planted
       pin name as left. Its cells carry the names reduced_hold_shift and
       reduced_slew, and the stage's hash takes parasitics.tcl and
       config.mk. The stale reading stays, as in release 1.0.1, and sign-off
       judges the level. The base keeps R25's pass as DR42 describes it.
     - the reduced ECO log and the reduced ``signoff run`` (hold in ``shift``
       at FF and SS, slew, and the hold goal) of the first reduced run on
       main's base
     - open

   * - DR44
     - high
     - A wave that issues in consecutive slots loses its third slot, or an
       older ready wave loses its type to a younger one. At 8 slots, slot 0
       of each SIMD loops over 12 VALUs within its window while slots 1 to
       7 run straight-line memory and export code: the next word after the
       head was asked for only in cycles n + 2 to n + 4 of each slot, and
       every head refill that a line return brought went first, so the word
       landed a cycle late and the SIMD selected no VALU in the slot.
     - A wave asks for the words it lacks on the state that the cycle's
       issue or branch resolution leaves, in its dispatch and resolve
       cycles too. Each macro's scheduler serves a head that the cycle's
       advance or jump leaves missing first, then the word after a head,
       then other heads (commit 248db2b). DR45 and DR46 replace these
       groups with the read ranks of interface 5.1.
     - bench run ``test=ready_slots`` at 8 slots and ``make
       bench-slots12``; the workload's five-type loops; the base and
       reduced runs of the new RTL
     - open: ``test=ready_slots`` fails before commit 248db2b and passes
       on it at 8 and 12 slots; the implementation runs are listed in
       runs/README.rst
   * - DR45
     - high
     - The repair of DR44 still lets a wave that issues in consecutive
       slots lose its slot while other waves' lines return. A wave whose
       head's line has just returned asks for its head and the word after
       it in one cycle, and that second read joined the words that waves
       which had just dispatched need, lowest slot first. Idle waves in
       lower slots then took the macro cycles, and two issuing waves could
       reach their dispatch both lacking their head on one macro (SIMD 1,
       slots 5 and 6, cycles 1493 to 1501 at 8 slots).
     - Four read classes (interface 5.1): heads that an advance or a jump
       left missing with their line present stay due until read; the word
       after the head is due only from the wave's advance to the SIMD's
       next dispatch, and after a taken branch's target from the jump
       through the dispatch after next; other heads and other next words
       follow. Each winner then needs at most one due read on each macro.
       DR46 replaces the classes with ranks.
     - bench run ``test=ready_slots`` (memory loops pass and four seeded
       passes) at 8 slots and ``make bench-slots12``; the base and reduced
       runs of the new RTL
     - open: the new passes fail on commit 1880f5f (24 late selects at 8
       slots, 31 at 12) and pass on commit ce8952c at both sizes; the
       implementation runs are listed in runs/README.rst
   * - DR46
     - high
     - The classes of DR45 still let a wave that issues in consecutive
       slots lose its slot. A wave that skipped a slot (held by the VGPR
       rule, or woken by a line return) could be selected with the word
       after its head unread, and its dispatch made that word a head
       needed in the same cycle, on a macro that already owed up to five
       words to the previous slot's winners (SIMD 2 at 8 slots: slot 0 and
       slot 7's VMEM loop, cycles 5002 to 5010). Reads of the second class
       were also spent on winners that the next select did not take.
     - A wave that did not advance since the SIMD's last dispatch is ready
       only when it holds the word after its head or that word's line has
       not returned. A word that a wave waits for loads from the line's
       write into the buffer, with no read. Reads are ranked by the cycle
       that needs them (interface 5.1), so each winner adds at most one
       read of ranks 0 and 1 to each macro, and these fit the five cycles
       from one dispatch to the next (specification 4.2; commit f5b4927).
     - bench run ``test=ready_slots`` (the even-loops pass and the
       idle-heads check at r + 3) at 8 slots and ``make bench-slots12``;
       the base and reduced runs of the new RTL
     - open: the even-loops pass fails on commit ce8952c (one late LDS at
       8 slots and at 12) and passes on commit f5b4927 at both sizes. Its
       shape run from 100 other seeds outside the bench gave late selects
       in 12 seeds at each size on ce8952c and none in 300 seeds at 8
       slots and 200 at 12 on f5b4927. The implementation runs are listed
       in runs/README.rst. DR47 replaces the line-write load.
   * - DR47
     - high
     - The line-write load of DR46 put a 2:1 select of 58 bits in front of
       both word registers of every wave. Synthesis grew to 80,513 cells
       and 13,898 um2, the floorplan to 45.0% of the L against 42% +- 2,
       and R29's cell area (13,137 um2 against 12,250) and power (31.413
       mW against 30) over their goals.
     - Each SIMD's fill bus carries the line being written in a cycle in
       which no read lands, and the line's wave loads a wanted word from
       it; a word that is not loaded is read (commit 3e27421). The waits
       and ranks keep the count of DR46 with these reads: a wave that
       skipped a slot also waits while the word after its head is being
       written and does not load, or is at the cache port while its macro
       is read (commit f5775e2); a head still missing after a branch
       resolved not taken takes rank 3; a taken branch's target words
       keep rank 1 up to the SIMD's next dispatch and rank 0 in it
       (commit 4d79ec8). The proof is in specification 4.2.
     - bench at 8 slots and ``make bench-slots12``; the even-loops and
       random-loops shapes from further seeds outside the bench; the
       floorplan check in CI; the base and reduced runs of the new RTL
     - open: the bench passes at 8 and 12 slots, the two shapes gave no
       late select in 120 and 66 seeds at 8 slots, and without the wait
       for a word being written the even-loops shape gave one late select
       in 30 seeds. The implementation runs are listed in runs/README.rst

4 Checked Without Finding
=========================

The first review also worked through the bank read windows, the scalar
result reaching the same wave's next slot, SCC to a branch and exec to the
next packets, the buffer and SGPR sizes at 8, 10 and 12 slots, the port
budgets, the box size at 42% and at the reduced outline, pin capacity on
every edge, the port-register skew window and macro hold repair at the fast
corner, and found them sound.
