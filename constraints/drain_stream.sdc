# Falakro-AGG drain stream

# Budget the drain stream to the result merger
set_input_delay {*}$core_outside -max $drain_budget [get_ports drain_tready]
set_input_delay {*}$core_outside -min 0 [get_ports drain_tready]
set_output_delay {*}$core_outside -max $drain_budget [get_ports {drain_tvalid drain_tdata[*] drain_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {drain_tvalid drain_tdata[*] drain_tlast}]
