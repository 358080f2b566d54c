# Falakro-AGG-2K flow settings of the 1.2 GHz grade, read after the derivative's, which they override

# Clock tree. The SRAM clock buffers drive 20 to 30 um of wire from the bank gates to the pins, whose delay shrinks
# less from SS to FF than the cells' do, so with BUFx6f at most a pin could not keep inside its bank's registers at
# both corners. Stronger buffers take wire delay out of the branch, and the kit's other gate sizes fill the steps
# between the plain ones.
set sram_port_gate_masters {ICGx2_ASAP7_75t_R ICGx2p67DC_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R
  ICGx4DC_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx5p33DC_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}
set sram_clock_buffer_masters {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
  BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
