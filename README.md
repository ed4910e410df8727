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
PASS signs it off. The `make signoff` run from a clean checkout of fec2bbe
(run 3, runs/full_pass.rst) ends SIGNOFF FAIL with 22 checks passed and the
routed timing, electrical, antenna and port-skew checks open; every open
item stands in `signoff/pending` with its figure.

## RTL freeze

The RTL is frozen at commit db6de3d (the switched domain's own copy of the
slot phase). Later changes are to the bench, the flow and the documents. A
change to the RTL from here on is made as an ECO.

## Status against the targets

The figures come from run 3, the `make signoff` run of a clean clone of
fec2bbe (runs/full_pass.rst), unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Descriptor rate, offered every cycle | 62.5 M/s | 62.5 per us | bench `+test=workload` (`bench_descriptors_per_us`) |
| Peak phase at 47.6 Mpps | every descriptor accepted | accepted, 47.63 Mpps | bench `+test=workload` |
| Latency | at most 10 cycles | 8 cycles | bench `+test=workload` (`bench_latency_cycles`) |
| Bench runs, RTL and netlists | all pass | 11 of 11 on the RTL, on the synthesized and on the final netlist | sign-off run, bench and gatesim |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | make ci (mutants) |
| Coverage | 90% of lines and branches | passes | make ci (coverage) |
| Logic cells at first synthesis | about 31,000 | 31,659 at LEARN_DEPTH 13 (6,152 flip-flops) | build/flow/reports/synth_cells.txt; runs/learn_depth.rst |
| Placed timing, slow corner | WNS no worse than -0.40 ns | +0.30 ns, TNS 0 | runs/index.rst, place-6 |
| Standard-cell and macro area | | 0.767 mm2 cells, 1.048 mm2 macros | sign-off run (`cell_area_um2`) |
| Utilization, aspect | 52%, 1.5:1 | 49%, 1.494:1 (core 2,349 x 1,572 um, die 2,369 x 1,595 um) | final database |
| Global-route overflow | none | 0 | runs/index.rst, groute-4 |
| Router and DRC markers | none | 0 and 0 (kit deck; density not checked) | sign-off run |
| LVS | clean | clean | sign-off run |
| Setup, every mode and corner | no negative slack | -3.58 ns (slow, func_on); recovery -2.75 ns | sign-off run |
| Hold | no negative slack | -0.35 ns (fast) | sign-off run |
| clk insertion 2.4 to 3.0 ns, skew 0.6 ns | every flop and macro pin | 2.727 to 3.677 ns, skew 0.951 ns (slow) and 0.847 ns (fast) | make clock-window on the final database |
| Port registers | within 0.3 ns of their mean | 0.320 ns (slow), 0.334 ns (fast); sign-off's port skew 0.733 ns against its 0.5 ns | make clock-window; sign-off run |
| Power at the workload | | 79.9 mW (typical corner) | sign-off run |
| Cross-rail timing | no negative slack | setup -2.462 ns, hold -0.706 ns into the switched domain | make cross-rail-timing |
| Scan shift, power sequence, BIST, four-state reset | pass | pass | make project-checks |
| Static IR drop | 1.6% at the workload | VDD 0.41%, VDD_PBB 0.97%, VSS 0.51% | sign-off run |
| Antennas | none | 281 nets over the ratio | sign-off run |

At 52% and 1.5:1, the measured cell and macro area (1.816 mm2) would give a
core of 2,289 x 1,526 um. A customer row with its always-on column and way
channel needs 2,349 um, so the outline stays set by the row width.

## Open items

Everything that is not met stands in `signoff/pending` with its figure. In
short:

- Setup, recovery and hold after routing, and 658 slew and 231 capacitance
  violations. Long nets carry a third more capacitance once extracted than
  the global-route estimate, and run 3 had no repair on the routed
  database. Both are addressed in the flow after fec2bbe (runs/full_pass.rst,
  section 3).
- 281 antenna violations, most at the macro inputs: diode insertion stops
  in the resizer's own legalization at the macro halos (DPL-0036).
- The clk tree: the extracted tree reads up to 3.68 ns against 2.92 ns in
  the placement estimate, and the arms drift apart at the fast corner, so
  the window, the skew and the macro lead fail, and sign-off's port skew
  reads 0.733 ns against 0.5 ns.
- Project checks that fail are listed under their own keys in
  `signoff/pending` with their figures (clock window, cross-rail timing).
- The UPF has been read by no tool: OpenROAD's `read_upf` does not accept
  UPF 2.1.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `brolga_ple` |
| `tb/` | reference model (`ple_model_pkg.sv`), self-checking testbench, four-state reset bench, netlist benches (`tb/netlist/`) |
| `constraints/` | SDC for the modes func_on, func_off, shift and bist, and the UPF |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the views script and the flow settings |
| `scripts/` | the project's own checks: floorplan and scan targets, clock window, four-state reset, scan shift, power sequence, BIST, cross-rail timing |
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
database. It took 9.8 minutes at 8 threads in a clean clone of 5009303.

    make signoff

rebuilds every result from the committed files to GDS and the hand-off
views, runs the whole sign-off and then every project check with its bad
input (`make project-checks`), and fails unless all of them pass. Run 3 made
it in a clean clone of fec2bbe with an empty HOME in 1 hour 43 minutes at 8
threads (flow 60 minutes, views 3, sign-off 32, project checks 8). `make
help` lists the stages; a stage is redone only when the content of its
inputs changes.
