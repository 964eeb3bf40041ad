Register-port repair of release 2.0
===================================

Two faults of the RTL were found by directed tests against the interface specification.
A core reset that began inside the cycle of ``reg_ack`` let the core see the answered
request's level again, perform it a second time and hold that answer into the next
request, which then took it as its own and was never performed. The RTL assertions were
disabled by reset alone, so scan shift, which opens every clock gate, tripped them.

The register port now carries a tag bit that the ``cfg_clk`` side turns over with each
request. The core returns the tag of the access it performed beside its acknowledge,
the ``cfg_clk`` side takes an acknowledge only with the tag of the request in flight, and
the core ends an answer when the request level falls or the tag turns over. The returned
tag has no reset, so a core reset changes one bit of the pair only, and
``constraints/func.sdc`` bounds the acknowledge to its ``cfg_clk`` synchronizer to 3.75 ns
so that its fall arrives before the tag that follows one ``core_clk`` cycle later. Every
RTL assertion rests from the rise of ``scan_en`` until the next reset of its domain, by a
flag that exists in simulation only.

Tests
-----

``make reg-port-reset`` runs 8,272 cases of a core reset timed from the rise of
``reg_ack`` with the next request raised in the cycle after it, in test mode and in
functional mode, at 4 and 2 lanes and at 7.5 and 8.47 ns. ``make scan-shift`` decodes and
drains a well in test mode and then shifts, captures and shifts again, at 4 and 2 lanes.

.. list-table::
   :header-rows: 1

   * - Check
     - RTL before the repair
     - After
   * - ``reg-port-reset``, test mode (2,560 cases per lane count, both periods)
     - 1,084 failed at each lane count
     - 0 failed
   * - ``reg-port-reset``, functional mode (1,576 cases per lane count, both periods)
     - 355 failed at each lane count
     - 0 failed
   * - ``scan-shift``, 4 and 2 lanes
     - ``no_flow_zero_record`` three cycles after ``scan_en`` rose
     - passed

Every failure of ``reg-port-reset`` was the next request answered with the repeat's data
(``INFO read answered with reg_rdata 0x00000000, reg_err 0, expected 0x00000014``, or a
CONTROL write of 1 that read back 0). Without the core's exit on a tag change the next
request is never answered (794 of the 2,068 cases of one lane count and period), so both
halves are needed. With the repair and the locked register master of this round, ``make
bench-seeds`` passed all 11 runs at every seed (20 each, 40 for ``registers``,
``core_reset`` and ``cfg_reset``).
Holding the assertions off on ``scan_en`` alone was not enough: ``well_buffers``'
``calls_apart`` then fired two capture cycles after a shift. A Yosys synthesis of the
RTL with and without the assertion change gave byte-identical netlists.

The sub-check of ``reg-port-reset`` that ``reg_ack`` never rises while the core is in
reset has not been seen to fail, because no RTL at hand raises a stale acknowledge there.
Only the test as a whole has been seen to fail.

Final-8: the flow and the recorded sign-off
-------------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a clean clone of commit
1a06240 whose build folder started empty. The flow took its usual course:

.. code-block:: text

   synthesis  48,525 cells (48,304 in final-7)
   3_5_place  worst slack max -0.07   tns max -0.55
   4_1_cts    worst slack max -1.38   worst slack min 0.10   tns max -38.10
   5_1_grt    worst slack max 0.09    worst slack min 0.10   tns max 0.00
   5_4_eco    worst slack max 0.34    worst slack min 0.06;  no cell changed

After the clock tree, the setup repair inserted a chain of 45 buffers
(``rebuffer21475`` to ``rebuffer21519``) on one net between an XOR and an XNOR of the A3
path from ``lane_pair[2].emission_unit.normalized_emission[1]`` to the metric store, one
buffer per iteration while the worst slack stood at -0.141 ns. Its own table ended at
+0.039 ns, yet the stage closed at -1.38 ns on that path. The repair after global route
recovered it to +0.09 ns, and 34 of the 45 buffers remain in the final netlist.

Its sign-off failed ``crossings`` alone, because the crossing entries of the tag did not
exist at 1a06240 and then named the core's tag register by its RTL name; synthesis names
it ``reg_port_core.acknowledge_tag``. With the entries of commit d8b0cd0 the check
passed 8 of 8 on the same database. ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``
then ran again in a clean clone of d8b0cd0 with the build folder of the first run, whose
flow inputs are the same, so every flow stage was kept and the own scripts and sign-off
ran again.

The second sign-off ended as follows (``build/signoff/base.log``):

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 135 s
   PASS  slack        36 of 36 items passed, 213 s
   PASS  gatesim      22 of 22 items passed, 600 s
   PASS  mutants      2 of 2 items passed, 1174 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 3020 s
   figures: ... synth_cells=48517 ... power_mw=29.067 period_ns=7.5 setup_slack_ns=0.33718 hold_slack_ns=0.059339 ...
   SIGNOFF PASS basecaller: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

========================================  ==============================  ==============================
Figure                                    Final-7 (before the repair)     Final-8
========================================  ==============================  ==============================
Setup, slow / typical / fast (ns)         +0.385 / +1.444 / +1.768        +0.337 / +1.437 / +1.771
Hold, fast / typical / slow (ns)          +0.043 / +0.095 / +0.197        +0.059 / +0.103 / +0.171
Power, clock network (mW)                 29.10, 7.20                     29.07, 7.18
Cells after synthesis, logic cells        48,304, 38,250                  48,517, 38,437
Placed cells, cell area (um2)             50,777, 823,030                 50,356, 818,467
Stage ratio                               1.137                           1.155
Port skew, clock slew (ps)                123, 109.9                      157, 113.6
Static drop, larger rail                  0.082%                          0.091%
Line and branch coverage                  99.2%, 98.8% (stand-in)         97.1%, 95.8%
Mutants, all / control                    27 / 18 (stand-in)              27 / 18
========================================  ==============================  ==============================

Coverage fell because the scan hold of the assertions adds lines in twelve modules that
no bench run reaches, since none of them shifts; ``make scan-shift`` reaches them. The
worst setup path at the slow corner runs from ``decoder_core.sequencer.schedule[0]`` to
``well_buffers.well_buffer[3].pin_data[0]``.

Release-5
---------

``signoff run signoff/basecaller.toml --release`` at commit 91d0d05, on final-8's
database, ran every check with the release bars:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1443 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)
           note: survivor 14 (all): rtl/job_queue.sv:54: ... value[28] stuck at 0 ...
           note: survivor 27 (all): rtl/acs_lane.sv:28: bit 1 of 'length + 1' inverted ...
           note: survivor 32 (all): rtl/acs_lane.sv:28: bit 2 of a constant inverted ...
   PASS  drc          3 of 3 items passed, 1143 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL basecaller (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

At a release only the locked bench counts. Its survivors are 12 and 16, which were
survivors before (``runs/mutants.rst``), 14, which only the extra bench catches, and 27
and 32, which the RTL's changed text brought into the draw. Both sit in one of the 16
copies of ``penalty_index`` that the index loop of ``acs_lane`` elaborates, where each
copy feeds a single compare, and a SAT proof with Yosys on the extracted cone of each
found no input that changes the compare (the same proof found a difference for mutant 45
on that cone). Sign-off's own proof gave up within its limit on both in release-5 and on
27 alone in final-8, where 32 was proved and replaced, so the draw there counted 26 of 30
for the locked bench. The proof scripts were run once and are not kept. A copy of the
RTL that inverts the same bits in the whole function is caught by ``length_sweep`` and
``random_backpressure``. Release 2.0 is therefore not declared.

Not checked in these runs: the flow's figures of final-8 were not compared with a second
build from an empty folder, and density was not checked by DRC.
