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

# Setup is repaired at the slow corner and hold at the fast one.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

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

# clock tree
# The repair behind the tree reads the SDC again by a name of its own, because the stock
# step has dropped SDC_FILE by then.
export TILE_SDC = $(abspath $(dir $(DESIGN_CONFIG))../../constraints/sch_tile.flow.sdc)
# The clock gates are gathered at the core's centre before the tree is built, so the part
# of the tree that runs in every cycle of an awake tile is short, and buffers at the root
# then hold the mean insertion at 304 ps (SS, no derates) at the tree stage. Routing
# brings it to about 299 ps, the arrival of release 1.3's tile that the top's tree and
# repair are tuned to. Tiles 10 ps earlier or later than that missed the top's setup by
# 19 to 55 ps (runs top-59 to top-63). The request and accept outputs launch 17 ps ahead
# of the mean, which puts them where release 1.3's did (about 278 ps). With the serial
# comparison of tags the tile routes about 4 ps later for the same root delay: at 304 ps
# (mean 300.8 ps, run tile-36b) and 302 ps (297.2 ps, tile-36c) the top's tree put its
# quad registers late and the top's ECO ran out of hold buffers, and at 300 ps (295.8 ps,
# tile-36d) the top closed in the flow (run top-67d).
export TILE_GATE_CLUSTER ?= 1
export TILE_CLOCK_ROOT_PS ?= 300
export TILE_OUTPUT_EARLY_PS ?= 17
export POST_CTS_TCL = $(dir $(DESIGN_CONFIG))cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Flat timing at the top costs hold 4 to 6 ps inside the tile, so hold is repaired to 10 ps.
export HOLD_SLACK_MARGIN = 10

# The stock metric reports are left out. Their paths from test_mode, which gates the clock
# ahead of the ports' reference pin, never end, and the tile's own reports stand in.
export SKIP_REPORT_METRICS = 1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(dir $(DESIGN_CONFIG))global_route.tcl
