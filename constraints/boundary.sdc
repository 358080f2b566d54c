# Falakro-AGG port drive and load

# Drive every input, clocks included, from the neighbour's buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Load every output
set_load 4 [all_outputs]
