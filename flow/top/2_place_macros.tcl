source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan
floorplan_geometry
set block [ord::get_db_block]

# LANE STACK
# All lanes in one orientation, u_lane0 at the north, ingress pins on the west edge.
set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $LANE_MASTER" *] {get_full_name $cell}]]
foreach name $lanes {
  set index [regsub {.*(\d+)$} $name {\1}]
  place_macro -macro_name $name -location [list $lane_x $lane_y($index)] -orientation R0 -exact
}

# SRAM COLUMNS
# Unrotated, so the pins on the fakeram's left edge face west. Tops and bottoms stay on
# the 0.048 um M4 pitch, which keeps the pins on track.
set rams [lmap cell [get_cells -filter "is_memory == 1" *] {get_full_name $cell}]
foreach {column roles} $RAM_COLUMNS {
  set top $column_top
  foreach role $roles {
    set found [lsearch -all -inline -glob $rams "$role.*"]
    if {[llength $found] != 1} {
      error "SRAM $role matches [llength $found] instances: $found"
    }
    set master [[$block findInst [lindex $found 0]] getMaster]
    set y [snap_down [expr {$top - [ord::dbu_to_microns [$master getHeight]]}] 0.048]
    place_macro -macro_name [lindex $found 0] -location [list $column_x($column) $y] -orientation R0 -exact
    set top [expr {$y - $ram_gap}]
  }
}

# CLOCK GENERATOR
# Its cells are fenced in the middle of the stack's east channel, between lanes 3 and 4,
# so that the trunks to the northern and southern lanes have the same length.
set x [expr {($lane_x + $lane_width + $column_x(west)) / 2}]
set y [expr {($lane_y(3) + $lane_y(4) + $lane_height) / 2}]
set half [expr {$CLOCK_GEN_FENCE / 2}]
set fence [odb::dbRegion_create $block clock_gen]
odb::dbBox_create $fence [ord::microns_to_dbu [expr {$x - $half}]] [ord::microns_to_dbu [expr {$y - $half}]] \
  [ord::microns_to_dbu [expr {$x + $half}]] [ord::microns_to_dbu [expr {$y + $half}]]
foreach inst [$block getInsts] {
  if {[string match u_clock_gen.* [$inst getName]]} {
    $fence addInst $inst
  }
}

# DATA PINS
# Each ingress port faces the lane pin that it feeds, so its wire runs straight along one
# M4 track. The egress ports spread over their lane's height in the order of its pins,
# because the lane's 179 egress pins stand within 16 um and their wires, which cross the
# SRAM columns on M6 alone, overflowed that band over the SRAMs.
set egress {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(rx|tx)\d+_} [$bterm getName] -> side]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set lane [$iterm getInst]
    if {[[$lane getMaster] getName] ne $LANE_MASTER} {
      continue
    }
    set y [ord::dbu_to_microns [[$iterm getBBox] yCenter]]
    if {$side eq "rx"} {
      place_pin -pin_name [$bterm getName] -layer M4 -location [list 0 $y] -force_to_die_boundary
    } else {
      dict lappend egress [$lane getName] [list $y [$bterm getName]]
    }
  }
}
set m4_pitch 0.048
dict for {lane ports} $egress {
  set box [[$block findInst $lane] getBBox]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set height [ord::dbu_to_microns [$box dy]]
  set ports [lsort -real -index 0 $ports]
  set reference [lindex $ports 0 0]
  set step [expr {floor($height / [llength $ports] / $m4_pitch) * $m4_pitch}]
  set start [expr {$bottom + ($height - $step * ([llength $ports] - 1)) / 2}]
  set index 0
  foreach port $ports {
    set y [expr {$start + $index * $step}]
    set y [expr {$reference + round(($y - $reference) / $m4_pitch) * $m4_pitch}]
    place_pin -pin_name [lindex $port 1] -layer M4 -location [list $die_width $y] -force_to_die_boundary
    incr index
  }
}

# SOUTH PINS
# Clocks and resets enter under the stack's east channel, below the clock generator,
# and the chains spread along the rest of the south edge.
set channel [format "%.3f-%.3f" [expr {$lane_x + $lane_width}] $column_x(west)]
set_io_pin_constraint -pin_names [get_ports {clk_core scan_clk rst_*_n scan_mode scan_en}] \
  -region bottom:$channel
set_io_pin_constraint -pin_names [get_ports {scan_in* scan_out*}] -region bottom:*
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V

# TAPS
tapcell -distance $TAPCELL_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

# SRAM PIN KEEPOUT
# Cells right at an SRAM's pin edge took the tracks that its pins are reached on, and the
# route overflowed there, so the placer keeps a strip along each pin edge free. The
# blockage is soft, because the row ends' taps stand in it.
foreach ram $rams {
  set box [[$block findInst $ram] getBBox]
  set keepout [odb::dbBlockage_create $block [expr {[$box xMin] - [ord::microns_to_dbu $RAM_PIN_KEEPOUT]}] \
    [$box yMin] [$box xMin] [$box yMax]]
  $keepout setSoft
}

save_stage 2_place_macros
