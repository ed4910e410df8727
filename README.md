# Brolga-PLE

Brolga-PLE is the provider backbone bridging learning engine of a metro
aggregation switch (12 x 1GbE customer ports, 2 x 10GbE uplinks). For every
frame descriptor it searches a four-way customer table for the destination,
learns the source, and returns an 80-bit forwarding result 8 cycles later. It
is a flat IHP SG13G2 block at 125 MHz with about 31,000 logic cells and 11
SRAM macros, and its hash tables, searches, learning and aging sit in a
switched supply domain (VDD_PBB) that the board regulator can turn off.

![Routed layout](runs/final.png)

The picture is run 24's final database, drawn by flow/image.tcl.

The block is **not released**, and no run of the present flow has printed
SIGNOFF PASS. Run 24, `make signoff` at 8 threads in a clean checkout of
b1bac90 (runs/closure.rst, section 12.10), passed 29 sign-off checks and
failed one, the record (the count of excepted endpoints, 23,580, against
run 22's recorded 23,576; b1bac90's clock tree moved it, and 97cfe18
renews the record). Of the project checks, the clock window passed for the
first time (insertion 2.438 to 2.971 ns, skew 0.533 ns, macro leads 0.330
to 0.496 ns), and cross-rail timing failed on one path: hold -0.022 ns from
`scan_in[9]` into a switched chain's first register with the always-on
cells at 1.35 V. 5a721cc adds the scan inputs to the flow's cross-rail hold
margin. Run 25, `make signoff` in a clean checkout of 5a721cc
(runs/closure.rst, section 12.11), passed cross-rail timing (+0.792 ns) and the clock window
(2.419 to 2.995 ns), but left one antenna net (Metal3 ratio 376.8 against
200 at a macro's BIST address input) after its diode rounds, and its
sign-off printed SIGNOFF FAIL with 28 checks passed: antenna, and the
record's count of excepted endpoints (23,582 against 23,580).
Run 22 (e6dc29e) was the last to print SIGNOFF PASS, with the clock
window failing.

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

## Status against the targets

The figures come from run 24 (runs/closure.rst, section 12.10), `make
signoff` at 8 threads in a clean checkout of b1bac90, unless a row names
another run. Run 24's sign-off failed only its record, which 97cfe18
renews.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Descriptor rate, offered every cycle | 62.5 M/s | 62.5 per us | run 24 (`bench_descriptors_per_us`) |
| Peak phase at 47.6 Mpps | every descriptor accepted | accepted | run 24 (bench `+test=workload`) |
| Latency | at most 10 cycles | 8 cycles | run 24 (`bench_latency_cycles`) |
| Bench runs, RTL and netlists | all pass | 15 of 15 on the RTL; 22 of 22 gate-level items | run 24 (bench, gatesim) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | run 24 (mutants) |
| Coverage | 90% of lines and branches | 97.6% lines, 96.9% branches | run 24 (coverage) |
| Logic cells at first synthesis | about 31,000 | 29,301 (6,690 flip-flops) | run 24's synthesis (35,239 with buffers) |
| Instances in the final database | about 31,000 | 42,243 standard cells (logic, repair buffers, clock tree, port buffers) and 11 macros; 173,404 with 130,500 filler cells and 650 antenna diodes | run 24 (final database, counted by master) |
| Die area | at most 3.6 mm2 | 3.579 mm2 (die 2,309.28 x 1,549.80 um) | run 24 (`die_area_um2`) |
| Utilization, aspect | 52%, 1.45 to 1.55 | 53% final, 1.499 (core 2,289.12 x 1,527.12 um) | run 24 |
| Placed timing, slow corner | WNS at least 0 | 0.00 ns, TNS 0 | runs/index.rst, place-24 (run 24) |
| Global-route overflow | none | 0 at every step | run 24 |
| Router and DRC markers | none | router 0; the kit's decks pass with no marker | run 24 (routing, drc) |
| LVS | clean | clean, 13 of 13 | run 24 |
| Setup, every mode and corner | no negative slack | met in every mode and corner (worst +0.178 ns) | run 24 |
| Hold | no negative slack | met in every mode and corner (worst +0.048 ns) | run 24 |
| Slew, load and fanout | within Liberty's and the SDC's limits | met in every mode and corner | run 24 |
| Port buffers | every digital port meets a buffer or pad | every port has its own buffer (256 inputs, 133 outputs) | run 24 (electrical) |
| clk insertion 2.4 to 3.0 ns, skew 0.6 ns | every flop and macro pin | 2.438 to 2.971 ns, skew 0.533 ns at the slow corner (0.271 ns fast) | make clock-window, run 24 |
| Macro lead on inputs | 0.3 to 0.5 ns | 0.330 to 0.496 ns (over their own input registers 0.330 to 0.453 ns) | make clock-window, run 24 |
| Power of the workload | | 126.2 mW in the capacity phase (23.7 to 39.8 us), typical corner | run 24 (`power_mw`) |
| Static IR drop | 1.6% at the workload's highest power | VDD 0.63%, VDD_PBB 0.84%, VSS 0.70% at the ten taps of each rail | run 24 (ir) |
| Cross-rail timing | no negative slack | fails: hold -0.022 ns from `scan_in[9]` into `u_pbb.stage5_bsa[8]_reg` with the always-on cells at 1.35 V; every other pairing and direction passes (setup at least +1.026 ns, hold out of the switched domain +0.934 ns); run 23: passes (+0.437 ns and +0.484 ns) | make cross-rail-timing, runs 24 and 23 |
| Scan shift, power sequence, BIST, four-state reset, UPF, power sources, floorplan, clock window | pass | all pass, and each fails on its bad input | make project-checks, run 24 |
| Timing models against the block | within 0.05 ns | pass, and the bad input fails | make views-models, run 24 |
| Antennas | none | none (no net over its ratio after four diode rounds, none after the last repair) | run 24 |

## Open items

`signoff/pending` lists run 25's antenna net and record figure (run 24's
sign-off failed only on the record, which 97cfe18 renews). Open:

- Cross-rail timing (project check, review case C4): run 24 failed by
  0.022 ns on `scan_in[9]`, whose port budget counts from the clock pin of
  the register nearest the mean clock arrival; with both arms now centred
  at 2.89 ns, that register was an always-on one in run 24 and a switched
  one in run 23, where the same path read +0.44 ns. 5a721cc gives the scan
  inputs of the switched chains the flow's cross-rail hold margin of 0.70
  ns, and run 25 passes (hold +0.792 ns into the switched domain with the
  always-on cells at 1.35 V, the budget again on an always-on register's
  clock).
- Antenna (sign-off): run 25 left net26586, into
  `u_pbb.u_btable.g_way[1].u_way.u_macro/A_BIST_ADDR[7]`, at a Metal3
  ratio of 376.8 against 200 after five diode rounds and five more after
  the last repair; runs 22 to 24 ended with no antenna net.
- Record (sign-off): run 25's count of excepted endpoints, 23,582,
  against 23,580 recorded from run 24; the file is renewed once a run
  signs off.
- Clock window margins: run 25's always-on flops reached 2.995 ns and a
  macro 2.419 ns (window 2.4 to 3.0); the same tree read 2.438 to 2.971 ns
  in run 24, so the routed clock wires move the arrivals by about 0.02 ns
  from run to run and the target of 2.86 ns leaves too little room at the
  top.
- Release 1.0 has not been made: it needs a `make signoff` from a clean
  checkout of the release commit that passes, and `signoff run
  signoff/brolga_ple.toml --release` on its build.
- Bench weakness: `stop_traffic` leaves the traffic source's clock at the
  cancelled traffic's last offer, so traffic started after it can begin
  late; only the table reads of test=apb set it again. The bench never
  writes 0 to AGE_INTERVAL (runs/rtl_timing.rst, section 11).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `brolga_ple` |
| `tb/` | reference model (`ple_model_pkg.sv`), self-checking testbench, four-state reset bench, netlist benches (`tb/netlist/`) |
| `constraints/` | SDC for the modes func_on, func_off, shift and bist, and the UPF |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the views script and the flow settings |
| `scripts/` | the project's own checks: floorplan and scan targets, clock window, four-state reset, scan shift, power sequence, BIST, cross-rail timing, UPF against the database, power sources against the taps, tables of the integration notes |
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
database with a macro in R180), and `signoff run --early` on the placed
database. It took 9 minutes 46 seconds at 8 threads in a clean clone of
5a721cc, with an empty HOME, at lowered priority beside a flow run.

    make signoff

rebuilds every result from the committed files to GDS and the hand-off
views, runs the whole sign-off and then every project check with its bad
input (`make project-checks`), and fails unless all of them pass. Run 24,
at 8 threads in a clean checkout and beside another flow run for its
first 100 minutes, took 2 hours 24 minutes: synthesis to placement 5
minutes, the clock tree 8, the global route 13, the detailed route 21, the
routed repair 9, the antenna rounds 22, the last repair with its diode
round and the final stage 7, the views 11, the sign-off run 31 and the
project checks 17.
`make help` lists the stages; a stage is redone only when the content of
its inputs changes.
