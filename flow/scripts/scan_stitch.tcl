# Scan chains by location, one clock domain per chain

set block [ord::get_db_block]

proc first_stage {name} {
  regexp {(^|[/.])(stage1|chain\[0\])(\[|\$|$)} [string map {\\ {}} $name]
}

proc sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Drop a net that feeds nothing, and the tie cell behind it
proc prune {net} {
  if {[sinks $net] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

proc port_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties scan_out low, so synthesis left a buffer from a tie cell on
# the port. The buffer is kept as the port buffer and fed from the chain.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set outside [port_net $name]
  foreach iterm [$outside getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      set old [$input getNet]
      $input connect $net
      if {$old ne "NULL"} {
        prune $old
      }
      return
    }
    $iterm disconnect
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $outside
}

# Domains
set domain {}
foreach chain $scan_chains {
  set clock [lindex $chain 0]
  set members($clock) {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $domain $name]} {
      error "$name is clocked by both [dict get $domain $name] and $clock"
    }
    dict set domain $name $clock
    lappend members($clock) $inst
  }
}
set stray {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $domain [$inst getName]]} {
    lappend stray [$inst getName]
  }
}
if {[llength $stray] > 0} {
  error "[llength $stray] scan flops in no chain's domain: [lrange $stray 0 9]"
}

# Serpentine bands across the core, each a few flop pitches tall
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# Every SDFHx1 stage inverts (QN), so a bit reaches scan_out inverted when the length is odd."
puts $chain_file "# chain <scan_in> <scan_out> <clock> <length>, then its flops from scan_in to scan_out"
foreach chain $scan_chains {
  set clock [lindex $chain 0]
  set bits [lrange $chain 1 end]
  set count [llength $members($clock)]
  if {$count < [llength $bits]} {
    error "$clock has $count scan flops for [llength $bits] chains"
  }
  set band [expr {max(0.54, sqrt(2.0 * $core_width * $core_height / $count))}]
  set keyed {}
  foreach inst $members($clock) {
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set row [expr {int([ord::dbu_to_microns $y] / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }

  set size [expr {int(ceil(double($count) / [llength $bits]))}]
  foreach bit $bits {
    set piece [lrange $order 0 [expr {$size - 1}]]
    set order [lrange $order $size end]

    # A synchronizer's first stage may be metastable, so it never ends a chain
    set flags [lmap inst $piece {first_stage [$inst getName]}]
    set usable [lsearch -all -exact $flags 0]
    if {[llength $usable] < 2} {
      error "chain on scan_in\[$bit\] has too few flops to keep synchronizers off its ends"
    }
    set first [lindex $usable 0]
    set piece [linsert [lreplace $piece $first $first] 0 [lindex $piece $first]]
    set flags [lmap inst $piece {first_stage [$inst getName]}]
    set last [lindex [lsearch -all -exact $flags 0] end]
    set piece [concat [lreplace $piece $last $last] [list [lindex $piece $last]]]

    set net [port_net "scan_in\[$bit\]"]
    foreach inst $piece {
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
    }
    drive_port "scan_out\[$bit\]" $net

    puts $chain_file "chain scan_in\[$bit\] scan_out\[$bit\] $clock [llength $piece]"
    foreach inst $piece {
      puts $chain_file [string map {\\ {}} [$inst getName]]
    }
    puts "scan_stitch: scan_in\[$bit\] to scan_out\[$bit\], $clock, [llength $piece] flops"
  }
}
close $chain_file
