# Brolga-PLE

Brolga-PLE is the provider backbone bridging learning engine of a metro
aggregation switch (12 x 1GbE customer ports, 2 x 10GbE uplinks). For every
frame descriptor it searches a four-way customer table for the destination,
learns the source, and returns an 80-bit forwarding result 8 cycles later. It
is a flat IHP SG13G2 block at 125 MHz with about 31,000 logic cells and 11
SRAM macros, and its hash tables, searches, learning and aging sit in a
switched supply domain (VDD_PBB) that the board regulator can turn off.

![Routed layout](runs/final.png)

The block is **not signed off**. Only a `signoff` run that prints SIGNOFF
PASS signs it off. Run 20, the `make signoff` run of a clone pulled to f8ed52d
(runs/closure.rst, section 12.5), is the last complete sign-off run of the
flow: SIGNOFF OPEN, 27 checks passed, with setup and the electrical limits
open; DRC, LVS, antennas, IR drop, the die-area goal and the record pass.
Setup, which run 19b met (+0.060 ns in its sign-off),
read -0.778 ns there, because the routed repair's hold fixes for the new
cross-rail margin put delay cells on setup paths; a99ed43 (in HEAD) leaves that
margin to global route, and run 20b, which took run 20's routed database
through HEAD's routed repair, read +0.123 ns after it. Run 20's clock tree
also came out later than run 19's once its non-default rules were taken off
at global route, the workaround for ODB-0445 that HEAD still carries.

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

The figures come from run 20 (runs/closure.rst, section 12.5), the `make
signoff` run at 8 threads of a clone of dd9b829 pulled to f8ed52d before
its global route, unless a row names another run. Run 19b is a clone of
c75c861 that took run 19's routed database through the routed repair with
the long-wire buffers, and was signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Descriptor rate, offered every cycle | 62.5 M/s | 62.5 per us | run 20 (`bench_descriptors_per_us`) |
| Peak phase at 47.6 Mpps | every descriptor accepted | accepted | run 20 (bench `+test=workload`) |
| Latency | at most 10 cycles | 8 cycles | run 20 (`bench_latency_cycles`) |
| Bench runs, RTL and netlists | all pass | 15 of 15 on the RTL; 22 of 22 gate-level items | run 20 (bench, gatesim) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | run 20 |
| Coverage | 90% of lines and branches | 97.6% lines, 96.9% branches | run 20 |
| Logic cells at first synthesis | about 31,000 | 29,301 (6,690 flip-flops) | run 19's synthesis, taken over by run 20 (35,239 with buffers) |
| Die area | at most 3.6 mm2 | 3.579 mm2 (die 2,309.28 x 1,549.80 um) | run 20 (`die_area_um2`) |
| Utilization, aspect | 52%, 1.45 to 1.55 | 53% final, 1.499 (core 2,289.12 x 1,527.12 um) | run 20 |
| Placed timing, slow corner | WNS at least 0 | 0.00 ns, TNS 0 | runs/index.rst, place-21 |
| Global-route overflow | none | 0 at every step | run 20 |
| Router and DRC markers | none | router 0; the kit's decks pass with no marker | run 20 (routing, drc) |
| LVS | clean | clean, 13 of 13 | run 20 |
| Setup, every mode and corner | no negative slack | -0.778 ns at the slow corner in func_on, func_off and bist (317 of 14,593 endpoints); run 19b: met in every mode (+0.060 ns); run 20b: +0.123 ns after the routed repair (flow's report) | run 20, run 19b, run 20b |
| Hold | no negative slack | met in every mode and corner (worst +0.042 ns) | run 20 |
| Slew and load | within Liberty's and the SDC's limits | slow corner: 1 slew pin (a macro's A_BIST_EN, 1.118 ns against 1.0) and 3 load pins (worst 327.2 fF against 300); run 19b: 1 load pin (304.7 fF) | run 20, run 19b |
| clk insertion 2.4 to 3.0 ns, skew 0.6 ns | every flop and macro pin | run 20: 2.522 to 3.511 ns, skew 0.989 ns at the slow corner; run 19: 2.396 to 2.970 ns, skew 0.574 ns | make clock-window, runs 20 and 19 |
| Macro lead on inputs | 0.3 to 0.5 ns | run 20: -0.192 to 0.770 ns; run 19: 0.220 to 0.461 ns | make clock-window, runs 20 and 19 |
| Power of the workload | | 126.1 mW in the capacity phase (23.7 to 39.8 us), typical corner | run 20 (`power_mw`) |
| Static IR drop | 1.6% at the workload's highest power | passes at the ten taps of each rail | run 20 (ir) |
| Cross-rail timing | no negative slack | setup passes with either rail at 1.35 V (+0.084 and +1.248 ns); hold out of the switched domain passes (+1.287 ns), hold into it -0.231 ns with the always-on cells at 1.35 V, on the BIST controller's paths into a result macro | make cross-rail-timing, run 20 |
| Scan shift, power sequence, BIST, four-state reset, UPF, power sources, floorplan | pass | all pass, and each fails on its bad input | make project-checks, run 20 |
| Timing models against the block | within 0.05 ns | pass, and the bad input fails | make views-models, run 20 |
| Antennas | none | none (the antenna stage left 0 nets after its fourth round) | run 20 |

## Open items

Everything that is not met stands in `signoff/pending` with its figure. In
short:

- Setup: -0.778 ns in run 20 on 317 endpoints, from the always-on
  `u_power_seq.ready_q` into the customer key registers through 1.36 ns of
  delay cells that the routed repair inserted for the cross-rail hold
  margin. HEAD keeps that margin out of the routed repair; on run 20's
  routed database the repair then read +0.123 ns (run 20b). Run 19b, with
  the old margin, met setup in every mode at sign-off.
- The clock window: run 19 (measured macro taps, the ways' port registers
  kept apart) came within 4 ps of the window's floor and within the skew
  limit, with one macro (way 3's result) leading by 0.22 ns. Run 20's tree
  came out up to 0.54 ns later (skew 0.989 ns): its nets lost their
  non-default rules at global route, the workaround that HEAD carries for
  ODB-0445 in the first setup repair, and that repair put a buffer on the
  switched trunk (`u_pbb.rebuffer30143`). The kit-guided fix, a tree built
  with `-apply_ndr none`, has not been run.
- Cross-rail hold into the switched domain (-0.231 ns in run 20): the
  margin covers registers only, and the three worst paths end on a result
  macro's BIST inputs.
- Slew and load: one macro BIST enable and three flop outputs over their
  limits in run 20.
- Bench weakness: `stop_traffic` leaves the traffic source's clock at the
  cancelled traffic's last offer, so traffic started after it can begin
  late; only the table reads of test=apb set it again. The bench never
  writes 0 to AGE_INTERVAL (runs/rtl_timing.rst, section 11).
- Release 1.0 has not been made: the block is not signed off.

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
