# Port drivers, clocks included
# Kept apart from the other margins because a block's timing view must be
# written without them, or the driver's delay is counted into every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
