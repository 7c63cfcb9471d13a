# Puts a large buffer named as a hold buffer in front of the data input of 3,500 scan flops, in a copy of a database
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm D]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  $pin disconnect
  set buffer [odb::dbInst_create $block $master "hold_padding_$count"]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set padded [odb::dbNet_create $block "hold_padding_net_$count"]
  [$buffer findITerm Y] connect $padded
  $pin connect $padded
  if {[incr count] == 3500} break
}
puts "padded $count data inputs"
write_db $::env(BAD_DB)
