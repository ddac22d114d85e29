# Power grid of cpr_top

source $::env(FLOW_DIR)/scripts/top/top_common.tcl

read_db [stage_path 2_floorplan.odb]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 and straps on M5 and M6 as in the partition; M7 straps
# (vertical) cross the partitions' M6 supply pins and are the only M7 power;
# M8 and M9 carry the mesh, M9 the supply pins. The notch's obstructions cut
# every strap short of it.
# Via arrays between M6 and M7 keep a 78 nm cut pitch and between M8 and M9
# 114 nm: pdngen's default arrays break the deck's cut spacing there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 pins meet the M7 straps
define_pdn_grid -name partition -voltage_domains CORE -macro -cells cpr_subc \
  -orient {R0 MX MY} -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their M4 pins meet the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M8 and M9 have no resistance in the platform's RC; the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Check
set problems [check_supplies]
write_report 3_pdn.txt [join [concat [list "Power grid, $::env(DESIGN_TOP)"] \
  [supply_summary] $problems] "\n"]
if {[llength $problems]} {
  error "power grid: [llength $problems] problems"
}

write_db [stage_path 3_pdn.odb]
