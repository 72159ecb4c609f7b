# Extraction of a routed layout

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

set layout [expr {[info exists ::env(EXTRACT_LAYOUT)] ? $::env(EXTRACT_LAYOUT) : "final"}]
set out_dir [dict get [list route $route_parasitics_dir final $parasitics_dir] $layout]

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/$layout.def
set block [ord::get_db_block]

# Refuse a layout without wires
# An unrouted layout extracts to pin loads alone, which would pass every timing figure.
if {![$block designIsRouted 0]} {
  error "extract: $layout.def has nets without wires"
}

# Set the via resistances
set tech [ord::get_db_tech]
dict for {layer ohms} $cut_resistances {
  [$tech findLayer $layer] setResistance $ohms
}

# Extract once for every corner
# The kit's rules hold a single model, so every corner gets the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
file mkdir $out_dir
set raw $out_dir/extract.spef.tmp
write_spef $raw

# Write each corner's file without the date
# Clear the date stamp, so that the same layout always gives the same files.
foreach corner $timing_corners {
  set spef $out_dir/$corner.spef
  set input [open $raw rb]
  set output [open $spef.tmp wb]
  while {[gets $input line] >= 0} {
    if {[string match {\*DATE *} $line]} {
      puts $output {*DATE ""}
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  file rename -force $spef.tmp $spef
  puts "extract: wrote $spef"
}
file delete $raw
