# roi_hub between its neighbours, scan shift mode (ps, fF)

# Test clock on every clock source of the context, the test controller's too
create_clock -name test_clk -period 10000 [get_ports *]
set_clock_uncertainty -setup 200 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# scan_en stays free, as in the flow's shift mode. OpenSTA passes no edge
# through a clock gate whose test enable is held at 1, which would leave
# the gated registers and the chains through them untimed.

# The tester holds every reset inactive while the chains shift
set_case_analysis 1 [get_pins -of_objects [get_nets {core_rst_n ring_rst_n lane*_rst_n}] -filter "direction == output"]

source flow/constraints/roi_common.sdc
