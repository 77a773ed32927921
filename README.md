# sandgrouse-roi

sandgrouse-roi is the region-of-interest readout hub of one pixel module of a
collider tracker, in ASAP7. Four lane partitions (`roi_lane`) receive 64b/66b
hit streams on recovered 501 MHz clocks. The top (`roi_hub`) merges them by
bunch crossing on a 1.002 GHz core clock into eight latency banks and a
128-crossing index, answers coarse triggers with the matching hits through
four request slots, and frames them in 64b/66b. Configuration is a
bit-serial register ring. Release run R31 (tag `v1.1`, commit `b3289c8`)
gives SIGNOFF PASS at both levels. The design is not signed off as a
whole: the project's clock report measures 127.6 ps of core_clk skew
across the levels against 100, and its flat timing misses shift-mode hold
at the trigger inputs.

![top, release run R31](runs/pictures/roi_hub_final_R31.png)

## Status

The figures in this file come from the release run R31 unless another run
is named: `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit
`2069a19` with an empty build folder, brought to commit `b3289c8` before
the stages that the new commits touch (its record says what changed), which took
2 hours 55 minutes on this machine. Commit `b3289c8` carries the tag `v1.1`.

The partition `roi_lane` is **signed off**: SIGNOFF PASS, with setup
+16.0 ps and hold +5.3 ps over both modes and corners, mutants 30 of 30 and
19 of 20, and an outline of 4,970.3 um2 within the locked goal. The top
`roi_hub` gives **SIGNOFF PASS** with 29 checks: setup +7.5 ps at SS, hold
+3.7 ps at FF, shift mode met, slew, capacitance and clock slew (49.9 ps at
TT) met, drc, lvs, routing, equiv, gatesim, crossings, ir (0.78%) and
mutants passing. The project's own checks pass except two, which stand in
`signoff/pending`: core_clk skew across the levels (127.6 ps against 100)
and flat timing in shift mode (hold -33.3 ps at SS at the trigger inputs).
So the design is not signed off as a whole.

The top's flow after placement is the clock tree (gates split by location,
groups balanced on the placement estimate), global route, repair on the
global routes' parasitics (clock groups balanced again on the global
routes first, to the median arrival) with a fresh global route and a last
design-rule and hold repair on it, hold repair in shift mode on the same
routes, fillers and a detailed route to a clean result, then the ECO on
the routed database: it balances the clock groups again and repairs slew,
setup and hold on the extracted parasitics, legalizes only what it changed
and routes only those nets. The finish stage reads the ECO's database
(`HUB_FINISH_SOURCE=5_route` skips the ECO).

Since R31 the tree stage has the fixes of R30 (B2, commit `449b51e`): a
clock gate left away from its registers moves to them, slow clock leaves
are split in the tree stage by the slew at their registers (no trunk net is
split), late partition taps are lifted, and the clock groups are balanced
again on the repair stage's fresh global route. On R29's placement they
held every core_clk sink of both levels within 55.6 ps on the global
routes, against 79.4 ps. They have not been routed or signed off.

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
  in CI, which passed 18 of 18 steps in 8 min 22 s on a fresh clone of
  commit `a3d4695` with an empty HOME.
* The partition from synthesis to GDS and its views, with the slew ECO:
  SIGNOFF PASS on the frozen RTL (R09, R12) and on the present RTL (R20,
  setup +16.0 ps and hold +5.3 ps over both modes and corners).
* The top from its floorplan to GDS five times (R13, R17, R27, R29, R31),
  with whole sign-off runs in both modes. R31's layout gives SIGNOFF PASS.
* Release runs: `make signoff` from a fresh clone with an empty build
  folder rebuilds both levels, signs them off with `--record`, runs the
  project's checks, the context check and the hand-off views. Release 1.0
  (R27, tag `v1.0`) took 5 hours 30 minutes, R29 2 hours 30 minutes and
  R31 (tag `v1.1`, with the ECO) 2 hours 55 minutes on a faster machine.
  Their records give the time of every step.
* Hold in shift mode: a stage of its own repairs it on the global routes
  with the shift constraints (R28), with 20 ps more at the chain outputs
  (R30); sign-off's shift hold went from -34.4 ps (R27) to -0.2 ps (R29)
  and is met in R31.
* Timing closure of the top: setup went from -227.0 ps (R17) to -88.7 ps
  (R27), -20.5 ps (R29, resistance-aware global routes) and +7.5 ps (R31,
  with the ECO), hold and slew are met. R29's record follows the worst
  endpoints from placement to sign-off.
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
  final netlist between them (on R31's top the functional mode closes at SS
  and FF); `make
  clock-report` reports every clock and Gray bus per domain beside its
  limit.
* The project's checks each fail on their bad input. On the finished
  layouts these pass: scan shift (both levels), the shift-enable trace that
  proves the shift-mode hold cuts, the four-state reset check of both ASAP7
  netlists, Vt mix (SLVT 11.9% at the top), utilization with channels,
  flat timing in func, and the lane clocks and Gray buses of the clock
  report (R31). The rest of the clock report, flat timing in shift and the
  context check in shift report the misses listed under Open.

Open (each is a row of `signoff/pending` with its figure, unless said):

* core_clk across the levels: 127.6 ps of skew against 100 ps and 409.3 ps
  of insertion (R31, project clock report on sign-off parasitics; R29
  134.6 ps, R27 251.5 ps). The body of the top's registers stays within
  60 ps from the tree to sign-off; the skew is in a few groups and in the
  partitions of lanes 2 and 3, each traced to a cause in the tree in R29's
  record, and about 45 ps of it is the 5% derates. The tree fixes of R30
  (B2) bring every sink within 55.6 ps on the global routes and are in the
  flow, not yet routed. Earlier attempts at the trunk itself did not help:
  a trunk placed by geometry (R22) routed with unequal branches, and
  holding it to M6 and M7 moved the detours (R25).
* Flat timing in shift mode (project check, both levels linked, every
  driver annotated): test_clk hold -33.3 ps at SS and -8.5 ps at FF at the
  trigger inputs (R31). The flat check times those inputs against the mean
  clock arrival of both levels' registers, sign-off against the top's own,
  and sign-off passes them. Func passes.
* The release loop: lane 0's FIFO heads, the merge and the crossbar close
  one cycle across 200 to 300 um of the band, with about 700 ps of logic.
  R18 kept the loop's registers in one box of the band; the FIFOs' read
  buses running along the band to the box overflowed its global route.
  With resistance-aware global routes and the ECO the loop closes (R31),
  and it is not changed. Not a pending row.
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
* Shift mode at the boundary (context check, not a pending row): the
  partition's Liberty has no setup arcs on its scan inputs, so those cannot
  be timed; the chain outputs close with 30.1 ps of hold at FF (R31).
* `make signoff` ran the project's checks as one make call, which stopped
  at the first failing check, so in R27 the clock report's failure kept
  flat timing from running. The target runs every check since (`make -k`).
  Since then a failing project check makes the release run end with an
  error after every check and the hand-off views have run (R29, R31).

## Targets

Each figure names the run that made it, and each run's record in `runs/` gives its commit. R31 is the release run on commit `b3289c8` (tag `v1.1`).

| target (specification) | limit | measured | run |
|---|---|---|---|
| core_clk | 998 ps at SS with OCV | partition: +16.0 ps setup, +5.3 ps hold over every mode and corner; top: setup +7.5 ps at SS, hold +3.7 ps at FF (sign-off) | R31 |
| lane clocks | 1,996 ps | partition: met in every mode and corner; top: met in sign-off | R31 |
| ring_clk | 10 ns | top: met in sign-off | R31 |
| modes `func`, `shift` | both signed off | partition: both signed off; top: both signed off | R31 |
| port budgets | as the limits | partition: sdc, constrained, exceptions and clocks pass; top: sdc, constrained and exceptions pass, port registers within 15.5 ps of the mean clock arrival; context check closes every budget in func at SS and FF | R31 |
| core_clk skew | 100 ps across levels | 127.6 ps (top finished, sign-off parasitics); 32.0 ps inside the partition, derates included | project clock report on R31 |
| clock slew | 60 ps at TT | 49.9 ps at worst (sign-off clocks check, top) | R31 |
| lane clock skew | 80 ps | 37.5 ps | project clock report on R31 |
| core_clk insertion | 600 ps from the top pin | 409.3 ps (top finished, sign-off parasitics) | project clock report on R31 |
| lane clock insertion | 350 ps | 137.4 ps | project clock report on R31 |
| Gray-bus spread / delay | 200 ps / 600 ps | 69.1 ps / 143.0 ps (worst bus) | project clock report on R31 |
| SLVT share | at most 35% of cells | 18.8% (partition), 11.9% (top) | project Vt check on R31 |
| partition utilization | 58% | 58.0% at the floorplan, 59.5% routed with repair and tree buffers | project utilization check on R31 |
| channels between partitions | at most 10 um | 7.78 to 8.21 um | project utilization check on R31 |
| routing layers | M1 to M5, top M1 to M7 | partition: no signal above M5 (sign-off routing check); top: routed on M2 to M7, routing check passes | R31 |
| static IR drop | 0.5% partition, 1.5% top | partition: 0.16% on each rail with ideal supplies on its M5 pins; top: 0.78% on VDD, 0.73% on VSS | R31 |
| records stored | at least 3,300 per 1,000 cycles | 3,357 | bench `workload` in R31's sign-off |
| trigger latency | 14 cycles | header 7, first data block 13 | bench `workload` in R31's sign-off |
| cells | partition 22,000 estimated, 44,000 planned; top 18,000 estimated, 36,000 planned, corrected to about 51,000 in the plan | partition 19,835; top 51,654 in the synthesized netlist | R31 |
| sign-off | SIGNOFF PASS at every level | partition: SIGNOFF PASS; top: SIGNOFF PASS (29 checks); the project's clock report and flat shift timing fail, listed in `signoff/pending` | R31 |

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
