# Rockwood

Rockwood is the redundancy analyzer of one test site in a wafer-level memory test
system. It takes the fail records of one memory region at a time, finds the repair with
the fewest spare rows and columns (or finds that the region is irreparable, or hands it
to host software), and sends the result to the host interface. The analysis runs on a
switched rail (VDD_SW) that the board turns off between touchdowns, while the register
ring, the result buffer and the power sequencer stay on VDD. It is one flat block in
ASAP7 at 800 MHz with 11 SRAM macros.

![Routed layout](runs/routed.png)

Routed design of release 1.0 (the fourth closure run's route with the metal-free ECO, sign-off at commit 7538116), west to east (die 421.74 um by 86.94 um): always-on west block (red),
recombiner, bank 0 (dark green), the six engines (orange) with the gatherer and solve
control (blue), bank 1 (light green); macros in grey, hold and clock buffers in black.
Static IR drop maps of the same run: [VDD](runs/ir_VDD.png), [VDD_SW](runs/ir_VDD_SW.png), [VSS](runs/ir_VSS.png).

The specification is in [doc/specification.rst](doc/specification.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

This is release 1.0, and it is not signed off. It was built from the fourth closure
run's routed database (routed at 12 threads in 3 h 38 min with no marker) with the
metal-free ECO, which swaps each slew miss's driver to its SLVT twin with no new route.
`make signoff ECO=vt` (now the default) on the build folder kept by its content stamps
ran every own script, all passing, and then `signoff run signoff/rockwood.toml -j 10
--record` at commit 7538116: SIGNOFF OPEN, with 26 checks passed and two open, both
listed in `signoff/pending`: electrical (24 scan-enable pins over the slew limit) and
clocks (one clock pin's slew at TT). The release run of `signoff --release` waits for
SIGNOFF PASS. The targeted ECO (`ECO=1`) mends both misses: with only its 21 nets
routed and every other net held as fixed metal, sign-off read no slew miss (worst 309.7
ps) and a clock slew of 36.3 ps (commit c4ba664), but its route left 8 corner-spacing
markers against the held metal, and routing those nets again in rounds did not converge
in six rounds (commit 5f5be6a), so it is not the release. The commits after 7538116
change only the `ECO=1` path, records and documents; the default build (`ECO=vt`) is
the same. The run record is [runs/closure.rst](runs/closure.rst); every run is listed in
[runs/](runs/README.rst).

| target | limit | measured | run |
|---|---|---|---|
| setup, func, SS / TT / FF | slack >= 0 | +43.8 ps / +274 ps / +370 ps | release 1.0, sign-off |
| hold, func, SS / TT / FF | slack >= 0 | +17.5 ps / +10.4 ps / +0.8 ps | release 1.0, sign-off |
| setup, sleep, SS | slack >= 0 | +108 ps | release 1.0, sign-off |
| hold, sleep, SS / TT / FF | slack >= 0 | +18.5 ps / +10.4 ps / +3.1 ps | release 1.0, sign-off |
| setup, shift, SS | slack >= 0 | +809 ps | release 1.0, sign-off |
| hold, shift, SS / TT / FF | slack >= 0 | +17.5 ps / +10.4 ps / +0.8 ps | release 1.0, sign-off |
| slew, capacitance | Liberty limits | **open**: 24 pins over the 320 ps slew limit at SS and TT (27 at FF), worst 357.8 ps, all scan-enable pins behind two BUFx16f buffers; none over capacitance | release 1.0, sign-off |
| clock slew at TT | 60 ps | **open**: 71.9 ps on 1 of 11,846 clock pins | release 1.0, sign-off |
| DRC | no judged marker | pass; router markers 0 | release 1.0, sign-off |
| LVS | pass | pass (metal traced to cell pins; the kit has no LVS deck) | release 1.0, sign-off |
| die area | at most 37,000 um2 | 36,666 um2 | release 1.0, sign-off |
| static IR drop at the workload | 2.4% | VSS 2.13% (14.9 mV), VDD_SW 1.44%, VDD 0.42% | release 1.0, sign-off |
| power, workload at TT | reported | 58.55 mW | release 1.0, sign-off |
| cells | about 50,000 (ceiling 100,000) | 61,774 synthesized, 76,712 logic cells routed with tree and buffers | fourth closure run |
| detailed route | | 3 h 38 min at 12 threads, 27,226 markers after the first pass, 0 at the end | fourth closure run, router log |
| region interval, workload | at most 6,000 cycles | 5,337 (`bench_region_cycles`) | sign-off bench |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 control; the three survivors shown equivalent at the ports (`make check-mutant-proofs`) | `make check-bench`, release 1.0's sign-off |
| scan chains | at most 2,000 flops | 8 chains, shift simulation passes | release 1.0, `make check-scan` |
| four-state reset simulation | no control output unknown | pass on the final netlist | release 1.0, `make check-xprop` |
| isolation simulation | no always-on flop or output unknown | pass on the final netlist (89 switched nets, all clamped) | release 1.0, `make check-isolation` |
| memory BIST on the netlist | pass, planted fault reported | pass; the planted stuck bit reads BIST_FAIL 0x004 | release 1.0, `make check-bist-netlist` |
| own IR at 1.25 times the workload | 3% | VDD 0.51%, VDD_SW 1.70% (estimates: macro power from the requirements) | release 1.0, `make check-ir` |
| utilization, SLVT share, hold buffers | 53% at the floorplan, SLVT at most 35% | 53.14%, 20.7% (15,871 of 76,712), 9,964 hold buffers | release 1.0, `make check-figures`, `make check-hold` |
| hand-off views | read back | LEF and netlists load; Liberty models within 0.44 ps of the block | release 1.0, `make check-views` |

The RTL is frozen. Its only change since the freeze is the reset of the gatherer's
collect counter, whose reason is the four-state miss (see the closure record).

Open, as listed in `signoff/pending`:

- Electrical: 24 pins over the 320 ps slew limit at SS and TT and 27 at FF, worst
  357.8 ps, all scan-enable pins behind two BUFx16f buffers whose wires set the slew
  (54 loads over 63 um, 39 loads over 135 um). Four attempts missed it: the block-wide
  ECO and the whole-block route of the targeted ECO stopped in their detailed route, the
  metal-free ECO cannot mend a slew that the wire sets, and the targeted ECO routed
  against held metal passed electrical (worst 309.7 ps) but left 8 corner-spacing
  markers.
- Clocks: one clock pin at 71.9 ps against 60 ps at TT, at the far end of a 44 um leaf
  wire; the targeted ECO gives it a buffer of its own beside it (36.3 ps at sign-off,
  with the corner markers above).
- The ECO's route: routed alone against held metal it takes 6 to 9 minutes at 12 threads
  (the whole-block route took two 50-minute passes and held about 3,000 markers), but
  the router does not check corner-to-corner spacing against the held metal. Sign-off
  found 8 such markers (routing Corner_Spacing; one also in drc's M2.S.6, whose deck ran
  on 78 of 387 windows), and six rounds of routing the
  nets in them again left markers at the pin edge of u_row_map0's macro (see the closure
  record, sixth closure run).
- The release run (`signoff run signoff/rockwood.toml --release`) and a `make signoff`
  from an empty build folder at this commit were not run: the first waits for SIGNOFF
  PASS, and the second takes about eight hours here (the route alone 3 h 38 min).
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
| `make route eco finish gds` | clock tree, routing, the ECO on the routed database (ECO=vt by default: the metal-free one; ECO=1 the targeted one, whose route does not yet converge), the final database and GDS |
| `make handoff` | Liberty, LEF, netlist, SPEF and SDC views, one session a corner |
| `make own-checks` | the project's scripts on the final netlist: scan shift, four-state, isolation, BIST, figures, IR |
| `make check-views` | reads the hand-off views back and compares the Liberty models' port timing with the block's |
| `make ir-maps` | one small static IR drop map per rail from the last sign-off run, into `runs/` |
| `make signoff` | (ECO=vt by default, the metal-free ECO; ECO=1 takes the targeted ECO with its route, ECO=0 none) rebuilds to GDS, runs every own script (all of them, even after one fails) and then `signoff run signoff/rockwood.toml -j 10 --record`, which writes `runs/signoff.csv`; it fails if any of them fails |
| `make check-mutant-proofs` | the equivalence proofs of the three mutant survivors (Yosys) and the engine cross-check (Python) |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases` from the reference model |

`build/` is created by the flow. Every result rebuilds from the committed files.
