# Aberlour-BC base caller

`basecaller` is a flow-space Viterbi base caller: a 32-state hidden Markov decoder that
turns wells of up to 512 flow signals into homopolymer calls with a Phred quality per
flow. It takes four signals per beat on a 64-bit AXI4-Stream, returns two calls per beat
on a 32-bit AXI4-Stream, and is configured through a request/acknowledge register port
on its own clock. It is hardened flat on IHP SG13G2 at 118 MHz (8.47 ns) with eight SRAM
macros and about 49,000 standard cells in a 2060.80 x 1288.00 um outline. The block is
flat and has one level.

![Routed design, run route-2](runs/route_closure.png)

## Status

The design is **not signed off**: the last `signoff run`, with `--record` on run route-2
after the ECO stage at commit 577e414, ends in SIGNOFF FAIL. It fails routing and DRC on
patch wires that the ECO stage lost and leaves one capacitance pin open, each listed in
`signoff/pending`. Setup and hold pass at every corner in both modes, and so do LVS,
antennas, IR drop, equivalence, crossings, the gate-level runs, coverage and mutants. On
the database before the ECO stage, DRC and routing passed as well. The figures below come
from the runs that each row names; `runs/runs.rst` lists every run and its commit, and
`runs/signoff.csv` holds the recorded figures.

The RTL is frozen at commit c7cd027. Later RTL changes need a reason from a report, a
review finding or a failing test. The outline is fixed at the same commit (the
specification, Outline).

## Results against the targets

Sign-off figures of run route-2 come from `signoff run` on its routed database before
the ECO stage (RTL c7cd027, flow fd54c48); the recorded run of the ECO stage's database
is described below the table.

| Target (the specification's) | Measured | Run |
| --- | --- | --- |
| core_clk 8.47 ns, setup at every corner, 5% OCV, 250 ps uncertainty | +0.351 ns (slow), +1.762 (typical), +2.095 (fast); shift +6.49 | route-2, sign-off |
| Hold at every corner, 50 ps uncertainty | +0.021 ns (fast), +0.074 (typical), +0.089 (slow) | route-2, sign-off |
| Throughput, decisions per 1000 cycles (min 125) | 125.1; mixed well lengths 107.1 | testbench `workload`, `mixed_lengths` |
| Outline 1.6:1 at 53% starting utilization | 2060.80 x 1288.00 um die, 53.17% at the floorplan, fixed at RTL freeze | route-2 |
| Stage balance, longest within 1.4 x shortest | 1.276 (A1 7.180 ns, E1 5.625 ns), every stage in the 5.3 to 7.4 ns window | route-2, routed |
| No steering register over 24 loads | 30 on `reg_port_core.access_address[0]`, open | route-2, fanout report |
| Registers on port paths within 500 ps of the mean | 179 ps (`core_clk`), 45 ps (`cfg_clk`) | route-2, sign-off |
| Clock-pin slew at typical within 150 ps | 121.6 ps | route-2, sign-off |
| Cells (planned 66,000; 1.5 x at most) | 47,680 after synthesis (38,074 logic cells), 49,250 placed | route-2, sign-off |
| Slew, capacitance, fanout | 0 / 1 / 0: `survivor_ring[1]` `A_DOUT[60]` 67.97 fF against 64 fF, open | route-2, sign-off |
| Routing on Metal2 to Metal5, DRC, LVS, antennas | 0 router and 0 DRC violations (862 rules), LVS clean, 0 antenna violations | route-2, sign-off |
| Static IR drop 3% per rail | 0.126% (1.5 mV) | route-2, sign-off |
| Power (workload run, typical corner) | 39.3 mW, 20.0 mW of it in the clock tree | route-2, sign-off |
| Equivalence, crossings, gate-level runs | passed; gate-level runs 20 of 20 | route-2 after the ECO stage, recorded run |
| Mutants caught, all modules (bar 26 of 30) | 26 of 30 | recorded run |
| Mutants caught, control logic (bar 14 of 20) | 16 of 20 | recorded run |
| Line and branch coverage (90%) | 99.2% of lines, 98.8% of branches | recorded run |

The ECO stage (`flow/eco.tcl`) then repaired the routed database: 4 buffers and 293 hold
buffers, after which it routed the design again. Hold slack rose to +0.09 ns, but setup
fell to +0.04 ns, A1 and A3 left the stage window (7.535 and 7.386 ns), and the
capacitance miss stayed, because repair_design reads no parasitics on a database loaded
from disk. The stage also extracted before it wrote its database, which dropped the
router's patch wires, so `make signoff` on that database (commit 577e414, the figures in
`runs/signoff.csv`) failed routing (7,814 Metal2, 1,402 Metal3 and 599 Metal4 minimum-area
violations) and DRC (50,485 minimum-area markers and 4 Metal2 width and spacing markers,
the latter not examined), with setup at +0.039 ns and hold at +0.086 ns. Commit 517b45b
writes the database first; the stage run again with it (variant `eco2`, the same repairs)
passed sign-off's routing, slack and parasitics checks, with the capacitance pin still
over. DRC and the other checks were not run on that database. `runs/route_closure.rst`
gives the details.

## Closed and open

Closed: the specification and interface, the reference model, the full RTL with
`ACS_LANES` = 4 (frozen), the testbench and its mutant and coverage bars, the
constraints of both modes, scan stitching into eight chains with a shift simulation of
the final netlist, the clock trees with the early memory branch, routing to GDS with no
router, DRC or antenna violation (route-2 before the ECO stage), LVS, equivalence, the
crossings, the gate-level runs, setup and hold at every corner in both modes, IR drop,
and the stage balance.

Open, each with its row in `signoff/pending`:

- one macro output pin over its capacitance limit (`basecaller:electrical`);
- the register port's access address at 30 loads against the fanout report's 24
  (`fanout_report`);
- A1 and A3 outside the plan's stage window after the ECO stage's reroute
  (`stage_window`); before it every stage was inside;
- routing and DRC on the database after the ECO stage (`basecaller:routing`,
  `basecaller:drc`), whose cause is fixed in commit 517b45b.

Weaknesses found and not yet answered: RTL assertions in `well_buffers` and
`metric_store` fire during reset when the RTL runs from random initial values, so the
RTL testbench cannot run from a random start; an elaboration with `ACS_LANES` = 3 is not
rejected (only 4 and 2 are checked by `scripts/lint_lanes`); mutants 12, 16, 26 and 31
survive (`runs/mutants.rst`); the ECO stage routes the whole design again, because the
detailed router misreads wires read back from disk.

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | Does |
| --- | --- |
| `make ci` | the test command (about 30 minutes; `.ci/run` installs pytest and runs it): model tests, `signoff` function checks with mutants and coverage, the flow through placement with its checks, the early sign-off run, the fanout report and the stage table |
| `make place` | synthesis, floorplan and placement (each stage reruns only when the content of its inputs changes) |
| `make finish` | scan stitching, clock trees, routing, fill, the ECO stage on the routed database and the GDS |
| `make signoff` | everything to GDS, then `signoff run` with every check and the project's own scripts (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make count` | cells and area per unit |
| `make stages`, `make fanout`, `make check-floorplan`, `make xcheck`, `make lint-lanes`, `make scan-sim` | the project's own checks |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench (its runs are listed in `tb/README.rst`) |
| `model/` | the reference model, the schedule model and their tests, the case generator |
| `tests/cases/` | generated test inputs and expected outputs |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | flow settings, one Tcl file per stage, the corner parasitics and the ECO stage |
| `scripts/` | the floorplan and scan check, the stage table, the fanout report |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the specification, the interface, the integration notes and the design review |
| `runs/` | the run table and a record of each run |
