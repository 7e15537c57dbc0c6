# Rockwood

Rockwood is the redundancy analyzer of one test site in a wafer-level memory test
system. It takes the fail records of one memory region at a time, finds the repair with
the fewest spare rows and columns (or finds that the region is irreparable, or hands it
to host software), and sends the result to the host interface. The analysis runs on a
switched rail (VDD_SW) that the board turns off between touchdowns, while the register
ring, the result buffer and the power sequencer stay on VDD. It is one flat block in
ASAP7 at 800 MHz with 11 SRAM macros.

![Routed layout](runs/routed_1_2.png)

Routed design of release 1.2 (the run of [runs/release_1_2.rst](runs/release_1_2.rst)), west to east (die 421.74 um by 86.94 um): always-on west block (red),
recombiner, bank 0 (dark green), the six engines (orange) with the gatherer and solve
control (blue), bank 1 (light green); macros in grey, hold and clock buffers in black,
the 29 spare groups framed in cyan. Release 1.1's picture: [runs/routed.png](runs/routed.png).
Static IR drop maps of the same run: [VDD](runs/ir_VDD.png), [VDD_SW](runs/ir_VDD_SW.png), [VSS](runs/ir_VSS.png).

The specification is in [doc/specification.rst](doc/specification.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.4, metal revision 3 of the release 1.2 base, is **signed off** in its release
run: one `make signoff` from a clean checkout of commit de053f8 (`build/` a new empty link
under `/var/cache`) read **SIGNOFF PASS** for the base (28 passed) and for the revision
(29 passed), with every own script passing on both netlists and `runs/signoff.csv`
unchanged by its rows. On that build, from that checkout, `signoff run
signoff/rockwood_rev3.toml --release` read **SIGNOFF PASS** (30 passed, lock and record
among them), `make eco-handoff` wrote its views and `make eco-check-views` passed. The
run was stopped once, at extraction after the saved detailed route, and went on by its
content stamps at the same commit on the same build
([runs/release_1_4.rst](runs/release_1_4.rst), Release run).

Release 1.4 reads ID 0x524B0003. It holds power_request low from the fall of core_rst_n
outside scan mode, with POWER bit 4 reading the sequencer's request without that gate,
keeps the held read data when a core reset cuts a ring read, and takes the clamp and reset
gate of fail_ready from the band's spare group beside the pin, 12.9 and 11.8 um from it
(design review, F1 to F5); it keeps release 1.3's STATUS bit 8. The change is
`eco/rev3.patch` (RTL and benches, the whole change against release 1.2), `eco/rev3.txt`
(connections) and `constraints/sleep_rev3.sdc` (the band clamp held in sleep), applied by
make to copies of the release 1.2 design and routed database: 19 spares and 18 new nets,
51 nets changed and 11 neighbours routed again, on the masks M1 to M5 and V1 to V4. Its
benches pass on the patched RTL and fail on release 1.3's. The record is
[runs/release_1_4.rst](runs/release_1_4.rst), the change's wiring (`make eco-picture`)
[runs/rev3_change.png](runs/rev3_change.png).

Release 1.3, metal revision 2, is signed off in its release run: one `make signoff` from a
clean checkout of commit 97e5418 (`build/` a new empty link) read **SIGNOFF PASS** for the
base (28 passed) and the revision (29 passed), every own script passing on both netlists,
with `runs/signoff.csv` unchanged by its rows. On that build, from that checkout,
`signoff run signoff/rockwood_rev2.toml --release` read **SIGNOFF PASS** (30 passed, lock
and record among them); its hand-off views and view check had not finished at landing. Its patch, change file and
configuration (`eco/rev2.patch`, `eco/rev2.txt`, `signoff/rockwood_rev2.toml`) stay in the
tree and run at commit 97e5418, or with `ECO_REV=rev2`; `make signoff` and CI no longer
build them. Release 1.3 has the three faults that release 1.4 mends
([runs/release_1_3.rst](runs/release_1_3.rst)).

Release 1.2 is signed off: one `make signoff` from a clean checkout (commit eba510f,
`build/` a new empty link under `/var/cache`, continued by its content stamps to commit
63f7506 after three flow changes, listed in [runs/release_1_2.rst](runs/release_1_2.rst))
read **SIGNOFF PASS** with every own script passing; the table's decap and route rows come
from that run. Release 1.2 adds to release 1.1 spare cells (29 groups, 986 cells, 102.3 um2) locked
ahead of placement, decap in the fill of both domains, early timing models for hold at the
parent, and a metal-only ECO stage (`make eco-metal`) with its base check, tried once on
this release ([runs/eco_trial_1_2.rst](runs/eco_trial_1_2.rst)). Its first base (commit
8975c51, [runs/release_1_2_base.rst](runs/release_1_2_base.rst)) failed hold at the ports,
port skew and the four-state simulation; the causes and fixes are in that record and in
the design review (L9 to L12). The layout picture with the spare groups framed:
[runs/routed_1_2.png](runs/routed_1_2.png).

On the same build, from that checkout (where the locked limits are compared), `signoff run
signoff/rockwood.toml --release` read **SIGNOFF PASS** with 29 checks passed, lock and
record among them. `make handoff` wrote the views one session a corner, and `make check-views` passed:
the late and early Liberty models within 0.39 ps of the block at every corner, the
earliest arrivals at fail_ready, result_valid and result_data[0] within 0.01 ps. The
metal-only ECO trial on this release (three gates and one register bit taken over by
spares, 18 nets routed with 13 held neighbours in 6 min 35 s) passed its base check,
which fails on its bad input, and `signoff run signoff/rockwood_eco.toml --record` read
**SIGNOFF PASS** on the changed copy (29 passed, frozen and goals among them: no cell
added, removed, moved or resized).

Release 1.1 (commit 7eefa31) stays signed off and buildable from its commit: `signoff run
signoff/rockwood.toml` read SIGNOFF PASS (27 checks passed) on the seventh closure run,
and again from one clean-checkout `make signoff` at that commit (28 passed, lock included,
199 min 8 s, the same figures to the last digit). Its record is
[runs/closure.rst](runs/closure.rst); every run is listed in [runs/](runs/README.rst).

The table gives release 1.4's figures from its release run at commit de053f8: the
revision's sign-off, its own scripts and hand-off views, and the base's decap and route.

| target | limit | measured | run |
|---|---|---|---|
| setup, func, SS / TT / FF | slack >= 0 | +0.3 ps / +268 ps / +360 ps | release 1.4, sign-off |
| hold, func, SS / TT / FF | slack >= 0 | +20.7 ps / +11.4 ps / +1.6 ps | release 1.4, sign-off |
| setup, sleep, SS | slack >= 0 | +122 ps | release 1.4, sign-off |
| hold, sleep, SS / TT / FF | slack >= 0 | +25.1 ps / +11.4 ps / +5.1 ps | release 1.4, sign-off |
| setup, shift, SS | slack >= 0 | +842 ps | release 1.4, sign-off |
| hold, shift, SS / TT / FF | slack >= 0 | +20.7 ps / +14.1 ps / +1.6 ps | release 1.4, sign-off |
| slew, capacitance | Liberty limits (slew 320 ps) | pass: 0 pins over, worst slew 309.8 ps at SS, worst capacitance 17.97 fF against 23.04 fF | release 1.4, sign-off |
| clock slew at TT | 60 ps | pass: 45.90 ps, 0 of 11,847 clock pins over | release 1.4, sign-off |
| port skew, core_clk | 62.5 ps | 47.4 ps (sleep, SS); func 40.6 ps at SS | release 1.4, sign-off |
| DRC | no judged marker | pass (258 rules); router markers 0 | release 1.4, sign-off |
| LVS | pass | pass (metal traced to cell pins; the kit has no LVS deck) | release 1.4, sign-off |
| die area | at most 37,000 um2 | 36,666 um2 | release 1.4, sign-off |
| static IR drop at the workload | 2.4% | VSS 2.11% (14.8 mV), VDD_SW 1.44%, VDD 0.34% | release 1.4, sign-off |
| power, workload at TT | reported | 58.40 mW (release 1.1: 58.71 mW) | release 1.4, sign-off |
| cells | about 50,000 (ceiling 100,000) | 61,884 synthesized, 79,692 logic cells routed with tree, buffers and spares | release 1.4, sign-off and `make check-figures` |
| spare cells | every logic cell within about 30 um of a group of its domain | 29 groups, 986 cells (680 on VDD_SW, 306 on VDD), 102.3 um2, 19 of them used by release 1.4; VDD 100% within 29.6 um, VDD_SW 99.98% within 30 um (farthest 30.7 um) | release 1.4, `make check-figures` |
| decap | reported | VDD 10,055 cells (2,822.4 um2), VDD_SW 42,765 (7,805.6 um2), as in release 1.2 | release 1.4, detailed route |
| detailed route | | 4 h 46 min 32 s at 12 threads (peak 36.6 GB; release 1.2: 2 h 19 min 30 s on a machine that routes about twice as fast), 26,575 markers after the first pass, 0 at the end; the revision's ECO route 20 min 16 s | release 1.4, router and ECO logs |
| region interval, workload | at most 6,000 cycles | 5,337 (`bench_region_cycles`) | sign-off bench |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 control; the three survivors shown equivalent at the ports (`make check-mutant-proofs`) | `make check-bench`, release 1.2's sign-off; release 1.4's sign-off leaves the same three |
| scan chains | at most 2,000 flops | 8 chains (1,808 flops at most), shift simulation passes | release 1.4, `make check-scan` |
| four-state reset simulation | no control output unknown | pass on the final netlist | release 1.4, `make check-xprop` |
| isolation simulation | no always-on flop or output unknown | pass on the final netlist (89 switched nets, all clamped) | release 1.4, `make check-isolation` |
| clamps of north-edge outputs | in the band next to the pin | fail_ready's clamp 12.9 um and port gate 11.8 um from the pin (at most 20 um) | release 1.4, `make check-band` |
| memory BIST on the netlist | pass, planted fault reported | pass; the planted stuck bit reads BIST_FAIL 0x004 | release 1.4, `make check-bist-netlist` |
| own IR at 1.25 times the workload | 3% | VDD 0.40%, VDD_SW 1.70% (estimates: macro power from the requirements) | release 1.4, `make check-ir` |
| utilization, SLVT share, hold buffers | 53% at the floorplan, SLVT at most 35% | 53.14%, 20.1% (16,000 of 79,692), 11,234 hold buffers | release 1.4, `make check-figures`, `make check-hold` |
| hand-off views | read back | LEF and netlists load; late and early Liberty models within 0.39 ps of the block at every corner; the sleep SDC holds the band clamp |  release 1.4, `make eco-check-views` |

The RTL is frozen. Its only change since the freeze is the reset of the gatherer's
collect counter, whose reason is the four-state miss (see the closure record).

Release 1.0 (commit 7538116, the fourth closure run with the metal-free ECO) was not
signed off; its figures stay in the closure record.

Open:

- fail_ready's output margin at SS fell from +151 ps (release 1.2) to +17.6 ps in
  release 1.4. Its latest path is now clamp_release, from the west block through three
  BUFx2 spares of the band to the band clamp; the data path from the analysis domain has
  +224 ps. clamp_release changes only on the sequencer's power steps.
- The base flow of release 1.2 is frozen, so its floorplan step still selects the band's
  cells by port net; `make check-band` fails on the base (clamp 224.3 um, port gate 53.2 um
  from the pin). A new base needs the floorplan to select clamps and port gates.
- The route time: 2 h 19 min 30 s at 12 threads for release 1.2 (2 h 01 min for release
  1.1), the first two passes over the whole block about an hour of it. On the machine of
  release 1.4's release run, which routes at about half that speed, it took 4 h 46 min 32 s,
  and one clean `make signoff` ran for about 8 h 52 min, longer than one working session
  of eight hours; that run was stopped once after the detailed route and went on by its
  content stamps.
- The smallest margins of release 1.2 and 1.4 at sign-off: setup +0.3 ps at SS (u_uf1's
  op_union register to the enable of a u_solve clock gate), hold +1.6 ps at FF (a u_uf1
  register to a register file's write address) and the worst data slew 309.8 ps against
  320 ps. They pass, but the setup margin is thinner than release 1.1's +21.2 ps.
- Cells are 61,884 (release 1.4; release 1.2: 61,774) against the planned 50,000, at the smallest engine count allowed (see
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
| `.ci/run` | what continuous integration runs: model, cases, unit benches, the bench through `signoff`, the revision's patched design, bench and unit benches (`make eco-check-design`, `make eco-check-units`), the flow through placement, `signoff --early` and the placed-design check |
| `make check-bench` | `signoff run signoff/rockwood.toml --only lock,design,bench,coverage,mutants` |
| `make place` | synthesis, scan swap, floorplan, power grid and placement into `build/rockwood` |
| `make route eco finish gds` | clock tree, routing, the ECO on the routed database (ECO=1 by default: the targeted one, its nets routed against the rest held fixed; ECO=vt the metal-free one), the final database and GDS |
| `make handoff` | Liberty, LEF, netlist, SPEF and SDC views, one session a corner |
| `make own-checks` | the project's scripts on the final netlist: scan shift, four-state, isolation, BIST, figures, IR |
| `make check-views` | reads the hand-off views back and compares the Liberty models' port timing with the block's |
| `make ir-maps` | one small static IR drop map per rail from the last sign-off run, into `runs/` |
| `make signoff` | (ECO=1 by default, the targeted ECO with its route; ECO=vt the metal-free ECO, ECO=0 none) rebuilds the base to GDS, runs every own script (all of them, even after one fails) and then `signoff run signoff/rockwood.toml -j 10 --record`; beside them it builds the revision, and then runs `make eco-signoff`. Both sign-off runs write their rows of `runs/signoff.csv`; it fails if any step fails |
| `make spare-list` | one line a spare cell of the final database (name, master, supply, place, group, free or used) |
| `make eco-trial` | writes a trial change file (`eco/trial.txt`) from the release database's timing and spare list |
| `make eco-design`, `make eco-synth` | the revision's patched design: `eco/rev3.patch` applied to a copy of the RTL and benches in `build/rockwood_rev3/src`, and its synthesis by the base's script (the equivalence reference); `ECO_REV=rev2` selects release 1.3's files throughout |
| `make eco-metal` | the metal-only ECO: applies the change file (`CHANGE`, default `eco/rev3.txt`) to a copy of the routed release database in `build/rockwood_rev3`, routes only the changed nets against the rest held fixed on M2 to M4 (`ECO_LAYERS`), writes the revision's chain report, finishes, streams the GDS and runs the base check (`make CHECK_BREAK=1 base-check` moves one cell in the check's copy, on which it must fail); the release 1.2 trial: `make eco-metal CHANGE=eco/trial.txt ECO_BUILD=build/rockwood_eco ECO_LAYERS=` and `signoff/rockwood_eco.toml` |
| `make eco-masks` | lists the GDS layers on which the change differs from the base (`CHECK_BREAK=1` compares the base with itself and must fail) |
| `make eco-check-units`, `make eco-own-checks` | the patched unit benches; the own scripts on the ECO's netlist with its chain report, and `make check-band` (clamp and reset gate of each north-edge output in the band within 20 um of the pin) |
| `make eco-signoff` | all of the ECO and then `signoff run signoff/rockwood_rev3.toml -j 10 --record`, the revision signed off with the base frozen |
| `make eco-picture` | a picture of the change's wiring in a window (`ECO_PICTURE_WINDOW`), new wiring in red and wiring taken out in blue |
| `make eco-handoff`, `make eco-check-views` | the revision's hand-off views in `build/rockwood_rev3/views`, read back and compared with its database |
| `make check-mutant-proofs` | the equivalence proofs of the three mutant survivors (Yosys) and the engine cross-check (Python) |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` from the reference model |

`build/` is created by the flow. Every result rebuilds from the committed files.
