# REVISION trial: bit 2 moves from its TIELO to its TIEHI, so that the register reads 0x0107 in place of 0x0103.
# The change reconnects the bit's read-data gate and takes no spare cell.
set bit 2
set low [eco_pin "u_regs.u_revision.g_bit\[$bit\].u_low" L]
set high [eco_pin "u_regs.u_revision.g_bit\[$bit\].u_high" H]
set from [$low getNet]
if {$from eq "NULL" || [llength [eco_loads $from]] == 0} {
  error "REVISION bit $bit is not on its TIELO"
}
set to [eco_output_net $high]
foreach load [eco_loads $from] {
  eco_connect $load $to
}
