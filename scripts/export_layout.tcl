# The DEF and netlist of one database, which the checks of cells, chains and power read
read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)

# Taps, fillers and decaps carry no logic, and the simulation models have none of them
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(LAYOUT_NETLIST)
