# Parasitics of the final layout

set check_name parasitics
source [file dirname [info script]]/check_lib.tcl

set block [read_layout [input_path DEF $build_dir/final.def]]
set spef [input_path SPEF $root/build/checks/dpd.spef]

# Refuse a layout without wires
# Extraction of an unrouted layout gives pin loads alone, which would pass every timing figure.
if {![$block designIsRouted 0]} {
  say "FAIL the layout is not routed"
  exit 1
}

# Extract with the platform's rules and write the SPEF
# One set of rules serves every corner, since the kit has one.
say "extracting with [file tail $rc_rules]"
extract_parasitics -ext_model_file $rc_rules
file mkdir [file dirname $spef]
write_spef $spef
say "wrote $spef"
