# End checks of a lane or top stage under --no-guess. Before the clock tree the clocks
# are ideal, so hold and the clock pins' limits wait for the tree, and until the chains
# are stitched every SI pin is an untimed endpoint.

# Stages behind the tree read the slow and the fast libraries for scenes of their own, so
# the same cells come twice (STA-9719). The fast RVT XOR2 and XNOR2 add a non-unate arc
# beside their unate ones, which the slow cells lack and which is dropped (STA-1122).
set scene_libraries {STA-9719 STA-1122}

# The kit's LEF has no antenna rules, so the antenna check has nothing to apply
# (ANT-9700). It gives M5 a metal density range that no router step holds (DRT-9890),
# and the kit's DRC deck checks no density.
set no_antenna_rules {ANT-9700}
set density_rules {DRT-9890}

switch -glob -- $::env(PNR_STAGE) {
  *scan_swap - *global_place {
    check_run {clocked}
  }
  *scan_stitch {
    check_run {clocked timed}
  }
  *detail_place {
    check_run {placement power_grid clocked timed}
  }
  *cts {
    check_run {placement clocked timed}
  }
  *repair {
    check_run -allow $scene_libraries {placement clocked timed}
  }
  *global_route {
    check_run -allow [concat $scene_libraries $no_antenna_rules] {placement clocked timed}
  }
  *detail_route - *eco {
    check_run -allow [concat $scene_libraries $no_antenna_rules $density_rules] {placement clocked timed routed}
  }
  *final {
    check_run -allow [concat $scene_libraries $density_rules] {placement power_grid clocked timed routed}
  }
  default {
    check_run {clocked timed}
  }
}
