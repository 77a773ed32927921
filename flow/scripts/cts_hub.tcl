# The top's clock trees, with the SRAMs hung on the register tree, then
# setup and hold repair on propagated clocks

set design $::env(DESIGN)
source flow/scripts/settings.tcl
source flow/scripts/common.tcl
set start [clock seconds]

load_stage 3_place {ss ff}
set_layers
set_placement_padding -global -left $hub_cell_padding -right $hub_cell_padding
estimate_parasitics -placement

set block [ord::get_db_block]

# The clock gate wrapper gives ICGx1 RVT. Under the top's gates, which
# drive 8 to 130 registers, that cell and the buffer level below it put the
# gated registers 80 to 190 ps behind the ungated ones. ICGx4 LVT takes
# about 20 ps of that away and drives a cleaner edge into its subtree.
foreach cell [get_cells -hier -filter "ref_name == ICGx1_ASAP7_75t_R"] {
  replace_cell $cell ICGx4_ASAP7_75t_L
}
source flow/scripts/clock_balance_hub.tcl
split_clock_gates 16 20.0

# Scan enable, planned anew. The gate copies joined the enable nets that
# placement had buffered for the original gates, so that ten-load nets
# spanned up to 186 um of the band and read 580 ps of slew at the copies'
# test inputs (R17). Every buffer of the enable's tree goes, and the
# repair below builds a tree by location from the port.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_buffers {}
set nets [list $enable_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend enable_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
foreach buffer $enable_buffers {
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $enable_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
puts "scan enable: [llength $enable_buffers] buffers removed"
estimate_parasitics -placement
repair_design

# The tree builder would put the SRAMs on the partitions' macro tree and
# clock them well before the top's registers. Their clock pins leave the
# net here and go onto the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}

detailed_placement

# The tree builder treats the clock gates as macros and, balancing them
# against the registers by their insertion delay, strung 72 delay buffers
# into core_clk and clocked gated registers at 504 ps. Without insertion
# delay it builds a plain tree, and the partitions get their own taps below.
# Only the root nets get a tree: each split gate drives its cluster itself.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -clk_nets [lmap port {core_clk ring_clk} {[[$block findBTerm $port] getNet] getName}]

# A clock buffer is on the ungated core_clk tree when the walk back to
# the port meets only buffers
proc ungated {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
}

# Leaf buffers of the ungated register tree, each with its centre
proc ungated_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]] || ![ungated $inst]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
        set box [$inst getBBox]
        lappend leaves [list $inst $output [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        break
      }
    }
  }
  return $leaves
}

# Each SRAM gets a BUFx12f leaf of its own beside its clock pin, fed from
# the net that feeds the nearest ungated leaf, so it sits at the level of
# the register leaves around it. Hanging the pin on that leaf itself would
# cost up to 56 um of clock wire, because the registers beside the banks
# are behind clock gates.
if {[llength $sram_clock_pins] > 0} {
  set leaves [ungated_leaves]
  if {[llength $leaves] == 0} {
    error "no ungated leaf buffer for the SRAM clock pins"
  }
  set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set count 0
  foreach entry $sram_clock_pins {
    lassign $entry pin original_net
    set sram [$pin getInst]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    set best_distance 1e18
    foreach leaf $leaves {
      lassign $leaf inst net x_low y_low x_high y_high
      set distance [expr {abs(($x_low + $x_high) / 2 - $pin_x) + abs(($y_low + $y_high) / 2 - $pin_y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set parent [[[lindex $best 0] findITerm A] getNet]

    # Just outside the macro edge that carries the pin
    set macro [$sram getBBox]
    set gap [ord::microns_to_dbu 1.0]
    if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
      set x [expr {[$macro xMin] - $gap - [$leaf_master getWidth]}]
    } else {
      set x [expr {[$macro xMax] + $gap}]
    }
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_sram_$count]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block clknet_sram_$count]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf_net
    $pin connect $leaf_net
    puts [format "SRAM clock %s/clk on clkbuf_sram_%d, fed from %s beside %s" [$sram getName] $count \
            [$parent getName] [[lindex $best 0] getName]]
    incr count
  }
}
set_propagated_clock [all_clocks]

# Port budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $func_sdc
free_scan_enable
set_propagated_clock [all_clocks]

# Long leaf nets, split before the balancing sees them. A ring clock leaf
# read 80 ps of slew at SS here and 109 ps at TT once routed (R29, R27).
estimate_parasitics -placement
split_slow_clock_nets TREE 60.0

# Register balancing. Gated registers sit a clock gate and a buffer level
# behind the ungated ones, so register groups that arrive before the
# median of the gated registers get a buffer in front, round by round.
# The gates themselves stay where the tree builder put them: lifting the
# late ones up the tree clocked the bank entry gates 240 ps ahead of the
# crossbar registers that drive their enables.
estimate_parasitics -placement
set gated_arrivals {}
dict for {key sinks} [register_groups core_clk] {
  if {[lindex $key 0] ne ""} {
    foreach sink $sinks {
      lappend gated_arrivals [lindex $sink 1]
    }
  }
}
set gated_arrivals [lsort -real $gated_arrivals]
set target [lindex $gated_arrivals [expr {[llength $gated_arrivals] / 2}]]
balance_to_target core_clk $target 15

# The partition's own insertion delay, from its view
set library build/roi_lane/roi_lane_ss.lib
set channel [open $library]
set text [read $channel]
close $channel
if {![regexp {pin\s*\(\s*"?core_clk"?\s*\)\s*\{\s*timing\(\)\s*\{[^\}]*clock_tree_path[^\}]*values\("([0-9.]+)"\)} $text -> partition_insertion]} {
  error "no clock tree path on core_clk in $library"
}
regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit
set partition_insertion [expr {$partition_insertion * [dict get {ps 1.0 ns 1000.0} $unit]}]
puts "partition core_clk insertion $partition_insertion ps"

# Partition taps. A partition's registers sit its own insertion delay
# behind its clock pin, so each pin gets a BUFx12f of its own beside it,
# fed from the trunk net whose arrival lies closest below the target less
# that delay and a 30 ps allowance for the tap and its wire, where 5 ps of
# arrival weigh as much as 10 um of wire. The target is the one the top's
# registers were balanced to.
proc add_tap {pin required trunk} {
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_score 1e18
  foreach candidate $trunk {
    lassign $candidate net arrival x y
    if {$arrival > $required} {
      continue
    }
    set score [expr {($required - $arrival) / 5.0 + (abs($x - $pin_x) + abs($y - $pin_y)) / [ord::microns_to_dbu 10.0]}]
    if {$score < $best_score} {
      set best $candidate
      set best_score $score
    }
  }
  if {$best eq ""} {
    set best [lindex [lsort -real -index 1 $trunk] 0]
  }
  lassign $best net arrival x y
  set block [ord::get_db_block]
  set owner [[$pin getInst] getName]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set tap [odb::dbInst_create $block $master clkbuf_tap_$::tap_count]
  $tap setLocation [expr {$pin_x - [$master getWidth] / 2}] $pin_y
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block clknet_tap_$::tap_count]
  $tap_net setSigType CLOCK
  $pin disconnect
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  $pin connect $tap_net
  puts [format "tap %d for %s fed from %s at %.1f ps (wanted up to %.1f), %.1f um away" $::tap_count $owner \
          [$net getName] $arrival $required [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]]
  incr ::tap_count
}

estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "roi_lane"} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set arrivals [lsort -real $arrivals]
puts [format "top registers %.1f to %.1f ps after balancing, target %.1f ps" [lindex $arrivals 0] [lindex $arrivals end] $target]

set trunk {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || ![ungated $inst]} {
    continue
  }
  set box [$inst getBBox]
  lappend trunk [list [[$inst findITerm Y] getNet] [get_property [get_pins [$inst getName]/Y] arrival_max_rise] \
                   [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set tap_count 0
foreach inst [partitions] {
  add_tap [$inst findITerm core_clk] [expr {$target - $partition_insertion - 30}] $trunk
}

save_stage 4_1_tree

report_clock_skew -digits 1

# The setup repair here is bounded: it ran for an hour and a half without
# ending (R15), and the route stages repair again on the global routes
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 800
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_group_slack ss $build_dir/reports/4_cts_slack.txt
report_worst_slack -min -digits 1
report_clock_skew -digits 1
report_clock_latency -digits 1
puts "runtime [expr {[clock seconds] - $start}] s"

# Repair and tree buffers join the supplies
global_connect
save_stage 4_cts
