# Logical netlist of a saved stage
# Taps, fill, decap and antenna cells are left out, since they carry no logic and the
# cell libraries have no model of them.
read_db $::env(DATABASE)

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
