# Wire values and repair pricing of the top's layout steps, in place of the platform's
# file (LAYER_PARASITICS_FILE)

# The platform's layer values, then the extraction rules, so that estimates at placement,
# behind the clock tree and on the global routes foretell the extracted wires. The plain
# values give the tiles' long request wires into the quad registers a little over half
# the delay that extraction gives them once routed.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow [file join $::env(PLATFORM_DIR) rcx_patterns.rules]

# The top's core has room to spare, and at the default price of period each repair stops
# where a step gains less than it costs in area (RSZ-9933). One percent of period is
# worth ten percent of area here.
set_opt_config -area_per_period 10
