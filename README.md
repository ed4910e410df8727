# Brolga-PLE

Brolga-PLE is the provider backbone bridging learning engine of a metro
aggregation switch (12 x 1GbE customer ports, 2 x 10GbE uplinks). For every
frame descriptor it searches a four-way customer table for the destination,
learns the source, and returns an 80-bit forwarding result 8 cycles later. It
is a flat IHP SG13G2 block at 125 MHz with about 31,000 logic cells and 11
SRAM macros, and its hash tables, searches, learning and aging sit in a
switched supply domain (VDD_PBB) that the board regulator can turn off.

![Routed layout](runs/final.png)

The picture is run 22's final database, drawn by flow/image.tcl.

Run 22's final database is **signed off**: run 22, the `make signoff` run
of a clone of fe0ab52 pulled to e6dc29e (runs/closure.rst, section 12.8),
printed SIGNOFF PASS with 29 checks passed. Setup, hold, slew, load,
fanout, the port buffers, antennas, DRC, LVS, IR drop, the die-area goal
and the record pass in every mode and corner. Closure is not complete: of
the project's own checks, all pass with their bad inputs failing except
the clock window (insertion 2.423 to 3.038 ns against 2.4 to 3.0, skew
0.615 ns against 0.6, macro leads 0.215 to 0.578 ns against 0.3 to 0.5),
and release 1.0 has not been made. Runs 21 (38fc909) and 21e, which led to
run 22, are recorded in sections 12.6 and 12.7.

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

The figures come from run 22 (runs/closure.rst, section 12.8), the `make
signoff` run at 8 threads of a clone of fe0ab52 pulled to e6dc29e before its
diode rounds, unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Descriptor rate, offered every cycle | 62.5 M/s | 62.5 per us | run 22 (`bench_descriptors_per_us`) |
| Peak phase at 47.6 Mpps | every descriptor accepted | accepted | run 22 (bench `+test=workload`) |
| Latency | at most 10 cycles | 8 cycles | run 22 (`bench_latency_cycles`) |
| Bench runs, RTL and netlists | all pass | 15 of 15 on the RTL; 22 of 22 gate-level items | run 22 (bench, gatesim) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | run 22 |
| Coverage | 90% of lines and branches | 97.6% lines, 96.9% branches | run 22 |
| Logic cells at first synthesis | about 31,000 | 29,301 (6,690 flip-flops) | run 21's synthesis, taken over by run 22 (35,239 with buffers) |
| Instances in the final database | about 31,000 | 42,274 standard cells (logic, repair buffers, clock tree, port buffers) and 11 macros; 173,355 with 130,408 filler cells and 662 antenna diodes | run 22 (final database, counted by master) |
| Die area | at most 3.6 mm2 | 3.579 mm2 (die 2,309.28 x 1,549.80 um) | run 22 (`die_area_um2`) |
| Utilization, aspect | 52%, 1.45 to 1.55 | 53% final, 1.499 (core 2,289.12 x 1,527.12 um) | run 22 |
| Placed timing, slow corner | WNS at least 0 | 0.00 ns, TNS 0 | runs/index.rst, place-23 (run 22) |
| Global-route overflow | none | 0 at every step | run 22 |
| Router and DRC markers | none | router 0; the kit's decks pass with no marker | run 22 (routing, drc) |
| LVS | clean | clean, 13 of 13 | run 22 |
| Setup, every mode and corner | no negative slack | met in every mode and corner (worst +0.117 ns) | run 22 |
| Hold | no negative slack | met in every mode and corner (worst +0.055 ns) | run 22 |
| Slew, load and fanout | within Liberty's and the SDC's limits | met in every mode and corner | run 22 |
| Port buffers | every digital port meets a buffer or pad | every port has its own buffer (256 inputs, 133 outputs) | run 22 (electrical) |
| clk insertion 2.4 to 3.0 ns, skew 0.6 ns | every flop and macro pin | 2.423 to 3.038 ns, skew 0.615 ns at the slow corner (0.333 ns fast); run 21: 2.416 to 3.001 ns, 0.585 ns | make clock-window, run 22, run 21 |
| Macro lead on inputs | 0.3 to 0.5 ns | 0.215 to 0.578 ns; run 21: 0.237 to 0.541 ns | make clock-window, run 22, run 21 |
| Power of the workload | | 126.3 mW in the capacity phase (23.7 to 39.8 us), typical corner | run 22 (`power_mw`) |
| Static IR drop | 1.6% at the workload's highest power | passes at the ten taps of each rail | run 22 (ir) |
| Cross-rail timing | no negative slack | passes: hold into the switched domain +0.341 ns with the always-on cells at 1.35 V, out of it +1.201 ns with the switched cells there; setup at least +1.081 ns in both pairings | make cross-rail-timing, run 22 |
| Scan shift, power sequence, BIST, four-state reset, UPF, power sources, floorplan | pass | all pass, and each fails on its bad input | make project-checks, run 22 |
| Timing models against the block | within 0.05 ns | pass, and the bad input fails | make views-models, run 22 |
| Antennas | none | none (no net over its ratio after the first diode rounds, none after the last repair) | run 22 |

## Open items

Everything that is not met stands in `signoff/pending` with its figure. In
short:

- The clock window (project check): run 22 read 2.423 to 3.038 ns at the
  slow corner, skew 0.615 ns and macro leads 0.215 to 0.578 ns (run 21:
  2.416 to 3.001 ns, 0.585 ns, 0.237 to 0.541 ns). The always-on arms come
  out 0.13 to 0.16 ns earlier than the switched one, since their correction
  from run 6 falls short, and the shortest leads are key macros against the
  BIST controller's registers, which feed every macro from the always-on
  arm.
- Bench weakness: `stop_traffic` leaves the traffic source's clock at the
  cancelled traffic's last offer, so traffic started after it can begin
  late; only the table reads of test=apb set it again. The bench never
  writes 0 to AGE_INTERVAL (runs/rtl_timing.rst, section 11).
- Release 1.0 has not been made: the clock window fails, and the release
  run from a clean checkout of the release commit has not been made.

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
database. It took 9 minutes 57 seconds at 8 threads in a clean clone of
9fcd9b1, with an empty HOME, at lowered priority beside two flow runs.

    make signoff

rebuilds every result from the committed files to GDS and the hand-off
views, runs the whole sign-off and then every project check with its bad
input (`make project-checks`), and fails unless all of them pass. In run 16
at 8 threads the stages from the floorplan to the clock tree took 13
minutes, the global route 11, the detailed route 27, the routed repair 6,
the antenna stage's three rounds 17, the views 14, the sign-off run 28 and
the project checks 16 (synthesis, taken over from run 13, is not counted).
`make help` lists the stages; a stage is redone only when the content of
its inputs changes.
