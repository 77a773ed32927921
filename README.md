# sandgrouse-roi

sandgrouse-roi is the region-of-interest readout hub of one pixel module of a
collider tracker, in ASAP7. Four lane partitions (`roi_lane`) receive 64b/66b
hit streams on recovered 501 MHz clocks. The top (`roi_hub`) merges them by
bunch crossing on a 1.002 GHz core clock into eight latency banks and a
128-crossing index, answers coarse triggers with the matching hits through
four request slots, and frames them in 64b/66b. Configuration is a
bit-serial register ring. Release run R44 signs off both levels: SIGNOFF
PASS for the partition and the top, and in the same run every project
check and the boundary check pass on the same layouts, core_clk skew
across the levels at 97.9 ps against 100. `signoff/pending` is empty.

![top, run R44](runs/pictures/roi_hub_final_R44.png)

## Status

Release 1.3 (tag `v1.3` on commit `7a7ab35`) is release run R44, `make
signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit `9c90192` with
an empty build folder, brought to commit `7a7ab35` during the partition's
placement (that commit adds the four-state check to `make checks` and
corrects one log line). It took 2 hours 58 minutes and ended without an
error. Every database it built has the hash of R41's, so R41's figures
are R44's; the figures in this file come from R41 and R44 unless another
run is named. Release 1.2 (R41, tag `v1.2`) had SIGNOFF PASS at both
levels and every project check, but its boundary check failed in shift
mode. Release 1.1 (R31, tag `v1.1`) missed the clock report's skew.

The partition `roi_lane` is **signed off**: SIGNOFF PASS in R41 and R44 with 27
checks, setup +16.0 ps and hold +5.3 ps over both modes and corners,
mutants 30 of 30 and 19 of 20, and an outline of 4,970.3 um2 within the
locked goal. The top `roi_hub` is **signed off**: SIGNOFF PASS in R41 and R44 with
29 checks, setup +4.6 ps at SS, hold +5.7 ps at FF, shift mode met, slew
and capacitance met, clock slew 34.0 ps at TT, drc, lvs, routing, equiv,
gatesim, crossings, ir (0.78%) and mutants passing. On the same layouts
the project's checks pass: scan shift through every chain, the
shift-enable trace, Vt mix, utilization and channels, the clock report
(core_clk 97.9 ps of skew and 378.8 ps of insertion across the levels) and
flat timing of both levels in both modes at SS and FF, the four-state
reset check of both netlists, and the boundary check in both modes at SS
and FF (R44).

The top's flow after placement is the clock tree (gates split by location
and moved to their registers, slow clock leaves split, groups balanced on
the placement estimate, late partition taps lifted), global route, repair
on the global routes' parasitics (clock groups balanced again on the
global routes first, to the median arrival) with a fresh global route and
a last balance, design-rule and hold repair on it, hold repair in shift
mode on the same routes, fillers and a detailed route to a clean result,
then the ECO on the routed database. The ECO balances the clock groups
again on the extracted parasitics, leaving alone any group that launches a
path with under 50 ps of setup slack, gives late SRAMs a BUFx12f in place
of their BUFx4 balance buffer, delays the capture group of each remaining
setup miss where hold allows, and then trims the late side of the clock:
every driver of a clock pin later than the earliest SS early arrival plus
95 ps takes its SLVT cell of the same footprint, or the buffer above it
does (R41, R42). It then repairs slew, setup and hold, legalizes only
what it changed, fills the sites that this left empty and routes only the
changed nets. The finish stage reads the ECO's database
(`HUB_FINISH_SOURCE=5_route` skips the ECO).

**RTL freeze.** The RTL of both levels is frozen. A later RTL change needs
a reason from a report, a review or a failing test, written in its commit
message.

Closed:

* Interface specification, plan (with the top's corrected planned size of
  about 51,000 cells), review table, integration notes (`doc/`), reference
  model and two Murphi models, which both pass and changed the
  specification.
* RTL at full size: four partitions with 48 deskew entries, eight banks, two
  index macros and the output queue at the top.
* Testbench: twelve sign-off runs pass, with every domain's reset alone in
  traffic and an access just after it, and status captures swept across a
  sender's reset (every read is the whole old word or the reset word, and
  never sooner than the synchronizers allow); five more runs of stopped,
  late and uneven lanes pass beside them, one of them with a hot bank.
  The workload stores 3,357 records per 1,000 cycles. Mutants 26 of 30 and
  18 of 20 at the top (bar 26 and 14), 30 of 30 and 19 of 20 in the
  partition with its own bench beside the top's. Coverage and mutants run
  in CI, which passed 18 of 18 steps in 6 min 55 s on a fresh clone of
  commit `68e0692` with an empty HOME, and passed in 5 min 43 s on the
  landing of commit `faa930d`.
* The partition from synthesis to GDS and its views, with the slew ECO:
  SIGNOFF PASS on the frozen RTL (R09, R12) and on the present RTL (R20,
  R31, R32, R41, setup +16.0 ps and hold +5.3 ps over both modes and
  corners).
* The top from its floorplan to GDS seven times (R13, R17, R27, R29, R31,
  R32, R41), and its ECO on R32's route five times (R35, R36, R37, R40,
  R42), with whole sign-off runs in both modes. R31's, R37's, R40's and
  R41's layouts give SIGNOFF PASS.
* Release runs: `make signoff` from a fresh clone with an empty build
  folder rebuilds both levels, signs them off with `--record`, runs the
  project's checks, the context check and the hand-off views. Release 1.0
  (R27, tag `v1.0`) took 5 hours 30 minutes, R29 2 hours 30 minutes,
  R31 (tag `v1.1`, with the ECO) 2 hours 55 minutes on a faster machine,
  R32 3 hours 21 minutes, R41 3 hours 18 minutes beside other runs and
  R44 2 hours 58 minutes.
  Their records give the time of every step. R41 repeated R32's databases
  byte for byte up to the top's detailed route.
* Hold in shift mode: a stage of its own repairs it on the global routes
  with the shift constraints (R28), with 20 ps more at the chain outputs
  (R30); sign-off's shift hold went from -34.4 ps (R27) to -0.2 ps (R29)
  and is met in R31.
* Timing closure of the top: setup went from -227.0 ps (R17) to -88.7 ps
  (R27), -20.5 ps (R29, resistance-aware global routes), +7.5 ps (R31,
  with the ECO), +3.8 ps (R40, with the tree fixes of R30) and +4.6 ps
  (R41, with the clock trim), hold and slew are met. R29's record follows
  the worst endpoints from placement to sign-off, and R32's traces its
  ECO's miss to a balance buffer ahead of a critical launcher and a long
  net to bank 1.
* The ECO on the routed top is incremental: in R31 it changed 683 cells,
  routed 667 nets again and finished clean in 18 minutes, leaving every
  other routed net as it was (R17 showed the router keeping routed nets).
* The top's clock gates split by location (R17), and the failing endpoints
  of the routed top grouped by unit, with distance and the share of skew,
  wire and logic (R17's record): 655 of 848 start in lane 0's release FIFO.
* Hand-off: `make handoff` writes GDS, LEF, Liberty at SS, TT and FF,
  netlists, SPEF per corner and each mode's SDC for both levels; `make
  views` writes Verilog, LEF and Liberty views of the block's neighbours
  with the specification's budgets, and `make context` times the top's
  final netlist between them (on R31's, R32's and R41's tops the
  functional mode closes at SS and FF); `make clock-report` reports every
  clock and Gray bus per domain beside its limit.
* The project's checks each fail on their bad input. On R41's layouts
  these pass: scan shift (both levels), the shift-enable trace that proves
  the shift-mode hold cuts, the four-state reset check of both ASAP7
  netlists, Vt mix (SLVT 12.0% at the top), utilization with channels,
  flat timing in both modes at SS and FF, and every figure of the clock
  report. The boundary check closes every budget in both modes at SS and
  FF on R41's layouts with the partition's shift-mode views (R43).
* core_clk skew across the levels: 97.9 ps against 100 ps, with 378.8 ps
  of insertion against 600 ps (R41, project clock report on sign-off
  parasitics; R40 105.3 ps, R32 102.8 ps, R31 127.6 ps, R27 251.5 ps).
  About 45 ps of it is the 5% derates between a register's late and early
  arrival, so the late arrivals must end within about 55 ps of the
  earliest register's. The earliest registers launch the release loop's
  critical paths and keep their clock (R33, R35). The tree fixes of R30
  took the partitions' taps within 14 ps of each other and the late tail
  from 409 to 386 ps (R32). The ECO's clock trim took the rest: the clock
  gates and buffers whose pins arrive more than 95 ps after the earliest
  register take their SLVT cell of the same footprint, or the buffer above
  them does (R42, R41). Gate lifts raised the skew (R36), and larger clock
  gates drew a via spacing fault (R42).
* Flat timing sets every port budget at the reference register that
  sign-off chose at the top, one corner a session (R34): linked flat, the
  lane registers had pulled the shift-mode mean early and made the trigger
  inputs miss hold (R31, -33.3 ps), which sign-off passed.

Open (`signoff/pending` is empty, so none of these is a pending row):

* The release loop: lane 0's FIFO heads, the merge and the crossbar close
  one cycle across 200 to 300 um of the band, with about 700 ps of logic.
  R18 kept the loop's registers in one box of the band; the FIFOs' read
  buses running along the band to the box overflowed its global route.
  With resistance-aware global routes and the ECO the loop closes (R31,
  R41), and it is not changed. Its launchers hold the earliest clock
  arrival, so the skew has 2.1 ps of margin (R41).
* Faults of the frozen RTL, found by the benches and fixed in the RTL: an
  in-step lane lost a frame when another lane stopped or fell 80 ns behind
  (the drop level is now 32 items and the wait at most 8 cycles, so the hub
  tolerates at least 32 ns of lane offset instead of 48, and 46 ns at 18
  records a crossing); a reset of a lane or of the core during a ring
  capture of its status word could give a changing word; non-overlapping
  resets at power-up left the elastic buffer's write pointers apart. The
  partition's R20 and the top since R27 have the fixes. Not a pending
  row: the benches pass.
* A review of those changes by a reviewer with no part in them reported
  seven cases, findings 20 to 26 of the design review, each with its run or
  reason.
* One bank writes one record a cycle. While a lane taking part is at its
  drop level, a bank that cannot keep up drops records instead of holding
  back the lanes (interface specification, "Bank load"). They are counted in
  `STS_LOST` and flagged in status bit 2, and no frame of a lane in step is
  cut: `drop_uneven +seed=1 +bank=5`, one lane sending 21 to 25 records a
  crossing into one bank right after a drop, passes for seeds 1 to 20. The
  crossbar still takes at most two records a cycle for one bank, so a
  crossing with K records in one bank takes about 21 + (K - 21) / 2 cycles
  under backlog, and a sustained load above about 25 to 29 records a
  crossing in one bank, such as two lanes at line rate, still cuts a frame. The runs at
  the edges of this rule are not yet in the bench.
* The balance on the global routes adds a partition's own core_clk
  insertion as its SS view's clock tree path gives it (114.3 ps), while the
  ECO's clock trim uses the 146.8 ps of the partition's latest register
  (R42). The global-route stage therefore sees the partitions as earlier
  than they are. It is not changed, because every layout after the tree
  stage would change with it; the ECO and the clock report work from the
  measured arrival.
* Mutant survivors (not a pending row, the bars are met): six at the top,
  four of them shown unreachable in the test plan, one that only changes
  timing the specification leaves free, and one that clears a register no
  output can show (the core sender's held word in a ring reset); one in the
  partition, whose own bench runs beside the top's and catches 30 of 30 and
  19 of 20.
* CI's partition mutant step failed once on this machine, while a
  release run shared it, with the sign-off command's own error `prlimit:
  failed to execute .../bench1/test=core_reset.sh: Text file busy`. The
  command had just written that script. Run again twice, the step passed.
  It is a fault of the command under load, it is not a pending row
  because the step passes, and CI has no retry.
* `make signoff` ran the project's checks as one make call, which stopped
  at the first failing check, so in R27 the clock report's failure kept
  flat timing from running. The target runs every check since (`make -k`).
  Since then a failing project check makes the release run end with an
  error after every check and the hand-off views have run (R29, R31). R41
  ended so for the boundary check alone; R44 ended without an error.

## Targets

Each figure names the run that made it, and each run's record in `runs/` gives its commit. R41 is the release run on commits `04a9daf` to `3ffa214`, R44 the release run on commits `9c90192` to `7a7ab35`, which rebuilt R41's databases byte for byte and measured the same figures.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core_clk | 998 ps at SS with OCV | partition: +16.0 ps setup, +5.3 ps hold over every mode and corner; top: setup +4.6 ps at SS, hold +5.7 ps at FF (sign-off) | R41, R44 |
| lane clocks | 1,996 ps | partition: met in every mode and corner; top: met in sign-off | R41, R44 |
| ring_clk | 10 ns | top: met in sign-off | R41, R44 |
| modes `func`, `shift` | both signed off | partition: both signed off; top: both signed off | R41, R44 |
| port budgets | as the limits | partition: sdc, constrained, exceptions and clocks pass; top: sdc, constrained and exceptions pass, port registers within 16.0 ps of the mean clock arrival; boundary check closes every budget in both modes at SS and FF (R44) | R41, R44 |
| core_clk skew | 100 ps across levels | 97.9 ps on sign-off parasitics; 32.0 ps inside the partition, derates included | project clock report on R41 and R44 |
| clock slew | 60 ps at TT | 34.0 ps at worst (sign-off clocks check, top) | R41, R44 |
| lane clock skew | 80 ps | 37.5 ps | project clock report on R41 and R44 |
| core_clk insertion | 600 ps from the top pin | 378.8 ps | project clock report on R41 and R44 |
| lane clock insertion | 350 ps | 137.4 ps | project clock report on R41 and R44 |
| Gray-bus spread / delay | 200 ps / 600 ps | 69.1 ps / 143.0 ps (worst bus) | project clock report on R41 and R44 |
| SLVT share | at most 35% of cells | 18.8% (partition), 12.0% (top) | project Vt check on R41 and R44 |
| partition utilization | 58% | 58.0% at the floorplan, 59.5% routed with repair and tree buffers | project utilization check on R41 and R44 |
| channels between partitions | at most 10 um | 7.78 to 8.21 um | project utilization check on R41 and R44 |
| routing layers | M1 to M5, top M1 to M7 | partition: no signal above M5 (sign-off routing check); top: routed on M2 to M7, routing check passes | R41, R44 |
| static IR drop | 0.5% partition, 1.5% top | partition: 0.16% on each rail with ideal supplies on its M5 pins; top: 0.78% on VDD, 0.76% on VSS | R41, R44 |
| records stored | at least 3,300 per 1,000 cycles | 3,357 | bench `workload` in R41's and R44's sign-off |
| trigger latency | header block within 14 cycles | header 7; the first data block took 13, measured with the lanes idle and the full mask | bench `workload` in R41's and R44's sign-off |
| cells | partition 22,000 estimated, 44,000 planned; top 18,000 estimated, 36,000 planned, corrected to about 51,000 in the plan | partition 19,835; top 51,654 in the synthesized netlist | R41, R44 |
| sign-off | SIGNOFF PASS at every level | partition: SIGNOFF PASS with 27 checks; top: SIGNOFF PASS with 29 checks; every project check passes on the same layouts | R41, R44 |

## Using the repository

| command | what it does |
|---|---|
| `.ci/run` | the test command, which CI runs on every landing: bench, coverage and mutants of both levels, the partition through placement with its checks, the top's synthesis with its early sign-off and four-state check, each check with its bad case |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make synth-lane`, `make synth-hub` | ORFS synthesis of each level |
| `make place-lane`, `make finish-lane`, `make abstract-lane`, `make cts-hub`, `make repair-hub`, `make route-hub`, `make finish-hub`, `make eco-repair-hub`, `make eco-hub` | our own physical stages, ECO included (`flow/physical.mk` lists them all) |
| `make checks`, `make checks-bad` | the project's own checks (scan shift, shift-enable trace, the four-state reset check of both levels' netlists, Vt mix, utilization and channels, the clock and Gray-bus report, flat timing across the levels), and each on its bad input |
| `make handoff` | hand-off views of both levels from their finished databases into `build/handoff/<level>/`: GDS, abstract LEF, Liberty at SS, TT and FF, netlist without and with supply pins, SPEF for each corner, SDC for `func` and `shift`, and a manifest of hashes (run `make finish-lane finish-hub` first; it builds no database) |
| `make views`, `make context`, `make context-bad` | Verilog, LEF and Liberty views of the block's neighbours from `flow/views/neighbours.toml`, the top's final netlist timed between them in both modes at SS and FF, and the check on a receiver that cannot meet its budget |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command on each level and `make checks` |
| `make model` | the two Murphi models (needs `rumur`; outside CI) |

Builds go to `build/`, which may be a link to a cache folder. Every stage is
redone when the content of its inputs changes, not their dates.

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD and OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and, for `make model`,
rumur.

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the two SRAM macros with plain writes |
| `tb/`, `model/` | the top-level testbench and the reference model; `tb/unit/` holds developer testbenches of single units |
| `model/murphi/` | Murphi models of the release merge and of the bank, index and request pipeline |
| `flow/` | ORFS configuration, constraints by level and mode, the physical stages |
| `signoff/` | sign-off configurations, the specification's locked limits, the pending list |
| `tests/` | the project's own checks and their bad cases |
| `doc/` | the plan, the interface specification, the review table and the test plan |
| `runs/` | the table of runs, a record of each run that decided something, pictures and report excerpts |
