# Brolga-PLE

Brolga-PLE is the provider backbone bridging learning engine of a metro
aggregation switch (12 x 1GbE customer ports, 2 x 10GbE uplinks). For every
frame descriptor it searches a four-way customer table for the destination,
learns the source, and returns an 80-bit forwarding result 8 cycles later. It
is a flat IHP SG13G2 block at 125 MHz with about 31,000 logic cells and 11
SRAM macros, and its hash tables, searches, learning and aging sit in a
switched supply domain (VDD_PBB) that the board regulator can turn off.

![Placed layout](runs/place.png)

The block is **not signed off**: only a `signoff` run that prints SIGNOFF PASS
signs it off, and the flow so far ends at global route.

## Status against the targets

The figures below come from commit d1f68ab unless a run record says
otherwise. Each names the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Descriptor rate, offered every cycle | 62.5 M/s | 62.5 per us | bench `+test=workload` (`bench_descriptors_per_us`) |
| Peak phase at 47.6 Mpps | every descriptor accepted | accepted, 47.63 Mpps | bench `+test=workload` |
| Latency | at most 10 cycles | 8 cycles | bench `+test=workload` (`bench_latency_cycles`) |
| Logic cells at first synthesis | about 31,000 | 30,606 at LEARN_DEPTH 13 (flip-flops 6,151) | make ci, build/flow/reports/synth_cells.txt; depth from runs/learn_depth.rst |
| Bench runs | all pass | 10 of 11 pass; `+test=apb` is open | `signoff run --only lock,design,bench` |
| clk WNS at placement, slow corner | no worse than -0.40 ns | -0.17 ns, TNS -1.96 ns | runs/index.rst, place-3 |
| SRAM read cycle margin at placement | positive | 0.686 ns (512x64), ideal clocks | runs/index.rst, place-3 |
| Utilization, aspect | 52%, 1.5:1 | 46.5%, 1.494:1 (core 2,349 x 1,572 um, die 2,369 x 1,595 um), before clock tree and hold repair | scripts/check_floorplan.tcl, place-3 |
| Global-route overflow | none | not run on this commit; see runs/index.rst section 4 | |
| clk insertion 2.4 to 3.0 ns, skew 0.6 ns | every flop and macro pin | not measured (no clock tree yet) | |
| Setup and hold, every mode and corner | no negative slack | not run (no routed database) | |
| Static IR drop | 1.6% at peak | not run | |
| DRC, LVS | clean | not run | |

## Open items

Everything that is not met stands in `signoff/pending` with its reason. In
short:

- The bench's `apb` run: a starved table read with TBL_WAIT_LIMIT 0 closes
  two slot pairs where the specification allows one.
- Global route: not run on the committed flow; a flow change still to be
  committed routed with no overflow but -3.00 ns of setup (runs/index.rst
  section 4).
- Clock tree, detailed routing, fill, GDS, the hand-off views (LEF, Liberty,
  SPEF, netlist) and every layout, timing and deck check of the sign-off run.
- Scan enable is not buffered yet (slew violations on the SCE pins in the
  placed database's electrical report).
- Mutants and coverage: the sign-off command runs them only once every bench
  run passes.
- The project's own scripts that are still to be written: the clock window
  and skew check, the scan shift simulation, the four-state reset simulation,
  the power-sequence and BIST simulations on the final netlist, and the
  cross-rail timing of specification section 12.
- The UPF has been read by no tool: OpenROAD's `read_upf` does not accept UPF
  2.1.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `brolga_ple` |
| `tb/` | reference model (`ple_model_pkg.sv`) and self-checking testbench |
| `constraints/` | SDC for the modes func_on, func_off, shift and bist, and the UPF |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the flow settings |
| `scripts/` | the project's own checks (floorplan and scan targets) |
| `tests/cases/` | inputs that the project writes for its checks |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface datasheet, review table, integration notes |
| `runs/` | table of runs, run records and the layout picture |

## Tools

The project needs the machine's EDA tools: Yosys (with read_slang), OpenROAD,
Verilator, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off. Only its SIGNOFF PASS signs the
design off.

## Commands

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/brolga_ple.toml --only lock,design,bench`, the
flow from synthesis through placement with the floorplan check (and the same
check seen to fail on a database with a macro in R180), and
`signoff run --early` on the placed database. It took 8 minutes at 8 threads
in a clean clone (runs/index.rst, place-3). `make help` lists the flow's targets; every result is rebuilt from
the committed files, and a stage is redone only when the content of its inputs
changes.
