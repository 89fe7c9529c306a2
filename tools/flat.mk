# Flat timing of the top with the eight tiles' own netlists and parasitics
#
#   make -f tools/flat.mk flat-timing

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLAT_DIR = $(PROJECT_ROOT)/build/flat

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_LIBS_SS = $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIB = $(LIB_DIR)/fakeram7_256x32.lib
TILE_VIEWS = $(PROJECT_ROOT)/build/sch_tile/views

THREADS ?= 4
CPUS ?= 8-11
LAYPNR ?= $(shell command -v laypnr)

.PHONY: flat-timing

flat-timing: $(FLAT_DIR)/flat_ss.txt

# The routed tile brings its own netlist and extracted parasitics; a placed one is
# exported with parasitics estimated from its placement.
TILE_ROUTED = $(wildcard $(PROJECT_ROOT)/build/sch_tile/final.v)

ifneq ($(TILE_ROUTED),)
$(FLAT_DIR)/sch_tile.v: $(PROJECT_ROOT)/build/sch_tile/final.v $(PROJECT_ROOT)/build/sch_tile/final.spef
	mkdir -p $(FLAT_DIR)
	cp $(PROJECT_ROOT)/build/sch_tile/final.spef $(FLAT_DIR)/sch_tile.spef
	cp $< $@
else
$(FLAT_DIR)/sch_tile.v: $(PROJECT_ROOT)/build/sch_tile/place.odb $(PROJECT_ROOT)/flow/common/export_placed.tcl
	mkdir -p $(FLAT_DIR)
	cd $(PROJECT_ROOT) && TECH_LEF=$(TECH_LEF) SC_LEFS="$(CELL_LEFS)" LIBS="$(CELL_LIBS_SS)" \
	  SDC=constraints/sch_tile.func.sdc ODB=$< SET_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	  NETLIST_OUT=$@ SPEF_OUT=$(FLAT_DIR)/sch_tile.spef \
	  taskset -c $(CPUS) $(LAYPNR) -threads $(THREADS) -exit flow/common/export_placed.tcl \
	  > $(FLAT_DIR)/export_tile.log 2>&1 || { tail $(FLAT_DIR)/export_tile.log; exit 1; }
endif

$(FLAT_DIR)/desna_sch.v: $(PROJECT_ROOT)/build/desna_sch/place.odb $(PROJECT_ROOT)/flow/common/export_placed.tcl
	mkdir -p $(FLAT_DIR)
	cd $(PROJECT_ROOT) && TECH_LEF=$(TECH_LEF) SC_LEFS="$(CELL_LEFS) $(TILE_VIEWS)/sch_tile.lef $(SRAM_LEF)" \
	  LIBS="$(CELL_LIBS_SS) $(TILE_VIEWS)/sch_tile_SS.lib $(SRAM_LIB)" \
	  SDC=constraints/desna_sch.func.sdc ODB=$< SET_RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	  NETLIST_OUT=$@ SPEF_OUT=$(FLAT_DIR)/desna_sch.spef \
	  taskset -c $(CPUS) $(LAYPNR) -threads $(THREADS) -exit flow/common/export_placed.tcl \
	  > $(FLAT_DIR)/export_top.log 2>&1 || { tail $(FLAT_DIR)/export_top.log; exit 1; }

$(FLAT_DIR)/flat_ss.txt: $(FLAT_DIR)/sch_tile.v $(FLAT_DIR)/desna_sch.v $(PROJECT_ROOT)/flow/common/flat_timing.tcl
	cd $(PROJECT_ROOT) && LIBS="$(CELL_LIBS_SS) $(SRAM_LIB)" \
	  TILE_NETLIST=$(FLAT_DIR)/sch_tile.v TOP_NETLIST=$(FLAT_DIR)/desna_sch.v \
	  TILE_SPEF=$(FLAT_DIR)/sch_tile.spef TOP_SPEF=$(FLAT_DIR)/desna_sch.spef \
	  SDC=constraints/desna_sch.func.sdc \
	  taskset -c $(CPUS) $(LAYPNR) -threads $(THREADS) -exit flow/common/flat_timing.tcl \
	  > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@
	grep -A4 '^summary' $@
