# Scan flops: every DFFHQN becomes an SDFHx1 of the same threshold flavour, by
# database edit, because scan_replace crashes on this kit. The chains are
# stitched after global placement.

source $::env(PROJECT_DIR)/flow/common.tcl
read_db $results/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no scan_en net"
}

# flops
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gates from synthesis have their test enable tied low. Tie them to
# scan_en instead, so that shift reaches the flops behind them.
set retied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || $net eq $scan_enable} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr retied
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

global_connect
puts "scan_swap: $swapped flops swapped, $retied clock gates joined to scan_en"

set left [llength [get_cells -quiet -filter "ref_name =~ DFFHQN*"]]
if {$left} {
  error "scan_swap: $left flops were not swapped"
}
write_db $results/2_scan.odb
