# Brolga-PLE

Brolga-PLE is the provider backbone bridging learning engine of a metro
aggregation switch (12 x 1GbE customer ports, 2 x 10GbE uplinks). For every
frame descriptor it searches a four-way customer table for the destination,
learns the source, and returns an 80-bit forwarding result 8 cycles later. It
is a flat IHP SG13G2 block at 125 MHz with about 31,000 logic cells and 11
SRAM macros, and its hash tables, searches, learning and aging sit in a
switched supply domain (VDD_PBB) that the board regulator can turn off.

![Routed layout](runs/final.png)

The picture is run 38's final database (4daad19, the RTL of the head; not
released, since its clock window misses), drawn by flow/image.tcl.

Releases are named by commit; the repository carries no tags.

| Release | Commit | Run | `make signoff` | `signoff run --release` |
|---|---|---|---|---|
| 1.0 | 67d7846 | run 26, clean checkout, 8 threads (runs/closure.rst, section 12.13) | SIGNOFF PASS, 30 passed; every project check passes and fails on its bad input | SIGNOFF PASS, 30 passed |
| 1.1 | not released | run 38 of 4daad19: `make signoff THREADS=8 SIGNOFF_ARGS="--record -j 10"` as one command in a clean clone, 314 minutes (runs/closure.rst, section 14.11) | exit 2. The sign-off run reads SIGNOFF PASS, 29 passed (not applicable: frozen, rebuilt, levels, faults, record); the project checks pass 28 of 29 and clock-window fails: 2.455 to 3.085 ns and skew 0.631 ns at the slow corner, against 2.4 to 3.0 ns and 0.6 ns | SIGNOFF PASS, 30 passed, on run 38's build; no release, since a project check fails |

Later commits than 67d7846 change the antenna rounds (2afa173, section
12.14), the testbench (672fe50, runs/rtl_timing.rst, section 12), and
then the layout for release 1.1 (section "Release 1.1" below).

The last signed-off and released layout is release 1.0 at 67d7846, which
carries the six RTL faults that runs/rtl_timing.rst, section 13, lists.
The last finished layout of the mended RTL is run 38 of 4daad19, whose RTL
is the head's: its sign-off run passes (setup +0.129 ns, hold +0.020 ns)
and its clock window misses, so release 1.1 is not made. Run 36 of ae2bbfc,
the layout before it, failed its sign-off on setup (-0.031 ns); 4daad19
mends that path's cause, and run 38 shows it closed. Commits after 4daad19
change documents and comments (935bd9f, d6182f9) and the routed repair's
clock moves (55f18ee and 605b819, group shifts), which run 40 ran up to
its routed repair only (runs/closure.rst, section 14.12).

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

Release 1.0 and the layouts before 63bafa7 (runs 26 to 31) carry six RTL
faults that 63bafa7 mends; runs/rtl_timing.rst, section 13, lists them with
their mends and tests.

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

At release 1.0, `signoff/pending` held no row. The four checks that are not applicable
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
| Clock window held 50 ps inside 2.4 to 3.0 ns, skew at most 0.55 ns; the tree aimed by the latest flop of each arm and band, the south arm's long branch moved, the taps with their own corrections; the long tree nets with double spacing (0d0e79c), corrections of a tree routed so (662d37f), early macro input registers delayed and taps within 1,200 um (8704f78), and the routed repair's clock moves: slower tap cells or buffer stages for a macro below 2.465 ns, buffer stages for an input register short of its lead (b849cd8, ae2bbfc), and chain stages taken out ahead of a group's root where its latest pin lies over 2.945 ns, no pin of the group below the floor (55f18ee, 605b819) | 7.1 | in the flow (cts.tcl, clock_eco.tcl); `make clock-window` holds the margin; run 33's final database fails it (2.441 to 3.008 ns, skew 0.568 ns); run 36's final database meets it: 2.455 to 2.936 ns, skew 0.481 ns slow and 0.260 ns fast, macro lead 0.315 to 0.445 ns (scripts/check_clock_window.tcl on 9_final with its slow and fast SPEF; runs/closure.rst, section 14.8); run 38's final database fails it: 2.455 to 3.085 ns, skew 0.631 ns, with its always-on flip-flops 0.15 ns over the tree stage's prediction (section 14.11); the group shifts have run in run 40's routed repair only (section 14.12) |
| Antennas mended at global route (two rounds with a 30% margin before the last repair, one after it for gates over the rule), routed rounds with a diode beside every gate at risk, and on the piece over the rule where a diode beside the gate was joined above it | 10.6 | in the flow (groute.tcl, antenna.tcl); run 30: 20 nets after the detailed route, 31, 5, 2, 2, 2, 2 in the routed rounds; since 528e361 the diode on the piece; run 33: 33 nets after the detailed route, 31, 1, 2, 0 in the routed rounds and 0 after the last repair; its sign-off's antenna check passes |
| Cross-rail check: port budgets from the reference register's nominal arrival | 12 | `make cross-rail-timing`; runs 26 and 27 now agree (the old check read +0.601 and +0.104 ns on the same path); since 289fefc it relinks the dont_touch spare cells in memory (run 33 had stopped with ODB-0368) |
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

Rows that name run 38 come from run 38 (4daad19, the head's RTL;
runs/closure.rst, section 14.11), `make signoff` as one command in a clean
clone: its sign-off run (`signoff run --record -j 10`, SIGNOFF PASS: 29
passed; runs/signoff.csv) and its project checks (28 of 29 targets pass,
clock-window fails). Run 38's build folder is gone with the machine it ran
on; where the run record and runs/signoff.csv keep no figure of it, the row
names run 36 (ae2bbfc, sections 14.7 to 14.9) or run 33 (sections 14.3 and
14.4), and says what run 38's check gave. Release 1.0's figures (run 26)
are in runs/closure.rst, section 12.13.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Descriptor rate, offered every cycle | 62.5 M/s | 62.5 per us | run 38 sign-off (`bench_descriptors_per_us`) |
| Peak phase at 47.6 Mpps | every descriptor accepted | accepted | run 38 sign-off (bench `+test=workload`) |
| Latency | at most 10 cycles | 8 cycles | run 38 sign-off (`bench_latency_cycles`) |
| Bench runs, RTL and netlists | all pass | 15 of 15 on the RTL; 22 of 22 gate-level items (synthesized and final netlists) | run 38 sign-off (bench, gatesim) |
| Mutants | 26 of 30, 14 of 20 in control | passes with the three survivors listed under Open items; run 36: 28 of 30, 19 of 20 | run 38 sign-off (mutants) |
| Coverage | 90% of lines and branches | passes, 3 of 3 items; run 36: 97.7% lines, 97.1% branches | run 38 sign-off (coverage) |
| Logic cells at first synthesis | about 31,000 | 36,253 cells from synthesis (run 33: 29,680 logic cells, 6,688 flip-flops, with 3,483 buffers and 3,089 tie cells, 36,252 in all) | run 38 sign-off (`synth_cells`) |
| Instances in the final database | about 31,000 | 46,276 standard cells (logic, repair buffers, clock tree, port buffers, spares) and 11 macros; 186,447 in all with decaps, filler cells and antenna diodes | run 36 (`make cell-accounting`); run 38's accounting check passes |
| Die area | at most 3.6 mm2 | 3.579 mm2 (die 2,309.28 x 1,549.80 um) | run 38 sign-off (`die_area_um2`) |
| Utilization, aspect | 52%, 1.45 to 1.55 | 52% at placement, 55% final, 1.499 (core 2,289.12 x 1,527.12 um) | run 38 (placement and final stages) |
| Placed timing, slow corner | WNS at least 0 | 0.00 ns, TNS 0 | run 38 (placement stage) |
| Global-route overflow | none | 0 | run 38 |
| Router and DRC markers | none | router 0; the kit's decks pass with no marker | run 38 sign-off (routing, drc) |
| LVS | clean | clean, 13 of 13 | run 38 sign-off |
| Setup, every mode and corner | no negative slack | met: +0.129 ns (run 36: -0.031 ns on the path that 4daad19 mends) | run 38 sign-off (slack, 81 of 81; `setup_slack_ns`) |
| Hold | no negative slack | met in every mode and corner (worst +0.020 ns) | run 38 sign-off (`hold_slack_ns`) |
| Slew, load and fanout | within Liberty's and the SDC's limits | met in every mode and corner, macro clock pins included; run 36's slowest data slew 0.997 ns against 1.0 ns, fanout 8 against 8, diodes not counted | run 38 sign-off (electrical, 37 of 37) |
| Port buffers | every digital port meets a buffer or pad | no port meets logic without one | run 38 sign-off (electrical) |
| clk insertion 2.4 to 3.0 ns, skew 0.6 ns | every flop and macro pin | **not met**: 2.455 to 3.085 ns at the slow corner, skew 0.631 ns (0.267 ns fast); always-on flip-flops 2.873 to 3.085 ns, switched 2.664 to 2.926 ns, macros 2.455 to 2.674 ns (run 36: 2.455 to 2.936 ns, skew 0.481 ns, met) | scripts/check_clock_window.tcl on run 38's 9_final with its slow and fast SPEF (`make clock-window`, section 14.11) |
| Macro lead on inputs | 0.3 to 0.5 ns | met: 0.307 to 0.579 ns, the largest on a BIST sequencer register, which serves every macro and takes only the lower bound | the same run |
| Power of the workload | | 126.6 mW in the capacity phase (23.7 to 39.8 us), typical corner | run 38 sign-off (`power_mw`) |
| Static IR drop | 1.6% at the workload's highest power | passes, 3 of 3; run 36: VDD 1.00%, VDD_PBB 1.43%, VSS 0.73% at the ten taps of each rail | run 38 sign-off (ir) |
| Cross-rail timing | no negative slack | passes; run 36's worst: setup +0.019 ns into the switched domain with it at 1.35 V, hold +0.512 ns into it with the always-on cells at 1.35 V | `make cross-rail-timing`, run 38 |
| Scan shift, power sequence, BIST, four-state reset, UPF, power sources, floorplan, decaps, accounting | pass | all pass, and each fails on its bad input | project checks, run 38 |
| Clock window check | pass | **fails** on the final database (above) | `make clock-window`, run 38 |
| Timing models against the block | within 0.05 ns | pass, and the bad input fails | `make views-models`, run 38 |
| Antennas | none | none (32 nets after the routed repair, 0 after the routed rounds and the last repair) | run 38 sign-off (antenna) |

## Open items

Release 1.0 has nothing of the sign-off open. Release 1.1 is not released,
and these items stand:

- The clock window. Run 38's final database reads 2.455 to 3.085 ns at the
  slow corner and 0.631 ns of skew, against 2.4 to 3.0 ns and 0.6 ns: its
  always-on flip-flops (2.873 to 3.085 ns, mean 3.013 ns, the latest in
  u_counters) came out about 0.15 ns later than the tree stage predicted
  (at most 2.931 ns), and already read so at its detailed route (2.457 to
  3.084 ns). The tree stage predicts the extracted arrivals with
  corrections measured on run 34, whose placement runs 35 and 36 shared;
  run 38 was placed afresh, and the corrections missed its always-on arms.
  Which part of the arms' routed delay changed has not been traced.
  55f18ee and 605b819 make the routed repair take chain stages out ahead
  of a group's root where its latest pin reads over 2.945 ns, no clock pin
  of the group going below the 2.465 ns floor, so that the routed arrivals
  set the shift rather than the prediction. Run 40 (runs/closure.rst,
  section 14.12) repeats run 38's figures up to its global route; on its
  route 605b819's routed
  repair took 2 of the south arm's 13 stages out (0.205 ns earlier, its
  latest pin 3.087 ns before), and the window of that routed repair read
  2.458 to 2.997 ns and 0.539 ns of skew (inside the specification, over
  the build target's 2.95 ns) with a least macro lead of 0.299 ns (1 ps
  short) and setup at -0.44 ns ahead of the last repair. Its antenna
  rounds, last repair and final stage were not run, so no final database
  has shown the window met with the group shifts. A second cause stands beside
  it: one switched flip-flop, u_pbb.u_cust_queue.entry_data[104], reads
  3.003 ns at run 40's route, placed 275 um from its leaf buffer on 1,203
  um of leaf wire, while the rest of its band ends at 2.936 ns; its band
  cannot shift, since the band's macros lie at the floor. Nothing in the
  flow mends such a pin yet. The sign-off run has no check of the window,
  so signoff/pending holds no row for it; `make signoff` fails on it.
- Release 1.1 needs a layout that passes, `make signoff` as one command
  from a clean checkout of its commit, and `signoff run --release`.
- Setup is met on run 38 (+0.129 ns), whose RTL gives u_pbb its own copy
  of the sequencer's ready (4daad19). The last repair's resizer read
  +0.154 ns and the extraction +0.129 ns; on run 36 the same pair was
  +0.155 and -0.031 ns, since a net that the resizer changes loses its
  parasitics (EST-0027) and reads as a wire of no length.
- Run 33's folder is not one run from end to end. `make final-image
  THREADS=1` in it rebuilt synthesis to the clock tree at one thread, since
  each stamp holds the thread count; those stages and the global route
  were made again at 8 threads, and the global route came out different in
  bytes from run 33's own. The final database, its extraction, the GDS and
  the views are run 33's own; the project checks were therefore run with
  make's `-o` on every stage file, so that make remade nothing, and the
  floorplan checks (and clock-window-bad) judged the re-made placement,
  which gave the same log figures as run 33's (runs/closure.rst, section
  14.3).
- Synthesis does not repeat byte for byte: two runs of flow/synth.tcl on
  the same inputs gave netlists that differ in 398 lines of internal net
  numbers (`u_pbb._22231_` against `u_pbb._22239_`), so a clean checkout
  may make a layout of its own. Runs 32 and 33 of the same RTL agree in
  their figures up to the global route and differ from the detailed route
  on; whether that comes from synthesis has not been traced, nor the cause
  inside Yosys.
- Static IR drop on VDD_PBB read 1.59% against the limit of 1.6% in runs
  32 and 33, and 1.43% in run 36 (at u_pbb.fanout27135 in all three);
  release 1.0 read 0.84%. The cause of the rise has not been traced.
- The routed repair of runs 32 and 33 ends below zero (-0.530 and -0.768
  ns); the last repair brings both above it (+0.136 and +0.176 ns).
- Four drivers reach a fanout of 9 against 8 in the flow's own report of
  run 33's final stage, each with a routed round's diode among its loads
  (one is the clock leaf clknet_leaf_4_clk_west, which the last repair
  leaves alone since 8833087); the sign-off counts no diode as fanout and
  reads 8.
- The clock window is held at the slow corner, as the specification
  (section 7.1) applies it, and the skew at both corners. A window of 2.4
  to 3.0 ns cannot hold at the fast corner as well: there every tree's
  insertion is about 0.45 of its slow figure (run 33: 1.088 to 1.363 ns
  fast against 2.441 to 3.008 ns slow).
- The decaps on VDD leak about 27 uW at the typical corner in standby.
- Bench: an AGE_INTERVAL of 1 to 7 cannot be told from 0, since an aging
  step takes 6 to 7 cycles, and aging at such an interval under traffic is
  not run (runs/rtl_timing.rst, section 12).
- Surviving mutants. Run 33's sign-off left six (28 of 30 and 16 of 20
  caught). fcc75d6 adds tests that catch three of them, 106
  (ple_arbiter.sv:166, backbone_turn_age inverted), 108 (ple_apb.sv:510,
  held_clear_q[1] inverted in tbl_data2_q) and 111 (ple_apb.sv:426,
  started stuck at 1); `signoff run --only mutants -j 4` on a copy of the
  tree with the new testbench caught 28 of 30 and 19 of 20. Three remain.
  20 (ple_reset_stage.sv:23, test_mode inverted in u_rst_bb_engine)
  releases the backbone learn queue one clk edge early or late, in a cycle
  in which the queue is flushed and offered nothing, so no port shows it.
  27 (ple_apb.sv:505, pclk_rst_n inverted in held_clear_q) clears the held
  commands one or two pclk edges earlier under presetn; the only effect
  found at the ports, in a sweep of the presetn phase, is a flood-list
  write that is carried out or not, which the interface datasheet (section
  7) allows either way. 90 (ple_apb.sv:821, table_ack_q never reset)
  clears the acknowledge at the first clk edge of rst_n rather than at its
  fall, which can only turn a pslverr into a correct answer for an access
  served just before rst_n, and the datasheet (section 4) allows both
  outcomes there. The bench has no test for these three.
- A run of the testbench (`+test=apb`) with registers started at random
  values (Verilator's `+verilator+rand+reset+1`) stops at 4 ns on the
  immediate assertion in rtl/ple_ctable.sv (the update copies against the
  read stage's decision, line 175). The assertion is qualified by the
  unit's reset level alone, which starts at a random value before any
  reset edge has reached it. The sign-off's bench runs start from zero and
  its mutant runs simulate the netlist without assertions, so neither sees
  it; the assertion is not mended.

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
crossings with its two bad inputs (`make crossing-skew`). It took 14
minutes 9 seconds at 8 threads in a clean clone of 47e550d, with an empty
HOME, beside a 3-thread routed trial, 16 minutes 57 seconds for ae2bbfc
beside a layout run of 8 threads, and 1,095 seconds for 4daad19. Later
commits change documents, comments and the routed repair's clock moves,
none of which CI runs.

    make signoff

rebuilds every result from the committed files to GDS and the hand-off
views, runs the whole sign-off and then every project check with its bad
input (`make project-checks`), and fails unless all of them pass. Run 26,
at 8 threads in a clean checkout with a second run of the same commit
beside it throughout, took 3 hours 28 minutes: synthesis to placement 6
minutes, the clock tree 9, the global route 16, the detailed route 25, the
routed repair 11, the antenna rounds 35, the last repair 7 and its diode
rounds 21, the final stage and GDS 1, the views 12, the sign-off run 41
and the project checks 24 (beside the release run). Run 33's stages of
release 1.1's flow took longer: synthesis to placement 16 minutes, the
clock tree 11, the global route 48, the detailed route 61, the routed
repair 21 (20 again at 0a02b63), the antenna rounds 42 (43), the last
repair 14, its diode round, the final stage and GDS 2, the views 18, the
sign-off run with `--record` 41 (DRC alone 40) and the release run 37.
Run 38 (4daad19), one command from synthesis to the project checks, took
314 minutes at 8 threads with `-j 10` for the sign-off run, with a twin
run of 4 threads beside it up to its routed repair.
`make help` lists the stages; a stage is redone when the content of its
inputs, its settings or the thread count (which each stamp holds)
changes.
