# Falakro-AGG flow settings of the 1.2 GHz grade, read after the shared ones, which they override

# Clock tree. The SRAM port gates and clock buffers keep the plain sizes. With the DC gates among them, the clock tree
# stage gave banks 6 and 7 ICGx5p33DC on estimated wires, and no size of that family brought their pins back inside
# the banks' registers on the routed wires (up to 1.1 ps late at SS), while the plain sizes reach every bank.
set sram_port_gate_masters {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set sram_clock_buffer_masters {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
