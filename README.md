# Rockwood

Rockwood is the redundancy analyzer of one test site in a wafer-level memory test
system. It takes the fail records of one memory region at a time, finds the repair with
the fewest spare rows and columns (or finds that the region is irreparable, or hands it
to host software), and sends the result to the host interface. The analysis runs on a
switched rail (VDD_SW) that the board turns off between touchdowns, while the register
ring, the result buffer and the power sequencer stay on VDD. It is one flat block in
ASAP7 at 800 MHz with 11 SRAM macros.

![Routed layout](runs/routed.png)

Routed design of release 1.1 (the seventh closure run with the targeted ECO, sign-off at commit 7eefa31), west to east (die 421.74 um by 86.94 um): always-on west block (red),
recombiner, bank 0 (dark green), the six engines (orange) with the gatherer and solve
control (blue), bank 1 (light green); macros in grey, hold and clock buffers in black.
Static IR drop maps of the same run: [VDD](runs/ir_VDD.png), [VDD_SW](runs/ir_VDD_SW.png), [VSS](runs/ir_VSS.png).

The specification is in [doc/specification.rst](doc/specification.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.2 is not signed off, and release 1.1 (below) stays the signed-off release. The
release 1.2 base adds spare cells (29 groups, 986 cells) and decap in the fill, early
timing models for hold at the parent, and a metal-only ECO stage (`make eco-metal`) with
its base check. Its `make signoff` from a clean checkout (commit 8975c51, record
[runs/release_1_2_base.rst](runs/release_1_2_base.rst), layout picture with the spare groups [runs/routed_1_2_base.png](runs/routed_1_2_base.png)) read SIGNOFF FAIL: hold misses
of up to 28.4 ps at the fail link and scan inputs, port skew of 157 ps on five u_link
registers, and an unknown scan_out[5] after reset in the own four-state and isolation
simulations. Each is in `signoff/pending` with its cause. The metal-only ECO trial has
not been run to its sign-off.

Release 1.1 is signed off: `signoff run signoff/rockwood.toml` read **SIGNOFF PASS**
(27 checks passed, the rest not applicable with their reasons) on the seventh closure run
(commit 7eefa31; the table's figures come from that sign-off, and the same figures came
again from one clean-checkout `make signoff` at that commit), every own script passed,
and `signoff/pending` is empty. How it was built:

- `make signoff` on a fresh checkout of commit 9dc98e4 with an empty `build/` (a new
  link under `/var/cache`) rebuilt the design from synthesis to sign-off in 188 min,
  the detailed route 2 h 01 min at 12 threads with no marker. That run took the
  metal-free ECO and read SIGNOFF FAIL: slew passed, but two clock pins were over the
  clock slew limit at TT (68.5 ps against 60 ps), and the slew row in `signoff/pending`
  had nothing left under it.
- In the same checkout, brought to commits 63b2d7d and 7eefa31 (the targeted ECO's
  data-net margin, `ECO ?= 1`, the emptied pending list), `make signoff` reran by its
  content stamps only the ECO and the stages after it. The ECO put a buffer beside each
  of the two clock pins and routed its 6 nets in one round (49 s) against the rest of the
  metal held fixed, with no marker. Sign-off of that database: SIGNOFF PASS.
- On the same build folder, from this checkout (where the locked limits are compared),
  `signoff run signoff/rockwood.toml --release` read SIGNOFF PASS with 29 checks passed,
  lock and record among them; `make handoff`, `make check-views` (pass), `make ir-maps`
  and the layout picture ran on the same database.

Then one `make signoff` on a fresh checkout of commit 7eefa31 (the targeted ECO by
default), with `build/` a new empty link under `/var/cache`, rebuilt everything from
synthesis and read **SIGNOFF PASS** with 28 checks passed, lock included, every own
script passing, in 199 min 8 s; its figures and `runs/signoff.csv` equal those above to
the last digit (global route, router markers per pass and ECO route the same). The run record is [runs/closure.rst](runs/closure.rst); every
run is listed in [runs/](runs/README.rst).

| target | limit | measured | run |
|---|---|---|---|
| setup, func, SS / TT / FF | slack >= 0 | +21.2 ps / +267 ps / +362 ps | release 1.1, sign-off |
| hold, func, SS / TT / FF | slack >= 0 | +17.9 ps / +11.7 ps / +0.8 ps | release 1.1, sign-off |
| setup, sleep, SS | slack >= 0 | +115 ps | release 1.1, sign-off |
| hold, sleep, SS / TT / FF | slack >= 0 | +19.7 ps / +11.7 ps / +4.4 ps | release 1.1, sign-off |
| setup, shift, SS | slack >= 0 | +838 ps | release 1.1, sign-off |
| hold, shift, SS / TT / FF | slack >= 0 | +10.8 ps / +11.5 ps / +0.8 ps | release 1.1, sign-off |
| slew, capacitance | Liberty limits (slew 320 ps) | pass: 0 pins over, worst slew 318.7 ps at SS, worst capacitance 16.98 fF against 23.04 fF | release 1.1, sign-off |
| clock slew at TT | 60 ps | pass: 43.96 ps, 0 of 11,846 clock pins over | release 1.1, sign-off |
| port skew, core_clk | 62.5 ps | 53.7 ps (sleep, SS) | release 1.1, sign-off |
| DRC | no judged marker | pass (258 rules); router markers 0 | release 1.1, sign-off |
| LVS | pass | pass (metal traced to cell pins; the kit has no LVS deck) | release 1.1, sign-off |
| die area | at most 37,000 um2 | 36,666 um2 | release 1.1, sign-off |
| static IR drop at the workload | 2.4% | VSS 2.13% (14.9 mV), VDD_SW 1.44%, VDD 0.41% | release 1.1, sign-off |
| power, workload at TT | reported | 58.71 mW | release 1.1, sign-off |
| cells | about 50,000 (ceiling 100,000) | 61,774 synthesized, 77,402 logic cells routed with tree and buffers | release 1.1, sign-off |
| detailed route | | 2 h 01 min at 12 threads, 26,379 markers after the first pass, 0 at the end | seventh closure run, router log |
| region interval, workload | at most 6,000 cycles | 5,337 (`bench_region_cycles`) | sign-off bench |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 control; the three survivors shown equivalent at the ports (`make check-mutant-proofs`) | `make check-bench`, release 1.1's sign-off |
| scan chains | at most 2,000 flops | 8 chains (1,808 flops at most), shift simulation passes | release 1.1, `make check-scan` |
| four-state reset simulation | no control output unknown | pass on the final netlist | release 1.1, `make check-xprop` |
| isolation simulation | no always-on flop or output unknown | pass on the final netlist (89 switched nets, all clamped) | release 1.1, `make check-isolation` |
| memory BIST on the netlist | pass, planted fault reported | pass; the planted stuck bit reads BIST_FAIL 0x004 | release 1.1, `make check-bist-netlist` |
| own IR at 1.25 times the workload | 3% | VDD 0.50%, VDD_SW 1.70% (estimates: macro power from the requirements) | release 1.1, `make check-ir` |
| utilization, SLVT share, hold buffers | 53% at the floorplan, SLVT at most 35% | 53.14%, 20.6% (15,955 of 77,402), 9,837 hold buffers | release 1.1, `make check-figures`, `make check-hold` |
| hand-off views | read back | LEF and netlists load; Liberty models within 0.43 ps of the block at every corner | release 1.1, `make check-views` |

The RTL is frozen. Its only change since the freeze is the reset of the gatherer's
collect counter, whose reason is the four-state miss (see the closure record).

Release 1.0 (commit 7538116, the fourth closure run with the metal-free ECO) was not
signed off; its figures stay in the closure record.

Open:

- The route time: 2 h 01 min at 12 threads on this machine (3 h 38 min on the fourth
  run's slower one), the first two passes over the whole block 71 minutes of it.

The smallest margins at sign-off are setup +21.2 ps at SS and hold +0.8 ps at FF, both
on internal paths.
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
| `make route eco finish gds` | clock tree, routing, the ECO on the routed database (ECO=1 by default: the targeted one, its nets routed against the rest held fixed; ECO=vt the metal-free one), the final database and GDS |
| `make handoff` | Liberty, LEF, netlist, SPEF and SDC views, one session a corner |
| `make own-checks` | the project's scripts on the final netlist: scan shift, four-state, isolation, BIST, figures, IR |
| `make check-views` | reads the hand-off views back and compares the Liberty models' port timing with the block's |
| `make ir-maps` | one small static IR drop map per rail from the last sign-off run, into `runs/` |
| `make signoff` | (ECO=1 by default, the targeted ECO with its route; ECO=vt the metal-free ECO, ECO=0 none) rebuilds to GDS, runs every own script (all of them, even after one fails) and then `signoff run signoff/rockwood.toml -j 10 --record`, which writes `runs/signoff.csv`; it fails if any of them fails |
| `make check-mutant-proofs` | the equivalence proofs of the three mutant survivors (Yosys) and the engine cross-check (Python) |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` from the reference model |

`build/` is created by the flow. Every result rebuilds from the committed files.
