# Hold and slew misses that the trim leaves, mended with new cells
# The trim only swaps Vt twins, so it cannot mend a scan hop from QN to SI
# (no cell between) whose launching flop is RVT already, nor a slow net
# whose driver is SLVT already. This stage times the trimmed database on
# sign-off's extraction of the routed one (the trim changes no wire), puts
# a delay cell in front of each register pin that misses hold at any
# corner, gives the driver of each pin over its slew limit the next
# stronger size that brings the pin under it, and routes the changed nets
# incrementally, the rest of the routing kept. With nothing to mend, the
# trimmed database goes on unchanged.
#
# An incremental detailed route can stop on DRT-1231, a pin of an untouched
# cell without an access point. The make recipe then runs this script again
# with FIX_TRY raised: a later try starts from the first try's edited and
# globally routed database, destroys the wires of the nets on every pin
# that an earlier try reported as well, and routes again.
#
# Port paths are left out: flow/load.tcl reads the SDC before the wires,
# so the reference register of the port budgets is chosen on timing
# without wires, and the stage's port slacks are not sign-off's.
set corners {SS TT FF}
set ::clock_tree_built 1
set try [expr {[info exists ::env(FIX_TRY)] ? $::env(FIX_TRY) : 1}]
file delete -force build/eco_fix.odb

if {$try > 1} {
  set previous_db build/eco_fix_edit.odb
  source flow/load.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
  set block [ord::get_db_block]
  set file [open build/eco_fix_pins.txt]
  set pins [split [string trim [read $file]] "\n"]
  close $file
  set destroyed 0
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    } else {
      set net [[$block findBTerm $pin] getNet]
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    puts "FIX try $try: pin $pin without access point, net [$net getName] routed again ([llength [$net getGuides]] guides)"
  }
  puts "FIX try $try: the wires of $destroyed more nets destroyed"
} else {
  set previous_db build/eco_trim.odb
  source flow/load.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
  set block [ord::get_db_block]
  foreach corner $corners {
    read_spef -corner $corner build/signoff/eco/parasitics/$corner.spef
  }

  # Register pins that miss hold at any corner, on paths from a register
  proc short_register_pins {} {
    set short [dict create]
    foreach corner $::corners {
      foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
          -group_path_count 10000 -endpoint_path_count 1] {
        set endpoint [get_property $path endpoint]
        if {[get_property $endpoint direction] eq "output"
            || [[get_property $path startpoint] is_top_level_port]} {
          continue
        }
        set name [get_full_name $endpoint]
        set slack [get_property $path slack]
        if {![dict exists $short $name] || $slack < [lindex [dict get $short $name] 1]} {
          dict set short $name [list $endpoint $slack]
        }
      }
    }
    return $short
  }

  # Pins over their slew limit, from the timer's report, with their slew
  proc slew_misses {} {
    with_output_to_variable report {
      report_check_types -max_slew -violators
    }
    set misses [dict create]
    foreach line [split $report "\n"] {
      if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> name limit slew slack]} {
        dict set misses $name [list $limit $slew]
      } elseif {[string match "*VIOLATED*" $line]} {
        error "FIX: slew report line not read: $line"
      }
    }
    return $misses
  }

  set short [short_register_pins]
  dict for {name entry} $short {
    puts [format "FIX hold %s: %.2f ps" $name [lindex $entry 1]]
  }
  set slew [slew_misses]
  dict for {name entry} $slew {
    puts [format "FIX slew %s: %.2f ps against %.2f ps" $name [lindex $entry 1] [lindex $entry 0]]
  }
  puts "FIX: [dict size $short] register pins miss hold, [dict size $slew] pins over their slew limit"
  if {[dict size $short] == 0 && [dict size $slew] == 0} {
    puts "FIX: nothing to mend, the trimmed database goes on unchanged"
    file copy -force build/eco_trim.odb build/eco_fix.odb
    exit
  }

  global_route -start_incremental
  set original_insts [dict create]
  foreach inst [$block getInsts] {
    dict set original_insts [$inst getName] [[$inst getMaster] getName]
  }

  # Slew: the driver of the pin takes the next stronger buffer or inverter
  # of its own flavor that brings the pin 10 ps under its limit, timed on
  # sign-off's wires of the net
  set sizes {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24}
  dict for {name entry} $slew {
    lassign $entry limit before
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)(x[0-9]+f?)(_ASAP7_75t_(?:R|L|SL))$} $master -> kind size flavor]} {
      error "FIX: the driver of $name is $master, which this stage does not size"
    }
    set mended 0
    foreach stronger [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {
      set cell [get_lib_cells -quiet */$kind$stronger$flavor]
      if {$cell eq ""} {
        continue
      }
      replace_cell [get_cells -of_objects $driver] [lindex $cell 0]
      set after [get_property [get_pins $name] slew_max]
      puts [format "FIX slew %s: %s as %s gives %.2f ps" $name [$inst getName] $kind$stronger$flavor $after]
      if {$after <= $limit - 10.0} {
        set mended 1
        break
      }
    }
    if {!$mended} {
      error "FIX: no size of $kind$flavor brings $name under its slew limit"
    }
  }

  # Hold: a delay cell in front of each short pin (HB1 adds about 15 ps at
  # FF, HB2 about 25), as long as the pin keeps 40 ps of setup at SS
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R}]
  unset_dont_use $delay_cells
  set inserted 0
  dict for {name entry} $short {
    lassign $entry endpoint slack
    set setup [get_property $endpoint slack_max]
    if {$setup < 40.0} {
      error [format "FIX: %s misses hold by %.2f ps with %.2f ps of setup" $name $slack $setup]
    }
    set cell [expr {$slack > -12.0 ? "HB1xp67_ASAP7_75t_R" : "HB2xp67_ASAP7_75t_R"}]
    incr inserted
    insert_buffer -buffer_cell $cell -load_pins [list $endpoint] \
      -buffer_name fix_hold_$inserted -net_name fix_hold_net_$inserted
  }
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
  puts "FIX: $inserted delay cells inserted"
  dict for {name entry} $short {
    puts [format "FIX hold %s: %.2f ps after, setup %.2f ps (new nets without wires)" \
      $name [get_property [lindex $entry 0] slack_min] [get_property [lindex $entry 0] slack_max]]
  }

  # Legalize the new and resized cells alone
  set moved {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $original_insts $name] || [dict get $original_insts $name] ne [[$inst getMaster] getName]} {
      lappend moved $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "FIX: [llength $moved] cells added or resized"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose

  # Every net on a new or resized cell is routed again, the others keep
  # their wires
  set rerouted [dict create]
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "FIX: [dict size $rerouted] nets to reroute"
  global_route -end_incremental -congestion_report_file build/reports/congestion_fix.rpt
  dict for {name net} $rerouted {
    if {[llength [$net getGuides]] == 0} {
      error "FIX: net $name has no route guide after the incremental global route"
    }
  }
  write_db build/eco_fix_edit.odb
}

detailed_route -output_drc build/reports/fix_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file build/reports/fix_antennas.txt
write_db build/eco_fix.odb
