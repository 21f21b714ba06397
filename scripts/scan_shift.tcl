# Scan-stitched netlist of a placed database and the chains traced through it
set database build/detail_place.odb
if {[info exists ::env(SCAN_DB)]} {
  set database $::env(SCAN_DB)
}
set work $::env(SCAN_WORK)
read_db $database
set block [ord::get_db_block]

# A bad input edits the netlist here, in memory only
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  source $::env(SCAN_EDIT)
}

# Functional clock enables low, so every gate opens through SE alone
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_check_tie]
set enable_low [odb::dbNet_create $block scan_check_enable_low]
[$tie findITerm L] connect $enable_low
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm ENA]
  $enable disconnect
  $enable connect $enable_low
  incr gates
}
puts "clock gates with ENA tied low: $gates"

# Netlist without the cells that have no signal pins
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]
  if {[llength $signals] == 0 && [lsearch $physical [$master getName]] < 0} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $work/fulmar_mudl.v

# Scan flops and scan outputs that a net reaches, through buffers and
# inverters, each with the inversions on its way
proc reached {net} {
  set found {}
  set visit [list [list $net 0]]
  while {[llength $visit]} {
    set visit [lassign $visit entry]
    lassign $entry net inverted
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop [$inst getName] $inverted]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend visit [list $output [expr {$inverted ^ [string match INV* $master]}]]
        }
      }
    }
  }
  return $found
}

set failures 0
proc fail {message} {
  global failures
  puts "SCAN SHIFT FAIL $message"
  incr failures
}

set chained [dict create]
set lengths {}
set inversions {}
for {set chain 0} {$chain <= 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inverted 0
  set ended 0
  while {$net ne "NULL"} {
    set found [reached $net]
    if {[llength $found] == 0} {
      fail "chain $chain is cut after $length flops: net [$net getName] reaches no scan flop and no scan output"
      break
    }
    if {[llength $found] > 1} {
      set names [join [lmap entry $found {lindex $entry 1}] ", "]
      fail "chain $chain forks after $length flops: net [$net getName] reaches $names"
      break
    }
    lassign [lindex $found 0] kind name path_inverted
    set inverted [expr {$inverted ^ $path_inverted}]
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $name"
      }
      set ended 1
      break
    }
    if {[dict exists $chained $name]} {
      fail "chain $chain reaches $name, already on chain [dict get $chained $name]"
      break
    }
    dict set chained $name $chain
    incr length
    set inverted [expr {$inverted ^ 1}]
    set net [[[$block findInst $name] findITerm QN] getNet]
  }
  if {!$ended && $net eq "NULL"} {
    fail "chain $chain: QN of its flop $length is unconnected"
  }
  lappend lengths $length
  lappend inversions $inverted
  if {$ended} {
    puts "chain $chain: $length flops, [expr {$inverted ? {inverted} : {not inverted}}] at scan_out"
  }
}

set unchained {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    lappend unchained [$inst getName]
  }
}
puts "scan flops: [expr {[dict size $chained] + [llength $unchained]}], on chains: [dict size $chained]"
if {[llength $unchained]} {
  fail "[llength $unchained] scan flops are on no chain, among them [join [lrange [lsort $unchained] 0 2] ", "]"
}

# Chain description for the testbench, chain 0 in the lowest bits
set out [open $work/chains.svh w]
puts $out "localparam logic \[17*16-1:0\] CHAIN_LENGTHS = {[join [lmap length [lreverse $lengths] {format "16'd%d" $length}] {, }]};"
puts $out "localparam logic \[16:0\] CHAIN_INVERTED = 17'b[join [lreverse $inversions] {}];"
close $out

if {$failures} {
  exit 1
}
