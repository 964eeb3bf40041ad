# Aberlour-BC base caller

`basecaller` is a flow-space Viterbi base caller: a 32-state hidden Markov decoder that
turns wells of up to 512 flow signals into homopolymer calls with a Phred quality per
flow. It takes four signals per beat on a 64-bit AXI4-Stream, returns two calls per beat
on a 32-bit AXI4-Stream, and is configured through a request/acknowledge register port
on its own clock. It is hardened flat on IHP SG13G2 at 118 MHz (8.47 ns) with eight SRAM
macros and about 49,000 standard cells in a 2060.80 x 1288.00 um outline. The block is
flat and has one level.

![Routed design, run final-5](runs/power_1_1.png)

## Status

The design is **signed off**, and **release 1.1 is commit 8813ac2**. Release 1.1 rebuilds
the clock tree of release 1.0 for power, with the same RTL, outline, pins and memories.
At commit 2999b78, whose flow inputs 8813ac2 keeps, `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` from a clean checkout with an empty build folder (run final-5)
ended in SIGNOFF PASS for `basecaller` with every check in `func` and `shift` at the
slow, typical and fast corners and both power goals met, and the project's own scripts
passed. `signoff run signoff/basecaller.toml --release` on that database at 8813ac2 (run
release-2) then ended in SIGNOFF PASS with 30 checks and nothing pending.
`signoff/pending` is empty, `runs/signoff.csv` holds the figures of final-5,
`runs/power_1_1.rst` describes the work, `runs/power_1_0.rst` the power of release 1.0,
and `doc/release.rst` both releases.

Release 1.0 is commit b73caf3 (runs final-4 and release-1, `runs/final_closure.rst`). Its
checkout passes `signoff lock`, and run power-1.0 rebuilt the same flow inputs (commit
206558d) with the same sign-off figures.

The RTL is frozen at commit c7cd027. Since then it has changed only in commit 65d053d:
assertions that wait for the first reset and a check that stops elaboration at an
unsupported lane count, neither of which changes the synthesized logic. The outline is
fixed at 2060.80 x 1288.00 um (the specification, Outline) and is a goal of the locked
limits.

## Results against the targets

Release 1.1's figures come from run final-5 (commit 2999b78), release 1.0's from run
final-4 (commit b73caf3).

| Target (the specification's, and the goals of release 1.1) | Release 1.1 (final-5) | Release 1.0 (final-4) | Source |
| --- | --- | --- | --- |
| Power (workload run, typical corner), goal at most 30 mW | 25.43 mW | 39.36 mW | sign-off |
| Clock network power, goal at most 10 mW | 6.31 mW | 20.04 mW | sign-off |
| core_clk 8.47 ns, setup at every corner, 5% OCV, 250 ps uncertainty | +0.392 ns (slow), +1.833 (typical), +2.140 (fast); shift +6.473 | +0.352, +1.766, +2.095; shift +6.472 | sign-off |
| Hold at every corner, 50 ps uncertainty | +0.049 ns (fast, at a macro address input), +0.124 (typical), +0.221 (slow) | +0.074, +0.148, +0.210 | sign-off |
| Throughput, decisions per 1000 cycles (min 125) | 125.1; mixed well lengths 107.1 | the same | testbench `workload`, `mixed_lengths` |
| Outline 1.6:1 at 53% starting utilization | 2060.80 x 1288.00 um die (2,654,310 um2, goal 2,654,311), 53.17% at the floorplan | the same | sign-off, floorplan check |
| Stage balance, longest within 1.4 x shortest | 1.243 (A1 7.209 ns, E1 5.801 ns); every stage in the plan's 5.3 to 7.4 ns window | 1.274 | stage table |
| No steering register over 24 loads | 24 at most over 6,188 registers; 104 cloned registers | the same | fanout report |
| Registers on port paths within 500 ps of the mean | 175 ps (`core_clk`), 84 ps (`cfg_clk`) | 179 ps, 43 ps | sign-off |
| Clock-pin slew at typical within 150 ps | 107.7 ps | 121.1 ps | sign-off |
| Clock insertion delay and spread, slow corner | mean 2.575 ns; flip-flops 2.050 to 2.701 ns | 2.683 ns; 2.365 to 2.858 ns (final-3) | sign-off (mean), views check (flip-flops) |
| Cells (planned 66,000; 1.5 x at most) | 47,680 after synthesis (38,074 logic cells), 794,029 um2 of cells | 47,680, 890,402 um2 | sign-off |
| Slew, capacitance, fanout | 0 / 0 / 0 | the same | sign-off |
| Routing on Metal2 to Metal5, DRC, LVS, antennas | 0 router and 0 DRC violations (862 rules), LVS clean, 0 antenna violations | the same | sign-off |
| Static IR drop 3% per rail | 0.065% (0.78 mV) on VDD, 0.080% (0.96 mV) on VSS | 0.125%, 0.088% | sign-off |
| Equivalence, crossings, gate-level runs | passed; gate-level runs 20 of 20 | the same | sign-off |
| Mutants caught, all modules (bar 26 of 30) | 27 of 30 (5 proved equivalent, 2 set aside) | the same | sign-off 1.6d |
| Mutants caught, control logic (bar 14 of 20) | 16 of 20 (3 proved equivalent, 2 set aside) | the same | sign-off 1.6d |
| Line and branch coverage (90%) | 99.2% of lines, 98.8% of branches | the same | sign-off |
| Hand-off views against the routed block | passed (tolerance 10 ps), worst difference 2.6 ps | passed | views check |

Sign-off's DRC note says that density was not checked, and LVS and DRC treat the SRAMs
as black boxes. The DRC of final-5 ran all 862 rules of the deck. The release run ran
the deck without the kit's extra rules, as the tool does for a release of over 10,000
cells.

## Closed and open

Closed: the specification and interface, the reference model, the RTL with `ACS_LANES`
= 4, the testbench with its mutant and coverage bars, the constraints of both modes, scan
stitching into eight chains with a shift simulation of the final netlist, routing to GDS,
an ECO stage that repairs the routed database in place, sign-off of the full design with
every stage in the plan's window, the hand-off views with their check, the per-stage
delay table and the clone record (`doc/integration.rst`), release 1.0.

Closed since release 1.1: the testbench passes from random initial values at 20 seeds
of every run and 40 of `registers`, `core_reset` and `cfg_reset` (`make bench-seeds`,
`tb/README.rst`), and mutants 94 and 114 have tests, so 18 of 20 are caught in control
logic (`runs/mutants.rst`).

Closed for release 1.1: the power record of release 1.0 (run power-1.0), the clock tree
built below the gates with the tree builder joining only the gates, its review (C1 to C7
in `doc/design_review.rst`), the workload power of any flow database
(`scripts/flow_power`), both power goals, the clean rebuild with recorded sign-off (run
final-5), release 1.1 (run release-2), and the flow weaknesses of release 1.0 on stage stamps, the supply pins of the
macro output buffers and the budget of scan chain 7.

Open, none of them against a limit or goal:

- no register got an RTL enable. The 192 registers clocked in every cycle whose output
  changes in under 1% of cycles draw 0.93 mW in all (run power-1.0), and the goals were
  met without touching the RTL or the locked testbench;
- no cell power was recovered on paths with slack (`repair_timing -recover_power` was not
  run), and the trunks route on the router's default layers without a wider rule;
- the clock spread at the slow corner grew from 0.49 to 0.65 ns, so hold was not
  repaired to a smaller margin; the flow keeps 0.15 ns and the routed database is
  repaired again under 0.03 ns. Final-5 has 1,780 hold buffers against 2,025;
- the memory lead still counts from the mean of all registers (finding C4); after the
  tree stage of tree-6, 166 hold buffers sat on macro inputs.

Weaknesses found and not yet answered:

- survivors 12, 16 and 36 over all modules and 100 and 110 in control logic show at no
  port; each has a written argument in `runs/mutants.rst`, and the rules that the
  arguments rest on are assertions in `tb/invariants.sv`. Sign-off's bench refuses a
  `bind`, so those assertions run only in the seeded runs of `scripts/bench_seeds`, not in
  sign-off's bench, gate-level or mutant runs;
- before routing the flow's estimate of long nets came out at least 30% under their
  routed load (`A_DOUT[60]` in route-2, two repair buffers in final-1), which the ECO
  stage then repaired;
- the branch balance reads arrivals at the slow corner on placement parasitics only; on
  the trial's global-route parasitics the branches moved by 78 ps (one standard
  deviation), and hold at the fast corner fell from +0.10 ns at global route to -0.00 ns
  once routed before the ECO stage repaired it;
- the level table of `scripts/flow_power` counts inverters below some gates of release
  1.0's tree, which were not examined.

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | Does |
| --- | --- |
| `make ci` | the test command (15 minutes from a clean clone of 8813ac2 with an empty HOME on 15 cores; `.ci/run` installs pytest and runs it): model tests, lint at 4 and 2 lanes with 3 rejected, the four-state reset check, `signoff` function checks with mutants and coverage, and beside them the flow through placement with its checks, the early sign-off run, the fanout report, the stage table and the workload power of the placed netlist with its self-test |
| `make place` | synthesis, floorplan and placement (each stage reruns only when the content of its inputs changes) |
| `make finish` | scan stitching, clock trees, routing, fill, the ECO stage on the routed database and the GDS |
| `make views` | the hand-off views of the final database (GDS, LEF abstract, netlist, SPEF and Liberty at each corner, SDC of both modes) and their check |
| `make signoff` | everything to GDS, then `signoff run` with every check the project's own scripts and the views (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make count` | cells and area per unit |
| `make flow-power POWER_STAGE=cts` | the workload power of the database of a flow stage (`place`, `cts` or `grt`), by part, by tree level, by gated branch and by register activity |
| `make bench-seeds` | every testbench run from random initial values, at 20 seeds (`registers`, `core_reset` and `cfg_reset` at 40), with the assertions of `tb/invariants.sv`; CI runs two seeds of each (`make bench-seeds-ci`) |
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
| `scripts/` | the floorplan and scan check, the stage table, the fanout report, the views check, the scan shift simulation and the workload power of a flow database |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the specification, the interface, the integration notes, the design review and the release notes |
| `runs/` | the run table and a record of each run |
