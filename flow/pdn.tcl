# Power grid

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_db $build_dir/scan.odb

# Give M8 and M9 a resistance
# The technology LEF leaves both without one, which stops the drop analysis, so they take the extraction
# rules' values. Give the units first, because no Liberty is read here and the default is per metre.
set_cmd_units -resistance kOhm -distance um
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset 4.0

# Join the layers
# Space the V6, V7 and V8 cuts wider than the via generator would, because its own pitch breaks the cut
# spacing rules of those layers.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# The macros' supply pins run along M4, which the core's M5 straps cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check and save
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build_dir/pdn.odb
