# Final report of the top

# The platform gives M8 and M9 no resistance, which stops the grid analysis of the final
# report. They get the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
