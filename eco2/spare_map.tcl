# Spare cells of the clip-direction change

# Each entry names a spare cell and the nets of its pins. An "old:" net is a net of the routed database of
# release 1.2, and a "new:" net is created by the change. A pin that no entry names stays on its group's tie.
set spare_map {}

# Nets of the routed database
# Each lane's out_clipped and out_code[13] flops give the inverted flag and top bit (clipped_n, top_n). Where
# the netlist already inverts them near a spare group, the true values are taken from there.
set lane_clipped_n {u_lane[%d].u_lane/_0742_}
set lane_top_n {u_lane[%d].u_lane/_0207_}
set lane_1_clipped _02916_
set lane_1_clipped_n net3642
set lane_1_top _02913_
set lane_0_clipped _02642_
set lane_0_top net3743
set lane_0_top_n net3744
set lane_3_clipped _03080_
set lane_3_top _03077_
set reset_n_east net2761
set reset_east net814
set reset_n_west {u_lane[3].u_lane/_3738_}
set reset_west net817
set wait_top_n _02372_
set wait_low_zero _12177_
set events_write _06152_
set events_read_n _06175_
set reset_hclk_n net822
set drst_seen_n _02412_
set write_data_high net2942
set write_data_low net2943
set read_data_high _06239_
set read_data_low _06248_

# Lanes in lane groups
# A lane group takes the lane whose output flops are nearest. It forms clipped and top from the inverted
# outputs, a clip to 16383 (clipped & top) for the high direction and a clip to 0 (clipped & ~top) for the
# low one. Lane 7 passes its terms to lane 5 in the next group.
foreach {group lane high_in low_in} {lane2 2 {} {} lane6 6 {} {} lane5 7 {} {} lane4 5 eco2_high_lane7 eco2_low_lane7} {
  set clipped_n old:[format $lane_clipped_n $lane]
  set top_n old:[format $lane_top_n $lane]
  set high_out [expr {$lane == 5 ? "eco2_high_east" : "eco2_high_lane$lane"}]
  set low_out [expr {$lane == 5 ? "eco2_low_east" : "eco2_low_lane$lane"}]
  lappend spare_map \
    spare_${group}_INVx2_1 [list A $clipped_n Y new:eco2_lane${lane}_clipped] \
    spare_${group}_INVx2_2 [list A $top_n Y new:eco2_lane${lane}_top] \
    spare_${group}_AO21x1_1 [concat [list A1 new:eco2_lane${lane}_clipped A2 new:eco2_lane${lane}_top] \
      [expr {$high_in eq "" ? {} : [list B new:$high_in]}] [list Y new:$high_out]] \
    spare_${group}_AO21x1_2 [concat [list A1 new:eco2_lane${lane}_clipped A2 $top_n] \
      [expr {$low_in eq "" ? {} : [list B new:$low_in]}] [list Y new:$low_out]]
}

# Lanes 1, 0 and 3
# Lane 1's inverters lie beside the west AHB group, so its terms are formed there from those nets and go
# straight to each direction's OR, because lane 1 has the longest path. The high pending flag joins its high
# term. Lane 0's top bit passes the centre groups on two repeaters, whose nets are taken because the lane's
# own inverter comes one stage later. Its high term joins lane 3's in the east group, and its low term joins
# lane 2's and the low pending flag in the west one. Lane 3's inverters lie beside the east centre group;
# its low term and lane 4's are formed in the west one, beside the low OR.
lappend spare_map \
  spare_ahb_west_AO21x1_2 [list A1 old:$lane_1_clipped A2 old:$lane_1_top B new:eco2_high_pending \
    Y new:eco2_high_lane1] \
  spare_ahb_west_NOR2x1_1 [list A old:$lane_1_clipped_n B old:$lane_1_top Y new:eco2_low_lane1] \
  spare_centre_west_INVx1_6 [list A old:[format $lane_clipped_n 0] Y new:eco2_lane0_clipped] \
  spare_centre_west_AO221x1_1 [list A1 new:eco2_lane0_clipped A2 old:$lane_0_top_n B1 new:eco2_low_pending \
    B2 new:eco2_low_pending C new:eco2_low_lane2 Y new:eco2_low_west] \
  spare_centre_east_AO332x1_1 [list A1 old:$lane_3_clipped A2 old:$lane_3_top A3 old:$lane_3_top \
    B1 old:$lane_0_clipped B2 old:$lane_0_top B3 old:$lane_0_top C1 new:eco2_high_lane4 C2 new:eco2_high_lane4 \
    Y new:eco2_high_north] \
  spare_centre_west_AO32x1_1 [list A1 old:$lane_3_clipped A2 old:[format $lane_top_n 3] \
    A3 old:[format $lane_top_n 3] B1 new:eco2_low_lane4 B2 new:eco2_low_lane4 Y new:eco2_low_north]

# Lane 4
# Its flops lie north of the centre column, beside the east AHB group.
set clipped_n_4 old:[format $lane_clipped_n 4]
set top_n_4 old:[format $lane_top_n 4]
lappend spare_map \
  spare_ahb_east_INVx1_4 [list A $clipped_n_4 Y new:eco2_lane4_clipped] \
  spare_ahb_east_NOR2x1_1 [list A $clipped_n_4 B $top_n_4 Y new:eco2_high_lane4] \
  spare_ahb_east_AO21x1_2 [list A1 new:eco2_lane4_clipped A2 $top_n_4 Y new:eco2_low_lane4]

# End of the pacing wait
# The wait counter is zero when its low three bits are (a net of the routed database) and its top bit is.
# A toggle may flip only then and out of reset, so the reset is folded in here, off the late path.
lappend spare_map \
  spare_centre_east_AND3x1_2 [list A old:$reset_n_east B old:$wait_top_n C old:$wait_low_zero Y new:eco2_flip_allowed] \
  spare_centre_east_INVx1_2 [list A new:eco2_flip_allowed Y new:eco2_flip_held]

# Pending flag and toggle of each direction
# The high direction uses the east centre group and the low direction the west one. A flop keeps the true
# value and gives its inverse. The toggle's next value is (reset_n & toggle) ^ (seen & flip_allowed), formed
# by one XNOR from the inverse of the first term, so that the late seen passes two gates.
foreach {direction group reset_n reset} [list high centre_east $reset_n_east $reset_east \
    low centre_west $reset_n_west $reset_west] {
  lappend spare_map \
    spare_${group}_SDFHx1_1 [list D new:eco2_${direction}_pending_next QN new:eco2_${direction}_pending_n] \
    spare_${group}_SDFHx1_2 [list D new:eco2_${direction}_toggle_next QN new:eco2_${direction}_toggle_n] \
    spare_${group}_INVx1_1 [list A new:eco2_${direction}_pending_n Y new:eco2_${direction}_pending] \
    spare_${group}_OR5x1_1 [list A new:eco2_${direction}_[expr {$direction eq "high" ? "lane2" : "west"}] \
      B new:eco2_${direction}_lane1 C new:eco2_${direction}_lane6 D new:eco2_${direction}_east \
      E new:eco2_${direction}_north Y new:eco2_${direction}_seen] \
    spare_${group}_AND3x1_1 [list A old:$reset_n B new:eco2_${direction}_seen C new:eco2_flip_held \
      Y new:eco2_${direction}_pending_next] \
    spare_${group}_AO21x1_1 [list A1 new:eco2_${direction}_seen A2 new:eco2_flip_allowed Y new:eco2_${direction}_flip] \
    spare_${group}_OR2x2_1 [list A old:$reset B new:eco2_${direction}_toggle_n Y new:eco2_${direction}_toggle_kept_n] \
    spare_${group}_XNOR2x2_1 [list A new:eco2_${direction}_toggle_kept_n B new:eco2_${direction}_flip \
      Y new:eco2_${direction}_toggle_next]
}

# Synchronizer of each toggle
foreach {direction group first} {high centre_east 3 low centre_west 2} {
  lappend spare_map \
    spare_${group}_INVx1_$first [list A new:eco2_${direction}_toggle_n Y new:eco2_${direction}_meta_d] \
    spare_${group}_SDFHx1_3 [list D new:eco2_${direction}_meta_d QN new:eco2_${direction}_meta_n] \
    spare_${group}_INVx1_[expr {$first + 1}] [list A new:eco2_${direction}_meta_n Y new:eco2_${direction}_seen_d] \
    spare_${group}_SDFHx1_4 [list D new:eco2_${direction}_seen_d QN new:eco2_${direction}_seen_n] \
    spare_${group}_INVx1_[expr {$first + 2}] [list A new:eco2_${direction}_seen_n Y new:eco2_${direction}_trail0_d]
}

# Trail and event bit of each direction
# EVENTS bit 4 uses the east AHB group and bit 5 the west one. The event bit's next value is
# (trail0 & ~trail1 & ~drst_seen) | (~trail0 & trail1 & ~drst_seen) | (bit & ~(write & wdata)).
foreach {direction group write_data} [list high ahb_east $write_data_high low ahb_west $write_data_low] {
  lappend spare_map \
    spare_${group}_SDFHx1_1 [list D new:eco2_${direction}_trail0_d QN new:eco2_${direction}_trail0_n] \
    spare_${group}_INVx1_1 [list A new:eco2_${direction}_trail0_n Y new:eco2_${direction}_trail0] \
    spare_${group}_SDFHx1_2 [list D new:eco2_${direction}_trail0 QN new:eco2_${direction}_trail1_n] \
    spare_${group}_INVx1_2 [list A new:eco2_${direction}_trail1_n Y new:eco2_${direction}_trail1] \
    spare_${group}_SDFHx1_3 [list D new:eco2_${direction}_event_d QN new:eco2_${direction}_event_n] \
    spare_${group}_INVx1_3 [list A new:eco2_${direction}_event_n Y new:eco2_${direction}_event] \
    spare_${group}_NAND2x1_1 [list A old:$events_write B old:$write_data Y new:eco2_${direction}_kept] \
    spare_${group}_AO332x1_1 [list A1 new:eco2_${direction}_trail0 A2 new:eco2_${direction}_trail1_n \
      A3 old:$drst_seen_n B1 new:eco2_${direction}_trail0_n B2 new:eco2_${direction}_trail1 B3 old:$drst_seen_n \
      C1 new:eco2_${direction}_event C2 new:eco2_${direction}_kept Y new:eco2_${direction}_event_next] \
    spare_${group}_AND2x2_1 [list A old:$reset_hclk_n B new:eco2_${direction}_event_next Y new:eco2_${direction}_event_d]
}

# Read data of each event bit
# A read of EVENTS ORs the bit's next value into the read data that release 1.2 forms for the bit. The read
# data flops lie between the centre and the AHB pins, so bit 4's gate is taken from the west centre group,
# about 25 um away, rather than the east AHB group, about 60 um away.
lappend spare_map \
  spare_centre_west_AO21x1_2 [list A1 new:eco2_high_event_next A2 new:eco2_events_read B old:$read_data_high \
    Y new:eco2_rdata4_d] \
  spare_ahb_west_AO21x1_1 [list A1 new:eco2_low_event_next A2 new:eco2_events_read B old:$read_data_low \
    Y new:eco2_rdata5_d]
lappend spare_map spare_ahb_west_INVx1_4 [list A old:$events_read_n Y new:eco2_events_read]

# Read data flops that now take the new bits
set spare_reconnect {
  {u_ahb/rdata_q[4]$_DFF_P_} D new:eco2_rdata4_d
  {u_ahb/rdata_q[5]$_DFF_P_} D new:eco2_rdata5_d
}

# Spare flops by clock branch and scan order
# The flops of one entry share a clock leaf and one place in a scan chain, in the order given, so that each
# synchronizer's first stage is followed by its second.
set spare_flop_groups {
  dclk_free {spare_centre_east_SDFHx1_1 spare_centre_east_SDFHx1_2}
  dclk_free {spare_centre_west_SDFHx1_1 spare_centre_west_SDFHx1_2}
  hclk_free {spare_centre_east_SDFHx1_3 spare_centre_east_SDFHx1_4}
  hclk_free {spare_centre_west_SDFHx1_3 spare_centre_west_SDFHx1_4}
  hclk_free {spare_ahb_east_SDFHx1_1 spare_ahb_east_SDFHx1_2 spare_ahb_east_SDFHx1_3}
  hclk_free {spare_ahb_west_SDFHx1_1 spare_ahb_west_SDFHx1_2 spare_ahb_west_SDFHx1_3}
}

# Register of the patched RTL that each spare flop holds, by the name that synthesis gives it
set spare_registers {
  spare_centre_east_SDFHx1_1 clip_high_pending$_DFF_P_
  spare_centre_east_SDFHx1_2 clip_high_toggle$_DFF_P_
  spare_centre_east_SDFHx1_3 u_ahb/u_clip_high_sync/meta$_DFF_P_
  spare_centre_east_SDFHx1_4 u_ahb/u_clip_high_sync/q$_DFF_P_
  spare_centre_west_SDFHx1_1 clip_low_pending$_DFF_P_
  spare_centre_west_SDFHx1_2 clip_low_toggle$_DFF_P_
  spare_centre_west_SDFHx1_3 u_ahb/u_clip_low_sync/meta$_DFF_P_
  spare_centre_west_SDFHx1_4 u_ahb/u_clip_low_sync/q$_DFF_P_
  spare_ahb_east_SDFHx1_1 u_ahb/clip_high_trail[0]$_DFF_P_
  spare_ahb_east_SDFHx1_2 u_ahb/clip_high_trail[1]$_DFF_P_
  spare_ahb_east_SDFHx1_3 u_ahb/events[4]$_DFF_P_
  spare_ahb_west_SDFHx1_1 u_ahb/clip_low_trail[0]$_DFF_P_
  spare_ahb_west_SDFHx1_2 u_ahb/clip_low_trail[1]$_DFF_P_
  spare_ahb_west_SDFHx1_3 u_ahb/events[5]$_DFF_P_
}
