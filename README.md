# Brolga-PLE

Brolga-PLE is the provider backbone bridging learning engine of a metro
aggregation switch (12 x 1GbE customer ports, 2 x 10GbE uplinks). For every
frame descriptor it searches a four-way customer table for the destination,
learns the source, and returns an 80-bit forwarding result 8 cycles later. It
is a flat IHP SG13G2 block at 125 MHz with about 31,000 logic cells and 11
SRAM macros, and its hash tables, searches, learning and aging sit in a
switched supply domain (VDD_PBB) that the board regulator can turn off.

![Routed layout](runs/final.png)

The picture is run 26's final database, drawn by flow/image.tcl.

Releases are named by commit; the repository carries no tags.

| Release | Commit | Run | `make signoff` | `signoff run --release` |
|---|---|---|---|---|
| 1.0 | 67d7846 | run 26, clean checkout, 8 threads (runs/closure.rst, section 12.13) | SIGNOFF PASS, 30 passed; every project check passes and fails on its bad input | SIGNOFF PASS, 30 passed |
| 1.1 | not yet released | run 32 of the mended RTL (63bafa7) with the release 1.1 flow (runs/closure.rst, section 14.2), see below | not run as `make signoff`; its sign-off run on run 32's build: antenna, electrical, slack, clocks, LVS and every other finished check PASS, crossings FAIL on a renamed register (mended in 45b09db, PASS 15 of 15 when run again), DRC and record unfinished at the stop; project checks not run | not run |

Later commits than 67d7846 change the antenna rounds (2afa173, section
12.14), the testbench (672fe50, runs/rtl_timing.rst, section 12), and
then the layout for release 1.1 (section "Release 1.1" below).

## RTL freeze

The RTL was frozen at commit db6de3d (the switched domain's own copy of the
slot phase). During closure the RTL still changes where a timing report, a
review, a congestion report or a failing test gives the reason, with the
report lines recorded and the bench, mutants and coverage run again
(runs/rtl_timing.rst: per-way copies of the table update, a switched copy
of the held APB table command, reset stages per unit, BIST compare copies,
one APB word register set per macro row, learn-queue storage enables on
the learn offer, the learn queues' duplicate check one cycle ahead, and the
aging interval's last count registered in the arbiter). Patches in `eco/`
are only for ECO jobs after the release.

Commit 63bafa7 mends six faults of the RTL that releases 1.0 and 1.1's
flow were laid out with, so every layout before it (runs 26 to 31) holds
them:

| Fault | Mend | Test that fails before 63bafa7 |
|---|---|---|
| A learn, aging or purge step took the slot pair that the starvation hold freed for a waiting APB table access, so a write could replace a learn of its index and a read could need three holds | a step still waiting for a slot gives the engine back to a pending APB access; the hold fires only while the access itself asks for a slot | bench `+test=apb` (accesses_beside_engine) |
| A lowered AGE_INTERVAL stopped aging until the 24-bit count wrapped | the interval ends once the count reaches or passes its last value | bench `+test=aging` (aging_interval_lowered) |
| For two pclk cycles after presetn the synchronizers into pclk read 0, so flood-list, counter, BIST and snapshot accesses ended with pslverr and STATUS read 0 | the synchronizers into pclk have no presetn reset | bench `+test=resets` (accesses_after_presetn) |
| presetn cleared the held flood-list and table commands while the clk side could still read them, so with skew a write reached another entry | the held commands are cleared through D at the third pclk edge of the reset | `make crossing-skew`, flood-list sweep |
| BIST_STATUS could read busy 0 and done 0 at the end of a run | done rises, the results are written eight clk edges later, busy falls three edges after that, and the APB side joins done with busy | `make crossing-skew`, BIST sweep |
| Counter and BIST result reads took clk registers into prdata with no qualifier | no asynchronous reset on the snapshot and results (cleared at the first clk edge after rst_n); result reads refused while they may change | bench `+test=resets` (counter_reads_against_rst_n), `make crossing-skew` |

`make crossing-skew` (tb/crossing_skew_tb.sv, Icarus) forces the crossing
nets to bit-by-bit delayed copies of their source registers, up to 7.5 ns,
which no zero-delay simulation shows. It passes 774 trials on 63bafa7 and
fails on its two bad inputs (the asynchronous clear restored, and the clear
at the first pclk edge of the reset, which is also the sign-off bench's
two surviving mutants of that logic).

## Release 1.0

The release commit is 67d7846. Its run, run 26, was `make signoff
THREADS=8` in a clean checkout, from synthesis to the project checks in 3
hours 28 minutes (exit 0), followed by `signoff run
signoff/brolga_ple.toml --release --out build/release` on its build (20
minutes).

| Run | Verdict |
|---|---|
| `make signoff` (sign-off run) | SIGNOFF PASS brolga_ple: 30 passed; not applicable: frozen, rebuilt, levels, faults |
| `make signoff` (project checks) | all 20 targets pass: floorplan, four-state reset, clock window, scan shift, power sequence, BIST, cross-rail timing, power sources, UPF and timing models, and for each the target that sees it fail on its bad input |
| `signoff run --release` | SIGNOFF PASS brolga_ple: 30 passed; not applicable: frozen, rebuilt, levels, faults |

`signoff/pending` holds no row. The four checks that are not applicable
have nothing to judge here: no view is frozen or rebuilt, no macro is a
hardened level of the project's own, and no fault is listed.

## Release 1.1 (in progress)

Release 1.1 is a new layout, with the RTL mends of 63bafa7. Its changes, each with its
section of the specification (doc/specification.rst) and its record
(runs/closure.rst, section 13):

| Change | Specification | State |
|---|---|---|
| Spare cells: 88 groups of 14 cells (run 29) (inverters, NAND2, NOR2, AND-OR, XOR, mux, buffer, resettable flop, ties) in the west column, the south band and the switched region, 1.8% of release 1.0's cell area, every logic cell within 150 um of a group, fixed and dont_touch, named `spare_*` and `u_pbb.spare_*` | 10.4 | in the flow (place.tcl); `make check-floorplan`, `make upf-check` and their spare bad inputs |
| Decoupling: sg13g2_decap_8 and _4 ahead of the fillers in every fill; 35.5 and 17.9 fF a cell (ngspice, typical corner); on run 28's global route 1.21 nF on VDD and 2.91 nF on VDD_PBB, 96% of the free area | 10.5 | in the flow (route.tcl, antenna.tcl, eco.tcl); `make decap-report` and its bad input; since 78a7faf the first detailed route sees fillers only and the decaps go in after it; run 30's route: 34,425 decaps on VDD and 80,483 on VDD_PBB, 0 router markers |
| Data slew limit of 1.0 ns (one eighth of the clk period) in every mode's SDC; release 1.0's database had 817 nets over it at the slow corner, none at the fast | 12 | in the SDC; repaired at placement, global route and the routed repair; run 30's final stage: no net over it (func_on, both corners); its sign-off's electrical check passes, 37 of 37 |
| Clock window held 50 ps inside 2.4 to 3.0 ns, skew at most 0.55 ns; the tree aimed by its latest flop, the south arm's long branch moved, the taps with their own corrections | 7.1 | in the flow (cts.tcl); `make clock-window` holds the margin; run 30's extracted database fails it: 2.393 to 3.008 ns, skew 0.615 ns (open item) |
| Antennas mended at global route (two rounds with a 30% margin before the last repair, one after it for gates over the rule), routed rounds with a diode beside every gate at risk, and on the piece over the rule where a diode beside the gate was joined above it | 10.6 | in the flow (groute.tcl, antenna.tcl); run 30: 20 nets after the detailed route, 31, 5, 2, 2, 2, 2 in the routed rounds; since 528e361 the diode on the piece; run 32: 32 nets after the detailed route, 40, 1, 0 in the routed rounds and 0 after the last repair; its sign-off's antenna check passes |
| Cross-rail check: port budgets from the reference register's nominal arrival | 12 | `make cross-rail-timing`; runs 26 and 27 now agree (the old check read +0.601 and +0.104 ns on the same path) |
| Instance accounting and power split | 10.1, 10.3 | `make cell-accounting` and its bad input; tables below |

Release 1.0's final database by function (run 26's twin, which repeats run
26 to the instance; `make cell-accounting`):

| Function | Synthesis | Final | Of them switched |
|---|---|---|---|
| logic | 29,301 | 29,301 | 22,357 |
| scan output gates | 0 | 27 | 0 |
| synthesis buffers (ABC `buffer -c` in `synth_abc_script`) | 3,380 | 1 | 0 |
| placement repair | 0 | 6,347 | 5,134 |
| timing repair | 0 | 498 | 441 |
| hold cells | 0 | 1,923 | 1,282 |
| clock tree | 0 | 1,293 | 927 |
| port buffers | 0 | 389 | 0 |
| tie cells | 2,558 | 2,542 | 2,270 |
| spares | 0 | 0 | 0 |
| decap | 0 | 0 | 0 |
| diodes | 0 | 632 | 538 |
| fill | 0 | 130,337 | 92,661 |
| macros | 11 | 11 | 10 |
| standard cells | 35,239 | 42,321 | 32,411 |
| total | 35,250 | 173,301 | 125,620 |

Release 1.0's power in the capacity phase by group, from the sign-off's
power check on run 26's twin (typical corner, func_on): macros 47.39 mW,
registers 36.91 mW, clock tree 34.77 mW, combinational logic 7.11 mW,
total 126.19 mW (VDD 20.99 mW, VDD_PBB 105.20 mW).

## Status against the targets

The figures come from run 26 (runs/closure.rst, section 12.13), the
release run of 67d7846, unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Descriptor rate, offered every cycle | 62.5 M/s | 62.5 per us | run 26 (`bench_descriptors_per_us`) |
| Peak phase at 47.6 Mpps | every descriptor accepted | accepted | run 26 (bench `+test=workload`) |
| Latency | at most 10 cycles | 8 cycles | run 26 (`bench_latency_cycles`) |
| Bench runs, RTL and netlists | all pass | 15 of 15 on the RTL; 22 of 22 gate-level items | run 26 (bench, gatesim) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | run 26 (mutants) |
| Coverage | 90% of lines and branches | 97.6% lines, 96.9% branches | run 26 (coverage) |
| Logic cells at first synthesis | about 31,000 | 29,301 (6,690 flip-flops) | run 26's synthesis (35,239 with buffers) |
| Instances in the final database | about 31,000 | 42,321 standard cells (logic, repair buffers, clock tree, port buffers) and 11 macros; 173,301 with 130,337 filler cells and 632 antenna diodes | run 26 (final database, counted by master) |
| Die area | at most 3.6 mm2 | 3.579 mm2 (die 2,309.28 x 1,549.80 um) | run 26 (`die_area_um2`) |
| Utilization, aspect | 52%, 1.45 to 1.55 | 53% final, 1.499 (core 2,289.12 x 1,527.12 um) | run 26 |
| Placed timing, slow corner | WNS at least 0 | 0.00 ns, TNS 0 | runs/index.rst, place-24 (run 24; runs 25 and 26 gave the same placement) |
| Global-route overflow | none | 0 at every step | run 26 |
| Router and DRC markers | none | router 0; the kit's decks pass with no marker | run 26 (routing, drc) |
| LVS | clean | clean, 13 of 13 | run 26 |
| Setup, every mode and corner | no negative slack | met in every mode and corner (worst +0.155 ns, slow corner) | run 26 |
| Hold | no negative slack | met in every mode and corner (worst +0.035 ns, fast corner) | run 26 |
| Slew, load and fanout | within Liberty's and the SDC's limits | met in every mode and corner (slowest slew 2.494 ns against 2.507 ns) | run 26 |
| Port buffers | every digital port meets a buffer or pad | every port has its own buffer (256 inputs, 133 outputs) | run 26 (electrical) |
| clk insertion 2.4 to 3.0 ns, skew 0.6 ns | every flop and macro pin | 2.420 to 2.995 ns, skew 0.575 ns at the slow corner (0.295 ns fast) | make clock-window, run 26 |
| Macro lead on inputs | 0.3 to 0.5 ns | 0.332 to 0.550 ns (the upper figure is over the BIST controller's registers, which every macro shares and which have no upper bound) | make clock-window, run 26 |
| Power of the workload | | 126.2 mW in the capacity phase (23.7 to 39.8 us), typical corner | run 26 (`power_mw`) |
| Static IR drop | 1.6% at the workload's highest power | VDD 0.63%, VDD_PBB 0.84%, VSS 0.70% at the ten taps of each rail | run 26 (ir) |
| Cross-rail timing | no negative slack | passes in both pairings and directions (worst: setup +0.601 ns into the switched domain with it at 1.35 V, hold +0.833 ns into it with the always-on cells at 1.35 V) | make cross-rail-timing, run 26 |
| Scan shift, power sequence, BIST, four-state reset, UPF, power sources, floorplan, clock window | pass | all pass, and each fails on its bad input | make project-checks, run 26 |
| Timing models against the block | within 0.05 ns | pass, and the bad input fails | make views-models, run 26 |
| Antennas | none | none (269 nets before the diode rounds; 0 after five rounds, the last repair and four more) | run 26 |

## Open items

Release 1.0 has nothing of the sign-off open. Release 1.1 is not yet
released, and these items stand:

- Run 32 (`make final THREADS=8` in a clone of 63bafa7, pulled to 528e361
  before its routed antenna rounds and to 8833087 before its last repair;
  runs/closure.rst, section 14.2) is the first layout of the mended RTL.
  Its routed diode rounds went 40, 1, 0 and the rounds after the last
  repair found none. Its final stage reads +0.136 ns setup and +0.031 ns
  hold. The sign-off run on its build (`signoff run --record -j 12`) passed
  antenna, electrical (37 of 37), slack (81 of 81), corners, clocks, LVS
  (13 of 13), gatesim (22 of 22), equiv, bench, mutants, coverage, power,
  IR and the rest that had finished at the stop; crossings failed because
  synthesis merges u_apb.alive_q with the new released_q registers and
  keeps the name u_counters.released_q_reg. The entry is renamed in 45b09db
  and `signoff run --only crossings` on run 32's build then passes 15 of 15.
  DRC and the record had not finished when the session stopped, so
  runs/signoff.csv is not renewed.
- Run 32's project checks were not run. A `make project-checks` from a
  second clone with the build's absolute path rebuilt the floorplan, grid
  and placement databases of run 32's folder, because the stamps hash the
  input file names with their contents; it was stopped at the clock tree,
  and the later databases are run 32's own. The clock window on run 32's
  extracted database is therefore not measured (the tree predicted 2.454 to
  2.919 ns, skew 0.464 ns; run 30 read 2.393 to 3.008 ns, skew 0.615 ns,
  against that run's prediction of 2.479 to 2.942 ns).
- Release 1.1 then needs `make signoff THREADS=8` from a clean checkout of
  the release commit, `signoff run --release` on its build, and
  runs/signoff.csv renewed from that layout.
- The clock window is held at the slow corner, as the specification
  (section 7.1) applies it, and the skew at both corners. A window of 2.4
  to 3.0 ns cannot hold at the fast corner as well: there every tree's
  insertion is about 0.45 of its slow figure (release 1.0, run 26's
  database: 1.079 to 1.374 ns fast against 2.419 to 2.995 ns slow).
- The routed repair of runs 30 and 32 ends below zero (-1.586 and -0.530
  ns); the last repair brings both above it (+0.152 and +0.136 ns). Run
  30's fall came from a sg13g2_buf_1 that the resizer's fanout repair put on
  a 0.44 pF net read as a wire of no length (u_pbb.fanout36188).
- A clock leaf can carry a routed round's diode over the fanout limit of 8
  (run 32: clknet_leaf_4_clk_west, 10). The last repair leaves held nets
  alone (8833087), and the sign-off counts no diode as fanout.
- The detailed route with decaps in every gap was slow, not stuck: run
  29's iterations grew from 5 to 15 minutes at 126 to 128 violations (Metal3
  shorts, as in release 1.0's route at the same iterations), and it was
  stopped in its 15th iteration after 88 minutes (runs/closure.rst,
  section 13.6). Since 78a7faf the first route sees fillers only (trial:
  0 violations at the 22nd iteration in 25.5 minutes) and the decaps go in
  afterwards (0 markers, 5.4 minutes), and fill cells are made again under
  their final names, since a rename made the next route of the same session
  stop with DRT-0297 (section 13.8). Run 30, the first full run of this
  flow, is the measurement of record.
- The last diode round of the global route now gives diodes only to gates
  over the rule: its margin had cost run 29 0.5 ns of setup (-0.04 to
  -0.56 ns); without it the stage ends at -0.08 ns (section 13.7).
- Fanout: run 30's final database has one driver over the limit
  (u_pbb.fanout28491/X, 9 against 8, four of the loads diodes).
- Run 30's final figures so far: setup +0.15 ns, hold +0.06 ns, 185,852
  instances (45,548 standard cells, 1,232 spares, 114,726 decaps, 2,821
  diodes, 22,746 fillers), decaps 1.176 nF on VDD and 2.744 nF on VDD_PBB
  (96% of the free area), no net over the 1.0 ns slew limit in the final
  stage's electrical report (func_on, slow and fast corners), and the
  sign-off's electrical check passes (37 of 37).
- Release 1.0's margins: clock window 5 ps at the top and 20 ps at the
  bottom, hold +0.035 ns at the fast corner, setup +0.155 ns, slowest slew
  2.494 ns against the Liberty default (817 nets over the new 1.0 ns limit).
- The decaps on VDD leak about 27 uW at the typical corner in standby. Each
  route after a refill (routed repair, diode rounds) sees the decaps; in the
  trial such a route took about 5 minutes (section 13.8).
- Bench: an AGE_INTERVAL of 1 to 7 cannot be told from 0, since an aging
  step takes 6 to 7 cycles, and aging at such an interval under traffic is
  not run (runs/rtl_timing.rst, section 12). The bench of 672fe50 has run
  on the RTL (bench, mutants, coverage) and on run 26's netlists (gatesim
  22 of 22), not inside a full `make signoff`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `brolga_ple` |
| `tb/` | reference model (`ple_model_pkg.sv`), self-checking testbench, four-state reset bench, netlist benches (`tb/netlist/`) |
| `constraints/` | SDC for the modes func_on, func_off, shift and bist, and the UPF |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the views script and the flow settings |
| `scripts/` | the project's own checks: floorplan, spare and scan targets, clock window, four-state reset, scan shift, power sequence, BIST, cross-rail timing, UPF against the database, power sources against the taps, decap capacitance and report, instance accounting, tables of the integration notes |
| `tests/cases/` | inputs that the project writes for its checks, the bad inputs among them |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface datasheet, review table, integration notes |
| `runs/` | table of runs, run records and the layout pictures |

## Tools

The project needs the machine's EDA tools: Yosys (with read_slang), OpenROAD,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, the
OpenROAD flow's KLayout scripts in `$FLOW_HOME/util` (technology file and
GDS streaming), and the `signoff` command, which is the project's sign-off.
Only its SIGNOFF PASS signs the design off.

## Commands

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/brolga_ple.toml --only
lock,design,bench,mutants,coverage`, the flow from synthesis through
placement with the floorplan check (and the same check seen to fail on a
database with a macro in R180 and on one with spares removed and moved),
`signoff run --early` on the placed database, and the skew bench of the
crossings with its two bad inputs (`make crossing-skew`). It took 20
minutes 18 seconds at 8 threads in a clean clone of 528e361, with an empty
HOME, beside a flow run of 8 threads throughout.

    make signoff

rebuilds every result from the committed files to GDS and the hand-off
views, runs the whole sign-off and then every project check with its bad
input (`make project-checks`), and fails unless all of them pass. Run 26,
at 8 threads in a clean checkout with a second run of the same commit
beside it throughout, took 3 hours 28 minutes: synthesis to placement 6
minutes, the clock tree 9, the global route 16, the detailed route 25, the
routed repair 11, the antenna rounds 35, the last repair 7 and its diode
rounds 21, the final stage and GDS 1, the views 12, the sign-off run 41
and the project checks 24 (beside the release run).
`make help` lists the stages; a stage is redone only when the content of
its inputs changes.
