# Synthesis with gatesyn and layout with ORFS on laypnr, for either level

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

LEVEL ?= tile
DESIGN ?= sch_tile
RTL_FILES ?= $(PROJECT_ROOT)/rtl/common/sch_pkg.sv \
  $(filter-out %/sch_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv))
RTL_INCLUDE ?= $(PROJECT_ROOT)/rtl/common
SYNTH_SDC ?= constraints/$(DESIGN).flow.sdc
SYNTH_WIRE_RESERVE_PS ?= 0
SYNTH_SETTINGS ?=
FUNC_SDC ?= constraints/$(DESIGN).func.sdc
VIEW_SDC ?= constraints/$(DESIGN).view.sdc
DESIGN_CONFIG ?= $(PROJECT_ROOT)/flow/$(DESIGN)/config.mk

BUILD_DIR ?= $(PROJECT_ROOT)/build/$(DESIGN)
NETLIST ?= $(BUILD_DIR)/synth.v
REPORTS ?= $(BUILD_DIR)/reports
VIEWS ?= $(BUILD_DIR)/views

# Every run is pinned to its own cores.
THREADS ?= 8
CPUS ?= 0-7
PIN = taskset -c $(CPUS)

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)

# kit
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_LIST ?= LVT RVT
vt_tag = $(patsubst %VT,%,$(1))
corner_libs = $(foreach vt,$(VT_LIST),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS = $(call corner_libs,SS) $(SLOW_MACRO_LIBS)
FAST_LIBS = $(call corner_libs,FF) $(FAST_MACRO_LIBS)
TYPICAL_LIBS = $(call corner_libs,TT) $(TYPICAL_MACRO_LIBS)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) $(MACRO_LEFS)

# Flops without a scan twin are barred, next to the platform's own list.
DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx*

# Options of hold repair that a level's make include sets; the hooks pass them on.
HOLD_REPAIR_ARGS ?=

# ORFS takes the netlist as it stands and is kept from synthesizing again.
ORFS_WORK = $(BUILD_DIR)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/$(DESIGN)/base
ORFS = cd $(PROJECT_ROOT) && HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)" $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base \
  OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(NETLIST) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(DONT_USE)" \
  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# laypnr's own options and hooks for a design's placement, clock tree and routing, where
# it has them
PLACE_VARS =
BACKEND_VARS =
-include $(PROJECT_ROOT)/tools/$(DESIGN).mk

# Hooks, shared scripts and constraints: a change to any of them lays the design out again.
# The views behind the clock tree are redone on their own, and the shared scripts that
# only report or export take no part in the layout.
NOT_FLOW = %/targets.tcl %/views_routed.tcl %/views.tcl %/export_placed.tcl %/flat_timing.tcl \
  %/level_report.tcl %/picture.tcl %/report_placed.tcl %/write_def.tcl %/final_report.tcl \
  %/eco.tcl %/eco.mk %.view.sdc
FLOW_FILES = $(filter-out $(NOT_FLOW),$(wildcard $(PROJECT_ROOT)/flow/$(DESIGN)/*.tcl $(PROJECT_ROOT)/flow/$(DESIGN)/config.mk \
  $(PROJECT_ROOT)/flow/common/*.tcl $(PROJECT_ROOT)/constraints/$(DESIGN).* \
  $(PROJECT_ROOT)/tools/$(DESIGN).mk $(PROJECT_ROOT)/tools/$(DESIGN)_*.tcl))

# Stages follow the content of their inputs, not their dates: each stamp is rewritten
# only when the checksums of what it covers change.
define content_stamp
	mkdir -p $(dir $@)
	sha1sum $(1) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(BUILD_DIR)/synth_inputs.sha1: FORCE
	$(call content_stamp,$(RTL_FILES) $(PROJECT_ROOT)/$(SYNTH_SDC) $(PROJECT_ROOT)/tools/synth.tcl $(SYNTH_SETTINGS))

$(BUILD_DIR)/flow_inputs.sha1: FORCE
	$(call content_stamp,$(FLOW_FILES) $(MACRO_LEFS) $(SLOW_MACRO_LIBS))

$(BUILD_DIR)/netlist.sha1: $(NETLIST) FORCE
	$(call content_stamp,$(NETLIST))

LAYOUT_ENV = DESIGN=$(DESIGN) TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" \
  SET_RC_TCL=$(PLATFORM_DIR)/setRC.tcl
RUN_LAYPNR = $(LAYOUT_ENV) $(PIN) $(LAYPNR) -threads $(THREADS) -exit

# the same command under a neutral name, for the levels' own make files
RUN_LAYOUT_TOOL = $(RUN_LAYPNR)

.PHONY: $(LEVEL)-synth $(LEVEL)-floorplan $(LEVEL)-place $(LEVEL)-views $(LEVEL)-clean
.PHONY: $(LEVEL)-cts $(LEVEL)-route $(LEVEL)-final

# synthesis
$(LEVEL)-synth: $(NETLIST)

$(NETLIST): $(BUILD_DIR)/synth_inputs.sha1
	mkdir -p $(BUILD_DIR) $(REPORTS) $(ORFS_RESULTS)
	sha1sum $(RTL_FILES) > $(BUILD_DIR)/rtl.sha1
	cd $(PROJECT_ROOT) && DESIGN=$(DESIGN) SYNTH_NETLIST=$@.new SYNTH_REPORTS=$(REPORTS) \
	  SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	  SYNTH_WIRE_RESERVE_PS=$(SYNTH_WIRE_RESERVE_PS) \
	  SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" RTL_FILES="$(RTL_FILES)" RTL_INCLUDE=$(RTL_INCLUDE) \
	  SYNTH_SDC=$(SYNTH_SDC) TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" SET_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	  $(PIN) $(GATESYN) tools/synth.tcl > $(BUILD_DIR)/synth.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/synth.log; exit 1; }
	mv $@.new $@
	rm -f $(ORFS_RESULTS)/1_synth.*
	cp $@ $(ORFS_RESULTS)/1_2_yosys.v
	cp $(PROJECT_ROOT)/$(SYNTH_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	grep -h 'FLOW-040\|FLOW-042\|PROOF-001' $(BUILD_DIR)/synth.log

# floorplan: outline, pins, scan flops, taps and grid
$(LEVEL)-floorplan: $(BUILD_DIR)/floorplan.def

$(BUILD_DIR)/floorplan.def: $(BUILD_DIR)/netlist.sha1 $(BUILD_DIR)/flow_inputs.sha1
	$(ORFS) clean_floorplan clean_place
	$(ORFS) floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $(BUILD_DIR)/floorplan.odb
	cd $(PROJECT_ROOT) && ODB=$(BUILD_DIR)/floorplan.odb DEF=$@ $(RUN_LAYPNR) flow/common/write_def.tcl > $(BUILD_DIR)/write_def.log 2>&1

# placement, scan stitching, repair, then reports and views at the slow corner
$(LEVEL)-place: $(BUILD_DIR)/place.def $(LEVEL)-views

$(BUILD_DIR)/place.def: $(BUILD_DIR)/floorplan.def $(BUILD_DIR)/flow_inputs.sha1
	$(ORFS) clean_place
	$(ORFS) $(PLACE_VARS) place place_repair_timing
	cp $(ORFS_RESULTS)/3_6_place_repair_timing.odb $(BUILD_DIR)/place.odb
	cd $(PROJECT_ROOT) && ODB=$(BUILD_DIR)/place.odb DEF=$@ $(RUN_LAYPNR) flow/common/write_def.tcl > $(BUILD_DIR)/write_def.log 2>&1
	mkdir -p $(REPORTS)
	cd $(PROJECT_ROOT) && LIBS="$(SLOW_LIBS)" SDC=$(FUNC_SDC) ODB=$(BUILD_DIR)/place.odb DONT_USE="$(DONT_USE)" \
	  $(RUN_LAYPNR) flow/common/report_placed.tcl > $(REPORTS)/place_ss.txt 2>&1
	grep -A12 '^summary' $(REPORTS)/place_ss.txt

# Each corner's view is written in a session of its own, from constraints without driving cells.
# Once the routed layout exists the views come from it, with its extracted wires.
VIEW_STAGE = $(if $(wildcard $(BUILD_DIR)/final.def),final,place)
VIEW_ENV = $(if $(filter final,$(VIEW_STAGE)),SPEF=$(BUILD_DIR)/final.spef)
VIEW_SCRIPT = $(if $(filter final,$(VIEW_STAGE)),flow/$(DESIGN)/views_routed.tcl,flow/common/views.tcl)

$(LEVEL)-views: $(VIEWS)/views.done

$(VIEWS)/views.done: $(BUILD_DIR)/$(VIEW_STAGE).def $(PROJECT_ROOT)/$(VIEW_SCRIPT) $(PROJECT_ROOT)/$(VIEW_SDC)
	mkdir -p $(VIEWS)
	cd $(PROJECT_ROOT) && LIBS="$(SLOW_LIBS)" SDC=$(VIEW_SDC) ODB=$(BUILD_DIR)/$(VIEW_STAGE).odb $(VIEW_ENV) CORNER_NAME=SS VIEWS=$(VIEWS) \
	  $(RUN_LAYPNR) $(VIEW_SCRIPT) > $(VIEWS)/views_ss.log 2>&1
	cd $(PROJECT_ROOT) && LIBS="$(FAST_LIBS)" SDC=$(VIEW_SDC) ODB=$(BUILD_DIR)/$(VIEW_STAGE).odb $(VIEW_ENV) CORNER_NAME=FF VIEWS=$(VIEWS) \
	  $(RUN_LAYPNR) $(VIEW_SCRIPT) > $(VIEWS)/views_ff.log 2>&1
	cd $(PROJECT_ROOT) && LIBS="$(TYPICAL_LIBS)" SDC=$(VIEW_SDC) ODB=$(BUILD_DIR)/$(VIEW_STAGE).odb $(VIEW_ENV) CORNER_NAME=TT VIEWS=$(VIEWS) \
	  $(RUN_LAYPNR) $(VIEW_SCRIPT) > $(VIEWS)/views_tt.log 2>&1
	echo $(VIEW_STAGE) > $(VIEWS)/stage.txt
	ls -l $(VIEWS)
	touch $@

# Timing behind the tree, one session for each corner and mode: setup at the slow corner,
# hold at the fast one, both printed by each.
REPORT_MODES ?= func shift

define clocked_reports
	mkdir -p $(REPORTS)
	$(foreach mode,$(3),cd $(PROJECT_ROOT) && LIBS="$(SLOW_LIBS)" SDC=constraints/$(DESIGN).$(mode).sdc DONT_USE="$(DONT_USE)" $(2) \
	  $(RUN_LAYPNR) tools/report_clocked.tcl > $(REPORTS)/$(1)_ss_$(mode).txt 2>&1
	cd $(PROJECT_ROOT) && LIBS="$(FAST_LIBS)" SDC=constraints/$(DESIGN).$(mode).sdc DONT_USE="$(DONT_USE)" $(2) \
	  $(RUN_LAYPNR) tools/report_clocked.tcl > $(REPORTS)/$(1)_ff_$(mode).txt 2>&1
	)
	grep -H -A20 '^summary' $(REPORTS)/$(1)_*.txt
endef

# Clock tree through the clock gates, then setup and hold repair behind it. The stock tree
# step reads 3_place.odb, which this flow leaves ahead of the post-placement repair, so the
# repaired placement takes its place.
$(LEVEL)-cts: $(BUILD_DIR)/cts.def $(REPORTS)/cts.done

$(BUILD_DIR)/cts.def: $(BUILD_DIR)/place.def $(BUILD_DIR)/flow_inputs.sha1
	$(ORFS) clean_cts clean_route clean_finish
	cp $(ORFS_RESULTS)/3_6_place_repair_timing.odb $(ORFS_RESULTS)/3_place.odb
	$(ORFS) $(BACKEND_VARS) cts
	cp $(ORFS_RESULTS)/4_cts.odb $(BUILD_DIR)/cts.odb
	cd $(PROJECT_ROOT) && ODB=$(BUILD_DIR)/cts.odb DEF=$@ $(RUN_LAYPNR) flow/common/write_def.tcl > $(BUILD_DIR)/write_def.log 2>&1

$(REPORTS)/cts.done: $(BUILD_DIR)/cts.def $(PROJECT_ROOT)/tools/report_clocked.tcl
	$(call clocked_reports,cts,ODB=$(BUILD_DIR)/cts.odb,$(REPORT_MODES))
	touch $@

# Global route with repair and antenna repair, detailed route, then fillers. Each stage
# leaves its database and DEF.
$(LEVEL)-route: $(BUILD_DIR)/fill.def

$(BUILD_DIR)/fill.def: $(BUILD_DIR)/cts.def
	$(ORFS) clean_route clean_finish
	$(ORFS) $(BACKEND_VARS) grt
	cp $(ORFS_RESULTS)/5_1_grt.odb $(BUILD_DIR)/grt.odb
	cd $(PROJECT_ROOT) && ODB=$(BUILD_DIR)/grt.odb DEF=$(BUILD_DIR)/grt.def $(RUN_LAYPNR) flow/common/write_def.tcl > $(BUILD_DIR)/write_def.log 2>&1
	$(ORFS) $(BACKEND_VARS) 5_2_route
	cp $(ORFS_RESULTS)/5_2_route.odb $(BUILD_DIR)/route.odb
	cd $(PROJECT_ROOT) && ODB=$(BUILD_DIR)/route.odb DEF=$(BUILD_DIR)/route.def $(RUN_LAYPNR) flow/common/write_def.tcl > $(BUILD_DIR)/write_def.log 2>&1
	$(ORFS) $(BACKEND_VARS) route
	cp $(ORFS_RESULTS)/5_route.odb $(BUILD_DIR)/fill.odb
	cd $(PROJECT_ROOT) && ODB=$(BUILD_DIR)/fill.odb DEF=$@ $(RUN_LAYPNR) flow/common/write_def.tcl > $(BUILD_DIR)/write_def.log 2>&1
	grep -h 'overflow\|violation' $(ORFS_WORK)/logs/asap7/$(DESIGN)/base/5_1_grt.log | tail -4

# ECO on the routed database, where a design has a script for it: laypnr runs the script
# on the routed database with its fillers, with both corners' libraries, and the final
# stage starts from its result. It redoes when the routed database or the content of
# its script and settings change.
ECO_SCRIPT ?=
ECO_SETTINGS ?=
ECO_VARS ?=
ECO_DIR = $(BUILD_DIR)/eco
FILL_CELLS = $(foreach vt,$(VT_LIST),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,\
  $(cell)_ASAP7_75t_$(call vt_tag,$(vt))))
ORFS_REPORTS = $(ORFS_WORK)/reports/asap7/$(DESIGN)/base
ROUTED = $(if $(ECO_SCRIPT),eco,fill)
ROUTED_DRC = $(if $(ECO_SCRIPT),$(ECO_DIR)/eco_drc.rpt,$(ORFS_REPORTS)/5_route_drc.rpt)

$(BUILD_DIR)/eco_inputs.sha1: FORCE
	$(call content_stamp,$(ECO_SCRIPT) $(ECO_SETTINGS))

$(BUILD_DIR)/eco.def: $(BUILD_DIR)/fill.def $(BUILD_DIR)/eco_inputs.sha1
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	cd $(PROJECT_ROOT) && SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" SDC=$(SYNTH_SDC) \
	  ODB_IN=$(BUILD_DIR)/fill.odb ODB_OUT=$(BUILD_DIR)/eco.odb REPORT=$(ECO_DIR)/eco.rpt \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ROUTE_LAYERS_TCL=$(PLATFORM_DIR)/fastroute.tcl \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	  DONT_USE_CELLS="$(DONT_USE)" FILL_CELLS="$(FILL_CELLS)" \
	  DETAILED_ROUTE_ARGS="-droute_end_iter 64 -verbose 1" HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)" $(ECO_VARS) \
	  $(RUN_LAYPNR) $(ECO_SCRIPT) > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	cd $(PROJECT_ROOT) && ODB=$(BUILD_DIR)/eco.odb DEF=$@ $(RUN_LAYPNR) flow/common/write_def.tcl > $(BUILD_DIR)/write_def.log 2>&1
	cat $(ECO_DIR)/eco.rpt

# Final database with extracted wires, the merged GDS, reports and the routed views

$(LEVEL)-final: $(BUILD_DIR)/final.def $(REPORTS)/final.done
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(LEVEL)-views

# Settings of the final stage alone, which change no layout
FINAL_VARS ?=
FINAL_FILES ?=

$(BUILD_DIR)/final.def: $(BUILD_DIR)/$(ROUTED).def $(FINAL_FILES)
	$(ORFS) clean_finish
	$(if $(ECO_SCRIPT),cp $(BUILD_DIR)/eco.odb $(ORFS_RESULTS)/5_route.odb)
	$(ORFS) $(BACKEND_VARS) $(FINAL_VARS) finish
	cp $(ORFS_RESULTS)/6_final.odb $(BUILD_DIR)/final.odb
	cp $(ORFS_RESULTS)/6_final.spef $(BUILD_DIR)/final.spef
	cp $(ORFS_RESULTS)/6_final.v $(BUILD_DIR)/final.v
	cp $(ORFS_RESULTS)/6_final.gds $(BUILD_DIR)/final.gds
	cp $(ORFS_RESULTS)/6_final.def $@

$(REPORTS)/final.done: $(BUILD_DIR)/final.def $(PROJECT_ROOT)/tools/report_clocked.tcl
	$(call clocked_reports,final,ODB=$(BUILD_DIR)/final.odb SPEF=$(BUILD_DIR)/final.spef DRC_REPORT=$(ROUTED_DRC),$(REPORT_MODES))
	touch $@

$(LEVEL)-clean:
	rm -rf $(ORFS_WORK) $(REPORTS) $(VIEWS) $(BUILD_DIR)/*.def $(BUILD_DIR)/*.odb $(NETLIST) \
	  $(BUILD_DIR)/final.*
