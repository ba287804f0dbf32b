source [file join [file dirname [info script]] common.tcl]

open_stage 7_detail_place
set db [ord::get_db]
set block [ord::get_db_block]
set reports $build_dir/reports
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before
# the registers that they talk to. Their clock pins come off clk_tbl here and are hung on
# the register tree once it stands.
set ram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $RAM_MASTERS} {
    set pin [$inst findITerm clk]
    lappend ram_pins $pin
    $pin disconnect
  }
}

# GENERATOR CELLS
# The clock muxes, the divider flops and the inverters behind them sit on the roots of
# every tree, so they take the clock cells' threshold and strength and stay as they are.
set generator {}
foreach mux {u_clock_gen.u_source_mux.u_cell u_clock_gen.u_tbl_mux.u_cell u_clock_gen.u_mnt_mux.u_cell} {
  replace_cell [get_cells $mux] $CLOCK_MUX_CELL
  lappend generator $mux
}
foreach mux {u_clock_gen.u_tbl_mux.u_cell u_clock_gen.u_mnt_mux.u_cell} {
  set inverter [[[[$block findInst $mux] findITerm A1] getNet] getFirstOutput]
  set divider [[[[$inverter getInst] findITerm A] getNet] getFirstOutput]
  replace_cell [get_cells [[$inverter getInst] getName]] $DIVIDER_INVERTER
  replace_cell [get_cells [[$divider getInst] getName]] $DIVIDER_FLOP
  lappend generator [[$inverter getInst] getName] [[$divider getInst] getName]
}

# TRUNK GEOMETRY
# Each lane's clock pins sit on its east edge. A trunk is a binary tree in the east
# channel: every branching point lies midway between the pins of the lanes it serves, so
# the wire from the generator to every lane's pin has the same length and the same
# buffers. The clk_core and clk_tbl trunks run side by side, clk_core to the west, and
# clk_mnt, which no lane takes, has none.
set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $LANE_MASTER" *] {get_full_name $cell}]]
set channel_west 0
set channel_east 1e9
foreach name $lanes {
  set box [[$block findInst $name] getBBox]
  set channel_west [expr {max($channel_west, [$box xMax])}]
  set pin_box [[[$block findInst $name] findITerm clk_core] getBBox]
  set tap_y([regsub {.*(\d+)$} $name {\1}]) [ord::dbu_to_microns [$pin_box yCenter]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $RAM_MASTERS} {
    set channel_east [expr {min($channel_east, [[$inst getBBox] xMin])}]
  }
}
set channel_west [ord::dbu_to_microns $channel_west]
set channel_east [ord::dbu_to_microns $channel_east]
set roots [dict create \
  clk_core u_clock_gen.u_source_mux.u_cell \
  clk_tbl u_clock_gen.u_tbl_mux.u_cell \
  clk_mnt u_clock_gen.u_mnt_mux.u_cell]
set column 0
foreach clock [dict keys $roots] {
  incr column
  set trunk_x($clock) [expr {$channel_west + $column * ($channel_east - $channel_west) / 4}]
}

# TRUNKS
# The trunk wires get no wider rule: the east channel is the most crowded part of the
# die, and double spacing took tracks that its signal wires need.
set trunk_master [$db findMaster $CTS_TRUNK_BUFFER]
set trunk_cells {}
set trunk_nets {}

proc trunk_buffer {name x y input} {
  global block trunk_master trunk_cells trunk_nets
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [ord::microns_to_dbu [expr {$x - [ord::dbu_to_microns [$trunk_master getWidth]] / 2}]] \
    [ord::microns_to_dbu [expr {$y - [ord::dbu_to_microns [$trunk_master getHeight]] / 2}]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  # A net named like its driver stops the netlist readers of sign-off.
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend trunk_cells $name
  lappend trunk_nets [$output getName]
  return $output
}

# FEEDS FROM THE PORTS
# clk_core and scan_clk enter on the south edge under the east channel and climb to the
# source mux in a chain of trunk buffers of their own.
proc feed_port {port} {
  global block CTS_TRUNK_STEP
  set port_net [[$block findBTerm $port] getNet]
  set loads [lmap iterm [$port_net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  set port_box [[$block findBTerm $port] getBBox]
  set x [ord::dbu_to_microns [$port_box xCenter]]
  set y_from [expr {[ord::dbu_to_microns [$port_box yMax]] + 2.0}]
  set y_to [ord::dbu_to_microns [[[lindex $loads 0] getBBox] yCenter]]
  set steps [expr {int(ceil(($y_to - $y_from) / $CTS_TRUNK_STEP))}]
  foreach iterm $loads {
    $iterm disconnect
  }
  set net $port_net
  for {set step 0} {$step <= $steps} {incr step} {
    set net [trunk_buffer "clk_feed_${port}_$step" $x [expr {$y_from + $step * ($y_to - $y_from) / $steps}] $net]
  }
  foreach iterm $loads {
    $iterm connect $net
  }
}

feed_port clk_core
feed_port scan_clk

# Buffers go from y_from to the middle of the group's pins, one every CTS_TRUNK_STEP um
# at most, and the last one branches to both halves of the group.
proc grow_trunk {clock input y_from group} {
  global tap_y trunk_x taps CTS_TRUNK_STEP
  set y_to [expr {($tap_y([lindex $group 0]) + $tap_y([lindex $group end])) / 2}]
  set steps [expr {max(1, int(ceil(abs($y_to - $y_from) / $CTS_TRUNK_STEP - 1e-6)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set y [expr {$y_from + $step * ($y_to - $y_from) / $steps}]
    set net [trunk_buffer "clk_trunk_${clock}_[join $group {}]_$step" $trunk_x($clock) $y $net]
  }
  if {[llength $group] == 1} {
    dict set taps $clock [lindex $group 0] [$net getName]
    return
  }
  set half [expr {[llength $group] / 2}]
  grow_trunk $clock $net $y_to [lrange $group 0 [expr {$half - 1}]]
  grow_trunk $clock $net $y_to [lrange $group $half end]
}

# The lanes' clock pins are the only loads of the taps, so every lane sees its clock at
# the same time, which its own constraints count on. The top's registers leave each root
# for a buffer at the generator, from which the tree builder grows their tree. Only the
# dividers, the muxes, the bypass and the dividers' scan lockup latch stay on the source
# net. The generator's other registers go to the leaves: on the root they were 470 ps
# ahead of the other clk_core registers, and pulled the mean arrival, from which the port
# budgets count, down by about 34 ps.
set taps [dict create]
set order [lsort -integer [array names tap_y]]
set register_roots [dict create]
dict for {clock root} $roots {
  set root_net [[[$block findInst $root] findITerm Y] getNet]
  set generator_y [ord::dbu_to_microns [[[$block findInst $root] getBBox] yCenter]]
  set lane_pins {}
  set registers {}
  foreach iterm [$root_net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm getIoType] eq "OUTPUT" || ($clock eq "clk_core" && ([regexp {^u_clock_gen\.(u_|.*divider)} $name] || $name eq $GENERATOR_LOCKUP))} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] eq $LANE_MASTER} {
      lappend lane_pins $iterm
    } else {
      lappend registers $iterm
    }
  }

  if {[llength $lane_pins]} {
    grow_trunk $clock $root_net $generator_y $order
    foreach iterm $lane_pins {
      set lane [regsub {.*(\d+)$} [[$iterm getInst] getName] {\1}]
      $iterm disconnect
      $iterm connect [$block findNet [dict get $taps $clock $lane]]
    }
  }

  set register_net [trunk_buffer clk_registers_$clock $trunk_x($clock) [expr {$generator_y + 2.0}] $root_net]
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $register_net
  }
  dict set register_roots $clock [$register_net getName]
}
global_connect

set register_nets [dict values $register_roots]

# GATE CLONES
# A clock gate whose registers lie far apart, such as a flow bank's result gate with
# registers over 440 um of the column, put a deep tree behind the gate, and the clk_tbl
# registers were the latest group by about 90 ps. Each gate's registers are split into
# bands of at most CTS_GATE_SPAN um along y, and every band beyond the first takes a copy
# of the gate with the same inputs, placed amid its registers, so that the distance is
# run by the ungated tree.
set gate_clones 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  set keyed [lsort -real -index 0 [lmap iterm $sinks {list [ord::dbu_to_microns [[$iterm getBBox] yCenter]] $iterm}]]
  set bands {}
  set band {}
  foreach item $keyed {
    if {[llength $band] && [lindex $item 0] - [lindex $band 0 0] > $CTS_GATE_SPAN} {
      lappend bands $band
      set band {}
    }
    lappend band $item
  }
  lappend bands $band
  set index 0
  foreach band $bands {
    set x 0.0
    set y 0.0
    foreach item $band {
      set x [expr {$x + [[[lindex $item 1] getBBox] xCenter]}]
      set y [expr {$y + [[[lindex $item 1] getBBox] yCenter]}]
    }
    set x [expr {int($x / [llength $band])}]
    set y [expr {int($y / [llength $band])}]
    if {$index == 0} {
      $inst setLocation $x $y
    } else {
      set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm getMTerm] eq [[$inst findITerm CLK] getMTerm]} {
          [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set output [odb::dbNet_create $block [$gated getName]_$index]
      $output setSigType CLOCK
      [$clone findITerm GCLK] connect $output
      foreach item $band {
        [lindex $item 1] disconnect
        [lindex $item 1] connect $output
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr gate_clones
    }
    incr index
  }
}
puts "clock gates copied: $gate_clones"
global_connect

# REGISTER TREES
# The clock gates' output nets get their trees first. Each register root then gets a tree
# that counts the time behind the gates.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach nets [list $gated_nets $register_nets] {
  clock_tree_synthesis -clk_nets $nets -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER -max_skew $CTS_MAX_SKEW \
    -apply_ndr none
}
set_propagated_clock [all_clocks]

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose

# BYPASS DELAY
# In shift the divided roots take the source through the bypass cells, in function through
# a divider flop and its inverter. The bypass gets the cell and the number of cells in a
# chain whose delay at SS comes nearest to the divider's, so that the roots keep one
# relation in both modes. It is sized once the trees stand, so that the source net has its
# final load and slew. The SDC cuts the bypass in function, which is undone here for the
# measurement alone.
proc rising_arrival {name} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set latest ""
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {[\^v](?:min|max) \S+ \^ } [$path tag]]} {
        set time [expr {[$path arrival] * 1e12}]
        set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
      }
    }
    $paths finish
  }
  return $latest
}

proc mean_delay {from to} {
  global muxes
  set total 0.0
  foreach mux $muxes {
    set total [expr {$total + [rising_arrival $mux/$to] - [rising_arrival $from]}]
  }
  return [expr {$total / [llength $muxes]}]
}

estimate_parasitics -placement
set bypass [get_cells u_clock_gen.u_bypass_delay.u_cell]
unset_disable_timing $bypass
set_propagated_clock [all_clocks]
set muxes {u_clock_gen.u_tbl_mux.u_cell u_clock_gen.u_mnt_mux.u_cell}
set sizing [open $reports/cts_bypass.txt w]
set divider_delay [mean_delay u_clock_gen.tbl_divider\$_DFF_P_/CLK A1]
puts $sizing [format "divider, clock pin to mux input: %.1f ps" $divider_delay]

# Chains of one to three cells are tried, every cell of a chain of one kind.
proc grow_bypass {} {
  global block chain
  set last [$block findInst [lindex $chain end]]
  set location [lmap value [$last getLocation] {ord::dbu_to_microns $value}]
  set index [expr {[llength $chain] + 1}]
  set added [insert_buffer -buffer_cell [[$last getMaster] getName] -net [[[$last findITerm Y] getNet] getName] \
    -location $location -buffer_name u_clock_gen.u_bypass_delay.u_cell_$index -net_name u_clock_gen.bypass_$index]
  lappend chain [get_full_name $added]
}

proc shrink_bypass {} {
  global block chain
  set last [$block findInst [lindex $chain end]]
  set input [[$last findITerm A] getNet]
  set output [[$last findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
  odb::dbInst_destroy $last
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
  set chain [lrange $chain 0 end-1]
}

set chain [list u_clock_gen.u_bypass_delay.u_cell]
set best ""
for {set count 1} {$count <= 3} {incr count} {
  if {$count > 1} {
    grow_bypass
  }
  foreach candidate $BYPASS_CANDIDATES {
    foreach flavor {R L} {
      set cell ${candidate}_ASAP7_75t_$flavor
      foreach name $chain {
        replace_cell [get_cells $name] $cell
      }
      set delay [mean_delay [lindex $chain 0]/A B1]
      set gap [expr {$delay - $divider_delay}]
      puts $sizing [format "%d x %-20s %6.1f ps, gap %+6.1f ps" $count $cell $delay $gap]
      if {$best eq "" || abs($gap) < abs([lindex $best 2])} {
        set best [list $count $cell $gap]
      }
    }
  }
}
lassign $best count cell
while {[llength $chain] > $count} {
  shrink_bypass
}
foreach name $chain {
  replace_cell [get_cells $name] $cell
}
set bypass_delay [mean_delay [lindex $chain 0]/A B1]
puts $sizing [format "chosen %d x %s: %.1f ps against %.1f ps" $count $cell $bypass_delay $divider_delay]
close $sizing
set_disable_timing [get_cells $chain]
lappend generator {*}$chain

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin joins the ungated clk_tbl leaf net whose driver stands nearest to
# it. A leaf belongs to clk_tbl if buffers alone lead up from it to the clk_tbl register
# root.
set table_root [dict get $register_roots clk_tbl]

proc ungated_table_net {net} {
  global table_root
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $table_root} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  if {![ungated_table_net $net]} {
    continue
  }
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver ne "" && $registers} {
    lappend leaves [list $net [$driver getBBox]]
  }
}
set hung [open $reports/cts_sram_clocks.txt w]
foreach pin $ram_pins {
  set box [$pin getBBox]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net driver_box
    set distance [expr {abs([$driver_box xCenter] - [$box xCenter]) + abs([$driver_box yCenter] - [$box yCenter])}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  set net [lindex $best 0]
  $pin connect $net
  puts $hung [format "%s on %s, driver %.1f um away" [[$pin getInst] getName] [$net getName] \
    [ord::dbu_to_microns [lindex $best 1]]]
}
close $hung

# BALANCE
# Every register, in the lanes and at the top, should see its clock at one time. A lane's
# registers see it at its pin plus its inner latency, taken from its Liberty view at the
# smallest slew, and the top's registers at the mean arrival of their tree. The latest of
# the five groups sets the target. The trunks of early lanes and the roots of early
# register trees get delay cells ahead of their first buffer until their mean arrival is
# within CTS_BALANCE_TOLERANCE of the target. The lanes' trunks are delayed alike, so the
# two lane clocks keep the relation that the lane's constraints assume. The top's clk_core
# registers come CTS_CORE_REGISTER_LAG after the target: the mean arrival, from which the
# port budgets count, takes the lanes' clock pins ahead of their own trees, and sat about
# 100 ps before the lanes' registers, which the egress outputs leave.
proc lane_insertion {pin} {
  set text [read [open $::env(LANE_LIB_SLOW)]]
  set start [string first "pin(\"$pin\")" $text]
  set arc [string first "max_clock_tree_path" $text $start]
  regexp -start $arc {values\("([0-9.]+)} $text -> value
  return $value
}

proc root_of {net} {
  global register_nets
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getName] in $register_nets} {
      return [$net getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc mean_arrival {pins {extra 0.0}} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [rising_arrival $pin]}]
  }
  return [expr {$total / [llength $pins] + $extra}]
}

# Delay cells go in ahead of one input pin, the largest that fits the gap first, until the
# group arrives within the tolerance of the target.
proc pad_ahead {pin name group target} {
  global CTS_DELAY_STEPS CTS_BALANCE_TOLERANCE
  set added {}
  set arrival [mean_arrival {*}$group]
  while {$target - $arrival > $CTS_BALANCE_TOLERANCE && [llength $added] < 40} {
    set cell [lindex $CTS_DELAY_STEPS end-1]
    foreach {candidate delay} $CTS_DELAY_STEPS {
      if {$delay <= $target - $arrival} {
        set cell $candidate
        break
      }
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
      -buffer_name ${name}_[llength $added] -net_name ${name}_[llength $added]]
    lappend added [get_full_name $buffer]
    set pin [get_full_name $buffer]/A
    estimate_parasitics -placement
    set arrival [mean_arrival {*}$group]
  }
  return $added
}

estimate_parasitics -placement
set root_sinks [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match DLL* $master] || $master in $RAM_MASTERS} {
    set pin [expr {$master in $RAM_MASTERS ? "clk" : "CLK"}]
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [set root [root_of $net]] ne ""} {
      dict lappend root_sinks $root [$inst getName]/$pin
    }
  }
}

set groups [dict create]
foreach clock {clk_core clk_tbl} {
  dict set groups lanes_$clock [list [lmap lane $lanes {expr {"$lane/$clock"}}] [lane_insertion $clock]]
}
dict for {clock root} $register_roots {
  dict set groups registers_$clock [list [dict get $root_sinks $root] [expr {$clock eq "clk_core" ? -$CTS_CORE_REGISTER_LAG : 0.0}]]
}
set target 0.0
set balance [open $reports/cts_balance.txt w]
dict for {name group} $groups {
  dict set before $name [mean_arrival {*}$group]
  set target [expr {max($target, [dict get $before $name])}]
}

set balance_cells {}
dict for {name group} $groups {
  regexp {^(lanes|registers)_(.*)$} $name -> kind clock
  if {$kind eq "lanes"} {
    set first clk_trunk_${clock}_[join $order {}]_1
  } else {
    set first clk_registers_$clock
  }
  lappend balance_cells {*}[pad_ahead $first/A clk_delay_${kind}_$clock $group $target]
  puts $balance [format "%-20s %7.1f ps -> %7.1f ps, target %7.1f ps" $name [dict get $before $name] \
    [mean_arrival {*}$group] $target]
}
close $balance
lappend trunk_cells {*}$balance_cells

# PORT REGISTERS
# Sign-off holds the registers behind the reset ports within 5% of the period of their
# clock's mean arrival, and that mean counts the lanes' clock pins with the top's
# registers. The top's trees are balanced to the lanes' inner registers instead, so the
# reset synchronizers came 91 ps after the mean at SS (run top-22). A late register
# leaves its tree for a branch of its own from the root, and that branch, or an early
# register's clock pin, takes delay cells up to PORT_REGISTER_OFFSET after the mean. The
# port budgets count from the register nearest the mean, so at the mean itself these
# registers would take about 120 ps from the egress paths, which leave the lanes' own
# registers well after the mean (run top-26 at repair, -172 ps).
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set port_registers [dict create]
foreach pin [get_fanout -from [get_ports $PORT_REGISTER_PORTS] -endpoints_only -flat] {
  set name [get_full_name $pin]
  if {![regexp {^(.*)/D$} $name -> register]} {
    continue
  }
  set root [root_of [[[$block findInst $register] findITerm CLK] getNet]]
  set pin $register/CLK
  dict for {clock register_net} $register_roots {
    if {$register_net eq $root && (![dict exists $port_registers $clock] || $pin ni [dict get $port_registers $clock])} {
      dict lappend port_registers $clock $pin
    }
  }
}

set skew [open $reports/cts_port_registers.txt w]
dict for {clock pins} $port_registers {
  set mean [mean_clock_arrival $clock]
  set target [expr {$mean + $PORT_REGISTER_OFFSET}]
  set late {}
  foreach pin $pins {
    set arrival [rising_arrival $pin]
    puts $skew [format "%-8s %-50s %7.1f ps, mean %7.1f ps" $clock $pin $arrival $mean]
    if {$arrival - $target > $CTS_BALANCE_TOLERANCE} {
      lappend late $pin
    } elseif {$target - $arrival > $CTS_BALANCE_TOLERANCE} {
      lappend trunk_cells {*}[pad_ahead $pin clk_delay_port_[regsub -all {[^A-Za-z0-9_]} $pin _] [list $pin] $target]
    }
  }
  if {![llength $late]} {
    continue
  }

  set x_to 0.0
  set y_to 0.0
  foreach pin $late {
    set box [[$block findInst [regsub {/CLK$} $pin {}]] getBBox]
    set x_to [expr {$x_to + [ord::dbu_to_microns [$box xCenter]] / [llength $late]}]
    set y_to [expr {$y_to + [ord::dbu_to_microns [$box yCenter]] / [llength $late]}]
  }
  set root_net [[[$block findInst [dict get $roots $clock]] findITerm Y] getNet]
  set generator_y [ord::dbu_to_microns [[[$block findInst [dict get $roots $clock]] getBBox] yCenter]]
  set x_from $trunk_x($clock)
  set y_from [expr {$generator_y - 2.0}]
  set steps [expr {max(1, int(ceil(hypot($x_to - $x_from, $y_to - $y_from) / $CTS_TRUNK_STEP)))}]
  set net $root_net
  for {set step 0} {$step <= $steps} {incr step} {
    set net [trunk_buffer clk_ports_${clock}_$step [expr {$x_from + $step * ($x_to - $x_from) / $steps}] \
      [expr {$y_from + $step * ($y_to - $y_from) / $steps}] $net]
  }
  foreach pin $late {
    set iterm [[$block findInst [regsub {/CLK$} $pin {}]] findITerm CLK]
    $iterm disconnect
    $iterm connect $net
  }
  estimate_parasitics -placement
  lappend trunk_cells {*}[pad_ahead clk_ports_${clock}_0/A clk_delay_ports_$clock [list $late] $target]
  foreach pin $late {
    puts $skew [format "%-8s %-50s %7.1f ps on the branch" $clock $pin [rising_arrival $pin]]
  }
}
close $skew
detailed_placement
check_placement -verbose

# The repairs leave the trunks, the generator and the delay cells as they are.
set_dont_touch [get_cells [concat $generator $trunk_cells]]
set_dont_touch [get_nets [lmap name $trunk_nets {expr {$name in $register_nets ? [continue] : $name}}]]

save_stage 8_cts

# TIMING WITH THE TREE
# The SDC is read again, so that the port delays count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -digits 1 > $reports/cts_latency.txt
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.txt
report_cell_usage > $reports/cts_cells.txt
set summary [open $reports/cts_timing.txt w]
foreach clock {clk_core clk_tbl clk_mnt} {
  report_clock_slack $clock $summary
}
close $summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/cts_hold.txt
