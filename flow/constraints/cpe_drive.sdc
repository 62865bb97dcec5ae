# cpe input drivers

# Input drivers
# Kept apart from the mode files, because the Liberty views must be written
# without a driver on the clock ports.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
