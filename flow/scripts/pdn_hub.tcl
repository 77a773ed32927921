# roi_hub power grid: rails, M5 and M6 straps, M7 straps as the supply pins,
# with macro grids down to the SRAMs' M4 pins and the partitions' M5 straps

set design roi_hub
source flow/scripts/settings.tcl
source flow/scripts/common.tcl

load_stage 2_1_floorplan ss

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# pdngen's default M6 to M7 vias stand 34 nm apart where the deck wants
# 45, so every M6 to M7 connection gets an explicit cut pitch.
define_pdn_grid -name hub -voltage_domains CORE -pins $hub_supply_layer
add_pdn_stripe -grid hub -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid hub -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid hub -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid hub -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid hub -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid hub -layers {M1 M2}
add_pdn_connect -grid hub -layers {M2 M5}
add_pdn_connect -grid hub -layers {M5 M6}
add_pdn_connect -grid hub -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: M5 straps across their M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Partitions: their M5 straps are their supply pins. The top's straps
# stop half a placement halo from a partition. With a full halo they
# stopped on the rail of the first row above it, which then drew its
# current along M1 and M2 from the channels, and that row dropped 25 mV
# (R13).
define_pdn_grid -name lane -voltage_domains CORE -macro -cells roi_lane -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid lane -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_pdn
