Placement on the designed floorplan
===================================

Run place-1 took the first synthesis through floorplan and placement at 8.47 ns with
``make place`` (8 threads: synthesis 1:46, floorplan 1:12, placement 11:15). Run
place-2 added the cloning step (``place_clone.rst``) and repeated placement.

Floorplan
---------

``flow/floorplan.tcl`` derives the outline from the synthesized netlist: 674,705 um2 of
standard cells after buffer removal and scan replacement plus 667,803 um2 of macros at
53% gives a 2025.12 x 1251.18 um core in a 2060.80 x 1288.00 um die (1.6000:1). The
utilization at the floorplan is 52.98%. The north strip holds ``well_buffer[0]``,
``emission_table[0]`` and ``survivor_ring[0]`` pins down, the south strip the mirrored
row one 80 um channel above the south edge, and ``well_buffer[1]`` and
``well_buffer[2]`` face each other at the west pins. The south-strip gaps are 109.68 um
each, against the 40 um minimum.

.. image:: place_base.png
   :width: 640

Cause and fix
-------------

The first placement left ``scan_en`` unbuffered: it drives the SCE pin of every scan
flop (about 6,200 pins), and the resizer does not buffer a net that the SDC holds
constant by case analysis. Its slew was 180 ns against the 2.5 ns limit. The flow now
frees ``scan_en`` and ``test_mode`` from case analysis after the floorplan
(``flow/scan.tcl``), and the worst slew on the net is 0.59 ns against 0.60 ns.

The stock repair after placement also fixed hold with ideal clocks and put 240 hold
buffers on SRAM inputs, where the early memory clock of the clock-tree stage removes
the miss. The flow repairs setup only at placement.

==========================  ======================  =====================
Figure                      First placement         place-1
==========================  ======================  =====================
``scan_en`` slew            180 ns, unbuffered      0.59 ns (limit 0.60)
Hold buffers at placement   240                     0
Setup WNS / TNS             not reached             +0.05 / 0 ns
==========================  ======================  =====================

The worst setup path runs from ``lane_pair[2].acs_unit.best[1]`` into
``store.metrics[1773]`` (A3), arriving at 7.78 ns against 7.83 ns required. Other
groups: the output FIFO +1.98 ns, ``s_axis_tready`` +1.96 ns, ``m_axis`` outputs
+3.84 ns, ``cfg_clk`` +10.6 ns, the clock-domain crossings +7.4 ns.

The stage table of place-2 (``make stages``, slow corner, derated, clock-to-output
included):

=====  ==========  =====================================================
Stage  Delay (ns)  Endpoint
=====  ==========  =====================================================
E1     6.511       ``lane_pair[1].emission_unit.late_clip``
E2     6.082       ``lane_pair[2].emission_unit.late_offset[15]``
E3     6.185       ``lane_pair[2].emission_unit.normalized_emission[15]``
A1     7.129       ``lane_pair[0].acs_unit.pair_best[23]``
A2     6.764       ``lane_pair[2].acs_unit.second[10]``
A3     7.782       ``store.metrics[1773]``
=====  ==========  =====================================================

The ratio of the longest to the shortest stage is 1.279, within the specification's
1.4. A3 lies 0.38 ns above the plan's 7.4 ns design window; the window is not met there.

Not checked in these runs: hold with a built clock tree, the fast corner, global-route
overflow and IR drop. The grid has Metal5 straps over the memories only, because core
Metal5 straps parallel to the Metal1 rails blocked the rails' via stacks (PDN-0179).
