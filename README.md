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
PASS signs it off. Run 6, the `make signoff` run of a clean clone of 0a4f1d0
with the global route of 809ef7f (runs/closure.rst, section 5), is the last
complete sign-off run: SIGNOFF OPEN with 25 checks passed and setup slack,
slew and load, and antennas open, each in `signoff/pending` with its figure.
The later runs 7 to 13 were stopped or had not finished at global route or
detailed route (runs/closure.rst, sections 6 to 10; runs/index.rst). HEAD's
RTL (3e15e49) has passed the bench, mutants, coverage and the four-state
reset simulation and has been placed and routed globally (run 13), but has
not been through `make signoff`.

## RTL freeze

The RTL was frozen at commit db6de3d (the switched domain's own copy of the
slot phase). During closure the RTL still changes where a timing report, a
review, a congestion report or a failing test gives the reason, with the
report lines recorded and the bench, mutants and coverage run again
(runs/rtl_timing.rst: per-way copies of the table update, a switched copy
of the held APB table command, reset stages per unit, BIST compare copies,
one APB word register set per macro row, learn-queue storage enables on
the learn offer, and the learn queues' duplicate check one cycle ahead).
Patches in `eco/` are only for ECO jobs after the release.

## Status against the targets

The figures come from run 6 (runs/closure.rst, section 5), the `make
signoff` run of a clean clone of 0a4f1d0 whose global route was resumed with
the stage of 809ef7f, unless a row names another run. Its RTL is that of
bdbed2c; HEAD's later RTL (3e15e49) has passed the bench, mutants,
coverage and the four-state reset simulation (runs/rtl_timing.rst, section
10), and is in run 13.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Descriptor rate, offered every cycle | 62.5 M/s | 62.5 per us | bench `+test=workload` (`bench_descriptors_per_us`) |
| Peak phase at 47.6 Mpps | every descriptor accepted | accepted, 47.63 Mpps | bench `+test=workload` |
| Latency | at most 10 cycles | 8 cycles | bench `+test=workload` (`bench_latency_cycles`) |
| Bench runs, RTL and netlists | all pass | 15 of 15 on the RTL; 22 of 22 gate-level items | run 6 (bench, gatesim) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | `signoff --only ...,mutants` at 3e15e49 (runs/rtl_timing.rst, section 10); run 6 28 of 30 |
| Coverage | 90% of lines and branches | 97.6% lines, 97.0% branches | run 6 |
| Logic cells at first synthesis | about 31,000 | 30,623 (6,249 flip-flops) in run 6; 31,000 (6,553) at 640910c; 29,283 (6,579) at 3e15e49 | run 6; runs 9 and 13 (runs/rtl_timing.rst, sections 9 and 10) |
| Instances in the final database | | 43,152 placed cells without fill | run 6 (`placed_cells`) |
| Die area | at most 3.6 mm2 | 3.579 mm2 (die 2,309.28 x 1,549.80 um) | run 6 (`die_area_um2`, goal met) |
| Utilization, aspect | 52%, 1.45 to 1.55 | 52.6% final, 1.499 (core 2,289.12 x 1,527.12 um) | run 6 |
| Placed timing, slow corner | WNS at least 0 | +0.15 ns, TNS 0 (capacitance x 1.12) in run 6; -0.39 ns, TNS -0.59 at HEAD's RTL | runs/index.rst, place-8 and place-13 |
| Global-route overflow | none | 0 in run 6; 61 gcells in run 12 and 295 in run 13 when they were stopped | runs/index.rst, groute-7, groute-16 and groute-18 |
| Router and DRC markers | none | router 0, kit deck 0 | run 6 (routing, drc) |
| LVS | clean | clean, 13 of 13 | run 6 |
| Setup, every mode and corner | no negative slack | -2.38 ns (slow; func_on, func_off, bist; 545 endpoints); recovery -1.21 ns and output setup -0.42 ns in shift | run 6 |
| Hold | no negative slack | met at every mode and corner (fast +0.083 ns) | run 6 |
| Slew and load | within Liberty's and the SDC's limits | 21 slew and 28 load pins over at the slow corner | run 6 |
| clk insertion 2.4 to 3.0 ns, skew 0.6 ns | every flop and macro pin | 2.009 to 3.022 ns, skew 1.012 ns at the slow corner; the fast corner passes | make clock-window, run 6 |
| Port registers | within 0.3 ns of their mean | 0.145 ns slow, 0.075 ns fast; sign-off's port skew passes | make clock-window, run 6 |
| Power of the workload | | capacity phase 120.1 mW (23.7 to 39.8 us), peak phase 104.3 mW (39.8 to 75.2 us), typical corner | `signoff --only power,ir` on a copy of run 6's database (a clone of 8d50e7f with the bench figures of 37abae2); the sign-off window is now the capacity phase |
| Static IR drop | 1.6% at the workload's highest power | capacity phase: VDD 0.47%, VDD_PBB 0.80%, VSS 0.64%; peak phase: 0.45%, 0.74%, 0.59% | the same runs |
| Cross-rail timing | no negative slack | hold into the switched domain now met (+0.134 ns, -0.441 in run 4); setup -0.892 ns into the switched domain with the always-on cells at 1.35 V, and hold -0.325 ns out of it with the switched cells at 1.35 V | make cross-rail-timing, run 6 |
| Scan shift, power sequence, BIST, four-state reset, UPF, power sources, floorplan | pass | pass, and each fails on its bad input | make project-checks, run 6 (UPF and power sources run by hand on its database) |
| Timing models against the block | within 0.05 ns | all six models within 0.001 ns, and the bad input fails at its arc alone | make views and views-models at 1d1c7d1 on a copy of run 6's database; run 6's own views failed by up to 0.006 ns |
| Antennas | none | 78 nets over the ratio (279 in run 4); the antenna stage took run 6's routed database to 2 | run 6; runs/closure.rst, section 6.4 |

## Open items

Everything that is not met stands in `signoff/pending` with its figure. In
short:

- Setup -2.38 ns after routing in run 6. The routed repair runs without
  parasitics for its new nets in the router's incremental mode (EST-0027);
  three ways of giving it parasitics failed (runs/closure.rst, section 6.5).
  The two worst routed paths of run 6 are addressed by the RTL of 0087cc5,
  and the flow now takes out chained repair buffers.
- Recovery -1.21 ns and output setup -0.42 ns in shift in run 6: both run
  through bypasses that test_mode selects, which the flow now repairs
  (constraints/flow.sdc leaves test_mode free). The flow's SDC therefore
  differs from sign-off's main mode, which `signoff` notes.
- 21 slew and 28 load violations in run 6, from the same routed repair.
- 78 antenna nets in run 6. The antenna stage (flow/antenna.tcl) puts a
  diode on each reported gate, one openroad session a round, and took run
  6's routed database to 2 nets; it has not been through a whole run.
- The clock window (run 6: 2.009 to 3.022 ns, skew 1.012 ns at the slow
  corner). The arm corrections are now run 6's own.
- Cross-rail timing in run 6: setup into the switched domain (-0.892 ns,
  the routed setup miss) and hold out of it with the switched cells at
  1.35 V (-0.325 ns). The flow-only hold margin now covers both directions.
- Nets across the south customer row. Every customer macro's pins face
  the customer channel, and the APB unit, the descriptor ports and the
  backbone channel lie south of the south row, so the table command's data,
  the lookup keys and the compare results cross it. Below TopMetal1 they
  can do so only through the 95 um west column, the 149 um channel and the
  10 um gaps between macros, and the placement estimate does not see the
  detour: runs 9, 12 and 13 read -8.14, -8.26 and -4.60 ns at their first
  global route against -0.94 ns (runs 9 and 12) and -0.39 ns (run 13)
  placed, and overflowed at those passages (runs/closure.rst, sections 9
  and 10). Signals up to TopMetal1 removed the overflow and most of the
  miss (run 10), but the specification keeps signals on Metal1 to Metal5,
  so the flow went back. Moving the descriptor pins beside the customer
  channel only moved the crossing (trial, section 10.1). The next step is
  the floorplan: more or wider passages across the south row, or the
  crossing logic kept on one side of it.
- No run since run 6 has reached `make signoff`: run 9 stopped with a
  segmentation fault after its first global-route repair (the buffer-chain
  removal after the route, now taken out), runs 10 and 11 were stopped for
  their signal layers, and runs 12 and 13 were stopped in their global route with overflow
  left (61 and 295 gcells), as neither converged.
- Bench weakness: `stop_traffic` leaves the traffic source's clock at the
  cancelled traffic's last offer, so traffic started after it can begin
  late; only the table reads of test=apb set it again.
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
database. It took 8 minutes 21 seconds at 8 threads in a clean clone of
3e15e49, with an empty HOME, at lowered priority beside two flow runs.

    make signoff

rebuilds every result from the committed files to GDS and the hand-off
views, runs the whole sign-off and then every project check with its bad
input (`make project-checks`), and fails unless all of them pass. Run 3 made
it in a clean clone of fec2bbe with an empty HOME in 1 hour 43 minutes at 8
threads (flow 60 minutes, views 3, sign-off 32, project checks 8). `make
help` lists the stages; a stage is redone only when the content of its
inputs changes.
