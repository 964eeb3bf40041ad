Power of release 1.0 (run power-1.0)
====================================

Run power-1.0 rebuilt release 1.0 from an empty build folder (``make finish NUM_CORES=8``
at commit 206558d, whose flow inputs are those of b73caf3) and ran
``signoff run signoff/basecaller.toml`` on it. Sign-off passed with 30 checks, and its
figures equal those of run final-4 (setup +0.352 ns, hold +0.074 ns, 39.356 mW, of which
20.036 mW is the clock network). The layout is that of ``runs/final_closure.png``.

The table groups sign-off's ``power/instances.tsv`` by instance name and master
(``scripts/flow_power --signoff-instances``). The levels, branches and register tables
come from ``scripts/flow_power`` on the routed database with the flow's own SPEF, which
read 39.154 mW in all and 20.036 mW in the clock network. Both take the activity of the
testbench's ``workload`` run (63,936 ``core_clk`` cycles).

Power by part
-------------

=========================================  =========  ======
Part                                       Instances  mW
=========================================  =========  ======
tree buffers ``clkbuf_*``                  2,219      10.458
tree leaf buffers ``clkbuf_leaf_*``        182        4.086
root delay buffers ``delaybuf_*``          141        3.246
memory clock branch                        111        1.384
clock gates ``sg13g2_slgcp_1``             217        0.526
balancing loads ``clkload*``               327        0.337
registers                                  6,188      10.291
(of it internal power)                                9.715
combinational logic and fill               117,981    4.497
SRAMs                                      8          4.355
hold buffers ``sg13g2_dlygate4sd3_1``      2,025      0.176
total                                      129,399    39.356
=========================================  =========  ======

Clock tree by level
-------------------

The ``core_clk`` tree is 24 cells deep from the pin. Every tree buffer is a
``sg13g2_buf_16`` (17 fF of input), because the tree builder picks its sink buffer for
a wire across the whole core and the stock settings give it no list. The trunk has a
buffer every 100 um, so a gate sits 11 to 20 buffers below the pin, depending on its
distance from the south edge, and the builder pads the nearer ones with 141 root delay
buffers. Below each gate it builds an H-tree whose leaves drive four flops on average.
The level walk of ``scripts/flow_power`` also counts 302 inverters at levels 20 to 24,
which were not examined.

========  =====  ==================================================================  ====
Level     Cells  Masters                                                             mW
========  =====  ==================================================================  ====
1 to 10   99     ``sg13g2_buf_8`` 68 (memory branch), ``sg13g2_buf_16`` 31           1.56
11 to 18  623    ``sg13g2_buf_16`` 487, gates 93, ``sg13g2_buf_8`` 43                6.40
19        574    ``sg13g2_buf_16`` 528, gates 46                                     2.96
20        838    ``sg13g2_buf_16`` 704, gates 49, inverters 85                       2.64
21 to 24  1,019  ``sg13g2_buf_16`` 767, inverters 217, gates 27, ``sg13g2_buf_8`` 8  6.32
========  =====  ==================================================================  ====

By gated branch
---------------

=====================================  =====  =========  =======  =====
Gates, by the share of cycles in       Gates  Registers  Buffers  mW
which they pass an edge
=====================================  =====  =========  =======  =====
under 5%                               160    3,549      1,471    0.72
5 to 95%                               56     1,975      794      6.18
=====================================  =====  =========  =======  =====

The four ``acs_unit.a2_gate`` branches (140 registers each, 63 to 67 buffers, open in
51% of cycles) draw 0.54 to 0.66 mW each. The 524 free registers hang on
``core_clk_regs`` with 207 tree buffers that switch in every cycle.

Registers
---------

========================  =========  =====
Unit                      Registers  mW
========================  =========  =====
``decoder_core``          4,074      8.690
``traceback``             695        0.478
``well_buffers``          313        0.385
``call_output``           179        0.214
``stream_input``          213        0.186
``config_regs``           533        0.149
register port and resets  181        0.102
========================  =========  =====

=====================================  =========  =====
Clock edges, share of cycles           Registers  mW
=====================================  =========  =====
under 5%                               3,549      1.95
5 to 95%                               2,115      5.66
over 95%                               524        2.59
=====================================  =========  =====

Of the 524 registers clocked in every cycle, 192 change in under 1% of cycles. They draw
0.93 mW together, most of it in ``decoder_core`` (84, 0.41 mW) and ``well_buffers`` (48,
0.21 mW), led by ``well_buffers.state``, ``next_last_flow`` and ``drain_last_flow``.
