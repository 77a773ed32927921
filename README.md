# sandgrouse-roi

sandgrouse-roi is the region-of-interest readout hub of one pixel module of a
collider tracker, in ASAP7. Four lane partitions (`roi_lane`) receive 64b/66b
hit streams on recovered 501 MHz clocks. The top (`roi_hub`) merges them by
bunch crossing on a 1.002 GHz core clock into eight latency banks and a
128-crossing index, answers coarse triggers with the matching hits through
four request slots, and frames them in 64b/66b. Configuration is a
bit-serial register ring. The partition is signed off; the top is not yet.

![top, finished (R17)](runs/pictures/roi_hub_final_R17.png)

## Status

The partition `roi_lane` is **signed off**: built anew on the RTL of
commit `72637bd` (R20), its whole sign-off run on commit `152c596` gave
SIGNOFF PASS with setup +16.0 ps and hold +5.3 ps over both modes and
corners, mutants 30 of 30 and 19 of 20, and an outline of 4,970.3 um2
within the locked goal. The top `roi_hub` is **not signed off**. Its latest
finished layout is still R17 (frozen RTL, R12's partition, layout of commit
`04ab75a`, whole sign-off run from commit `302940d` in both modes): SIGNOFF
FAIL, with 22 checks passing, drc, lvs and routing among them, and every
miss in `signoff/pending` with its figure. It misses core_clk setup by
227.0 ps at SS (it passes at TT), hold by 74.8 ps at FF, the slew limit on
161 pins, the clock slew limit on 17 clock pins, the static drop on VDD
(1.83% against 1.5%) and the core_clk skew limit across the levels (209.5
ps against 100). Since then the top has been placed and repaired on global
routes twice and not routed: R19 on the frozen RTL judged the placement
margin and the balancing on global routes, and R21 on the present RTL
reached -94.8 ps on its fresh global route, the best any top has reached
there, before its last repair step lost it (-313.9 ps). R22 tried a
core_clk trunk placed by geometry, which halved the clock spread on the
placement estimate but not on the global routes. The RTL changed after
the freeze in commits `72637bd` and `70b4642`, for faults that the benches
and a review found (see Open).

The top's flow after placement is the clock tree (gates split by location,
groups balanced on the placement estimate), global route, repair on the
global routes' parasitics (clock groups balanced again on the global
routes first) with a fresh global route and a last design-rule and hold
repair on it, fillers and a detailed route to a clean result, which the
finish stage reads. The ECO on the routed database, with extracted
parasitics (`make eco-repair-hub`, `make eco-hub`, then `make finish-hub
HUB_FINISH_SOURCE=5_eco`), is a stage of its own: on R17 it took two hours
and lost as much hold as it gained in setup and slew, so it is run only
where it pays.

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
  never sooner than the synchronizers allow); four more runs of stopped,
  late and uneven lanes pass beside them, and one is a listed miss (Open).
  The workload stores 3,357 records per 1,000 cycles. Mutants 26 of 30 and
  18 of 20 at the top (bar 26 and 14), 30 of 30 and 19 of 20 in the
  partition with its own bench beside the top's. Coverage and mutants run
  in CI, which passed 18 of 18 steps in 10 minutes on a fresh clone of
  commit `798abc6` with an empty HOME.
* The partition from synthesis to GDS and its views, with the slew ECO:
  SIGNOFF PASS on the frozen RTL (R09, R12) and on the present RTL (R20,
  setup +16.0 ps and hold +5.3 ps over both modes and corners).
* The top from its floorplan to GDS twice (R13, R17), with whole sign-off
  runs in both modes. R17's layout passes drc (on sign-off's 144 windows),
  lvs, routing, rtl, equiv, gatesim, crossings, exceptions, sdc and
  constrained.
* The ECO's detailed route keeps what is routed: on R17 it left 59,095 of
  59,811 routed nets untouched, routed the 4,284 open ones and finished
  clean in 77 minutes; what it costs is three sweeps of the die (R17).
* The top's clock gates split by location (R17), and the failing endpoints
  of the routed top grouped by unit, with distance and the share of skew,
  wire and logic (R17's record): 655 of 848 start in lane 0's release FIFO.
* Hand-off: `make handoff` writes GDS, LEF, Liberty at SS, TT and FF,
  netlists, SPEF per corner and each mode's SDC for both levels; `make
  views` writes Verilog, LEF and Liberty views of the block's neighbours
  with the specification's budgets, and `make context` times the top's
  final netlist between them (on R17's top the functional mode closes at SS
  and FF, the smallest margin +3.4 ps of trigger hold at FF); `make
  clock-report` reports
  every clock and Gray bus per domain beside its limit.
* The project's checks each fail on their bad input. On the finished
  layouts these pass: scan shift (both levels), the shift-enable trace that
  proves the shift-mode hold cuts, the four-state reset check of both ASAP7
  netlists, Vt mix (SLVT 10.2% at the top) and utilization with channels.
  The clock report, flat timing and the context check run and report the
  misses listed under Open.

Open (each is a row of `signoff/pending` with its figure, unless said):

* Timing of the finished top (R17, whole sign-off run): core_clk setup
  -227.0 ps at SS on 658 endpoints, hold -74.8 ps at FF on 562 endpoints,
  shift-mode output hold -14.8 ps at FF at `scan_out[4]`. The ECO's repair
  reported -78.8 ps, but it judged its changed nets on the placement
  estimate, which reads about 1.55 times too little wire delay.
* Design rules of the finished top: 161 pins over the slew limit, the worst
  583 ps at the scan enable of split clock gates, whose enable nets were
  never rebuilt after the split; 17 clock pins over 60 ps at TT; one port
  register 76 ps off the mean clock arrival.
* Static drop on VDD of 1.83% against 1.5% at the core_clk tree's buffers
  in the channel between partitions 1 and 2 (R17; the route stage passed).
* core_clk across the levels: 209.5 ps of skew against 100 ps, 516.4 ps of
  insertion (R17, project clock report on sign-off parasitics). The routed
  clock is 23 to 39 ps later than its estimate in the middle of the strip
  and matches it at the ends. A trunk placed by geometry (R22) halved the
  spread on the estimate but not on the global routes, where its right half
  routed 50 to 54 um longer; its wires have to be routed and fixed first.
* Repair on global routes does not hold at the next global route: R19, R21
  and R23 lost 50 to 130 ps of setup, and R23 also its hold at FF, from the
  repair to the fresh route, because the repair judges the nets it changes
  on the placement estimate.
* The release loop: lane 0's FIFO heads, the merge and the crossbar close
  one cycle across 200 to 300 um of the band, with about 700 ps of logic.
  R18 kept the loop's registers in one box of the band; its worst path at
  placement stayed in that loop, and the FIFOs' read buses running along
  the band to the box overflowed its global route (R18). The loop needs a
  change in the RTL or a grouping that takes the storage along.
* The flat timing across the levels (project check, now with every
  partition driver annotated from merged parasitics; before this, each
  SPEF read replaced the last and the partitions were timed without wires):
  func as in sign-off, shift misses test_clk hold by 130.6 ps at SS and
  83.7 ps at FF at the core reset synchronizer (R17).
* Faults of the frozen RTL, found by the benches and fixed in the RTL: an
  in-step lane lost a frame when another lane stopped or fell 80 ns behind
  (the drop level is now 32 items and the wait at most 8 cycles, so the hub
  tolerates at least 32 ns of lane offset instead of 48, and 46 ns at 18
  records a crossing); a reset of a lane or of the core during a ring
  capture of its status word could give a changing word; non-overlapping
  resets at power-up left the elastic buffer's write pointers apart. The
  partition's R20 has the fixes; no finished top has them yet (R21 reached
  the repaired global route). Not a pending row: the benches pass.
* A review of those changes by a reviewer with no part in them reported
  seven cases, findings 20 to 26 of the design review, each with its run or
  reason.
* A listed miss of the present RTL (`tb/run.sh`, `drop_uneven +seed=1
  +bank=5`): right after a lane is dropped, when one lane in step sends
  short crossings and another sends 21 to 25 records a crossing all into one
  bank, an in-step lane's 8-entry elastic buffer overflows and a frame is cut
  and flagged (19 of seeds 1 to 20). With the records spread over the banks
  the same run passes (`drop_uneven +seed=1`, seeds 1 to 20). One bank
  writes at most one record a cycle, and the same frames overflowed a buffer
  in 3 of 6 seeds without any drop, so the hot bank is at least part of the
  cause. A deeper elastic buffer would cover it; it is not changed.
* Mutant survivors (not a pending row, the bars are met): six at the top,
  four of them shown unreachable in the test plan, one that only changes
  timing the specification leaves free, and one that clears a register no
  output can show (the core sender's held word in a ring reset); one in the
  partition, whose own bench runs beside the top's and catches 30 of 30 and
  19 of 20.
* Shift mode at the boundary (context check, not a pending row): on R17's
  top, hold misses at FF of -33.3 ps on the scan inputs, -11.6 ps at
  `scan_out[4]` and -0.7 ps on the trigger mask, and the partition's
  Liberty has no setup arcs on its scan inputs, so those cannot be timed.
* Release 1.0 has not been made: `make signoff` from an empty build folder
  takes longer than a working session. On this machine today the partition
  took 75 minutes to GDS and 11 to sign off, and the top took 19 minutes to
  place, 31 for the tree, 10 to 38 for the global route and about an hour
  for the repair, before a detailed route of about 90 minutes and a sign-off
  run of about 50 (R20, R21, R17).

## Targets

Each figure names the run that made it, and each run's record in `runs/` gives its commit.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core_clk | 998 ps at SS with OCV | partition: +16.0 ps setup, +5.3 ps hold over every mode and corner; top finished: setup -227.0 ps on 658 endpoints at SS (+4.4 ps at TT), hold -74.8 ps at FF (sign-off); top on the present RTL: -94.8 ps on its fresh global route | R20, R17, R21 |
| lane clocks | 1,996 ps | partition: met in every mode and corner; top routed: +907.1 ps (our extraction) | R20, R13 |
| ring_clk | 10 ns | top routed: +5,137.2 ps (our extraction) | R13 |
| modes `func`, `shift` | both signed off | partition: both signed off; top: both run, neither met (hold in both, setup in func) | R20, R17 |
| port budgets | as the limits | partition: sdc, constrained, exceptions and clocks pass; top: sdc, constrained and exceptions pass, one port register 76 ps off the mean clock arrival | R20, R17 |
| core_clk skew | 100 ps across levels | 209.5 ps (top finished, sign-off parasitics); 32.0 ps inside the partition, derates included | R17, R20, project clock report |
| lane clock skew | 80 ps | 37.5 ps | project clock report on R20 |
| core_clk insertion | 600 ps from the top pin | 516.4 ps (top finished, sign-off parasitics) | R17, project clock report |
| lane clock insertion | 350 ps | 137.4 ps | project clock report on R20 |
| Gray-bus spread / delay | 200 ps / 600 ps | 69.1 ps / 143.0 ps (worst bus) | project clock report on R20 |
| SLVT share | at most 35% of cells | 18.8% (partition routed), 10.2% (top finished) | project Vt check on R20, R17 |
| partition utilization | 58% | 58.0% at the floorplan, 59.5% routed with repair and tree buffers | project utilization check on R20 |
| channels between partitions | at most 10 um | 7.67 to 8.10 um | project utilization check on R17 |
| routing layers | M1 to M5, top M1 to M7 | partition: no signal above M5 (sign-off routing check); top: routed on M2 to M7, routing check passes | R20, R17 |
| static IR drop | 0.5% partition, 1.5% top | partition: 0.157% on each rail with ideal supplies on its M5 pins; top: 1.83% on VDD, 1.35% on VSS | R20, R17 |
| records stored | at least 3,300 per 1,000 cycles | 3,357 | bench `workload`, commit `07b880e` |
| trigger latency | 14 cycles | header 7, first data block 13 | bench `workload` |
| cells | partition 22,000 estimated, 44,000 planned; top 18,000 estimated, 36,000 planned, corrected to about 51,000 in the plan | partition 19,835; top 51,654 in the synthesized netlist | R20, R21 |
| sign-off | SIGNOFF PASS at every level | partition: SIGNOFF PASS; top: SIGNOFF FAIL, 22 checks pass, every miss in `signoff/pending` | R20, R17 |

## Using the repository

| command | what it does |
|---|---|
| `.ci/run` | the test command, which CI runs on every landing: bench, coverage and mutants of both levels, the partition through placement with its checks, the top's synthesis with its early sign-off and four-state check, each check with its bad case |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make synth-lane`, `make synth-hub` | ORFS synthesis of each level |
| `make place-lane`, `make finish-lane`, `make abstract-lane`, `make cts-hub`, `make repair-hub`, `make route-hub`, `make finish-hub`, `make eco-repair-hub`, `make eco-hub` | our own physical stages, ECO included (`flow/physical.mk` lists them all) |
| `make checks`, `make checks-bad` | the project's own checks (scan shift, shift-enable trace, Vt mix, utilization and channels, the clock and Gray-bus report, flat timing across the levels), and each on its bad input |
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
