# Equivalence job file

package require json

# Read the arguments
lassign $argv job_file reference netlist stages_dir
set root [file normalize [file dirname [info script]]/..]

# Read libraries, clocks and the top
source $root/flow/settings.tcl
set channel [open $root/design.json]
set design [json::json2dict [read $channel]]
close $channel
set clocks [lmap clock [dict get $design clocks] {dict get $clock port}]

proc quoted_list {items} {
  return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

# Write the job
# The reference holds x where cap_delay reads past the end of its 20-entry tables, so an x there may take any
# value. Several clocks need control_rule off, and the scan pins are held at their mission values.
set channel [open $job_file w]
puts $channel "input_paths:"
puts $channel "  - [quoted_list [list $reference $reference.boxes]]"
puts $channel "  - [quoted_list [list $netlist $reference.boxes]]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: [quoted_list [corner_libs SS]]"
puts $channel "mode: replace"
puts $channel "golden_x: dont_care"
puts $channel "coarse_cells: true"
puts $channel "clock: [quoted_list $clocks]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0, scan_mode: 0}"
puts $channel "hints: [quoted_list [list $stages_dir]]"
puts $channel "threads: 8"
puts $channel "budget_wall_s: 600"
puts $channel "report_json: report.json"
puts $channel "log_file: eqcheck.log"
close $channel
puts "equiv_job: wrote $job_file for $netlist against $reference"
