# Aberlour-BC base caller

`basecaller` is a flow-space Viterbi base caller: a 32-state hidden Markov decoder that
turns wells of up to 512 flow signals into homopolymer calls with a Phred quality per
flow. It takes four signals per beat on a 64-bit AXI4-Stream, returns two calls per beat
on a 32-bit AXI4-Stream, and is configured through a request/acknowledge register port
on its own clock. It is hardened flat on IHP SG13G2 at 118 MHz (8.47 ns) with eight SRAM
macros and about 49,000 standard cells in a 2060.80 x 1288.00 um outline. The block is
flat and has one level.

![Routed design of release 1.2, run final-6, with the cells of the change marked](runs/eco_1_2.png)

## Status

The design is **signed off**, and **release 1.2 is commit b0b810c**. Release 1.2 is the
engineering change that adds the register WELL_COUNT and INFO.REVISION (the interface
specification, Register map) on the routed database of release 1.1, which is neither
placed nor routed again. Its RTL and
testbench changes are patches in `eco/well_count/`, `make` applies them to a copy, and
`eco/well_count/eco.tcl` applies the changed cones to release 1.1's database in the flow
variant `well_count` (the specification, Engineering change of release 1.2).

At commit 0ce2d16 (its record at 0cf310b), `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record` in a clean checkout with an empty build folder (run final-6)
rebuilt release 1.1's database, identical to that of final-5, and ended in SIGNOFF PASS
for both configurations: `signoff/basecaller.toml` on release 1.1's database (29 checks,
both power goals) and `signoff/basecaller_well_count.toml` on the changed database (30
checks, the `[frozen]` check and all four goals of the change). The project's own
scripts passed on both databases. The build folder's base flow had been run by `make
finish` at commit 2057257, whose flow inputs are the same, and a first `make signoff` at
ce7a56c stopped in the ECO stage (`runs/eco_1_2.rst`). `signoff run signoff/basecaller_well_count.toml --release` on that database at commit
0cf310b (run release-3) then ended in SIGNOFF PASS with 31 checks and nothing pending,
and `doc/release.rst` records all three releases. `signoff/pending` is empty, and `runs/signoff.csv` holds the figures
of final-6 for both configurations.

Release 1.1 is commit 8813ac2 (runs final-5 and release-2, `runs/power_1_1.rst`), and
release 1.0 is commit b73caf3 (runs final-4 and release-1, `runs/final_closure.rst`).

The RTL in `rtl/` is release 1.1's, frozen at commit c7cd027 and changed since only in
commit 65d053d (assertions and an elaboration check that do not change the synthesized
logic). It is locked, together with the constraints and the flow files that build the
routed database, so that `make` rebuilds release 1.1 exactly. The outline is fixed at
2060.80 x 1288.00 um (the specification, Outline) and is a goal of the locked limits.

## Results against the targets

Release 1.2's figures come from run final-6 (commit 0ce2d16) on the changed database,
release 1.1's from run final-5 (commit 2999b78), whose figures final-6 reproduced on the
rebuilt database, and release 1.0's from run final-4 (commit b73caf3).

| Target (the specification's, and the goals of the releases) | Release 1.2 (final-6) | Release 1.1 (final-5) | Release 1.0 (final-4) | Source |
| --- | --- | --- | --- | --- |
| Power (workload run, typical corner), goal at most 30 mW | 25.45 mW | 25.43 mW | 39.36 mW | sign-off |
| Clock network power, goal at most 10 mW | 6.32 mW | 6.31 mW | 20.04 mW | sign-off |
| core_clk 8.47 ns, setup at every corner, 5% OCV, 250 ps uncertainty | +0.391 ns (slow), +1.832 (typical), +2.140 (fast); shift +6.473 | +0.392, +1.833, +2.140; shift +6.473 | +0.352, +1.766, +2.095; shift +6.472 | sign-off |
| Hold at every corner, 50 ps uncertainty | +0.049 ns (fast), +0.124 (typical), +0.221 (slow) | +0.049 (fast, at a macro address input), +0.124, +0.221 | +0.074, +0.148, +0.210 | sign-off |
| Throughput, decisions per 1000 cycles (min 125) | 125.1; mixed well lengths 107.1 | the same | the same | testbench `workload`, `mixed_lengths` |
| Outline 1.6:1 at 53% starting utilization | 2060.80 x 1288.00 um die, unchanged (`frozen`) | 2,654,310 um2 (goal 2,654,311), 53.17% at the floorplan | the same | sign-off, floorplan check |
| Stage balance, longest within 1.4 x shortest | 1.239 (A1 7.211 ns, E1 5.819 ns) | 1.243 (A1 7.209 ns, E1 5.801 ns); every stage in the plan's 5.3 to 7.4 ns window | 1.274 | stage table |
| No steering register over 24 loads | 24 at most over 6,221 registers | 24 at most over 6,188 registers; 104 cloned registers | the same | fanout report |
| Registers on port paths within 500 ps of the mean | 188 ps (`core_clk`) | 175 ps (`core_clk`), 84 ps (`cfg_clk`) | 179 ps, 43 ps | sign-off |
| Clock-pin slew at typical within 150 ps | 107.7 ps | 107.7 ps | 121.1 ps | sign-off |
| Clock insertion delay and spread, slow corner | mean 2.575 ns; new flops -0.089 to +0.188 ns from it | mean 2.575 ns; flip-flops 2.050 to 2.701 ns | 2.683 ns; 2.365 to 2.858 ns (final-3) | sign-off (mean), ECO stage, views check (flip-flops) |
| Cells (planned 66,000; 1.5 x at most) | 47,330 after synthesis of the patched RTL; 50,013 placed, 797,946 um2 | 47,680 after synthesis (38,074 logic cells), 794,029 um2 of cells | 47,680, 890,402 um2 | sign-off |
| Change: cells added (goal at most 315), nets rerouted (goal at most 450), start cells moved or removed | 202, 379, none | | | sign-off `frozen` |
| Slew, capacitance, fanout | 0 / 0 / 0 | 0 / 0 / 0 | the same | sign-off |
| Routing on Metal2 to Metal5, DRC, LVS, antennas | 0 router and 0 DRC violations (862 rules), LVS clean, 0 antenna violations | the same | the same | sign-off |
| Static IR drop 3% per rail | 0.065% (0.78 mV) on VDD, 0.080% (0.96 mV) on VSS | the same | 0.125%, 0.088% | sign-off |
| Equivalence, crossings, gate-level runs | passed against the patched synthesis; gate-level runs 22 of 22 | passed; 20 of 20 | the same | sign-off |
| Mutants caught, all modules (bar 26 of 30) | 27 of 30 (5 proved equivalent, 2 set aside) | 27 of 30 | the same | sign-off 1.6d |
| Mutants caught, control logic (bar 14 of 20) | 18 of 20 (3 proved equivalent, 2 set aside) | 16 of 20 (18 of 20 with the testbench of 2057257) | 16 of 20 | sign-off 1.6d |
| Line and branch coverage (90%) | 99.2% of lines, 98.8% of branches | the same | the same | sign-off |
| Hand-off views against the routed block | passed (tolerance 10 ps), worst difference 2.58 ps | passed, 2.6 ps | passed | views check |

Sign-off's DRC note says that density was not checked, and LVS and DRC treat the SRAMs
as black boxes. The DRC of final-5 and of both configurations of final-6 ran all 862
rules of the deck. The release runs ran the deck without the kit's extra rules, as the
tool does for a release of over 10,000 cells.

## Closed and open

Closed: the specification and interface, the reference model, the RTL with `ACS_LANES`
= 4, the testbench with its mutant and coverage bars, the constraints of both modes, scan
stitching into eight chains with a shift simulation of the final netlist, routing to GDS,
an ECO stage that repairs the routed database in place, sign-off of the full design with
every stage in the plan's window, the hand-off views with their check, the per-stage
delay table and the clone record (`doc/integration.rst`), release 1.0.

Closed for release 1.2: the testbench passes from random initial values at 20 seeds of
every run and 40 of `registers`, `core_reset` and `cfg_reset` (`make bench-seeds`,
`tb/README.rst`), mutants 94 and 114 have tests, so 18 of 20 are caught in control logic
(`runs/mutants.rst`), WELL_COUNT and INFO.REVISION in the interface, the model and the
patched testbench (run `well_count`), the plan of the change and its review (E1 to E7 in
`doc/design_review.rst`), the cone extraction (`scripts/eco_cones.py`), the ECO script,
the change's sign-off configuration, run final-6 (`runs/eco_1_2.rst`) and release 1.2
(run release-3).

Closed for release 1.1: the power record of release 1.0 (run power-1.0), the clock tree
built below the gates with the tree builder joining only the gates, its review (C1 to C7
in `doc/design_review.rst`), the workload power of any flow database
(`scripts/flow_power`), both power goals, the clean rebuild with recorded sign-off (run
final-5), release 1.1 (run release-2), and the flow weaknesses of release 1.0 on stage stamps, the supply pins of the
macro output buffers and the budget of scan chain 7.

Open, none of them against a limit or goal:

- no register got an RTL enable. The 192 registers clocked in every cycle whose output
  changes in under 1% of cycles draw 0.93 mW in all (run power-1.0), and the goals were
  met without touching the RTL;
- no cell power was recovered on paths with slack (`repair_timing -recover_power` was not
  run), and the trunks route on the router's default layers without a wider rule;
- the clock spread at the slow corner grew from 0.49 to 0.65 ns, so hold was not
  repaired to a smaller margin; the flow keeps 0.15 ns and the routed database is
  repaired again under 0.03 ns. Final-5 has 1,780 hold buffers against 2,025;
- the memory lead still counts from the mean of all registers (finding C4); after the
  tree stage of tree-6, 166 hold buffers sat on macro inputs;
- in the change of release 1.2 the one-flop branch of `completion_gate` is balanced
  111 ps past its target (review E6), both new gates take their clock from the tree net
  of a `config_regs` gate, setup after routing can only be reported, not repaired, and
  the endpoints on loaded start nets are held to the routed floor of 0.03 ns of hold, not
  to 0.15 ns (`runs/eco_1_2.rst`).

Weaknesses found and not yet answered:

- survivors 12, 16 and 36 over all modules and 100 and 110 in control logic show at no
  port; each has a written argument in `runs/mutants.rst`, and the rules that the
  arguments rest on are assertions in `tb/invariants.sv`. Sign-off's bench refuses a
  `bind`, so those assertions run only in the seeded runs of `scripts/bench_seeds`, not in
  sign-off's bench, gate-level or mutant runs;
- the cone extraction matches nets by their values on random vectors, which is not a
  proof; sign-off's `equiv` proved the changed netlist against the patched synthesis, and
  the wrap of the counts at 65,536 is tested in the model only;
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
| `make ci` | the test command (16 to 18 minutes from clean clones of 0ce2d16 and f0dddd4 with an empty HOME on 15 cores; `.ci/run` installs pytest and runs it): model tests, lint at 4 and 2 lanes with 3 rejected, the four-state reset check, two seeds of every testbench run from random initial values, the self-tests, `signoff` function checks with coverage for release 1.1's RTL and with mutants and coverage for the patched RTL of release 1.2, two seeds of the patched testbench, and beside them the flow through placement with its checks, the early sign-off run, the fanout report, the stage table and the workload power of the placed netlist with its self-test. The mutant draw of release 1.1's RTL, which is locked, runs in `make signoff` |
| `make place` | synthesis, floorplan and placement (each stage reruns only when the content of its inputs changes) |
| `make finish` | scan stitching, clock trees, routing, fill, the ECO stage on the routed database and the GDS |
| `make views` | the hand-off views of the final database (GDS, LEF abstract, netlist, SPEF and Liberty at each corner, SDC of both modes) and their check |
| `make signoff` | release 1.1's database to GDS and the change of release 1.2 on it, the project's own scripts and the views on both databases, then `signoff run` of both configurations side by side (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make eco-finish` | the patched RTL and testbench (`eco-sources`), their synthesis, the cone extraction and the ECO stage on release 1.1's routed database, in the flow variant `well_count`; `make eco-checks` and `make eco-image` check it and draw it |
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
| `signoff/` | the sign-off configurations of release 1.1 and of the change of release 1.2, the locked limits and the open items |
| `eco/well_count/` | the change of release 1.2: RTL and testbench patches, the patched design's `design.json`, the ECO script |
| `doc/` | the specification, the interface, the integration notes, the design review and the release notes |
| `runs/` | the run table and a record of each run |
