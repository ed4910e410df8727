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
(run 3, runs/full_pass.rst) ended SIGNOFF FAIL with 22 checks passed. Run 4,
from a clean clone of 28ff410 with the routed repair switched off (8bfeaa9),
also ends SIGNOFF FAIL, with the routed timing, electrical and antenna
checks open; every open item stands in `signoff/pending` with its figure.

## RTL freeze

The RTL was frozen at commit db6de3d (the switched domain's own copy of the
slot phase). During closure the RTL still changes where a timing report, a
review or a failing test gives the reason, with the report lines recorded
and the bench, mutants and coverage run again (runs/rtl_timing.rst: per-way
copies of the table update, a switched copy of the held APB table command
and reset stages per unit). Patches in `eco/` are only for ECO jobs after
the release.

## Status against the targets

The figures come from run 4 (runs/full_pass.rst, section 4): the `make
signoff` run of a clean clone of 28ff410, whose stages from the routed
repair on were rebuilt at 8bfeaa9. Rows that name run 3 come from the clean
clone of fec2bbe. HEAD adds the routed timing repair (see Open items), which
has not yet run through `make signoff`.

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
| Standard-cell and macro area | | 0.775 mm2 cells, 1.048 mm2 macros | sign-off run (`cell_area_um2`) |
| Utilization, aspect | 52%, 1.5:1 | 49%, 1.494:1 (core 2,349 x 1,572 um, die 2,369 x 1,595 um) | final database |
| Global-route overflow | none | 0 | runs/index.rst, groute-5 |
| Router and DRC markers | none | router 0; kit deck 0 (density not checked) | run 3; run 4's GDS streamed again after 2ef51e6 (`signoff run --only lvs,drc`) |
| LVS | clean | clean | run 3; run 4's GDS streamed again after 2ef51e6 (`signoff run --only lvs,drc`) |
| Setup, every mode and corner | no negative slack | -1.51 ns (slow, func_on, 755 endpoints); recovery -0.29 ns | sign-off run |
| Hold | no negative slack | -0.085 ns (fast, 66 endpoints); output hold -0.084 ns | sign-off run |
| clk insertion 2.4 to 3.0 ns, skew 0.6 ns | every flop and macro pin | 2.330 to 3.200 ns, skew 0.870 ns at the slow corner; the fast corner passes | make clock-window on the final database |
| Port registers | within 0.3 ns of their mean | within 0.3 ns (pass); sign-off's port skew passes at every corner | make clock-window; sign-off run |
| Power at the workload | | 80.0 mW (typical corner) | sign-off run |
| Cross-rail timing | no negative slack | setup -0.698 ns, hold -0.441 ns into the switched domain with the always-on cells at 1.35 V; the other rows pass | make cross-rail-timing |
| Scan shift, power sequence, BIST, four-state reset | pass | pass, and each fails on its bad input | make project-checks |
| Static IR drop | 1.6% at the workload | VDD 0.42%, VDD_PBB 0.94%, VSS 0.51% | sign-off run |
| Antennas | none | 279 nets over the ratio | sign-off run |

At 52% and 1.5:1, the measured cell and macro area (1.823 mm2) would give a
core of 2,293 x 1,529 um. A customer row with its always-on column and way
channel needs 2,349 um, so the outline stays set by the row width.

## Open items

Everything that is not met stands in `signoff/pending` with its figure. In
short:

- Setup (-1.51 ns), recovery and hold after routing, and 185 slew and 93
  load violations. The routed timing repair (a4738a1) took run 4's routed
  database from -0.88 to -0.63 ns of setup and from -0.16 to +0.010 ns of
  hold in a working copy; it is on at HEAD but has not yet run through
  `make signoff`.
- 279 antenna violations, most at the macro inputs and the scan-out clamps:
  diodes are not inserted yet.
- The clk tree is deeper once extracted than in the placement estimate that
  aligned its arms, and the macro clock pins miss their lead over some
  registers, so the clock window check fails.
- Cross-rail timing into the switched domain fails.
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
database. It took 10 minutes 17 seconds at 8 threads in a clean clone of aa3c1b8,
with an empty HOME and a 4-thread job beside it on the machine.

    make signoff

rebuilds every result from the committed files to GDS and the hand-off
views, runs the whole sign-off and then every project check with its bad
input (`make project-checks`), and fails unless all of them pass. Run 3 made
it in a clean clone of fec2bbe with an empty HOME in 1 hour 43 minutes at 8
threads (flow 60 minutes, views 3, sign-off 32, project checks 8). `make
help` lists the stages; a stage is redone only when the content of its
inputs changes.
