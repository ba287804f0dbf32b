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
# Each ingress and egress port faces the lane pin that it feeds, so its wire runs
# straight along one M4 track.
foreach bterm [$block getBTerms] {
  if {![regexp {^(rx|tx)\d+_} [$bterm getName] -> side]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $LANE_MASTER} {
      continue
    }
    set x [expr {$side eq "rx" ? 0 : $die_width}]
    set y [ord::dbu_to_microns [[$iterm getBBox] yCenter]]
    place_pin -pin_name [$bterm getName] -layer M4 -location [list $x $y] -force_to_die_boundary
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

save_stage 2_place_macros
