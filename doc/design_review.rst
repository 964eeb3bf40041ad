Design review
=============

The review of the plan raised the findings R1 to R27 below, and a second review added S1
to S3. The clock tree of release 1.1 (the specification, Clocking) was reviewed before it
was built into the release, and added C1 to C7. The engineering change of release 1.2
(the specification, Engineering change of release 1.2) was reviewed with the requirements,
its plan, the RTL patch and the extracted cones, against a trial of the change on the
routed database, and added E1 to E7. The speed grade of release 2.0 and its new stage
(the specification, Speed grade of release 2.0) were reviewed with the requirements and
the plan, worked through the RTL and a placed database at 7.5 ns (run place-a0, and the
same database after its clock tree), and added F1 to F15. Every finding is carried by
the specification, the flow or the integration notes. The last column names the
testbench run (``+test=...``), the check or the run record that covers it, or "open".

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 100-flow well ends while the block job of flow 95 runs, so the final job has
       nowhere to wait and the argmin is overwritten by the next well.
     - serious
     - Job queue per engine; each job latches its start state, ring pointer, flow, counts
       and buffer.
     - ``traceback_jobs`` (100, 100, 4, 4), ``length_sweep`` (4 to 512 in steps of 4)
   * - R2
     - About 547 configuration wires cross the south strip's 164 um of gaps.
     - serious
     - Configuration registers in the middle band, only the ``cfg_clk`` side in the south
       channel, gaps of at least 40 um.
     - floorplan check (gap widths), zero global-route overflow (runs route-1 and
       route-2)
   * - R3
     - E1 carried the signal 1,600 um and did a whole square, 8.8 ns derated.
     - serious
     - Three emission stages, parameter address three cycles ahead of A1.
     - stage delay table from placed timing (run place-2) and from the routed and
       extracted database (run route-2)
   * - R22
     - The stage window had no margin and no stated measurement.
     - serious
     - 5.3 to 7.4 ns of derated delay with clock-to-output, repair at the sign-off
       derates.
     - stage delay table, A1 and A3 repaired with their own margins (runs final-3 and
       final-4: ratio 1.274, every stage inside the window, A1 at 7.289 ns)
   * - R23
     - Trial syntheses project 40,000 to 50,000 cells against 33,000.
     - serious
     - Area-driven synthesis, count per unit at the first synthesis, ``ACS_LANES`` set
       from it.
     - cell count per unit in ``runs/``
   * - R4
     - SRAM input hold of up to 1.05 ns would need about 734 hold buffers.
     - moderate
     - All macros clocked at least 0.8 ns early on their own branch.
     - hold slack at the macro pins at every corner and the hold buffers (run final-3 by the
       project's STA, ``runs/final_closure.rst``: +0.11 ns fast, +0.21 ns slow, 2,025 hold
       buffers; final-4 inserted the same 2,025 and its sign-off read the same +0.210 ns at
       ``A_DIN[9]`` at the slow corner)
   * - R5
     - Flat synthesis merges cloned registers back into one of 512 loads.
     - moderate
     - Clones carry ``keep`` and are chosen from placed timing.
     - register fanout report on the placed and the routed netlist, clone record with
       each copy's state in the final netlist (runs final-3 and final-4)
   * - R6
     - A fixed slot per buffer idles a slot with wells of 512 and 4 flows.
     - moderate
     - A free slot takes the oldest waiting buffer.
     - ``mixed_lengths`` and its figure
   * - R7
     - An odd well count lowers the throughput figure.
     - moderate
     - The workload has eight wells.
     - ``workload``
   * - R8
     - Three lanes do not divide a slot; two lanes need gating per pair of states.
     - moderate
     - ``ACS_LANES`` is 4 or 2, gates per group of ``ACS_LANES`` states.
     - ``test_three_lanes_do_not_fit``,
       ``test_schedule_rejects_per_length_gates_at_two_lanes``, ``test_schedule`` and
       ``test_decode_by_schedule`` (4 and 2 lanes), elaboration at 2 lanes, every
       testbench run at 2 lanes (``make bench-lanes``)
   * - R9
     - A core reset lets the ``cfg_clk`` side acknowledge a refused write, or repeats a
       request so that its acknowledge lands on the next one.
     - moderate
     - Holds without reset, fields registered on the first rise, ``reg_ack`` held back by
       a ``cfg_clk`` copy of the core reset, and a request tag returned with the
       acknowledge, so that an acknowledge answers only the request it was performed for.
     - ``core_reset`` (refused table write, short resets in penalty-write traffic),
       ``cfg_reset`` (write cut by a cfg reset), both from random initial values at 40
       seeds (``make bench-seeds``), and ``make reg-port-reset`` (core resets inside the
       acknowledge cycle with the next request raised in the cycle after it, in test mode
       and in functional mode)
   * - R10
     - After a one-cycle cfg reset a new request takes the old acknowledge.
     - moderate
     - Fixed access latency, acknowledge synchronizer reset to 1, 8 cycles of low
       acknowledge before a new request.
     - ``cfg_reset``, also at 40 seeds (``make bench-seeds``)
   * - R11
     - A core reset leaves both streams in mid-well.
     - moderate
     - ``core_rst_n`` resets both stream interfaces; source and sink are reset with it.
     - ``core_reset`` (also resets inside traceback jobs), at 40 seeds (``make
       bench-seeds``)
   * - R12
     - Argmin ties had no rule.
     - moderate
     - The lowest state index wins.
     - ``ties_and_limits`` (two all-tie configurations),
       ``test_all_equal_ties_take_lowest_index``
   * - R13
     - A block trace at flow 64 steps into the previous well.
     - moderate
     - Block jobs after flows 95, 127 and so on; no step past flow 0.
     - ``workload`` (512-flow wells back to back in one slot), ``traceback_jobs`` (wells
       of 96 flows or fewer)
   * - R24
     - A global Metal5 pitch can miss a macro's supply band.
     - moderate
     - Metal5 straps placed inside each band of each macro by script.
     - early run grid check, ``grid`` and ``macros`` checks
   * - R25
     - A grid fed along every TopMetal1 pin shows no drop.
     - moderate
     - Feed where the chip's TopMetal2 straps cross, at the pitch in the integration notes.
     - ``ir`` check with those sources
   * - R26
     - A 1.6:1 core is not a 1.6:1 die, and the strips need 1,966 um of core width.
     - moderate
     - Die sized at 1.6:1 from the measured area, strip macros flush with the core edges.
     - floorplan check
   * - R27
     - The clock tree reaches 2.1 mm, about 800 buffers and 2 ns of insertion.
     - moderate
     - Buffers counted in the area, derate counted in cross-die budgets, port registers
       within 500 ps of the mean.
     - clock report of run route-1 (2.74 ns insertion, port registers within 71 ps)
   * - R14
     - The square needs 23 bits.
     - minor
     - 23-bit square.
     - ``ties_and_limits`` (``x - mu`` at and below -2048),
       ``test_emission_square_needs_23_bits``
   * - R15
     - The well switch needs the initial pattern and ``m = 0`` at flow 0.
     - minor
     - Initial pattern in A1 and ``m = 0`` in A3 for flow 0.
     - ``workload`` (512-flow wells), ``traceback_jobs`` (4-flow wells), back to back in
       one slot
   * - R16
     - Call order within a beat.
     - minor
     - Flow ``2j`` in bits 8:0, ``2j + 1`` in bits 24:16.
     - output check in every run
   * - R17
     - Disabling in mid-well leaves a filling buffer that blocks idle forever.
     - minor
     - A partly filled buffer does not count against idle and is decoded after re-enable.
     - ``overflow_and_disable`` (disable after 40 of 128 beats, new penalties, re-enable)
   * - R18
     - Shift mode left the reset pins free while the synchronizers are bypassed.
     - minor
     - ``shift`` holds both resets inactive.
     - shift-mode timing at sign-off and the scan shift simulation of the final netlist
       (run route-2)
   * - R19
     - Undecided meetings: dropped TLAST beat, sticky bit set against clear, buffer
       reuse, beat in the disable cycle.
     - minor
     - Rules stated in the interface specification.
     - ``overflow_and_disable`` (129-beat well, 128 beats without TLAST, OVERFLOW cleared
       by writing one), ``workload`` (buffer reuse), ``random_backpressure`` (ENABLE
       cleared four times in mid-traffic, at no chosen beat). A set and a clear of
       OVERFLOW in one cycle is not exercised by a testbench run.
   * - R20
     - SRAM read budget misquoted.
     - minor
     - 1.09, 1.26 and 2.40 ns before the early clock.
     - slack at the read-capture registers
   * - R21
     - Register port counts about 930 cells against 800.
     - minor
     - None needed; the total keeps its margin.
     - cell count per unit
   * - S1
     - The margin stored at flow ``f`` measures the choice of the state at flow ``f - 1``,
       so every call took the confidence of the call before it.
     - serious
     - Quality of flow ``f`` from the margin at flow ``f + 1`` on the traced path; for the
       last flow, the gap to the best state of another length.
     - ``test_quality_comes_from_next_flow`` (flows 9 to 11),
       ``test_last_flow_quality_is_end_margin``, every run against the model
   * - S2
     - Wells of 100, 512, 4 and 4 flows put three final jobs behind a running block job,
       one more than two entries hold.
     - serious
     - Four entries besides the running job; assertion that the queue never overflows.
     - ``traceback_jobs`` (100 and 512 followed by eight 4-flow wells)
   * - S3
     - An asynchronous core reset inside an emission-table access can corrupt another word.
     - moderate
     - The tables are undefined after a core reset and must be reloaded.
     - ``core_reset`` (core reset during a table write, tables reloaded before traffic
       resumes)
   * - C1
     - Loads were cut into groups by count alone, so a leaf of
       ``traceback.engine[1].unit.advance_gate`` took six registers beside the gate and
       two 1,100 um away. Its ``sg13g2_buf_16`` spanned 1,624 um, the branch reached its
       registers at up to 3.10 ns against a mean of 2.70 ns, and 47 clock pins read over
       150 ps of slew on the placement estimate.
     - moderate
     - A set wider than 150 um (leaves) or 600 um (branches) is cut at its widest gap
       before it is cut by count. The root's load counts the wire from the gate.
     - clock report of the tree stage, sign-off ``clocks`` (clock slew)
   * - C2
     - 65 registers gave leaves of eight and one, so the single register of
       ``stream_input.capture_gate`` arrived 0.21 ns before its siblings and set the
       worst port-register offset (-0.237 ns). Within one 140-register gate the
       arrivals spread over 0.27 ns, which a balance per gate cannot see.
     - moderate
     - Groups of equal size (65 registers give nine leaves of seven or eight), and the
       balance works per branch buffer.
     - clock report of the tree stage (port registers), sign-off port skew
   * - C3
     - The 483 balance buffers sat ahead of the gates and switched in every cycle
       (1.03 mW), and the memory branch was padded with 44 ``sg13g2_buf_8`` (0.46 mW).
     - moderate
     - Balance buffers go between the root buffer and a branch buffer, where they stop
       with the gate. The memory branch is padded with ``sg13g2_buf_2``.
     - sign-off power, by part (``scripts/flow_power --signoff-instances``)
   * - C4
     - The memory lead counts from the mean of all registers, while hold at a macro
       input depends on the registers that drive it. ``survivor_ring[1]`` led its
       earliest input register by 0.72 ns at the slow corner and 0.37 ns at the fast
       corner, and 166 hold buffers sat on macro inputs.
     - moderate
     - None in release 1.1. Hold at the macro pins is met by repair, the buffers draw
       under 0.02 mW, and a lead per macro changes the scheme that release 1.0 signed
       off.
     - sign-off ``slack`` (hold at the macro pins)
   * - C5
     - The balance rounded down and read the 85th percentile again in every round, so a
       branch could stay up to 85 ps early, and with the corrected rounding it chased
       its own target (995 buffers).
     - minor
     - Round to the nearest buffer against the percentile of the first round, and
       state that window.
     - the tree stage's FLW-0941 lines
   * - C6
     - Every input pin on a gate's output was taken for a flop clock pin, so a gate
       behind a gate, an inverter or a data pin would have been buried under a leaf,
       and a gate of over 512 registers would have given its root more than eight loads.
     - minor
     - The branch builder stops on any other load and on more than eight branches.
     - none in this netlist (every load is a ``sg13g2_sdfrbpq_1`` clock pin)
   * - C7
     - A flow setting cited a run record by its file name.
     - minor
     - The comment names the run.
     - none
   * - E1
     - ``well_completed`` was the carry-in of the 16-bit ripple incrementer, so the
       ``m_axis_tready`` port path ran through the output handshake, 1.79 mm of wire and
       the whole chain within one cycle. ``completed_count[15]`` missed setup by 3.41 ns at
       the slow corner in the trial, and by about 1.0 ns with no wire at all.
     - serious
     - The last beat's transfer is registered in ``call_output`` (one flop behind its own
       gate) and the counter takes that flop, so each half has a whole cycle. COMPLETED
       changes one edge after the transfer, as the interface specification states.
     - ECO stage: no new endpoint under the 0.1 ns setup margin before routing; sign-off
       ``slack`` of ``signoff/basecaller_well_count.toml``
   * - E2
     - The sign-off configuration of the change bounded ``cells_added`` and
       ``nets_rerouted`` at zero, so any change failed its goals.
     - moderate
     - The goals are the plan's estimate and half as much again.
     - sign-off ``goals`` of the change
   * - E3
     - The AND of the output handshake was placed 338 um from ``call_output.pop``, whose
       load rose from 24 to 94 fF, and existing slack fell (``credit_return[0]`` from 2.30
       to 1.84 ns).
     - moderate
     - With E1 the handshake feeds a flop, and the ECO stage times every endpoint on a
       loaded start net (2,203 in run final-6) before routing. The worst setup slack of
       the 2,373 touched endpoints after routing is +0.60 ns. The flop is placed between
       ``call_output`` and the counters, not beside the port.
     - ECO stage report of touched endpoints (``runs/eco_1_2.rst``), sign-off ``slack``
   * - E4
     - The interface gave no outcome for a WELL_COUNT read in the cycle of a count change.
     - moderate
     - The interface specification states the sampling edge of a read and the edge at
       which each count changes, and a row of Where requests meet gives the outcome.
     - ``well_count`` (reads timed onto a change and one edge before it)
   * - E5
     - The plan's cell count left out the branch buffer, leaves by span, balance stages,
       fanout and tap buffers, and its net count took the cut nets twice.
     - minor
     - The plan was recounted from a trial of the change on the routed database.
     - sign-off ``goals`` of the change
   * - E6
     - The branch balance overshot its target by 68 ps and cannot take a stage out. The
       one-flop branch of ``completion_gate`` ended 111 ps past it in run final-6.
     - minor
     - None. The new registers stay within 500 ps of the mean (-0.089 to +0.188 ns).
     - sign-off ``clocks`` (port skew) of the change
   * - E7
     - The patches, the make targets and the ``well_count`` run were missing.
     - minor
     - ``eco/well_count/`` holds both patches, ``make eco-sources`` applies them, and the
       patched testbench has the run.
     - sign-off ``design`` and ``bench`` of the change
   * - F1
     - Stage A0 ends outside the window with no margin of its own. Placed at 7.5 ns it
       measured 6.569 ns with ideal clocks and 6.585 ns after the clock tree, against the
       window's 6.55 ns, with +0.100 ns of setup slack on the decision copies. The flow
       repairs A3 and E3 to margins of their own but not A0. With the 0.4 ns that routed
       wires and propagated clocks add to a stage by the plan's own estimate, A0 ends near
       6.97 ns, above the 6.63 ns budget, as A1 and A2 of release 1.2 were judged to do at
       6.47 and 6.48 ns placed. E3 (6.450 ns) and A3 (6.411 ns) are within 0.15 ns of the
       window's edge at placement.
     - serious
     - A0 is repaired to a stage margin of at least A3's. If repair cannot bring it inside
       the window, the sign of the pair difference is resolved in A1 from a carry-save
       difference registered in A0, since A1 has +1.35 ns after the clock tree. The speed
       grade is claimed only from a routed stage table inside the window.
     - run route-a0 routed A0 at 6.650 ns with the general margin, as found; with A0
       repaired to 0.3 ns, run route-b routed it at 6.088 ns and every stage inside the
       window (``runs/speed_2_0.rst``)
   * - F2
     - The 6.63 ns stage budget rests on the share of one path of run final-6 (0.870 ns).
       After the clock tree at 7.5 ns the share beside the least-slack path of each stage
       is 0.709 ns (E1) to 0.976 ns (A3), 0.911 ns for A0. A3 launches from the emission
       lanes through five balance stages and is captured on a store branch with one, which
       costs 0.43 ns of skew. A3 then has 6.524 ns and A0 6.589 ns, so a stage at the
       window's 6.55 ns edge fails on A3's end registers. The window's own ratio holds
       (6.55 / 4.7 = 1.394).
     - moderate
     - The budget of each stage is taken from the measured share at its end registers, or
       the window ends at 6.52 ns (4.66 ns at the low edge keeps the ratio), and the store's
       branches are balanced against the emission lanes.
     - Speed grade of release 2.0 (Stage budget) gives each stage its own budget, the
       period less the share beside its least-slack path, and ``scripts/stage_table.py``
       prints it. Run final-7, extracted: budgets 6.568 ns (E1) to 6.780 ns (A2), A3
       6.725 ns, all above the window's 6.55 ns edge, every stage under its budget (A0
       6.088 ns against 6.593 ns)
   * - F3
     - Clocking gives one memory lead of about 0.8 ns, set by input hold and not by the
       read path, while Speed grade of release 2.0 sets each lead from its own read and
       input paths, and ``flow/cts_post.tcl`` moves each lead by half the difference of
       those slacks up to 3.5 ns. The reviewed database was built with the 0.8 ns lead
       (0.741 to 0.868 ns at the slow corner, 0.339 to 0.381 ns at the fast). From its
       slacks the new rule gives ``survivor_ring[1]`` a lead of 0.748 + (5.125 - 0.483) / 2
       = 3.07 ns, made by delaying the register tree by about 2.3 ns, which no run has
       measured and the integration notes do not show.
     - moderate
     - One rule in both sections. The 0.8 ns lead already gives the reads +0.483 to +1.376
       ns after the clock tree, so the lead stays 0.8 ns, or else a clock tree run with the
       new rule records the leads, the insertion delay and the macro hold at both corners.
     - Clocking now gives the one rule, with the lead capped at 1.2 ns; route-b's tree
       stage logs each macro's lead and slacks (every macro at the cap), and sign-off
       read hold +0.043 ns at the fast corner
   * - F4
     - The integration notes (Timing at the ports, and the resets) still give release
       1.2's 5.5 ns for ``s_axis``, 3.8 ns for ``m_axis``, 3.4 ns for scan and 8.47 ns reset
       bounds, against 4.875, 3.375, 3.0 and 7.5 ns in the constraints. The front end's bus
       crosses the die with no spare flop stage, so its delay does not shrink with the
       period. A chip that keeps 5.5 and 3.8 ns leaves +0.018 ns at the ``s_axis`` capture
       and +0.039 ns at ``m_axis_tready`` after the clock tree, before routing.
     - moderate
     - The notes give the budgets of release 2.0 and state that the front end must deliver
       ``s_axis`` 0.625 ns sooner and the call sink take ``m_axis`` 0.425 ns sooner than in
       release 1.2.
     - the integration notes, Timing at the ports
   * - F5
     - The plan gives each pair decision about 35 loads and registers it twice. Synthesis
       gave each copy 35 or 36 loads (about 71 a decision), and placement cloned every copy
       again (32 flops) to 18 or 19 loads. The limit holds only through the clone step, and
       the count of 6,332 flops leaves out the 181 placement clones (6,513 placed). Every
       other steering register is within the limit: read copies 17 and 18 loads, the
       store's bank copies 23, length copies 5 and 6, the read cycle's slot cycle 22.
     - minor
     - The specification gives 35 loads a copy and four copies of each decision after
       placement, or the RTL registers four copies with ``keep``.
     - register fanout report of the placed database (none of 6,513 registers over 24
       loads), clone record of the run
   * - F6
     - Pipeline says that the next flow of a slot uses the running minimum in E3 at
       ``I0 + 2T + 5``. The emission lanes form ``o - m`` in E2 and register it at the end
       of ``I0 + 2T + 4``, which is what leaves 5 spare cycles with four lanes (13 with two).
       At E3 there would be 6.
     - minor
     - The text gives E2 at ``I0 + 2T + 4``.
     - ``length_sweep``, ``workload`` (the normalized metrics against the model)
   * - F7
     - ``scripts/stage_table.tcl`` prints the window as "4.7 to 6.5 ns" and passes with A0
       at 6.569 ns outside it, so a stage outside the window is never flagged, although the
       plan requires every stage inside it after closure.
     - minor
     - The window is printed to two decimals, and a stage outside it fails the table when
       the table is taken from a routed database.
     - ``scripts/stage_table.tcl`` fails route-a0's extracted table (A0 at 6.650 ns)
   * - F8
     - Flow 0 through A0. The flow 0 flag is registered from the pin stage at the end of
       ``I + 1``, again in the store at the end of ``I + 2``, and the initial pattern is
       read in A0 at ``I + 3``. A well of one flow cannot be formed (a well is whole beats
       of four flows), and 4-flow wells run back to back in one slot.
     - none
     - Holds. With the flow 0 copies or the length copies taken one cycle late, as in
       release 1.2, both runs fail.
     - ``traceback_jobs``, ``length_sweep``
   * - F9
     - A core reset alone and a cfg reset alone with A0 to A3 full. Every new flop resets
       asynchronously with the core, and the cfg reset reaches no decoder flop.
     - none
     - Holds. 4 of the 29 core resets of ``core_reset`` and 14 of the 46 cfg resets of
       ``cfg_reset`` came with A0 to A3 full, and both runs passed.
     - ``core_reset``, ``cfg_reset``
   * - F10
     - The running minimum with the new stage, ready from ``I0 + T + 7`` and used from
       ``I0 + 2T + 4``.
     - none
     - Holds with 5 cycles to spare at four lanes and 13 at two (T = 16). Both lane
       counts passed ``length_sweep`` and ``ties_and_limits`` at 7.5 ns.
     - ``length_sweep`` at four lanes, and at two lanes from a derived copy of the
       testbench (``make bench-lanes``)
   * - F11
     - The best, pointer, margin and ``e - m`` that meet in A3, and the penalties selected
       in A0, at every slot cycle.
     - none
     - Holds. A3 adds the ``e - m`` of its own state and flow at every ``t`` from 0 to 7,
       and the penalties follow the state in A0.
     - ``workload``, ``length_sweep``, ``ties_and_limits``
   * - F12
     - Port budgets at 7.5 ns: 2.625 ns inside the block for ``s_axis`` and 4.125 ns for
       ``m_axis``.
     - none
     - Holds. After the clock tree the ``s_axis`` capture has +0.643 ns, ``s_axis_tready``
       +1.548, ``m_axis_tready`` +0.464 and the ``m_axis`` outputs +2.635 ns. The plan's
       placed figures for the capture and ``m_axis_tready`` are 1.08 and 1.00 ns higher,
       because hold repair added a 0.70 ns delay cell on the ``s_axis`` inputs, and with
       propagated clocks the worst ``m_axis_tready`` path ends on a clock gate's enable.
     - route-b sign-off: ports, ``slack`` and ``clocks`` passed (setup +0.385 ns, port
       registers within 123 ps)
   * - F13
     - SRAM read at the slow corner against the capture register, and the lead of each
       macro.
     - none
     - Holds. Placed with ideal clocks the reads have -0.083 to +0.790 ns, and with the
       0.8 ns lead +0.483 to +1.376 ns, so the reads need at most 0.27 ns of lead before
       routing by lead less slack. Input hold at the fast corner is +0.134 to +0.165 ns with 0.34 to 0.38 ns
       of lead there, so hold still sets the lead.
     - route-b sign-off ``slack`` and ``macros`` passed (setup +0.385 ns); the tree stage
       logs each macro's read and input slacks
   * - F14
     - Hold at the fast corner on the new and moved flops.
     - none
     - Holds after the clock tree, with the worst hold slack into the candidates at
       +0.386 ns, the decision copies +0.497, the quad registers +0.271, the margin +0.338
       and the read, flow 0 and length copies +0.214 to +0.561. Paths from them have
       +0.102 ns or more.
     - route-b sign-off, hold +0.043 ns at the fast corner
   * - F15
     - Scan chains with 256 more flops.
     - none
     - Holds. The 6,419 ``core_clk`` flops form seven chains of 917 and the 94 ``cfg_clk``
       flops the eighth, 45.9 us a load at 50 ns.
     - ``scripts/scan_sim`` on route-b: eight chains shifted, seven of 917 and one of 94
