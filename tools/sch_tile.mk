# laypnr's own options and hooks for the tile's clock tree and routing

# Tree from LVT buffers, its skew held to 30 ps so that the registers at the ports stay
# near the mean arrival, and the early launch registers of sch_tile_cts.tcl built as skew.
BACKEND_VARS = \
  CTS_ARGS="-sink_clustering_enable -repair_clock_nets \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 30 -max_slew 50 -latency_as_skew" \
  PRE_CTS_TCL=$(PROJECT_ROOT)/tools/sch_tile_cts.tcl \
  POST_DETAIL_ROUTE_TCL=$(PROJECT_ROOT)/tools/sch_tile_route.tcl
