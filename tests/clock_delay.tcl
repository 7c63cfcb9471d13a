# Puts eight buffers in front of the clock pin of one core_clk scan flop, in a copy of a clock tree database
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_fft.* [$inst getName]]} {
    set flop $inst
    break
  }
}
set pin [$flop findITerm CLK]
set net [$pin getNet]
$pin disconnect
lassign [$flop getLocation] x y
for {set i 0} {$i < 8} {incr i} {
  set buffer [odb::dbInst_create $block $master "clock_delay_$i"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_delay_net_$i"]
  [$buffer findITerm Y] connect $net
}
$pin connect $net
puts "delayed the clock of [$flop getName]"
write_db $::env(BAD_DB)
