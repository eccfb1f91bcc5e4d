source [file join [pwd] flow common.tcl]

# Constraints that name a flop would not follow it to its scan twin in this session, so
# they are read again by the stages that time.
open_stage 5_pins 0

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Each rising-edge flop DFFHQNx<n> becomes SDFHx<n> under the same name, with SE on the
# scan enable and SI left open for the stitching after global placement. The flow's
# scan_replace crashes on this kit, so the swap is done on the database. Falling-edge and
# asynchronous flops keep their cells and stay out of the chains.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
global_connect
puts "scan swap: $swapped flops"

close_stage 6_scan_swap
