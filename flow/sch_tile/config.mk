export PLATFORM = asap7
export DESIGN_NAME = sch_tile
export DESIGN_NICKNAME = sch_tile

export VERILOG_FILES = $(abspath $(dir $(DESIGN_CONFIG))../../rtl/common/sch_pkg.sv) \
                       $(filter-out %/sch_pkg.sv,$(sort $(wildcard $(abspath $(dir $(DESIGN_CONFIG))../../rtl/common/*.sv)))) \
                       $(sort $(wildcard $(abspath $(dir $(DESIGN_CONFIG))../../rtl/tile/*.sv)))
export SDC_FILE = $(abspath $(dir $(DESIGN_CONFIG))../../constraints/sch_tile.flow.sdc)

# LVT first, so that flops and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT
export CORNER = WC

# floorplan
export PRE_FLOORPLAN_TCL = $(dir $(DESIGN_CONFIG))floorplan.tcl
export FOOTPRINT_TCL = $(dir $(DESIGN_CONFIG))pins.tcl
export POST_FLOORPLAN_TCL = $(dir $(DESIGN_CONFIG))post_floorplan.tcl
export PDN_TCL = $(dir $(DESIGN_CONFIG))pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(dir $(DESIGN_CONFIG))scan_stitch.tcl
export PLACE_DENSITY = 0.64
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# timing repair
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(dir $(DESIGN_CONFIG))repair.tcl
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 10
