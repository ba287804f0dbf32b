source [file join [file dirname [info script]] common.tcl]

# The abstract as written; the make rule draws its pin edges from the GDS and clears the
# host DMA stripes (abstract.py).
read_db $build_dir/13_final.odb
write_abstract_lef $build_dir/views/hpe_top.abstract.lef

# HOST DMA STRIPES
# The floorplan's M7 obstructions, which the abstract leaves free for the chip's bus.
set stripes [open $build_dir/views/hpe_top.reserved.txt w]
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    puts $stripes [format "M7 %.4f %.4f %.4f %.4f" [ord::dbu_to_microns [$box xMin]] \
      [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
close $stripes
