First full pass: scan chains, clock trees, routing and GDS
==========================================================

Run route-1 took the placement of run place-2 through scan stitching, clock-tree
synthesis, global and detailed routing, fill and the GDS. The flow files are those of
commit 2389e5b, except that placement came from ``flow/clone.tcl`` of commit 36ad902
(before each clone's placeholder scan input was tied to its own Q, which the stitching
replaces anyway) and timing used ``constraints/func.sdc`` before the scan ports got their
functional delays.

Scan chains
-----------

``flow/scan_chains.tcl`` orders the flops of each clock by location and cuts them into
chains: seven on ``core_clk`` of 870 or 871 flops and one of 94 on ``cfg_clk``. No chain
ends on a synchronizer's first stage. ``scripts/scan_sim`` flushed a pattern through all
eight chains of the stitched and of the global-routed database, and the floorplan and
scan check passed on the stitched database.

Clock trees
-----------

The macros' clock pins are taken off the net before the tree is built and hang on a
branch of ``sg13g2_buf_8`` every 200 um from the ``core_clk`` pin through the south gap,
balanced against the register tree in measured rounds. From ``4_cts_clock.rpt``::

    core_clk slow: registers 6096, insertion delay mean 2.740 ns, min 2.504 ns, max 2.923 ns
      survivor_ring_1    1.988 ns, 0.752 ns before the mean
      well_buffer_0      1.865 ns, 0.875 ns before the mean
    core_clk fast: registers 6096, insertion delay mean 1.308 ns, min 1.163 ns, max 1.413 ns
    port registers on core_clk fast: 149, largest offset from the mean -0.071 ns
    hold buffers: 494, cells added by repair: 496

The insertion delay is 2.74 ns against the plan's estimate of about 2 ns. Port registers
lie within 71 ps of their clock's mean at both corners, against the 500 ps limit. Hold
repair added 494 buffers at the tree and 18 at global route: 298 on scan paths and 132
at SRAM inputs, against about 700 at SRAM inputs without the early branch (review
finding R4).

Routing
-------

Global routing with adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above had no
overflow on any layer, so the south-strip gaps carry their wires (review finding R2).
``flow/global_route_post.tcl`` then splits the repair and clock buffers that drove more
than 8 loads. Detailed routing took 73 minutes on 8 threads, 36 of them in three rounds
of antenna repair, and ended with no router violation and no antenna violation.

=====================  ==========  ==========  =============  ===========
Figure                 After CTS   Global      Routed         Limit
                                   route       (extracted)
=====================  ==========  ==========  =============  ===========
Setup WNS, slow (ns)   +0.20       +0.02       +0.01          0
Setup TNS (ns)         0           0           0              0
Hold WNS (ns)          +0.05       +0.05       -0.07          0
Hold violations        0           0           6              0
Overflow                           0                          0
Router violations                              0              0
Slew / cap / fanout                            2 / 4 / 3      0
=====================  ==========  ==========  =============  ===========

.. image:: route_base.png
   :width: 640

Misses
------

The worst hold path runs from ``traceback.writer.ring[0].data_pin[61]`` into
``survivor_ring[0]`` ``A_DIN`` at the slow corner with extracted parasitics. ``A_DIN``
needs about 1.02 ns of hold there and the rings lead the registers by about 0.80 ns, so
the lead of the ring branch must grow or a hold ECO must follow. Two slews on
``emission_table[0]`` ``A_DIN`` are 0.01 ns over their limit, four SRAM ``A_DOUT`` pins
carry 0.07 pF against 0.06 pF, and three nets exceed the fanout of 8 (the count may
include antenna diodes, which sign-off leaves out; not confirmed).

Sign-off on this database
-------------------------

The full ``signoff run`` (signoff 1.6d, 6 cores, commit c258fe1, the routed database of
this run) passed lock, design, size, structure, placement, crossings, antenna,
parasitics, corners, grid, bench, exceptions, constrained, clocks, sdc, power, coverage,
routing, equiv, macros, ir, lvs and drc. It left these open:

=============  ===================================================================
Check          Result
=============  ===================================================================
slack          setup -0.309 ns at the slow corner, 61 of 13,138 endpoints, from
               ``store.read_copy[15].bank_bit`` clone 1 to ``pair_best[23]``;
               hold -0.050 ns (slow) and -0.006 ns (typical) into
               ``survivor_ring[0]`` ``A_DIN[61]``
electrical     6 slews up to 0.667 ns against 0.595 ns at ``emission_table[0]``
               ``A_DIN``; 6 ``A_DOUT`` pins up to 83.0 fF against 64 fF
rtl            error: the RTL read was killed at 42 GB
gatesim        ``cfg_reset`` failed on both netlists from every random start
=============  ===================================================================

::

    fail setup/func/slow_1p08V_125C: -0.3085 ns (at least 0), ...; 61 of 13138 endpoints miss
    pass drop/VSS: 0.099917 % (at most 3), 1.2 mV at delaybuf_119_core_clk
    pass drop/VDD: 0.077917 % (at most 3), 0.935 mV at memory_clock_emission_table_0_0
    pass port_skew/func/slow_1p08V_125C/core_clk: 0.16194 ns (at most 0.5)

Causes and fixes:

- The flow's extraction matched sign-off's net by net, but sign-off reads its slow
  corner at 1.12 times the nominal capacitance and its fast corner at 0.88 (the C_UNIT
  of its SPEF files), so the flow's +0.01 ns read -0.31 ns there. The flow now estimates
  and extracts at those factors (``flow/rc.tcl``) and works to the margins of the
  specification's Timing closure section.
- The RTL read elaborated 896 32-bit modulo and 21 divide operators from integer
  arithmetic in the ACS-lane and metric-store functions. Commit c7cd027 writes them as
  masks and shifts; the read then takes 52 s and 1 GB.
- ``cfg_reset`` read four emission-table entries that the configuration never writes and
  compared them with zero. The RTL runs start from zeroed memories and passed, while the
  gate runs start from random contents. The run now reads only written entries, and a
  read of an entry the bench has not written fails the run.

The DRC check ran the kit's 862 KLayout rules on the GDS in 70 minutes and found no
violation. The mutant check was still at 25 of 30, and the record check failed because
``runs/signoff.csv`` had no row yet. Not checked in this run: the kit's stricter antenna
deck.
