# core_clk arrivals at SS for the top's ECO, in a session of that corner
# alone, because with several corners loaded an arrival property is the
# extreme over all of them. On the top, every register and SRAM clock pin
# with its late and early arrival. On the partition, the latest late
# arrival of its core_clk registers after its pin, as the clock report
# counts it.

set design $::env(DESIGN)
set output $::env(ARRIVALS)
source flow/scripts/settings.tcl
source flow/scripts/common.tcl

if {$level eq "lane"} {
  load_stage 6_final {ss} 1
  read_spef $build_dir/6_final.spef
  set late -1e9
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set late [expr {max($late, [get_property $pin arrival_max_rise])}]
  }
  if {$late < 0} {
    error "no core_clk register in the partition"
  }
  set channel [open $output w]
  puts $channel $late
  close $channel
  puts [format "partition core_clk registers up to %.1f ps after the pin, written to %s" $late $output]
  exit
}

load_stage 5_route {ss} 1
read_spef $build_dir/5_eco_before.spef
set channel [open $output w]
set count 0
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "roi_lane"} {
    continue
  }
  puts $channel [list [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  incr count
}
close $channel
if {$count == 0} {
  error "no core_clk register in the top"
}
puts "$count clock pins written to $output"
