# Aberlour-BC base caller

`basecaller` is a flow-space Viterbi base caller: a 32-state hidden Markov decoder that
turns wells of up to 512 flow signals into homopolymer calls with a Phred quality per
flow. It takes four signals per beat on a 64-bit AXI4-Stream, returns two calls per beat
on a 32-bit AXI4-Stream, and is configured through a request/acknowledge register port
on its own clock. It is hardened flat on IHP SG13G2 with eight SRAM macros and about
50,000 standard cells in a 2060.80 x 1288.00 um outline. Releases 1.0 to 1.2 run at
118 MHz (8.47 ns). Release 2.0, in progress, runs the same function at 133 MHz
(7.5 ns). The block is flat and has one level.

![Routed design of run final-8 at 7.5 ns](runs/final_8.png)

## Status

**Release 1.2 (commit b0b810c) is the signed-off release, and it stands.** Main is signed
off at 7.5 ns by run final-8, but release 2.0 is not declared (below). Release 1.2 and release 1.1 under it are rebuilt from a checkout of
b0b810c with `make signoff` (`doc/release.rst`, `runs/eco_1_2.rst`).

Main carries release 2.0: release 1.2's function, register map, modes, outline and pins
at `core_clk` 7.5 ns (the specification, Speed grade of release 2.0). The change of
release 1.2 is folded into the RTL and the locked testbench, the ACS lanes have a fourth
stage A0, the pins are placed from release 1.2's pin table (`flow/pins_release_1_2.csv`),
and the memory clock lead, the branch balance and the global-route estimate are new in
the flow. The RTL changed after its freeze at commit c37d6d3 for two faults that directed tests
found (`runs/regport_2_0.rst`): a core reset inside the cycle of `reg_ack` could hand the
next request the answer of a repeated one, which a request tag now prevents, and the RTL
assertions fired in scan shift, where they now rest until the next reset.

Run final-8, `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` in a clean checkout of
commit d8b0cd0, on the database that the same target built at commit 1a06240 from an
empty build folder (the flow inputs of the two commits are the same), ended in **SIGNOFF
PASS** with 29 checks and every own script passing: setup +0.337 ns, hold +0.059 ns,
29.07 mW (goal 33.9) with 7.18 mW in the clock network (goal 11.3), 48,517 cells after
synthesis (38,437 logic cells against the bar of 49,500), stage ratio 1.155, DRC and LVS
clean, views within 0.65 ps. Its figures are in `runs/signoff.csv`.

Release 2.0 is not declared. The release run on final-8's database (run release-5 at
commit 91d0d05) passed 29 checks and failed `mutants` alone: with the locked bench alone,
as a release counts, 25 of 30 drawn mutants were caught against a bar of 26. Two of the
survivors (27 and 32) sit in redundant copies of `acs_lane`'s `penalty_index` that no
input can reach, and sign-off's proof gave up on them; survivor 14 is caught only by the
extra bench, which a release does not count. The locked bench cannot be given a better
test, and the design and the draw are not changed to remove a survivor, so this stays
open (`runs/regport_2_0.rst`, Release-5).

## Results against the targets

Release 2.0's figures come from run final-8 (sign-off at commit d8b0cd0 in a clean
checkout, on the database that `make signoff` built at commit 1a06240 from an empty build
folder; the flow inputs of the two commits are the same). The commits after d8b0cd0
change documents and run records only.
Release 1.2's come from run final-6 (commit 0ce2d16) on the changed database,
release 1.1's from run final-5 (commit 2999b78), and release 1.0's from run final-4
(commit b73caf3). Releases 1.0 to 1.2 ran at 8.47 ns and 2.0 at 7.5 ns.

| Target (the specification's, and the goals of the releases) | Release 2.0, not declared (final-8, d8b0cd0) | Release 1.2 (final-6) | Release 1.1 (final-5) | Release 1.0 (final-4) | Source |
| --- | --- | --- | --- | --- | --- |
| Power (workload run, typical corner), goal at most 30 mW (33.9 mW for 2.0) | 29.07 mW (goal at most 33.9 mW at 7.5 ns) | 25.45 mW | 25.43 mW | 39.36 mW | sign-off |
| Clock network power, goal at most 10 mW (11.3 mW for 2.0) | 7.18 mW (goal at most 11.3 mW) | 6.32 mW | 6.31 mW | 20.04 mW | sign-off |
| core_clk (8.47 ns up to release 1.2, 7.5 ns for 2.0), setup at every corner, 5% OCV, 250 ps uncertainty | 7.5 ns: +0.337 ns (slow), +1.437 (typical), +1.771 (fast); shift +5.813 | +0.391 ns (slow), +1.832 (typical), +2.140 (fast); shift +6.473 | +0.392, +1.833, +2.140; shift +6.473 | +0.352, +1.766, +2.095; shift +6.472 | sign-off |
| Hold at every corner, 50 ps uncertainty | +0.059 ns (fast), +0.103 (typical), +0.171 (slow) | +0.049 ns (fast), +0.124 (typical), +0.221 (slow) | +0.049 (fast, at a macro address input), +0.124, +0.221 | +0.074, +0.148, +0.210 | sign-off |
| Throughput, decisions per 1000 cycles (min 125) | 125.1; mixed well lengths 107.1 | 125.1; mixed well lengths 107.1 | the same | the same | testbench `workload`, `mixed_lengths` |
| Outline 1.6:1 at 53% starting utilization | 2060.80 x 1288.00 um die, pins of release 1.2 (floorplan check against the pin table) | 2060.80 x 1288.00 um die, unchanged (`frozen`) | 2,654,310 um2 (goal 2,654,311), 53.17% at the floorplan | the same | sign-off, floorplan check |
| Stage balance, longest within 1.4 x shortest | 1.155 (A3 6.227 ns, A1 5.392 ns); every stage in the 4.7 to 6.55 ns window and under its own budget (6.587 to 6.818 ns) | 1.239 (A1 7.211 ns, E1 5.819 ns) | 1.243 (A1 7.209 ns, E1 5.801 ns); every stage in the plan's 5.3 to 7.4 ns window | 1.274 | stage table |
| No steering register over 24 loads | 24 at most over 6,518 registers; 138 cloned registers | 24 at most over 6,221 registers | 24 at most over 6,188 registers; 104 cloned registers | the same | fanout report |
| Registers on port paths within 500 ps of the mean | 157 ps (`core_clk`), 88 ps (`cfg_clk`) | 188 ps (`core_clk`) | 175 ps (`core_clk`), 84 ps (`cfg_clk`) | 179 ps, 43 ps | sign-off |
| Clock-pin slew at typical within 150 ps | 113.6 ps | 107.7 ps | 107.7 ps | 121.1 ps | sign-off |
| Clock insertion delay and spread, slow corner | mean 2.880 ns | mean 2.575 ns; new flops -0.089 to +0.188 ns from it | mean 2.575 ns; flip-flops 2.050 to 2.701 ns | 2.683 ns; 2.365 to 2.858 ns (final-3) | sign-off (mean), ECO stage, views check (flip-flops) |
| Cells (the specification's about 33,000; at most 1.5 x, 49,500, logic cells) | 48,517 after synthesis (38,437 logic cells); 50,356 placed, 818,467 um2 | 47,330 after synthesis of the patched RTL; 50,013 placed, 797,946 um2 | 47,680 after synthesis (38,074 logic cells), 794,029 um2 of cells | 47,680, 890,402 um2 | sign-off |
| Change: cells added (goal at most 315), nets rerouted (goal at most 450), start cells moved or removed |  | 202, 379, none | | | sign-off `frozen` |
| Slew, capacitance, fanout | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 | the same | sign-off |
| Routing on Metal2 to Metal5, DRC, LVS, antennas | 0 router and 0 DRC violations (862 rules), LVS clean, 0 antenna violations | 0 router and 0 DRC violations (862 rules), LVS clean, 0 antenna violations | the same | the same | sign-off |
| Static IR drop 3% per rail | 0.091% (1.09 mV) on VSS, 0.089% (1.06 mV) on VDD | 0.065% (0.78 mV) on VDD, 0.080% (0.96 mV) on VSS | the same | 0.125%, 0.088% | sign-off |
| Equivalence, crossings, gate-level runs | passed; gate-level runs 22 of 22 | passed against the patched synthesis; gate-level runs 22 of 22 | passed; 20 of 20 | the same | sign-off |
| Mutants caught, all modules (bar 26 of 30) | 27 of 30 (26 by the locked bench alone; 3 proved equivalent, 2 set aside) | 27 of 30 (5 proved equivalent, 2 set aside) | 27 of 30 | the same | sign-off 1.6d |
| Mutants caught, control logic (bar 14 of 20) | 18 of 20 (3 proved equivalent, 2 set aside) | 18 of 20 (3 proved equivalent, 2 set aside) | 16 of 20 (18 of 20 with the testbench of 2057257) | 16 of 20 | sign-off 1.6d |
| Line and branch coverage (90%) | 97.1% of lines, 95.8% of branches | 99.2% of lines, 98.8% of branches | the same | the same | sign-off |
| Hand-off views against the routed block | passed (tolerance 10 ps), worst difference 0.65 ps | passed (tolerance 10 ps), worst difference 2.58 ps | passed, 2.6 ps | passed | views check |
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

Closed for release 2.0, on main: the change of release 1.2 in the RTL and the locked
testbench, the plan of the speed grade in the specification and its review (F1 to F15 in
`doc/design_review.rst`), the stage A0 and the RTL freeze, the invariants of `config_regs`
and `traceback_engine` as RTL assertions, the seeded runs at the grade's period, the
extra bench that catches survivor
14 and its cover of three queued final jobs (`make queue-cover`, reached at every resume
phase), the A0 checker, the pin table of release 1.2 and the floorplan check against it,
the memory lead per macro, the rebalance on global-route parasitics, the fitted layer
capacitance and its generator (`make rc-fit`), each stage's own budget in the stage
table (review F2), run final-7 (`runs/speed_2_0.rst`), the locked register-port model of
7.5 ns with every seeded run passing, the register port's request tag and the assertions'
hold in scan shift with their tests (`make reg-port-reset`, `make scan-shift`), the
register port's clock-ratio bounds and the other statements of the interface
specification on write timing, STATUS timing and resets, the cell bar of 49,500 from the
requirement's 33,000, every testbench run at two lanes (`ACS_LANES` = 2) from a derived
copy of the bench, in CI at two seeds and by `make bench-lanes` at the seed counts of
`make bench-seeds`, all passing (`tb/README.rst`, Two lanes), and run final-8, the recorded sign-off that passed every check
(`runs/regport_2_0.rst`, `runs/signoff.csv`).

Open for release 2.0:

- the release run fails `mutants`: the locked bench alone catches 25 of 30 of the draw
  against a bar of 26 (Status above), so `doc/release.rst` lists 2.0 as not released and
  release 1.2 stands; survivors 27 and 32 were shown unreachable by a proof that was run
  once and not kept, and survivors 12 and 16 (all modules) and 100 and 110 (control) rest
  on written arguments (`runs/mutants.rst`);
- the A0 checker (`tests/a0_check.sv`) and the `first_metrics` rule of `tb/invariants.sv`
  are written for four lanes, so the runs at two lanes go without them.

Closed for release 1.2: the testbench passes from random initial values at 20 seeds of
every run and 40 of `registers`, `core_reset` and `cfg_reset` (`make bench-seeds`,
`tb/README.rst`), mutants 94 and 114 have tests, so 18 of 20 are caught in control logic
(`runs/mutants.rst`), WELL_COUNT and INFO.REVISION in the interface, the model and the
patched testbench (run `well_count`), the plan of the change and its review (E1 to E7 in
`doc/design_review.rst`), the cone extraction, the ECO script and the
change's sign-off configuration (all at b0b810c), run final-6 (`runs/eco_1_2.rst`) and
release 1.2 (run release-3).

Closed for release 1.1: the power record of release 1.0 (run power-1.0), the clock tree
built below the gates with the tree builder joining only the gates, its review (C1 to C7
in `doc/design_review.rst`), the workload power of any flow database
(`scripts/flow_power`), both power goals, the clean rebuild with recorded sign-off (run
final-5), release 1.1 (run release-2), and the flow weaknesses of release 1.0 on stage stamps, the supply pins of the
macro output buffers and the budget of scan chain 7.

Open for release 1.2, none of them against a limit or goal:

- no register got an RTL enable. The 192 registers clocked in every cycle whose output
  changes in under 1% of cycles draw 0.93 mW in all (run power-1.0), and the goals were
  met without touching the RTL;
- no cell power was recovered on paths with slack (`repair_timing -recover_power` was not
  run), and the trunks route on the router's default layers without a wider rule;
- the clock spread at the slow corner grew from 0.49 to 0.65 ns, so hold was not
  repaired to a smaller margin; the flow keeps 0.15 ns and the routed database is
  repaired again under 0.03 ns. Final-5 has 1,780 hold buffers against 2,025;
- in release 1.2 the memory lead counts from the mean of all registers (finding C4);
  release 2.0 sets it per macro;
- in the change of release 1.2 the one-flop branch of `completion_gate` is balanced
  111 ps past its target (review E6), both new gates take their clock from the tree net
  of a `config_regs` gate, setup after routing can only be reported, not repaired, and
  the endpoints on loaded start nets are held to the routed floor of 0.03 ns of hold, not
  to 0.15 ns (`runs/eco_1_2.rst`).

Weaknesses found and not yet answered:

- the setup repair after the clock tree inserted a chain of 45 buffers on one net of an
  A3 path in final-8 and left the stage at -1.38 ns; the repair after global route
  recovered it to +0.09 ns, and 34 of the buffers remain in the final netlist
  (`runs/regport_2_0.rst`);
- the sub-check of `make reg-port-reset` that `reg_ack` never rises while the core is in
  reset has not been seen to fail, only the test as a whole;
- line and branch coverage fell to 97.1% and 95.8% because no bench run shifts, so the
  scan hold of the assertions is reached only by `make scan-shift`; the checks of
  `tb/invariants.sv` and `tests/a0_check.sv` have no scan hold and run in no shift;
- the register port holds its reset rules only while the `cfg_clk` period lies between
  1.5 and 10 `core_clk` periods (the interface specification, Ports); the bounds were
  derived from the port's cycle counts and were not swept in simulation;

- signoff's mutant runs read the RTL without assertions, so the rules moved into the RTL
  (`config_regs`, `traceback_engine`) and the checks bound from `tb/invariants.sv` and
  `tests/a0_check.sv` catch no mutant; they act in the bench and the seeded runs only;
- the cone extraction of release 1.2 matched nets by their values on random vectors,
  which is not a proof; sign-off's `equiv` proved the changed netlist against the
  patched synthesis, and the wrap of the counts at 65,536 is tested in the model only;
- the layer capacitance for the global-route estimate was fitted on one routed database
  of release 1.2 by a script that was not kept; its generator (`make rc-fit`) was written
  afterwards and run on final-7 only, where it fitted values within 5.3% of those in use,
  and the global-route estimate of nets over 400 um still ranges from 18.2% under (10th
  percentile) to 34.0% over (90th) their extracted load (`runs/speed_2_0.rst`);
- the memory lead per macro is capped at 1.2 ns, which every macro reaches, so the even
  split of read and input slack that the rule aims at is not reached; sign-off's worst
  setup path in final-8 (+0.337 ns) runs from the sequencer's `schedule` into a well
  buffer's `pin_data`, not from a memory read;
- the level table of `scripts/flow_power` counts inverters below some gates of release
  1.0's tree, which were not examined.

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | Does |
| --- | --- |
| `make ci` | the test command (16 minutes from a clean clone of 624cf0e with an empty HOME and an empty build folder on 15 cores; `.ci/run` installs pytest and runs it): model tests, lint at 4 and 2 lanes with 3 rejected, the four-state reset check, the RTL simulation of scan shift, the register port under core resets in the acknowledge cycle, two seeds of every testbench run from random initial values at 4 lanes and at 2, the extra bench's queue cover, the self-tests, `signoff` function checks (lock, design, bench, coverage, mutants), and beside them the flow through placement with its checks (the pin table among them), the early sign-off run, the fanout report, the stage table and the workload power of the placed netlist with its self-test |
| `make place` | synthesis, floorplan and placement (each stage reruns only when the content of its inputs changes) |
| `make finish` | scan stitching, clock trees, routing, fill, the ECO stage on the routed database and the GDS |
| `make views` | the hand-off views of the final database (GDS, LEF abstract, netlist, SPEF and Liberty at each corner, SDC of both modes) and their check |
| `make signoff` | the database to GDS, the project's own scripts and the views, then `signoff run signoff/basecaller.toml` (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`); 79 minutes from an empty build folder with `NUM_CORES=8` (run final-7), 42 of them in the flow; the sign-off alone took 50 minutes in final-8 |
| `make rc-fit` | the fit of layer capacitance to a routed database's extraction that `flow/rc.tcl` uses, and the global-route estimate of long nets against extraction |
| `make pin-table` | the pin table of the final database (`scripts/pin_table.py`); the floorplan check holds a database to `flow/pins_release_1_2.csv` |
| `make count` | cells and area per unit |
| `make flow-power POWER_STAGE=cts` | the workload power of the database of a flow stage (`place`, `cts` or `grt`), by part, by tree level, by gated branch and by register activity |
| `make bench-seeds` | every testbench run from random initial values at the grade's period, at 20 seeds (`registers`, `core_reset` and `cfg_reset` at 40), with the checks of `tb/invariants.sv` and `tests/a0_check.sv`; CI runs two seeds of each (`make bench-seeds-ci`) |
| `make bench-lanes` | the same runs and seeds at two lanes, from a copy of the bench's top file derived with the lane count, the parameter passed to the design and the latency bound of two lanes, without the four-lane checks of `tb/invariants.sv` and `tests/a0_check.sv`; CI runs two seeds of each (`make bench-lanes-ci`) |
| `make reg-port-reset` | 8,272 cases of a core reset timed from the rise of `reg_ack` with the next request raised in the cycle after it, in test mode and functional mode, at 4 and 2 lanes and at 7.5 and 8.47 ns (`tests/reg_port_reset_tb.sv`) |
| `make scan-shift` | an RTL simulation with the RTL's assertions of a well decoded and drained in test mode, then scan shift, capture and shift again, at 4 and 2 lanes (`tests/scan_shift_tb.sv`) |
| `make queue-cover` | the extra bench `traceback_queue_tb` with a cover bound into each traceback engine: each run must queue three final jobs in its engine |
| `make stages`, `make fanout`, `make check-floorplan`, `make xcheck`, `make lint-lanes`, `make scan-sim` | the project's own checks |
| `python3 model/make_cases.py` | regenerates `tests/cases/` |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench (its runs are listed in `tb/README.rst`) |
| `model/` | the reference model, the schedule model and their tests, the case generator |
| `tests/` | the own checks' testbenches (scan shift of the netlist and of the RTL, the register port under core resets, four-state reset, the A0 checker, the traceback queue bench and its cover); `tests/cases/` holds generated test inputs and expected outputs |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | flow settings, one Tcl file per stage, the corner parasitics, release 1.2's pin table and the ECO stage |
| `scripts/` | the floorplan and scan check, the stage table with each stage's budget, the fanout report, the views check, the scan shift simulation, the workload power of a flow database, the pin table and the layer capacitance fit |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items (empty) |
| `doc/` | the specification, the interface, the integration notes, the design review and the release notes |
| `runs/` | the run table and a record of each run |
| `eco/` | release 1.2's engineering change (patches and scripts, with `scripts/eco_cones.py`), kept outside the build and CI; it runs at commit b0b810c |
