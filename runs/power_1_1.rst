Power recovery of release 1.1
=============================

Release 1.0 drew 39.36 mW in the workload run, and 20.04 mW of it in the clock network
(run power-1.0, ``runs/power_1_0.rst``). Every one of its 2,542 tree buffers was a
``sg13g2_buf_16``, the trunk had a buffer every 100 um, and the tree builder padded the
gates near the clock pin with 141 root delay buffers. Release 1.1 rebuilds the tree with
the same RTL, outline, pins and memories.

Each trial below ran from release 1.0's placement (identical at 4 and 8 threads) through
the tree stage on 4 threads. The spread is that of the registers' clock arrival at the
slow corner in the flow's clock report (``4_cts_clock.rpt``), and the hold buffers are
those that the tree stage added. Where the table gives power at the tree stage, it comes
from ``scripts/flow_power`` with the workload's activity. The other clock figures were
read with OpenSTA's default activity, which clocks every gated branch in every cycle, by a
script that is not kept, and compare the trials with each other only.

Trials
------

========  ==========================================  ==============  =====  ===========
Run       Change                                      Spread (ns)     Hold   Clock (mW)
                                                                      buf.
========  ==========================================  ==============  =====  ===========
tree-0    release 1.0's settings                      2.596 - 3.041   1,623  24.9 default
tree-1    buffer list from ``sg13g2_buf_2`` up, leaf  2.543 - 3.064   1,811  21.1 default
          buffer ``sg13g2_buf_2``, no dummy loads
tree-2    as tree-1, tree buffer ``sg13g2_buf_4``     3.303 - 4.090   2,297  19.0 default
tree-3    branches built below every gate, the tree   1.997 - 3.479   1,686  7.3 default
          builder joins the gates only
tree-4    a root buffer beside each gate              2.192 - 3.152   1,231
tree-6    delays ahead of early gates, to the 85th    2.461 - 3.097   1,277  6.85 workload
          percentile
tree-7    review fixes C1, C2, C3, C5 and C6          2.446 - 3.054   1,614
tree-8    balance target fixed at the first round     2.560 - 3.088   1,474  6.28 workload
========  ==========================================  ==============  =====  ===========

Tree-1 changed only the 182 leaf buffers of the free registers. The builder takes its
tree buffers from the buffer it characterizes, so the 2,217 buffers below the gates
stayed ``sg13g2_buf_16``. Tree-2 forced half of them to ``sg13g2_buf_4``, but the trunk,
still buffered every 100 um, grew to 26 levels and 3.69 ns, the builder added 234 root
delay buffers, and the run was dropped.

Tree-3 is the structure of the release. ``flow/clock_branches.tcl`` builds every register's
branch from placement (a leaf of at most eight flops, a branch buffer of at most eight
leaves), puts a ``sg13g2_buf_2`` in place of a gate over the free registers, and the tree
builder joins only the 226 gates and stand-ins (236 from tree-7 on, which also splits the
free registers at 600 um), with ``sg13g2_buf_8`` every 300 um. The
clock network fell to a third, but the arrival spread over 1.48 ns, because each weak
``sg13g2_slgcp_1`` drove the wires to its branch buffers itself: its branch took 0.48 to
1.47 ns below the gate. With a root buffer beside every gate (tree-4) the branch delays
narrowed to 0.58 to 1.09 ns. ``flow/clock_balance.tcl`` then delays the branches that
are earlier than most (tree-6).

Tree-6 was routed as run trial-1 and signed off with every check passing but the record
(its figures are not release 1.0's): 25.89 mW, setup +0.559 ns, and hold +0.006 ns at
``survivor_ring[0]``'s ``A_DIN[60]``. Its flow read +0.10 ns of hold at global route and
+0.01 ns once routed, and the ECO stage took that as nothing to repair. The ECO stage now
repairs any hold slack under 0.03 ns to that floor: on trial-1 it added two hold buffers,
routed four nets again, and sign-off's timing checks then read +0.031 ns.

The review of tree-6 (``doc/design_review.rst``, C1 to C7) found leaves that joined
registers 1,100 um apart, leaves of one register, balance buffers that switched in every
cycle ahead of the gates, and a memory branch padded with ``sg13g2_buf_8``. Tree-7 fixed
those and balanced per branch buffer, but its balance read the percentile again in every
round and chased its own target to 995 buffers. Tree-8 fixes the target at the first
round:

::

    [INFO FLW-0940] clock branches: 5664 registers behind 217 gates, 524 free registers
    [INFO FLW-0941] core_clk round 1: 85th percentile 2.311 ns, 251 branches delayed, buffer 0.080 ns
    [INFO FLW-0941] core_clk round 2: 85th percentile 2.370 ns, 1 branches delayed, buffer 0.088 ns
    [INFO FLW-0942] 895 buffers ahead of early branches

At global route tree-8 kept +0.16 ns of setup and +0.10 ns of hold with no overflow.

Run final-5
-----------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at commit 2999b78, from an empty build
folder in a clean checkout, reproduced tree-8 to the last digit of its clock report and
ended in SIGNOFF PASS with 29 checks passed, both power goals met and the project's own
scripts passing (floorplan check, stage table 1.243, fanout report, scan shift of eight
chains, four-state reset check, views check and self-test). The routed database read
-0.00 ns of hold at the fast corner, and the ECO stage added three cells and routed six
nets again:

::

    goals power_mw 25.429 (at most 30)
    goals clock_power_mw 6.3116 (at most 10)
    slack setup/func/slow_1p08V_125C 0.39215 ns (at least 0)
    slack hold/func/fast_1p32V_m40C 0.049296 ns (at least 0), well_buffers.well_buffer[2].pin_address[8]$_DFF_PN0_/Q to well_buffers.well_buffer[2].sram.macro/A_ADDR[8]
    clocks slew/func/typ_1p20V_25C 107.68 ps (at most 150)
    clocks port_skew/func/slow_1p08V_125C/core_clk 0.17473 ns (at most 0.5)

.. image:: power_1_1.png

Power by part, from sign-off's ``power/instances.tsv`` of runs power-1.0 and final-5
(``scripts/flow_power --signoff-instances``):

======================================  =========  ======  =========  ======
Part                                    1.0 cells  1.0 mW  1.1 cells  1.1 mW
======================================  =========  ======  =========  ======
tree buffers ``clkbuf_*``               2,219      10.458  34         0.848
tree leaf buffers ``clkbuf_leaf_*``     182        4.086   52         0.450
root delay buffers ``delaybuf_*``       141        3.246   0          0
stand-ins over free registers           0          0       19         0.057
branch balance buffers                  0          0       895        0.437
branch root buffers                     0          0       236        0.394
branch buffers                          0          0       309        0.787
branch leaf buffers                     0          0       1,075      1.893
memory clock branch                     111        1.384   105        0.955
clock gates                             217        0.526   217        0.460
balancing loads ``clkload*``            327        0.337   0          0
registers                               6,188      10.291  6,188      10.176
combinational logic and fill            117,981    4.497   127,141    4.475
SRAMs                                   8          4.355   8          4.355
hold buffers                            2,025      0.176   1,780      0.141
total                                   129,399    39.356  138,059    25.429
clock network (sign-off's figure)                  20.036             6.312
======================================  =========  ======  =========  ======

Clock tree of final-5 by level (``scripts/flow_power`` on the routed database with
sign-off's typical SPEF, which read 25.226 mW in all and the same 6.312 mW in the clock
network). The memory branch shares the first levels with the trunk, the gates sit at
levels 10 and 11, and below them come the root, balance, branch and leaf buffers.

========  =====  =================================================================  =====
Level     Cells  Masters                                                            mW
========  =====  =================================================================  =====
1 to 9    93     ``sg13g2_buf_8`` 35, ``_2`` 41, ``_16`` 17                         1.289
10 to 11  315    gates 215, ``sg13g2_buf_2`` 74, ``_8`` 13, ``_4`` 12, ``_16`` 1    1.227
12 to 13  562    ``sg13g2_buf_1`` 271, ``_4`` 235, ``_8`` 36, ``_2`` 17, ``_16`` 3  0.671
14 to 16  1,289  ``sg13g2_buf_1`` 511, ``_2`` 504, ``_4`` 253, ``_8`` 21            1.637
17 to 22  652    ``sg13g2_buf_2`` 499, ``_1`` 108, ``_4`` 42, ``_8`` 3              1.438
========  =====  =================================================================  =====

The 160 gates that pass an edge in under 5% of cycles carry 3,549 registers and 1,543
buffers and draw 0.43 mW with them (0.72 mW in release 1.0). The 56 busier gates carry
1,975 registers and 668 buffers and draw 1.91 mW (6.18 mW).

The tree now has 2,620 buffers against 2,542 (memory branches aside), but most are
``sg13g2_buf_2`` and ``sg13g2_buf_4`` below the gates, which switch only while their gate
is open. The clock spread at the slow corner grew from 0.49 to 0.65 ns, and setup improved
from +0.352 to +0.392 ns. The cell area fell from 890,402 to 794,029 um2.

Not done
--------

- No register got an RTL enable. The 192 registers clocked in every cycle whose output
  changes in under 1% of cycles draw 0.93 mW together (run power-1.0), the goals were met
  without a change to the RTL, and the testbench is locked.
- ``repair_timing -recover_power`` was not run, and the trunks route on the router's
  default layers.
- Hold keeps the flow's margin of 0.15 ns, since the spread grew. The ECO stage's floor
  of 0.03 ns caught the routed database's -0.00 ns.
- The memory lead counts from the mean of all registers (finding C4).

Release run
-----------

Run release-2 ran ``signoff run signoff/basecaller.toml --release`` on final-5's database
in a checkout of commit 8813ac2, whose flow inputs are those of 2999b78 and whose
``runs/signoff.csv`` holds final-5's figures. It ended in SIGNOFF PASS with 30 checks
passed, ``record`` 17 of 17 and ``goals`` 4 of 4. Its DRC left out the kit's extra rules,
as the tool does for a release of over 10,000 cells, and neither run checked density.
