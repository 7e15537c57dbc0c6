# Rockwood

Rockwood is the redundancy analyzer of one test site in a wafer-level memory test
system. It takes the fail records of one memory region at a time, finds the repair with
the fewest spare rows and columns (or finds that the region is irreparable, or hands it
to host software), and sends the result to the host interface. The analysis runs on a
switched rail (VDD_SW) that the board turns off between touchdowns, while the register
ring, the result buffer and the power sequencer stay on VDD. It is one flat block in
ASAP7 at 800 MHz with 11 SRAM macros.

![Routed layout](runs/routed.png)

Routed design of the closure run (commit f54674c), west to east (die 421.74 um by 86.94 um): always-on west block (red),
recombiner, bank 0 (dark green), the six engines (orange) with the gatherer and solve
control (blue), bank 1 (light green); macros in grey, hold and clock buffers in black.

The specification is in [doc/specification.rst](doc/specification.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The figures below come from the closure run, built from
commit f54674c in `build/pass5` (its 11 macro clock buffers renamed as the clock tree
stage now names them, before the final stage) and judged by `signoff run
signoff/rockwood.toml -j 10 --record` in every mode (func, sleep, shift) and corner
(SS, TT, FF). The verdict was SIGNOFF FAIL: 26 checks passed, electrical is open, and rtl
failed only because its pending row no longer failed (the row is removed). `make
signoff` was not run as one command on that database; its stages were run one by one.

No later run has reached sign-off. The second closure run (commit 4709f6e) and the third
(commit 3d6b4a0, one `make signoff` from a clean build) reached global route with setup
+64.5 ps and hold +19.1 ps (SS) and +9.9 ps (FF) and no slew miss, and every own script
passes on the third run's global-routed database. Both were stopped in detailed routing,
which takes about three hours on the faster build machine and would take about seven on
the slower one. The run record is [runs/closure.rst](runs/closure.rst); the first full
pass, the reference for every "before" figure, is
[runs/first_full_pass.rst](runs/first_full_pass.rst), and every run is listed in
[runs/](runs/README.rst).

| target | limit | measured | run |
|---|---|---|---|
| setup, func, SS / TT / FF | slack >= 0 | +0.76 ps / +303 ps / +392 ps | closure run, sign-off |
| hold, func, SS / TT / FF | slack >= 0 | +1.9 ps / +6.3 ps / +1.6 ps | closure run, sign-off |
| setup, sleep, SS | slack >= 0 | +153 ps | closure run, sign-off |
| hold, sleep, SS / TT / FF | slack >= 0 | +26.6 ps / +16.0 ps / +4.9 ps | closure run, sign-off |
| setup, shift, SS | slack >= 0 | +805 ps | closure run, sign-off |
| hold, shift, SS / TT / FF | slack >= 0 | +1.9 ps / +6.3 ps / +1.6 ps | closure run, sign-off |
| slew, capacitance | Liberty limits | **open**: 226 pins over the 320 ps slew limit at SS (94 TT, 118 FF), worst 412.7 ps; none over capacitance | closure run, sign-off |
| clock slew at TT | 60 ps | 54.8 ps | closure run, sign-off |
| DRC | no judged marker | pass; router markers 0 | closure run, sign-off |
| LVS | pass | pass (metal traced to cell pins; the kit has no LVS deck) | closure run, sign-off |
| die area | at most 37,000 um2 | 36,666 um2 | closure run, sign-off |
| static IR drop at the workload | 2.4% | worst rail 2.13% (14.88 mV) | closure run, sign-off |
| power, workload at TT | reported | 58.5 mW (macros 49.3 mW, clock 5.4 mW) | closure run, sign-off |
| cells | about 50,000 (ceiling 100,000) | 61,774 synthesized, 75,935 placed with taps, tree and buffers | closure run, sign-off |
| utilization | 53% at the floorplan | 58.5% routed | closure run, sign-off |
| detailed route | | 3 h 9 min at eight threads, 28,709 markers after the first pass, 0 at the end | closure run, router log |
| region interval, workload | at most 6,000 cycles | 5,337 (`bench_region_cycles`) | sign-off bench |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 control; the three survivors shown equivalent at the ports (`make check-mutant-proofs`) | commit 3d6b4a0, `make check-bench` |
| scan chains | at most 2,000 flops | 8 chains, shift simulation passes | closure run, `make check-scan` |
| four-state reset simulation | no control output unknown | pass on the final netlist | closure run, `make check-xprop` |
| isolation simulation | no always-on flop or output unknown | **fails** on the closure run: 4 switched nets reach two clock-gate copies that the check took for always-on by their name; passes on the third closure run's global-routed netlist with copies taken into their original's domain | closure run and third closure run, `make check-isolation` |
| memory BIST on the netlist, hold classes, figures, IR at 1.25 x | pass | **not run** on a final database; pass on the third closure run's global-routed database (IR VDD 0.50%, VDD_SW 1.70% at 1.25 times, without signal wires; 9,964 hold buffers) | third closure run, `make -k own-checks` |

The RTL is frozen. Its only change since the freeze is the reset of the gatherer's
collect counter, whose reason is the four-state miss (see the closure record).

Open, as listed in `signoff/pending`:

- Electrical: slew on extracted wires at SS, 226 pins on the closure run. Global route
  now repairs with a 20% margin, again after the hold buffers, and reads no slew miss;
  no run since has been routed and signed off.
- The own scripts on a final netlist and database, the hand-off views on the final
  database, and one `make signoff` from a clean checkout to its end.
- Detailed routing time. Its first pass took 35 minutes on the faster build machine and
  79 on the slower, at eight threads, which puts one `make signoff` beyond a working
  session on the slower machine. Stack samples put most of the router's time in setting
  up the fixed shapes of each window. Fill left for after the route and sparse M1-to-M2
  rail vias did not change the pace of the first pass, and half the M2-to-M5 via stacks
  gained about a tenth, so none of them is in the flow (see the closure record). The
  route now runs on 12 threads, which reached 30% of the first pass 1.8 times sooner in
  a trial; the whole route at 12 threads has not been run.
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
| `make signoff` | rebuilds to GDS, runs every own script (all of them, even after one fails) and then `signoff run signoff/rockwood.toml -j 10 --record`, which writes `runs/signoff.csv`; it fails if any of them fails |
| `make check-mutant-proofs` | the equivalence proofs of the three mutant survivors (Yosys) and the engine cross-check (Python) |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` from the reference model |

`build/` is created by the flow. Every result rebuilds from the committed files.
