# Clock tree setup of the top, ahead of the stock tree step

# The platform's clock wire value (51 ohm/um) is that of a thin layer. The tree runs on
# M4 to M7, so its estimates take M5's values.
set_wire_rc -clock -layer M5

