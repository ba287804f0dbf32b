# End checks of a lane or top stage under --no-guess. Before the clock tree the clocks
# are ideal, so hold and the clock pins' limits wait for the tree, and until the chains
# are stitched every SI pin is an untimed endpoint.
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
  default {
    check_run {clocked timed}
  }
}
