# Gate netlist of a database without its physical-only cells (fill and tap cells)
read_db $::env(DB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
