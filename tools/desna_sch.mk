# laypnr's own options and hooks for the top's clock tree and routing

# Tree from LVT buffers. The builder balances the top's registers and SRAMs against the
# insertion delay in the tiles' views (max_clock_tree_path), with skew bounded at 40 ps.
BACKEND_VARS = \
  CTS_ARGS="-repair_clock_nets \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 40 -max_slew 50 $(if $(TILE_CLOCK_LATENCY_PS),-latency_as_skew)" \
  PRE_CTS_TCL=$(PROJECT_ROOT)/tools/desna_sch_cts.tcl \
  POST_DETAIL_ROUTE_TCL=$(PROJECT_ROOT)/tools/desna_sch_route.tcl \
  $(PLACE_VARS)

# Wire values and repair pricing of every step from placement on (desna_sch_wires.tcl)
PLACE_VARS = LAYER_PARASITICS_FILE=$(PROJECT_ROOT)/tools/desna_sch_wires.tcl

# Hold repair buffers only the ends that miss its margin. Without the option it also pads
# ends that meet the margin, up to its buffer cap: 1,047 of the 1,114 buffers of run
# top-29's ECO came so, and most of the 2,402 of its tree step.
HOLD_REPAIR_ARGS = -hold_missed_only
