# Netlist and estimated parasitics of a database, for the flat timing run
# before routing
#
# Inputs:     FT_ODB (a placed or clock-tree database of either level),
#             FT_LIBS (Liberty of one corner: kit cells, and the macros'
#             views that the level instantiates), PLATFORM_DIR
# Outputs:    FT_OUT_V (netlist, taps and fill left out),
#             FT_OUT_SPEF (placement estimate of every net)
# Checkpoint: none (views only)
#
# Routed data has its own netlist and SPEF from the final stage of each
# level; this stands in for them until then, so that the flat run can be
# exercised end to end. The estimate takes Steiner routes at the kit's
# layer RC, with clock wires on M5 as the flow sets them.

set_thread_count 2

suppress_message STA 1212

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

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(FT_OUT_SPEF)
puts "estimate_views: wrote $::env(FT_OUT_V) and $::env(FT_OUT_SPEF)"
