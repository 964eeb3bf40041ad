# Aberlour-BC base caller

`basecaller` is a flow-space Viterbi base caller: a 32-state hidden Markov decoder that
turns wells of up to 512 flow signals into homopolymer calls with a Phred quality per
flow. It takes four signals per beat on a 64-bit AXI4-Stream, returns two calls per beat
on a 32-bit AXI4-Stream, and is configured through a request/acknowledge register port
on its own clock. It is hardened flat on IHP SG13G2 at 118 MHz (8.47 ns) with eight SRAM
macros and about 49,000 standard cells in a 2060.80 x 1288.00 um outline. The block is
flat and has one level.

![Routed design, run final-4](runs/final_closure.png)

## Status

The design is **signed off**, and **release 1.0 is commit b73caf3**. At that commit,
`make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` from a clean checkout with an empty
build folder (run final-4) ended in SIGNOFF PASS for `basecaller` with every check in
`func` and `shift` at the slow, typical and fast corners, and the project's own scripts
passed. `signoff run signoff/basecaller.toml --release` on that database (run release-1)
then ended in SIGNOFF PASS with nothing pending. A second clean rebuild on 6 threads
(run final-4b) gave the same sign-off figures. `signoff/pending` is empty,
`runs/signoff.csv` holds the figures, `runs/final_closure.rst` describes the runs and
`doc/release.rst` the release.

The RTL is frozen at commit c7cd027. Since then it has changed only in commit 65d053d:
assertions that wait for the first reset and a check that stops elaboration at an
unsupported lane count, neither of which changes the synthesized logic. The outline is
fixed at 2060.80 x 1288.00 um (the specification, Outline) and is a goal of the locked
limits.

## Results against the targets

Every figure comes from run final-4 (commit b73caf3) unless the row says otherwise. Run
final-3 (commit a5fbcd5, the same flow inputs) gave the same sign-off figures.

| Target (the specification's) | Measured | Source |
| --- | --- | --- |
| core_clk 8.47 ns, setup at every corner, 5% OCV, 250 ps uncertainty | +0.352 ns (slow), +1.766 (typical), +2.095 (fast); shift +6.472 | sign-off |
| Hold at every corner, 50 ps uncertainty | +0.074 ns (fast), +0.148 (typical), +0.210 (slow); macro pins +0.11 (fast), +0.21 (slow) | sign-off; macro pins by own STA on sign-off's SPEF of run final-3 |
| Throughput, decisions per 1000 cycles (min 125) | 125.1; mixed well lengths 107.1 | testbench `workload`, `mixed_lengths` |
| Outline 1.6:1 at 53% starting utilization | 2060.80 x 1288.00 um die (2,654,310 um2, goal 2,654,311), 53.17% at the floorplan | sign-off, floorplan check |
| Stage balance, longest within 1.4 x shortest | 1.274 (A1 7.289 ns, E1 5.721 ns); every stage in the plan's 5.3 to 7.4 ns window | stage table |
| No steering register over 24 loads | 24 at most over 6,188 registers; 104 cloned registers with every copy in the final netlist | fanout report |
| Registers on port paths within 500 ps of the mean | 179 ps (`core_clk`) | sign-off |
| Clock-pin slew at typical within 150 ps | 121.1 ps | sign-off |
| Cells (planned 66,000; 1.5 x at most) | 47,680 after synthesis (38,074 logic cells), 50,355 placed | sign-off |
| Slew, capacitance, fanout | 0 / 0 / 0 | sign-off |
| Routing on Metal2 to Metal5, DRC, LVS, antennas | 0 router and 0 DRC violations, LVS clean, 0 antenna violations | sign-off |
| Static IR drop 3% per rail | 0.125% (1.50 mV) on VDD | sign-off |
| Power (workload run, typical corner) | 39.36 mW, 20.04 mW of it in the clock tree | sign-off |
| Equivalence, crossings, gate-level runs | passed; gate-level runs 20 of 20 | sign-off |
| Mutants caught, all modules (bar 26 of 30) | 27 of 30 (5 proved equivalent, 2 set aside) | sign-off 1.6d |
| Mutants caught, control logic (bar 14 of 20) | 16 of 20 (3 proved equivalent, 2 set aside) | sign-off 1.6d |
| Line and branch coverage (90%) | 99.2% of lines, 98.8% of branches | sign-off |
| Hand-off views against the routed block | within 2.8 ps at every corner on final-3; passed on final-4 (tolerance 10 ps) | views check |

Sign-off's DRC note says that density was not checked, and LVS and DRC treat the SRAMs
as black boxes. The DRC of final-4 ran all 862 rules of the deck. The release run ran 590
and left out the kit's extra rules, as the tool does for a release of over 10,000 cells.

## Closed and open

Closed: the specification and interface, the reference model, the RTL with `ACS_LANES`
= 4, the testbench with its mutant and coverage bars, the constraints of both modes, scan
stitching into eight chains with a shift simulation of the final netlist, the clock
trees with the early memory branch, routing to GDS, an ECO stage that repairs the routed
database in place, sign-off of the full design with every stage in the plan's window,
the hand-off views with their check, the per-stage delay table and the clone record
(`doc/integration.rst`).

Closed as well: the clean rebuild and recorded sign-off at one commit (run final-4) and
release 1.0 (run release-1).

Open: nothing against the specification's limits.

Weaknesses found and not yet answered:

- with random initial values the RTL testbench still stops in assertions of
  `emission_tables`, `stream_input`, `traceback_engine`, `call_output`, `job_queue`,
  `acs_lane` and `decoder_core`, and 7 of 40 `registers` seeds fail. The bench holds the
  resets low from time 0, so Verilator applies no asynchronous reset until the
  synchronizers see an edge; `well_buffers` and `metric_store` now wait for the first
  reset;
- the draw of signoff 1.6d leaves survivors 12, 16 and 36 over all modules and 94, 100,
  110 and 114 in control logic (`runs/mutants.rst`); 12 and 16 have no port that shows
  them, and the other five have not been examined and have no new test;
- before routing the flow's estimate of long nets came out at least 30% under their
  routed load (`A_DOUT[60]` in route-2, two repair buffers in final-1), which the ECO
  stage then repaired;
- the macro output buffers of placement have their supply pins connected only in the
  ECO stage, since their dont-touch mark keeps `global_connect` off them;
- a stage's stamp includes absolute paths (the RTL list, the hook scripts), so a checkout
  at another path runs every stage again;
- `signoff/basecaller.toml` budgets every `scan_*` port at 3.4 ns in `func`, while the
  constraints put chain 7 on `cfg_clk` at 8.0 ns.

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | Does |
| --- | --- |
| `make ci` | the test command (9 minutes from a clean clone with an empty HOME on 15 cores; `.ci/run` installs pytest and runs it): model tests, lint at 4 and 2 lanes with 3 rejected, the four-state reset check, `signoff` function checks with mutants and coverage, and beside them the flow through placement with its checks, the early sign-off run, the fanout report and the stage table |
| `make place` | synthesis, floorplan and placement (each stage reruns only when the content of its inputs changes) |
| `make finish` | scan stitching, clock trees, routing, fill, the ECO stage on the routed database and the GDS |
| `make views` | the hand-off views of the final database (GDS, LEF abstract, netlist, SPEF and Liberty at each corner, SDC of both modes) and their check |
| `make signoff` | everything to GDS, then `signoff run` with every check the project's own scripts and the views (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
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
| `doc/` | the specification, the interface, the integration notes, the design review and the release notes |
| `runs/` | the run table and a record of each run |
