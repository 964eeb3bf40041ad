Register cloning on the placed database
=======================================

The clone step (``flow/clone.tcl``) was run on a copy of ``3_place.odb`` of the ``base``
variant (6,043 registers, 43,827 instances, worst setup slack +0.05 ns at placement). The
fanout report and the stage table were run on that database before and after. Timing is
at the slow corner with ``constraints/func.sdc``, parasitics estimated from placement and
ideal clocks.

Cause
-----

Before cloning, 102 registers drove more than 24 loads, counted through buffers and
inverters::

    decoder_core.lane_pair[0].emission_unit.buffer_select[0]$_DFF_PN0_           65
    decoder_core.store.read_copy[0].bank_bit$_DFF_PN0_                           65
    registers: 6043, over 24 loads: 102, loads above the limit: 2144
    fanout: FAIL

The steering copies in the RTL are sized per state and per lane, but each copy still
selects a whole word. A bank bit of the metric store's read copies drives 64 gate inputs
in the 16-bit select of its state, and an emission lane's buffer select picks 16 bits out
of four buffers. Each weight bit of E3 gates a whole row of the product.

=================================================  =====  ==========
Registers                                          Count  Loads
=================================================  =====  ==========
``decoder_core.store.read_copy[*].bank_bit``       32     65
``decoder_core.store.read_copy[*].slot_bit``       32     33
``emission_unit.late_weight[*]``                   20     25 to 37
``emission_unit.buffer_select[*]``                 8      33 to 65
``tables.select_copy[*]``                          4      33 to 65
``traceback.engine[*].unit.margin_select[*]``      4      36 to 55
``decoder_core.read_copy[*]``                      4      33 to 49
``decoder_core.control[7].held_slot``              1      29
``call_output.read_buffer[0]``                     1      37
=================================================  =====  ==========

Fix
---

The step removes the buffer and inverter tree of each such register, splits the loads
into groups of at most 24 by halving the group along its wider side, and gives every
group but the nearest one a clone of the register (``<register>_clone<n>``, same master,
D, clock, reset and scan enable). A clone is placed at the centre of its loads, and loads
that sat behind an inverter get a new inverter beside them. The unstitched scan input of
each copy stays on its own Q and counts as one of its 24 loads. ``repair_design`` then
buffered the copies again (645 buffers in 394 nets) and ``detailed_placement`` moved
cells by 14.8 um at most.

A clone adds a load to the register that drives its D, so the step counts again after
each round. The second round cloned the four read-select registers of ``decoder_core``,
which feed the 32 read copies of the store and had gone from 17 to 19 loads to 33 to 49::

    clone: round 1, 102 registers over 24 loads
    clone: round 2, 4 registers over 24 loads
    clone: round 3, 0 registers over 24 loads
    clone: 106 registers, 147 clones, record in build/scripts/latest_clone/clone_record.csv

=======================================  =========  ========
Figure                                   Before     After
=======================================  =========  ========
Registers over 24 loads                  102        0
Loads above the limit                    2,144      0
Largest register fanout                  65         24
Worst setup slack (ns)                   +0.05      +0.05
Total negative slack (ns)                0          0
Instances                                43,827     44,142
Standard-cell area (um2)                 714,935    725,566
=======================================  =========  ========

The per-stage delays, derated at the slow corner with clock-to-output included, changed
where a clone took load off a path:

=====  ==========  ==========
Stage  Before      After
=====  ==========  ==========
E1     6.675       6.507
E2     6.082       6.082
E3     6.467       6.185
A1     7.137       7.359
A2     6.764       6.764
A3     7.781       7.782
Ratio  1.279       1.279
=====  ==========  ==========

The ratio is within the specification's 1.4, but A3 lies 0.38 ns above the 7.4 ns design
window on both sides of the step. Its worst path runs from ``acs_unit.best`` through the
add of the normalized emission and the saturation into the metric store, and no register
on it is over 24 loads. The worst A1 path starts at a cloned read copy of the store
before and after, and is 0.22 ns longer with the new buffering.

Record
------

Slack is the worst setup slack of paths that start at the register (after: at any of its
copies), and D slack that of paths that end there. Fanout after is the largest count of
any copy. Paths from 59 of the 106 registers lost some slack, because the fresh
buffering is slower than the tree that timing repair had built. The largest loss is
1.43 ns (``traceback.engine[0].unit.margin_select[2]``, +2.06 to +0.63 ns) and the
smallest slack after is +0.50 ns. The D slack falls where a driver gained the clones'
D pins, by 1.22 ns at most, and stays above +2.1 ns.

.. csv-table::
   :file: clone_record_place2.csv
   :header-rows: 1

Not checked
-----------

The step has not yet run inside the flow, so ``3_place.odb`` itself carries no clone and
the clock tree, hold repair and routing have not seen the clones. The same step, sourced
inside an ORFS session with both corners loaded, gave the same clones and fanout on the
previous placement. The fast corner and hold were not timed. The clones are not yet in a
scan chain, and the stitcher must take them after this step. Equivalence of the cloned
netlist was not run.
