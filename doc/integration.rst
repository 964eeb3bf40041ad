Integration notes
=================

The ``basecaller`` macro is a flat hard block with eight SRAMs, placed four times by the
chip. This document gives what the chip needs to place, connect, time and power it. The
ports and their behaviour are in the interface specification.

Release 2.0, not yet signed off, takes the block to ``core_clk`` 7.5 ns with release 1.2's
ports, pins, outline, supply pins and register map. What changes at the ports is the
budgets at 7.5 ns (Timing at the ports) and nothing else: the pins are placed from
release 1.2's pin table, which the floorplan check holds the database to. Inside, the
ACS lanes have a fourth stage (Pipeline stages), the memories are clocked early by a lead
of their own, and the figures of run final-8 (recorded, on a database built from an
empty build folder) are these: setup +0.337 ns and hold +0.059 ns at the block's worst
paths, 29.07 mW in the workload run at the typical corner with 7.18 mW in the clock
network, and a mean ``core_clk`` arrival of 2.880 ns at the slow corner. The registers on
port paths lie within 157 ps of that mean on ``core_clk`` and 88 ps on ``cfg_clk``. The
figures below that name final-5 or final-6 are release 1.2's.

The signed-off database of release 1.2 is that of run final-6 in the flow variant
``well_count``: release 1.1's routed database with the engineering change of release 1.2
(``runs/eco_1_2.rst``). Nothing changed at the ports: the names, directions, pin shapes,
layers, positions and order along each edge, the outline, the supply pins and every cell
of release 1.1 are where they were, as sign-off's ``frozen`` check confirmed. Timing at
the ports moved by at most a few picoseconds: setup +0.391 ns and hold +0.049 ns at the
block's worst paths, the same port budgets, and the counters that take ``m_axis_tready``
within 188 ps of the mean clock arrival. The workload power rose from 25.43 to 25.45 mW
and the clock network's from 6.31 to 6.32 mW. The register map gains WELL_COUNT and
INFO.REVISION (the interface specification). The figures below that name final-5 hold for
release 1.2 too, except where this paragraph gives its own.

The signed-off database of release 1.1 is that of run final-5 at commit 2999b78
(``runs/power_1_1.rst``), built by ``make signoff`` from an empty build folder in a clean
checkout. Its clock tree differs from release 1.0's (run final-4 at commit b73caf3,
``runs/final_closure.rst``), while the RTL, floorplan, pins and grid are the same. A
figure that names final-3 or final-4 was read on release 1.0's database and still holds
where it does not depend on the tree. Some figures of the timing models and the
keep-outs were read on runs final-1 and final-2 from the same floorplan and say so. The
views listed under Views are written by ``make views`` and by ``make signoff``.

Outline and pins
----------------

The die is 2060.80 x 1288.00 um (1.6:1, wide side horizontal). The core is inset by
17.76 um at the west edge, 18.90 um at the south edge and 17.92 um at the east and north
edges. ``flow/floorplan.tcl`` derives the outline from the synthesized standard-cell area
after scan replacement and the 667,803 um2 of macros at 53% starting utilization.

Every signal pin is a 0.20 x 0.72 um rectangle that touches the die edge. The positions
below run along the edge from the die's lower left corner. They were read from the
abstract of run final-3, and every pin lies where it lay in the abstract of run final-1.

==============================  =====  ======  ================================
Ports                           Edge   Layer   Position along the edge (um)
==============================  =====  ======  ================================
``s_axis_tdata``,               West   Metal3  602.70 to 743.82
``s_axis_tvalid``,
``s_axis_tlast``,
``s_axis_tready`` (67 pins)
``m_axis_tdata``,               East   Metal3  291.06 to 967.26
``m_axis_tvalid``,
``m_axis_tlast``,
``m_axis_tready`` (35 pins)
``core_clk``                    South  Metal2  1150.56
``core_rst_n``                  South  Metal2  1149.60
``cfg_clk``                     South  Metal2  289.44
``cfg_rst_n``                   South  Metal2  285.60
``reg_*`` (80 pins)             South  Metal2  311.52 to 863.52
``scan_in``, ``scan_out``       South  Metal2  287.04 to 1864.32
(16 pins)
``scan_en``                     South  Metal2  18.72
``test_mode``                   South  Metal2  298.08
==============================  =====  ======  ================================

The ``s_axis`` pins lie in the opening between ``well_buffer[1]`` and ``well_buffer[2]``,
the ``m_axis`` pins between the two survivor rings, and ``core_clk`` and ``core_rst_n``
below the gap between ``emission_table[1]`` and ``survivor_ring[1]``, through which the
clock tree enters. Signals route on Metal2 to Metal5 inside the block.

Halos and keep-outs
-------------------

The abstract obstructs Metal1 to Metal5 over the whole outline, so the chip routes
nothing across the block below TopMetal1 and reaches the signal pins from outside the
edge. TopMetal1 is left open between the supply pins, which cover every TopMetal1 shape
of the block (the abstract writer counted none outside them on final-3), so a chip wire
there meets no metal of the block. The specification keeps TopMetal1 for the block's
grid and TopMetal2 for the chip, and the abstract has no shape on TopMetal2.

Inside the block the placement keep-outs below hold on the final database of run
final-1. They are written by ``flow/macros.tcl`` and need nothing from the chip.

===============================================  ==========================================
Keep-out                                         Extent on final-1
===============================================  ==========================================
halo of each of the eight macros                 20 um on every side, hard, cut off at the
                                                 core edge
north-strip gaps (between ``well_buffer[0]``,    hard, x 254.56 to 364.24 um and 1148.72 to
``emission_table[0]`` and ``survivor_ring[0]``)  1258.40 um, y 1151.30 to 1270.08 um
south-strip gaps (between ``well_buffer[3]``,    soft (global placement only), same x,
``emission_table[1]`` and ``survivor_ring[1]``)  y 98.90 to 217.68 um
south channel under the south strip              80 um (y 18.90 to 98.90 um), open to cells
===============================================  ==========================================

No halo between the block's edge and the chip's own cells has been derived.

The abstract carries no antenna figures, so the chip's antenna check cannot see the
gates behind the block's inputs. The chip must place an ``sg13g2_antennanp`` beside each
net that enters the block and beside each gate that the block drives, before global
routing.

Power
-----

``VDD`` and ``VSS`` are vertical TopMetal1 straps, 2.2 um wide at a 75.6 um pitch, and
they are the block's supply pins. There are 27 of each, ``VDD`` from x = 35.76 to
2001.36 um and ``VSS`` from x = 31.36 to 1996.96 um (strap centres), each running from
y = 18.27 um (``VSS``) or 18.68 um (``VDD``) to 1270.30 um (four ``VDD`` straps to
1270.71 um). Metal1 rails feed them through via stacks. Each memory has Metal5 straps
placed inside its own ``VDD!`` and ``VDDARRAY!`` bands, so that no band depends on a
global pitch.

The chip connects the block where its TopMetal2 straps cross the TopMetal1 pins. The
static drop analysis assumes horizontal chip straps, ``VDD`` and ``VSS`` alternating,
each net every 200 um, the first ``VDD`` strap 50 um and the first ``VSS`` strap 150 um
above the die's lower edge. ``scripts/power_sources.tcl`` writes the crossings (189 for
``VDD``, 162 for ``VSS``) into ``signoff/power_sources.toml``, and the supply pins of
final-3 lie on exactly the straps that file was written from. A chip grid with a wider
pitch must be analysed again.

The specification allows 3% static drop per rail. The figures below are from run
final-5. Its ``ir`` check fed the grid at exactly those 189 and 162 points, with ideal
supplies there, and took the power of each cell from the workload run at the typical
corner (1.2 V).

=====  ===============  ===================  ========================================
Rail   Static drop      Limit                Worst point (um)
=====  ===============  ===================  ========================================
VDD    0.78 mV, 0.065%  36 mV, 3%            (1206.68, 506.97), at a memory clock
                                             buffer
VSS    0.96 mV, 0.080%  36 mV, 3%            (1206.68, 510.00)
=====  ===============  ===================  ========================================

The ``power`` check of run final-5 gave the power of one instance in the workload run of
the testbench (541.5 us at 8.47 ns, mode ``func``, typical corner, activity from a run
without cell delays, so glitch power is left out). ``scripts/flow_power
--signoff-instances`` splits it by part, and ``runs/power_1_1.rst`` gives that table.

=================================  ==========  ============
Part                               Power (mW)  Release 1.0
=================================  ==========  ============
clock network                      6.31        20.04
flip-flops                         10.18       10.29
combinational logic                4.59        4.67
SRAM macros                        4.35        4.36
one instance                       25.43       39.36
four instances                     101.7       157.4
=================================  ==========  ============

Of the 25.43 mW, 18.38 mW is internal, 7.04 mW switching and 0.012 mW leakage, and the
workload took 13.8 uJ. The drop of the chip's own grid adds to the block's, so the chip
must keep its share of the supply drop to what remains.

Clocks and resets
-----------------

``core_clk`` (7.5 ns from release 2.0, 8.47 ns up to release 1.2) and ``cfg_clk`` (20 ns)
are asynchronous. The register port needs the ``cfg_clk`` period to be longer than 1.5
and shorter than 10 ``core_clk`` periods (the interface specification, Ports). Their trees start at
the clock pins. The table gives the insertion delay from the pin to the block's
flip-flops, with no driver at the pin and without derating, which is the latency that
the timing models carry. The spread is the skew between the earliest and the latest
flip-flop. A model's clock tree path runs from the clock pin to the earliest and to the
latest clock pin inside the block. For ``core_clk`` the earliest pins are the memories',
which are clocked about 0.8 ns ahead of the flip-flops for their input hold time. The
figures were printed by ``scripts/check_views.py`` in run final-5, timing the final
database with the SPEF view of each corner. Release 1.0's (run final-3) are beside them.

=========  ==========  ====================  ======  ======  ==============  ===============
Corner     Clock       Flip-flops            Mean    Spread  Model clock     Release 1.0:
                       (min to max, ns)      (ns)    (ns)    tree path (ns)  mean, spread
=========  ==========  ====================  ======  ======  ==============  ===============
slow       core_clk    2.050 to 2.701        2.475   0.651   1.613 to 2.701  2.583, 0.493
slow       cfg_clk     0.995 to 1.155        1.079   0.160   0.995 to 1.155  0.814, 0.069
typical    core_clk    1.294 to 1.679        1.539   0.385   1.001 to 1.679  1.653, 0.310
typical    cfg_clk     0.616 to 0.720        0.670   0.104   0.616 to 0.720  0.527, 0.051
fast       core_clk    0.865 to 1.116        1.018   0.251   0.672 to 1.116  1.142, 0.216
fast       cfg_clk     0.402 to 0.485        0.441   0.083   0.402 to 0.485  0.365, 0.030
=========  ==========  ====================  ======  ======  ==============  ===============

``core_clk`` reaches 6,094 flip-flops and ``cfg_clk`` 94. The clock gates' own latches
are not counted as flip-flops here. The tree of release 1.1 has a larger spread than
release 1.0's, because its balance works to the 85th percentile of the arrivals and leaves
the later branches as they are (the specification, Clocking).

The port budgets count from the mean clock arrival that the constraints measure, with
the ``sg13g2_buf_4`` driver at the clock pins and midway between the derated early and
late arrivals. Sign-off of run final-5 measured that mean at 2.575 ns for ``core_clk``
and 1.165 ns for ``cfg_clk`` at the slow corner, 1.596 and 0.720 ns at the typical corner,
and 1.050 and 0.469 ns at the fast corner (release 1.0: 2.683 and 0.991 ns, 1.711 and
0.631 ns, 1.175 and 0.423 ns). The chip's clock tree must deliver its own launch and
capture edges with that latency in mind.

Registers on port paths must stay within 500 ps of that mean. Sign-off's ``clocks`` check
of run final-5 found the farthest of the 143 ``core_clk`` port registers
(``stream_input.capture_valid``) 0.175 ns from the mean at the slow corner and 0.100 ns at
the typical corner, and the farthest at the fast corner (``core_reset.second_stage``)
0.072 ns from it. The farthest of the 84 ``cfg_clk`` port registers lay 0.084, 0.054 and
0.044 ns from it. The slowest clock-pin transition at the typical corner was 107.7 ps,
against sign-off's bar of 150 ps.

Both resets are active low and asserted asynchronously. ``core_rst_n`` is released
through a two-stage synchronizer on ``core_clk`` and another on ``cfg_clk``, and
``cfg_rst_n`` through one on ``cfg_clk``. The constraints bound each reset from its pin
to one period of its clock (7.5 ns and 20 ns from release 2.0, 8.47 ns and 20 ns before,
clock latency ignored) and check no hold
time on it. ``core_rst_n`` also resets both stream interfaces, so the front end that
drives ``s_axis`` and the sink on ``m_axis`` must be reset with it.

Timing at the ports
-------------------

=============  ======================  =============================================
Ports          Clock                   Budget outside the block, release 2.0 (1.2)
=============  ======================  =============================================
``s_axis_*``   ``core_clk``            4.875 ns (65% of 7.5 ns), was 5.5 ns, both ways
``m_axis_*``   ``core_clk``            3.375 ns (45%), was 3.8 ns, both ways
``reg_*``      ``cfg_clk``             8.0 ns (40%), both ways, unchanged
``scan_*``     either, functional      3.0 ns on ``core_clk`` (chains 0 to 6), was
                                       3.4 ns, and 8.0 ns on ``cfg_clk`` (chain 7)
every port     either (shift, 50 ns)   20 ns, unchanged
=============  ======================  =============================================

Release 2.0 keeps the same shares of a shorter period, so the front end that drives
``s_axis`` must deliver it 0.625 ns sooner than for release 1.2, and the call sink must
take ``m_axis`` 0.425 ns sooner. A chip that keeps release 1.2's 5.5 and 3.8 ns leaves
the block almost nothing at its ``s_axis`` capture and ``m_axis_tready`` (review F4).

The first three rows are the specification's limits. The budgets count from the mean
clock arrival at the block's registers. Inputs are characterized with an
``sg13g2_buf_4`` driver and outputs with a 10 fF load. The clocks, resets,
``test_mode`` and ``scan_en`` have no budget in functional operation. The constraints
are ``constraints/func.sdc`` and ``constraints/shift.sdc``.

The timing models give each port a setup and hold time or a clock-to-output delay at the
block's clock pin. They include the clock tree and leave out derating, uncertainty and
the driver, which the chip applies itself, and the chip must time them with propagated
clocks. The table gives the largest figure of each group at a 10 fF load, as the models
of run final-1 give it (the model side of the views check, each model timed alone in a
wrapper). The models of final-3 have not been read for it, and the views check compares
them with the block under Views.

=========  ========================  ============  ============  ================
Corner     Ports                     Setup (ns)    Hold (ns)     Clock to output
                                                                 (ns)
=========  ========================  ============  ============  ================
slow       ``s_axis`` inputs         -1.409        1.694
slow       ``s_axis_tready``                                     3.336
slow       ``m_axis`` outputs                                    3.801
slow       ``m_axis_tready``         0.616         1.307
slow       ``reg_*`` inputs          1.318         -0.093
slow       ``reg_*`` outputs                                     2.414
typical    ``s_axis`` inputs         -0.915        1.098
typical    ``s_axis_tready``                                     2.099
typical    ``m_axis`` outputs                                    2.394
typical    ``m_axis_tready``         0.304         0.847
typical    ``reg_*`` inputs          0.764         -0.039
typical    ``reg_*`` outputs                                     1.465
fast       ``s_axis`` inputs         -0.663        0.757
fast       ``s_axis_tready``                                     1.431
fast       ``m_axis`` outputs                                    1.637
fast       ``m_axis_tready``         0.131         0.609
fast       ``reg_*`` inputs          0.467         -0.022
fast       ``reg_*`` outputs                                     0.924
=========  ========================  ============  ============  ================

A port's earliest clock-to-output delay lies at most 0.156 ns below its latest
(``reg_err`` at the slow corner), and at most 0.051 ns at the fast corner. Fourteen
``m_axis_tdata`` bits are constant and have no arc. The long hold times at ``s_axis``
and ``m_axis_tready`` come from the ``core_clk`` insertion delay. A chip register that
is clocked near the block's mean arrival, 2.58 ns after the block's clock pin at the
slow corner, meets them with any path delay.

Pipeline stages
---------------

The specification limits the worst-path delay of the longest stage from well-signal read
to metric write to 1.4 times that of the shortest, and keeps each stage inside a window
(4.7 to 6.55 ns at 7.5 ns, 5.3 to 7.4 ns at 8.47 ns). The table below is the table of
release 2.0's run final-8. It was printed by
``scripts/stage_table.py`` in ``make signoff`` on the final database with its own SPEF
(``6_final.spef``), at the slow corner with ``constraints/func.sdc``, the wires at 1.12
times their nominal capacitance and propagated clocks. A stage's delay is the data
arrival at the D pin of its end register less the launching clock's arrival at the start
flip-flop, derated by 5% and with clock-to-output included. Only flip-flops launch, so
the SRAM read is not counted. The end registers of each stage are listed in
``flow/stages.tcl``. Stage A0 runs beside E1.

=====  ==========  ==================================================================================  ==================================================================================
Stage  Delay (ns)  Startpoint                                                                          Endpoint
=====  ==========  ==================================================================================  ==================================================================================
E1     5.612       well_buffers.well_buffer[3].sram.read_data[1]$_DFF_PN0_                             decoder_core.lane_pair[3].emission_unit.late_clip$_DFF_PN0_
E2     6.173       decoder_core.minimum_select[0].slot_bit$_DFF_PN0_                                   decoder_core.lane_pair[0].emission_unit.late_offset[15]$_DFF_PN0_
E3     6.112       decoder_core.lane_pair[2].emission_unit.late_weight[7]$_DFF_PN0__clone1             decoder_core.lane_pair[2].emission_unit.normalized_emission[15]$_DFF_PN0_
A0     6.187       decoder_core.store.read_copy[24].bank_bit$_DFF_PN0__clone1                          decoder_core.lane_pair[0].acs_unit.decision_copy[1].upper_bits[3]$_DFF_PN0__clone1
A1     5.392       decoder_core.lane_pair[2].acs_unit.decision_copy[0].upper_bits[3]$_DFF_PN0__clone1  decoder_core.lane_pair[2].acs_unit.quad_second[26]$_DFF_PN0_
A2     6.067       decoder_core.lane_pair[3].acs_unit.quad_best[1]$_DFF_PN0_                           decoder_core.lane_pair[3].acs_unit.best_margin[2]$_DFF_PN0_
A3     6.227       decoder_core.lane_pair[2].emission_unit.normalized_emission[1]$_DFF_PN0_            decoder_core.store.metrics[1313]$_DFF_PN0_
=====  ==========  ==================================================================================  ==================================================================================

The longest stage is A3 at 6.227 ns and the shortest A1 at 5.392 ns, a ratio of 1.155,
and every stage lies inside the window, A3 with 0.32 ns to spare. The flow repairs A0's
end registers to 0.3 ns of setup slack and A3's to 0.2 ns. Run route-a0, without A0's
margin, had routed it at 6.650 ns (``runs/speed_2_0.rst``).

Each stage's own budget, the delay that its least-slack path could take and still meet
setup (the specification, Stage budget), was 6.587 ns for E1, 6.758 for E2, 6.767 for
E3, 6.634 for A0, 6.677 for A1, 6.818 for A2 and 6.658 for A3 in final-8, so every stage
lies under its budget and every budget above the window's edge.

Release 1.2's table (run final-5, at 8.47 ns, three ACS stages) had A1 at 7.209 ns,
A2 6.818, A3 6.350, E1 5.801, E2 5.848 and E3 6.231 ns, a ratio of 1.243.

Cloned registers
----------------

Registers that drove more than 24 loads at placement are cloned by location in the
placement stage, and in release 2.0 their record is that of run final-8.
``flow/clone.tcl`` wrote it as ``clone_record.csv``. Loads are counted through buffers and
inverters. Slack is setup slack at the slow corner with ``constraints/func.sdc``,
parasitics estimated from placement and ideal clocks, with the stage margins of the flow
in. The figure before is taken before the first round, and the figure after once the
copies are buffered and legally placed, ahead of the setup repair that follows. Q slack
is the worst path through the register's output, and D slack the worst path into its
input. ``scripts/fanout_report.tcl`` then read the record against the final database in
``make signoff`` and wrote the state of each cloned register in the final netlist as
``clone_state.csv`` (copies present, largest fanout of a copy).

Both files are kept in ``runs/`` as ``runs/clone_record_2_0.csv`` and
``runs/clone_state_2_0.csv``, generated files copied unchanged from the reports of run
final-8, one row per cloned register
under the header line that the generator writes. Release 1.2's are
``runs/clone_record.csv`` and ``runs/clone_state.csv`` (run final-3). The table below
sums release 2.0's by register group (``lane_pair[*].`` left out of the lane names). 138
registers were cloned, every copy is present in the final netlist, and no register of the
6,518 drives more than 24 loads. The pair decisions of stage A0 are registered twice in
the RTL and each copy was cloned again, since each drove 35 or 36 loads (review F5).

========================================================  =====  ======  =============  ============  ================================  ================================  ===============================
Register group                                            Count  Clones  Fanout before  Fanout after  Worst Q slack before, after (ns)  Worst D slack before, after (ns)  Largest fanout in final netlist
========================================================  =====  ======  =============  ============  ================================  ================================  ===============================
``decoder_core.store.read_copy[*].bank_bit``              32     64      65             23            0.071, 0.081                      4.468, 3.840                      23
``decoder_core.acs_unit.decision_copy[*].upper_bits[*]``  32     32      36             19            1.494, 1.616                      0.113, 0.034                      19
``decoder_core.store.read_copy[*].slot_bit``              32     32      33             17            0.394, 0.261                      4.640, 4.348                      17
``decoder_core.emission_unit.late_weight[*]``             20     20      40             21            0.542, 0.406                      6.459, 6.189                      21
``decoder_core.emission_unit.buffer_select[*]``           8      12      65             23            1.415, 1.273                      6.389, 5.868                      23
``traceback.engine[*].unit.margin_select[*]``             4      6       58             20            0.701, 0.235                      2.273, 2.130                      20
``decoder_core.read_copy[*].bank_bit``                    2      4       49             17            4.468, 3.840                      6.255, 5.091                      17
``decoder_core.tables.select_copy[*].select_bit``         2      4       65             23            3.449, 3.643                      6.174, 5.151                      23
``decoder_core.read_copy[*].slot_bit``                    2      2       34             18            4.640, 4.348                      6.385, 5.394                      18
``decoder_core.tables.select_copy[*].half_bit``           2      2       33             17            3.670, 3.714                      4.881, 4.747                      17
``call_output.read_buffer[*]``                            1      1       37             19            3.552, 3.574                      6.542, 6.373                      19
``decoder_core.control[*].held_slot``                     1      1       29             15            4.374, 4.010                      6.555, 5.051                      15
========================================================  =====  ======  =============  ============  ================================  ================================  ===============================

Test
----

In functional operation ``test_mode`` and ``scan_en`` are held at 0. In scan shift both
are 1 and both resets are held at 1, and in test mode the reset synchronizers are
bypassed, so the resets act from their pins. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``, and both pins sit on the south edge. From release 2.0 they keep release
1.2's positions, and each chain is joined to its own pair of pins.

=====  ==========  ===========  ============================  =============================
Chain  Clock       Flip-flops   ``scan_in`` position (um)     ``scan_out`` position (um)
=====  ==========  ===========  ============================  =============================
0      core_clk    917          287.04                        364.80
1      core_clk    917          404.16                        595.20
2      core_clk    917          604.80                        839.04
3      core_clk    918          852.48                        1007.04
4      core_clk    917          1131.84                       1482.24
5      core_clk    917          1493.76                       1733.76
6      core_clk    918          1742.40                       1864.32
7      cfg_clk     97           325.44                        733.44
=====  ==========  ===========  ============================  =============================

The 6,518 scan flip-flops and the chain lengths were counted by the floorplan check in
``make signoff`` on the final database of run final-8, which also found no flip-flop
without scan. ``scripts/scan_sim`` shifted every chain through in the same run
(``scan_sim: PASS, 8 chains shifted 1046 cycles``). No chain mixes clocks. No chain ends
on a synchronizer's first stage, which sign-off's crossings check of final-1 would have
reported as a second fanout of that stage.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/flow/views``, and then checks them. The views of release 1.2 are written from the
changed database into ``build/flow/views_well_count`` by ``make eco-checks`` of commit
b0b810c, which ``make signoff`` runs there. Their check passed in run final-6 with a
worst difference of 2.58 ps against the changed block. The views of run final-8 (release
2.0) passed their check with a worst difference of 0.65 ps. ``flow/views.mk`` holds the rules, and in runs final-3 and final-5 ``make signoff``
ran them as ``make views-check views-selftest``. Release 1.1 changes no view's name, form
or pin. Its timing models carry the latency of the new clock tree (Clocks and resets),
and final-5's check passed with a worst difference of 2.6 ps against the routed block.

=======================================  ==============================================
File                                     Contents
=======================================  ==============================================
``basecaller.gds``                       the final layout, as streamed by the flow
``basecaller.lef``                       abstract with pins, supply pins and
                                         obstructions as above
``basecaller.v``                         netlist without the fill cells
``basecaller_CORNER.lib``                timing model of the functional mode
``basecaller_CORNER.spef``               extracted parasitics
``basecaller_func.sdc``,                 each mode's constraints, with every reference
``basecaller_shift.sdc``                 register written out by name
=======================================  ==============================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``. The fast
views use the memories' models at -55 C, the nearest that the kit provides, with the
cells at -40 C. The wires are extracted once with the kit's OpenRCX rules and read at
1.12, 1.0 and 0.88 times their nominal capacitance, as sign-off reads them. The three
SPEF files of final-1 and of run final-2 equal sign-off's own, line for line apart from
the date. Those of final-3 have not been compared with sign-off's.

Each timing model is written in an OpenROAD session with that corner alone loaded,
because with several corners in one session every model takes the slow corner's
clock-to-output. It is written from a copy of the functional constraints without
``set_driving_cell`` and ``set_load``. The writer counts a driving cell into every arc,
the clock pin's too, and it counts a port load into every clock-to-output, to which the
chip then adds its own load. Slow-corner models of final-1 written with either left in,
and timed as the check times them, show the size of both. A 10 fF load made the
clock-to-output 37 to 53 ps late. The driving cell made the clock-to-output 0.10 ns late
on ``core_clk`` and 0.17 to 0.18 ns on ``cfg_clk``, and moved setup and hold by 0.06 to
0.16 ns. The constraint files are written at the slow corner, so each port budget names
the register nearest the mean clock arrival there.

``scripts/check_views.py`` checks the views and fails on any of these:

* a port that the netlist, the abstract and the three models do not all have, or that
  has another direction in one of them;
* a signal pin off its planned edge or stretch of edge, or off Metal2 to Metal5, a
  supply pin off TopMetal1, an outline not obstructed on Metal1 to Metal5, or any shape
  on TopMetal2;
* at each corner, a setup or hold time at an ``s_axis``, ``m_axis`` or ``reg_`` input,
  or a latest or earliest clock-to-output delay at one of their outputs, that differs by
  more than 10 ps between the model and the routed block. Both are timed from a zero
  delay at the clock's edge with a 10 fF load on outputs, the block in a session with
  that corner's parasitics and the model alone in a wrapper;
* at each corner, a model whose latest clock tree path differs by more than 10 ps from
  the latest clock arrival at the block's flip-flops;
* a view that is missing or a session that does not finish.

Setup and hold agree to the printed digits, because the same timer reads the same
parasitics on both sides. The models lump each output net's wire with the external load,
which put their clock-to-output up to 2.75 ps early at 10 fF on final-3. The tolerance of
10 ps keeps clear of that, and a load left in the constraints, a driving cell at the
clock pins or a second corner in the session all exceed it. On final-3 the check
compared 204 ports across the netlist, the abstract and the three models, found 27
supply straps of each net on TopMetal1 and every signal pin on its planned edge (67 west,
35 east, 102 south), matched each model's latest clock tree path to the block to the
printed digits, and ended with ``views check: passed, tolerance 10 ps``. Its timing
figures:

=========  ======================  =======  ===============================
Corner     Figure                  Ports    Largest difference, model
                                            minus block (ps)
=========  ======================  =======  ===============================
slow       setup                   113      +0.01 (``s_axis_tdata[48]``)
slow       hold                    113      -0.01 (``s_axis_tdata[58]``)
slow       latest clock to output  55       -2.75 (``reg_rdata[4]``)
slow       earliest                55       -2.37 (``reg_rdata[4]``)
typical    setup                   113      +0.01 (``s_axis_tdata[7]``)
typical    hold                    113      +0.00 (``m_axis_tready``)
typical    latest clock to output  55       -2.45 (``reg_rdata[4]``)
typical    earliest                55       -2.08 (``reg_rdata[4]``)
fast       setup                   113      +0.01 (``s_axis_tdata[24]``)
fast       hold                    113      -0.01 (``s_axis_tdata[8]``)
fast       latest clock to output  55       -2.52 (``reg_rdata[4]``)
fast       earliest                55       -2.10 (``reg_err``)
=========  ======================  =======  ===============================

``make views-selftest`` feeds the check a copy with ``reg_we`` taken out of the netlist,
``s_axis_tvalid`` moved to the east edge, the typical model missing, and at the fast
corner the clock-to-output of ``m_axis_tvalid`` made 50 ps late and the hold time of
``s_axis_tlast`` 20 ps short, and passes only when the check reports each of them. It
passed on the views of final-1, final-2 and final-3.

The views do not cover the shift mode, which has no timing model. The models list
``VDD`` and ``VSS`` as inputs without arcs. The abstract has not been placed in a chip
and routed to, and the GDS is not compared with the abstract.
