# Rockwood

Rockwood is the redundancy analyzer of one test site in a wafer-level memory test
system. It takes the fail records of one memory region at a time, finds the repair with
the fewest spare rows and columns (or finds that the region is irreparable, or hands it
to host software), and sends the result to the host interface. The analysis runs on a
switched rail (VDD_SW) that the board turns off between touchdowns, while the register
ring, the result buffer and the power sequencer stay on VDD. It is one flat block in
ASAP7 at 800 MHz with 11 SRAM macros.

![Routed layout](runs/routed.png)

Routed design of the fourth closure run (commit 0ff87b4), west to east (die 421.74 um by 86.94 um): always-on west block (red),
recombiner, bank 0 (dark green), the six engines (orange) with the gatherer and solve
control (blue), bank 1 (light green); macros in grey, hold and clock buffers in black.
Static IR drop maps of the same run: [VDD](runs/ir_VDD.png), [VDD_SW](runs/ir_VDD_SW.png), [VSS](runs/ir_VSS.png).

The specification is in [doc/specification.rst](doc/specification.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off, and release 1.0 has not been made. The figures below
come from the fourth closure run: `make signoff` on the build folder of the third
closure run (whose stages up to global route were rebuilt from an empty folder and kept
by their content stamps), routed at 12 threads in 3 h 38 min with no marker, and
finished without the ECO (`make signoff ECO=0`, commit 0ff87b4), because the ECO's
detailed route passed over the whole block again at the pace of a full route and was
stopped. `signoff run signoff/rockwood.toml -j 10 --record` then judged every mode (func,
sleep, shift) and corner (SS, TT, FF): SIGNOFF FAIL, with 26 checks passed, electrical
open (slew) and clocks failed (one clock pin's slew at TT). Every own script passed on
the final netlist and database, and the hand-off views were built and read back. The
run record is [runs/closure.rst](runs/closure.rst); every run is listed in
[runs/](runs/README.rst).

| target | limit | measured | run |
|---|---|---|---|
| setup, func, SS / TT / FF | slack >= 0 | +43.8 ps / +274 ps / +370 ps | fourth closure run, sign-off |
| hold, func, SS / TT / FF | slack >= 0 | +17.5 ps / +10.4 ps / +0.8 ps | fourth closure run, sign-off |
| setup, sleep, SS | slack >= 0 | +108 ps | fourth closure run, sign-off |
| hold, sleep, SS / TT / FF | slack >= 0 | +18.5 ps / +10.4 ps / +3.1 ps | fourth closure run, sign-off |
| setup, shift, SS | slack >= 0 | +809 ps | fourth closure run, sign-off |
| hold, shift, SS / TT / FF | slack >= 0 | +17.5 ps / +10.4 ps / +0.8 ps | fourth closure run, sign-off |
| slew, capacitance | Liberty limits | **open**: 70 pins over the 320 ps slew limit at SS (25 TT, 27 FF), worst 364.9 ps; none over capacitance | fourth closure run, sign-off |
| clock slew at TT | 60 ps | **fails**: 71.9 ps on 1 of 11,846 clock pins | fourth closure run, sign-off |
| DRC | no judged marker | pass; router markers 0 | fourth closure run, sign-off |
| LVS | pass | pass (metal traced to cell pins; the kit has no LVS deck) | fourth closure run, sign-off |
| die area | at most 37,000 um2 | 36,666 um2 | fourth closure run, sign-off |
| static IR drop at the workload | 2.4% | VSS 2.13% (14.9 mV), VDD_SW 1.44%, VDD 0.42% | fourth closure run, sign-off |
| power, workload at TT | reported | 58.55 mW | fourth closure run, sign-off |
| cells | about 50,000 (ceiling 100,000) | 61,774 synthesized, 76,712 logic cells routed with tree and buffers | fourth closure run |
| detailed route | | 3 h 38 min at 12 threads, 27,226 markers after the first pass, 0 at the end | fourth closure run, router log |
| region interval, workload | at most 6,000 cycles | 5,337 (`bench_region_cycles`) | sign-off bench |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 control; the three survivors shown equivalent at the ports (`make check-mutant-proofs`) | `make check-bench`, fourth closure run's sign-off |
| scan chains | at most 2,000 flops | 8 chains, shift simulation passes | fourth closure run, `make check-scan` |
| four-state reset simulation | no control output unknown | pass on the final netlist | fourth closure run, `make check-xprop` |
| isolation simulation | no always-on flop or output unknown | pass on the final netlist (89 switched nets, all clamped) | fourth closure run, `make check-isolation` |
| memory BIST on the netlist | pass, planted fault reported | pass; the planted stuck bit reads BIST_FAIL 0x004 | fourth closure run, `make check-bist-netlist` |
| own IR at 1.25 times the workload | 3% | VDD 0.51%, VDD_SW 1.70% (estimates: macro power from the requirements) | fourth closure run, `make check-ir` |
| utilization, SLVT share, hold buffers | 53% at the floorplan, SLVT at most 35% | 53.14%, 20.7%, 9,964 hold buffers | fourth closure run, `make check-figures`, `make check-hold` |
| hand-off views | read back | LEF and netlists load; Liberty models within 0.44 ps of the block | fourth closure run, `make check-views` |

The RTL is frozen. Its only change since the freeze is the reset of the gatherer's
collect counter, whose reason is the four-state miss (see the closure record).

Open, as listed in `signoff/pending`:

- Electrical: 70 pins over the slew limit at SS on the routed database without the
  ECO. 21 RVT AO21x1 gates in engines 1 and 3 drive long wires to the gatherer, and two
  BUFx16f buffers drive scan-enable trees. The ECO repairs them but its route takes
  hours on this machine. The metal-free ECO (`make signoff ECO=vt`, drivers to SLVT, no
  new route) took the misses to 24 at SS and TT and 27 at FF in sign-off's electrical
  check, all on the two scan-enable trees (worst 357.8 ps); the other checks were not
  run on it.
- Clocks: one clock pin at 71.9 ps against 60 ps at TT, a leaf wire that the ECO's
  clock repair would shorten.
- Detailed routing time: 3 h 38 min at 12 threads on the slower machine, and the ECO's
  route as long again, which keeps a full `make signoff` with the ECO beyond one
  working session here. Stack samples put most of the router's time in setting up the
  fixed shapes of each window (see the closure record).
- Release 1.0 waits for SIGNOFF PASS.
- Cells are 61,774 against the planned 50,000, at the smallest engine count allowed (see
  the specification, Size).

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
| `make check-views` | reads the hand-off views back and compares the Liberty models' port timing with the block's |
| `make ir-maps` | one small static IR drop map per rail from the last sign-off run, into `runs/` |
| `make signoff` | (ECO=1 by default; ECO=vt takes the metal-free ECO, ECO=0 none) rebuilds to GDS, runs every own script (all of them, even after one fails) and then `signoff run signoff/rockwood.toml -j 10 --record`, which writes `runs/signoff.csv`; it fails if any of them fails |
| `make check-mutant-proofs` | the equivalence proofs of the three mutant survivors (Yosys) and the engine cross-check (Python) |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` from the reference model |

`build/` is created by the flow. Every result rebuilds from the committed files.
