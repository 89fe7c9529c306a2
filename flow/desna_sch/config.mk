export DESIGN_NAME = desna_sch
export PLATFORM = asap7

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)

# Tile views
TILE_VIEWS ?= $(PROJECT_ROOT)/build/sch_tile/views
TILE_LEF ?= $(TILE_VIEWS)/sch_tile.lef
TILE_LIB_SLOW ?= $(TILE_VIEWS)/sch_tile_SS.lib
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Synthesis
export SDC_FILE = $(PROJECT_ROOT)/constraints/desna_sch.flow.sdc
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export ADDITIONAL_LEFS = $(TILE_LEF) $(SRAM_LEF)
export ADDITIONAL_LIBS = $(TILE_LIB_SLOW) $(SRAM_LIB)

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/dont_use.tcl
OUTLINE := $(shell tclsh $(TOP_FLOW)/plan.tcl $(TILE_LEF))
export DIE_AREA = $(wordlist 1,4,$(OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(OUTLINE))
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/bands.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
export PLACE_DENSITY = 0.52
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW)/dont_use.tcl
