# Synthesis with gatesyn and layout with ORFS on laypnr, for either level

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

LEVEL ?= tile
DESIGN ?= sch_tile
RTL_FILES ?= $(PROJECT_ROOT)/rtl/common/sch_pkg.sv \
  $(filter-out %/sch_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv))
RTL_INCLUDE ?= $(PROJECT_ROOT)/rtl/common
SYNTH_SDC ?= constraints/$(DESIGN).flow.sdc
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

# ORFS takes the netlist as it stands and is kept from synthesizing again.
ORFS_WORK = $(BUILD_DIR)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/$(DESIGN)/base
ORFS = cd $(PROJECT_ROOT) && $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base \
  OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(NETLIST) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(DONT_USE)" \
  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# Hooks, shared scripts and constraints: a change to any of them lays the design out again.
FLOW_FILES = $(filter-out %/targets.tcl,$(wildcard $(PROJECT_ROOT)/flow/$(DESIGN)/*.tcl $(PROJECT_ROOT)/flow/$(DESIGN)/config.mk \
  $(PROJECT_ROOT)/flow/common/*.tcl $(PROJECT_ROOT)/constraints/$(DESIGN).*))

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
	$(call content_stamp,$(RTL_FILES) $(PROJECT_ROOT)/$(SYNTH_SDC) $(PROJECT_ROOT)/tools/synth.tcl)

$(BUILD_DIR)/flow_inputs.sha1: FORCE
	$(call content_stamp,$(FLOW_FILES) $(MACRO_LEFS) $(SLOW_MACRO_LIBS))

$(BUILD_DIR)/netlist.sha1: $(NETLIST) FORCE
	$(call content_stamp,$(NETLIST))

LAYOUT_ENV = DESIGN=$(DESIGN) TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" \
  SET_RC_TCL=$(PLATFORM_DIR)/setRC.tcl
RUN_LAYPNR = $(LAYOUT_ENV) $(PIN) $(LAYPNR) -threads $(THREADS) -exit

.PHONY: $(LEVEL)-synth $(LEVEL)-floorplan $(LEVEL)-place $(LEVEL)-views $(LEVEL)-clean

# synthesis
$(LEVEL)-synth: $(NETLIST)

$(NETLIST): $(BUILD_DIR)/synth_inputs.sha1
	mkdir -p $(BUILD_DIR) $(REPORTS) $(ORFS_RESULTS)
	sha1sum $(RTL_FILES) > $(BUILD_DIR)/rtl.sha1
	cd $(PROJECT_ROOT) && DESIGN=$(DESIGN) SYNTH_NETLIST=$@.new SYNTH_REPORTS=$(REPORTS) \
	  SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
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
	$(ORFS) place place_repair_timing
	cp $(ORFS_RESULTS)/3_6_place_repair_timing.odb $(BUILD_DIR)/place.odb
	cd $(PROJECT_ROOT) && ODB=$(BUILD_DIR)/place.odb DEF=$@ $(RUN_LAYPNR) flow/common/write_def.tcl > $(BUILD_DIR)/write_def.log 2>&1
	mkdir -p $(REPORTS)
	cd $(PROJECT_ROOT) && LIBS="$(SLOW_LIBS)" SDC=$(FUNC_SDC) ODB=$(BUILD_DIR)/place.odb DONT_USE="$(DONT_USE)" \
	  $(RUN_LAYPNR) flow/common/report_placed.tcl > $(REPORTS)/place_ss.txt 2>&1
	grep -A12 '^summary' $(REPORTS)/place_ss.txt

# Each corner's view is written in a session of its own, from constraints without driving cells.
$(LEVEL)-views: $(VIEWS)/views.done

$(VIEWS)/views.done: $(BUILD_DIR)/place.def
	mkdir -p $(VIEWS)
	cd $(PROJECT_ROOT) && LIBS="$(SLOW_LIBS)" SDC=$(VIEW_SDC) ODB=$(BUILD_DIR)/place.odb CORNER_NAME=SS VIEWS=$(VIEWS) \
	  $(RUN_LAYPNR) flow/common/views.tcl > $(VIEWS)/views_ss.log 2>&1
	cd $(PROJECT_ROOT) && LIBS="$(FAST_LIBS)" SDC=$(VIEW_SDC) ODB=$(BUILD_DIR)/place.odb CORNER_NAME=FF VIEWS=$(VIEWS) \
	  $(RUN_LAYPNR) flow/common/views.tcl > $(VIEWS)/views_ff.log 2>&1
	cd $(PROJECT_ROOT) && LIBS="$(TYPICAL_LIBS)" SDC=$(VIEW_SDC) ODB=$(BUILD_DIR)/place.odb CORNER_NAME=TT VIEWS=$(VIEWS) \
	  $(RUN_LAYPNR) flow/common/views.tcl > $(VIEWS)/views_tt.log 2>&1
	ls -l $(VIEWS)
	touch $@

$(LEVEL)-clean:
	rm -rf $(ORFS_WORK) $(REPORTS) $(VIEWS) $(BUILD_DIR)/*.def $(BUILD_DIR)/*.odb $(NETLIST)
