# roi_hub between its neighbours, functional mode (ps, fF)

# Clocks of the block's functional SDC, on the context's sources. Each lane
# clock starts at its PHY's recovered clock and reaches the block through
# the PHY's clock driver.
create_clock -name core_clk -period 998 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

foreach lane {0 1 2 3} {
  create_clock -name lane${lane}_clk -period 1996 [get_ports lane${lane}_rx_clk]
  set_clock_uncertainty -setup 60 [get_clocks lane${lane}_clk]
  set_clock_uncertainty -hold 8 [get_clocks lane${lane}_clk]
}

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 200 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# The test controller's clock is stopped in this mode and it holds scan_en
# low, as the block's SDC assumes
set_case_analysis 0 [get_pins -of_objects [get_nets scan_en] -filter "direction == output"]

source flow/constraints/roi_common.sdc

# Resets leave their neighbours untimed. The block bounds its own route
# from each reset pin to the first synchronizer stage, as in its SDC.
set_max_delay 998 -ignore_clock_latency -through [get_pins {u_hub/core_rst_n u_hub/ring_rst_n}]
set_false_path -hold -through [get_pins {u_hub/core_rst_n u_hub/ring_rst_n}]
set_max_delay 500 -ignore_clock_latency -through [get_pins u_hub/lane*_rst_n] -to [get_pins u_hub/u_lane*/lane_rst_n]
set_false_path -hold -through [get_pins u_hub/lane*_rst_n]
