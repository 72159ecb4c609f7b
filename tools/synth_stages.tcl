# Synthesis with inner stages

# Take the stage folder off the arguments
set stages_dir [lindex $argv 0]
set argv [lrange $argv 1 end]

# Run the flow script with stages written
# The stages do not change the netlist, so the flow script is wrapped here rather than given an option that
# would make its netlist out of date.
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain {*}$args -stages $::stages_dir
}
source [file dirname [info script]]/synth.tcl
