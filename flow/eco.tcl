# Timing ECO on the routed database
set corners {SS TT FF}
set ::clock_tree_built 1
set previous_db build/detail_route.odb
source flow/load.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
file delete -force build/eco_edit.odb

# Sign-off's parasitics of the routed database. They are extracted in a run
# of their own because extraction drops the router's patches from the
# session, and the router then starts again from millions of markers.
foreach corner $corners {
  read_spef -corner $corner build/signoff/routed/parasitics/$corner.spef
}

# Setup misses are counted at SS, hold misses at every corner. Each proc
# call prints one line a corner and returns the number of missing endpoints.
proc count_misses {label} {
  set total 0
  foreach corner $::corners {
    foreach {delay check} {max setup min hold} {
      if {$check eq "setup" && $corner ne "SS"} {
        continue
      }
      set paths [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
        -group_path_count 10000 -endpoint_path_count 1]
      set worst 0.0
      set sum 0.0
      foreach path $paths {
        set slack [get_property $path slack]
        set sum [expr {$sum + $slack}]
        set worst [expr {min($worst, $slack)}]
      }
      puts [format "ECO %-12s %s %-5s %4d endpoints, worst %6.1f ps, total %8.1f ps" \
        $label $corner $check [llength $paths] $worst $sum]
      incr total [llength $paths]
    }
  }
  return $total
}

# Port skew
# Registers on port paths must be clocked within 5% of the period (at least
# 30 ps) of the clock's mean arrival at its registers, at every corner
# ("Clocks" in the specification). On revision A's layout of ebf82b2 the
# free-register group buffers of the PHY response registers on the east
# edge hung on leaves of a branch whose buffer stands 45 um from its parent,
# and 28 of 1,146 port registers came 59 to 67 ps after the mean at SS
# (sign-off's figures); revision B's routed database of the current RTL
# read up to 97.3 ps here. Each group or leaf buffer that drives a port
# register more than 60% of that limit after the mean at any corner is
# moved up the tree: its input is taken from an ancestor buffer's input
# net, which skips that buffer and those between, about 35 to 40 ps a
# level at SS. Arrivals are the midway latencies of the SDC's own
# clock_arrival procedures, as the port budgets use. Scan and reset ports
# and the scan pins of registers are no port paths here.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc port_register_offsets {clock} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|test_mode|.*_rst_n)} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![regexp {^scan_} [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set registers [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[get_property $end lib_pin_name] ne "D"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "name == CLK"] {
      dict set registers [get_full_name $pin] 1
    }
  }
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    dict set registers [get_full_name $pin] 1
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set rows {}
  dict for {pin corner_times} $pins {
    if {![dict exists $registers [sta::get_full_name $pin]]} {
      continue
    }
    set offsets {}
    dict for {corner time} $corner_times {
      lappend offsets $corner [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
    }
    lappend rows [list $pin $offsets]
  }
  return $rows
}
proc report_port_offsets {label clock} {
  set rows [port_register_offsets $clock]
  foreach corner $::corners {
    set widest 0.0
    set at ""
    foreach row $rows {
      set offset [dict get [lindex $row 1] $corner]
      if {abs($offset) > abs($widest)} {
        set widest $offset
        set at [sta::get_full_name [lindex $row 0]]
      }
    }
    puts [format "ECO port skew %-6s %s %s: %d port registers, widest %.1f ps from the mean at %s" \
      $label $clock $corner [llength $rows] $widest $at]
  }
}
proc pin_latency {inst pin clock} {
  set sta_pin [sta::find_pin [string map {\\ ""} [$inst getName]]/$pin]
  set found [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise 1]
  set latency [dict create]
  dict for {corner time} [dict get $found $clock] {
    dict set latency $corner [sta::time_sta_ui $time]
  }
  return $latency
}
# The level is chosen on the extracted wires before any move: the gain of
# going up to an ancestor buffer's input is the latency from that input to
# the buffer's own at each corner. A buffer goes up to the first level at
# which its port registers come within 75% of the limit after the mean,
# two levels at most, and never to one at which any of them would come
# more than 75% of the limit before it. The estimate leaves out the moved
# buffer's new input wire and the load it adds to its new net, a few ps,
# and the quarter of the limit left (14.7 ps at 850 MHz) is for those. Above two levels the input would
# hang on a trunk net that clocks an eighth of the die (on revision B that
# net alone took 122 ps at SS), and the new wire to the east edge would
# make every register below it later. Moves are not judged one after another: a net whose
# pins change loses its extracted wire, and the tree below it then reads
# tens of ps early until it is routed again.
proc late_port_moves {clock limit} {
  set late [dict create]
  set earliest [dict create]
  set latest [dict create]
  foreach row [port_register_offsets $clock] {
    set driver [net_driver [[sta::sta_to_db_pin [lindex $row 0]] getNet]]
    if {$driver eq ""} {
      continue
    }
    set name [$driver getName]
    dict for {corner offset} [lindex $row 1] {
      if {$offset > 0.6 * $limit} {
        dict set late $name $driver
      }
      if {![dict exists $earliest $name $corner] || $offset < [dict get $earliest $name $corner]} {
        dict set earliest $name $corner $offset
      }
      if {![dict exists $latest $name $corner] || $offset > [dict get $latest $name $corner]} {
        dict set latest $name $corner $offset
      }
    }
  }
  set moves [dict create]
  dict for {name driver} $late {
    if {![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set own [pin_latency $driver A $clock]
    set inst $driver
    for {set level 1} {$level <= 2} {incr level} {
      set parent [net_driver [[$inst findITerm A] getNet]]
      if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
        break
      }
      set above [pin_latency $parent A $clock]
      set fits 1
      set early 0
      dict for {corner offset} [dict get $earliest $name] {
        set gain [expr {[dict get $own $corner] - [dict get $above $corner]}]
        if {$offset - $gain < -0.75 * $limit} {
          set early 1
        }
        if {[dict get $latest $name $corner] - $gain > 0.75 * $limit} {
          set fits 0
        }
      }
      if {$early} {
        break
      }
      dict set moves $name [[$parent findITerm A] getNet]
      set chosen_level $level
      if {$fits} {
        break
      }
      set inst $parent
    }
    if {[dict exists $moves $name]} {
      puts [format "ECO port skew: %s up %d level(s), latest register %.1f ps after the mean at SS before" \
        $name $chosen_level [dict get $latest $name SS]]
    } else {
      puts "ECO port skew: $name stays, one level up would put its registers too early"
    }
  }
  puts "ECO: [dict size $moves] clock buffers of late port registers to move up"
  return $moves
}
set skew_clock core_clk
set skew_limit [expr {max(0.05 * [get_property [get_clocks $skew_clock] period], 30.0)}]
report_port_offsets before $skew_clock
set skew_moves [late_port_moves $skew_clock $skew_limit]

set misses [count_misses before]
report_worst_slack -max
report_worst_slack -min

# repair_design leaves inputs under case analysis alone. test_mode is 0 in
# every functional timing and reaches nine loads straight from its pin
# (617 ps of slew at SS after global route), so it gets a buffer by the pin.
set port_net [$block findNet test_mode]
set buffer_port [expr {[llength [$port_net getITerms]] > 1}]

# Nothing to mend: the routed database goes on unchanged
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "ECO: $electrical slew and capacitance misses"
if {$misses == 0 && !$buffer_port && $electrical == 0 && [dict size $skew_moves] == 0} {
  puts "ECO: no timing or electrical miss on the routed database, so it is copied unchanged"
  file copy -force build/detail_route.odb build/eco.odb
  exit
}

# Fillers would block the new cells. The routed database has none yet,
# but a database read back from the final stage has.
remove_fillers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

set original_insts [dict create]
foreach inst [$block getInsts] {
  dict set original_insts [$inst getName] [[$inst getMaster] getName]
}

# The port skew moves; both nets of each moved input are routed again.
# The offsets after the moves read the changed nets without wires, so they
# are early by those nets' wire delay.
set skew_nets [dict create]
dict for {name net} $skew_moves {
  set iterm [[$block findInst $name] findITerm A]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set skew_nets [$old_net getName] $old_net
  dict set skew_nets [$net getName] $net
  puts "ECO port skew: $name from [$old_net getName] to [$net getName]"
}
report_port_offsets after $skew_clock
count_misses "after skew"

# Setup by Vt swap
# A cell on a missing SS path takes the next faster flavor of the same cell
# (R to L, L to SL), which has exactly the same footprint and pins, so no
# cell moves and no wire changes. A swap is kept only if the endpoint gains
# and the cell keeps its hold slack, because most of these paths start at
# PHY inputs whose delay cells are there for hold at FF.
set setup_margin 5.0
set hold_floor 5.0

proc faster_flavor {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> base flavor]} {
    return ""
  }
  set next [dict get {R L L SL} $flavor]
  set master [[ord::get_db] findMaster $base$next]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

proc pin_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $shapes
}

proc same_footprint {master other} {
  if {[$master getWidth] != [$other getWidth] || [$master getHeight] != [$other getHeight]
      || [$master getSite] ne [$other getSite]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    set twin [$other findMTerm [$mterm getName]]
    if {$twin eq "NULL" || [pin_shapes $mterm] ne [pin_shapes $twin]} {
      return 0
    }
  }
  return [expr {[llength [$master getMTerms]] == [llength [$other getMTerms]]}]
}

proc output_pins {inst} {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
}

proc hold_slack {inst} {
  set worst 1e9
  foreach pin [output_pins $inst] {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  return $worst
}

proc swap_master {inst master} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
}

set swaps [dict create]
set endpoints {}
foreach path [find_timing_paths -path_delay max -scenes SS -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
  lappend endpoints [get_property $path endpoint]
}
foreach endpoint $endpoints {
  set tried [dict create]
  while {[set slack [get_property $endpoint slack_max]] < $setup_margin} {
    set path [find_timing_paths -to $endpoint -path_delay max -scenes SS -group_path_count 1]
    set start [get_full_name [get_property $path startpoint]]

    # Data cells on the path, slowest first
    set candidates {}
    set previous ""
    set on_data_path 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_full_name $pin] eq $start} {
        set on_data_path 1
      }
      if {$on_data_path && $previous ne "" && [get_property $pin direction] eq "output"} {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && ![dict exists $tried [$inst getName]]
            && [faster_flavor [[$inst getMaster] getName]] ne ""} {
          lappend candidates [list $inst [expr {$arrival - $previous}]]
        }
      }
      set previous $arrival
    }
    if {[llength $candidates] == 0} {
      break
    }
    set inst [lindex [lsort -real -decreasing -index 1 $candidates] 0 0]
    dict set tried [$inst getName] 1

    set master [$inst getMaster]
    set faster [faster_flavor [$master getName]]
    if {![same_footprint $master $faster]} {
      puts "ECO: [$master getName] and [$faster getName] differ in footprint, [$inst getName] is left"
      continue
    }
    set hold_before [hold_slack $inst]
    swap_master $inst $faster
    set hold_after [hold_slack $inst]
    if {[get_property $endpoint slack_max] <= $slack
        || ($hold_after < $hold_floor && $hold_after < $hold_before)} {
      swap_master $inst $master
      continue
    }
    if {![dict exists $swaps [$inst getName]]} {
      dict set swaps [$inst getName] [$master getName]
    }
  }
  puts [format "ECO setup %s: %.1f ps" [get_full_name $endpoint] [get_property $endpoint slack_max]]
}
dict for {name original} $swaps {
  puts "ECO swap $name $original -> [[[$block findInst $name] getMaster] getName]"
}
puts "ECO: [dict size $swaps] cells swapped to a faster Vt"
count_misses "after swaps"

# Slew and capacitance on the extracted wires
# Global route repairs slew with a 20% margin, but a few nets come out of
# detailed routing slower than their estimate (394.6 ps against Liberty's
# 320 ps at SS on the closure run's u_user_queues.broadcast_data[23]). The
# routed nets are judged here on sign-off's extraction and repaired with a
# 10% margin, which covers the step from the estimate of a new buffer's
# wires to their routed length. Nets of new and resized cells are rerouted
# below.
report_check_types -max_slew -max_capacitance -violators
repair_design -slew_margin 10 -cap_margin 10 -verbose
report_check_types -max_slew -max_capacitance -violators
count_misses "after slew"

# Nets that routing made slower than repair sees
# repair_design judges a net by its own wire estimate, and a routed net that
# runs on M2 and M3 can read much slower on the extraction. On revision A's
# routed database of 66cd0e7, a BUFx16f with a 26.9 ps output edge reached
# clock-gate enables at 328 ps through 46 fF of routed wire, and repair left
# it. Every net that still has a pin over 90% of Liberty's 320 ps on the
# extraction keeps its cells and is routed again at double spacing, which
# takes most of the coupling off its wire capacitance. Nets driven by a
# port are left to the port buffer below.
# The rule widens no wire. With double width as well, revision A's route
# from the guides stalled at about 420 markers, 393 of them Rect Only on
# M2 and M5 (the kit's rectangles-only rule), after 11 passes; the width
# was the one rule that the clean first route did not have, and the tree's
# rule of double spacing alone has always routed clean
# (runs/closure_run_3.rst).
create_ndr -name eco_spaced -spacing {M2:M7 *2}
set spaced_rule [$block findNonDefaultRule eco_spaced]
set_max_transition [expr {0.9 * 320.0}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slow_report [sta::redirect_string_end]
set_max_transition 320.0 [current_design]
set spaced_nets [dict create]
foreach line [split $slow_report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[llength [$net getBTerms]] == 0} {
    dict set spaced_nets [$net getName] $net
  }
}
dict for {name net} $spaced_nets {
  $net setNonDefaultRule $spaced_rule
  puts "ECO spaced $name"
}
puts "ECO: [dict size $spaced_nets] nets to route again at double spacing"

# Hold by delay cells
# The HB cells are barred everywhere else and freed here, as at global
# route. What repair_timing leaves (RSZ-0064) gets a delay cell in front of
# the endpoint's own pin. The margin is kept small to keep the reroute
# small: at 5 ps, repair added 449 cells for 97 missing endpoints.
set hold_margin 2.0
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -verbose

set inserted 0
for {set round 1} {$round <= 3} {incr round} {
  set short {}
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      if {[get_property $endpoint direction] ne "output"} {
        dict set short [get_full_name $endpoint] $endpoint
      }
    }
  }
  if {[dict size $short] == 0} {
    break
  }
  dict for {name endpoint} $short {
    # HB1 adds about 15 ps at FF, HB2 about 25
    set cell [expr {[get_property $endpoint slack_min] > -12.0 ? "HB1xp67_ASAP7_75t_R" : "HB2xp67_ASAP7_75t_R"}]
    incr inserted
    insert_buffer -buffer_cell $cell -load_pins [list $endpoint] \
      -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
  }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
puts "ECO: $inserted delay cells inserted at endpoints after repair_timing"

if {$buffer_port} {
  set pin_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net test_mode -buffer_name eco_port_buffer_test_mode \
    -location [list [expr {[$pin_box xCenter] / double($dbu)}] [expr {[$pin_box yCenter] / double($dbu) - 2.0}]]
  puts "ECO: test_mode buffered by its pin"
}
count_misses "after hold"
report_worst_slack -max
report_worst_slack -min

# Legalize the new and resized cells alone
# Cells that repair resized to another footprint move with the new ones
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original_insts $name]
      && [dict get $original_insts $name] ne [[$inst getMaster] getName]
      && ![same_footprint [[ord::get_db] findMaster [dict get $original_insts $name]] [$inst getMaster]]} {
    lappend resized $inst
  }
}
puts "ECO: [llength $resized] cells resized to another footprint"
set new_insts {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $original_insts [$inst getName]]} {
    lappend new_insts $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: [llength $new_insts] cells added"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# Every net on a new or resized cell, and every net at double spacing, is
# routed afresh
set rerouted [dict create]
foreach inst [concat $new_insts $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
set rerouted [dict merge $rerouted $spaced_nets $skew_nets]
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $rerouted] nets to reroute"
global_route -end_incremental -congestion_report_file build/reports/congestion_eco.rpt

# The route runs in sessions of its own (flow/eco_route.tcl), because the
# router ends the session on DRT-1231 and make then runs it again.
write_db build/eco_edit.odb
