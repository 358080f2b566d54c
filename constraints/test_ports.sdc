# Falakro-AGG test ports

# Budget the test ports at half of their clock's period. Chains 0 to 14 run on core_clk and chain 15 on apb_clk.
set core_test_inputs [get_ports {scan_en test_mode scan_in[14:0]}]
set core_half [expr {$core_period / 2.0}]
set_input_delay {*}$core_outside -max $core_half $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max $core_half [get_ports {scan_out[14:0]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[14:0]}]

set apb_half [expr {$apb_period / 2.0}]
set_input_delay {*}$apb_outside -max $apb_half [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max $apb_half [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]
