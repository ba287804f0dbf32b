source [file join [file dirname [info script]] common.tcl]

open_stage 2_place_macros

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 STRAPS
# They keep to the free part of each DMA period, VDD a quarter and VSS three quarters of
# the way across it, so the via stacks from M8 to the lanes and SRAMs never land on a
# reserved track.
set period [expr {$DMA_PERIOD * $M7_PITCH}]
set free_start [expr {$M7_OFFSET + ($DMA_TRACKS - 0.5) * $M7_PITCH}]
set free_width [expr {($DMA_PERIOD - $DMA_TRACKS) * $M7_PITCH}]
set m7_offset [expr {fmod($free_start + $free_width / 4 - $PDN_M7_WIDTH / 2, $period)}]
set m7_spacing [expr {$free_width / 2 - $PDN_M7_WIDTH}]

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps over the channels and the SRAMs, M7 between the
# DMA stripes, and the M8 and M9 mesh over the whole die, whose M9 straps are the pins
# that the bumps feed.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M5 -width $PDN_M5_WIDTH -spacing $PDN_M5_SPACING \
  -pitch $PDN_M5_PITCH -offset $PDN_M5_OFFSET
add_pdn_stripe -grid core -layer M6 -width $PDN_M6_WIDTH -spacing $PDN_M6_SPACING \
  -pitch $PDN_M6_PITCH -offset $PDN_M6_OFFSET
add_pdn_stripe -grid core -layer M7 -width $PDN_M7_WIDTH -spacing $m7_spacing \
  -pitch $period -offset $m7_offset
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width $PDN_MESH_WIDTH -spacing $PDN_MESH_SPACING \
    -pitch $PDN_MESH_PITCH -offset $PDN_MESH_OFFSET
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANES
# The lane's M6 straps are its supply pins, under the top's M7 straps.
define_pdn_grid -name lanes -macro -cells $LANE_MASTER -voltage_domains CORE \
  -halo [lrepeat 4 $LANE_PDN_HALO]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# SRAMS
# The fakeram supply pins are M4 bars across the macro. Its own M5 straps, placed from
# the macro's edge, land clear of the pin ends, which the core grid's would not.
define_pdn_grid -name rams -macro -cells $RAM_MASTERS -voltage_domains CORE
add_pdn_stripe -grid rams -layer M5 -width $PDN_M5_WIDTH -spacing $PDN_M5_SPACING \
  -pitch $PDN_M5_PITCH -offset $PDN_M5_OFFSET
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

pdngen

# NESTED VIA ARRAYS
# Where a core M6 strap meets the M7 strap over a lane's west edge, the two grids placed
# their M6 to M7 via arrays one inside the other, and the inner arrays' cuts stood 1 nm
# from the outer one's (eight V6 cut spacing faults in run top-16). A via array that
# overlaps another of the same net, layers and rows is removed, the narrower of the two:
# on run top-24 a one-column array started 0.5 nm west of a four-column one, and their
# cuts stood 3 nm apart (four V6 cut spacing faults).
proc remove_nested_vias {block} {
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
      set rows [dict create]
      foreach box [$swire getWires] {
        if {![$box isVia]} { continue }
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        dict lappend rows [list [[$via getBottomLayer] getName] [$box yMin] [$box yMax]] \
          [list [$box xMin] [$box xMax] $box]
      }
      dict for {key row} $rows {
        # West to east, the widest first where two start together.
        set row [lsort -integer -index 0 [lsort -integer -decreasing -index 1 $row]]
        set reach -1
        set kept ""
        foreach entry $row {
          lassign $entry x1 x2 box
          if {$x1 < $reach} {
            lassign $kept kept_x1 kept_x2 kept_box
            if {$x2 - $x1 > $kept_x2 - $kept_x1} {
              lassign [list $kept_x1 $kept_box $entry] x1 box kept
              set reach $x2
            }
            puts "overlapping via array removed: [$net getName] [lindex $key 0] at\
              [ord::dbu_to_microns $x1] [ord::dbu_to_microns [lindex $key 1]]"
            odb::dbSBox_destroy $box
            incr removed
          } else {
            set reach $x2
            set kept $entry
          }
        }
      }
    }
  }
  return $removed
}
remove_nested_vias [ord::get_db_block]

check_power_grid -net VDD
check_power_grid -net VSS

# LANE LAYERS
# The lanes own M1 to M6. The abstract leaves the gaps between a lane's own wires open,
# and the router threaded top nets up to 38 um into them (run top-11), where the detailed
# route then stalled. Each lane is closed on those layers but for a strip along its east
# and west edges, where its pins are.
set block [ord::get_db_block]
set fringe [ord::microns_to_dbu $LANE_PIN_FRINGE]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $LANE_MASTER} { continue }
  set box [$inst getBBox]
  foreach name {M1 M2 M3 M4 M5 M6} {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer [expr {[$box xMin] + $fringe}] [$box yMin] \
      [expr {[$box xMax] - $fringe}] [$box yMax]
  }
  set m3 [[ord::get_db_tech] findLayer M3]
  set keepout [ord::microns_to_dbu $LANE_EDGE_M3_KEEPOUT]
  odb::dbObstruction_create $block $m3 [expr {[$box xMin] - $keepout}] [$box yMin] [$box xMin] [$box yMax]
  odb::dbObstruction_create $block $m3 [$box xMax] [$box yMin] [expr {[$box xMax] + $keepout}] [$box yMax]
}

save_stage 3_pdn
