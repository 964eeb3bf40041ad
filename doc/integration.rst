Integration notes
=================

The ``basecaller`` macro is a flat hard block with eight SRAMs, placed four times by the
chip. This document gives what the chip needs to place, connect, time and power it. The
ports and their behaviour are in the interface specification.

Unless a figure names another source, it was measured on the route-2 database after the
ECO stage of commit 577e414, and the views listed under Views are rebuilt from every new
final database. That database fails the routing and DRC checks of sign-off on minimum
area, because its ECO stage extracted the design before writing it, so neither its GDS
nor its views may be taped out.

Outline and pins
----------------

The die is 2060.80 x 1288.00 um (1.6:1, wide side horizontal), with the core inset by
about 17.5 um on each side. It is derived by ``flow/floorplan.tcl`` from the synthesized
standard-cell area after scan replacement and the 667,803 um2 of macros at 53% starting
utilization.

Every signal pin is a 0.20 x 0.72 um rectangle that touches the die edge. The positions
below run along the edge from the die's lower left corner.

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

Keep-outs
---------

The abstract obstructs Metal1 to Metal5 over the whole outline, so the chip routes
nothing across the block below TopMetal1 and reaches the signal pins from outside the
edge. TopMetal1 is left open between the supply pins, which cover every TopMetal1 shape
of the block, so a chip wire there meets no metal of the block. The specification keeps
TopMetal1 for the block's grid and TopMetal2 for the chip. The halos and channels inside
the block are those of the specification (Floorplan) and need nothing from the chip. No
halo between the block's edge and the chip's own cells has been derived.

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
``VDD``, 162 for ``VSS``) into ``signoff/power_sources.toml``, and sign-off of the
database above fed the grid at exactly those points. A chip grid with a wider pitch must
be analysed again.

The specification allows 3% static drop per rail. With these feed points the block's
own static drop is 0.126% (1.5 mV) for the workload run at the typical corner (run
route-2), and its power is 39.3 mW, half of it in the clock tree. The drop of the chip's
own grid adds to the block's, so the chip must keep its share of the supply drop to what
remains.

Clocks and resets
-----------------

``core_clk`` (8.47 ns) and ``cfg_clk`` (20 ns) are asynchronous. Their trees start at
the clock pins. The table gives the latency from the pin to the block's flip-flops, with
no driver at the pin and without derating, which is the latency that the timing models
carry. A model's clock tree path runs from the clock pin to the earliest and to the
latest clock pin inside the block. For ``core_clk`` the earliest pins are the memories',
which are clocked about 0.8 ns ahead of the flip-flops for their input hold time.

=========  ==========  ====================  ==========  ===============  ==================
Corner     Clock       Flip-flops            Mean        Spread           Model clock tree
                       (min to max, ns)      (ns)        (max - min, ns)  path (ns)
=========  ==========  ====================  ==========  ===============  ==================
slow       core_clk    2.384 to 2.864        2.584       0.480            1.709 to 2.864
slow       cfg_clk     0.787 to 0.851        0.811       0.064            0.787 to 0.851
typical    core_clk    1.531 to 1.831        1.653       0.300            1.070 to 1.831
typical    cfg_clk     0.506 to 0.553        0.525       0.047            0.506 to 0.553
fast       core_clk    1.056 to 1.265        1.142       0.209            0.723 to 1.265
fast       cfg_clk     0.352 to 0.381        0.364       0.029            0.352 to 0.381
=========  ==========  ====================  ==========  ===============  ==================

``core_clk`` reaches 6,094 flip-flops and ``cfg_clk`` 94. The clock gates' own latches
are not counted as flip-flops here.

The port budgets count from the mean clock arrival that the constraints measure, with
the ``sg13g2_buf_4`` driver at the clock pins and midway between the derated early and
late arrivals. That mean is 2.683 ns for ``core_clk`` and 0.981 ns for ``cfg_clk`` at the
slow corner, 1.710 and 0.625 ns at the typical corner, and 1.174 and 0.420 ns at the fast
corner. The chip's clock tree must deliver its own launch and capture edges with that
latency in mind.

Both resets are active low and asserted asynchronously. ``core_rst_n`` is released
through a two-stage synchronizer on ``core_clk`` and another on ``cfg_clk``, and
``cfg_rst_n`` through one on ``cfg_clk``. The constraints bound each reset from its pin
to one period of its clock (8.47 ns and 20 ns, clock latency ignored) and check no hold
time on it. ``core_rst_n`` also resets both stream interfaces, so the front end that
drives ``s_axis`` and the sink on ``m_axis`` must be reset with it.

Timing at the ports
-------------------

=============  ======================  =====================================
Ports          Clock                   Budget outside the block
=============  ======================  =====================================
``s_axis_*``   ``core_clk``            5.5 ns (65% of the period), both ways
``m_axis_*``   ``core_clk``            3.8 ns (45%), both ways
``reg_*``      ``cfg_clk``             8.0 ns (40%), both ways
``scan_*``     either, functional      3.4 ns on ``core_clk`` (chains 0 to 6),
                                       8.0 ns on ``cfg_clk`` (chain 7)
every port     either (shift, 50 ns)   20 ns
=============  ======================  =====================================

The first three rows are the specification's limits. The budgets count from the mean
clock arrival at the block's registers. Inputs are characterized with an
``sg13g2_buf_4`` driver and outputs with a 10 fF load. The clocks, resets,
``test_mode`` and ``scan_en`` have no budget in functional operation. The constraints
are ``constraints/func.sdc`` and ``constraints/shift.sdc``.

The timing models give each port a setup and hold time or a clock-to-output delay at the
block's clock pin. They include the clock tree and leave out derating, uncertainty and
the driver, which the chip applies itself, and the chip must time them with propagated
clocks. The table gives the largest figure of each group at a 10 fF load, as the models
give it.

=========  ========================  ============  ============  ================
Corner     Ports                     Setup (ns)    Hold (ns)     Clock to output
                                                                 (ns)
=========  ========================  ============  ============  ================
slow       ``s_axis`` inputs         -1.323        1.704
slow       ``s_axis_tready``                                     3.336
slow       ``m_axis`` outputs                                    3.248
slow       ``m_axis_tready``         0.630         1.297
slow       ``reg_*`` inputs          0.723         0.306
slow       ``reg_*`` outputs                                     2.527
typical    ``s_axis`` inputs         -0.871        1.105
typical    ``s_axis_tready``                                     2.101
typical    ``m_axis`` outputs                                    2.051
typical    ``m_axis_tready``         0.310         0.842
typical    ``reg_*`` inputs          0.392         0.205
typical    ``reg_*`` outputs                                     1.531
fast       ``s_axis`` inputs         -0.636        0.763
fast       ``s_axis_tready``                                     1.433
fast       ``m_axis`` outputs                                    1.400
fast       ``m_axis_tready``         0.134         0.608
fast       ``reg_*`` inputs          0.214         0.161
fast       ``reg_*`` outputs                                     0.963
=========  ========================  ============  ============  ================

A port's earliest clock-to-output delay lies at most 0.174 ns below its latest
(``reg_err`` at the slow corner), and at most 0.059 ns at the fast corner. Fourteen
``m_axis_tdata`` bits are constant and have no arc. The long hold times at ``s_axis``
and ``m_axis_tready`` come from the ``core_clk`` insertion delay. A chip register that
is clocked near the block's mean arrival, 2.6 ns after the block's clock pin at the slow
corner, meets them with any path delay.

Test
----

In functional operation ``test_mode`` and ``scan_en`` are held at 0. In scan shift both
are 1 and both resets are held at 1, and in test mode the reset synchronizers are
bypassed, so the resets act from their pins. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``.

=======  ==========  ===========
Chains   Clock       Flip-flops
=======  ==========  ===========
0, 2, 4  core_clk    870 each
1, 3, 5  core_clk    871 each
6        core_clk    871
7        cfg_clk     94
=======  ==========  ===========

The 6,188 scan flip-flops and the chain lengths were counted by the floorplan check in
the ``make signoff`` run on the database above, whose scan shift simulation shifted
every chain through. No chain mixes clocks or ends on a synchronizer's first stage.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/flow/views``, and then checks them. ``flow/views.mk`` holds the rules.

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
1.12, 1.0 and 0.88 times their nominal capacitance, as sign-off reads them, and the three
SPEF files equal sign-off's own for the database above.

Each timing model is written in an OpenROAD session with that corner alone loaded,
because with several corners in one session every model takes the slow corner's
clock-to-output. It is written from a copy of the functional constraints without
``set_driving_cell`` and ``set_load``. The writer counts a driving cell into every arc,
the clock pin's too, and it counts a port load into every clock-to-output, to which the
chip then adds its own load. At the slow corner a 10 fF load left in the copy made the
clock-to-output 43 to 52 ps late, and the driving cell moved every figure by 0.10 ns
(``core_clk``) to 0.17 ns (``cfg_clk``). The constraint files are written at the slow
corner, so each port budget names the register nearest the mean clock arrival there.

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
which put their clock-to-output 2.0 to 2.5 ps early at 10 fF on the database above. The
tolerance of 10 ps keeps clear of that, and a load left in the constraints, a driving
cell at the clock pins or a second corner in the session all exceed it. The check's
figures on the database above:

=========  ======================  =======  ===============================
Corner     Figure                  Ports    Largest difference, model
                                            minus block (ps)
=========  ======================  =======  ===============================
slow       setup, hold             113      +0.01
slow       latest clock to output  55       -2.44 (``reg_rdata[10]``)
slow       earliest                55       -2.08 (``reg_rdata[10]``)
typical    setup, hold             113      +0.01
typical    latest clock to output  55       -2.40 (``reg_rdata[15]``)
typical    earliest                55       -2.05 (``reg_rdata[15]``)
fast       setup, hold             113      +0.01
fast       latest clock to output  55       -2.46 (``reg_rdata[15]``)
fast       earliest                55       -2.02 (``reg_rdata[15]``)
=========  ======================  =======  ===============================

``make views-selftest`` feeds the check a copy with ``reg_we`` taken out of the netlist,
``s_axis_tvalid`` moved to the east edge, the typical model missing, and at the fast
corner the clock-to-output of ``m_axis_tvalid`` made 50 ps late and the hold time of
``s_axis_tlast`` 20 ps short, and passes only when the check reports each of them.

The views do not cover the shift mode, which has no timing model. The models list
``VDD`` and ``VSS`` as inputs without arcs. The abstract has not been placed in a chip
and routed to, and the GDS is not compared with the abstract.
