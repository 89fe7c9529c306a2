# laypnr's own options and hooks for the tile's clock tree and routing

# Tree from LVT buffers, and the early launch registers of sch_tile_cts.tcl built as skew.
# With every register two gates deep, the builder holds back 50 ps of its skew bound for
# what routing may add: at a bound of 30 ps it padded every leaf (755 buffers in run
# tile-13), and at 60 ps it builds 277 with a skew of 29.7 ps at the tree stage (run
# tile-19), as much as the tree of release 1.2 had at 30.
BACKEND_VARS = \
  CTS_ARGS="-sink_clustering_enable -repair_clock_nets \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 60 -max_slew 50 -latency_as_skew" \
  PRE_CTS_TCL=$(PROJECT_ROOT)/tools/sch_tile_cts.tcl \
  POST_DETAIL_ROUTE_TCL=$(PROJECT_ROOT)/tools/sch_tile_route.tcl

# Hold repair buffers only the ends that miss its margin. Without the option it also pads
# ends that meet the margin, up to its buffer cap: 1,047 of the 1,114 buffers of run
# top-29's ECO came so, and most of the 2,402 of its tree step.
HOLD_REPAIR_ARGS = -hold_missed_only
