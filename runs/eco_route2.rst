Incremental ECO on the route-2 database
=======================================

The ECO stage (``flow/eco.tcl``) now repairs the routed database in place and keeps the
wire of every net it does not touch. It was run on the routed database of run route-2
(flow variant ``ecodev``, 4 threads, script of commit 62da20e before the repeater resize was added), whose only real miss is the capacitance on
``survivor_ring[1]`` ``A_DOUT[60]`` at the slow corner (67.97 fF against 64 fF).

Cause
-----

The previous stage destroyed every signal wire and routed the whole design again, which
gave back 0.31 ns of setup and left the capacitance miss in place. Three faults lay
behind it.

- ``extract_parasitics`` rewrites every wire of the block it reads. It joins the
  router's two-point segments into trees and drops every patch wire (87,399 on route-2,
  none after one extraction). The stage extracted its own database before repairing it,
  so the router then read joined wires with an end extension after a turn (DRT-1010 on
  ``net604``, ``net752`` and 37 more nets in the first fifth of the die), and any net left
  alone lost its minimum-area patches. The routed database is now extracted in a separate
  OpenROAD session, and the ECO session reads that SPEF at each corner's factor.
- repair_design read no parasitics (EST-0027). With the resizer's source set to detailed
  routing after ``read_spef`` the checks see the extracted 68 fF, but repair_design then
  builds every net's tree from global routes, which a database read back from disk does
  not have: it stops with RSZ-0074 after ``global_route -start_incremental`` and crashes
  in ``getPinGridPositions`` without it. The stage therefore puts a ``sg13g2_buf_4`` at
  the driver of each net that the extracted checks show over its slew or capacitance
  limit, made in odb, since ``insert_buffer`` stops in the placer's legalization
  (SIGFPE in ``pointOffMacro``) before any detailed_placement in the session.
- Read back from disk, an unchanged route-2 database shows 879 markers in the
  detailed router's own check (600 Metal1 and 277 Metal2 spacing, 2 on Metal4), with no
  edit at all and with the fillers in place. Every one involves a clock net, which
  carries the tree's non-default rule. Sign-off DRC of route-2 had no marker. Iterations
  0 to 2 keep all 879, and the fourth (iteration 3, as in the route stage, where
  2,149 fell to 105) takes them to 5, so the route must run to the stock limit.

Fix
---

``flow/eco.tcl`` runs: the separate extraction, ``read_spef`` per corner, the parasitics
source set to detailed routing, the pass-through for a database without misses,
``remove_fillers``, ``global_route -start_incremental``, a buffer at each extracted slew or
capacitance violator, ``repair_timing`` only where setup or hold is negative,
``detailed_placement`` with every unchanged cell locked, ``odb::dbWire_destroy`` on each
net whose pins changed or whose cells moved, ``global_route -end_incremental`` and
``detailed_route``. A route that stops with DRT-1010 or DRT-1231 has the named nets'
wires removed and runs again, four times at most, and fails otherwise. Antenna repair,
fill and ``global_connect`` follow, and the database is written before the last
extraction.

Run
---

The stage was run as the ``eco`` target runs it, on a copy of route-2's ``5_route.odb``
(``make -C $FLOW_HOME ... FLOW_VARIANT=ecodev NUM_CORES=4 run RUN_SCRIPT=flow/eco.tcl
RUN_LOG_NAME_STEM=5_4_eco``), followed by the stock finish (``do-6_final.sdc do-6_report
do-gds``) and ``signoff run --only electrical,slack,routing``. The stage's own lines::

    [INFO FLW-0960] eco before: 0 slew violations
    [INFO FLW-0960] eco before: 1 capacitance violations
    [INFO FLW-0960] eco before: 1 fanout violations
    [INFO FLW-0967] eco: eco_buffer_1 at the driver traceback.survivor_ring[1].sram.macro/A_DOUT[60] (1998.41, 290.11 um)
    [INFO FLW-0961] eco: 1 cells new or resized
    [INFO FLW-0962] eco: 2 nets routed again: {traceback.survivor_ring\[1\].sram.macro_data\[60\]} eco_net_1
    [INFO DRT-0199]   Number of violations = 882.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 879.     (iterations 1 and 2)
    [INFO DRT-0199]   Number of violations = 5.       (iteration 3)
    [INFO ANT-0002] Found 0 net violations.
    [INFO FLW-0960] eco after: 0 slew violations
    [INFO FLW-0960] eco after: 0 capacitance violations
    [INFO FLW-0960] eco after: 1 fanout violations

The buffer was legalized 23.8 um away, at (1998.24, 313.74) um above the macro's pin
edge. The flow's remaining fanout count is ``place13124`` with its antenna diodes (11),
which sign-off counts as 6 and passes.

This run ended the detailed route after iteration 3 (``-droute_end_iter 3``), which left 5
same-net Metal2 spacing markers on five clock nets in the router's own report. Sign-off's
routing check holds such nets to the LEF's spacing and found no violation. The script
keeps the stock limit of 64, so that the route goes on
to the iterations that cleared the route stage (23 markers after iteration 4, none after
the guide-tile pass). That setting was not run again in the time available.

Of the 49,184 nets, 622 left the stage with a different wire: the two nets of the buffer,
514 clock nets and about 100 of their neighbours, which iteration 3 rerouted locally for
the markers above. Every other wire was kept, and the result's DEF holds 87,628 patch wires against
route-2's 87,617.

Figures
-------

Sign-off figures are from ``signoff run`` on route-2 (recorded run) and on the ECO's
database. The stage table is ``scripts/stage_table.py`` with the extracted SPEF of each.

=============================  ==================  ==================
Figure                         Route-2             After the ECO
=============================  ==================  ==================
Setup WNS, slow (ns)           +0.351              +0.349
Setup WNS, fast (ns)           +2.095              +2.097
Hold WNS, slow (ns)            +0.089              +0.089
Hold WNS, fast (ns)            +0.021              +0.021
Capacitance misses             1 (67.97 fF)        0
Slew misses                    0                   0
Fanout misses                  0                   0
Routing check                  pass                pass (6 of 6)
Cells added                                        1 (sg13g2_buf_4)
ECO stage run time             48 min, full        35 min, 4 threads,
                               reroute, 8 threads  ``-droute_end_iter 3``
=============================  ==================  ==================

Worst slow-corner capacitance after the ECO is ``fanout18001/X`` at 298.7 fF against
300 fF, and the worst macro pin is ``survivor_ring[1]`` ``A_DOUT[4]`` at 57.69 fF.

Stage table (slow corner, derated, ns):

=======  ========  ========
Stage    Route-2   After
=======  ========  ========
E1       5.625     5.625
E2       6.014     6.014
E3       6.308     6.308
A1       7.180     7.179
A2       6.861     6.861
A3       6.526     6.527
Ratio    1.276     1.276
=======  ========  ========

What was not run or not checked
-------------------------------

- Sign-off ran only electrical, slack and routing on the ECO's database. DRC was started
  on its GDS (``--only drc``) under a 40-minute limit and did not finish; LVS, antenna,
  power, IR and the remaining checks were not run.
- The committed setting (``-droute_end_iter 64``) was not run. The demonstrated database
  came from ``-droute_end_iter 3``.
- repair_design and repair_timing were not exercised on a routed database. The first
  fails as described above; the second runs only on negative slack, which route-2 does
  not have, and may meet the same global-route limit.
- The DRT-1010 and DRT-1231 retry loop did not fire in the final run. It was seen to
  catch 39 DRT-1010 nets and route again in an earlier run that still extracted in the
  stage's own session.

Markers of the recorded run of commit 577e414
---------------------------------------------

Besides the minimum-area markers, the recorded sign-off of commit 577e414 (full reroute in
the old ECO stage) had three M2.b and one M2.a markers on Metal2:

=====  =========================  ==============================  ==========================================
Rule   Place (um)                 Net                             Cause
=====  =========================  ==============================  ==========================================
M2.b   401.85, 352.48             ``_03628_``                     20 x 175 nm notch beside a 15 nm jog; the
                                                                  router's patch filled it and was dropped
                                                                  by the in-session extraction
M2.b   1059.26, 829.25            ``net12782``                    5 nm notch beside a 5 nm jog, patch dropped
                                                                  the same way
M2.b,  62.1, 561.45               ``well_buffer[2]``              the wire leaves the ``A_DOUT[3]`` pin edge
M2.a                              ``macro_data[3]``               without extension and jogs, leaving 0.19 um
                                                                  of width and a 40 x 10 nm step; the router
                                                                  left no patch there
=====  =========================  ==============================  ==========================================

The first two go with the write order fixed in commit 517b45b. The third is the router's
own result at that pin after a full reroute; the incremental stage leaves that net's route-2
wire, which had no marker, in place.
