# Register balancing of the top's core_clk tree

# A partition whose registers arrive late takes its tap's input one level
# up the trunk, onto the input net of the buffer that drives it
proc lift_tap {pin} {
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set tap [$driver getInst]
  set input [$tap findITerm A]
  if {$input eq "NULL"} {
    return {}
  }
  set old_net [$input getNet]
  set trunk_driver [$old_net getFirstOutput]
  if {$trunk_driver eq "NULL" || ![string match BUF* [[[$trunk_driver getInst] getMaster] getName]]} {
    return {}
  }
  set parent [[[$trunk_driver getInst] findITerm A] getNet]
  $input disconnect
  $input connect $parent
  return [list $old_net $parent]
}

# The clock gate that a register clock pin sits behind, or none
proc gate_of {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] == 0} {
      return ""
    }
    set inst [get_cells -of_objects [lindex $drivers 0]]
    if {[string match ICG* [get_property $inst ref_name]]} {
      return $inst
    }
    set input [get_pins -quiet [get_full_name $inst]/A]
    if {[llength $input] == 0} {
      return ""
    }
    set net [get_nets -of_objects $input]
  }
}

# Register groups by clock gate and leaf net, partitions left out
proc register_groups {clock} {
  set groups {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "roi_lane"} {
      continue
    }
    set gate [gate_of $pin]
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend groups [list $gate $net] [list $pin [get_property $pin arrival_max_rise]]
  }
  return $groups
}

proc mean_arrival {sinks} {
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [lindex $sink 1]}]
  }
  return [expr {$total / [llength $sinks]}]
}

# A clock gate whose registers arrive late moves its clock pin one level
# up the tree, onto the input net of the buffer that drives it
proc lift_gate {gate} {
  set block [ord::get_db_block]
  set clock_pin [[sta::sta_to_db_inst $gate] findITerm CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $parent
  return 1
}

# Rounds of delaying early groups, and of lifting late gates where asked,
# until every group's mean arrival lies within the window of the target
proc balance_to_target {clock target window {rounds 8} {lift 0}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set groups [register_groups $clock]
    set late_gates {}
    set early {}
    set gate_groups {}
    dict for {key sinks} $groups {
      dict incr gate_groups [lindex $key 0]
    }
    dict for {key sinks} $groups {
      lassign $key gate net
      set mean [mean_arrival $sinks]
      if {$lift && $mean > $target + $window && $gate ne ""} {
        dict set late_gates $gate 1
      } elseif {$mean < $target - $window} {
        lappend early [list $net $sinks $gate]
      }
    }
    set lifted 0
    foreach gate [dict keys $late_gates] {
      incr lifted [lift_gate $gate]
    }
    # Moved pins leave the estimate stale, and insert_buffer refuses to
    # start on a stale estimate (EST-0104)
    estimate_parasitics -placement
    set inserted 0
    foreach entry $early {
      lassign $entry net sinks gate
      set pins [lmap sink $sinks {lindex $sink 0}]

      # A gate that drives its registers directly is delayed as a whole,
      # on its clock pin, which also leaves its enable more time
      if {$gate ne "" && [dict get $gate_groups $gate] == 1
          && [get_full_name [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]] eq $net} {
        set pins [get_pins [get_full_name $gate]/CLK]
        set net [get_full_name [get_nets -of_objects $pins]]
      }
      set x 0
      set y 0
      foreach pin $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      }
      set count [llength $pins]
      set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
      set name clkbal_${clock}_${round}_$inserted
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net] -load_pins $pins -location $location \
        -buffer_name $name -net_name ${name}_net
      incr inserted
    }
    puts [format "clock balance %s round %d: target %.1f ps, %d gates lifted, %d leaves delayed" \
            $clock $round $target $lifted $inserted]
    if {$lifted + $inserted == 0} {
      break
    }
  }
}

# Clock gate splitting. Below a gate the tree builder put two or three
# buffer levels, so that a gate of 34 to 213 registers clocked them 80 to
# 130 ps after its own clock pin and well after the ungated registers
# (R15). Each gate's loads are split by location, halving the longer side
# until a cluster has at most max_loads loads within max_span of half
# perimeter, and a copy of the gate at each cluster's centre drives it
# directly. Split by count alone, a bank entry's 15 registers still spread
# over 34 fF and read 153 ps of clock slew at SS.
proc load_clusters {loads max_loads max_span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $max_loads && $x_span + $y_span <= $max_span} {
    return [list $loads]
  }
  set axis [expr {$x_span >= $y_span ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set cut [expr {[llength $sorted] / 2}]
  return [concat [load_clusters [lrange $sorted 0 [expr {$cut - 1}]] $max_loads $max_span] \
            [load_clusters [lrange $sorted $cut end] $max_loads $max_span]]
}

proc split_clock_gates {max_loads max_span} {
  set block [ord::get_db_block]
  set gates 0
  set copies 0
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set clusters [load_clusters $loads $max_loads [ord::microns_to_dbu $max_span]]

    # A gate left away from its one cluster moves to the cluster's centre.
    # The placer had put a request slot's gate 30 um from its ten
    # registers, which read 107 ps of clock slew at SS and arrived last of
    # the top's registers (R29).
    if {[llength $clusters] <= 1} {
      set xs [lmap load $loads {lindex $load 1}]
      set ys [lmap load $loads {lindex $load 2}]
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {[llength $loads] > 0 && $span > [ord::microns_to_dbu $max_span]} {
        set x 0
        set y 0
        foreach load $loads {
          set x [expr {$x + [lindex $load 1]}]
          set y [expr {$y + [lindex $load 2]}]
        }
        $inst setLocation [expr {$x / [llength $loads] - [$master getWidth] / 2}] \
          [expr {$y / [llength $loads] - [$master getHeight] / 2}]
        incr moved
      }
      continue
    }
    set index 0
    foreach cluster $clusters {
      set x 0
      set y 0
      foreach load $cluster {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
      }
      set x [expr {$x / [llength $cluster] - [$master getWidth] / 2}]
      set y [expr {$y / [llength $cluster] - [$master getHeight] / 2}]
      if {$index == 0} {
        $inst setLocation $x $y
        incr index
        continue
      }
      set copy [odb::dbInst_create $block $master [$inst getName]_split$index]
      foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net ne "NULL" && [$iterm getIoType] eq "INPUT"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect $pin_net
        }
      }
      set copy_net [odb::dbNet_create $block [$net getName]_split$index]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach load $cluster {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr index
      incr copies
    }
    incr gates
  }
  puts "clock gates split: $gates gates, $copies copies added, $moved gates moved to their registers"
}

# A partition's core_clk insertion delay, from its view at SS
proc partition_core_insertion {} {
  set library build/roi_lane/roi_lane_ss.lib
  set channel [open $library]
  set text [read $channel]
  close $channel
  if {![regexp {pin\s*\(\s*"?core_clk"?\s*\)\s*\{\s*timing\(\)\s*\{[^\}]*clock_tree_path[^\}]*values\("([0-9.]+)"\)} $text -> delay]} {
    error "no clock tree path on core_clk in $library"
  }
  regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit
  return [expr {$delay * [dict get {ps 1.0 ns 1000.0} $unit]}]
}

# Groups balanced again on routed clock nets. The target is the arrival
# that a given share of the top's registers reach. Groups later than the
# target can't be pulled in, only lifted. A group more than 20 ps before the target
# gets a BUFx4 in front of it each round, on its gate's clock pin where
# the gate drives it alone, unless launch_margin is given and a path that
# the group launches has less setup slack than that. A gate whose group is
# more than late ps (40) after it moves up one level of the tree, and so
# does the tap of a partition whose registers arrive that late. Returns the
# nets that lost or gained a lifted gate's clock pin.
proc balance_on_routes {label share rounds {launch_margin ""} {late 40}} {
  set lifted_nets {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] ne "roi_lane"} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    set arrivals [lsort -real $arrivals]
    set target [lindex $arrivals [expr {int($share * ([llength $arrivals] - 1))}]]
    set groups [register_groups core_clk]
    set gate_groups {}
    dict for {key sinks} $groups {
      dict incr gate_groups [lindex $key 0]
    }
    set delayed 0
    set lifted 0
    set kept 0
    dict for {key sinks} $groups {
      lassign $key gate net
      set mean [mean_arrival $sinks]
      set pins [lmap sink $sinks {lindex $sink 0}]
      set direct [expr {$gate ne "" && [dict get $gate_groups $gate] == 1
                        && [get_full_name [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]] eq $net}]
      if {$mean > $target + $late && $direct} {
        set clock_pin [[sta::sta_to_db_inst $gate] findITerm CLK]
        set old_net [$clock_pin getNet]
        if {[lift_gate $gate]} {
          lappend lifted_nets $old_net [$clock_pin getNet]
          incr lifted
        }
        continue
      }
      if {$mean >= $target - 20} {
        continue
      }
      if {$launch_margin ne "" && [launch_slack $pins] < $launch_margin} {
        incr kept
        continue
      }
      if {$direct} {
        set pins [get_pins [get_full_name $gate]/CLK]
        set net [get_full_name [get_nets -of_objects $pins]]
      }
      set box [[sta::sta_to_db_pin [lindex $pins 0]] getBBox]
      set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
      set name clk[string tolower $label]_${round}_$delayed
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net] -load_pins $pins -location $location \
        -buffer_name $name -net_name ${name}_net
      incr delayed
    }
    # Partitions, by their pin's arrival and their own insertion
    foreach inst [partitions] {
      set pin [get_pins [$inst getName]/core_clk]
      set arrival [expr {[get_property $pin arrival_max_rise] + [partition_core_insertion]}]
      if {$arrival > $target + $late} {
        set nets [lift_tap [$inst findITerm core_clk]]
        if {[llength $nets]} {
          lappend lifted_nets {*}$nets
          incr lifted
        }
        continue
      }
      if {$arrival >= $target - 20} {
        continue
      }
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMax]]]
      set name clk[string tolower $label]_${round}_$delayed
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin -location $location \
        -buffer_name $name -net_name ${name}_net
      incr delayed
    }
    puts [format "$label: clock round %d, target %.1f ps, top registers %.1f to %.1f ps, %d groups delayed, %d gates lifted, %d kept for setup" \
            $round $target [lindex $arrivals 0] [lindex $arrivals end] $delayed $lifted $kept]
  }
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "roi_lane"} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  puts [format "$label: top registers %.1f to %.1f ps after balancing" [lindex $arrivals 0] [lindex $arrivals end]]
  return $lifted_nets
}

# Worst setup slack of the paths that a group of registers launches
proc launch_slack {clock_pins} {
  set worst 1e9
  foreach pin $clock_pins {
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Setup misses that the data path can't recover in the ECO take time from
# the clock: the capture group of a failing endpoint gets a BUFx4 ahead of
# it, on its gate's clock pin where the gate drives it alone, when every
# register of the group has more than hold_margin ps of hold slack at its
# data input (the scan inputs' misses go to the hold repair after it), the
# paths that the group launches have more than launch_margin ps of setup
# slack, and the group stays within late ps after the median. In R32 and
# R35 the ECO's repair left crossbar paths to bank 1's entries at -19.5 ps.
# An SRAM is never delayed: the output queue's went from 351 to 401 ps and
# set the skew at 119.8 ps (R37), while its write data met without the
# delay in R35. With the buffer's delay added to the arrival instead, no
# group at all was delayed (R39).
proc delay_failing_captures {label hold_margin launch_margin late} {
  set arrivals [lsort -real [lmap pin [all_registers -clock [get_clocks core_clk] -clock_pins] {get_property $pin arrival_max_rise}]]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set group_of {}
  set groups [register_groups core_clk]
  set gate_groups {}
  dict for {key sinks} $groups {
    dict incr gate_groups [lindex $key 0]
    foreach sink $sinks {
      dict set group_of [get_full_name [lindex $sink 0]] $key
    }
  }
  # The paths go stale once a buffer is in, so their endpoints are read first
  set failing {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -slack_max 0 -sort_by_slack] {
    lappend failing [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set done {}
  set delayed 0
  foreach entry $failing {
    lassign $entry endpoint_name slack
    set endpoint [get_pins $endpoint_name]
    set cell [get_cells -of_objects $endpoint]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $clock_pin] != 1 || ![dict exists $group_of [get_full_name $clock_pin]]} {
      continue
    }
    set key [dict get $group_of [get_full_name $clock_pin]]
    if {[dict exists $done $key]} {
      continue
    }
    dict set done $key 1
    lassign $key gate net
    set sinks [dict get $groups $key]
    set pins [lmap sink $sinks {lindex $sink 0}]
    if {[string match fakeram* [get_property [get_cells -of_objects [lindex $pins 0]] ref_name]]} {
      continue
    }
    if {[mean_arrival $sinks] > $median + $late || [launch_slack $pins] < $launch_margin} {
      continue
    }
    set hold 1e9
    foreach pin $pins {
      foreach input [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == D"] {
        set input_hold [get_property $input slack_min]
        if {$input_hold ne "INF" && $input_hold < $hold} {
          set hold $input_hold
        }
      }
    }
    if {$hold < $hold_margin} {
      continue
    }
    if {$gate ne "" && [dict get $gate_groups $gate] == 1
        && [get_full_name [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]] eq $net} {
      set pins [get_pins [get_full_name $gate]/CLK]
      set net [get_full_name [get_nets -of_objects $pins]]
    }
    set box [[sta::sta_to_db_pin [lindex $pins 0]] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    set name clk[string tolower $label]_capture_$delayed
    puts [format "$label: capture group of %s (%.1f ps) delayed, hold slack %.1f ps" $endpoint_name $slack $hold]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net] -load_pins $pins -location $location \
      -buffer_name $name -net_name ${name}_net
    incr delayed
  }
  puts "$label: $delayed capture groups delayed for setup"
}

# An SRAM clock pin behind a BUFx4 that a balance round put there, and
# later than the target by more than margin ps, gets that buffer as a
# BUFx12f. A BUFx4 took 60 ps to drive the pin from outside the macro and
# left three SRAMs the latest sinks of the top (R33).
proc resize_sram_balance_buffers {label target margin} {
  set resized 0
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set buffer [get_cells -of_objects $driver]
    if {[get_property $buffer ref_name] ne "BUFx4_ASAP7_75t_L" || $arrival <= $target + $margin} {
      continue
    }
    puts [format "$label: SRAM clock %s at %.1f ps, %s resized to BUFx12f" [get_full_name $pin] $arrival [get_full_name $buffer]]
    replace_cell $buffer BUFx12f_ASAP7_75t_L
    incr resized
  }
  return $resized
}

# Every net of a clock's network, from its port through buffers,
# inverters and clock gates
proc clock_network_nets {port} {
  set found {}
  set nets [get_nets [get_name [get_ports $port]]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          foreach next [get_nets -quiet -of_objects $output] {
            if {$next ne "NULL"} {
              lappend nets $next
            }
          }
        }
      }
    }
  }
  return $found
}

proc pin_centre {pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock nets whose registers see more slew than the limit. The loads
# beyond 40 um from the driver, or else those beyond the median distance,
# move behind a BUFx12f at their centre. Where every load is that far,
# all of them move: a repeater that the tree builder had put halfway along
# a 150 um ring clock net still drove six status registers over 74 um,
# which read 109 ps of clock slew at TT after routing (R27). Only register
# loads count, since the limit is the registers' own.
proc split_slow_clock_nets {label limit} {
  set far_distance [ord::microns_to_dbu 40.0]
  set split 0
  foreach port {core_clk ring_clk} {
    foreach net [clock_network_nets $port] {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $driver] != 1 || [llength $loads] < 2} {
        continue
      }
      set worst 0.0
      foreach load $loads {
        set cell [get_cells -of_objects $load]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
          continue
        }
        set worst [expr {max($worst, [get_property $load slew_max_rise])}]
      }
      if {$worst <= $limit} {
        continue
      }
      lassign [pin_centre $driver] driver_x driver_y
      set ranked {}
      foreach load $loads {
        lassign [pin_centre $load] x y
        lappend ranked [list $load [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
      }
      set far {}
      foreach load $ranked {
        if {[lindex $load 1] > $far_distance} {
          lappend far $load
        }
      }
      if {[llength $far] == 0} {
        set far [lrange [lsort -real -index 1 $ranked] [expr {[llength $ranked] / 2}] end]
      }
      set x 0
      set y 0
      foreach load $far {
        set x [expr {$x + [lindex $load 2]}]
        set y [expr {$y + [lindex $load 3]}]
      }
      set location [list [ord::dbu_to_microns [expr {$x / [llength $far]}]] [ord::dbu_to_microns [expr {$y / [llength $far]}]]]
      set name clksplit_[string tolower $label]_$split
      puts [format "clock net %s: %.1f ps at its registers, %d of %d loads behind %s" [get_full_name $net] $worst \
              [llength $far] [llength $loads] $name]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net -load_pins [lmap load $far {lindex $load 0}] \
        -location $location -buffer_name $name -net_name ${name}_net
      incr split
    }
  }
  puts "$label: $split clock nets split"
}
