include = "signoff/roi_lane.limits.toml"
design = "designs/roi_lane.json"

[files]
synth = "build/roi_lane/1_synth.v"
odb = "build/roi_lane/6_final.odb"
gds = "build/roi_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/roi_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/roi_lane_shift.sdc"]
vars = { SCAN_EN_HELD = "1" }

# Port budgets of the partition, derived from the top's in the functional
# SDC's opening comment
[[timing.port]]
name = "lane_block*"
modes = ["func"]
input_ns = [0.0, 0.85]
against = "pin"

[[timing.port]]
name = "core_rst_sync"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "dsk_credit*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "dsk_*"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan flops, their enable and the chains are added by the flow's own
# scan stage after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace every register and the chains are stitched after global placement"

# LANE_CFG bit 7 has no field, but the port carries the register's whole
# lower 13 bits, as the top's ring registers hold them.
[[allow]]
what = "unread_input"
names = ["cfg_data[7]"]
reason = "bit 7 of LANE_CFG is unused; the port carries the register's bits 12:0 as held"

# Lane reset into its three-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
modes = ["func"]
reason = "an outside pin, synchronized by u_lane_reset_sync"


# Elastic buffer pointers. Synthesis merges the top Gray bit of the read
# pointer with its top binary bit, so that flop crosses under its binary name.
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_fifo*write_gray*", "u_elastic_fifo*read_gray*", "u_elastic_fifo*read_binary*"]
modes = ["func"]
reason = "Gray-coded write and read pointers, one bit changes at a time"

# Reset levels passed between the two sides, and the live flag. The level
# that the core side follows is named by its synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_fifo*core_rst_level*", "lane_live*"]
modes = ["func"]
reason = "levels held for several cycles of the slower clock"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["u_elastic_fifo*u_lane_rst_sync*"]
modes = ["func"]
reason = "the lane reset level, held for several core cycles"

# Storage words read by the core side
[[crossing]]
scheme = "qualified"
from = ["u_elastic_fifo*storage*"]
modes = ["func"]
reason = "a word is read only after the write pointer that covers it has passed the synchronizer"

# Configuration from the ring
[[crossing]]
scheme = "synchroniser"
from = ["cfg_toggle", "cfg_ring_rst", "cfg_sts_ack"]
modes = ["func"]
reason = "toggles and the ring reset level from the ring domain"

[[crossing]]
scheme = "qualified"
from = ["cfg_data"]
modes = ["func"]
reason = "held data, loaded only after the synchronized toggle or a reset"

# The partition's own bench, for coverage and mutants beside the top's
[[extra_bench]]
top = "roi_lane_tb"
files = ["tb/unit/roi_lane_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=lane_errors", "+test=overflow", "+test=lane_reset", "+test=core_reset", "+test=ring_reset", "+test=counters", "+test=status_reset", "+test=reset_race", "+test=sync_order"]
