# Scheduling tile, drivers outside the ports

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
