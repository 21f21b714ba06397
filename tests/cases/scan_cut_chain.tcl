# One scan flop takes its SI from its own D, so the chain through it is cut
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

set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$flop findITerm D] getNet]
puts "cut before [$flop getName]"
