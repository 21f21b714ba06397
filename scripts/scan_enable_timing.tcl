# scan_en against the shift budget on a layout, for the loads of each clock
set database $::env(SCAN_EN_DB)
set corner $::env(SCAN_EN_CORNER)
if {$corner ni {SS FF}} {
  error "corner must be SS or FF"
}
set failures 0
proc fail {message} {
  global failures
  puts "SCAN ENABLE FAIL $message"
  incr failures
}

# The flow's constraints time scan_en. Sign-off holds it constant in both
# of its modes, so this is the only check of these paths on the layout.
set corners [list $corner]
set previous_db $database
set ::clock_tree_built [expr {[info exists ::env(SCAN_EN_SPEF)] ? 1 : 0}]
source flow/load.tcl
if {[info exists ::env(SCAN_EN_EXTRA_SDC)]} {
  source $::env(SCAN_EN_EXTRA_SDC)
}
if {[info exists ::env(SCAN_EN_SPEF)]} {
  read_spef $::env(SCAN_EN_SPEF)
  set parasitics "sign-off's parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates, ideal clocks"
}

# Worst path to the loads of each clock
set check [expr {$corner eq "SS" ? "max" : "min"}]
set kind [expr {$corner eq "SS" ? "setup" : "hold"}]
foreach clock {core_clk reg_clk} {
  set paths [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $check \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    fail "$corner $clock: no timed path from scan_en"
    continue
  }
  set endpoints [llength $paths]
  set path [lindex $paths 0]
  foreach other $paths {
    if {[get_property $other slack] < [get_property $path slack]} {
      set path $other
    }
  }
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "%s %s %s: %d endpoints, worst slack %.1f ps at %s, %s" \
    $corner $clock $kind $endpoints $slack $endpoint $parasitics]
  report_checks -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $check -fields {slew capacitance fanout} -digits 1 >> $::env(SCAN_EN_WORK)/${corner}_$clock.rpt
  if {$slack < 0} {
    fail "$corner $clock $kind slack [format %.1f $slack] ps at $endpoint"
  }
}

if {$failures} {
  exit 1
}
puts "SCAN ENABLE PASS $corner"
