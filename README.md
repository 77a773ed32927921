# sandgrouse-roi

sandgrouse-roi is the region-of-interest readout hub of one pixel module of a
collider tracker, in ASAP7. Four lane partitions (`roi_lane`) receive 64b/66b
hit streams on recovered 501 MHz clocks. The top (`roi_hub`) merges them by
bunch crossing on a 1.002 GHz core clock into eight latency banks and a
128-crossing index, answers coarse triggers with the matching hits through
four request slots, and frames them in 64b/66b. Configuration is a
bit-serial register ring. The partition is signed off; the top is not yet.

![top, routed](runs/pictures/roi_hub_route_R13.png)

## Status

The partition `roi_lane` is **signed off**: its whole sign-off run gave
SIGNOFF PASS after an ECO on the routed database (R09), and again when it
was built anew from an empty build folder (R12). The top `roi_hub` is **not
signed off**. It has been through detailed routing, finishing, GDS and a
whole sign-off run in both modes (R13, layout of commit `afa626d`, sign-off
from commit `1854e0d`): 16 checks pass, and every miss stands in
`signoff/pending` with its figure. It misses core_clk timing by 344.3 ps,
has 417 pins over the slew limit, its clock tree spreads core_clk well
beyond the skew limit, and most of its routing and DRC misses come from
router patches that the ECO stage dropped (fixed since). The figures below
come from the runs named beside them, each of which names its commit; the
run records are in `runs/`. R14 repaired the top on its global routes and
was stopped in detailed routing, R15 rebuilt the top from synthesis with
the fixes that R13's sign-off called for (state encodings kept in
synthesis, the index macros two halos apart, the top's straps half a halo
from the partitions, clock nets from M5 up, slow clock nets split on the
global routes), and R16 tried the ECO on R13's routed database. R17 built
the tree anew on R15's placement with the clock gates split by location
and took it through repair on the global routes, three detailed-routing
passes and the ECO's repair on extracted parasitics (setup -236.8 to
-78.8 ps, hold met); the ECO's detailed route was not started, so R17 has
no finished layout (see Open). R17's figures come from commits `0ed31b4`
(tree), `cb35bc9` (repair and route stages) and `61d216b` (ECO). R13 is still
the top's latest finished layout. The RTL is unchanged since commit
`e02dac3`; the bench, the top's SDC, its synthesis settings and its
physical stages changed after R13.

The top's flow after placement is the clock tree (gates split by location,
groups balanced on the placement estimate), global route, repair on the
global routes' parasitics with a fresh global route, fillers and three
detailed-routing passes, then an ECO on the routed database with extracted
parasitics: clock groups balanced again on the extracted clock nets,
repair, legalization and an incremental global route (`make
eco-repair-hub`), and a full detailed route (`make eco-hub`).

**RTL freeze.** The RTL of both levels is frozen. A later RTL change needs
a reason from a report, a review or a failing test, written in its commit
message.

Closed:

* Interface specification, plan, review table (`doc/`), reference model and
  two Murphi models, which both pass and changed the specification.
* RTL at full size: four partitions with 48 deskew entries, eight banks, two
  index macros and the output queue at the top.
* Testbench: twelve runs pass; the workload stores 3,357 records per 1,000
  cycles (3,358 before the bench drove its task inputs after the edge); mutants 26 of 30 and 18 of 20 at the top (bar 26 and 14), 29 of 30
  and 17 of 20 in the partition; coverage 99.4% of lines and 99.0% of
  branches at the top, 100% in the partition. Coverage runs in CI.
* The partition from synthesis to GDS and its views, with the slew ECO
  (R09, built again in R12): SIGNOFF PASS, setup +10.9 ps and hold +3.2 ps
  over both modes and corners.
* The top from its floorplan to GDS (R13): logic spread along the band
  (placement density 0.45, one site of padding), partitions on the M5 grid,
  the balanced clock tree of R12, detailed routing on twelve threads in
  3 h 36 min down to one marker.
* The top's whole sign-off run in both modes (R13): 16 checks pass, and
  after the fixes below the re-finished layout passes drc (on sign-off's
  144 windows), lvs, gatesim, exceptions, sdc, constrained and crossings,
  with one routing marker left.
* Fixes from that run: the ECO stage keeps the router's patches, the bench
  drives task inputs 0.1 ns after the clock edge (a race under Verilator),
  the top's crossing entries name what the layout names, the scan ports'
  budgets count from the mean clock arrival, and two widened register
  arrays are listed as retimed.
* The top's clock tree with split clock gates (R17): 187 gates split by
  location into 1,229 copies that drive their registers directly, the
  top's registers between 340.7 and 407.1 ps on the placement estimate
  (R15: 372.6 to 522.8 ps) and 114.8 ps of skew across both levels in the
  project's clock report (R12: 157.4 ps). The ECO stage balances the
  groups again on the extracted clock nets.
* The rtl and equiv checks pass on R17's tree database, with state
  encodings kept in synthesis and the split gates proved as enables, and
  the ir check passes on R17's routed layout (VDD 0.73%, VSS 0.76%), with
  the top's straps half a halo from the partitions. Both ran with
  `--only`, outside a whole run.
* The project's checks that can run today pass and fail on their bad
  inputs: scan shift (both levels), the shift-enable trace that proves the
  shift-mode hold cuts, the four-state reset check of both ASAP7 netlists
  (its proof-backed reset resolution is no longer needed at the top), the
  partition's clock report, Vt mix, utilization.

Open (each is a row of `signoff/pending` with its figure):

* Timing of the routed top. R13 (whole sign-off run, SS): core_clk setup
  -344.3 ps on 960 endpoints, hold -74.9 ps at SS and -90.1 ps at FF, 417
  pins over the slew limit. R17 after its route stage (sign-off command
  with `--only`): setup -236.8 ps on 848 endpoints, hold -24.1 ps at FF,
  shift-mode hold -43.2 ps at the core reset synchronizer, 266 pins over
  the slew limit. The repair on the global routes does not survive the
  fresh global route (R17: -99.9 to -225.2 ps), so closure rests on the
  ECO. Its repair on extracted parasitics reached -78.8 ps on 338
  endpoints with hold met on R17, and -15.5 ps on 4 endpoints on R13. The
  ECO's detailed route, which costs as much as a full route (about three
  hours), has never been finished on the top.
* The top's clock tree across both levels: 222.3 ps of core_clk skew on
  R13's sign-off parasitics against 100 ps, and up to 267.3 ps of clock
  slew at TT against 60 ps (R17's route stage: 16 pins, worst 197.3 ps, at
  ring status synchronizers). R17's tree reads 114.8 ps on the placement
  estimate, but its registers spread over 360.4 to 504.1 ps on the global
  routes and 339.9 to 463.2 ps on the extracted route stage (170.1 ps of
  skew across both levels in the clock report), because the
  routed trunk and leaves are slower in some regions than estimated. The
  ECO's balancing took the extracted spread to 350.2 to 446.9 ps in its
  first round; the late groups are left for a tree balanced on routed
  clock nets from the start.
* The router's last marker between the stacked index macros (R13). R17
  sets them two halos apart; its route stage stops with 1,303 markers of
  every kind for the ECO's route to clear, so this is not judged yet.
* The flat timing across the levels and the top's clock report fail with
  the R13 figures.
* A weakness found by reasoning and not tested: the status senders clear
  their held word on their own reset at any moment, so a ring-side capture
  in flight then can sample a changing word for two or three ring cycles.
  The crossings check does not judge this reset-domain crossing, and the
  bench does not provoke it.
* The mutant bar at the top is met with no margin; the four survivors are
  explained in the test plan.

## Targets

| target (specification) | limit | measured | run |
|---|---|---|---|
| core_clk | 998 ps at SS with OCV | partition: +10.9 ps setup, +3.2 ps hold over every mode and corner; top routed: setup -344.3 ps on 960 endpoints at SS, hold -74.9 ps at SS and -90.1 ps at FF (sign-off); top after its route stage, before the ECO: setup -236.8 ps, hold -24.1 ps at FF (sign-off, `--only`) | R09, R13, R17 |
| lane clocks | 1,996 ps | partition: met in every mode and corner; top routed: +907.1 ps (our extraction) | R09, R13 |
| ring_clk | 10 ns | top routed: +5,137.2 ps (our extraction) | R13 |
| modes `func`, `shift` | both signed off | partition: both signed off; top: both run, neither met (hold in both, setup in func) | R09, R13 |
| port budgets | as the limits | partition: sdc, constrained, exceptions and clocks pass; top: sdc, constrained and exceptions pass with the current SDC | R09, R13 re-finished |
| core_clk skew | 100 ps across levels | 222.3 ps (top routed, sign-off parasitics); 114.8 ps (top's new tree, placement estimate); 38.1 ps inside the partition, derates included | R13, R17, project clock report |
| lane clock skew | 80 ps | 45.3 ps | project clock report on R09 |
| core_clk insertion | 600 ps from the top pin | 537.2 ps (top routed, sign-off parasitics) | R13, project clock report |
| lane clock insertion | 350 ps | 145.6 ps | project clock report on R09 |
| Gray-bus spread / delay | 200 ps / 600 ps | 45.2 ps / 103.4 ps | project clock report on R09 |
| SLVT share | at most 35% of cells | 23.8% (partition routed), 8.6% (top routed) | project Vt check on R13 |
| partition utilization | 58% | 58.0% at the floorplan, 60.2% routed with repair and tree buffers | project utilization check on R09 |
| channels between partitions | at most 10 um | 7.67 to 8.10 um | project utilization check on R13 |
| routing layers | M1 to M5, top M1 to M7 | partition: no signal above M5 (sign-off routing check); top: routed on M2 to M7, routing check down to one marker | R09, R13 re-finished |
| static IR drop | 0.5% partition, 1.5% top | partition: passes with ideal supplies on its M5 pins; top: 3.59% on VDD (R13), 0.73% on VDD and 0.76% on VSS (R17 route stage, sign-off `--only`) | R09, R13, R17 |
| records stored | at least 3,300 per 1,000 cycles | 3,357 | bench `workload`, commit `07b880e` |
| trigger latency | 14 cycles | header 7, first data block 13 | bench `workload` |
| cells | partition 22,000 estimated, 44,000 planned; top 18,000 estimated, 36,000 planned | partition 19,899; top 50,971 in the synthesized netlist | R01, R12 |
| sign-off | SIGNOFF PASS at every level | partition: SIGNOFF PASS; top: SIGNOFF FAIL, 16 checks pass, every miss in `signoff/pending` | R09, R13 |

## Using the repository

| command | what it does |
|---|---|
| `.ci/run` | the test command, which CI runs on every landing: bench, coverage and mutants of both levels, the partition through placement with its checks, the top's synthesis with its early sign-off and four-state check, each check with its bad case |
| `make bench` | the testbench on the RTL through the sign-off command |
| `make synth-lane`, `make synth-hub` | ORFS synthesis of each level |
| `make place-lane`, `make finish-lane`, `make abstract-lane`, `make cts-hub`, `make repair-hub`, `make route-hub`, `make eco-repair-hub`, `make eco-hub` | our own physical stages, ECO included (`flow/physical.mk` lists them all) |
| `make checks`, `make checks-bad` | the project's own checks, and each on its bad input |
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
