# Brolga-PLE

Brolga-PLE is the provider backbone bridging learning engine of a metro
aggregation switch (12 x 1GbE customer ports, 2 x 10GbE uplinks). For every
frame descriptor it searches a four-way customer table for the destination,
learns the source, and returns an 80-bit forwarding result 8 cycles later. It
is a flat IHP SG13G2 block at 125 MHz with about 31,000 logic cells and 11
SRAM macros, and its hash tables, searches, learning and aging sit in a
switched supply domain (VDD_PBB) that the board regulator can turn off.

![Routed layout](runs/final.png)

The picture is run 21's final database, drawn by flow/image.tcl.

The block is **not signed off**. Only a `signoff` run that prints SIGNOFF
PASS signs it off. Run 21, the `make signoff` run of a clone of 38fc909
(runs/closure.rst, section 12.6), is the last complete sign-off run of the
flow: SIGNOFF FAIL, 26 checks passed; open were setup (-0.083 ns on two
endpoints, after the diode rounds), one antenna net and the electrical
check's port buffers (181 ports meet logic directly, as in runs 19b and 20,
whose pending rows named only slew and load). Run 21e took run 21's
database after its diode rounds through HEAD's last repair and diode rounds
(section 12.7; the stages after the repair and the sign-off run were
started by hand, outside make): its sign-off run ended SIGNOFF OPEN with
28 checks passed, setup (+0.161 ns), hold, antennas, DRC and LVS among
them, and only the port buffers open. HEAD also buffers every port at
placement; run 22, the first run with it, has not
been signed off. Cross-rail timing passes in runs 21 and 21e; the clock
window misses its top by 1 ps, and the macro leads fall outside their
window.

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

The figures come from run 21 (runs/closure.rst, section 12.6), the `make
signoff` run at 8 threads of a clone of 38fc909, unless a row names another
run. Run 21e is run 21's database after its diode rounds taken through the
last repair of e20fd34 and the diode rounds of e6dc29e, with the final
stage, GDS and sign-off run by hand (section 12.7).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Descriptor rate, offered every cycle | 62.5 M/s | 62.5 per us | run 21 (`bench_descriptors_per_us`) |
| Peak phase at 47.6 Mpps | every descriptor accepted | accepted | run 21 (bench `+test=workload`) |
| Latency | at most 10 cycles | 8 cycles | run 21 (`bench_latency_cycles`) |
| Bench runs, RTL and netlists | all pass | 15 of 15 on the RTL; 22 of 22 gate-level items | run 21 (bench, gatesim) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | run 21 |
| Coverage | 90% of lines and branches | 97.6% lines, 96.9% branches | run 21 |
| Logic cells at first synthesis | about 31,000 | 29,301 (6,690 flip-flops) | run 21 (35,239 with buffers) |
| Die area | at most 3.6 mm2 | 3.579 mm2 (die 2,309.28 x 1,549.80 um) | run 21 (`die_area_um2`) |
| Utilization, aspect | 52%, 1.45 to 1.55 | 53% final, 1.499 (core 2,289.12 x 1,527.12 um) | run 21 |
| Placed timing, slow corner | WNS at least 0 | 0.00 ns, TNS 0 | runs/index.rst, place-22 (run 21) |
| Global-route overflow | none | 0 at every step | run 21 |
| Router and DRC markers | none | router 0; the kit's decks pass with no marker | run 21 (routing, drc) |
| LVS | clean | clean, 13 of 13 | run 21 |
| Setup, every mode and corner | no negative slack | run 21e: met in every mode and corner (worst +0.161 ns); run 21: -0.083 ns at the slow corner in func_on, func_off and bist (2 of 14,593 endpoints) | run 21e, run 21 |
| Hold | no negative slack | met in every mode and corner (worst +0.024 ns in runs 21 and 21e) | run 21, run 21e |
| Slew, load and fanout | within Liberty's and the SDC's limits | met in every mode and corner | run 21, run 21e |
| Port buffers | every digital port meets a buffer or pad | 181 ports meet logic directly in runs 21 and 21e; placement buffers every port since fe0ab52 (run 22, not signed off) | run 21, run 21e (electrical) |
| clk insertion 2.4 to 3.0 ns, skew 0.6 ns | every flop and macro pin | 2.416 to 3.001 ns, skew 0.585 ns at the slow corner (0.324 ns fast) | make clock-window, run 21 |
| Macro lead on inputs | 0.3 to 0.5 ns | 0.237 to 0.541 ns | make clock-window, run 21 |
| Power of the workload | | 126.2 mW in the capacity phase (23.7 to 39.8 us), typical corner | run 21 (`power_mw`) |
| Static IR drop | 1.6% at the workload's highest power | passes at the ten taps of each rail | run 21 (ir) |
| Cross-rail timing | no negative slack | passes: hold into the switched domain +0.390 ns with the always-on cells at 1.35 V, out of it +1.153 ns with the switched cells there; setup +1.024 and +1.303 ns (run 21e: +0.385, +1.158, +1.127, +1.509 ns) | make cross-rail-timing, run 21; run 21e by hand |
| Scan shift, power sequence, BIST, four-state reset, UPF, power sources, floorplan | pass | all pass, and each fails on its bad input | make project-checks, run 21 |
| Timing models against the block | within 0.05 ns | pass, and the bad input fails | make views-models, run 21 |
| Antennas | none | run 21e: none (two diode rounds after the last repair); run 21: 1 net (Metal2, ratio 259.5 against 200) after five diode rounds | run 21e, run 21 |

## Open items

Everything that is not met stands in `signoff/pending` with its figure. In
short:

- Port buffers: 181 ports meet logic with no buffer between (runs 19b, 20,
  21 and 21e). Placement buffers every port since fe0ab52; run 22, the first
  run with it, is not signed off.
- The clock window: run 21 came within 1 ps of the window's top (3.001 ns)
  and met the skew limit (0.585 ns), but the leads of way 0's and way 2's key
  macros over the BIST controller's registers are 0.237 ns (0.3 to 0.5),
  and one lead is 0.541 ns. The always-on arms came out 0.13 ns earlier than
  the switched one; their correction from run 6 falls short.
- Setup and antennas were met only in run 21e, whose last stages ran outside
  make; no complete `make signoff` run has met them since run 19b's setup.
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
