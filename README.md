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
PASS signs it off. Run 16, the `make signoff` run of a clone of 47faa1a
(runs/closure.rst, section 11), is the last complete sign-off run: SIGNOFF
FAIL with 24 checks passed. Open are setup at the slow corner (-0.343 ns on
6 of 14,371 endpoints), 11 slew and 12 load pins, 2 antenna nets and the
project's clock window and cross-rail checks; the kit's DRC deck failed on
136 NW.b1 markers where the south row's result macros met their key macros
1.44 um apart. HEAD's floorplan leaves a 5.22 um gap there (one row more).
Run 17, a clone of HEAD's floorplan commit cc68e83, took it to the final
database (setup -0.33 ns and hold +0.03 ns on the flow's report, router 0,
1 antenna net, 45 electrical violators). Its sign-off was not run; the drc
check, started alone, finished the kit's NWell deck with no marker but not
the whole check (runs/closure.rst, section 11.3).
Run 16's synthesis was taken over from run 13, a clean clone of 3e15e49 with
the same RTL and synthesis inputs, and its stages from the floorplan to the
clock tree ran at 3b85424, whose inputs to them are those of 47faa1a (the
same input hashes).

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

The figures come from run 16 (runs/closure.rst, section 11), the `make
signoff` run of a clone of 47faa1a at 8 threads, unless a row names another
run. Its RTL is HEAD's (3e15e49, runs/rtl_timing.rst, section 10).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Descriptor rate, offered every cycle | 62.5 M/s | 62.5 per us | run 16 (`bench_descriptors_per_us`) |
| Peak phase at 47.6 Mpps | every descriptor accepted | accepted | run 16 (bench `+test=workload`) |
| Latency | at most 10 cycles | 8 cycles | run 16 (`bench_latency_cycles`) |
| Bench runs, RTL and netlists | all pass | 15 of 15 on the RTL; 22 of 22 gate-level items | run 16 (bench, gatesim) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | run 16 |
| Coverage | 90% of lines and branches | 97.6% lines, 97.0% branches | run 16 |
| Logic cells at first synthesis | about 31,000 | 29,283 (6,579 flip-flops) | run 16 (`logic_cells`, `registers`; 35,200 with buffers) |
| Instances in the final database | | 41,756 placed cells without fill | run 16 (`placed_cells`) |
| Die area | at most 3.6 mm2 | 3.580 mm2 (die 2,309.76 x 1,549.80 um) | run 16 (`die_area_um2`, goal met) |
| Utilization, aspect | 52%, 1.45 to 1.55 | 52.6% final, 1.499 (core 2,289.60 x 1,527.12 um) | run 16 |
| Placed timing, slow corner | WNS at least 0 | 0.00 ns, TNS 0 | runs/index.rst, place-17 |
| Global-route overflow | none | 0 from the first route on | runs/index.rst, groute-22 and groute-23 |
| Router and DRC markers | none | router 0; kit deck 136 NW.b1 markers between the south row's result and key macros | run 16 (routing, drc) |
| LVS | clean | clean, 13 of 13 | run 16 |
| Setup, every mode and corner | no negative slack | -0.343 ns at the slow corner in func_on, func_off and bist (6 of 14,371 endpoints, 1.125 ns in all); shift +0.690 ns | run 16 |
| Hold | no negative slack | met at every mode and corner (fast +0.015 ns) | run 16 |
| Slew and load | within Liberty's and the SDC's limits | 11 slew and 12 load pins over at the slow corner | run 16 |
| clk insertion 2.4 to 3.0 ns, skew 0.6 ns | every flop and macro pin | 2.184 to 2.967 ns, skew 0.782 ns at the slow corner (the early pins are result macros); the fast corner passes (skew 0.354 ns) | make clock-window, run 16 |
| Macro lead on inputs | 0.3 to 0.5 ns | 0.239 to 0.750 ns | make clock-window, run 16 |
| Power of the workload | | 124.7 mW in the capacity phase (23.7 to 39.8 us), typical corner | run 16 (`power_mw`) |
| Static IR drop | 1.6% at the workload's highest power | VDD 0.65%, VDD_PBB 0.80%, VSS 0.78% | run 16 (ir) |
| Cross-rail timing | no negative slack | setup passes with either rail at 1.35 V (+0.583 and +1.837 ns); hold -0.170 ns into the switched domain with the always-on cells at 1.35 V and -0.051 ns out of it with the switched cells at 1.35 V | make cross-rail-timing, run 16 |
| Scan shift, power sequence, BIST, four-state reset, UPF, power sources, floorplan | pass | scan shift, power sequence, BIST, four-state reset and floorplan pass, and each fails on its bad input; UPF and power sources failed in run 16 and pass on its database with the fixes of HEAD (below) | make project-checks, run 16 |
| Timing models against the block | within 0.05 ns | pass, and the bad input fails | make views-models, run 16 |
| Antennas | none | 2 nets over the ratio; the antenna stage took the routed database from 301 nets to 28, 4 and 2 | run 16 |

## Open items

Everything that is not met stands in `signoff/pending` with its figure. In
short:

- DRC: 136 NW.b1 markers in run 16 along the two abutments of the south
  row's result macros (tops at 750.78 um) with their key macros (bottoms at
  752.22 um). HEAD moves the result macros one row lower (a 5.22 um gap);
  run 17 took that floorplan to the final database, without a sign-off run.
- Setup -0.343 ns at the slow corner in run 16 on 6 endpoints: the clk-side
  copy of AGE_INTERVAL (`u_apb.age_copy_q`) into the arbiter's age flags,
  through a 0.20 ns hold cell of the routed repair, and two paths of the
  stage-3 service and stage-5 decapsulation flags.
- 11 slew and 12 load pins over in run 16, most of them added by the
  antenna stage's diodes after the routed repair, which repairs nothing
  after them. A trial of the routed repair on run 16's final database took
  setup from -0.10 to -2.86 ns on the flow's estimate and is not used
  (runs/closure.rst, section 11.2).
- 2 antenna nets after the antenna stage's three rounds (301, 28, 4, 2).
- The clock window (run 16: 2.184 to 2.967 ns, skew 0.782 ns at the slow
  corner): every flop lies in the window, and the result macros' clock pins
  come 0.2 ns early; macro lead 0.239 to 0.750 ns against 0.3 to 0.5 ns.
- Cross-rail timing in run 16: hold -0.170 ns into the switched domain with
  the always-on cells at 1.35 V and -0.051 ns out of it with the switched
  cells at 1.35 V; setup passes in both.
- Two project checks failed in run 16 on inputs that HEAD corrects, and both
  pass on run 16's database with HEAD's files (run by hand): the UPF check
  took the antenna stage's 28 diodes beside clamp inputs for unclamped
  loads (a diode reads nothing, and the check now skips it), and the
  sign-off configuration's power sources were still run 6's taps, 0.48 um
  west of six of run 16's, as the core came out one site wider (IR drop was
  judged at those points, on the same 16 um straps).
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
database. It took 9 minutes 10 seconds at 8 threads in a clean clone of
3b85424, with an empty HOME, at lowered priority beside a flow run.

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
