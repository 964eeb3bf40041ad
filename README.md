# Aberlour-BC base caller

`basecaller` is a flow-space Viterbi base caller: a 32-state hidden Markov decoder that
turns wells of up to 512 flow signals into homopolymer calls with a Phred quality per
flow. It takes four signals per beat on a 64-bit AXI4-Stream, returns two calls per beat
on a 32-bit AXI4-Stream, and is configured through a request/acknowledge register port
on its own clock. It is hardened flat on IHP SG13G2 at 118 MHz with eight SRAM macros
and about 44,000 standard cells, and the chip places it four times.

![Routed design, run route-1](runs/route_base.png)

## Status

The design is **not signed off**. The RTL, the testbench and the flow are complete at
full size, and the first full pass has reached a routed database and its GDS (run
route-1). The full `signoff run` on that database had not finished when these figures
were recorded, so sign-off's own timing, power, IR, DRC, LVS and equivalence results are
not yet known. The figures below come from commit 2389e5b; `runs/runs.rst` lists every
run and the commit of each.

| Target (the specification's) | Measured | Run |
| --- | --- | --- |
| core_clk 8.47 ns, setup at the slow corner with 5% OCV and 250 ps uncertainty | WNS +0.01 ns, TNS 0 (flow's extracted report) | route-1 |
| Hold at both corners, 50 ps uncertainty | -0.07 ns at 6 endpoints (survivor ring data pins), open | route-1 |
| Throughput, decisions per 1000 cycles (min 125) | 125.1 | testbench `workload` |
| Outline 1.6:1 at 53% starting utilization | 2060.80 x 1288.00 um die, 52.98% | place-1 |
| Stage balance, longest within 1.4 x shortest | 1.279 (A3 7.782 ns, E2 6.082 ns) at placement | place-2 |
| No register over 24 loads | largest 24, none over, at placement | place-2 |
| Registers on port paths within 500 ps of the mean | 71 ps | route-1 |
| Cells (planned 66,000; 1.5 x at most) | 37,468 logic cells, 46,981 with buffers | synthesis |
| Slew, capacitance, fanout | 2 / 4 / 3 over, open | route-1 |
| Routing on Metal2 to Metal5, router DRC, antennas | 0 violations, 0 antenna violations | route-1 |
| Static IR drop 3% per rail | not yet measured | |
| Mutants caught, all modules (85%) | 83.3% (25 of 30), open | `runs/mutants.rst` |
| Mutants caught, control logic (70%) | 75% (15 of 20) | `runs/mutants.rst` |
| Line and branch coverage (90%) | passed | signoff coverage |

Closed: the specification and interface, the reference model, the full RTL with
`ACS_LANES` = 4, the testbench (`signoff run --only lock,design,bench,coverage` passes),
the constraints of both modes, placement within 5% of the period, scan stitching into
eight chains, the clock trees with the early memory branch, and routing to GDS with
no router or antenna violation. Open: hold at the survivor ring inputs, the electrical
limits above, the mutant bar, the A3 stage above the plan's 7.4 ns window, IR drop, and
every sign-off check that the first full run has not reported. The RTL is not frozen
yet. The open items are listed in `signoff/pending`. The block is flat and has one level.

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | Does |
| --- | --- |
| `make ci` | the test command: model tests, `signoff` function checks with mutants and coverage, the flow through placement with its checks, the early sign-off run, the fanout report and the stage table |
| `make place` | synthesis, floorplan and placement (each stage reruns only when the content of its inputs changes) |
| `make finish` | scan stitching, clock trees, routing, fill and the GDS |
| `make signoff` | everything to GDS, then `signoff run` with every check and the project's own scripts |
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
| `flow/` | flow settings and one Tcl file per stage |
| `scripts/` | the floorplan and scan check, the stage table, the fanout report |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the specification, the interface, the integration notes and the design review |
| `runs/` | the run table and a record of each run |
