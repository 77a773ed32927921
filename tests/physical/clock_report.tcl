# Clock insertion, skew and Gray-bus spread of one level after the tree

set design $::env(DESIGN)
set database $::env(DATABASE)
source flow/scripts/settings.tcl
source flow/scripts/common.tcl

# common.tcl asks for four threads, and a report beside other runs takes two
set_thread_count 2

proc stop {message} {
  puts "CLOCK REPORT ERROR: $message"
  exit 2
}

set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
if {$mode ni {func shift}} {
  stop "unknown mode $mode"
}
set sdc flow/constraints/${design}_$mode.sdc
if {$mode eq "func" && [info exists ::env(FUNC_SDC)]} {
  set sdc $::env(FUNC_SDC)
}

if {![file readable $database]} {
  stop "no database $database"
}
if {$level eq "hub"} {
  if {![info exists ::env(PARTITION_TABLE)] || ![file readable $::env(PARTITION_TABLE)]} {
    stop "no table of the partition's clock arrivals"
  }
} elseif {![info exists ::env(TABLE)]} {
  stop "no file named for the partition's table"
}

# Parasitics of a routed database. Sign-off's extraction is taken when it is
# newer than the database, or when sign-off's record holds the database's
# hash (a copy or a touch can date a database after its sign-off). Else the
# flow's own extraction, written beside the database by the finish stage,
# is taken and named. Before routing, the flow's placement estimate.
proc file_hash {path} {
  return [lindex [exec sha256sum $path] 0]
}

proc signed_off_database {design database} {
  set record build/signoff/$design/report.json
  if {![file readable $record]} {
    return 0
  }
  set channel [open $record]
  set text [read $channel]
  close $channel
  set key [string map {. \\.} $database]
  if {![regexp "\"$key\"\\s*:\\s*\"(\[0-9a-f\]+)\"" $text -> hash]} {
    return 0
  }
  return [expr {$hash eq [file_hash $database]}]
}

# The extraction's date line is the only one that changes between two
# extractions of the same layout
proc same_extraction {first second} {
  set script {cmp -s <(grep -v '^\*DATE' "$0") <(grep -v '^\*DATE' "$1")}
  return [expr {![catch {exec bash -c $script $first $second}]}]
}

set signoff_spef build/signoff/$design/parasitics/SS.spef
set flow_spef build/$design/6_final.spef
set spef ""
if {[file tail $database] eq "6_final.odb"} {
  if {[file exists $signoff_spef] && [file mtime $signoff_spef] >= [file mtime $database]} {
    set spef $signoff_spef
    set parasitics "sign-off SPEF $signoff_spef"
  } elseif {[file exists $signoff_spef] && [signed_off_database $design $database]} {
    set spef $signoff_spef
    set parasitics "sign-off SPEF $signoff_spef, dated before the database but extracted by the sign-off run whose record holds this database's hash"
  } elseif {[file exists $flow_spef] && [file mtime $flow_spef] >= [file mtime $database]} {
    set spef $flow_spef
    set parasitics "the flow's extraction $flow_spef, because sign-off's $signoff_spef is older than the database"
    if {[file exists $signoff_spef]} {
      if {[same_extraction $signoff_spef $flow_spef]} {
        append parasitics " (the two files are the same apart from their date line)"
      } else {
        append parasitics " (and differs from this extraction)"
      }
    }
  }
}

# SS with the SDC's derates
read_views ss
read_db $database
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_parasitics
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
  set parasitics "the flow's placement estimate"
}
puts "clock_report $design: [file tail $database], SS, $mode mode ([file tail $sdc]), $parasitics"

# The kit's Liberty is in ps, and so is every figure here
if {abs([sta::time_ui_sta 1] - 1e-12) > 1e-15} {
  stop "the session's time unit is not ps"
}

# Late and early arrival of a rising clock edge at a pin
proc clock_arrival {pin} {
  list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

# A tree leaves only its root buffer on the port's net
proc require_tree {port} {
  set port_net [get_nets $port]
  set direct [get_pins -quiet -of_objects $port_net -filter "direction == input && is_register_clock == 1"]
  if {[llength $direct] > 0} {
    stop "no clock tree on $port ([llength $direct] register clock pins on the port's net)"
  }
}

# Latest late arrival and earliest early arrival over a set of clock pins.
# Skew is their difference, so the 5% derates count on every branch as the
# skew budget in the plan has them, with no credit for a shared trunk.
proc spread {pins} {
  set late -1e9
  set early 1e9
  foreach pin $pins {
    lassign [clock_arrival $pin] pin_late pin_early
    set late [expr {max($late, $pin_late)}]
    set early [expr {min($early, $pin_early)}]
  }
  list $late $early
}

# Register clock pins behind a clock port's tree, partition pins included
proc tree_clock_pins {port} {
  set pins {}
  foreach cell [clock_tree_registers $port] {
    lappend pins {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
  }
  return $pins
}

set failed 0
proc judge {name sinks insertion skew insertion_limit skew_limit} {
  set verdict [expr {$insertion <= $insertion_limit && $skew <= $skew_limit ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr ::failed
  }
  puts [format "%-26s %6d %12.1f %8.1f %12s  %s" $name $sinks $insertion $skew "$insertion_limit / $skew_limit" $verdict]
}

# A figure that the specification gives no limit
proc listed {name sinks insertion skew {note "no limit"}} {
  puts [format "%-26s %6d %12.1f %8.1f %12s  %s" $name $sinks $insertion $skew - $note]
}

proc judge_gray {name bits delay spread} {
  set verdict [expr {$spread <= 200 && $delay <= 600 ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr ::failed
  }
  puts [format "%-26s %6d %12.1f %8.1f %12s  %s" $name $bits $delay $spread "600 / 200" $verdict]
}

proc clock_header {} {
  puts [format "%-26s %6s %12s %8s %12s" clock sinks insertion_ps skew_ps limits_ps]
}

proc gray_header {} {
  puts [format "%-26s %6s %12s %8s %12s" "Gray pointer" bits delay_ps spread_ps limits_ps]
}

# The partition's table: one line a figure, named by its first word
proc read_partition_table {required} {
  set table {}
  set channel [open $::env(PARTITION_TABLE)]
  foreach line [split [string trim [read $channel]] \n] {
    dict set table [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  foreach name $required {
    if {![dict exists $table $name]} {
      stop "no $name line in $::env(PARTITION_TABLE)"
    }
  }
  return $table
}

proc partition_instances {} {
  lsort [lmap cell [get_cells -filter "ref_name == roi_lane"] {get_full_name $cell}]
}

clock_header

# Partition, functional mode: each clock from its own pin. The core_clk
# and lane_clk figures and the Gray buses are kept for the top.
if {$level eq "lane" && $mode eq "func"} {
  set table [open $::env(TABLE) w]
  foreach clock {lane_clk core_clk} {
    require_tree $clock
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
    lassign [spread $pins] late early
    puts $table "$clock $late $early [llength $pins]"
    if {$clock eq "lane_clk"} {
      judge "lane_clk" [llength $pins] $late [expr {$late - $early}] 350 80
    } else {
      listed "core_clk (partition)" [llength $pins] $late [expr {$late - $early}] "judged at the top"
    }
  }

  # Gray pointers: arrival at each first stage, launch clock included, and
  # the launch-to-capture delay that set_max_delay bounds
  gray_header
  foreach bus {write read} {
    set stages [get_cells u_elastic_fifo?u_${bus}_gray_sync?stage1*]
    if {[llength $stages] == 0} {
      stop "no first synchronizer stage of the $bus pointer"
    }
    set late -1e9
    set early 1e9
    set longest 0
    foreach stage $stages {
      set pin [get_pins -of_objects $stage -filter "name == D"]
      set late [expr {max($late, [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      set early [expr {min($early, [get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
      # Read the path before any other query, which may free it
      set path [find_timing_paths -to $pin -path_delay max]
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      set start [get_cells -of_objects [get_property $path startpoint]]
      set launch [get_property [get_pins -of_objects $start -filter "name == CLK"] arrival_max_rise]
      set longest [expr {max($longest, $arrival - $launch)}]
    }
    puts $table "gray_$bus $longest [expr {$late - $early}] [llength $stages]"
    judge_gray $bus [llength $stages] $longest [expr {$late - $early}]
  }
  close $table
}

# Partition, shift mode: the test clock on both clock pins, each pin's tree
# kept for the top
if {$level eq "lane" && $mode eq "shift"} {
  set table [open $::env(TABLE) w]
  set all_pins [all_registers -clock [get_clocks test_clk] -clock_pins]
  set count 0
  foreach port {lane_clk core_clk} {
    require_tree $port
    set pins [tree_clock_pins $port]
    lassign [spread $pins] late early
    puts $table "test_clk_$port $late $early [llength $pins]"
    listed "test_clk from $port" [llength $pins] $late [expr {$late - $early}]
    incr count [llength $pins]
  }
  close $table
  if {$count != [llength $all_pins]} {
    stop "[llength $all_pins] test_clk register pins, $count behind the two clock pins"
  }
  lassign [spread $all_pins] late early
  listed "test_clk (partition)" [llength $all_pins] $late [expr {$late - $early}]
}

# Top, functional mode: core_clk to its own registers and the SRAMs, and
# through each partition pin to the partition's registers. The partition's
# own arrivals were taken with the SDC's port driver at its pin, not the
# top's leaf.
if {$level eq "hub" && $mode eq "func"} {
  set partition [read_partition_table {core_clk lane_clk gray_write gray_read}]
  require_tree core_clk
  lassign [dict get $partition core_clk] inner_late inner_early inner_count

  set registers {}
  set macros {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $cell]} {
      lappend macros $pin
    } elseif {$cell ne "roi_lane"} {
      lappend registers $pin
    }
  }
  lassign [spread $registers] late early
  set sinks [expr {[llength $registers] + [llength $macros]}]
  puts [format "%-26s %6d %12.1f %8.1f" "core_clk top registers" [llength $registers] $late [expr {$late - $early}]]
  lassign [spread $macros] macro_late macro_early
  puts [format "%-26s %6d %12.1f %8.1f" "core_clk SRAMs" [llength $macros] $macro_late [expr {$macro_late - $macro_early}]]
  set late [expr {max($late, $macro_late)}]
  set early [expr {min($early, $macro_early)}]
  foreach inst [partition_instances] {
    lassign [clock_arrival [get_pins $inst/core_clk]] pin_late pin_early
    puts [format "%-26s %6d %12.1f %8.1f  (pin %.1f / %.1f)" "core_clk $inst" $inner_count \
            [expr {$pin_late + $inner_late}] [expr {$pin_late + $inner_late - $pin_early - $inner_early}] $pin_late $pin_early]
    set late [expr {max($late, $pin_late + $inner_late)}]
    set early [expr {min($early, $pin_early + $inner_early)}]
    incr sinks $inner_count
  }
  judge "core_clk both levels" $sinks $late [expr {$late - $early}] 600 100

  # Lane clocks reach no register of the top, and their limits count from
  # the partition pin, which the partition's own figures start from. The
  # top's arrival at the pin is shown beside them.
  lassign [dict get $partition lane_clk] inner_late inner_early inner_count
  foreach inst [partition_instances] {
    regexp {u_lane(\d)} $inst -> lane
    foreach pin [all_registers -clock [get_clocks lane${lane}_clk] -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] ne "roi_lane"} {
        stop "lane${lane}_clk reaches [get_full_name $pin] in the top"
      }
    }
    set pin [get_pins $inst/lane_clk]
    if {"lane${lane}_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      stop "lane${lane}_clk does not reach $inst/lane_clk"
    }
    lassign [clock_arrival $pin] pin_late pin_early
    set name "lane${lane}_clk $inst"
    set verdict [expr {$inner_late <= 350 && $inner_late - $inner_early <= 80 ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    puts [format "%-26s %6d %12.1f %8.1f %12s  %s  (pin %.1f / %.1f)" $name $inner_count $inner_late \
            [expr {$inner_late - $inner_early}] "350 / 80" $verdict $pin_late $pin_early]
  }

  require_tree ring_clk
  set pins {}
  foreach pin [all_registers -clock [get_clocks ring_clk] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "roi_lane"} {
      lappend pins $pin
    }
  }
  lassign [spread $pins] late early
  listed "ring_clk" [llength $pins] $late [expr {$late - $early}]

  # The four partitions share one layout, so each of the eight buses has
  # its partition's figures. A pointer's bits share their launch and
  # capture pins, so the top's arrival at those pins moves every bit alike.
  gray_header
  foreach inst [partition_instances] {
    foreach bus {write read} {
      lassign [dict get $partition gray_$bus] delay bus_spread bits
      judge_gray "$inst $bus" $bits $delay $bus_spread
    }
  }
}

# Top, shift mode: the test clock on every clock port, through the top's
# trees to its registers, the SRAMs and both clock pins of each partition
if {$level eq "hub" && $mode eq "shift"} {
  set partition [read_partition_table {test_clk_lane_clk test_clk_core_clk}]
  set groups {}
  foreach pin [all_registers -clock [get_clocks test_clk] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    lassign [clock_arrival $pin] pin_late pin_early
    if {[string match fakeram* $cell]} {
      dict lappend groups SRAMs [list $pin_late $pin_early 1]
    } elseif {$cell eq "roi_lane"} {
      set port [get_property $pin lib_pin_name]
      lassign [dict get $partition test_clk_$port] inner_late inner_early inner_count
      dict lappend groups "u_lane* $port" \
        [list [expr {$pin_late + $inner_late}] [expr {$pin_early + $inner_early}] $inner_count]
    } else {
      dict lappend groups "top registers" [list $pin_late $pin_early 1]
    }
  }
  set late -1e9
  set early 1e9
  set sinks 0
  foreach group {"top registers" SRAMs "u_lane* core_clk" "u_lane* lane_clk"} {
    if {![dict exists $groups $group]} {
      stop "test_clk reaches no $group"
    }
    set group_late -1e9
    set group_early 1e9
    set group_sinks 0
    foreach sink [dict get $groups $group] {
      lassign $sink sink_late sink_early count
      set group_late [expr {max($group_late, $sink_late)}]
      set group_early [expr {min($group_early, $sink_early)}]
      incr group_sinks $count
    }
    listed "test_clk $group" $group_sinks $group_late [expr {$group_late - $group_early}]
    set late [expr {max($late, $group_late)}]
    set early [expr {min($early, $group_early)}]
    incr sinks $group_sinks
  }
  listed "test_clk both levels" $sinks $late [expr {$late - $early}]
}

if {$failed > 0} {
  puts "CLOCK REPORT FAIL $design: $failed figures over their limits"
  exit 1
}
if {$mode eq "shift"} {
  puts "CLOCK REPORT PASS $design (shift): test_clk listed, the specification gives it no limit"
} else {
  puts "CLOCK REPORT PASS $design: every figure within its limit"
}
