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
PASS signs it off, and the first full run (runs/signoff.rst) ends SIGNOFF
OPEN, with the failures listed in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit db6de3d (the switched domain's own copy of the
slot phase). Later changes are to the bench, the flow and the documents. A
change to the RTL from here on is made as an ECO.

## Status against the targets

The figures come from commit 2d45c0a (flow) and its sign-off run, unless the
row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Descriptor rate, offered every cycle | 62.5 M/s | 62.5 per us | bench `+test=workload` (`bench_descriptors_per_us`) |
| Peak phase at 47.6 Mpps | every descriptor accepted | accepted, 47.63 Mpps | bench `+test=workload` |
| Latency | at most 10 cycles | 8 cycles | bench `+test=workload` (`bench_latency_cycles`) |
| Bench runs, RTL and netlists | all pass | 11 of 11 on the RTL, on the synthesized and on the final netlist | sign-off run, bench and gatesim |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | make ci (mutants) |
| Coverage | 90% of lines and branches | passes | make ci (coverage) |
| Logic cells at first synthesis | about 31,000 | 31,659 at LEARN_DEPTH 13 (6,152 flip-flops) | build/flow/reports/synth_cells.txt; runs/learn_depth.rst |
| Standard-cell and macro area | | 0.769 mm2 cells (42,629, no fillers), 1.048 mm2 macros | final database |
| Utilization, aspect | 52%, 1.5:1 | 49.2%, 1.494:1 (core 2,349 x 1,572 um, die 2,369 x 1,595 um) | final database |
| Global-route overflow | none | 0 | runs/index.rst, groute-3 |
| Router and DRC markers | none | router 0; kit deck 201 (NW.b, all on the switched region's west edge) | sign-off run; runs/signoff.rst section 4 |
| LVS | clean | clean | sign-off run |
| Setup, every mode and corner | no negative slack | -4.71 ns (slow, func_on) | sign-off run |
| Hold | no negative slack | -0.30 ns (fast) | sign-off run |
| clk insertion 2.4 to 3.0 ns, skew 0.6 ns | every flop and macro pin | 2.579 to 4.023 ns, skew 1.444 ns (slow) and 0.873 ns (fast) | make clock-window on the final database |
| Port registers | within 0.3 ns of their mean | 0.047 ns (slow), 0.100 ns (fast); sign-off's own port skew 0.618 ns against its 0.5 ns | make clock-window; sign-off run |
| Power at the workload | | 82.0 mW (typical corner) | sign-off run |
| Cross-rail timing | no negative slack | setup -4.253 ns, hold -0.293 ns into the switched domain | make cross-rail-timing |
| Scan shift, power sequence, BIST, four-state reset | pass | pass | make project-checks |
| Static IR drop | 1.6% at the workload | VDD 0.44%, VDD_PBB 1.30%, VSS 1.84% | sign-off run |
| Antennas | none | 297 nets over the ratio | sign-off run |

At 52% and 1.5:1, the measured cell and macro area (1.816 mm2) would give a
core of 2,289 x 1,526 um. A customer row with its always-on column and way
channel needs 2,349 um, so the outline stays set by the row width.

## Open items

Everything that is not met stands in `signoff/pending` with its figure. In
short:

- Setup, recovery and hold after routing, and 728 slew and 268 capacitance
  violations: cells that were moved into their own supply domain after the
  last repair at global route were not repaired again, and the repair on the
  routed database is switched off because the resizer's own legalization
  fails at the region edge and the macro halos (runs/index.rst, sections 4
  and 5).
- 297 antenna violations at the macro inputs: diode insertion stops for the
  same reason.
- The clk tree: on the final database the switched arm reads 3.28 to
  4.02 ns, against 2.91 to 3.22 ns in the placement estimate that aligned
  the arms, so the window, the skew and the macro lead fail, and
  sign-off's port skew reads 0.618 ns against 0.5 ns.
- DRC: 201 NW.b markers where the two domains' rows meet at the region's
  west edge. The floorplan now leaves six sites there instead of two; that
  change is committed but has not been run through the flow yet.
- IR drop on VSS: 1.84% against 1.6%.
- Placement at the current commit reads -0.72 ns (target -0.40 ns) on the
  always-on copy of AGE_INTERVAL into the switched aging compare, since the
  wider gap between the domains moved the placement (runs/index.rst,
  place-5).
- Project checks that fail are listed under their own keys in
  `signoff/pending` with their figures (runs/signoff.rst).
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
database. It took 9.8 minutes at 8 threads in a clean clone of 5009303, whose
placement read WNS -0.72 ns (runs/index.rst, place-5).

    make signoff

rebuilds every result from the committed files to GDS and the hand-off
views, runs the whole sign-off and then every project check with its bad
input (`make project-checks`), and fails unless all of them pass. It has
not yet been run from a clean checkout: the run of runs/signoff.rst was made
in a working build folder, whose stages make had rebuilt from the committed
scripts of 2d45c0a. `make help` lists the stages; a stage is redone only
when the content of its inputs changes.
