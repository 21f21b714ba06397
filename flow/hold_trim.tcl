# Hold trim on the routed database: Vt swaps to a slower flavor
# The eco stage repairs hold with a 2 ps margin on sign-off's extraction of
# the first routing, and its route from the guides then replaces that
# routing. In the third closure run this moved two endpoints of each
# revision by up to 5.2 ps, which left hold at FF short by 3.19 ps (A) and
# 0.24 ps (B) (runs/closure_run_3.rst). This stage times the routed
# database on sign-off's extraction of it and mends what misses hold by
# swapping cells on the short path to the next slower flavor (SL to L, L
# to R), which has exactly the same footprint and pins, so no cell moves
# and no wire changes. A swap is kept only if the endpoint's hold slack
# grows and the cell's worst setup slack at SS stays above a floor.
set corners {SS TT FF}
set ::clock_tree_built 1
set previous_db build/eco.odb
source flow/load.tcl
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner build/signoff/eco/parasitics/$corner.spef
}

set hold_target 1.0
set setup_floor 2.0
set ::trim_corners $corners

# The same cell in the next flavor along steps ({SL L L R} is slower),
# or "" where there is none
proc next_flavor {master_name steps} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> base flavor] || ![dict exists $steps $flavor]} {
    return ""
  }
  set master [[ord::get_db] findMaster $base[dict get $steps $flavor]]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

proc slower_flavor {master_name} {
  return [next_flavor $master_name {SL L L R}]
}

proc same_footprint {master other} {
  if {[$master getWidth] != [$other getWidth] || [$master getHeight] != [$other getHeight]
      || [$master getSite] ne [$other getSite]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    set twin [$other findMTerm [$mterm getName]]
    if {$twin eq "NULL"} {
      return 0
    }
    set shapes {}
    set twin_shapes {}
    foreach {term list} [list $mterm shapes $twin twin_shapes] {
      foreach mpin [$term getMPins] {
        foreach box [$mpin getGeometry] {
          lappend $list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    if {$shapes ne $twin_shapes} {
      return 0
    }
  }
  return [expr {[llength [$master getMTerms]] == [llength [$other getMTerms]]}]
}

proc output_pins {inst} {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
}

proc setup_slack {inst} {
  set worst 1e9
  foreach pin [output_pins $inst] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

proc swap_master {inst master} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
}

# Endpoints short of the hold target at any corner, each with the worst
# corner's path
proc short_endpoints {target} {
  set short [dict create]
  foreach corner $::trim_corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $target \
                    -group_path_count 10000 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      set name [get_full_name $endpoint]
      if {![dict exists $short $name] || [get_property $path slack] < [lindex [dict get $short $name] 1]} {
        dict set short $name [list $endpoint [get_property $path slack] $corner]
      }
    }
  }
  return $short
}

set before [short_endpoints $hold_target]
puts "TRIM: [dict size $before] endpoints under $hold_target ps of hold"
set swaps [dict create]
dict for {name entry} $before {
  lassign $entry endpoint slack corner
  set tried [dict create]
  while {[set slack [get_property $endpoint slack_min]] < $hold_target} {
    set path [find_timing_paths -to $endpoint -path_delay min -scenes $corner -group_path_count 1]
    # Cells on the data path from the launching register on, nearest the
    # endpoint first
    set candidates {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      # By the object, since the database escapes the brackets of register
      # names and the timer does not
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst ne "NULL" && ![dict exists $tried [$inst getName]]
          && [slower_flavor [[$inst getMaster] getName]] ne ""} {
        set candidates [linsert $candidates 0 $inst]
      }
    }
    if {[llength $candidates] == 0} {
      break
    }
    set inst [lindex $candidates 0]
    dict set tried [$inst getName] 1
    set master [$inst getMaster]
    set slower [slower_flavor [$master getName]]
    if {![same_footprint $master $slower]} {
      puts "TRIM: [$master getName] and [$slower getName] differ in footprint, [$inst getName] is left"
      continue
    }
    set setup_before [setup_slack $inst]
    swap_master $inst $slower
    set setup_after [setup_slack $inst]
    set hold_after [get_property $endpoint slack_min]
    if {$hold_after <= $slack || ($setup_after < $setup_floor && $setup_after < $setup_before)} {
      puts [format "TRIM: %s to %s left: hold %.2f -> %.2f ps, setup %.2f -> %.2f ps" \
        [$inst getName] [$slower getName] $slack $hold_after $setup_before $setup_after]
      swap_master $inst $master
      continue
    }
    if {![dict exists $swaps [$inst getName]]} {
      dict set swaps [$inst getName] [$master getName]
    }
  }
  puts [format "TRIM hold %s: %.2f ps before, %.2f ps after" $name [lindex $entry 1] [get_property $endpoint slack_min]]
}
dict for {name original} $swaps {
  puts "TRIM swap $name $original -> [[[$block findInst $name] getMaster] getName]"
}
puts "TRIM: [dict size $swaps] cells swapped to a slower Vt"
set after [short_endpoints 0.0]
puts "TRIM: [dict size $after] endpoints miss hold after the swaps"

# Slew misses
# The route from the guides can leave a net a little over the 320 ps limit
# where a weak driver has a long wire (a scan flop's QN with 24 fF in the
# run of runs/register_port_reset.rst). Its driver goes to the next faster
# flavor (R to L, L to SL), which has the same footprint and pins, so again
# no wire changes. A swap is kept only if the pin's slew falls and no
# endpoint newly misses hold at any corner.
proc faster_flavor {master_name} {
  return [next_flavor $master_name {R L L SL}]
}

# Pins over their slew limit, from the timer's report, with their slew
proc slew_misses {} {
  with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  set misses [dict create]
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> name limit slew slack]} {
      dict set misses $name $slew
    } elseif {[string match "*VIOLATED*" $line]} {
      error "TRIM: slew report line not read: $line"
    }
  }
  return $misses
}

set slew_before [slew_misses]
puts "TRIM: [dict size $slew_before] pins over their slew limit"
set slew_swaps [dict create]
set missing [dict size [short_endpoints 0.0]]
dict for {name slew} $slew_before {
  set pin [get_pins $name]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {$inst eq "NULL" || [dict exists $slew_swaps [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set faster [faster_flavor [$master getName]]
  if {$faster eq "" || ![same_footprint $master $faster]} {
    puts "TRIM: no faster twin of [$master getName] for [$inst getName]"
    continue
  }
  swap_master $inst $faster
  set slew_after [dict get [concat [list $name 0.0] [slew_misses]] $name]
  set missing_after [dict size [short_endpoints 0.0]]
  if {$slew_after >= $slew || $missing_after > $missing} {
    puts [format "TRIM: %s to %s left: slew %.2f -> %.2f ps, %d -> %d hold misses" \
      [$inst getName] [$faster getName] $slew $slew_after $missing $missing_after]
    swap_master $inst $master
    continue
  }
  set missing $missing_after
  dict set slew_swaps [$inst getName] [$master getName]
}
dict for {name original} $slew_swaps {
  puts "TRIM swap $name $original -> [[[$block findInst $name] getMaster] getName]"
}
puts "TRIM: [dict size $slew_swaps] cells swapped to a faster Vt"
set slew_after [slew_misses]
dict for {name slew} $slew_before {
  set now [expr {[dict exists $slew_after $name] ? [dict get $slew_after $name] : "within the limit"}]
  puts "TRIM slew $name: $slew ps before, $now after"
}
puts "TRIM: [dict size $slew_after] pins over their slew limit after the swaps"
report_worst_slack -max
report_worst_slack -min

write_db build/eco_trim.odb
