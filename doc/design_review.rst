Design review
=============

The review of the plan raised the findings R1 to R27 below, and a second review added S1
to S3. The clock tree of release 1.1 (the specification, Clocking) was reviewed before it
was built into the release, and added C1 to C7. The engineering change of release 1.2
(the specification, Engineering change of release 1.2) was reviewed with the requirements,
its plan, the RTL patch and the extracted cones, against a trial of the change on the
routed database, and added E1 to E7. Every finding is carried by the specification. The
last column names the testbench run (``+test=...``), the check or the run record that
covers it.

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
       ``test_decode_by_schedule`` (4 and 2 lanes), elaboration at 2 lanes
   * - R9
     - A core reset lets the ``cfg_clk`` side acknowledge a refused write, or repeats a
       request so that its acknowledge lands on the next one.
     - moderate
     - Holds without reset, fields registered on the first rise, ``reg_ack`` held back by
       a ``cfg_clk`` copy of the core reset.
     - ``core_reset`` (refused table write, short resets in penalty-write traffic),
       ``cfg_reset`` (write cut by a cfg reset), both from random initial values at 40
       seeds (``make bench-seeds``)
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
