Release 2.0 (not released)
==========================

Release 2.0 is to close release 1.2's function, register map, modes, outline and pins at
``core_clk`` 7.5 ns (133 MHz), with a fourth stage in the ACS lanes (the specification,
Speed grade of release 2.0). It is not released, and release 1.2 stands.

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at commit d8b0cd0 (run final-8), in a
clean checkout on the database that the same target built at commit 1a06240 from an empty
build folder, ended in SIGNOFF PASS with every check and every own script passing. Its
figures are in ``runs/signoff.csv`` (``runs/regport_2_0.rst``). ``signoff run
signoff/basecaller.toml --release`` on that database at commit 91d0d05 (run release-5)
passed 29 checks and failed ``mutants``: at a release only the locked testbench counts,
and it caught 25 of 30 drawn mutants against a bar of 26. Release 2.0 is therefore not
released.

=====================================  ==================================================
Figure (run final-8)                   Value
=====================================  ==================================================
Clock                                  ``core_clk`` 7.5 ns (133 MHz), ``cfg_clk`` 20 ns
Setup slack, ``func``                  +0.337 ns slow, +1.437 typical, +1.771 fast
Hold slack, ``func``                   +0.059 ns fast, +0.103 typical, +0.171 slow
Throughput                             125.1 decisions per 1000 cycles
Outline and pins                       2060.80 x 1288.00 um, pins of release 1.2
Cells                                  48,517 after synthesis, 50,356 placed
Static drop                            0.091% on the larger rail (3% allowed)
Power, workload at typical             29.07 mW, 7.18 mW of it in the clock network
DRC, LVS, antennas                     clean
Hand-off views                         checked, worst difference 0.65 ps
=====================================  ==================================================

Release 1.2
===========

Release 1.2 adds the register WELL_COUNT at address 0x003, with the wells whose last call
beat has been transferred and the wells closed by the 128-beat rule since the last core
reset, and the field REVISION (1) in bits 7:4 of INFO. Firmware can read both counts at
any time without stopping traffic (the interface specification, Register map and Well
counts). Nothing changes at the ports, the pins, the outline or the placement of release
1.1's cells: the change is an engineering change on release 1.1's routed database, which
is neither placed nor routed again. The ECO can only run on release 1.1's routed
database. Its patches and scripts stay in ``eco/well_count/`` with the cone extraction
``scripts/eco_cones.py``, outside the build and CI, and they run at commit b0b810c, where
the make targets and the sign-off configuration of the change are. Release 1.2, and release 1.1 under it, are rebuilt from
a checkout of b0b810c with ``make signoff``. From release 2.0 on, the change is part of
the RTL and the testbench.

Release 1.2 of ``basecaller`` is the commit that names it in the README. Its design,
flow and sign-off files are those of commit 0cf310b, at which the release run ran, and
the commits after 0cf310b change only documents.
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at 0ce2d16 (run final-6) ran in a
clean checkout, but its build folder was not empty: release 1.1's base flow had been run
there by ``make finish`` at commit 2057257, whose flow inputs are the same, and a first
``make signoff`` at ce7a56c had stopped in the ECO stage. Final-6 applied the change in
the flow variant ``well_count`` to that base database, which was identical to final-5's,
and ended in SIGNOFF PASS for both configurations, with the project's own checks passing
on both databases.
``signoff run signoff/basecaller_well_count.toml --release`` on the changed database at
commit 0cf310b (run release-3) ended in SIGNOFF PASS with 31 checks, among them
``frozen`` and the four goals, the record within 2% (17 of 17) and nothing pending. ``runs/eco_1_2.rst`` records the change.

=====================================  ==================================================
Figure (run final-6)                   Value
=====================================  ==================================================
Clock                                  ``core_clk`` 8.47 ns (118 MHz), ``cfg_clk`` 20 ns
Setup slack, ``func``                  +0.391 ns slow, +1.832 typical, +2.140 fast
Hold slack, ``func``                   +0.049 ns fast, +0.124 typical, +0.221 slow
Throughput                             125.1 decisions per 1000 cycles
Outline                                2060.80 x 1288.00 um, unchanged
Cells                                  202 added to release 1.1's database, none moved
                                       or removed, 379 nets routed again
Static drop                            0.065% on VDD, 0.080% on VSS (3% allowed)
Power, workload at typical             25.45 mW, 6.32 mW of it in the clock network
DRC, LVS, antennas                     clean
=====================================  ==================================================

Nothing is open against the specification's limits or the goals of the release. The
release run's DRC left out the kit's extra rules, which the DRC of final-6 ran (862 rules,
no marker), and neither checked density. The hand-off views of release 1.2 keep the names
and form of release 1.1's and are built by ``make eco-checks`` into
``build/flow/views_well_count``. The weaknesses that remain are listed in the README.

Release 1.1
===========

Release 1.1 cuts the block's power in the workload run from 39.36 to 25.43 mW, and that of
its clock network from 20.04 to 6.31 mW, at the same frequency, function, outline, pins
and memories. The RTL, the testbench and the constraints are those of release 1.0. The
clock tree is new (the specification, Clocking): every register is clocked through its
gate, a root buffer, a branch buffer and a leaf buffer sized to its load, and the tree
builder joins only the gates. The ECO stage now also repairs hold under 0.03 ns, the
stage stamps no longer hold absolute paths, placement joins the supply pins of its macro
output buffers, and scan chain 7 has the budget of ``cfg_clk`` in sign-off's
configuration. The hand-off views keep their names and form, with the new tree's latency
(the integration notes, Clocks and resets).

Release 1.1 of ``basecaller`` is commit 8813ac2, which records run final-5. ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record`` built that run from an empty build folder at commit
2999b78, whose flow inputs 8813ac2 keeps, and ended in SIGNOFF PASS with both power goals
met and the project's own checks passing. ``signoff run signoff/basecaller.toml
--release`` on the same database at 8813ac2 (run release-2) ended in SIGNOFF PASS with 30
checks, the record within 2% and nothing pending. ``runs/power_1_1.rst`` records both.

=====================================  ==================================================
Figure (run final-5)                   Value
=====================================  ==================================================
Clock                                  ``core_clk`` 8.47 ns (118 MHz), ``cfg_clk`` 20 ns
Setup slack, ``func``                  +0.392 ns slow, +1.833 typical, +2.140 fast
Hold slack, ``func``                   +0.049 ns fast, +0.124 typical, +0.221 slow
Throughput                             125.1 decisions per 1000 cycles
Outline                                2060.80 x 1288.00 um
Cells                                  47,680 after synthesis, 794,029 um2 of cells
Static drop                            0.065% on VDD, 0.080% on VSS (3% allowed)
Power, workload at typical             25.43 mW, 6.31 mW of it in the clock network
DRC, LVS, antennas                     clean
=====================================  ==================================================

Nothing is open against the specification's limits or the goals of the release. The
release run's DRC left out the kit's extra rules, which the DRC of final-5 ran (862
rules, no marker), and neither checked density. No
register got a new enable, no cell power was recovered on paths with slack, and the
memory lead still counts from the mean of all registers; the README lists these with
the weaknesses that remain from release 1.0.

Release 1.0
===========

Release 1.0 of ``basecaller`` is commit b73caf3. It contains the RTL with four
add-compare-select lanes, the testbench and reference model, the constraints of the
modes ``func`` and ``shift``, the flow that builds the routed block from a clean
checkout, and the scripts that write and check the hand-off views described in the
integration notes. The views themselves are built by ``make views`` and are not part of
the repository.

The release was signed off on the database of run final-4, which ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record`` built from an empty build folder at b73caf3. That
run ended in SIGNOFF PASS with the project's own checks passing, and
``signoff run signoff/basecaller.toml --release`` on the same database (run release-1)
ended in SIGNOFF PASS with nothing pending. ``runs/final_closure.rst`` records both.

=====================================  ==================================================
Figure (run final-4)                   Value
=====================================  ==================================================
Clock                                  ``core_clk`` 8.47 ns (118 MHz), ``cfg_clk`` 20 ns
Setup slack, ``func``                  +0.352 ns slow, +1.766 typical, +2.095 fast
Hold slack, ``func``                   +0.074 ns fast, +0.148 typical, +0.210 slow
Throughput                             125.1 decisions per 1000 cycles
Outline                                2060.80 x 1288.00 um
Cells                                  47,680 after synthesis, 50,355 placed
Static drop                            0.125% on VDD, 0.088% on VSS (3% allowed)
Power, workload at typical             39.36 mW
DRC, LVS, antennas                     clean
=====================================  ==================================================

Nothing is open against the specification's limits. The release run's DRC ran 590 of
the deck's rules and left out the kit's extra rules, which the DRC of final-4 ran (862
rules, no marker). Neither checked density, and both treat the SRAMs as black boxes.
The weaknesses listed in the README remain. Survivors of the mutant draw that have not
been examined are among them, and the testbench does not yet start from random initial
values.
