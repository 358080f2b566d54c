# Drain flags and REVISION 0x0104
#
# EMPTY (drain_tdata[10]) is a zero test of the drain output register's count, and CAPPED (drain_tdata[11]) the
# control unit's capped register. Each flag pin keeps the output buffer that drives it, and the buffer's input moves
# from its tie cell to the flag. The tie cell stays in place, unloaded.

# Find the output buffer of a flag pin, still on its tie cell
proc flag_buffer_input {port} {
  set buffer [eco_driver [[[block] findBTerm $port] getNet]]
  set input [[$buffer getInst] findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    error "$port is not driven by a buffer"
  }
  set tie [eco_driver [$input getNet]]
  if {![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
    error "$port is not on a tie cell but on [eco_plain_name [[$input getNet] getName]]"
  }
  puts "$port: buffer [eco_plain_name [[$buffer getInst] getName]], tie cell [eco_plain_name [[$tie getInst] getName]]"
  return $input
}

set empty_input [flag_buffer_input "drain_tdata\[10\]"]
set capped_input [flag_buffer_input "drain_tdata\[11\]"]
lassign [eco_pin_center $empty_input] pin_x pin_y

# EMPTY. The count register gives its bits inverted (QN), so the test is an AND of all sixteen. The bits are taken in
# order of place along the drain band, in four groups of four: groups 0 and 2 through NAND2 pairs and a NOR2, groups
# 1 and 3 through AND2 pairs and an AND2, a NAND2 joining groups 0 and 1 and groups 2 and 3, and a NOR2 the two
# halves. The last stages are taken first, so that they lie nearest the pin buffer.
set bits {}
for {set bit 0} {$bit < 16} {incr bit} {
  set output [eco_register_output "u_drain.out_count_q\[$bit\]"]
  lappend bits [list [lindex [eco_pin_center $output] 0] [$output getNet]]
}
set bits [lmap bit [lsort -real -index 0 $bits] {lindex $bit 1}]

set last [eco_nearest_spare_at NOR2x1_* $pin_x $pin_y]
set joins [list [eco_nearest_spare_at NAND2x1_* $pin_x $pin_y] [eco_nearest_spare_at NAND2x1_* $pin_x $pin_y]]
set group_outputs {}
for {set group 0} {$group < 4} {incr group} {
  set group_gate [eco_nearest_spare_at [expr {$group % 2 ? "AND2x2_*" : "NOR2x1_*"}] $pin_x $pin_y]
  set pairs {}
  foreach {first second} [lrange $bits [expr {4 * $group}] [expr {4 * $group + 3}]] {
    set pair_gate [eco_nearest_spare_at [expr {$group % 2 ? "AND2x2_*" : "NAND2x1_*"}] $pin_x $pin_y]
    lappend pairs [eco_wire $pair_gate [list $first $second]]
  }
  lappend group_outputs [eco_wire $group_gate $pairs]
}
set halves [list [eco_wire [lindex $joins 0] [lrange $group_outputs 0 1]] \
  [eco_wire [lindex $joins 1] [lrange $group_outputs 2 3]]]
eco_connect $empty_input [eco_wire $last $halves]

# CAPPED. The capped register gives its value inverted too, so a spare inverter puts it right. The register lies 80
# to 95 um from the pin, and an x1 register drives that wire too slowly (366 ps of slew at SS against 320 ps), so the
# inverter is taken at the corner of the wire's L, level with the register above the pin. That lands in the crossbar
# band's cluster, whose loss costs the spare reach far less than that of bank 3's cluster, which a midway inverter
# would take.
set capped_output [eco_register_output u_ctrl.capped_q]
lassign [eco_pin_center $capped_output] register_x register_y
lassign [eco_pin_center $capped_input] buffer_x buffer_y
set inverter [eco_nearest_spare_at INVx2_* $buffer_x $register_y]
eco_connect $capped_input [eco_wire $inverter [list [$capped_output getNet]]]

# REVISION 0x0103 to 0x0104: bits 0 and 1 move to their TIELO, bit 2 to its TIEHI
foreach {bit from_side from_pin to_side to_pin} {0 high H low L 1 high H low L 2 low L high H} {
  set from [[eco_pin "u_regs.u_revision.g_bit\[$bit\].u_$from_side" $from_pin] getNet]
  if {$from eq "NULL" || [llength [eco_loads $from]] == 0} {
    error "REVISION bit $bit is not read from its $from_side cell"
  }
  set to [eco_output_net [eco_pin "u_regs.u_revision.g_bit\[$bit\].u_$to_side" $to_pin]]
  foreach load [eco_loads $from] {
    eco_connect $load $to
  }
}
