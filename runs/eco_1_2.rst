Engineering change of release 1.2
=================================

Release 1.2 adds WELL_COUNT and INFO.REVISION (the specification, Engineering change of
release 1.2) on the routed database of release 1.1. Run final-6 is ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record`` at commit 0ce2d16 in a clean checkout. Its build
folder was not empty: release 1.1's base flow had been run there by ``make finish`` at
commit 2057257, whose flow inputs are the same, and a first ``make signoff`` at ce7a56c
had stopped in the ECO stage (below). The base database came out identical to final-5's
(the same DEF, netlist and chains). Final-6 applied the change in the flow variant
``well_count`` and ran both sign-off configurations and the project's own checks on both
databases. The ECO's files are on main up to commit b0b810c only, and the change is
rebuilt from a checkout of b0b810c with ``make signoff``.

.. image:: eco_1_2.png

The new cells are marked in red: the read select and the counters among the read data
flops of ``config_regs`` in the south of the middle band, and the handshake and its tap in
``call_output`` at the east edge.

The change
----------

The ECO stage prints its own lines (``5_5_well_count.log``):

.. code-block:: text

   eco: cells added, logic              132
   eco: cells added, register           33
   eco: cells added, gate               2
   eco: cells added, clock buffer       18
   eco: cells added, tap buffer         11
   eco: cells added, fanout buffer      5
   eco: cells added, repair or antenna  5
   eco: cells added, delay cell         1
   eco: nets routed again            264 (62 of the start, cut or loaded)
   eco: fill cells removed           426 of 88245
   eco: new flops' clock at slow     -0.089 to 0.188 ns from the mean 2.575 ns
   eco: new flops' clock slew        87.4 ps at most, typical corner
   eco: touched endpoints            2373, worst setup 0.602 ns, worst hold 0.178 ns

``scripts/eco_cones.py`` found 103 changed endpoints: the D pins of the 32 read data flops
and ``access_error``, the D and reset pins of the 33 new flops, and the enable and test
pins of the two new gates. 33 D pins were cut from their nets and joined to new gates on
those nets, and 47 nets of the database gained loads. The 426 fill cells that gave way
are listed in the stage's report folder (``eco_well_count_fill.txt``); the other 87,819
were put back with their own names and places, and 181 new fill cells fill the gaps. The
33 flops went into scan chain 1 between two flops of
``decoder_core.tables.select_copy``, which made it 904 flops long. Detailed routing of the
264 nets took 15 minutes on 8 threads, with two rounds of antenna repair.

Before and after
----------------

Both configurations ended in SIGNOFF PASS, ``signoff/basecaller.toml`` on release 1.1's
rebuilt database with 29 checks and ``signoff/basecaller_well_count.toml`` on the changed
one with 30, the ``frozen`` check among them. The project's own checks passed on both
databases: the floorplan check, the stage table, the fanout report, the scan shift of all
eight chains, the four-state reset check of each RTL, the views and their check, and the
self-tests of the views check and of the cone extraction.

=====================================  ======================  ======================
Figure (sign-off, run final-6)         Release 1.1 database    Release 1.2 database
=====================================  ======================  ======================
Setup, ``func``, slow / typical /      +0.392 / +1.833 /       +0.391 / +1.832 /
fast (ns)                              +2.140                  +2.140
Setup, ``shift``, slow (ns)            +6.473                  +6.473
Hold, ``func``, fast / typical /       +0.049 / +0.124 /       +0.049 / +0.124 /
slow (ns)                              +0.221                  +0.221
Power, workload at typical (mW)        25.43                   25.45
Clock network power (mW)               6.31                    6.32
Port skew (ps)                         175                     188
Clock-pin slew, typical (ps)           107.7                   107.7
Mean clock arrival, slow (ns)          2.575                   2.575
Cells after synthesis                  47,680                  47,330
Placed cells, cell area (um2)          49,806, 794,029         50,013, 797,946
Static drop, VSS                       0.080% (0.96 mV)        0.080% (0.96 mV)
Router and DRC violations              0 and 0                 0 and 0
Mutants caught, all / control          27 of 30, 18 of 20      27 of 30, 18 of 20
Lines and branches covered             99.2%, 98.8%            99.2%, 98.8%
``cells_added`` (goal at most 315)     none                    202
``nets_rerouted`` (goal at most 450)   none                    379
``cells_removed``, ``_moved``,         none                    0, 0, 0
``_resized``
=====================================  ======================  ======================

Sign-off counts 202 cells added, five fewer than the ECO stage's 207, which is the number
of the stage's antenna and repair cells. Which cells the count leaves out was not
examined. It counts 379 nets rerouted against the stage's 264, since the detailed
router also moved wires of neighbouring nets, and the plan's estimate of about 300 was
passed by a quarter. Both goals were set from a recount of the plan after a trial of the
change (review E5), so they bound what the trial had already shown rather than a figure
fixed before any trial.

What failed or went unchecked
-----------------------------

The first patch (the handshake of the last beat at the carry-in of the counter) missed
setup by 1.875 ns at the slow corner after routing, as the review's E1 predicted, and was
replaced by the flop in ``call_output``. A trial with the second patch passed every check
of sign-off but ``frozen``, whose ``except`` named fill that the check does not count, and
its fanout report read 26 loads on ``decoder_core.tables.select_copy[0].select_bit``
against the specification's 24, from the copied form of read data bit 4. The extraction
now leaves registers over 20 loads alone. A first form of that fix copied bit 4's whole
read mux, which loaded penalty registers already at the library's fanout of 8, and the
ECO stage stopped (FLW-1002) in the first attempt of final-6, which was then started
again from the same build folder with the fixed extraction.

The balance of the one-flop branch of ``completion_gate`` overshot its target by 111 ps
(2.748 ns against 2.637 ns) with six ``sg13g2_buf_1`` stages, and the stage cannot take a
stage out again (review E6). Both new gates take their clock from the tree net of
``config_regs.penalty_register[9]``, since the placement put ``completion_gate`` beside
the counters and not beside ``call_output``. The flop ``well_completed`` lies between the
two. Setup repair after routing can only report a miss, and the endpoints on loaded start
nets are held to the routed floor of 0.03 ns, not to the flow's 0.15 ns of hold. The
signature match of ``scripts/eco_cones.py`` is a simulation on random vectors, not a
proof; sign-off's ``equiv`` proved the final netlist against the patched synthesis.
