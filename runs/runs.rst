Runs
====

Each row is one run of the flow on the full-size design at 8.47 ns. Timing is at the slow
corner with ``constraints/func.sdc`` (5% derates, 250 ps setup uncertainty); before the
clock tree the clocks are ideal and parasitics are estimated from placement. Area is the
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
