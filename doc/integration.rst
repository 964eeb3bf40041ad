Integration notes
=================

The ``basecaller`` macro is a flat hard block with eight SRAMs, placed four times by the
chip. This document gives what the chip needs to place, connect, time and power it. The
ports and their behaviour are in the interface specification.

Outline and pins
----------------

The die is 2060.80 x 1288.00 um (1.6:1, wide side horizontal), with the core inset by
about 17.5 um on each side. It is derived by ``flow/floorplan.tcl`` from the synthesized
standard-cell area after scan replacement and the 667,803 um2 of macros at 53% starting
utilization.

=====  ===============================================================================
Edge   Pins
=====  ===============================================================================
West   ``s_axis_*``, between ``well_buffer[1]`` and ``well_buffer[2]``
East   ``m_axis_*``, across the middle band
South  ``core_clk`` and ``core_rst_n`` below the gap between ``emission_table[1]`` and
       ``survivor_ring[1]``; ``cfg_clk``, ``cfg_rst_n``, ``reg_*``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
=====  ===============================================================================

Signal pins are on Metal2 and Metal3. Signals route on Metal2 to Metal5 inside the
block. TopMetal2 is free for the chip.

Power
-----

``VDD`` and ``VSS`` are vertical TopMetal1 straps, 2.2 um wide at a 75.6 um pitch, and
they are the block's supply pins. Metal1 rails feed them through via stacks. Each memory
has Metal5 straps placed inside its own ``VDD!`` and ``VDDARRAY!`` bands, so that no band
depends on a global pitch. The chip connects the block where its TopMetal2 straps cross
the TopMetal1 pins. The static drop analysis assumes horizontal chip straps, ``VDD`` and
``VSS`` alternating, each net every 200 um, the first ``VDD`` strap 50 um and the first
``VSS`` strap 150 um above the die's lower edge. ``scripts/power_sources.tcl`` writes
the crossings (189 for ``VDD``, 162 for ``VSS``) into ``signoff/power_sources.toml``. A
chip grid with a wider pitch must be analysed again.

The specification allows 3% static drop per rail. With these feed points the block's
own static drop is 0.126% (1.5 mV) for the workload run at the typical corner (run
route-2), and its power is 39.3 mW, half of it in the clock tree. The drop of the chip's
own grid adds to the block's, so the chip must keep its share of the supply drop to what
remains.

Clocks and resets
-----------------

``core_clk`` (8.47 ns) and ``cfg_clk`` (20 ns) are asynchronous. The mean clock
arrival at the block's registers is 2.68 ns for ``core_clk`` and 0.99 ns for ``cfg_clk``
at the slow corner (1.17 and 0.42 ns at the fast corner, run route-2), and the port
budgets below count from it, so the chip's clock tree must deliver its own launch and
capture edges with that latency in mind. Both resets are active
low and asserted asynchronously, and each is released by a synchronizer inside the block.
``core_rst_n`` also resets both stream interfaces, so the front end that drives
``s_axis`` and the sink on ``m_axis`` must be reset with it.

Timing at the ports
-------------------

=============  ======================  =====================================
Ports          Clock                   Budget outside the block
=============  ======================  =====================================
``s_axis_*``   ``core_clk``            5.5 ns (65% of the period), both ways
``m_axis_*``   ``core_clk``            3.8 ns (45%), both ways
``reg_*``      ``cfg_clk``             8.0 ns (40%), both ways
``scan_*``     either (shift, 50 ns)   20 ns
=============  ======================  =====================================

The budgets count from the mean clock arrival at the block's registers. Inputs are
characterized with an ``sg13g2_buf_4`` driver and outputs with a 10 fF load. The
constraints are ``constraints/func.sdc`` and ``constraints/shift.sdc``.

Test
----

In functional operation ``test_mode`` and ``scan_en`` are held at 0. In scan shift both
are 1 and both resets are held at 1. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``; chains 0 to 6 are on ``core_clk`` and chain 7 on ``cfg_clk``.
