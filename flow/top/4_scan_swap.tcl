source [file join [file dirname [info script]] common.tcl]

open_stage 3_pdn

# SCAN FLOPS
# Each plain flop becomes the scan flop of the same edge, size and threshold, the clock
# dividers included, and stays in its fence. Both have only QN, so the data path keeps
# its polarity. SE goes to the scan enable port, and SI stays open until the chains are
# stitched after placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $SCAN_ENABLE] getNet]
set swapped 0

foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> edge size vt]} {
    continue
  }
  set scan_master [$db findMaster SDF$edge${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set fence [$inst getRegion]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$fence ne "NULL"} {
    $fence addInst $scan_flop
  }
  incr swapped
}
global_connect

set summary [open $build_dir/reports/scan_swap.txt w]
puts $summary "scan flops: $swapped"
close $summary
puts "scan flops: $swapped"

save_stage 4_scan_swap
