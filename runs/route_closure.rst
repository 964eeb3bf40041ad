Closure at sign-off's parasitics
================================

Run route-2 took the RTL of commit c7cd027 from synthesis to a routed database with the
flow of commit fd54c48 (the clone step and the ECO script aside, which were changed in
later commits without touching the result up to routing). It was the first run with the
flow's parasitics at sign-off's corner factors, the margins of the specification's
Timing closure section and the outline fixed at 2060.80 x 1288.00 um.

What changed against route-1
----------------------------

- Wires are estimated and extracted at 1.12 times the nominal capacitance at the slow
  corner and 0.88 times at the fast corner (``flow/rc.tcl``), the factors of sign-off's
  own SPEF files. Route-1 read +0.01 ns in the flow and -0.31 ns at sign-off.
- repair_design works to 80% of the slew and capacitance limits. Setup is repaired to
  0.1 ns after the tree and at global route, hold to 0.1 ns. Stage A3 is repaired to
  0.5 ns of slack at its end registers only.
- The 32-bit modulo and divide operators of the ACS-lane and metric-store functions are
  written as masks and shifts (commit c7cd027). Synthesis then gave 47,688 cells and
  679,402 um2 after scan, 0.7% more area than before, which is 53.17% of the fixed core.
- The clone step read every candidate's slack after the previous edits, a full timing
  update each time, and took over 40 minutes at placement before it was stopped. It now
  reads the slacks taken before any edit, which it used anyway, and takes two minutes.

Figures
-------

Timing is the flow's at the slow corner with sign-off's derates and uncertainty and
wires at the corner factors. The routed column is the flow's extraction read at those
factors (the ECO stage's first report); the sign-off column is ``signoff run`` on the
same database.

======================  =============  ============  ============  =============  =============
Figure                  Placement      After tree    Global route  Routed         Sign-off
======================  =============  ============  ============  =============  =============
Setup WNS (ns)          +0.18          +0.31         +0.10         +0.35          +0.351
Hold WNS (ns)                          +0.05         +0.05         +0.02          +0.021 (fast)
Cell area (um2)         721,812        848,111       872,320       872,995        872,995
Utilization             55%            60%           61%           61%            60.8%
Hold buffers                           679           373 more
Overflow                                             0
Router violations                                                  0
Slew / cap / fanout                                                0 / 1 / 1      0 / 1 / 0
======================  =============  ============  ============  =============  =============

The fanout the flow counts on ``place13124`` (11) includes antenna diodes, which
sign-off leaves out. The one capacitance miss is ``survivor_ring[1]`` ``A_DOUT[60]`` at
67.97 fF against 64 fF at the slow corner, a long wire from the macro pin to its capture
register.

Stage table, routed and extracted (``scripts/stage_table.py``)::

    E1       5.625  ...emission_unit.buffer_select[0]   ...emission_unit.late_clip
    E2       6.014  ...emission_unit.late_clip          ...emission_unit.square[18]
    E3       6.308  ...emission_unit.late_weight[1]     ...emission_unit.normalized_emission[15]
    A1       7.180  decoder_core.store.read_copy[0].bank_bit  ...acs_unit.pair_best[15]
    A2       6.861  ...acs_unit.pair_best[53]           ...acs_unit.second[14]
    A3       6.526  ...acs_unit.best[1]                 decoder_core.store.metrics[485]
    ratio 1.276 (A1 7.180 ns over E1 5.625 ns), limit 1.40

Every stage lies within the 5.3 to 7.4 ns window. At placement A3 was 6.924 ns against
7.782 ns in run place-2.

Clock tree (``4_cts_clock.rpt``)::

    core_clk slow: registers 6094, insertion delay mean 2.823 ns, min 2.596 ns, max 3.041 ns
      well_buffer_2      2.060 ns, 0.763 ns before the mean
      well_buffer_1      1.972 ns, 0.851 ns before the mean
    core_clk fast: registers 6094, insertion delay mean 1.293 ns, min 1.151 ns, max 1.386 ns
    port registers on core_clk slow: 149, largest offset from the mean -0.209 ns
    port registers on cfg_clk slow: 83, largest offset from the mean -0.056 ns
    hold buffers: 679, cells added by repair: 679

Sign-off's worst hold paths end at the ring data pins (``survivor_ring[0]`` ``A_DIN[60]``,
+0.089 ns at the slow corner) and at a scan input (+0.021 ns at the fast corner), so the
0.8 ns memory lead with the 0.1 ns hold margin covers the macro inputs at both corners.

Own checks on the routed database
---------------------------------

=========================  ===================================================================
Check                      Result
=========================  ===================================================================
floorplan and scan         passed: outline, strip gaps 109.68 um, eight chains (seven of 870
                           or 871 flops on ``core_clk``, 94 on ``cfg_clk``), routing within
                           Metal1 stubs and Metal2 to Metal5
stage table                passed, ratio 1.276
scan shift simulation      passed, all eight chains of the final netlist
four-state reset check     passed, no control output unknown in 500 cycles after reset
register fanout            failed: ``reg_port_core.access_address[0]`` drives 30 loads
                           (24 at most); every other register has 24 or fewer
=========================  ===================================================================

The fanout miss is the register port's access address, which the placement record still
showed at 24 or fewer. It is no steering register of the decoder, and its paths have
slack at every corner. It stays in ``signoff/pending``.

ECO stage
---------

The routed database had one capacitance miss and a fanout the flow counts with antenna
diodes (sign-off leaves them out), so ``flow/eco.tcl`` ran its repairs:

::

    [INFO FLW-0960] eco before: 0 slew violations
    [INFO FLW-0960] eco before: 1 capacitance violations
    [INFO FLW-0960] eco before: 1 fanout violations
    [INFO RSZ-0038] Inserted 4 buffers in 10 nets.
    [INFO RSZ-0032] Inserted 293 hold buffers.
    [INFO FLW-0961] eco: 297 cells new or resized

It then routed the design again (no overflow, 35 diodes, no router violation; the stage
took 48 minutes with the finish on 8 threads). Its own extraction afterwards:

=====================  ===========  ==========
Figure                 Before       After
=====================  ===========  ==========
Setup WNS (ns)         +0.35        +0.04
Hold WNS (ns)          +0.02        +0.09
Capacitance misses     1            1
=====================  ===========  ==========

The hold margin of 0.1 ns was restored, but the reroute gave back 0.31 ns of setup, and
the capacitance miss stayed: repair_design reads no parasitics on a database loaded
from disk (EST-0027, wire-load models instead), so it did not see the 68 fF on
``survivor_ring[1]`` ``A_DOUT[60]``. The stage table of the ECO result moved A1 to
7.535 ns and A3 to 7.386 ns (ratio 1.341). A buffer placed beside the macro pin, from
the extracted violators, and a reroute that keeps the untouched wires would answer
both; neither is in the flow yet.

Recorded sign-off of the ECO stage's database
---------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` (commit 577e414, 6 cores, 53 minutes) ran every
check on the database after the ECO stage and wrote ``runs/signoff.csv``. It ended in
SIGNOFF FAIL:

::

    OPEN  electrical   17 of 19 items passed
    PASS  slack        36 of 36 items passed
    FAIL  routing      5 of 9 items passed
        fail rules/Min_Area/Metal2: 7814 ...
        note: no wire has a patch: extract_parasitics drops them, so write the database
              and the DEF before it
    FAIL  drc          3 of 8 items passed
        fail rule/M2.d: 41504 of 'Min. Metal2 area (um2) = 0.144' ...
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed

Setup was +0.039 ns and hold +0.086 ns, power 39.2 mW and IR drop 0.125%. The
minimum-area misses of routing and DRC come from the lost patch wires: the stage
extracted its design for the closing report and only then wrote it, and extraction
removes the patches. The 4 Metal2 spacing markers of the routing check and the 3 M2.b
and 1 M2.a markers of DRC were not examined. Commit 517b45b writes the database first. The stage was run again with it on the same
routed database (flow variant ``eco2``): the same 297 cells, setup +0.04 ns and hold
+0.09 ns in its own report, and ``signoff run --only routing,electrical,slack,parasitics``
then passed routing (6 of 6, no minimum-area violation), slack (36 of 36) and parasitics,
and failed electrical on the same ``A_DOUT[60]`` pin at 65.56 fF. DRC, LVS and the
remaining checks were not run on that database.
