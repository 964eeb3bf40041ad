# hand-off views of the final database: GDS, abstract, netlist, and for each
# corner the timing model and parasitics, with the constraints of both modes

VIEWS ?= $(FLOW_WORK)/views
VIEWS_WORK = $(VIEWS)/work
VIEWS_RESULTS ?= $(RESULTS)
VIEWS_ODB = $(VIEWS_RESULTS)/6_final.odb

VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_CELL_LIBS = $(FLOW_HOME)/platforms/$(PLATFORM)/lib
VIEWS_LIBS_slow_1p08V_125C = $(VIEWS_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
VIEWS_LIBS_typ_1p20V_25C = $(VIEWS_CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
VIEWS_LIBS_fast_1p32V_m40C = $(VIEWS_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
VIEWS_RCX_RULES = $(FLOW_HOME)/platforms/$(PLATFORM)/rcx_patterns.rules

VIEWS_OPENROAD = openroad -no_splash -threads 2 -exit
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/basecaller_$(corner).spef)
VIEWS_FILES = $(VIEWS)/basecaller.gds $(VIEWS)/basecaller.lef $(VIEWS)/basecaller.v $(VIEWS_SPEFS) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/basecaller_$(corner).lib) \
  $(VIEWS)/basecaller_func.sdc $(VIEWS)/basecaller_shift.sdc

$(VIEWS)/basecaller.gds: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/basecaller.lef $(VIEWS)/basecaller.v &: $(VIEWS_ODB) flow/views_physical.tcl
	mkdir -p $(VIEWS_WORK)
	ODB=$(VIEWS_ODB) LEF=$(VIEWS)/basecaller.lef VERILOG=$(VIEWS)/basecaller.v \
	  $(VIEWS_OPENROAD) flow/views_physical.tcl > $(VIEWS_WORK)/physical.log 2>&1

# one extraction, read at each corner's capacitance factor (flow/rc.tcl)
$(VIEWS_SPEFS) &: $(VIEWS_ODB) flow/views_extract.tcl flow/rc.tcl
	mkdir -p $(VIEWS_WORK)
	ODB=$(VIEWS_ODB) RCX_RULES=$(VIEWS_RCX_RULES) RC_TCL=flow/rc.tcl NOMINAL=$(VIEWS_WORK)/nominal.spef \
	  SPEFS="$(foreach corner,$(VIEWS_CORNERS),$(firstword $(subst _, ,$(corner))) $(VIEWS)/basecaller_$(corner).spef)" \
	  $(VIEWS_OPENROAD) flow/views_extract.tcl > $(VIEWS_WORK)/extract.log 2>&1

# the timing model counts a driving cell into every arc, the clock's too, and a
# port load into every clock-to-output, to which the chip then adds its own.
# both are left out of the constraints that the models are written from
$(VIEWS_WORK)/func.sdc: constraints/func.sdc
	mkdir -p $(VIEWS_WORK)
	sed -E '/^\s*(set_driving_cell|set_load)\s/d' $< > $@
	! grep -En '^\s*(set_driving_cell|set_load)\s' $@

$(VIEWS)/basecaller_%.lib: $(VIEWS)/basecaller_%.spef $(VIEWS_WORK)/func.sdc $(VIEWS_ODB) flow/views_liberty.tcl
	ODB=$(VIEWS_ODB) LIBS="$(VIEWS_LIBS_$*)" SPEF=$(VIEWS)/basecaller_$*.spef SDC=$(VIEWS_WORK)/func.sdc \
	  CORNER=$* LIBERTY=$@ $(VIEWS_OPENROAD) flow/views_liberty.tcl > $(VIEWS_WORK)/liberty_$*.log 2>&1

# each mode's constraints, resolved on the routed block at the slow corner
$(VIEWS)/basecaller_%.sdc: constraints/%.sdc $(VIEWS)/basecaller_slow_1p08V_125C.spef $(VIEWS_ODB) flow/views_sdc.tcl
	ODB=$(VIEWS_ODB) LIBS="$(VIEWS_LIBS_slow_1p08V_125C)" SPEF=$(VIEWS)/basecaller_slow_1p08V_125C.spef \
	  MODE_SDC=$< OUT=$@ $(VIEWS_OPENROAD) flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1

VIEWS_CHECK = python3 scripts/check_views.py --odb $(VIEWS_ODB) --sdc $(VIEWS_WORK)/func.sdc \
  $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) "$(VIEWS_LIBS_$(corner))")

.PHONY: views views-files views-check views-selftest
views: finish
	$(MAKE) --no-print-directory views-check

views-files: $(VIEWS_FILES)

views-check: views-files
	$(VIEWS_CHECK) --views $(VIEWS) --work $(VIEWS_WORK)/check

# the check is seen to fail on a copy with a port missing from the netlist, a pin
# on the wrong edge, the typical model missing, and a late clock-to-output and a
# short hold time in the fast model
views-selftest: views-files
	python3 scripts/check_views.py --break $(VIEWS) $(VIEWS_WORK)/broken
	! $(VIEWS_CHECK) --views $(VIEWS_WORK)/broken --work $(VIEWS_WORK)/broken_check > $(VIEWS_WORK)/selftest.log 2>&1
	grep -q 'FAIL port reg_we is in the LEF but not in the netlist' $(VIEWS_WORK)/selftest.log
	grep -q 'FAIL LEF pin s_axis_tvalid on the east edge' $(VIEWS_WORK)/selftest.log
	grep -q 'FAIL .*basecaller_typ_1p20V_25C.lib not found' $(VIEWS_WORK)/selftest.log
	grep -q 'FAIL fast_1p32V_m40C: output_max m_axis_tvalid to core_clk' $(VIEWS_WORK)/selftest.log
	grep -q 'FAIL fast_1p32V_m40C: hold s_axis_tlast to core_clk' $(VIEWS_WORK)/selftest.log
	grep -q 'views check: FAIL' $(VIEWS_WORK)/selftest.log
