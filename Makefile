SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

export TMPDIR := /tmp
NUM_CORES ?= 8
FLOW_VARIANT ?= base

DESIGN_CONFIG := $(CURDIR)/flow/config.mk
include $(DESIGN_CONFIG)

# physical flow

FLOW_WORK := $(CURDIR)/build/flow
RESULTS := $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)
LOGS := $(FLOW_WORK)/logs/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)
REPORTS := $(FLOW_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)
STAMPS := $(RESULTS)/stamps

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

# a stage runs again only when the digest of its input files, its settings and the
# stamp of the stage before it differs from its own stamp. file dates play no part,
# and settings are digested with paths relative to the checkout, so a touched file or
# a checkout of the same tree in another folder reruns nothing
define run_stage
	@mkdir -p $(STAMPS)
	@digest=$$( { cat $(2); echo '$(subst $(CURDIR)/,,$(foreach v,$(3),$(v)=$($(v))))'; } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$digest" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, $(RESULTS) kept"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  $(ORFS) $(4) && echo $$digest > $(STAMPS)/$(1); \
	fi
endef

SYNTH_FILES = $(VERILOG_FILES) $(SDC_FILE) flow/synth.tcl
SYNTH_SETTINGS = DESIGN_NAME VERILOG_FILES SYNTH_HDL_FRONTEND ABC_AREA SYNTH_MEMORY_MAX_BITS SRAM_MACROS CORNERS \
  SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE

FLOORPLAN_FILES = $(STAMPS)/synth $(addprefix flow/,floorplan.tcl scan.tcl tracks.tcl macros.tcl pdn.tcl rc.tcl)
FLOORPLAN_SETTINGS = LAYER_PARASITICS_FILE FIXED_DIE_HEIGHT BLOCK_UTILIZATION DIE_ASPECT_RATIO CORE_MARGIN REMOVE_ABC_BUFFERS SCAN_FLOP \
  CHANNEL_WIDTH MACRO_PLACE_HALO

PLACE_FILES = $(STAMPS)/floorplan $(addprefix flow/,pins.tcl pins_release_1_2.csv place.tcl clone.tcl stages.tcl)
PLACE_SETTINGS = PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER STAGE_SETUP_MARGIN CAP_MARGIN SLEW_MARGIN

.PHONY: synth floorplan place
synth:
	$(call run_stage,synth,$(SYNTH_FILES),$(SYNTH_SETTINGS),do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_FILES),$(FLOORPLAN_SETTINGS),do-floorplan)

place: floorplan
	$(call run_stage,place,$(PLACE_FILES),$(PLACE_SETTINGS),do-place)

# cell count per unit, synthesized with the hierarchy kept

COUNT_RESULTS = $(FLOW_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/count
STDCELL_SLOW_LIB = $(FLOW_HOME)/platforms/$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
COUNT_YOSYS = read_liberty -lib $(ADDITIONAL_SLOW_LIBS); read_verilog $(COUNT_RESULTS)/1_2_yosys.v; \
  hierarchy -top $(DESIGN_NAME); tee -q -o $(COUNT_RESULTS)/stat.json stat -json -liberty $(STDCELL_SLOW_LIB)

.PHONY: count
count:
	$(MAKE) --no-print-directory synth FLOW_VARIANT=count SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0
	yosys -q -p '$(COUNT_YOSYS)'
	python3 flow/count.py $(COUNT_RESULTS)/stat.json

# checks

FLOORPLAN_CHECK = openroad -python -exit scripts/check_floorplan.py

.PHONY: check-floorplan check-floorplan-selftest ci-place
check-floorplan: place
	$(FLOORPLAN_CHECK) $(RESULTS)/2_1_floorplan.odb $(RESULTS)/3_place.odb

check-floorplan-selftest: place
	mkdir -p $(FLOW_WORK)/selftest
	openroad -python -exit scripts/check_floorplan.py --break $(RESULTS)/3_place.odb $(FLOW_WORK)/selftest/broken.odb
	! MAX_ROUTING_LAYER=TopMetal1 $(FLOORPLAN_CHECK) $(RESULTS)/2_1_floorplan.odb $(FLOW_WORK)/selftest/broken.odb \
	  > $(FLOW_WORK)/selftest/floorplan.log 2>&1
	grep -q 'FAIL port reg_req at' $(FLOW_WORK)/selftest/floorplan.log
	grep -q 'FAIL pin order on the west edge: s_axis_tvalid' $(FLOW_WORK)/selftest/floorplan.log

# the pin table of a routed database. release 1.2's, which later releases keep, was
# written from its routed database at commit b0b810c into flow/pins_release_1_2.csv
PIN_TABLE_ODB ?= $(RESULTS)/6_final.odb
PIN_TABLE_OUT ?= $(REPORTS)/pins.csv

.PHONY: pin-table
pin-table:
	mkdir -p $(dir $(PIN_TABLE_OUT))
	openroad -python -exit scripts/pin_table.py $(PIN_TABLE_ODB) $(PIN_TABLE_OUT)

# the flow's logs must hold no constraint that matched nothing and no grid or
# database warning, and the placed design is checked afresh against each mode
CI_LOG_ERRORS = not found|no valid objects|\[(WARNING|ERROR) (PDN|PSM|ODB)-

ci-place: place
	! grep -E '$(CI_LOG_ERRORS)' $(LOGS)/2_*.log $(LOGS)/3_*.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_place.tcl RUN_LOG_NAME_STEM=ci_func \
	  MODE_SDC=$(CURDIR)/constraints/func.sdc CHECK_LAYOUT=1
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_place.tcl RUN_LOG_NAME_STEM=ci_shift \
	  MODE_SDC=$(CURDIR)/constraints/shift.sdc CHECK_LAYOUT=0
	! grep -E '$(CI_LOG_ERRORS)' $(LOGS)/ci_func.log $(LOGS)/ci_shift.log
	$(FLOORPLAN_CHECK) $(RESULTS)/2_1_floorplan.odb $(RESULTS)/3_place.odb

# pictures

PLATFORM_LEFS = $(addprefix $(FLOW_HOME)/platforms/$(PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef)

.PHONY: images
images: place
	mkdir -p $(REPORTS)
	ODB_FILE=$(RESULTS)/3_place.odb DEF_FILE=$(RESULTS)/3_place.def \
	  openroad -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl
	FLOW_LEFS="$(PLATFORM_LEFS) $(ADDITIONAL_LEFS)" \
	  klayout -b -r flow/image.py -rd def=$(RESULTS)/3_place.def -rd png=$(REPORTS)/3_place.png

.PHONY: clean-flow
clean-flow:
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) $(FLOW_WORK)/objects/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)

# function and constraint checks

SIGNOFF_CONFIG = signoff/basecaller.toml
PLACED_ODB = $(RESULTS)/3_place.odb

.PHONY: model-test signoff-function signoff-early fanout stages ci
model-test:
	python3 -m pytest -q model

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j 4

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early -j 4

fanout: place
	ODB=$(PLACED_ODB) openroad -exit -no_splash scripts/fanout_report.tcl

stages: place
	python3 scripts/stage_table.py $(PLACED_ODB) --sdc constraints/func.sdc --threads 4

# feed points of the static drop analysis, where the chip's straps cross the
# block's supply pins (regenerate after a change of the grid and commit)
.PHONY: power-sources
power-sources: floorplan
	ODB=$(RESULTS)/2_floorplan.odb OUT=signoff/power_sources.toml \
	  openroad -exit -no_splash scripts/power_sources.tcl

# each own check is seen to fail: a fanout limit of 2, and a stage whose end
# registers match nothing
.PHONY: checks-selftest
checks-selftest: place
	! ODB=$(PLACED_ODB) FANOUT_LIMIT=2 openroad -exit -no_splash scripts/fanout_report.tcl > $(FLOW_WORK)/selftest_fanout.log 2>&1
	grep -q 'fanout: FAIL' $(FLOW_WORK)/selftest_fanout.log
	! python3 scripts/stage_table.py $(PLACED_ODB) --sdc constraints/func.sdc --stage 'A3=no_such_register*' > $(FLOW_WORK)/selftest_stages.log 2>&1

# own simulation checks

VERIF = build/verif

.PHONY: xcheck lint-lanes bench-seeds bench-seeds-ci bench-lanes bench-lanes-ci verif-selftest queue-cover scan-shift reg-port-reset
xcheck:
	scripts/xcheck

lint-lanes:
	scripts/lint_lanes 4 2

# rtl simulation of scan shift and capture after a drained well, at both lane counts
scan-shift:
	scripts/scan_shift --work $(VERIF)/scan_shift

# a core reset inside an ack cycle with the next request raised in the cycle after reg_ack,
# in test and functional mode, at both lane counts and at 7.5 and 8.47 ns
reg-port-reset:
	scripts/reg_port_reset --work $(VERIF)/reg_port_reset

# the testbench from random initial values, every run at several seeds and at the first
# clock's period of design.json. the decoder rules of tb/invariants.sv and the stage A0
# checks of tests/a0_check.sv bind into the rtl, which signoff's bench may not, so those
# files are compiled here beside the bench
BENCH_SEEDS = scripts/bench_seeds --jobs 4 --work $(VERIF)/seeds --with tb/invariants.sv --with tests/a0_check.sv

bench-seeds:
	$(BENCH_SEEDS) --seeds 20 --seeds-for registers=40 --seeds-for core_reset=40 --seeds-for cfg_reset=40

bench-seeds-ci:
	$(BENCH_SEEDS) --seeds 2

# the same runs with ACS_LANES=2, from a copy of the bench's top file derived in the work
# folder (scripts/bench_seeds). tb/invariants.sv and tests/a0_check.sv hold at four lanes
# only and are left out
BENCH_LANES = scripts/bench_seeds --lanes 2 --jobs 4 --work $(VERIF)/lanes2

bench-lanes:
	$(BENCH_LANES) --seeds 20 --seeds-for registers=40 --seeds-for core_reset=40 --seeds-for cfg_reset=40

bench-lanes-ci:
	$(BENCH_LANES) --seeds 2

# the extra bench's two runs (signoff/basecaller.toml) must each reach three queued final
# jobs in the engine that tb/README.rst names, with tests/queue_cover.sv bound in
queue-cover:
	scripts/queue_cover 0:0 8:1 --work $(VERIF)/queue_cover

verif-selftest:
	mkdir -p $(VERIF)
	! scripts/queue_cover 0:1 --work $(VERIF)/queue_cover > $(VERIF)/selftest_queue.log 2>&1
	grep -q 'engine 1 queued at most 1 final jobs, not 3' $(VERIF)/selftest_queue.log
	! scripts/xcheck +float=reg_addr > $(VERIF)/selftest_xcheck.log 2>&1
	grep -q 'xcheck: FAIL, reg_err is x' $(VERIF)/selftest_xcheck.log
	! scripts/lint_lanes 8 > $(VERIF)/selftest_lanes.log 2>&1
	grep -q 'lint_lanes: ACS_LANES=8 FAIL' $(VERIF)/selftest_lanes.log
	! $(BENCH_SEEDS) --runs workload --seeds 1 --timeout 0.1 --logs $(VERIF)/selftest_seeds > $(VERIF)/selftest_seeds.log 2>&1
	grep -q 'seed 1: timed out after 0.1 s' $(VERIF)/selftest_seeds.log
	! scripts/bench_seeds --jobs 4 --work $(VERIF)/seeds --with tb/invariants.sv --with tests/a0_check.sv \
	  --known-miss "workload=no such fault" --runs workload --seeds 1 --logs $(VERIF)/selftest_miss > $(VERIF)/selftest_miss.log 2>&1
	grep -q 'seed 1: passed, but the run is listed as a miss' $(VERIF)/selftest_miss.log
	rm -rf $(VERIF)/selftest_rtl
	mkdir -p $(VERIF)/selftest_rtl
	cp rtl/*.sv $(VERIF)/selftest_rtl/
	sed -i "s/assign decoder_busy = .*/assign decoder_busy = 1'b1;/" $(VERIF)/selftest_rtl/decoder_core.sv
	! scripts/bench_seeds --jobs 4 --work $(VERIF)/selftest_assertions \
	  --rtl $(VERIF)/selftest_rtl --runs registers --seeds 1 > $(VERIF)/selftest_assertions.log 2>&1
	grep -q 'decoder busy with no buffer busy' $(VERIF)/selftest_assertions.log
	rm -rf $(VERIF)/selftest_pattern
	mkdir -p $(VERIF)/selftest_pattern
	cp rtl/*.sv $(VERIF)/selftest_pattern/
	sed -i "s/first_bits\[half\] ? 8'hff/first_bits[half] ? 8'hdf/" $(VERIF)/selftest_pattern/metric_store.sv
	! scripts/bench_seeds --jobs 4 --work $(VERIF)/selftest_a0 --with tests/a0_check.sv \
	  --rtl $(VERIF)/selftest_pattern --runs workload --seeds 1 > $(VERIF)/selftest_a0.log 2>&1
	grep -q 'a0_check: A0 read of state 1 is 57311, expected 65535' $(VERIF)/selftest_a0.log
	rm -rf $(VERIF)/selftest_scan_rtl
	mkdir -p $(VERIF)/selftest_scan_rtl
	cp rtl/*.sv $(VERIF)/selftest_scan_rtl/
	sed -i 's/ || test_enable || shifted)/)/' $(VERIF)/selftest_scan_rtl/traceback_engine.sv
	! scripts/scan_shift --lanes 4 --rtl $(VERIF)/selftest_scan_rtl --work $(VERIF)/selftest_scan_shift \
	  > $(VERIF)/selftest_scan_shift.log 2>&1
	grep -q 'scan_shift: FAIL, ACS_LANES=4: .*traceback reads the record of flow 0' $(VERIF)/selftest_scan_shift.log
	rm -rf $(VERIF)/selftest_tag
	mkdir -p $(VERIF)/selftest_tag
	cp rtl/*.sv $(VERIF)/selftest_tag/
	sed -i 's/ & (acknowledge_tag_sync == hold_tag);/;/' $(VERIF)/selftest_tag/reg_port_cfg.sv
	! scripts/reg_port_reset --rtl $(VERIF)/selftest_tag --work $(VERIF)/selftest_reg_port --lanes 4 --periods 7.5 \
	  > $(VERIF)/selftest_reg_port.log 2>&1
	grep -q 'test mode, info: [1-9][0-9]* of' $(VERIF)/selftest_reg_port.log
	grep -q 'functional mode, info: [1-9][0-9]* of' $(VERIF)/selftest_reg_port.log
	grep -q 'INFO read answered with reg_rdata 0x00000000, reg_err 0, expected 0x00000014' $(VERIF)/selftest_reg_port.log
	rm -rf $(VERIF)/selftest_lane_rtl
	mkdir -p $(VERIF)/selftest_lane_rtl
	cp rtl/*.sv $(VERIF)/selftest_lane_rtl/
	sed -i '90s/if (!reset_n) begin/if (!(!reset_n)) begin/' $(VERIF)/selftest_lane_rtl/acs_lane.sv
	grep -q 'if (!(!reset_n)) begin' $(VERIF)/selftest_lane_rtl/acs_lane.sv
	! scripts/bench_seeds --lanes 2 --jobs 4 --work $(VERIF)/selftest_lane2 --rtl $(VERIF)/selftest_lane_rtl \
	  --runs length_sweep --seeds 1 > $(VERIF)/selftest_bench_lanes.log 2>&1
	grep -q 'seed 1: BENCH FAIL cycle [0-9]*: m_axis beat' $(VERIF)/selftest_bench_lanes.log
	rm -rf $(VERIF)/selftest_lane_bench
	mkdir -p $(VERIF)/selftest_lane_bench
	sed 's/localparam int ACS_LANES = 4;/localparam int ACS_LANES = 8;/' tb/basecaller_tb.sv > $(VERIF)/selftest_lane_bench/basecaller_tb.sv
	sed 's|"tb/basecaller_tb.sv"|"$(VERIF)/selftest_lane_bench/basecaller_tb.sv"|' design.json > $(VERIF)/selftest_lane_bench/design.json
	! scripts/bench_seeds --lanes 2 --design $(VERIF)/selftest_lane_bench/design.json --work $(VERIF)/selftest_lane_bench \
	  --runs workload --seeds 1 > $(VERIF)/selftest_lane_bench.log 2>&1
	grep -q "ACS_LANES=2: 'localparam int ACS_LANES = 4;' is in basecaller_tb.sv 0 times, not 1" $(VERIF)/selftest_lane_bench.log

SCAN_SIM = scripts/scan_sim --odb $(ROUTED_ODB) --chains $(RESULTS)/scan_chains.txt

.PHONY: scan-sim scan-sim-selftest
scan-sim: finish
	$(SCAN_SIM)

scan-sim-selftest: finish
	mkdir -p $(VERIF)
	! $(SCAN_SIM) --cut 3 --work $(VERIF)/scan_sim_cut > $(VERIF)/selftest_scan_sim.log 2>&1
	grep -q 'scan_sim: chain 3 FAIL' $(VERIF)/selftest_scan_sim.log

# the function checks and the flow through placement share no file, so they run
# side by side, each in its own order
.PHONY: ci-function ci-flow
ci-function:
	$(MAKE) --no-print-directory -j1 model-test lint-lanes xcheck scan-shift reg-port-reset bench-seeds-ci bench-lanes-ci queue-cover verif-selftest signoff-function

ci-flow:
	$(MAKE) --no-print-directory -j1 ci-place signoff-early fanout stages checks-selftest check-floorplan-selftest
	$(MAKE) --no-print-directory flow-power-selftest POWER_STAGE=place

ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-flow

# scan chains, clock tree, routing and the final database

CTS_FILES = $(STAMPS)/place $(CONSTRAINTS_SDC) $(addprefix flow/,scan_chains.tcl clock_branches.tcl clock_balance.tcl cts_pre.tcl cts_post.tcl stages.tcl)
CTS_SETTINGS = CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_BUF_LIST CTS_ROOT_BUF CTS_TREE_BUF CTS_SINK_BUF SKIP_CTS_REPAIR_TIMING MEMORY_CLOCK_LEAD HOLD_SLACK_MARGIN \
  STAGE_SETUP_MARGIN FLOW_SETUP_MARGIN

GRT_FILES = $(STAMPS)/cts $(addprefix flow/,global_route_pre.tcl global_route_post.tcl stages.tcl)
GRT_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER HOLD_SLACK_MARGIN STAGE_SETUP_MARGIN CAP_MARGIN SLEW_MARGIN \
  FLOW_SETUP_MARGIN

ROUTE_FILES = $(STAMPS)/grt
ROUTE_SETTINGS = FILL_CELLS

ECO_FILES = $(STAMPS)/route $(addprefix flow/,eco.tcl rc.tcl stages.tcl)
ECO_SETTINGS = ECO_HOLD_FLOOR HOLD_SLACK_MARGIN CAP_MARGIN SLEW_MARGIN STAGE_SETUP_MARGIN FILL_CELLS

FINISH_FILES = $(STAMPS)/eco
FINISH_SETTINGS = ADDITIONAL_GDS

.PHONY: cts grt route eco finish
cts: place
	$(call run_stage,cts,$(CTS_FILES),$(CTS_SETTINGS),do-cts)

grt: cts
	$(call run_stage,grt,$(GRT_FILES),$(GRT_SETTINGS),do-5_1_grt)

route: grt
	$(call run_stage,route,$(ROUTE_FILES),$(ROUTE_SETTINGS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# the engineering change on the routed database (flow/eco.tcl) writes 6_1_fill.odb,
# which the stock finish reports and streams. the script deletes the file first,
# and the stage fails unless it was written again
eco: route
	$(call run_stage,eco,$(ECO_FILES),$(ECO_SETTINGS),run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco)
	test -s $(RESULTS)/6_1_fill.odb

finish: eco
	$(call run_stage,finish,$(FINISH_FILES),$(FINISH_SETTINGS),do-6_final.sdc do-6_report do-gds)

.PHONY: route-image
route-image: finish
	FLOW_LEFS="$(PLATFORM_LEFS) $(ADDITIONAL_LEFS)" \
	  klayout -b -r flow/image.py -rd def=$(RESULTS)/6_final.def -rd png=$(REPORTS)/6_final.png

include flow/views.mk

# the generator of the layer capacitance in flow/rc.tcl: a fit of extracted wire
# capacitance to routed length per layer, the values in use against extraction, and
# the global-route estimate against extraction for nets over 400 um
RC_FIT = $(FLOW_WORK)/rc_fit
RC_FIT_LIBS = $(VIEWS_LIBS_slow_1p08V_125C)
RC_FIT_IN_USE = $(shell sed -nE 's/^set ::rc_layer_capacitance \{Metal2 (\S+) Metal3 (\S+) Metal4 (\S+) Metal5 (\S+)\}$$/\1 \2 \3 \4/p' flow/rc.tcl)

.PHONY: rc-fit
rc-fit: finish
	mkdir -p $(RC_FIT)
	test -n "$(RC_FIT_IN_USE)"
	MODE=routed ODB=$(ROUTED_ODB) RCX_RULES=$(VIEWS_RCX_RULES) LIBS="$(RC_FIT_LIBS)" OUT=$(RC_FIT)/routed.csv \
	  openroad -exit -no_splash -threads 4 scripts/rc_fit.tcl > $(RC_FIT)/routed.log 2>&1
	MODE=global ODB=$(RESULTS)/5_1_grt.odb GRT_TCL=flow/global_route_pre.tcl RC_TCL=flow/rc.tcl \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM) LIBS="$(RC_FIT_LIBS)" OUT=$(RC_FIT)/global.csv \
	  openroad -exit -no_splash -threads 4 scripts/rc_fit.tcl > $(RC_FIT)/global.log 2>&1
	python3 scripts/rc_fit.py $(RC_FIT)/routed.csv --global-csv $(RC_FIT)/global.csv --current $(RC_FIT_IN_USE)

# sign-off

# every check runs even after one has failed, and the target fails at the end.
# the floorplan check reads the routed database, where the chains are stitched
ROUTED_ODB = $(RESULTS)/6_final.odb
SIGNOFF_OUT = build/signoff/full
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: signoff base-checks
signoff: finish
	mkdir -p build/signoff
	status=0; \
	$(MAKE) --no-print-directory base-checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(NUM_CORES) $(SIGNOFF_ARGS) > build/signoff/base.log 2>&1 || status=1; \
	tail -n 3 build/signoff/base.log; \
	exit $$status

base-checks: finish
	status=0; \
	$(FLOORPLAN_CHECK) $(RESULTS)/2_1_floorplan.odb $(ROUTED_ODB) || status=1; \
	python3 scripts/stage_table.py $(ROUTED_ODB) --sdc constraints/func.sdc \
	  --spef $(RESULTS)/6_final.spef --threads 4 || status=1; \
	ODB=$(ROUTED_ODB) CLONE_RECORD=$(REPORTS)/clone_record.csv CLONE_STATE=$(REPORTS)/clone_state.csv \
	  openroad -exit -no_splash scripts/fanout_report.tcl || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory views-check views-selftest || status=1; \
	exit $$status

# workload power of the database of one flow stage (place, cts or grt), from the
# testbench's workload run on its netlist
POWER_STAGE ?= cts
POWER_ODB_place = 3_place.odb
POWER_ODB_cts = 4_cts.odb
POWER_ODB_grt = 5_1_grt.odb
POWER_WORK = build/power/$(POWER_STAGE)
FLOW_POWER = scripts/flow_power $(RESULTS)/$(POWER_ODB_$(POWER_STAGE)) --threads 4

.PHONY: flow-power flow-power-selftest
flow-power: $(POWER_STAGE)
	$(FLOW_POWER) --work $(POWER_WORK)

# an activity scope that matches nothing must fail rather than give a power of zero
flow-power-selftest: flow-power
	! $(FLOW_POWER) --work $(POWER_WORK)/selftest --saif $(POWER_WORK)/activity.saif \
	  --scope basecaller_tb/no_such_instance > $(POWER_WORK)/selftest.log 2>&1
	grep -q 'flow_power: FAIL, 0.0% of pins annotated' $(POWER_WORK)/selftest.log
