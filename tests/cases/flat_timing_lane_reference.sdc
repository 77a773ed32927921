# Bad flat timing: shift-mode port budgets set at a lane register, whose tree is far shorter than the core's
set_input_delay 0.000000 -clock [get_clocks {test_clk}] -min -add_delay -reference_pin [get_pins {u_lane0/u_block_sync/bad_count[0]$_SDFFE_PP0P_/CLK}] [get_ports {trg_valid}]
