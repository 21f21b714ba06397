set previous_db build/pdn.odb
source flow/load.tcl

# Every flop becomes its scan twin (DFFHQN to SDFH, same drive and Vt) with
# its scan enable on scan_en. Chains are stitched after global placement.
# The reset synchronizers stay plain, since test_mode bypasses them.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
  if {[string match *reset_sync.* [$inst getName]]} {
    incr kept
    continue
  }
  # The masters differ in pins, so the flop is made anew under its own name
  set name [$inst getName]
  set nets [lmap pin {CLK D QN} {[$inst findITerm $pin] getNet}]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach pin {CLK D QN} net $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped, plain flops kept: $kept"

set left {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && ![string match *reset_sync.* [$inst getName]]} {
    lappend left "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $left]} {
  error "flops without a scan twin: [lrange $left 0 9]"
}

write_db build/scan.odb
