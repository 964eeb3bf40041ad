Closure runs final-1 and final-2
================================

Run final-1 built the design from an empty build folder in a clean checkout of commit
3e57880, through synthesis, placement, the clock trees and routing, with three changes
against run route-2, each taken from a route-2 miss:

- Every macro output whose farthest load lies more than 150 um from the pin gets a
  dont-touch ``sg13g2_buf_4`` at the pin after placement (80 of them). Route-2 had
  estimated ``survivor_ring[1]`` ``A_DOUT[60]`` under the flow's 51 fF before routing and
  extracted it at 68 fF against the pin's 64 fF.
- Hold is repaired to 0.15 ns instead of 0.1 ns, since route-2 kept 0.021 ns of it at
  sign-off's fast corner.
- The fanout report leaves antenna diodes out. The 30 loads of
  ``reg_port_core.access_address[0]`` on route-2 were 17 logic loads and 13
  ``sg13g2_antennanp`` diodes, which sign-off's fanout check does not count either.

The RTL of commit 3e57880 differs from the frozen RTL only in assertions and the lane
count check (commit 65d053d), which leave the synthesized logic unchanged.

Flow figures
------------

Timing is the flow's at the slow corner with sign-off's derates and uncertainty and
wires at the corner factors. The routed column is the flow's own extraction, read by
the ECO stage before any repair.

=======================  ==========  ==========  ============  ==========  ==========
Figure                   Placement   After tree  Global route  Routed      After ECO
=======================  ==========  ==========  ============  ==========  ==========
Setup WNS (ns)           +0.18       +0.28       +0.12         -0.49       +0.06
Setup TNS (ns)           0           0           0             -1.68       0
Hold WNS (ns)                        +0.10       +0.10         +0.08       +0.08
Hold buffers                         1,636       415 more
Utilization              55%         60%         61%           61%         61%
Overflow                                         0
Router violations                                              0           0
Capacitance misses                                             2           0
=======================  ==========  ==========  ============  ==========  ==========

Stage times on 8 threads: synthesis 1.2 minutes, floorplan 1, placement 11, clock
trees 8, global route 16 and detailed route 72 minutes (antenna repair and its second
route included).

What routing broke
------------------

The routed database missed setup by 0.49 ns on six ``traceback.engine[1].unit.quality``
endpoints. Every one ran through ``fanout20785``, an ``sg13g2_buf_1`` that repair had
put in at global route to split a fanout of the phase decode. Routed, its net carried
0.315 pF against the cell's 0.3 pF, with a 1.99 ns slew and 1.58 ns of delay::

    2    0.277    0.448    0.634    5.650 ^ place14182/X (sg13g2_buf_4)
    8    0.315    1.986    1.582    7.232 ^ fanout20785/X (sg13g2_buf_1)
    8    0.035    0.245    0.814    8.046 ^ place14181/X (sg13g2_buf_1)
    ...
                                   -0.489   slack (VIOLATED)

``fanout18081`` (0.31 pF) was the second capacitance miss. Like ``A_DOUT[60]`` on
route-2, both are long nets whose routed load came out at least 30% above the estimate
that repair worked to before routing (repair leaves a net at 80% of its limit at most),
so the capacitance margin did not cover them.

ECO stage
---------

The stage of commit 62da20e (extraction in a session of its own, the extracted loads
read with the parasitics source set to detailed routing, repeaters over their limit
resized, any other driver buffered at its pin, and only touched nets routed again)
resized the two buffers to ``sg13g2_buf_4`` and routed four nets again::

    [INFO FLW-0960] eco before: 2 capacitance violations
    [INFO FLW-0972] eco: fanout20785 resized from sg13g2_buf_1 to sg13g2_buf_4
    [INFO FLW-0972] eco: fanout18081 resized from sg13g2_buf_1 to sg13g2_buf_4
    [INFO FLW-0961] eco: 2 cells new or resized
    [INFO FLW-0962] eco: 4 nets routed again: net18080 net14181 net15130 net20784
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0960] eco after: 0 capacitance violations

Setup came back to +0.06 ns with no timing repair, since the resized buffers took
1.3 ns off the failing paths. The detailed router's own check showed about 890 markers
on the clock nets' non-default rule after the database was read back, which its fourth
iteration cleared, as in the ECO run on route-2 (``eco_route2.rst``).

Sign-off of final-1 was stopped after 13 checks. It failed the grid check: the 80 macro
output buffers kept their dont-touch mark, and global_connect, which honours it, had left
their 160 supply pins on no net::

    FAIL  grid         6 of 7 items passed
        fail pins: 160 supply pins are on no net of their kind (global_connect ties
        cells that were added late): macro_output17910/VDD, macro_output17910/VSS, ...
    FAIL  electrical   19 of 20 items passed
        fail pending/*: nothing fails under the pending row basecaller:electrical: remove the row

Slack (36 of 36, setup +0.059 ns at the slow corner, hold +0.077 ns at the fast),
parasitics, corners, antennas, crossings, placement and the bench had passed. A scratch
session on the final database counted the 160 open pins, and none after the mark was
cleared and global_connect run again.

Run final-2
-----------

Commit d173114 clears the mark and runs global_connect before the ECO stage writes its
database, and stops the stage if any supply pin stays open. ``make signoff
SIGNOFF_ARGS=--record`` in the same checkout, moved to that commit, found the stamps of
synthesis to routing equal to their inputs, so it kept that database, which a clean
checkout of d173114 rebuilds unchanged, and ran the ECO stage, the finish, the
project's own checks, the views and sign-off again.

It ended in SIGNOFF PASS (commit d173114, 8 cores; the ECO stage took 36 minutes and
sign-off 45, DRC being the longest check)::

    PASS  grid         7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed, 2714 s
        note: density was not checked
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS basecaller: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures were committed in ``runs/signoff.csv`` at d9b876f, and final-3's replaced them.

=====================================  ===================================================
Figure                                 Run final-2 (sign-off)
=====================================  ===================================================
Setup WNS, func (ns)                   +0.059 slow, +1.776 typical, +2.102 fast
Setup WNS, shift (ns)                  +6.474 slow
Hold WNS, func (ns)                    +0.077 fast, +0.140 typical, +0.201 slow
Hold at the macro pins (ns)            +0.10 fast, +0.20 slow (``well_buffer[2]``)
Hold buffers                           2,051 (1,636 after the tree, 415 at global route)
Cells                                  47,680 after synthesis (38,074 logic), 50,341 placed
Cell area                              890,326 um2, 61.5% of the core
Wire length                            2.85 m, Metal2 to Metal5 only
Router and DRC violations              0 and 0
IR drop                                1.50 mV (0.125%) against 3% per rail
Power, workload at typical             39.35 mW, 20.04 mW of it in the clock tree
Clock latency, skew, pin slew          2.682 ns (slow), 0.499 ns, 122.2 ps (typical)
Port registers from the mean arrival   176 ps
Mutants caught                         26 of 30, 16 of 20 in control logic
Coverage                               99.2% of lines, 98.8% of branches
=====================================  ===================================================

The hold at the macro pins was read with the project's own OpenSTA session on sign-off's
SPEF of each corner (``report_checks -path_delay min`` to every macro input). Sign-off's
own slow report agrees: its worst hold path there ends at ``well_buffer[2]`` ``A_DIN``
at +0.2009 ns.

Hold, flow against sign-off
---------------------------

The flow repaired hold to 0.15 ns after the tree and at global route, and its own
extraction of the routed database read +0.08 ns at the fast corner. Sign-off read
+0.077 ns. The two agree to 4 ps, with the memories' fast views at -55 C and the cells'
at -40 C in both, and with the same corner factors on the wires. The shift mode,
which the flow does not time, has the same worst hold path (+0.077 ns). What the
routed database gave back from the repair target is the clock wiring: the worst paths
are scan connections between flops of the metric store on two different gated
branches, ``metrics[366]`` to ``metrics[878]``, whose routed clock arrival moved
apart from the estimate. Run route-2 lost 0.08 ns in the same place with a target of
0.1 ns; final-2 keeps 0.077 ns with 0.15 ns, at the price of 980 more hold buffers.

Project's own checks
--------------------

=========================  ===================================================================
Check                      Result on the final database
=========================  ===================================================================
floorplan and scan         passed: utilization 53.17% at the floorplan, strip gaps 109.68 um,
                           8 chains (7 of 870 or 871 flops on ``core_clk``, 94 on ``cfg_clk``)
stage table                passed on the 1.4 ratio (1.316); A1 at 7.523 ns lies outside the
                           plan's 7.4 ns window, open in ``signoff/pending``
register fanout            passed: 6,188 registers, none over 24 loads (133 antenna diodes
                           not counted); 104 cloned registers, every copy in the final netlist
scan shift simulation      passed, 8 chains shifted 999 cycles
four-state reset check     passed, no control output unknown 500 cycles after reset
hand-off views             passed within 10 ps at each corner; the self-test failed as meant
=========================  ===================================================================

Stage table, routed and extracted (``scripts/stage_table.py``)::

    E1       5.719  ...lane_pair[2].emission_unit.buffer_select[0]   ...emission_unit.late_clip
    E2       6.080  ...lane_pair[1].emission_unit.late_clip          ...emission_unit.square[18]
    E3       6.308  ...lane_pair[2].emission_unit.late_weight[1]     ...normalized_emission[15]
    A1       7.523  decoder_core.store.read_copy[27].bank_bit_clone2 ...acs_unit.pair_second[66]
    A2       6.826  ...lane_pair[0].acs_unit.pair_best[53]           ...acs_unit.second[6]
    A3       6.583  ...lane_pair[3].acs_unit.best[1]                 ...acs_unit.registered_metric[11]
    ratio 1.316 (A1 7.523 ns over E1 5.719 ns), limit 1.40

A1's worst path holds 0.385 ns of setup slack, but 1.25 ns of it is one
``sg13g2_a221oi_1`` driving 65 fF after routing (the library has no larger a221oi). The
flow repairs A1 only to the general 0.1 ns margin, and at global route the stage read
7.260 ns, so routing added 0.26 ns.

Stage window, third attempt (run try-a1)
----------------------------------------

A run of the same commit with ``STAGE_SETUP_MARGIN = A1 0.4 A3 0.5`` (flow variant
``try``, placement to global route) repaired A1's end registers to 0.4 ns::

    [INFO FLW-0951] stage A1: 560 end registers repaired with 0.55 ns of setup uncertainty
    [INFO FLW-0951] stage A3: 2144 end registers repaired with 0.65 ns of setup uncertainty

At global route, on placement-estimated wires, A1 read 7.059 ns against final-1's
7.260 ns, and every other stage was within 1 ps of final-1's. Routed, on its own
extraction at the corner factors, A1 read 7.289 ns and every stage lay inside the window
(ratio 1.274), with setup at +0.35 ns, hold at +0.07 ns and no slew, capacitance or
fanout miss::

    E1       5.721   E2       5.982   E3       6.285
    A1       7.289   A2       6.779   A3       6.558
    ratio 1.274 (A1 7.289 ns over E1 5.721 ns), limit 1.40

Hold buffers were 2,025 (1,623 after the tree, 402 at global route), detailed routing
took 47 minutes on 6 threads, and the routed database needed no ECO.

Run final-3
-----------

Commit a5fbcd5 sets that margin in the flow (``STAGE_SETUP_MARGIN = A1 0.4 A3 0.5``).
Its stages up to routing have the inputs with which run try-a1 was built, so try-a1's
database to routing became the base variant of the same checkout, now at a5fbcd5, and
``make signoff SIGNOFF_ARGS=--record`` kept it by its stamps and ran the ECO stage, the
finish, the project's own checks, the views and sign-off. Note that try-a1 ran on 6
threads and the other runs on 8. The stamps do not hold the thread count, and a clean
rebuild on 8 threads was not run, so its database may differ from this one in detail.

It ended in SIGNOFF PASS::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed, 3169 s
    SIGNOFF PASS basecaller: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ===================================================
Figure                                 Run final-3 (sign-off)
=====================================  ===================================================
Setup WNS, func (ns)                   +0.352 slow, +1.766 typical, +2.095 fast
Setup WNS, shift (ns)                  +6.472 slow
Hold WNS, func (ns)                    +0.074 fast, +0.148 typical, +0.210 slow
Hold at the macro pins (ns)            +0.11 fast, +0.21 slow (``well_buffer[2]``, own STA)
Hold buffers                           2,025 (1,623 after the tree, 402 at global route)
Cells                                  47,680 after synthesis (38,074 logic), 50,355 placed
Cell area                              890,402 um2, 61.5% of the core
Wire length                            2.85 m, Metal2 to Metal5 only
Router and DRC violations              0 and 0
IR drop                                1.50 mV (0.125%) against 3% per rail
Power, workload at typical             39.36 mW, 20.04 mW of it in the clock tree
Clock latency, skew, pin slew          2.683 ns (slow), 0.493 ns, 121.1 ps (typical)
Port registers from the mean arrival   179 ps
Mutants caught                         26 of 30, 16 of 20 in control logic
Coverage                               99.2% of lines, 98.8% of branches
Stage table                            ratio 1.274, every stage in 5.3 to 7.4 ns (A1 7.289)
=====================================  ===================================================

The ECO stage found nothing to repair and kept the routed database. The project's own
checks passed as in final-2: the floorplan and scan check, the stage table, the register
fanout report with the clone state, the scan shift simulation, the four-state reset check
and the views with their self-test. ``runs/signoff.csv`` now holds final-3's figures.

The layout of the signed-off database (run final-3), drawn by ``flow/image.py``:

.. image:: final_closure.png
   :width: 640

Clean rebuild and release run (runs final-4, final-4b and release-1)
--------------------------------------------------------------------

Run final-4 rebuilt the design from an empty build folder in a clean checkout of commit
b73caf3 with ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, from synthesis through
placement, scan stitching, the clock trees, routing, the ECO stage, the GDS, the views and
the project's checks to sign-off. Run final-4b did the same in a second clean checkout
with ``NUM_CORES=6``, the thread count of run try-a1. The flow inputs of b73caf3 are
those of a5fbcd5, since the later commits change only documents.

Both runs ended in SIGNOFF PASS with 29 checks passed, and their lines of sign-off
figures are equal character for character. Those figures equal final-3's, so the table
above holds for final-4 too, and ``runs/signoff.csv`` was rewritten unchanged. The LEF
abstracts of the two runs are equal byte for byte. The GDS files differ in their bytes,
which was not looked into further (the GDS header holds a date).

.. code-block:: text

   [INFO RSZ-0032] Inserted 1623 hold buffers.
   [INFO RSZ-0032] Inserted 379 hold buffers.
   [INFO RSZ-0032] Inserted 23 hold buffers.
   floorplan check: passed
   ratio 1.274 (A1 7.289 ns over E1 5.721 ns), limit 1.40
   fanout: PASS
   scan_sim: PASS, 8 chains shifted 999 cycles
   xcheck: PASS, no control output unknown in 500 core_clk cycles after reset, STATUS read 00000001
   views check: passed, tolerance 10 ps
   SIGNOFF PASS basecaller: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Run release-1 was ``signoff run signoff/basecaller.toml --release`` on the database of
final-4, in the same checkout. It passed 30 checks, its ``record`` check among them
(17 figures within 2% of ``runs/signoff.csv``), with nothing pending.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 592 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 715 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS basecaller: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run's DRC ran 590 of the deck's rules and left out the kit's extra rules.
The DRC of final-4 ran all 862 rules and found nothing. Density was checked by neither.
The installed ``signoff`` is version 1.6d. Its mutant draw differs from the one that
runs final-1 to final-3 read (``runs/mutants.rst``).
