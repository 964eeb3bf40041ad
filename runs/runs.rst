Runs
====

Each row is one run of the flow on the full-size design, at 8.47 ns up to release-3 and at
7.5 ns from explore-1 on. Timing is at the slow
corner with ``constraints/func.sdc`` (5% derates, 250 ps setup uncertainty); before the
clock tree the clocks are ideal and parasitics are estimated from placement. From run
route-2 on, wires are taken at sign-off's slow-corner factor of 1.12. Area is the
standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place-1
     - f3975f7
     - placement
     - +0.05
     - 0
     - -0.65 (ideal clocks, SRAM inputs)
     - not run
     - not run
     - 714,935
     - ``synthesis.rst``, ``place_base.rst``
   * - place-2
     - 36ad902
     - placement with cloning
     - +0.05
     - 0
     - not measured
     - not run
     - not run
     - 723,534
     - ``place_clone.rst``, ``place_base.rst``
   * - route-1
     - 2389e5b
     - routed, GDS
     - +0.01
     - 0
     - -0.07 (6 endpoints)
     - 0
     - 0 (router)
     - not measured
     - ``route_base.rst``
   * - route-2
     - fd54c48 (RTL c7cd027)
     - routed, before the ECO stage
     - +0.351 (sign-off)
     - 0
     - +0.021 (sign-off, fast corner)
     - 0
     - 0 (router)
     - 872,995
     - ``route_closure.rst``
   * - route-2, ECO stage
     - 577e414 (RTL c7cd027)
     - repaired, routed again, GDS
     - +0.039 (sign-off)
     - 0
     - +0.086 (sign-off, fast corner)
     - 0
     - 50,489 at sign-off (50,485 minimum-area)
     - 878,059
     - ``route_closure.rst``, ``signoff.csv``
   * - route-2, incremental ECO
     - 62da20e (RTL c7cd027)
     - ECO on the routed database, GDS
     - +0.349 (sign-off)
     - 0
     - +0.021 (sign-off, fast corner)
     - 0
     - not run
     - not measured
     - ``eco_route2.rst``
   * - final-1
     - 3e57880 to routing, d49f299 for the ECO stage
     - routed, ECO, GDS; sign-off stopped
     - -0.49 routed, +0.06 after the ECO
     - 0
     - +0.077 (sign-off, fast corner)
     - 0
     - 0 (router)
     - 890,326
     - ``final_closure.rst``
   * - final-2
     - d173114 (database to routing of final-1)
     - ECO, GDS, recorded sign-off: SIGNOFF PASS
     - +0.059 (sign-off)
     - 0
     - +0.077 (sign-off, fast corner)
     - 0
     - 0 (sign-off)
     - 890,326
     - ``final_closure.rst``, ``signoff.csv``
   * - try-a1
     - 3e57880 with an A1 stage margin of 0.4 ns (6 threads)
     - routed
     - +0.35 (flow's extraction)
     - 0
     - +0.07 (flow's extraction)
     - 0
     - 0 (router)
     - not measured
     - ``final_closure.rst``
   * - final-3
     - a5fbcd5 (database to routing of try-a1)
     - ECO (nothing to repair), GDS, recorded sign-off
     - +0.352 (sign-off)
     - 0
     - +0.074 (sign-off, fast corner)
     - 0
     - 0 (sign-off)
     - 890,402
     - ``final_closure.rst``, ``signoff.csv``
   * - final-4
     - b73caf3, empty build folder, 8 threads
     - ECO (nothing to repair), GDS, recorded sign-off
     - +0.352 (sign-off)
     - 0
     - +0.074 (sign-off, fast corner)
     - 0
     - 0 (sign-off)
     - 890,402
     - ``final_closure.rst``, ``signoff.csv``
   * - final-4b
     - b73caf3, empty build folder, 6 threads
     - ECO (nothing to repair), GDS, recorded sign-off
     - +0.352 (sign-off)
     - 0
     - +0.074 (sign-off, fast corner)
     - 0
     - 0 (sign-off)
     - 890,402
     - ``final_closure.rst``
   * - release-1
     - b73caf3, database of final-4
     - ``signoff run --release``
     - +0.352 (sign-off)
     - 0
     - +0.074 (sign-off, fast corner)
     - 0
     - 0 (sign-off)
     - 890,402
     - ``final_closure.rst``, ``doc/release.rst``
   * - power-1.0
     - 206558d (flow inputs of b73caf3), empty build folder, 8 threads
     - GDS, sign-off
     - +0.352 (sign-off)
     - 0
     - +0.074 (sign-off, fast corner)
     - 0
     - 0 (sign-off)
     - 890,402
     - ``power_1_0.rst``
   * - tree-0 to tree-8
     - placement of power-1.0, 4 threads
     - clock tree (tree-8 to global route)
     - +0.16 (tree-8, global route)
     - 0
     - +0.10 (tree-8, global route)
     - 0 (tree-8)
     - not run
     - not measured
     - ``power_1_1.rst``
   * - trial-1
     - tree-6, 6 threads
     - ECO (nothing to repair), GDS, sign-off; ECO again with the 0.03 ns floor
     - +0.559 (sign-off); +0.557 after the ECO
     - 0
     - +0.006 (sign-off, fast corner); +0.031 after the ECO
     - 0
     - 0 (sign-off)
     - 786,072
     - ``power_1_1.rst``
   * - final-5
     - 2999b78, empty build folder, 8 threads
     - ECO (3 cells), GDS, recorded sign-off
     - +0.392 (sign-off)
     - 0
     - +0.049 (sign-off, fast corner)
     - 0
     - 0 (sign-off)
     - 794,029
     - ``power_1_1.rst``, ``signoff.csv``
   * - release-2
     - 8813ac2, database of final-5
     - ``signoff run --release``
     - +0.392 (sign-off)
     - 0
     - +0.049 (sign-off, fast corner)
     - 0
     - 0 (sign-off)
     - 794,029
     - ``power_1_1.rst``, ``doc/release.rst``
   * - eco-trial-1
     - working tree, first patch
     - ECO stage, routed
     - -1.875 (ECO stage, a counter D)
     - not measured
     - not measured
     - 0
     - 0 (router)
     - not measured
     - ``eco_1_2.rst``
   * - eco-trial-2
     - working tree, second patch
     - ECO stage, finish, sign-off without DRC
     - +0.389 (sign-off)
     - 0
     - +0.049 (sign-off, fast corner)
     - 0
     - not finished
     - not measured
     - ``eco_1_2.rst``
   * - final-6
     - 0ce2d16 (release 1.1's database rebuilt, change applied)
     - ``make signoff`` of both configurations
     - +0.391 (sign-off, change); +0.392 (release 1.1)
     - 0
     - +0.049 (sign-off, fast corner)
     - 0
     - 0 (sign-off)
     - 797,946 (change); 794,029 (release 1.1)
     - ``eco_1_2.rst``, ``signoff.csv``
   * - release-3
     - 0cf310b, database of final-6
     - ``signoff run --release`` of the change
     - +0.391 (sign-off)
     - 0
     - +0.049 (sign-off, fast corner)
     - 0
     - 0 (sign-off)
     - 797,946
     - ``eco_1_2.rst``, ``doc/release.rst``
   * - explore-1
     - 6795181 constraints with release 1.2's RTL (3a63cd7)
     - placement
     - -0.08 (SRAM read captures; every stage met)
     - -0.83
     - not run
     - not run
     - not run
     - 731,595
     - ``speed_2_0.rst``
   * - place-a0
     - 6795181
     - placement
     - -0.08 (SRAM read captures)
     - not read
     - not run
     - not run
     - not run
     - 745,601
     - ``speed_2_0.rst``
   * - route-a0
     - 6795181, flow of release 1.2 at 7.5 ns
     - ECO stage and GDS
     - +0.031 (sign-off, slow)
     - 0
     - +0.006 (sign-off, fast)
     - 0 (global route)
     - 0 (sign-off, 862 rules)
     - 823,718
     - ``speed_2_0.rst``
   * - route-b
     - 7d1e900
     - ECO stage, GDS and ``make signoff``
     - +0.385 (sign-off, slow)
     - 0
     - +0.043 (sign-off, fast)
     - 0 (global route)
     - 0 (sign-off, 862 rules)
     - 823,030
     - ``speed_2_0.rst``
   * - final-7
     - c834183 (flow of 7d1e900), clean checkout, empty build folder
     - ECO stage, GDS and ``make signoff SIGNOFF_ARGS=--record``
     - +0.385 (sign-off, slow)
     - 0
     - +0.043 (sign-off, fast)
     - 0 (global route)
     - 0 (sign-off, 862 rules)
     - 823,030
     - ``speed_2_0.rst``, ``signoff.csv``
   * - release-4
     - 392f12d, database of ``make finish`` at 394f679 (equal to final-7's)
     - ``signoff run --release``
     - +0.385 (sign-off, slow)
     - 0
     - +0.043 (sign-off, fast)
     - 0 (global route)
     - 0 (sign-off, release rules)
     - 823,030
     - ``speed_2_0.rst``
   * - final-8
     - 1a06240 (clean checkout, empty build folder), sign-off again at d8b0cd0 on its database
     - ECO stage, GDS and ``make signoff SIGNOFF_ARGS=--record``
     - +0.337 (sign-off, slow)
     - 0
     - +0.059 (sign-off, fast)
     - 0 (global route)
     - 0 (sign-off, 862 rules)
     - 818,467
     - ``regport_2_0.rst``, ``signoff.csv``, ``final_8.png``
   * - release-5
     - 91d0d05, database of final-8
     - ``signoff run --release``
     - +0.337 (sign-off, slow)
     - 0
     - +0.059 (sign-off, fast)
     - 0 (global route)
     - 0 (sign-off, release rules)
     - 818,467
     - ``regport_2_0.rst``
