# Power grid of cpr_subc

source $::env(FLOW_DIR)/scripts/common/load.tcl
source $::env(FLOW_DIR)/scripts/common/checks.tcl

read_db [stage_path 2_floorplan.odb]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid
# Rails follow the rows on M1 and M2. Straps run on M5 (vertical) and M6
# (horizontal) at the kit's widths and a 5.4 um pitch; the M6 straps are the
# block's supply pins, which the top meets from M7. The grid stops at M6, so
# none of the kit's via spacing traps above M6 applies here; the top gives its
# M6 to M7 connection the cut pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# Check
set problems [check_supplies]
write_report 3_pdn.txt [join [concat [list "Power grid, $::env(DESIGN_TOP)"] \
  [supply_summary] $problems] "\n"]
if {[llength $problems]} {
  error "power grid: [llength $problems] problems"
}

write_db [stage_path 3_pdn.odb]
