# roi_hub, functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 998 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

foreach lane {0 1 2 3} {
  create_clock -name lane${lane}_clk -period 1996 [get_ports lane${lane}_clk]
  set_clock_uncertainty -setup 60 [get_clocks lane${lane}_clk]
  set_clock_uncertainty -hold 8 [get_clocks lane${lane}_clk]
}

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 200 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Scan enable is low in functional operation, so scan shift paths are
# timed in shift mode only.
set_case_analysis 0 [get_ports scan_en]

source flow/constraints/roi_common.sdc

# Lane streams, against each lane clock pin
foreach lane {0 1 2 3} {
  set_input_delay -clock lane${lane}_clk -max 800 [get_ports lane${lane}_block*]
  set_input_delay -clock lane${lane}_clk -min 0 [get_ports lane${lane}_block*]
}

# Trigger and readout
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 500 [get_ports trg_*]
set_input_delay {*}$core_outside -min 0 [get_ports trg_*]
set_output_delay {*}$core_outside -max 450 [get_ports ro_*]
set_output_delay {*}$core_outside -min 0 [get_ports ro_*]

# Configuration ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# Resets are asynchronous and enter reset synchronizers, the core's and
# the ring's here and each lane's inside its partition, which takes 500 ps
# of its own. Bound the route to the first stage and cut hold, which has
# no meaning for an unclocked pin.
set_max_delay 998 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
set_max_delay 500 -ignore_clock_latency -from [get_ports lane*_rst_n] -to [get_pins u_lane*/lane_rst_n]
set_false_path -hold -from [get_ports lane*_rst_n]

# Configuration and status between the ring and the core travel as held
# data behind synchronized toggles. Bound them by one period of the
# receiving clock and cut hold between the unrelated clocks.
set_max_delay 998 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The same crossings into and out of the partitions. Each partition takes
# 500 ps of the bound inside, so the top's share ends at its pins: one lane
# period less 500 ps into the lane side. Status leaves the partitions on
# pins that its views time from the lane clock, so those crossings are
# bounded through the pins by one ring period.
set lane_cfg_pins [get_pins u_lane*/cfg_*]
set lane_sts_pins [get_pins u_lane*/sts_*]
set_max_delay 1496 -ignore_clock_latency -from [get_clocks ring_clk] -to $lane_cfg_pins
set_max_delay 10000 -ignore_clock_latency -through $lane_sts_pins -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to $lane_cfg_pins
set_false_path -hold -through $lane_sts_pins -to [get_clocks ring_clk]

# With the partitions' timing views the whole crossings from the ring into
# the lane side show too. They get the full period of the receiving clock.
foreach lane {0 1 2 3} {
  set_max_delay 1996 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks lane${lane}_clk]
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks lane${lane}_clk]
}

# Scan ports carry the chains and are observed in shift mode only. Here
# each keeps the scan budget of 3 ns on its chain's clock, so that the
# timer counts it as constrained, and is then cut below. Bits 7:0 belong
# to the partitions, two a lane (lane_clk chain first), and bits 12:8 to
# the top's own chains. The core and ring budgets count from the mean
# clock arrival like the other ports of those clocks. The lane clocks'
# registers lie inside the partitions, so their chains keep the edge.
proc scan_port_delays {clock bits} {
  foreach bit $bits {
    set_input_delay {*}$clock -max 3000 [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$clock -max 3000 [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$bit\]"]
  }
}
foreach lane {0 1 2 3} {
  scan_port_delays [list -clock lane${lane}_clk] [expr {2 * $lane}]
  scan_port_delays $core_outside [expr {2 * $lane + 1}]
}
scan_port_delays $core_outside {8 9 10 11}
scan_port_delays $ring_outside 12

# Setup of the scan paths is cut in this mode. Their hold stays timed, so
# that the flow repairs the first flop of each chain, which shift mode
# holds to the same zero minimum delay. The top's own chains exist once
# the flow's scan stage has swapped in scan flops; before that these two
# exceptions would match no path.
if {[llength [get_cells -quiet -filter "ref_name =~ SDF*" *]]} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}
