First full pass to GDS
======================

The flow of commit 5018265 was run from synthesis to GDS in ``build/rockwood``: placement
(13 minutes), clock tree and repair (15 minutes), global route with two repair rounds
(9 minutes), detailed route at eight threads (2 h 54 min), finish and GDS (4 minutes).
``signoff run signoff/rockwood.toml -j 8 --record`` then ran every check in all three
modes and the SS, TT and FF corners (17 minutes), and ``make own-checks`` ran the
project's scripts on the final netlist and database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - TNS
     - Hold WNS (SS, FF)
     - Hold buffers
     - Other
   * - placement, ideal clocks
     - +25.5 ps
     - 0
     - +38.5 ps
     -
     - 61,551 cells synthesized, core 417.4 x 83.2 um
   * - clock tree and repair
     - +2.9 ps
     - 0
     - +15.0 ps, +10.0 ps
     - 8,718
     -
   * - global route
     - +10.1 ps
     - 0
     - +16.6 ps, +10.0 ps
     - 599 more
     - no overflow (M2 41%, M3 35%, M4 32%, M5 15%, M6 29%, M7 5%)
   * - detailed route
     -
     -
     -
     -
     - 0 router markers after six passes
   * - sign-off, func
     - -34.5 ps
     - -58.4 ps
     - +13.6 ps, -0.3 ps
     -
     - 4 setup and 2 hold endpoints miss

The router's passes ended with 28,073, 5,621, 4,702, 175, 12 and 0 markers, and the
memory peaked at 33.6 GB. Decap and fill were placed ahead of the router. The first
three passes took 35, 54 and 46 minutes, the rest under 30 together.

Sign-off
--------

The verdict was SIGNOFF FAIL with 24 checks passing and four failing:

.. code-block:: text

   FAIL  electrical   1 of 19 items passed
           fail slew/func/SS: 431 pins over; worst u_analysis/u_col_map1/u_ram/_499_/A2 0.6781 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst u_analysis/u_col_map1/_1549_/Y 24.24 fF (at most 23.04)
   FAIL  slack        46 of 51 items passed
           fail setup/func/SS: -0.03453 ns (at least 0), u_analysis/u_row_map1/hit$_DFF_P_/QN to u_analysis/u_ingest1/_1235_/ENA; 4 of 26209 endpoints miss
           fail hold/func/FF: -0.000343 ns (at least 0), ... u_cols/entry[125]$_DFF_P_/QN to ... u_cols/filled[20]$_SDFFE_PP0P_/SI; 2 of 26196 endpoints miss
           fail hold/shift/SS: -0.08012 ns (at least 0), scan_in[0] to u_analysis/u_link/pin_spare_rows[3]$_DFF_P_/SI; 5 of 26206 endpoints miss
   FAIL  clocks       22 of 24 items passed
           fail slew/func/TT: 162.32 ps (at most 60), u_analysis/u_ingest1/fault_addr[4]$_DFF_P_/CLK; 143 of 11867 pins over
   FAIL  rtl          4 of 6 items passed
           fail registers: 5316 of 11985 registers' next states differ from the RTL
           fail macros: 1030 of 1938 macro inputs differ from the RTL

Lock, design, bench, coverage, mutants, gatesim, size, structure, equiv, crossings,
placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, sdc,
constrained, exceptions and goals passed. The deck ran on 78 of the die's 387 windows,
as it does by default, and judged no marker there. LVS traced the metal to the cells'
pins, since the kit has no LVS deck.

Causes
------

Slew. 205 of the 431 pins hang on tie nets: synthesis gives each module one tie cell, and
in ``u_col_map1/u_ram`` a TIELOx1 drove 97 pins across 40 um. Most of the rest are scan
enable pins and a few long nets whose extracted wires are heavier than the global-route
estimate that repair used.

Clock slew. Leaf nets of some gated branches end far from their buffer. The leaf buffer
of ``u_ingest1/fault_addr`` stands at (254.8, 4.9) um and its flops near (163.4, 51.8) um,
because placement pulled them toward the gatherer.

Hold in shift. The first flop of each chain is clocked later than the mean arrival that
the shift budget refers to, and the reset synchronizers' first stages likewise. The flow
repairs hold in func, where these ports have no hold check.

Setup. Four enables of clock gates in ``u_ingest1`` from the row map's hit flag, 35 ps short
on extracted wires, which global route had estimated 27 ps positive.

RTL comparison. Synthesis recodes the state machines of the engines, the recombiner, the
union-find units and the gatherer, and merges neighbouring words of register arrays
(``held``, ``path_a``, ``path_b``, ``words``) into wide ones, so that the check pairs the
netlist's registers with the wrong RTL registers. A flop whose next state is a constant
1 also becomes a tie cell, which the check does not match. equiv (synthesis against the
final netlist) and gatesim (every bench run on both netlists) pass, so the netlist is
taken to be right and its names to be the fault. Running ``memory -nowiden`` and a zero
start value ahead of ``synth`` (dropped again after flop mapping) passes the check on a
netlist-only database, with 61,873 cells against 61,551: 12,244 of 12,252 next states are
proved, and 8 bits of the union-find bypass data rest on the random runs. That change
needs a new synthesis, so it cannot be made on this database.

Power and IR
------------

The workload run gives 58.7 mW at TT on the final netlist, of which 49.3 mW are the
macros (their Liberty power plus the specification's figures) and 5.7 mW the clock.
Sign-off's static drop at the bump-site sources is 2.06% on VSS, 1.39% on VDD_SW and
0.28% on VDD at the workload, against 2.4%. At 1.25 times that is 2.58%, 1.74% and
0.35%, within 3%. The worst VSS and VDD_SW drop lies at the recombiner's register file
near the west end.

The project's own IR check simulated workload region 2 on the final netlist and used the
macro figures of the specification alone, which gives a lower power.

Own scripts
-----------

The scan shift simulation passed through all eight chains, the four-state simulation
and the isolation simulation passed, and BIST passed on the final netlist (and reported
the planted stuck bit as fail bit 2).

Not run on this database: the hand-off views (``make handoff``), and the DRC deck on
the 309 windows that sign-off does not draw by default. The ECO that is to mend the
slack, slew and clock slew misses was written after this run and is not part of it.
