Release 1.2
===========

The release 1.2 run is one ``make signoff`` from a clean checkout of commit eba510f with
``build/`` a new empty link under ``/var/cache``, continued by its content stamps after
three flow changes, each pulled into the same checkout before the stage that reads it:

- 686d7c6, before the clock tree: the tree stage's domain-gate balance puts a buffer
  ahead of the always-on branch once the gate is on the clock root (the stage had been
  started on eba510f and was stopped; synthesis to placement kept their stamps).
- 766b1f2, at the targeted ECO: the ECO's route no longer stops on markers that its last
  pass leaves; the check after the round takes their nets into the next round. Round 1
  had ended after 47 passes with two shorts on M2 between new buffer nets (eco_net_2,
  eco_net_5) and held wires at their pins, and the stage stopped.
- 63f7506, at sign-off: ``signoff/pending`` emptied. The first sign-off of the finished
  database read SIGNOFF FAIL with only the pending rows failing ("nothing fails under the
  pending row"): hold and port skew passed. ``make signoff`` was run again on the same
  build; every stage kept its stamp, the own scripts and sign-off ran again.

The changes since the first release 1.2 base (``release_1_2_base.rst`` gives the causes):
the SDC is read after the parasitics in the tree, global-route, Vt and ECO stages; a
register more than the cluster diameter from its tree buffer moves to the nearest leaf of
its own tree; a scan chain ends on a flop reset through a reset synchronizer; the domain
gate balance above.

Stages
------

- Placement: the chains end on reset flops (chain 5 on engine 3's ``u_cols/filled[8]``).
- Clock tree: 64 registers moved to a nearer leaf of their tree (u_link's pin_data[0],
  [6] and [12] from 88 to 92 um to 10 to 15 um). Domain offset, analysis minus always-on
  at SS: 83.8 ps at the start, 60.1 and 32.6 ps with the gate moved up twice, -1.7 ps
  (-2.6 ps at FF) with a buffer ahead of the always-on branch. Hold buffers 10,327.
- Global route: no overflow; 907 hold buffers more. A probe of the 132 port registers'
  clock arrival against the mean (one corner a session, global-route parasitics): at
  most 51.1 ps at SS and 36.3 ps at FF, against 157 ps on the first base.
- Detailed route at 12 threads: markers 26,575 / 4,466 / 3,470 / 143 / 23 / 4 / 4 / 0,
  first pass 31 min 06 s (a sign-off run of 3 jobs beside it), 2 h 19 min 30 s in all,
  peak 36.5 GB. Decap: VDD 10,055 cells (2,822.4 um2), VDD_SW 42,765 (7,805.6 um2).
- Targeted ECO: 6 register clock pins over 62 ps at the slowest corner (u_gather's
  fl_wdata on one leaf) each got a buffer; 12 nets routed with 19 held neighbours in 4
  rounds, 16 min 10 s of routing, no marker left in the router's check.

Own scripts (``make own-checks``): scan shift through all 8 chains, four-state reset
simulation, isolation simulation, BIST on the netlist (planted stuck bit reads BIST_FAIL
0x004), figures (all met), hold classes and IR at 1.25 times pass.

Sign-off (``signoff run signoff/rockwood.toml -j 10 --record``, from ``make signoff``):
SIGNOFF PASS, 28 checks passed (lock included), frozen, antenna, rebuilt, levels, faults
and record not applicable. ``runs/signoff.csv`` is recorded from it. Items:

.. code-block:: text

   setup/func/SS pass 0.000306 ns, u_analysis/u_uf1/op_union$_DFF_P_/QN to u_analysis/u_solve/_3801_/ENA
   hold/func/FF pass 0.001569 ns, u_analysis/u_uf1/path_a[2][7]$_DFF_P_/QN to u_analysis/u_uf1/u_col_nodes/u_macro/waddr_in[6]
   slew/func/SS pass 0 pins over; worst u_analysis/u_gather/_09594_/B1 0.3098 ns (at most 0.32)
   port_skew/sleep/SS/core_clk pass 0.047538 ns (at most 0.0625), u_results/result_data[42]$_SDFFE_PP0P_/CLK
   port_skew/func/SS/core_clk pass 0.040572 ns (at most 0.0625), u_analysis/u_link/pin_data[10]$_DFF_P_/CLK
   ir drop/VSS pass 2.1134 % (at most 2.4)

Figures against release 1.1 and the first base:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - First 1.2 base
     - Release 1.2
   * - setup, func, SS
     - +21.2 ps
     - +31.4 ps
     - +0.3 ps
   * - hold, func, FF
     - +0.8 ps
     - -27.4 ps
     - +1.6 ps
   * - worst data slew, SS
     - 318.7 ps
     - 313.7 ps
     - 309.8 ps
   * - clock slew, TT
     - 43.96 ps
     - 45.88 ps
     - 45.90 ps
   * - port skew, core_clk (worst mode, SS)
     - 53.7 ps
     - 157.1 ps
     - 47.5 ps
   * - IR, VSS / VDD_SW / VDD
     - 2.13% / 1.44% / 0.41%
     - 2.11% / 1.44% / 0.34%
     - 2.11% / 1.44% / 0.34%
   * - power, workload at TT
     - 58.71 mW
     - 58.48 mW
     - 58.40 mW
   * - logic cells, SLVT share
     - 77,402, 20.6%
     - 79,939, 20.1%
     - 79,692, 20.1%
   * - hold buffers (a) macro inputs, (b) SI, (c) reset, (d) other inputs, (e) D and logic
     - 9,837: 670, 2,121, 11, 110, 6,925
     - 11,433: 930, 2,126, 10, 88, 8,279
     - 11,234: 937, 2,044, 11, 105, 8,137

The setup margin of +0.3 ps is a clock gate's enable in u_solve, fed from u_uf1; the flow's
own timing before its ECO read +2.9 ps at a clock gate enable too (u_ingest1). It passes,
and it is the thinnest margin of the three releases.

Release steps on the same build: ``signoff run signoff/rockwood.toml --release -j 6``
read SIGNOFF PASS, 29 passed (lock and record among them), frozen, antenna, rebuilt,
levels and faults not applicable. ``make handoff`` wrote every view
(one session a corner and mode). ``make check-views`` passed: LEF with both netlists read
back, and at each corner the models' port timing within 5 ps of the block's; the largest
difference 0.39 ps (clock-to-output, late model), the earliest arrivals at fail_ready,
result_valid and result_data[0] within 0.01 ps (fail_ready at SS: 1,118.00 ps in both).
