source [file join [file dirname [info script]] common.tcl]

open_stage 6_detail_place

# CLOCK TREES
# Both trees are built at the slow corner. The clk_tbl tree serves only the lookup side
# and comes out shallower, which makes up for the later divided root at the lane pin.
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER -max_skew $CTS_MAX_SKEW
set_propagated_clock [all_clocks]

# EARLY CLOCK BEHIND THE RESET PORT
# rst_core_n may come 627 ps after the mean clock edge and as soon as the edge itself.
# Behind a late leaf its first register needed more hold delay at FF than its setup
# left at SS, because a hold cell is 2.4 times slower at SS. That register takes its
# clock from EARLY_CLOCK_LEVELS buffers further up the tree, about 30 ps earlier at SS
# for each, which trades setup for hold it would otherwise buy with hold cells.
proc first_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[first_registers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set block [ord::get_db_block]
foreach port $EARLY_CLOCK_PORTS {
  foreach register [first_registers [[$block findBTerm $port] getNet]] {
    set clock_pin [$register findITerm CLK]
    set upstream [$clock_pin getNet]
    for {set level 0} {$level < $EARLY_CLOCK_LEVELS} {incr level} {
      set input NULL
      foreach iterm [$upstream getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set input [[$iterm getInst] findITerm A]
        }
      }
      if {$input eq "NULL"} {
        break
      }
      set upstream [$input getNet]
    }
    $clock_pin disconnect
    $clock_pin connect $upstream
    puts "[$register getName] clocked from [$upstream getName]"
  }
}

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose

save_stage 7_cts

# TIMING WITH THE TREE
# The SDC is read again, so that the top's arrivals become early and late source
# latency and the port delays count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set reports $build_dir/reports
report_clock_latency -digits 1 > $reports/cts_latency.txt
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.txt
report_cell_usage > $reports/cts_cells.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/cts_hold.txt
