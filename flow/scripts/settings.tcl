# Floorplan, pin and scan settings of both levels

# Strip outline
set strip_ratio 6.0
set partition_count 4
set partition_channel 8.0
set partition_lift 3.0
set end_channel 8.0
set logic_band 18.0
set bank_channel 10.0

# Lane partition
set lane_utilization 0.58
set lane_core_margin 1.08
set lane_place_density 0.70
set lane_cell_padding 0
set lane_place_setup_margin 0
set lane_wire_scale 1.0
set lane_route_threads 8
set lane_global_route_options {}
set lane_min_layer M2
set lane_max_layer M5
set lane_clock_min_layer M4
set lane_supply_layer M5

# Each entry is a side, the centred span it may use (fraction of the
# edge) and the port patterns placed there.
set lane_pin_groups {
  {bottom 0.0 {lane_clk}}
  {bottom 0.8 {lane_block* lane_rst_n}}
  {top 0.5 {core_clk core_rst_sync dsk_* cfg_* sts_* scan_*}}
}

# One chain per clock domain, on these scan_in and scan_out bits
set lane_scan_chains {
  {lane_clk 0}
  {core_clk 1}
}

# Top
set hub_min_layer M2
set hub_max_layer M7
# The SRAMs block M1 to M4, and the global router took clock nets round
# them on M4 rather than over them on M6: one trunk net ran 40 um down
# into the band and back, 83 ps later than its placement estimate (R13).
# From M5 up, every horizontal clock run is on M6, over the macros too.
set hub_clock_min_layer M5
set hub_supply_layer M7
# At 0.60 the placer packed the top's logic into the middle third of the
# band and left both ends empty. Detailed routing of that centre took 57
# minutes for its first pass and left 23,871 markers, most of them M2
# end-of-line at pin access (R12). A lower density spreads the logic along
# the band, and one site of padding each side frees M1 and M2 pin access.
set hub_place_density 0.45
set hub_cell_padding 1
# The timing-driven placement weighs the top's worst nets up to eight times,
# so that the release loop's FIFO heads stay with the merge rather than
# follow their store entries to the partitions. At the placer's default the
# loop spread over 330 um of the band (R46); held in a box instead, the
# FIFOs' read buses overflowed the global route (R18, R46). On R45's netlist
# the placed top went from -116.8 to -7.8 ps (R47).
set hub_place_net_weight 8
# The merge and the crossbar are left where the weighted placement puts
# them. Moved to the die's centre between the two timing-driven passes, they
# placed at -2.0 ps, but the second pass pulled lane 0's FIFO to x = 166 um
# and lane 3's to 511 um, and the routed top missed by 83.6 ps against R48's
# 46.2 (R49).
# Placement repairs with a margin for the skew that the tree adds, and the
# placement estimate's signal wires are scaled to match extraction: on
# R17's route, paths failing on both read 72 ps more wire delay extracted
# than estimated (about 1.55 times), so R and C each take 1.25.
set hub_place_setup_margin 80
set hub_wire_scale 1.25
set hub_route_threads 12
# The top's global routes weigh wire resistance in their layer choice. On
# R21's tree the first global route read -5.7 ps with it and -164.4 ps
# without (R26).
set hub_global_route_options {-resistance_aware}

# The band between the partitions and the macro row carries every bus that
# runs along the strip. The plan's 18 um (logic_band above, which still
# sizes the partition's outline) left the top's first global route with
# 22,731 of horizontal overflow after placement; 30 um left 2,748 (R11).
set hub_logic_band 30.0
set hub_utilization 0.50
set hub_pin_groups {
  {left 0.5 {ring_in_* ring_clk ring_rst_n}}
  {right 0.5 {ring_out_*}}
  {top 0.0 {core_clk}}
  {top 0.3 {trg_* ro_* core_rst_n scan_*}}
}
set hub_scan_chains {
  {core_clk 8 9 10 11}
  {ring_clk 12}
}

# Pin layers by edge
set pin_layer_across_edge {bottom M5 top M5 left M4 right M4}
