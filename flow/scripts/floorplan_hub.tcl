# roi_hub floorplan: strip outline, partitions, macro row, pins and taps

set design roi_hub
source flow/scripts/settings.tcl
source flow/scripts/common.tcl

read_kit
read_views ss
# The slang front end writes roi_lane's default parameters on every copy,
# and OpenSTA's reader refuses parameters on a cell, so a copy without
# them is read.
set channel [open $::env(SYNTH_NETLIST)]
set netlist [read $channel]
close $channel
set stripped [regsub -all {roi_lane\s+#\(\s*(\.\w+\([^()]*\)\s*,?\s*)*\)} $netlist roi_lane netlist]
set channel [open $build_dir/1_synth_read.v w]
puts -nonewline $channel $netlist
close $channel
unset netlist
puts "parameters stripped from $stripped partition copies"
read_verilog $build_dir/1_synth_read.v
link_design $design
apply_dont_use

source flow/scripts/scan_replace.tcl

set block [ord::get_db_block]
set db [ord::get_db]
proc snap {value grid} {
  expr {$grid * round($value / $grid)}
}

# Outline: four partitions with their channels set the length, the ratio
# the height, unless the partition, the band and the macro row need more
set lane_master [$db findMaster roi_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set bank_master [$db findMaster fakeram_256x64]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set index_master [$db findMaster fakeram7_128x64]
set index_height [ord::dbu_to_microns [$index_master getHeight]]

# Scan netlist area outside the macros
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cell_count
  }
}

# The core also grows when the top's own cells would fill more than
# hub_utilization of what the partitions and macros leave free. Their
# halos count as taken, the bank channels as free.
set halo 1.08
set macro_columns 10
set taken [expr {$partition_count * ($lane_width + 2 * $halo) * ($partition_lift + $lane_height + $halo)
                 + $macro_columns * ($bank_width + 2 * $halo) * ($bank_height + $halo)}]
set margin 1.08
set core_width [expr {$partition_count * $lane_width + ($partition_count - 1) * $partition_channel + 2 * $end_channel}]
set core_height [expr {max($core_width / $strip_ratio - 2 * $margin,
                           $partition_lift + $lane_height + $hub_logic_band + $bank_height,
                           ($cell_area / $hub_utilization + $taken) / $core_width)}]
set core_width [snap $core_width 0.054]
set core_height [expr {0.54 * ceil($core_height / 0.54)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Partitions along the bottom, lifted so that the top's port buffers fit
# in the rows below them. Their M5 pins meet the top's M5 tracks only when
# the origin is on both the 54 nm site grid and the 48 nm M5 grid, so x
# snaps to 432 nm (u_lane1 and u_lane2 were off track in R12).
set x [expr {$margin + $end_channel}]
foreach inst [partitions] {
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu [snap $x 0.432]] [ord::microns_to_dbu [snap $partition_lift 0.27]]
  $inst setPlacementStatus FIRM
  set x [expr {$x + $lane_width + $partition_channel}]
}

# Macro row along the top edge. The output queue and the index pair sit
# either side of a gap under the top-edge pins, the banks run outwards
# from them. Every macro's pins (left edge, M4) face the centre, with a
# logic channel on that side.
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master eq "fakeram_256x64" && [regexp {g_bank\[(\d)\]} $name -> bank]} {
    dict set macros bank$bank $inst
  } elseif {$master eq "fakeram_256x64"} {
    dict set macros queue $inst
  } elseif {$master eq "fakeram7_128x64" && [regexp {g_macro\[(\d)\]} $name -> index]} {
    dict set macros index$index $inst
  }
}
foreach key {queue index0 index1 bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7} {
  if {![dict exists $macros $key]} {
    error "macro $key not found"
  }
}

set centre [expr {$die_width / 2}]
set top [expr {$margin + $core_height}]
set gap [expr {2 * $bank_channel}]

# A macro's M4 pins land on tracks only when its origin is on the 48 nm
# M4 grid, so each one drops up to 47 nm below the core's top edge.
proc place_macro_at {inst x y orient} {
  $inst setOrient $orient
  set y [expr {0.048 * floor($y / 0.048 + 1e-6)}]
  $inst setLocation [ord::microns_to_dbu [snap $x 0.048]] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# Left of the gap: the queue, then banks 3 to 0, mirrored so that their
# pins face right
set x [expr {$centre - $gap / 2 - $bank_width}]
place_macro_at [dict get $macros queue] $x [expr {$top - $bank_height}] MY
foreach bank {3 2 1 0} {
  set x [expr {$x - $bank_channel - $bank_width}]
  place_macro_at [dict get $macros bank$bank] $x [expr {$top - $bank_height}] MY
}

# Right of the gap: the index pair stacked, then banks 4 to 7 as drawn.
# The pair stands two halos apart. Stacked edge to edge, the lowest
# read-data pin of the upper macro lay against the lower one's edge, and
# the router left an M4 spacing marker there after an hour on it (R13).
set x [expr {$centre + $gap / 2}]
place_macro_at [dict get $macros index0] $x [expr {$top - $index_height}] R0
place_macro_at [dict get $macros index1] $x [expr {$top - 2 * $index_height - 2 * $halo}] R0
foreach bank {4 5 6 7} {
  set x [expr {$x + $bank_width + $bank_channel}]
  place_macro_at [dict get $macros bank$bank] $x [expr {$top - $bank_height}] R0
}

# Halos: no rows under a macro or a partition, and a hard blockage one
# halo wide around each so that no cell blocks its pins. The bank channels
# get soft blockages so that placement keeps them for the bank's own logic.
foreach inst [concat [dict values $macros] [partitions]] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [ord::microns_to_dbu $halo]}] [expr {[$box yMin] - [ord::microns_to_dbu $halo]}] \
    [expr {[$box xMax] + [ord::microns_to_dbu $halo]}] [expr {[$box yMax] + [ord::microns_to_dbu $halo]}]
}
set band_low [ord::microns_to_dbu [expr {$top - $bank_height}]]
for {set bank 0} {$bank < 8} {incr bank} {
  set box [[dict get $macros bank$bank] getBBox]
  if {$bank < 4} {
    set x_low [expr {[$box xMax] + [ord::microns_to_dbu $halo]}]
  } else {
    set x_low [expr {[$box xMin] - [ord::microns_to_dbu [expr {$bank_channel - $halo}]]}]
  }
  set blockage [odb::dbBlockage_create $block $x_low $band_low \
                  [expr {$x_low + [ord::microns_to_dbu [expr {$bank_channel - 2 * $halo}]]}] [ord::microns_to_dbu $top]]
  $blockage setSoft
}

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

constrain_pins [concat $hub_pin_groups [partition_pin_groups]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

# The check holds the outline to these figures after placement
set free_area [expr {$core_width * $core_height - $taken}]
odb::dbDoubleProperty_create $block scan_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block free_core_area_um2 $free_area

set report [open $build_dir/reports/2_1_floorplan.txt w]
foreach line [list \
  "scan netlist cells $cell_count, macros and partitions left out" \
  [format "scan netlist cell area %.1f um2" $cell_area] \
  [format "core %.3f x %.3f um" $core_width $core_height] \
  [format "free core area %.1f um2, %.1f%% used by the scan netlist" $free_area [expr {100 * $cell_area / $free_area}]] \
  [format "die %.3f x %.3f um (%.1f to 1)" $die_width $die_height [expr {$die_width / $die_height}]] \
  [format "partition %.3f x %.3f um" $lane_width $lane_height]] {
  puts $line
  puts $report $line
}
close $report

save_stage 2_1_floorplan
