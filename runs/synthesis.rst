First synthesis and the lane count
==================================

The first synthesis of the full RTL (commit 39bac57, ``make synth`` and ``make count``)
was flat and area-driven (``ABC_AREA = 1``). It gave 46,981 cells: 37,468 logic cells,
9,511 buffers (removed at the floorplan) and 2 ties, with 6,043 flops and 217 clock
gates. The count per unit comes from a second synthesis with the hierarchy kept, which
runs higher because no optimization crosses a module boundary.

=====================================  ======  =======  =====  ========
Unit                                   Cells   Planned  Ratio  Area um2
=====================================  ======  =======  =====  ========
Emission lanes                         16,252  8,000    2.03   156,691
ACS lanes                              14,332  10,000   1.43   171,790
Metric store and predecessor muxes     10,431  9,000    1.16   192,032
Traceback and quality                  2,659   3,000    0.89   48,634
Buffers, sequencer, framing            3,304   2,500    1.32   75,552
Register port                          1,752   800      2.19   44,147
Wrappers and top                       373                     11,667
Total                                  49,103  33,300
=====================================  ======  =======  =====  ========

Logic cells exclude buffers and ties. Flops outnumber the plan (6,043 against about
5,200) mainly because of the per-lane steering copies, the survivor stage after A3 and
the configuration registers (448 flops).

``ACS_LANES`` stays at 4. Four lanes give 37,468 flat logic cells, 4,500 over 33,000. A
unit synthesis of the decoder core at two lanes removed about 11,000 cells (27,740 to
16,786), which would put the block near 26,500, 6,500 under. Four lanes are nearer, and
only four lanes give the specification's 125 decisions per 1000 cycles. The count is
inside the specification's ceiling of 1.5 times 33,000 (49,500).

The emission lanes are twice their estimate because the three-stage split carries the
square and the weight product in carry-save form across two boundaries, and each lane
has its own parameter select and clip logic. The register port is over its estimate
because every configuration register has its own clock gate and read-back path.
