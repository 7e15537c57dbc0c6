# Rockwood

Rockwood is the redundancy analyzer of one test site in a wafer-level memory test
system. It takes the fail records of one memory region at a time, finds the repair with
the fewest spare rows and columns (or finds that the region is irreparable, or hands it
to host software), and sends the result to the host interface. The analysis runs on a
switched rail (VDD_SW) that the board turns off between touchdowns, while the register
ring, the result buffer and the power sequencer stay on VDD. It is one flat block in
ASAP7 at 800 MHz with 11 SRAM macros.

![Routed layout](runs/routed.png)

Routed design, west to east (die 421.7 um by 87.5 um): always-on west block (red),
recombiner, bank 0 (dark green), the six engines (orange) with the gatherer and solve
control (blue), bank 1 (light green); macros in grey, hold and clock buffers in black.

The specification is in [doc/specification.rst](doc/specification.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The figures below come from the first full pass, built
from commit 5018265 in `build/rockwood` and judged by `signoff run
signoff/rockwood.toml` in every mode (func, sleep, shift) and corner (SS, TT, FF), with
the project's own scripts on the final netlist (`make own-checks`). The verdict was
SIGNOFF FAIL with 24 checks passing and rtl, slack, clocks and electrical failing. The
run record is [runs/first_full_pass.rst](runs/first_full_pass.rst), and every run is
listed in [runs/](runs/README.rst).

| target | limit | measured | run |
|---|---|---|---|
| setup, func, SS / TT / FF | slack >= 0 | -34.5 ps (4 endpoints) / +218.1 ps / +332.1 ps | first full pass |
| hold, func, SS / TT / FF | slack >= 0 | +13.6 ps / +6.3 ps / -0.3 ps (2 endpoints) | first full pass |
| setup, sleep, SS / TT / FF | slack >= 0 | +13.6 ps / +221.1 ps / +333.3 ps | first full pass |
| hold, sleep, SS / TT / FF | slack >= 0 | +18.0 ps / +16.6 ps / +8.8 ps | first full pass |
| setup, shift, SS / TT / FF | slack >= 0 | +824.4 ps / +950.1 ps / +1,020.2 ps | first full pass |
| hold, shift, SS / TT / FF | slack >= 0 | -80.1 ps / -67.3 ps / -58.9 ps (scan and reset ports) | first full pass |
| slew, capacitance | Liberty limits | 431 pins over slew, 1 over capacitance (SS) | first full pass |
| clock slew at TT | 60 ps | 162.3 ps, 143 of 11,867 clock pins over | first full pass |
| DRC | no judged marker | 0 (deck on 78 of 387 windows); router markers 0 | first full pass |
| LVS | pass | pass (metal traced to cell pins; the kit has no LVS deck) | first full pass |
| static IR drop at the workload | 2.4% (3% at 1.25 x) | VSS 2.06%, VDD_SW 1.39%, VDD 0.28% | first full pass, sign-off |
| IR drop, own check, 1.25 x workload | 3% | VDD_SW 1.71%, VDD 0.29%; VDD band at most 0.23% | first full pass, `make check-ir` |
| power, workload at TT | reported | 58.7 mW (macros 49.3 mW, clock 5.7 mW) | first full pass |
| cells | about 50,000 (ceiling 100,000) | 61,551 synthesized, 75,146 placed with taps, tree and hold buffers | first full pass |
| hold buffers | counted | 9,317 (8,718 after the tree, 599 at global route) | first full pass |
| SLVT share | at most 35% | 22.3% of cells | first full pass, `make check-figures` |
| utilization at the floorplan | 53% | 53.2% (core 417.4 x 83.2 um); 58.1% routed | first full pass |
| region interval, workload | at most 6,000 cycles | 5,337 (`bench_region_cycles`) | sign-off bench |
| coverage | 90% lines and branches | 98.5% and 98.3% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | sign-off mutants |
| scan chains | at most 2,000 flops | 8 chains, longest 1,811, shift simulation passes | `make check-scan` |
| isolation simulation | no always-on flop or output unknown | pass on the final netlist | `make check-isolation` |
| four-state reset simulation | no control output unknown | pass on the final netlist | `make check-xprop` |
| memory BIST on the netlist | pass | pass on the final netlist | `make check-bist-netlist` |

The RTL is frozen from the commit that adds this statement. Its last change is
bc081bc. From now on an RTL change needs a reason from a report, a review or a failing
test.

What failed, and the work that follows, is listed in `signoff/pending` with its figure:

- Setup and hold misses of a few picoseconds in func, hold at the scan and reset ports
  in shift (the flow repaired hold in func only, where these ports have no hold check),
  slew on tie nets and scan-enable pins, and clock slew on leaf wires of gated branches
  that end far from their buffer. The flow now mends each in its own stage (one tie cell
  a load, repair margins, long clock wires buffered, port hold in the repair rounds), and
  `flow/eco.tcl` repairs what is left on the routed database. The second pass
  ([runs/second_pass_flow.rst](runs/second_pass_flow.rst), commit 4ef75b4) has run with
  these fixes to global route: setup +2.7 ps, hold +24.8 ps (SS) and +10.0 ps (FF), no
  slew or capacitance miss. Its detailed route and sign-off are the next run. An ECO on the first
  pass's routed database was stopped, because its detailed route reworked the whole
  block at the pace of a first route.
- The rtl check failed because synthesis recoded state machines and widened register
  arrays, so that the check paired registers wrongly (equiv and gatesim passed).
  Synthesis now keeps register arrays word by word and gives flops a zero start value
  until they are mapped, and the check passes on the second pass's placed netlist.
- On that netlist the four-state simulation (`make check-xprop`) fails: scan outputs,
  fail_ready and result_valid turn unknown after the analysis domain is released. The
  cause is open (see the run record).
- Cells are 61,551 against the planned 50,000, at the smallest engine count allowed. An
  engine is 4,842 cells against 4,200 planned, and the line maps and the gatherer are
  larger than planned (see the specification, Size).
- The general mutant bar is met with no margin (26 of 30): the five survivors of the
  official draw reach no output (see `runs/bench_mutants_coverage.rst`).
- Detailed routing takes about three hours at eight threads, most of it in the first
  three passes.

## Tools

The flow uses the tools installed on the build machine, read in place:

| tool | used for |
|---|---|
| `signoff` | the project's sign-off; only its SIGNOFF PASS signs the design off |
| Yosys with read_slang | synthesis |
| OpenROAD and OpenSTA | scan swap, floorplan, power grid, placement, clock tree, routing, timing |
| Verilator 5 | the testbench and unit benches |
| Icarus Verilog | unit benches and gate-level four-state simulations |
| KLayout and its Python module | GDS and layout pictures |
| Python 3 | the reference model and case generator |

The ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`) supplies the
cell and macro views. Nothing of it is copied into this repository.

## Use

| command | does |
|---|---|
| `.ci/run` | what continuous integration runs: model, cases, unit benches, the bench through `signoff`, the flow through placement, `signoff --early` and the placed-design check |
| `make check-bench` | `signoff run signoff/rockwood.toml --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, scan swap, floorplan, power grid and placement into `build/rockwood` |
| `make route eco finish gds` | clock tree, routing, the ECO repair on the routed database, the final database and GDS |
| `make handoff` | Liberty, LEF, netlist, SPEF and SDC views, one session a corner |
| `make own-checks` | the project's scripts on the final netlist: scan shift, four-state, isolation, BIST, figures, IR |
| `make signoff` | rebuilds from a clean tree to GDS and runs every check of `signoff` and the project's own scripts |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` from the reference model |

`build/` is created by the flow. Every result rebuilds from the committed files.
