# sandgrouse-roi

sandgrouse-roi is the region-of-interest readout hub of one pixel module of a
collider tracker, in ASAP7. Four lane partitions (`roi_lane`) receive 64b/66b
hit streams on recovered 501 MHz clocks. The top (`roi_hub`) merges them by
bunch crossing on a 1.002 GHz core clock into eight latency banks and a
128-crossing index, answers coarse triggers with the matching hits through
four request slots, and frames them in 64b/66b. Configuration is a
bit-serial register ring. Release 1.3 (run R44) signs off both levels:
SIGNOFF PASS for the partition and the top, and in the same run every
project check and the boundary check pass on the same layouts. The RTL on
`main` has since changed for release 1.4 (eleven faults mended, listed
below) and is **not signed off**: its routed tops R48 and R49 miss setup,
and the release run of the present mends (R51) stopped in the top's global
route.

![top, run R44](runs/pictures/roi_hub_final_R44.png)

## Status

**Release 1.4, not signed off.** Eleven faults of the signed-off RTL were
mended in the specification, the Murphi models and the RTL, each with
bench runs that failed before the change and pass after it: a late lane
with `merge_wait` 0 or 1 held the first release and cut frames of the
lanes in step; a lane that trailed the others by more than their frame
length never took part again; a re-seed cleared the index and never
happened with sparse frames or after the crossing numbers went back; a hot
bank cut frames of lanes in step (an overloaded bank drops records,
counted in `STS_LOST` and flagged in status bit 2); the elastic buffer's
write pointer could be cleared outside the read side's follow level; the
64b/66b sync header was the reverse of IEEE 802.3 clause 49; a lane that
left inside a crossing and rejoined before its close was shown whole; a
lane 55 to 65 ns behind was kept while a bank held the lanes in step at
their drop level; a lane trailing by 65 ns, or 80 ns with rejoins in every
gap, kept the lanes in step at their drop level until an elastic buffer
overflowed (the drop count now runs over the lane's crossings, and a
dropped lane rejoins only while no other lane is full, review finding 40);
and three lanes loading one bank cut frames of a fourth lane that never
wrote it (a bank now also sheds once the crossing has held the lanes back
for 8 cycles, finding 41). A review of the last two changes found seven
more cases (findings 42 to 48): the specification's text is mended for
four, the RTL for one (a dropped lane at line rate never rejoined, finding
42, mended after R51's layout started), and two are open (findings 44 and
45, below). All 100 runs of `tb/run.sh` pass and its list of misses is
empty; both Murphi models pass.

Release run R51 (`make signoff SIGNOFF_FLAGS=--record` on commit
`06cb10c`, whose RTL is that of `ad2c920` with findings 40 and 41
mended) signed off the partition again (SIGNOFF PASS, 27 checks, setup
+22.2 ps, hold +6.8 ps) and placed the top at -38.1 ps on 123 endpoints
(-147.8 ps after the tree on the estimate). Its first global route was still
removing overflow after two and a half hours, against about 36 minutes in
R48 and R49: a probe of the same placement ended with 208 overflow, all
horizontal, in the logic band's middle (R51 record). The top of this RTL
was therefore not routed, given its ECO or signed off, and the project's
checks did not run on it. **The layout of release 1.4 is not
finished.** The last finished layouts are R48's (release run on commit
`c810d70`: -46.2 ps on 20 endpoints after the ECO, hold -0.025 ps on one
endpoint at FF; finished straight from its route -32.5 ps on 61) and
R49's (commit `15e186b`, merge and crossbar centred: -83.6 ps on 713
endpoints, slew on five pins, core_clk skew 101.1 ps), both of the RTL
before findings 40 and 41. `signoff/pending` still lists R49's misses, the
last top sign-off of release 1.4.

The RTL on `main` (commit `46e8c21` onwards) differs from R51's layout by
the rejoin change of finding 42 in `roi_release_merge` and `roi_store`,
which no layout has seen. The last signed-off layout is release 1.3.

Release 1.3 (tag `v1.3` on commit `7a7ab35`) is release run R44, `make
signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit `9c90192` with
an empty build folder, brought to commit `7a7ab35` during the partition's
placement. It took 2 hours 58 minutes and ended without an error. Every
database it built has the hash of R41's, so R41's figures are R44's. The
rest of this section and the targets table describe release 1.3 unless
R45 is named.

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
* Testbench: the sign-off's twelve runs pass, with every domain's reset
  alone in traffic and an access just after it, and status captures swept
  across a sender's reset (every read is the whole old word or the reset
  word, and never sooner than the synchronizers allow). `tb/run.sh` runs
  88 more, all passing: the sync header order typed from the standard,
  stopped, late and uneven lanes (a late lane at line rate too),
  `drop_uneven` with a hot bank over 21 seeds, runs of a late lane with
  `merge_wait` 0 or 1, lanes that come back behind the others, leave
  inside a crossing or trail by 55 to 80 ns beside a hot bank, re-seeds
  after jumps forward and back (also with a silent lane), hot-bank runs at
  and above the sustained bank load, three lanes in step loading one bank
  beside a fourth that avoids it (`in_step_hot`), and a record held in a
  bank's write queue behind another crossing's reads (`queued_record`,
  review finding 38). Probes outside the list: the workload over 1,024
  seeds, `in_step_hot` and `overload_tolerated` over 256 and most other
  runs over 96 pass, `gap` over 192 since its stale model call was
  removed. The
  unit benches (partition, elastic buffer, store, readout with the oldest
  slot first on a shared bank, ring) pass. The workload stores 3,357
  records per 1,000 cycles. Mutants at the top 26 of 30 and 17 of 20 (bar
  26 and 14, CI's `bench-mutants` step on commit `1edde0f`, the same draw
  and survivors as R48's), in the partition 30 of 30 and 19 of 20 with its
  own bench (R45). CI runs the sign-off's bench, coverage and mutants of
  both levels, `tb/run.sh` and the unit benches; it passed 20 of 20 steps
  in 18 min 4 s on a fresh clone of commit `da809a2` with an empty HOME,
  beside a release run (later commits change records and documents only).
* The partition of release 1.4 from synthesis to GDS: SIGNOFF PASS in R45,
  R46, R48, R49 and R51 (setup +22.2 ps, hold +6.8 ps over both modes and
  corners).
* The top of release 1.4 placed, routed with no violation and through the
  ECO, with GDS and hand-off views, in R48 and R49 (not signed off, see
  above).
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

Open:

* The top of release 1.4 misses setup (R48, R49, the row in `signoff/pending`),
  and the RTL with findings 40 to 42 mended has no routed top: R51 placed
  it at -38.1 ps, and its first global route could not remove the
  horizontal overflow in the logic band's middle (208 in a probe) within
  the session. The placement of that band must change before the next
  route.
  With the bank overload rule the placed top went from +3.0 ps to
  -167.7 ps (R45's record), because the placer pulled the lane FIFOs
  towards their partitions and the release loop spanned up to 330 um. A box
  for the loop's registers mended the placement and overflowed the global
  route (R18, R46). The net weight of R47 keeps the loop together, and R48
  routed the top with it, but the merge and the crossbar sit to the right
  of bank 7 and the crossbar's paths to banks 0 and 1 are now the worst.
  Moving the merge and the crossbar to the die's centre between the two
  placement passes placed the top at -2.0 ps, but the FIFOs then followed
  their partitions and the routed top missed by 83.6 ps (R49); the move is
  out of the flow again. On R48's route the ECO costs 13.7 ps of setup
  while it mends hold, and its repair alone costs 36.7 ps (R50), so an
  ECO that keeps the route's setup and repairs hold is the next step to
  try, beside a placement that keeps all four FIFO heads with the loop at
  the centre.
* The release loop: lane 0's FIFO heads, the merge and the crossbar close
  one cycle across 200 to 300 um of the band, with about 700 ps of logic.
  R18 and R46 kept the loop's registers in one box of the band; the
  FIFOs' read buses running along the band to the box overflowed the
  global route after the tree.
  With resistance-aware global routes and the ECO the loop closed in
  release 1.3 (R31, R41), with 2.1 ps of skew margin.
* The bank load rule: one bank writes one record a cycle, and the crossbar
  takes at most two records a cycle for one bank, so a sustained load above
  about 25 to 29 records a crossing in one bank (two lanes at line rate
  into one bank) still overflows an elastic buffer and cuts a frame. The
  `banks` run's crossing of 140 records from two lanes now loses records at
  the overloaded bank, so the check that the first 127 records are returned
  (review finding 17) is no longer made by any run. Below the drop level a
  bank's last queued record waits as long as other slots keep reading that
  bank, so its crossing becomes readable late (review finding 38, run
  `queued_record`, which checks that nothing is lost and bounds no wait,
  because the specification gives none). The bank model in Murphi now has
  the drop level, its read rule and dropping, at a reduced size (an index
  of 3 crossings, waits of 2 and 8 cycles for 4 and 16), with one request
  slot.
* Merge rules the Murphi model leaves out: the lane flags (so the error
  flag of a lane that leaves inside a crossing is checked by the bench
  alone), the crossbar's refusals in the drop rule, and the merge's
  held-back term, which the bank model takes as a free input.
* Review findings 44 and 45 are open. A lane at line rate sends 20 and 22
  records a crossing, and a bank that takes all 22 of one lane's records
  while the crossing holds the lanes back can drop the 22nd, because a bank
  keeps only its first 21 for certain (finding 44; a threshold of 22 is
  proposed). A busy lane that gets the loaded bank's one free entry and
  sends its next record elsewhere is not refused in that cycle, which
  restarts the held-back count, so such a load sheds only at the drop
  level, as before finding 41 (finding 45; the reviewer's model lost no
  frame, and the proposed rule lost records in 7 of 256 workload seeds).
  Neither has a bench run yet.
* The bank model runs 273 s of the five-minute limit (measured beside a
  layout), most of it in rumur's single-threaded liveness pass.
* The balance on the global routes adds a partition's own core_clk
  insertion as its SS view's clock tree path gives it (114.3 ps), while the
  ECO's clock trim uses the 146.8 ps of the partition's latest register
  (R42). The global-route stage therefore sees the partitions as earlier
  than they are. It is not changed, because every layout after the tree
  stage would change with it; the ECO and the clock report work from the
  measured arrival.
* Mutant survivors (the bars are met): seven at the top with the bench of
  this commit (`make bench-mutants`, the same draw as R48's), listed with
  their reasons in the verification notes. The read rule's term below the
  drop level is now caught by `banks`, which times a read against a busy
  write queue in every bank. The bank entry's second push held at 1 and
  the frame parser's data-block lock term cannot change anything in a
  state the design reaches; a k-induction proof of each (the bank with
  the crossbar's grant rule, and block sync, descrambler and parser) was
  run outside the repository and is not kept in it. The read wait's
  request term only lets a read come sooner, which the specification does
  not bound. One survivor in the partition (`stretch_count[0]`), as before.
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

Each figure names the run that made it, and each run's record in `runs/` gives its commit. The figures are release 1.3's unless R45, R48 or R49 is named: R41 is the release run on commits `04a9daf` to `3ffa214`, R44 the release run on commits `9c90192` to `7a7ab35`, which rebuilt R41's databases byte for byte and measured the same figures. R45 ran the release 1.4 RTL on commit `9715abd` and R46 on commit `702ea5b`; neither routed the top. R48 ran release 1.4 on commit `c810d70` and routed it, and R49 on commit `15e186b` with the merge and crossbar centred; `runs/signoff.csv` holds R49's recorded figures, whose partition figures R51 (commit `06cb10c`) recorded again unchanged. R51 did not reach the top's route.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core_clk | 998 ps at SS with OCV | partition: +16.0 ps setup, +5.3 ps hold over every mode and corner; top: setup +4.6 ps at SS, hold +5.7 ps at FF (sign-off) | R41, R44 |
| core_clk, release 1.4 | 998 ps at SS with OCV | partition: +22.2 ps setup, +6.8 ps hold (sign-off); top: setup -46.2 ps at SS on 20 endpoints, hold -0.025 ps at FF on one (sign-off, R48); setup -83.6 ps on 713 endpoints, hold met (sign-off, R49, merge and crossbar centred) | R48, R49 |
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
| records stored | at least 3,300 per 1,000 cycles | 3,357 (release 1.3 and 1.4) | bench `workload` in R41's and R44's sign-off, and in CI on `da55b69` |
| trigger latency | header block within 14 cycles | header 7; the first data block took 13, measured with the lanes idle and the full mask (release 1.3 and 1.4) | bench `workload` in R41's and R44's sign-off, and in CI on `da55b69` |
| cells | partition 22,000 estimated, 44,000 planned; top 18,000 estimated, 36,000 planned, corrected to about 51,000 in the plan | partition 19,835; top 51,654 in the synthesized netlist | R41, R44 |
| cells, release 1.4 | the same, with the locked ratio of 1.5 (54,000 at the top) | partition 19,793; top 52,236 in the synthesized netlist | R48 |
| sign-off | SIGNOFF PASS at every level | partition: SIGNOFF PASS with 27 checks; top: SIGNOFF PASS with 29 checks; every project check passes on the same layouts | R41, R44 |
| sign-off, release 1.4 | SIGNOFF PASS at every level | partition: SIGNOFF PASS with 27 checks (R48, R49, R51); top: SIGNOFF FAIL (R48: setup, one hold endpoint, a reset synchronizer at a scan chain end, and stale pending rows; R49: setup, slew on five pins, and two stale pending rows); core_clk skew across the levels 127.3 ps (R48) and 101.1 ps (R49) against 100 ps in the project clock report | R48, R49 |

## Using the repository

| command | what it does |
|---|---|
| `.ci/run` | the test command, which CI runs on every landing: bench, coverage and mutants of both levels, the partition through placement with its checks, the top's synthesis with its early sign-off and four-state check, each check with its bad case, and `make bench-runs` and `make unit-benches` |
| `make bench-runs`, `make unit-benches` | every run of the hub testbench (`tb/run.sh`, which fails if a listed miss passes), and the unit benches of the partition, the elastic buffer, the store, the readout and the ring |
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
