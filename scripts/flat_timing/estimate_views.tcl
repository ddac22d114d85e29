# Estimated views for flat timing

set_thread_count 2

suppress_message STA 1212

# Stands in for each level's final netlist and SPEF until it is routed, so
# that the flat run can be exercised end to end
read_db $::env(FT_ODB)
foreach lib $::env(FT_LIBS) {
  read_liberty $lib
}

# Taps and fill have no function and no Liberty
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FT_OUT_V)

# Steiner routes at the kit's layer RC, clock wires on M5 as the flow sets
# them
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(FT_OUT_SPEF)
puts "estimate_views: wrote $::env(FT_OUT_V) and $::env(FT_OUT_SPEF)"
