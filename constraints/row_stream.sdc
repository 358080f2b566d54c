# Falakro-AGG row stream

# Budget the row stream from the column-scan block
set_input_delay {*}$core_outside -max $row_budget [get_ports {row_valid row_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {row_valid row_data[*]}]
set_output_delay {*}$core_outside -max $row_budget [get_ports row_ready]
set_output_delay {*}$core_outside -min 0 [get_ports row_ready]
