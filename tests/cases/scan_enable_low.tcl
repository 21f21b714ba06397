# One scan flop has its SE tied low, so it captures D while its chain shifts
set block [ord::get_db_block]

# The first scan flop by name whose SI comes straight from another's QN
set names {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
foreach name [lsort $names] {
  set flop [$block findInst $name]
  set driver [[[$flop findITerm SI] getNet] getFirstOutput]
  if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "QN"} break
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] case_scan_enable_tie]
set low [odb::dbNet_create $block case_scan_enable_low]
[$tie findITerm L] connect $low
set scan_enable [$flop findITerm SE]
$scan_enable disconnect
$scan_enable connect $low
puts "SE tied low on [$flop getName]"
