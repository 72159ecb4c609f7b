# Own checks: shared procedures

source [file dirname [info script]]/../flow/settings.tcl

# Read the open items of this check
# A row of signoff/pending whose key is CHECK.ITEM, without a colon, keeps that item open. ITEM may hold * and ?.
set pending_items {}
set pending_file $root/signoff/pending
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp "^$check_name\\.(\\S+)" $line -> item]} {
      lappend pending_items $item
    }
  }
  close $channel
}

set failures 0
set open_items 0

proc say {text} {
  global check_name
  puts "$check_name: $text"
  flush stdout
}

proc judge {item ok text} {
  global check_name failures open_items pending_items
  if {$ok} {
    puts "$check_name: pass  $item  $text"
    flush stdout
    return
  }
  foreach pattern $pending_items {
    if {[string match $pattern $item]} {
      puts "$check_name: open  $item  $text (listed in signoff/pending)"
      flush stdout
      incr open_items
      return
    }
  }
  puts "$check_name: FAIL  $item  $text"
  flush stdout
  incr failures
}

# Fail at once on a missing input
proc require_file {item path} {
  global check_name
  if {$path eq "" || ![file exists $path]} {
    puts "$check_name: FAIL  $item  missing input '$path'"
    exit 1
  }
}

proc input_path {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}

proc finish {} {
  global check_name failures open_items
  if {$failures} {
    puts "$check_name: $failures failed, $open_items open"
    exit 1
  }
  puts "$check_name: all passed, $open_items open"
  exit 0
}

# Read the layout
proc read_layout {def} {
  global tech_lef cell_lefs macro_lefs
  require_file layout $def
  say "reading $def"
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $def
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    judge layout 0 "no instances read from $def"
    finish
  }
  return $block
}

# Read one corner with its parasitics and one mode's constraints
# The constraints are read as after the tree, so clocks are propagated.
proc read_corner {corner sdc spef} {
  global root
  require_file constraints $sdc
  require_file parasitics $spef
  say "reading the $corner libraries, [file tail $sdc] and [file tail $spef]"
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $spef
  report_parasitic_annotation
}

# Annotate one net from a dump of the own power checks
# Each net's transition density (per second) and duty go to every pin on it, the macros' included.
proc net_activity {name density duty} {
  global annotated missing
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    incr missing
    return
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    sta::set_power_pin_activity $pin $density $duty
  }
  incr annotated
}

# Sort instances into logic cells, physical-only cells and macros
# Taps, fill and decap carry no logic, so the area shares count logic cells alone.
proc logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
    return 0
  }
  set name [$master getName]
  return [expr {![string match TAPCELL* $name] && ![string match FILLER* $name] && ![string match DECAP* $name]}]
}

proc inst_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
