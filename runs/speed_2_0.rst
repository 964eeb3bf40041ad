Speed grade of release 2.0
==========================

These runs take the block from 8.47 to 7.5 ns (the specification, Speed grade of release
2.0). All of them ran at 8 threads, each in its own build folder, none of which started
empty: explore-1 and route-b ran in the checkout's build folder over databases of
earlier runs, and place-a0 and route-a0 in a copy of the checkout. Every stage of each
run was rebuilt, since the RTL or the constraints had changed.

Run route-b was named route-2 in the commit messages up to commit c834183, a name that
the table of ``runs.rst`` already gives to a run of release 1.0 at 8.47 ns.

Explore-1: release 1.2's RTL at 7.5 ns
--------------------------------------

Synthesis and placement of release 1.2's RTL (the change folded in) with the 7.5 ns
constraints, to see which paths the new period breaks. The flow's repair brought every
pipeline stage under the clock with ideal clocks:

.. code-block:: text

   E1 5.916  E2 6.108  E3 6.202  A1 6.467  A2 6.479  A3 6.360   ratio 1.095
   worst slack max -0.08   (well_buffer read data; survivor_ring read data -0.07)

Only the SRAM read captures missed, which a clock lead mends. The A stages held +0.31
to +0.51 ns with ideal clocks, which the 0.4 ns that propagated clocks and routed wires
added to a stage in final-6 would use up. This decided the new stage A0.

Place-a0: the new stage
-----------------------

The RTL with A0 (commit 6795181) at placement: 48,312 cells after synthesis (47,338 for
release 1.2's RTL), 6,332 flops (6,076), and a design area of 1,413,404 um2 with the
macros against 1,399,398.

.. code-block:: text

   E1 6.201  E2 5.695  E3 6.450  A0 6.569  A1 5.294  A2 6.147  A3 6.411   ratio 1.241
   A0: 6.569 ns lies outside the 4.7 to 6.5 ns design window

A0 carries the select, about 3.2 ns from the store's read copies, and the 18-bit pair
difference, about 3.3 ns. A1 has about 1.2 ns in hand. The review's F1 took A0 as
serious for this reason.

Route-a0: first routed database at 7.5 ns
-----------------------------------------

The same database carried through the clock tree, routing and the ECO stage with the
flow of release 1.2 (memory lead 0.8 ns, stage margins A3 0.4 and E3 0.3 ns) and the
pins placed by release 1.2's region constraints, not by the pin table. The flow's own
figures:

.. code-block:: text

   4_1_cts    worst slack max 0.10   worst slack min 0.10   tns max 0.00
   5_1_grt    worst slack max -0.07  worst slack min 0.10   tns max -0.14
   5_4_eco    before: worst slack max -0.03  min -0.02;  3 capacitance violations
   5_4_eco    after:  worst slack max 0.03   min 0.01;   6 cells new or resized, 16 nets routed again

``signoff run signoff/basecaller.toml`` with every check but the function checks, the
goals and the record (run signoff-a0, 22 checks) passed all 22:

=============================================  =========================================
Figure                                          Route-a0
=============================================  =========================================
Setup slack, func, slow / typical / fast        +0.031 / +1.371 / +1.736 ns
Hold slack, func, fast / typical / slow         +0.006 / +0.082 / +0.174 ns
Setup slack, shift, slow                        +5.481 ns
Power, workload at typical, clock network       28.67 mW, 6.67 mW
Port registers from the mean (core_clk)         232 ps (``core_reset.first_stage``)
Clock-pin slew at typical                       102.7 ps
Placed cells, cell area                         50,754, 823,718 um2
Static drop                                     0.071% on VDD, 0.070% on VSS
DRC (862 rules), LVS, antennas, router          0, clean, 0, 0
=============================================  =========================================

The stage table of its extracted database:

.. code-block:: text

   E1 5.980  E2 5.795  E3 5.901  A0 6.650  A1 5.686  A2 6.094  A3 5.875   ratio 1.169
   A0: 6.650 ns lies outside the 4.70 to 6.55 ns design window
   stage balance: FAIL

(The FAIL line is from the table of commit 7d1e900, which fails an extracted stage
outside the window; at the time of the run the table only printed it.) A0 kept only
the general 0.1 ns margin and routed 0.1 ns over the window, while A3 and E3, repaired
to 0.4 and 0.3 ns, came out at 5.88 and 5.90 ns. The next run gives A0 a margin of 0.3
ns and A3 0.2 ns, and drops E3's. Hold at the fast corner was +0.006 ns at an SRAM data
input (``traceback.survivor_ring[1]``), the least of any release, with the uniform 0.8 ns
lead. The database's pins are not release 1.2's, so it cannot be released.

.. image:: route_a0.png

Route-b
-------

RTL of commit c37d6d3, flow of commit 7d1e900: pins placed from
``flow/pins_release_1_2.csv``, scan chains joined to the fixed scan pins, a lead per
memory capped at 1.2 ns, the branches balanced again on global-route parasitics, the
fitted layer capacitance, and the margins A0 0.3 and A3 0.2 ns.
The flow's own figures:

.. code-block:: text

   4_1_cts    worst slack max 0.10   worst slack min 0.10   tns max 0.00
   4_1_cts    FLW-0933 every memory at the 1.2 ns cap (wanted 2.57 to 3.13 ns)
   5_1_grt    worst slack max 0.06   worst slack min 0.10   tns max 0.00, overflow 0
   5_1_grt    core_clk after fast: arrivals 1.189 to 1.321 ns, deviation 0.016 ns
   5_4_eco    before: worst slack max 0.38  min 0.04;  1 capacitance violation
   5_4_eco    after:  worst slack max 0.38  min 0.04;  1 cell resized, 0 violations

``make signoff NUM_CORES=8`` on that database: the project's own scripts all passed
(floorplan and pin check, stage table, fanout report, scan shift of all eight chains,
four-state reset check, views check and its self-test), and ``signoff run`` ended in
SIGNOFF FAIL with 25 checks passed. The failed check was ``record``, whose
``runs/signoff.csv`` still holds release 1.2's figures at 8.47 ns, and bench, coverage,
mutants and gate-level runs stood open under the rows of ``signoff/pending`` for the
locked ``registers`` run. The record row was added to ``signoff/pending`` after the run.

=============================================  ==================  ==================
Figure                                          Route-a0            Route-b
=============================================  ==================  ==================
Setup slack, func, slow / typical / fast (ns)   +0.031 / +1.371 /   +0.385 / +1.444 /
                                                +1.736              +1.768
Hold slack, func, fast / typical / slow (ns)    +0.006 / +0.082 /   +0.043 / +0.095 /
                                                +0.174              +0.197
Setup slack, shift, slow (ns)                   +5.481              +5.420
Power, clock network (mW)                       28.67, 6.67         29.10, 7.20
Goals (33.9 and 11.3 mW)                        not run             met
Port registers from the mean, core_clk          232 ps              123 ps
Clock-pin slew at typical                       102.7 ps            109.9 ps
Placed cells, cell area                         50,754, 823,718     50,777, 823,030
Static drop, larger rail                        0.071%              0.082%
Stage A0, ratio                                 6.650 ns, 1.169     6.088 ns, 1.137
Pins of release 1.2                             no                  yes
DRC (862 rules), LVS, antennas, router          clean               clean
=============================================  ==================  ==================

.. code-block:: text

   E1 5.878  E2 5.629  E3 5.974  A0 6.088  A1 5.356  A2 5.984  A3 6.010   ratio 1.137
   stage balance: PASS

The stage margin took A0 from 6.650 to 6.088 ns and the setup slack of the block from
+0.031 to +0.385 ns. The lead per memory and the balance at global route raised hold at
the fast corner from +0.006 to +0.043 ns, and the clock network drew 0.53 mW more, which
was not broken down by part. Route-b's build folder held the databases of
explore-1, so it is not a clean run, and its figures are not recorded in
``runs/signoff.csv``.

.. image:: route_b.png

Final-7: recorded sign-off from a clean checkout
-------------------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a clean clone of commit c834183
whose build folder started empty, on a machine that held no earlier build. RTL,
constraints and flow are those of route-b (commit 7d1e900; nothing under ``rtl/``,
``constraints/`` or ``flow/`` changed between the two commits). The flow took 42 minutes
and the whole target 79. Every result came out as route-b's: 48,304 cells after
synthesis, 50,777 placed, the same clone record and fanout state (``clone_record.csv``
and ``clone_state.csv`` equal byte for byte to ``runs/clone_record_2_0.csv`` and
``runs/clone_state_2_0.csv``), the same stage table, and a layout picture equal byte
for byte to ``route_b.png``. The flow's own figures were route-b's:

.. code-block:: text

   4_1_cts    worst slack max 0.10   worst slack min 0.10   tns max 0.00
   5_1_grt    core_clk after fast: arrivals 1.189 to 1.321 ns, deviation 0.016 ns
   5_4_eco    after:  worst slack max 0.38  min 0.04;  0 slew, capacitance or fanout violations

The project's own scripts passed: floorplan and pin check, stage table (ratio 1.137),
fanout report, scan shift of all eight chains (seven of 917 flip-flops and one of 94),
four-state reset check, views check (worst difference 0.81 ps against 10 ps) and its
self-test. ``signoff run`` ended as follows:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row basecaller:record:*: remove the row
           note: 15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL basecaller (not signed off): 25 passed; failed: record; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults

With ``--record`` the run wrote its figures to ``runs/signoff.csv`` and then found
nothing to hold under the row that had kept ``record`` open, so that row failed. The row
was removed and the file committed. With the row removed, ``signoff run
signoff/basecaller.toml --only bench,size,placement,routing,power,slack,constrained,exceptions,record``
on the same build compared the run's figures with the file:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PARTIAL basecaller (not signed off): 8 passed; open: bench; not run: lock, design, ...

Bench, coverage, mutants and gate-level runs stand open under the rows of the locked
``registers`` run, as in route-b.

=============================================  ==========================================
Figure                                          Final-7
=============================================  ==========================================
Setup slack, func, slow / typical / fast (ns)   +0.385 / +1.444 / +1.768
Hold slack, func, fast / typical / slow (ns)    +0.043 / +0.095 / +0.197
Setup slack, shift, slow (ns)                   +5.420
Power, clock network (mW)                       29.10, 7.20 (goals 33.9 and 11.3)
Port registers from the mean, core_clk          123 ps
Clock-pin slew at typical                       109.9 ps
Mean core_clk arrival, slow                     2.921 ns
Cells after synthesis, logic cells              48,304, 38,250
Placed cells, cell area                         50,777, 823,030 um2
Wire                                            2,789 mm, 349,626 vias
Static drop, larger rail                        0.082% (0.98 mV)
DRC (862 rules), LVS, antennas, router          clean
=============================================  ==========================================

Stage budgets of final-7
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/stage_table.py`` as it now stands, with the budget of each stage (review F2),
was run on final-7's routed database and SPEF. The table is the one above, and the
budgets are:

.. code-block:: text

   budget E1  6.568 ns (share 0.932 ns, least slack +0.690 ns at decoder_core.lane_pair[3].emission_unit.late_clip$_DFF_PN0_)
   budget E2  6.683 ns (share 0.817 ns, least slack +1.053 ns at decoder_core.lane_pair[2].emission_unit.square[16]$_DFF_PN0_)
   budget E3  6.738 ns (share 0.762 ns, least slack +0.764 ns at decoder_core.lane_pair[0].emission_unit.normalized_emission[15]$_DFF_PN0_)
   budget A0  6.593 ns (share 0.907 ns, least slack +0.567 ns at decoder_core.lane_pair[2].acs_unit.candidate[83]$_DFF_PN0_)
   budget A1  6.671 ns (share 0.829 ns, least slack +1.358 ns at decoder_core.lane_pair[1].acs_unit.quad_second[7]$_DFF_PN0_)
   budget A2  6.780 ns (share 0.720 ns, least slack +0.796 ns at decoder_core.lane_pair[2].acs_unit.best_margin[2]$_DFF_PN0_)
   budget A3  6.725 ns (share 0.775 ns, least slack +0.716 ns at decoder_core.store.metrics[1316]$_DFF_PN0_)

Every budget lies above the window's 6.55 ns edge. A3's share (0.775 ns) is 0.20 ns
under the 0.976 ns that the review measured after the clock tree, since the branches are
balanced again on global-route parasitics. The stage margins of 0.3 ns (A0) and 0.2 ns
(A3) stay in the flow.

Layer capacitance on final-7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fit of ``flow/rc.tcl`` had been made on one routed database of release 1.2. ``make
rc-fit``, its generator, was written afterwards and run on final-7's databases (the
routed one, and the one after global route, which it routes again globally with the
flow's settings):

.. code-block:: text

   rc_fit: 4034 signal nets over 100 um, 1361 mm of wire on Metal2 to Metal5 (0.00% more on other layers, left out)
   rc_fit: ::rc_layer_capacitance {Metal2 0.0001465 Metal3 0.0001621 Metal4 0.000143 Metal5 0.0001659} (pF/um)
   rc_fit: fit over extraction, 10th/50th/90th percentile: -20.0% / -1.1% / +30.1%
   rc_fit: values in use over extraction, 10th/50th/90th percentile: -19.5% / -0.5% / +30.7%
   rc_fit: global-route estimate over extraction, 645 nets over 400 um, 10th/50th/90th percentile: -18.2% / +4.1% / +34.0%

The values in use (Metal2 0.1547, Metal3 0.1606, Metal4 0.1452, Metal5 0.166 fF/um) are
within 5.3% of this fit, Metal2 the furthest, so they were kept. A fit by layer length
alone leaves a spread of about 20 to 30% either way on single nets, which the slew and
capacitance margins of 80% cover. The decoded signal wire (2,524 mm) and the clock nets'
(265 mm, decoded the same way and left out of the fit) add up to sign-off's 2,789 mm.

Release-4: release run on main
------------------------------

``make finish NUM_CORES=8`` at commit 394f679, from an empty build folder, rebuilt
final-7's database exactly (placed database, DEF and netlist equal byte for byte, GDS
equal by KLayout's layout compare; the SPEF differs in its date line only). On that
database, ``signoff run signoff/basecaller.toml --release`` at commit 392f12d ran every
check with the release bars, under which nothing may stand open:

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 85 s
           fail run/test=registers: BENCH FAIL cycle 23501: 0 of 16 reads were raised once the port was ready, ...
   ERROR coverage     1 of 2 items passed, 87 s
   ERROR mutants      0 of 1 items passed, 284 s
   FAIL  gatesim      20 of 22 items passed, 383 s
   PASS  drc          3 of 3 items passed, 691 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL basecaller (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults

The four failed checks are the rows of ``signoff/pending``, all from the locked
``registers`` run; every other check passed with the release bars, the record within 2%
among them. Release 2.0 is therefore not declared.
