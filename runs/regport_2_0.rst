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
