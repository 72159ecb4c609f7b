# Scan flop swap

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: the port scan_en drives no net"
}

# Swap plain flops for scan twins
# Each twin keeps the flop's name and nets. Its scan input loops back from its own output until the chains are
# stitched after global placement, so that no pin floats and the loop is harmless while scan_en is low.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> plain vt]} {
    if {[string match DFF* $master_name]} {
      dict incr kept $master_name
    }
    continue
  }
  if {![dict exists $scan_twins $plain]} {
    error "scan_swap: $master_name has no scan twin"
  }
  set twin [$db findMaster [dict get $scan_twins $plain]_ASAP7_75t_$vt]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Report and save
puts "scan_swap: $swapped flops swapped for scan twins"
dict for {master count} $kept {
  puts "scan_swap: $count $master kept"
}
write_db $build_dir/scan.odb
