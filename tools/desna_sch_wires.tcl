# Wire values and repair pricing of the top's layout steps, in place of the platform's
# file (LAYER_PARASITICS_FILE)

# The platform's layer values, then the extraction rules, so that estimates at placement,
# behind the clock tree and on the global routes foretell the extracted wires. With the
# plain values the tree stage's estimate read the tiles' request wires into the quad
# registers at 212 ps where the routed and extracted wires took 379 ps.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow [file join $::env(PLATFORM_DIR) rcx_patterns.rules]

# The top's core has room to spare, and each repair stopped where a step gained less
# period than it cost in area at the default price (RSZ-9933). One percent of period is
# worth ten percent of area here.
set_opt_config -area_per_period 10
