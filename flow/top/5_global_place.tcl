source [file join [file dirname [info script]] common.tcl]

open_stage 4_scan_swap

# EAST CHANNEL
# Every lane's table pins and the west SRAM column's pins face the channel east of the
# stack, and left to itself the placer filled it, so that the wires between its cells
# overflowed the channel's tracks. Partial blockages hold its cells to a share of the
# area during global placement, everywhere but in the clock generator's fence, and are
# taken out again before legalization. The fence's band of the channel is held too: left
# free, it took the crossbar's cells at up to 59% beside the north-east corner of
# u_lane4, where the detailed route then stalled.
set block [ord::get_db_block]
set channel_west 0
set channel_east [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $LANE_MASTER} {
    set channel_west [expr {max($channel_west, [[$inst getBBox] xMax])}]
  } elseif {$master in $RAM_MASTERS} {
    set channel_east [expr {min($channel_east, [[$inst getBBox] xMin])}]
  }
}
set die [$block getDieArea]
set fence [lindex [[$block findRegion clock_gen] getBoundaries] 0]
set blockages {}
foreach {low high} [list [$die yMin] [$fence yMin] [$fence yMax] [$die yMax]] {
  set blockage [odb::dbBlockage_create $block $channel_west $low $channel_east $high]
  $blockage setMaxDensity $EAST_CHANNEL_DENSITY
  lappend blockages $blockage
}
foreach {west east} [list $channel_west [$fence xMin] [$fence xMax] $channel_east] {
  set blockage [odb::dbBlockage_create $block $west [$fence yMin] $east [$fence yMax]]
  $blockage setMaxDensity $EAST_CHANNEL_DENSITY
  lappend blockages $blockage
}

# CHANNEL BETWEEN THE SRAM COLUMNS
# Left to itself the placer packed the crossbar's middle into this channel beside
# u_flow_bank6, and the detailed route left 7,042 of its 8,886 violations there.
set west_column_east 0
set east_column_west [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $RAM_MASTERS} {
    set box [$inst getBBox]
    if {[$box xMin] == $channel_east} {
      set west_column_east [expr {max($west_column_east, [$box xMax])}]
    } else {
      set east_column_west [expr {min($east_column_west, [$box xMin])}]
    }
  }
}
set blockage [odb::dbBlockage_create $block $west_column_east [$die yMin] $east_column_west [$die yMax]]
$blockage setMaxDensity $MID_CHANNEL_DENSITY
lappend blockages $blockage

# WEST OF THE TABLE SIDE
# Left free, the placer spread weakly tied registers (the banks' hit bits among them) into
# the west edge channel and the far ends of the lane channels, and their nets then crossed
# the lanes, where only M7 runs, and overflowed.
set reach_west [expr {$channel_west - [ord::microns_to_dbu $TOP_CELL_REACH]}]
lappend blockages [odb::dbBlockage_create $block [$die xMin] [$die yMin] $reach_west [$die yMax]]

# LANE CHANNELS AND LANE PINS
# The channels between the lanes hold the top's cells to a smaller share within that
# reach: the mouths of the channels on either side of u_lane4 held 45 to 59% of cells
# beside the lanes' pins, which stalled the detailed route there. A strip in front of
# each lane's east edge, where its 821 pins are, holds no cells during global placement.
set blockage [odb::dbBlockage_create $block $reach_west [$die yMin] $channel_west [$die yMax]]
$blockage setMaxDensity $LANE_CHANNEL_DENSITY
lappend blockages $blockage
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $LANE_MASTER} {
    set box [$inst getBBox]
    lappend blockages [odb::dbBlockage_create $block [$box xMax] [$box yMin] \
      [expr {[$box xMax] + [ord::microns_to_dbu $LANE_PIN_KEEPOUT]}] [$box yMax]]
  }
}

# SRAM PIN KEEPOUT
# The floorplan's keepouts are soft, for the taps in them, so they are made hard here.
foreach keepout [$block getBlockages] {
  if {[$keepout isSoft]} {
    set box [$keepout getBBox]
    lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# PLACEMENT
# The macros are fixed, so the top's cells can only take the channels, and the ports
# and macro pins draw each unit beside the lanes or banks it serves.
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY \
  -pad_left $CELL_PAD_IN_SITES_GLOBAL_PLACEMENT -pad_right $CELL_PAD_IN_SITES_GLOBAL_PLACEMENT
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
report_design_area

save_stage 5_global_place
