Release 1.2 base: spare cells and decap
=======================================

The base of release 1.2 adds 29 spare groups (986 cells, 102.3 um2), locked ahead of
global placement, and decap in the fill ahead of the router. ``make signoff`` ran from a
clean checkout with ``build/`` a new empty link under ``/var/cache``. The first run
stopped twice and was continued by content stamps: at the clock tree on commit 4c02949
(fixed in 92f886c, with a new empty build folder) and at the targeted ECO's route on
92f886c (ODB-0370, a spare's pin held for the route; fixed in 8975c51, continued from the
ECO). The own scripts were then fixed for spare flip-flops (fde8325, and the threshold
in the following commit) and run again.

Router, first pass and total, at 12 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Markers after each pass
     - First pass
     - Detailed route
   * - seventh closure run (release 1.1, plain fill)
     - 26,379 / 4,219 / 3,338 / 122 / 15 / 0
     - 28 min
     - 2 h 01 min
   * - release 1.2 base (decap ahead of the router)
     - 26,532 / 4,498 / 3,247 / 144 / 21 / 1 / 1 / 0
     - 25 min 32 s
     - 2 h 11 min 50 s, peak 36.0 GB

The routed base, spare groups framed in cyan: ``routed_1_2_base.png``.

Decap placed: 10,026 cells (2,819.9 um2) on VDD and 42,640 (7,784.4 um2) on VDD_SW.

Sign-off (``signoff run signoff/rockwood.toml -j 10 --record``) read SIGNOFF FAIL, 26
checks passed, with slack and clocks failing:

.. code-block:: text

   fail hold/func/SS: -0.023988 ns (at least 0), fail_data[13] to u_analysis/u_link/pin_data[13]$_DFF_P_/D
   fail hold/func/FF: -0.027435 ns (at least 0), fail_data[20] to u_analysis/u_link/pin_data[20]$_DFF_P_/D
   fail hold/sleep/FF: -0.00264 ns (at least 0), result_ready to u_registers/sent_count[0]$_SDFFE_PP0P_/D
   fail hold/shift/FF: -0.028378 ns (at least 0), scan_in[1] to u_analysis/u_row_map0/write_entry[1]$_DFF_P_/SI
   fail port_skew/func/SS/core_clk: 0.15706 ns (at most 0.0625), u_analysis/u_link/pin_data[0]$_DFF_P_/CLK at 0.8558, mean 0.6987; 5 of 132 port registers over

Figures against release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 base
   * - setup, func, SS
     - +21.2 ps
     - +31.4 ps
   * - hold, func, FF
     - +0.8 ps
     - -27.4 ps
   * - worst data slew, SS
     - 318.7 ps
     - 313.7 ps
   * - clock slew, TT
     - 43.96 ps
     - 45.88 ps
   * - port skew, core_clk, func SS
     - 53.7 ps
     - 157.1 ps
   * - IR, VSS / VDD_SW / VDD
     - 2.13% / 1.44% / 0.41%
     - 2.11% / 1.44% / 0.34%
   * - power, workload at TT
     - 58.71 mW
     - 58.48 mW
   * - logic cells, SLVT share
     - 77,402, 20.6%
     - 79,939, 20.1%
   * - hold buffers (a) macro inputs, (b) SI, (c) reset, (d) other inputs, (e) D and logic
     - 9,837: 670, 2,121, 11, 110, 6,925
     - 11,433: 930, 2,126, 10, 88, 8,279

The clock tree is where the two runs part. The domain gate balance started at 84.2 ps
(analysis branch late) against 34.2 ps, and still read 32.9 ps with the gate on the
root, so hold repair after the tree added 10,372 buffers against 9,380. The port-skew miss
is a leaf of u_link's pin_data flops, two wire buffers from repair_clock_nets that cross
the u_row_map0 macro and end 40 um from the flops.

Own scripts: scan, BIST on the netlist, figures and hold classes pass. check-xprop and
check-isolation fail, because scan_out[5] is unknown for 1,578 cycles after reset: chain 5
now ends on u_row_map1's hit_way[1] ($_SDFF_PP1_), whose synchronous set is a functional
clear, and the stitching rule takes any $_SDFF_ flop as a chain's last.

The metal-only ECO trial (``make eco-trial`` then ``make eco-metal`` on this base, in
``build/rockwood_eco``) applied the 30 lines of ``eco/trial.txt`` (3 gates and one
register bit, 18 nets changed). Its route against held metal took 18 nets in 2 min 32 s
in round 1 (the router's check then found corner-spacing markers against held metal, on
net1325 among others) and 7 nets in 1 min 44 s in round 2. The session ended during that
round's check, so the trial has no finished database, base check or sign-off.

Not run: the release, hand-off and check-views on this base, and the end of the ECO trial
with its sign-off. Release 1.1 stays the signed-off release.

Causes, read afterwards on this base's databases
------------------------------------------------

- Hold at the ports. The flow's port budgets count from the register that
  ``at_mean_arrival`` picks as nearest the mean clock arrival, and it picks by the timing
  that it sees when the SDC is read. The ECO stage read the SDC before the SPEF, and its
  hold report read +2.71 ps worst at FF with no u_link register among the worst. The same
  database (``5_3_vt.odb``) with the same SPEF, the SDC read after it, one FF corner:
  -27.6 ps at fail_data[20] to pin_data[20], as sign-off's -27.4 ps. With sign-off's SPEF
  on the final database, three corners in one session and the SDC read last: -27.2 ps. So
  the gap was the order, not the corners or the extraction. The tree, global-route, Vt
  and ECO stages (and the trial generator) now read the SDC after the parasitics.
- Port skew. A probe of the clock arrival at the 132 port registers against the mean of
  all core_clk registers, one corner a session, on this base's final database and
  sign-off's SS SPEF: 157.1 ps at pin_data[0], as sign-off read. On the database after
  the tree, 118 registers were more than the cluster diameter (30 um) from the tree buffer
  that drives their chain; pin_data[0], [6] and [12] hung 88 to 92 um from
  clkbuf_leaf_11 behind three buffers of the tree builder's net repair. The tree stage
  now moves each such register to the nearest leaf of its own tree within 30 um (64
  moved on this base's placement, 39 in gated trees with no leaf that near stay).
- Domain offset. With the domain gate on the clock root, the analysis branch was still
  32.6 ps late at SS; the always-on port registers sat about 49 ps before the mean. The
  tree stage now puts a buffer ahead of the always-on branch in that case: -1.7 ps at SS
  and -2.6 ps at FF on the same placement.
- Scan chain 5. The stitching rule now ends a chain on a flop whose reset gate input comes
  from a reset synchronizer's last stage within four gates: 1,706 of the 2,158 flops that
  synthesis names with a synchronous reset or set qualify on this base, and u_row_map1's
  hit_way[1] does not.
