Closure
=======

The closure run rebuilt the design from synthesis with the fixes below (commit
f54674c, flow files unchanged since) in ``build/pass5``: placement, clock tree, global
route with two repair rounds, and a detailed route of 3 h 9 min at eight threads that
ended with no marker. The first full pass (commit 5018265) is the reference for every
"before" figure. The ECO on the routed database was started and stopped (see below),
so sign-off judged the routed database as the router left it, finished and streamed
in ``build/pass5r``.

Four-state miss
---------------

``check-xprop`` failed on the second pass's placed netlist: scan outputs, fail_ready
and result_valid turned unknown about 2.26 us into the run. A dump of the netlist
from 1.8 us on was traced backwards from fail_ready, net by net, to the first register
that turned unknown from a known value and then to the register feeding it that had
never been known. The source is bit 0 of the gatherer's collect counter
(``u_gather/collect_word[0]``). The counter has no reset and is loaded with zero in the
cycle that the schedule leaves idle. Synthesis merged that load into the counter's own
feedback, so that its next value is ``~(~q & s | q & t)``; with ``s = t = 1`` this is
zero in silicon, but four-state simulation keeps it unknown. Bit 1 took its load and
turned known at 2.234 us, bit 0 stayed unknown, and the first collect at 2.251 us
carried the unknown into the phase, the result write and the outputs.

Forcing that one flop's output to a known value for the first 2.2 us made the whole
simulation pass on the same netlist. The RTL fix gives the counter the reset. The
gatherer's unit bench now asserts that the counter is known from the reset on; it
failed on the old RTL and passes on the new. ``check-xprop`` and ``check-isolation``
pass on the closure run's placed netlist.

Setup: the estimate against extracted wires
-------------------------------------------

The first pass met setup at global route (+10.1 ps) and missed it at sign-off by 34.5 ps
on four endpoints: ``u_ingest1/_1235_/ENA`` (-34.5 ps), ``u_uf1/_3985_`` (-14.1 ps),
``u_gather/_12844_`` (-9.1 ps) and ``u_uf1/_3984_`` (-0.6 ps). ``estimate_spread.tcl``
timed the first pass's global-routed database with the placement estimate and with a
fresh global route, and its routed database with the extracted SPEF (the extracted run
reproduces sign-off's -34.53 ps). Over the 300 worst extracted endpoints the estimate
read better than the extracted wires by:

.. list-table::
   :header-rows: 1

   * - estimate
     - mean
     - median
     - 90th percentile
     - 99th percentile
     - max
   * - placement
     - 9.7 ps
     - 5.4 ps
     - 37.5 ps
     - 62.6 ps
     - 75.0 ps
   * - global route
     - 5.9 ps
     - -2.8 ps
     - 47.6 ps
     - 78.5 ps
     - 122.2 ps

The largest gaps are the clock-gate enables in ``u_ingest1`` fed by the row map's hit
flag, then two enables in ``u_solve``, a macro pin of ``u_faults1`` and the ``current``
registers of ``u_uf1``. On ``_1235_`` the gap lies in the data path: from the global
route to the extracted wires the path from the hit flag to the enable grows by 99.8 ps
(63.6 ps of wire and 36.2 ps of cell delay from heavier loads), on the buffered long
wires from the row map into ``u_ingest1``, while the launch and capture clocks move
earlier by nearly the same amount (net +6.2 ps). The gate's early clock (181 ps before
the hit flag's) costs the path as much in both views, so it is not part of the gap.

Repair after the tree and at global route now keeps a setup margin of 60 ps, above the
90th percentile of the gap. The closure run read +65.1 ps at global route and +0.76 ps
at sign-off on the extracted wires, on ``u_ingest1/_1173_/ENA``, the same enables, so
the gap there was 64 ps.

Route time
----------

The first pass's detailed route took 2 h 54 min at eight threads and 33.6 GB. Its first
pass ended with 28,073 markers, mostly end-of-line keep-out and spacing on M2 and
spacing on M3 (the router's own table):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    480      0    330      0
   EOL                  0   1108      0    342      0    287      0     24
   Metal Spacing       70    545      0   3074      0    903      0    174
   Recheck              9   3756      0   2614      0    974      0    253
   Short                0   1529     57    696     27    869     43    246
   eolKeepOut           0   6633      0   1056      0   1442      0    117

The second and third passes rerouted the whole block (54 and 46 minutes) and left
5,621 and 4,702 markers; only from the fourth pass on did the router work on the
markers alone.

Three causes were examined:

- Decap ahead of the router. The decaps' M1 obstructions run along both rails of every
  gap, beside the pins of the neighbouring cells. Sign-off's drop analysis is static,
  so decap has no part in it, and the closure run places fill only (no obstruction)
  ahead of the router.
- Via stacks from the M5 straps down to the M2 rails. Every M5 strap (2.7 um pitch)
  has a V2-V3-V4 stack on every rail of its net, which leaves M3 and M4 pads in the
  tracks. A sparser grid was tried on the first pass's routed database with sign-off's
  own IR script (same activity, sources and sheet resistances):

  .. list-table::
     :header-rows: 1

     * - grid
       - VDD
       - VDD_SW
       - VSS
     * - M5 at 2.7 um, M6 and M7 at 5.4 um (as built)
       - 0.28%
       - 1.39%
       - 2.13%
     * - M5 at 5.4 um
       - 0.38%
       - 2.00%
       - 2.67%
     * - M5 at 5.4 um, M6 and M7 at 10.8 um
       - 0.48%
       - 3.53%
       - 4.60%

  Both break the 2.4% limit, and M5 at 10.8 um could not be built (pdngen left
  channels unrepaired), so the grid stays as built.

Hold buffers
------------

``tests/scripts/hold_classes.tcl`` (``make check-hold``) follows each hold buffer
forward through buffers to the pins it serves and counts it once, in the first class
that applies:

.. list-table::
   :header-rows: 1

   * - class
     - first pass (routed)
     - second pass (global route)
     - closure run (final)
   * - macro inputs
     - 873
     - 1,034
     - not run
   * - scan inputs (SI)
     - 1,997
     - 2,163
     - not run
   * - reset paths
     - 0
     - 9
     - not run
   * - other input ports
     - 110
     - 72
     - not run
   * - flop D and logic pins
     - 6,337
     - 7,511
     - not run
   * - all hold buffers
     - 9,317
     - 10,789
     - not run

Most of the last class sits on logic pins one or two cells before a flop's D, where
the repair found room. The chain neighbours' clock skew at FF is small: on the second
pass 9,907 of 11,828 neighbour pairs share one clock leaf, the median difference is
0.0 ps and the 90th percentile 0.3 ps, and 144 pairs (none on one leaf) differ by more
than 20 ps, up to 87 ps where the two clock paths part at the port. The count follows
the spread of the tree between leaves and the 10 ps margin rather than the chains.

The closure run routed with fill only. Its first pass took 38 min and ended with
28,709 markers (against 28,073), and its second 62 min with 5,799 (against 5,621), so
decap was not the cause. The markers after the second pass, read by
``route_markers.py`` and by the nets they name:

.. code-block:: text

   markers: 5799
     Lef58EolKeepOut          M2      1419
     Metal Spacing            M3      1378
     Lef58EolKeepOut          M4       396
     Recheck                  M2       352
     Lef58SpacingEndOfLine    M2       303
   by place:
     logic rows                  4698
     macro pin edge               896
     macro north edge             202
     over a macro                   3
   naming a supply net:         1742 (1216 of them M3 spacing)

1,216 of the 1,378 M3 spacing markers are between a signal wire and a supply net,
which on M3 can only be the pads of the M2-to-M5 stacks under the M5 straps, and the densest
10 um bins lie in the centre between the two column maps (x 220 to 240 um, y 30 to
60 um), where the engines and the gatherer are. The macro pin edges hold 15% of the
markers. The stacks are the largest single cause found. A VDD strap's centre sits
27 nm off the M3 track grid (0.036 um pitch, 0.009 um offset), which probably leaves
the tracks beside each pad short of spacing; this was not tested. The next change is to put the M5 strap offsets on the M3
grid, and, since the IR limit keeps the strap pitch, to judge it by the second pass's
marker count against supply nets. It was not run in this closure.

The ECO
-------

``flow/eco.tcl`` now removes the fill, locks every unchanged cell around legalisation
(80,244 were locked), destroys only the wires of nets whose pins were added, removed or
moved, routes them incrementally, fills again and runs the detailed router. On the
closure run it found one hold miss (-4.7 ps at SS, -0.6 ps at FF on
``u_link/pin_data[0]``) and slew misses on the extracted wires, and it added 475 tie
cells (repair_tie_fanout split the tie nets again), 243 buffers for slew and 369 hold
buffers (the typical corner and the 10 ps margin on every corner). Those 1,100 cells lie
all over the block, and the router's first pass took the whole block again: 8,994
markers after it, and 33 minutes into the second pass at 38 GB. It was stopped, since
it could not finish in this session. The ECO therefore must stay small: hold margin 0
and no tie repair on a routed database, and slew margins in the repair at global route
that cover the extracted wires.

Netlist names
-------------

The macro clock buffers were first named like their output nets (``macro_clock_1``),
which Yosys and Icarus reject in the written netlist, and which left those 11 nets
without parasitics in sign-off's extraction. The clock tree stage now names the buffer
``macro_clock_N_buffer``. On the closure database the 11 instances were renamed the
same way before the final stage (``build/pass5r/rename.tcl``, a rename only: no cell,
wire or place changed), and the final stage, the GDS and sign-off were run again.

Sign-off
--------

``signoff run signoff/rockwood.toml -j 10 --record`` on the closure database gave SIGNOFF
FAIL with 26 checks passing, electrical open (listed) and rtl failing only because its
pending row no longer fails (the check itself passes on the final netlist; the row is
removed). Figures by class, before (first full pass) and after:

.. list-table::
   :header-rows: 1

   * - class
     - first full pass
     - closure run
   * - four-state simulation
     - fails on the second pass
     - ``check-xprop`` passes on the final netlist
   * - setup, func, SS
     - -34.5 ps (4 endpoints)
     - +0.76 ps
   * - hold, func, SS / TT / FF
     - +13.6 / +6.3 / -0.3 ps
     - +1.9 / +6.3 / +1.6 ps
   * - hold, shift, SS / TT / FF
     - -80.1 / -67.3 / -58.9 ps
     - +1.9 / +6.3 / +1.6 ps
   * - clock slew at TT
     - 162.3 ps, 143 pins over 60 ps
     - 54.8 ps
   * - slew and capacitance
     - 431 pins over slew, 1 over capacitance
     - 226 pins over slew at SS, none over capacitance
   * - rtl (register pairing)
     - fails
     - passes
   * - detailed route
     - 2 h 54 min, 28,073 markers after the first pass
     - 3 h 9 min, 28,709 markers after the first pass
   * - static IR drop, worst rail
     - VSS 2.06%
     - 2.13%
   * - power at TT
     - 58.7 mW
     - 58.5 mW

What was not run on the closure database: the ECO (stopped), the own scripts after
``check-isolation`` (figures, hold classes, BIST on the netlist, IR at 1.25 times), and
the hand-off views and their read-back (``make handoff``, ``make check-views``), which
were tried on the first pass's database only. ``make signoff`` was not run as one
command: its stages were run as listed above.

Second closure run, to detailed routing (commit 4709f6e)
--------------------------------------------------------

The second closure run rebuilt the design from synthesis in ``build/rockwood`` with the
fixes of commit 4709f6e: the M5 strap centres on the M3 track grid, slew and capacitance
repaired at global route with a 20% margin and again after the hold buffers, and the
small ECO. It reached detailed routing; the router was in its third pass when the
session ended, so its route, ECO, final stage and sign-off were not run.

Global route (``reports/groute_timing.txt``, global-route parasitics):

.. code-block:: text

   cells added by setup repair: 2, hold buffers: 1000, cells added in all: 1270
   tns max 0.00
   setup, core_clk, SS / TT / FF   +64.45 / +260.46 / +359.87 ps
   hold,  core_clk, SS / TT / FF   +19.06 / +15.51 / +9.93 ps
   slew, capacitance, fanout: no violator

The hold buffers at global route rose from 320 to 1,000, since the slew repair after
hold sizes up drivers. By class (``make check-hold`` on the global-routed database):

.. code-block:: text

   hold buffers: 9964
     (a) macro inputs                        783
     (b) scan inputs (SI)                   1920
     (c) reset paths                          12
     (d) paths from other input ports         96
     (e) flop D and logic pins              7153
   chain neighbours, fast corner, capture minus launch clock arrival: 11828 pairs
     median 0.0 ps, 90th percentile 0.4 ps, max 106.2 ps, min -89.7 ps
     over 20 ps: 120 pairs, 0 of them on one clock leaf net

The router's markers with the M5 straps on the M3 grid, against the closure run
(``route_markers.py`` and a count of the markers that name a supply net, after each
pass; eight threads in both):

.. list-table::
   :header-rows: 1

   * - after
     - closure run
     - second closure run
   * - first pass
     - 28,709 markers, 38 min
     - 27,226 markers, 35 min
   * - second pass
     - 5,799 markers, 62 min
     - 4,698 markers, 60 min
   * - second pass, naming a supply net
     - 1,742
     - 613
   * - second pass, M3 spacing against a supply net
     - 1,216
     - 126

On the grid the M3 pads of the via stacks lost nine tenths of their markers, and the
second pass ended with 19% fewer markers; the pass times barely changed, so the route
time is set by the first two passes over the whole block, and M2 end-of-line keep-out
(1,365 after the second pass) is now the largest class.

The isolation check with copies taken into their original's domain, on the netlist
written from this run's global-routed database: 89 switched nets reach always-on
logic, none without a clamp, and ``isolation_tb PASS``; with ``CHECK_BREAK=1`` it
fails (``isolation_tb FAIL 11 errors``). The two copies,
``clone_1_u_analysis/u_ingest1/_1171_`` and ``_1172_``, are on VDD_SW in the database.

Third closure run, ``make signoff`` from a clean build (commit 3d6b4a0)
------------------------------------------------------------------------

``make signoff`` was started on a fresh checkout with an empty ``build/`` (commit 3d6b4a0,
whose flow files are those of 4709f6e). It rebuilt the design to global route with the
same figures as the second closure run to the last digit (setup +64.45 ps at SS, hold
+19.06 ps at SS and +9.93 ps at FF, 9,964 hold buffers), and the router's first pass ended
with the same 27,226 markers. The build machine was slower than the one before, so the
stages took longer:

.. list-table::
   :header-rows: 1

   * - stage
     - second closure run
     - third closure run
   * - synthesis to power grid
     - about 11 min
     - 10 min
   * - placement
     - about 4 min
     - 6 min
   * - clock tree
     - about 11 min
     - 22 min
   * - global route with repair
     - about 14 min
     - 32 min
   * - router, first pass (eight threads)
     - 35 min
     - 79 min

At that rate the route alone would have taken about seven hours, so the run was stopped
after the first pass, and there is no routed database, ECO, final stage or sign-off from
it.

The router's time
~~~~~~~~~~~~~~~~~

Five stack samples of the eight router threads (gdb, ``thread apply all bt``) during the
first pass put 30 of 40 worker samples in the worker's set-up
(``FlexDRWorker::init``), 21 of them in ``initMazeCost_fixedObj``, which marks the cost of
every fixed shape in the worker's window, and 10 in the maze search itself. Two fixed
shape sources stood out in the global-routed database:

- the M1-to-M2 rail vias, 1,756 arrays with 2,390,402 cuts at the default 36 nm pitch;
- the fill placed ahead of the router, 414,948 instances against 81,545 cells.

Both were taken out of the way on copies of the global-routed database, and the router
run again at six threads: fill left for after the route, once with the rail via arrays
as built and once with them rebuilt at a cut pitch of 0.54 um (160,125 cuts). The first
of the two was stopped at 30% of the pass to leave memory for the second, and the second
at 70%. Set-up still took most of the samples (22 and 17 of 24), and the pace of the pass
did not change:

.. code-block:: text

   first pass, elapsed          20%      30%      50%      70%     memory at 30%
   as built, 8 threads          7:07     9:49    21:03    41:14    24.0 GB
   the same, times 8/6          9:29    13:05    28:04    54:59
   no fill, 6 threads           9:15    12:41
   no fill, sparse rail
   vias, 6 threads              8:58    11:52    27:09    56:14    16.0 GB

The sparse rail vias save memory but no time, and they raise the floorplan's drop
estimate (VDD 0.55% to 0.72%, VSS 1.22% to 1.34%), where VSS already read 2.13% of the
2.4% limit at sign-off. Neither change was taken into the flow. The cost lies in the
fixed shapes common to every window (the M2 rails every 0.27 um, the cell pins and the
M2-to-M5 via stacks every 2.7 um along each rail). Of these, only the via stacks could
be tried on the built database (below).

Two more trials ran the router at 12 threads on the machine alone, to 30% of the first
pass. With the database as built, it reached 30% in 5:34 against 9:49 at eight threads
(whose run shared the machine with other work for part of its first half), at 24.7 GB.
With the M2-to-M5 via stacks under every other M5 strap taken out (90,326 shapes, no
longer a working grid), it reached 30% in 5:08 with 4,602 markers against 6,087, so the
stacks cost about a tenth of the pace:

.. code-block:: text

   12 threads, elapsed          pin access   10%     20%     30%    memory at 30%
   as built                     5:02         1:30    3:45    5:34   24.7 GB
   half the via stacks          4:32         1:20    3:24    5:08   23.9 GB

The router runs alone, so the next route uses 12 threads in place of eight (the ECO's
route too). Its peak at eight threads was 31.5 GB of 48 GB. The whole route at 12
threads has not been run.

Own checks on the global-routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

So that the scripts after ``check-isolation`` do not meet their first run on a final
netlist, ``make -k own-checks`` was run on the netlist written from this run's
global-routed database (``CHECK_NETLIST`` and ``CHECK_DATABASE`` pointed at it). Every
script passed except ``check-figures``, which counted the tap cells into the floorplan
utilization (53.54%, a miss against 53% with 0.5 points), against its own rule that
physical-only cells do not count. With taps left out it reads 53.14% and passes; with
``CHECK_BREAK=1`` it still fails (SLVT share moved to 39.8%). From the run:

.. code-block:: text

   chain 0: 1808 flops, pattern out after 1808 cycles
   chain 6: 905 flops, pattern out after 905 cycles, inverted
   chain 7: 87 flops, pattern out after 87 cycles, inverted
   scan_tb PASS
   xprop_tb PASS
   switched nets reaching always-on logic: 89, not through a clamp: 0
   isolation_tb PASS
   BIST 0x00000006 after 1 polls (busy 0, done 1, pass 1, rejected 0), BIST_FAIL 0x000, expected 0x000
   BIST 0x00000002 after 1 polls (busy 0, done 1, pass 0, rejected 0), BIST_FAIL 0x004, expected 0x004
   bist_tb PASS
   utilization at the floorplan: 53.14% (18325.4 of 34487.2 um2), target 53%
   SLVT cells: 15847 of 76712 (20.7%), limit 35%
   hold buffers: 9964 in 5_1_groute.odb
   activity: build/checks-gr/activity/workload.vcd, 260812 of 263680 pins annotated (98.9%)
   net        power_mW   drop_mV  drop_pct  limit_pct  at_1.25x_pct  bumps
   VDD            0.98      2.79      0.40       2.40          0.50      4
   VDD_SW        22.00      9.51      1.36       2.40          1.70      7

These are global-route figures: the IR figures use global-route placement with no
signal wires, and the macro power is the requirements' estimate. None of them stands
for the final database.

Fourth closure run, routed at 12 threads (commit 0ff87b4)
----------------------------------------------------------

``make signoff`` was started at commit 9d4111d's flow (the router and the ECO's route on
12 threads) on the build folder of the third closure run. Its stamps hold the content of
each stage's inputs, and only ``flow/droute.tcl`` had changed, so the run kept the third
run's global-routed database (itself rebuilt from an empty folder) and began at the
detailed route. While the router ran, the first ``make`` process was ended (the router
was left alone) and a second ``make signoff`` at commit 295190f took the routed database
by its stamps, with the ECO's route able to take out a net whose pin has no access point
(the router's DRT-1231) and the own checks four at a time.

The route took 3 h 38 min at 12 threads and ended with no marker and no antenna
violation (peak 36.2 GB of 48 GB):

.. code-block:: text

   pass              markers after   elapsed
   pin access                         5:08
   1                 27,226          45:40
   2                  4,698        1:22:44
   3                  3,571          52:09
   4                    193          31:18
   5 to 8          2, 1, 1, 0         6:09
   whole route                    3:38:07

The first two passes gave the same markers as the second and third closure runs. At
eight threads on the faster machine the closure run's route took 3 h 9 min.

The ECO, stopped
~~~~~~~~~~~~~~~~

On the extracted wires the routed database read setup +43.79 ps, hold -0.91 ps at
one scan input (in the ECO's own view, where four nets of the clock-gate copies in
``u_ingest1`` carry no parasitics because their names hold a ``/``) and 71 pins over the
slew limit. The ECO inserted 62 buffers and resized 23 cells for slew, 94 buffers on 88
long clock leaf wires and 5 hold buffers, and legalised them with the other 81,522 cells
locked. Its detailed route then passed over every window again: 40% of its first pass
in 27 min 23 s, with 2,313 markers from 30% on, at 37.2 GB. At that pace, with the full
passes that follow, it would have run for hours, so it was stopped, and the run went on
without it (``make signoff ECO=0``, commit 0ff87b4): the routed database finished as the
router left it. ``make signoff`` still takes the ECO by default.

Own checks on the final netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every own script passed on ``final.v`` and ``final.odb`` of this run (``make -k -j 4 -O
own-checks`` inside ``make signoff``):

.. code-block:: text

   utilization at the floorplan: 53.14% (18325.4 of 34487.2 um2), target 53%
   SLVT cells: 15847 of 76712 (20.7%), limit 35%
   hold buffers: 9964 in final.odb
   switched nets reaching always-on logic: 89, not through a clamp: 0
   isolation_tb PASS
   chain 0: 1808 flops, pattern out after 1808 cycles
   chain 6: 905 flops, pattern out after 905 cycles, inverted
   chain 7: 87 flops, pattern out after 87 cycles, inverted
   scan_tb PASS
   xprop_tb PASS
   BIST 0x00000006 after 1 polls (busy 0, done 1, pass 1, rejected 0), BIST_FAIL 0x000, expected 0x000
   BIST 0x00000002 after 1 polls (busy 0, done 1, pass 0, rejected 0), BIST_FAIL 0x004, expected 0x004
   bist_tb PASS
   net        power_mW   drop_mV  drop_pct  limit_pct  at_1.25x_pct  bumps
   VDD            0.98      2.87      0.41       2.40          0.51      4
   VDD_SW        22.00      9.51      1.36       2.40          1.70      7
   ir: VDD and VDD_SW within 2.4% at the workload (3.0% at 1.25 times)

The own IR script times activity from the gate netlist's workload run and reads the
macro power from the requirements' estimates (1.5 mW a single-port macro, 1.0 mW a
1R1W one), so its figures are estimates. Along the end-fed VDD band the worst drop per
25 um was 1.96 mV (0.28%), at x 69.6 to 94.6 um.

Sign-off
~~~~~~~~

``signoff run signoff/rockwood.toml -j 10 --record`` ended SIGNOFF FAIL: 26 checks
passed, electrical is open (its pending row), and clocks failed on one pin. From its
report:

.. code-block:: text

   setup/func/SS   pass 0.043787 ns, u_ingest1/region_rs[2] to u_ingest1/_1173_/ENA
   hold/func/SS    pass 0.017466 ns
   hold/func/FF    pass 0.000774 ns, u_uf1/group_number[2] to u_uf1/u_col_nodes/u_macro/wdata_in[11]
   hold/sleep/FF   pass 0.003103 ns
   slew/func/SS    fail 70 pins over; worst u_gather/_09005_/A2 0.3649 ns (at most 0.32)
   slew/func/TT    fail 25 pins over; slew/func/FF fail 27 pins over
   clocks slew/func/TT fail 71.915 ps (at most 60), u_col_map0/u_ram/check_read$_DFF_P_/CLK; 1 of 11846 pins over
   drop/VSS    pass 2.1259 % (at most 2.4), 14.9 mV at u_recombine/u_choices/u_macro
   drop/VDD_SW pass 1.4363 % (at most 2.4), 10.1 mV at u_recombine/u_choices/u_macro
   drop/VDD    pass 0.41857 % (at most 2.4), 2.93 mV at delaybuf_174_core_clk
   power total pass 58.55 mW on the workload, mode func, corner TT
   drc, lvs, antenna (N/A: the kit has no antenna rules), grid, macros, parasitics, corners: pass

Both misses are ones that the ECO repairs: slew by buffers and resizing, and the clock
pin by ``repair_clock_nets`` on leaf wires over 40 um. The IR drop maps of this run are
``ir_VDD.png``, ``ir_VDD_SW.png`` and ``ir_VSS.png`` beside this file (``make ir-maps``,
from sign-off's voltage files; blue is no drop, red the rail's worst).

The metal-free ECO
~~~~~~~~~~~~~~~~~~

Of the 24 drivers behind the slew misses, 21 are RVT AO21x1 gates in engines 1 and 3
that drive long wires to the gatherer. ASAP7's flavours share outline and pins, so a
driver can take its SLVT twin on the routed database with no new route.
``flow/eco_vt.tcl`` (``ECO=vt``) does that, takes back any swap that would break hold,
and was run on this run's routed database: all 24 drivers swapped, and 71 pins over
the limit became 27 in its own timing (``reports/eco_vt.txt``). The 27 left are
scan-enable pins behind the two BUFx16f buffers, whose wires set the slew; they need
buffers and so a route. The final database with ``ECO=vt`` (``make gds ECO=vt``) was read
by ``signoff run signoff/rockwood.toml --only electrical,clocks --out build/signoff-vt``
only (SIGNOFF PARTIAL): slew 24 pins over at SS and at TT and 27 at FF, worst 357.8 ps at
``u_analysis/wire1639/A`` (FF), all on those two trees; the clock pin unchanged at 71.9 ps.
The other checks were not run on it, so the recorded sign-off above is that of ``ECO=0``.

Hand-off views
~~~~~~~~~~~~~~

``make handoff ECO=0`` wrote every view from this run's final database, and ``make
check-views`` read them back: the LEF and both netlists load in OpenROAD, and the
Liberty models agree with the block's own timing at every corner within 0.44 ps
(the largest, clock-to-output at result_data[0]; 0.00 ps for setup and hold at the
inputs).

Fifth closure run: the targeted ECO, and release 1.0 on the metal-free ECO (commit 7538116)
--------------------------------------------------------------------------------------------

This run started from the fourth run's routed database (``5_2_route``) and its
metal-free ECO (``5_3_vt``), both kept in the build folder by their content stamps.

The targeted ECO
~~~~~~~~~~~~~~~~

After the metal-free ECO only two kinds of miss were left, so ``flow/eco.tcl``
(``ECO=1``, commit 73787f7) was cut down to the edits that they need, on the Vt-swapped
database with the routed wires' parasitics. It works to limits below sign-off's, since
sign-off's extraction reads these nets up to about 1.5% slower than the flow's
(``u_analysis/wire1639/A``: 347.6 ps there, 342.7 ps here, at TT):

- A register clock pin over 62 ps at the slowest corner (about 56 ps at TT, against
  sign-off's 60 ps) takes a buffer of its own beside it, driven from its net. Two pins:
  ``u_col_map0/u_ram/check_read`` (80.0 ps), at the far end of a 44 um leaf wire from a
  BUFx6f whose other seven loads sit beside it, and engine 3's ``target_q[4]`` (72.9 ps).
  The macros' clock pins (at most 66.6 ps at SS) are not among the pins that sign-off
  counts.
- A net with a load pin over 310 ps at any corner is split: its loads fall into
  clusters at most about 40 um across, each behind a BUFx12f at its centre, and a net
  with one cluster takes its buffer half way from the driver. Five nets: the two
  scan-enable trees (54 loads in two clusters, 39 loads in four), ``col_update_id[1]``
  (two clusters) and two engine-to-gatherer wires (one buffer each). ``repair_design``
  was tried first, in an interactive session on the same database: it resized two
  cells, added no buffer and left the trees over the limit, so it is not used.
- Setup needed nothing; hold repair added one buffer.

From ``reports/eco.txt``:

.. code-block:: text

   nets over 310.0 ps: 5, register clock pins over 62.0 ps: 2, negative worst slacks: 1
   clock pin u_analysis/u_col_map0/u_ram/check_read$_DFF_P_/CLK at 80.0 ps: eco_buf_0 on net1888
   clock pin u_analysis/g_engine[3].u_engine/target_q[4]$_DFF_P_/CLK at 72.9 ps: eco_buf_1 on net1891
   net u_analysis/net1641 at 357.8 ps: span 63.3 um, 54 loads, 2 clusters: eco_buf_2 (25 loads), eco_buf_3 (29 loads)
   net u_analysis/net2004 at 331.4 ps: span 135.3 um, 39 loads, 4 clusters: eco_buf_4 (8 loads), eco_buf_5 (11 loads), eco_buf_6 (17 loads), eco_buf_7 (3 loads)
   after the edits, on estimated wires for the edited nets:   (no net or clock pin listed)
   cells locked around legalisation: 81545

Twelve buffers and one hold buffer were placed with every other cell locked; the
wires of 8 nets were taken out, so that 21 nets were left to route. The router's
first pass routes only nets without wires, but it still works every window of the
block:

.. code-block:: text

   pass   markers after   elapsed   of which
   0      3,367           49:15     metal spacing M1 1,145, M2 1,875; short 157; other 190
   1      3,019           52:45     metal spacing M1 1,145, M2 1,856; short 4; other 14
   peak memory 41.1 GB of 47 GB; stopped in pass 2

The M1 count did not move in the second pass, so those markers are not ones that the
router can rip up. What was read to find their source, with the router's own check
(``drt::check_drc``) on the strip from x 100 um to x 200 um, where three of the ECO's
buffers stand:

.. code-block:: text

   database                                         markers in the strip
   5_2_route (the route ended with none)            280: 186 EOL keep-out, 43 metal spacing (M2, M3),
                                                         22 corner spacing, 22 end-of-line, 7 min width
   5_3_vt (Vt swaps)                                280, the same
   5_2_route with the fill taken out and placed     280, the same (the fill differs from the route's
     again                                               in 100 of 414,948 cells, by flavour only)
   the ECO's database before its route              280, the same
     (buffers placed, 8 nets' wires taken out)

So the router reads its own finished wires with markers that sign-off's DRC does not
find (it passed on these wires), and neither the Vt swaps, the fill nor the ECO's
placement adds any. The 3,000 M1 and M2 spacing markers arise in the ECO's route
itself. Not yet tried: its track assignment laid 360,825 vertical and 273,251
horizontal wires, as many as on a full route, so every net's guide is assigned; the
next attempt keeps the guides of the 21 nets only, so that the assignment and the
router's windows see just them. The ECO was stopped, and ``make signoff`` now takes
the metal-free ECO by default (``ECO ?= vt``, commit 7538116).

A whole-block run of the router's check on the ECO's database was ended by the
machine's memory limit (36 GB, beside sign-off), so the counts above are of the strip.

Sign-off of the metal-free ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff ECO=vt`` ran every own script (all passed; utilization 53.14%, SLVT
15,871 of 76,712 cells, 20.7%, 9,964 hold buffers, scan, four-state, isolation, BIST
with the planted fault, own IR) and then ``signoff run signoff/rockwood.toml -j 10
--record``:

.. code-block:: text

   SIGNOFF OPEN rockwood (not signed off): 26 passed; open: clocks, electrical
   setup/func/SS   0.043787 ns   hold/func/FF   0.000774 ns   (every mode and corner passes)
   slew/func/SS    fail 24 pins over; worst u_analysis/wire1639/A 0.3378 ns (at most 0.32)
   slew/func/TT    fail 24 pins over; worst u_analysis/wire1639/A 0.3427 ns
   slew/func/FF    fail 27 pins over; worst u_analysis/wire1639/A 0.3578 ns
   clocks slew/func/TT fail 71.915 ps (at most 60), u_analysis/u_col_map0/u_ram/check_read$_DFF_P_/CLK; 1 of 11846 pins over
   drop/VSS 2.1259 %, drop/VDD_SW 1.4363 %, drop/VDD 0.41857 % (at most 2.4)
   power total 58.55 mW on the workload, mode func, corner TT
   drc deck: ran 258 rules, pass; lvs, grid, macros, parasitics, routing, rtl: pass

Against the fourth run's record (``ECO=0``) the slew misses at SS fell from 70 pins to
24; timing, IR and power are unchanged. This is the database of release 1.0. Both
misses stay in ``signoff/pending``. The IR maps beside this file and ``routed.png``
are from this run.

Hand-off views of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` wrote every view from release 1.0's final database, and ``make
check-views`` read them back: the LEF with ``rockwood.v`` and with
``rockwood_supplies.v`` loads in OpenROAD, and the Liberty models agree with the
block's own timing at every corner within 0.44 ps (clock-to-output at result_data[0];
0.00 ps for setup and hold at the inputs).

Sixth closure run: the targeted ECO routed against held metal (commits c4ba664, 5f5be6a)
-----------------------------------------------------------------------------------------

This run started from the same kept databases (``5_2_route``, ``5_3_vt``). Its ECO edits
are those of the fifth run, to the last cell (twelve buffers, one hold buffer, 21 nets
to route); only the route changed.

Held nets
~~~~~~~~~

``flow/eco.tcl`` at commit c4ba664 routed only the 21 nets. Every other routed net
(78,210 nets, 1,569,409 shapes) was held for the route: its wire shapes were copied to
special wires of the same shapes, which the router keeps as fixed metal, its guides were
cleared, its pins were disconnected, and its own wire was detached. After the route the
special wires went and each held net took back its pins and its wire, unchanged. Two
things were seen on the way, in trial sessions on the fifth run's pre-route database:

- With the held nets' pins left connected, the route finished (no marker) and the
  router then stopped on signal 11 in its pin-access writer
  (``drt::io::Writer::updateDbAccessPoints``, ``odb::dbITerm::setAccessPoint``). With the
  pins disconnected it ends normally.
- The router keeps the design that it read first for the rest of a session. A
  ``drt::check_drc`` before a second ``detailed_route`` in one session made that route
  read every net as routed metal (10% of the first pass in 3 min 24 s, against 2 min 31 s
  for the whole pass). Each route and each check therefore runs in a session of its own
  (commit 5f5be6a).

From ``reports/eco.txt`` and the router's log (12 threads):

.. code-block:: text

   nets held for the route: 78210 with 1569409 shapes
   pass 0: 193 markers; after passes 2 to 6: 18, 16, 2, 2, 0
   ECO route: 21 nets in 6 min 31 s at 12 threads (7 min 27 s beside a CI run)
   peak resident memory of a trial route session 14.2 GB (the whole-block route: 41.1 GB)
   the whole ECO stage, edits and route: 16 min

Sign-off of the routed ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff ECO=1`` at commit c4ba664 ran every own script (all passed) and ``signoff
run signoff/rockwood.toml -j 10 --record``. A ``--only electrical,clocks`` run beside it
read both checks clean apart from the pending rows, which were then emptied; the full run
had already read them:

.. code-block:: text

   SIGNOFF FAIL rockwood (not signed off): 24 passed; failed: routing, drc, clocks, electrical
   electrical  slew/func/SS 0 pins over; worst u_analysis/u_gather/_08917_/A2 0.3097 ns (at most 0.32)
               slew/func/TT 0 pins over, worst 0.3 ns; slew/func/FF 0 pins over, worst 0.3055 ns
               fail pending/*: nothing fails under the pending row rockwood:electrical:*: remove the row
   clocks      slew/func/TT 36.324 ps (at most 60); 0 of 11846 pins over
               fail pending/*: nothing fails under the pending row rockwood:clocks:*: remove the row
   slack       setup/func/SS 0.044961 ns, hold 0.001299 ns at FF (every mode and corner passes)
   drc         fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (375.37, 50.32);
               the deck ran on 78 of the die's 387 windows
   routing     fail rules/Corner_Spacing/M2 1, M3 6, M4 1: net12304 and u_analysis/u_uf1/_0223_ at 375.365 50.319 um,
               clknet_2_3_0_u_analysis/u_uf0/_2084_ and net1888 at 181.143 37.902 um, eco_net_8 and
               u_analysis/u_row_map0/u_ram/macro_wdata[12] at 132.659 27.588 um and 5 more
   ir          VSS 2.1259 %, VDD_SW 1.4363 %, VDD 0.41857 %; power 58.55 mW; lvs, grid, macros, parasitics: pass

``routed_eco_held.png`` beside this file is the layout of this database (``make picture``
on its final database); ``routed.png`` stays that of release 1.0.

So the edits mend both open checks (slew 357.8 ps to 309.7 ps, clock slew 71.9 ps to
36.3 ps), and the route around held metal leaves 8 corner-to-corner markers, each
between a routed net and a held one. The router's own check on the restored database
(``drt::check_drc`` over each routed net's area) finds the same 8; the router does not
check that rule against the held metal while it routes.

Rounds
~~~~~~

Two repairs were tried on that database, each in the flow's own scripts:

- A blockage over each marker, grown by 20 nm on every side, and a second route of the
  five nets in the markers: 3 min 33 s, clean, but the router's check then found 2 new
  corner markers on two of the five; with 10 blockages the third route ended with 2
  markers after 43 passes, since the hold buffer's net (net12304) found no clean way into
  its pin. Not kept.
- ``flow/eco_route.tcl`` and ``flow/eco_check.tcl`` (commit 5f5be6a): held nets keep their
  guides (saved and put back), and each net in a corner marker, the held neighbour too,
  is routed again in the next round, so that the router sees both as routed metal:

.. code-block:: text

   round   nets routed   route time   router's check afterwards (nets checked)
   1       21            9:24         8 markers (21)
   2       13            7:51         7 markers (29)
   3       13            2:42         3 markers (35)
   4        5            2:11         3 markers (38)
   5        6            3:21         9 markers (41)
   6        8            11:03+       still 1 to 4 markers after 50 passes; stopped

The markers moved away from every other place by round 3 and stayed at the pin edge of
``u_row_map0``'s macro (x 132 to 135 um), where each new route met another held net's
corner. The same rounds ran twice, once in the build folder and once in a scratch copy,
with the same counts. Six rounds did not converge, so the stage stops with an error
there, and ``make signoff`` takes the metal-free ECO again (``ECO ?= vt``). Release 1.0
and its records are unchanged. The rows in ``signoff/pending`` give this as the fourth
attempt at the slew miss.

Not yet tried: holding only the nets outside a margin around the ECO's nets, so that the
router reads the metal near them as routed nets and checks every rule against it, or
moving ``eco_buf_8`` (the buffer whose net runs into the macro pin edge) away from it.

Seventh closure run: leaf wires and fanout bounded before the route (commit 9dc98e4)
---------------------------------------------------------------------------------------

Local release of held nets, a trial
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One trial followed the sixth run's last note, on that run's first-round database in a
scratch folder: a copy of ``flow/eco_route.tcl`` that held every routed net as fixed
metal except those with a wire shape inside the 8 corner markers grown by 4 um, which
stayed as routed nets, so that the router read them as its own metal and checked every
rule against them. No wire was destroyed. 3,282 nets stayed routed and 74,949 were held.
The router's first pass (12 threads, about 29 GB) climbed to 740 markers at 90% of the
pass after 10.5 minutes: the nets kept as routed metal are long, and the router's own
check marks spots along their whole length (end-of-line and minimum-width markers of the
kind that it also finds on the finished route, which sign-off's ``drc`` and ``routing``
do not flag). The trial ended with the session before the pass finished, so it gave no
database, and its script was not kept.

The misses at their cause
~~~~~~~~~~~~~~~~~~~~~~~~~

Both open checks come from stages before the route, so this run changes those stages and
routes the block again from an empty build folder (``make signoff`` on a fresh checkout
of commit 9dc98e4 with ``build/`` a new link under ``/var/cache``):

- Clock slew at TT: the one pin over the limit (71.9 ps) sat 44 um from its BUFx6f leaf
  driver, inside the 50 um that ``repair_clock_nets`` allowed after the tree. The bound
  is now 35 um (``clock_leaf_max_wire`` in ``flow/settings.tcl``).
- Slew on the scan-enable pins: the two nets behind BUFx16f buffers had 54 and 39 loads.
  The estimate at the tree and at global route kept them under the repair's margin, and
  their wires (up to 135 um) set the extracted slew. Repair after the tree and after
  global route now also bounds fanout at 24 loads (``repair_max_fanout``), so that such a
  net is split into clusters of nearby loads before it is routed.

The run
~~~~~~~

``make signoff`` on a fresh checkout of commit 9dc98e4, ``build/`` a new link under
``/var/cache``, ran from synthesis to sign-off in 188 min 33 s (``time``), on a machine
faster than the fourth run's. Global route read setup +61.5 ps at SS and hold +9.7 ps at
FF on its estimate, with no overflow. Repair after the tree split 284 nets over the
fanout bound (758 buffers in 327 nets), the leaf-wire bound took 204 buffers on 115
clock nets, and hold repair added 9,380 buffers after the tree and 456 after global
route. The route, from the router's log (12 threads, peak 35.9 GB):

.. code-block:: text

   pass              markers after   elapsed
   pin access                         2:43
   0                 26,379          28:03
   1                  4,219          43:11
   2                  3,338          29:35
   3                    122          17:01
   4                     15           2:29
   5                      0           0:38
   whole route                    2:01:02, no antenna violation

The metal-free ECO swapped 14 drivers to SLVT (27 pins over the slew limit before, 0
after, on the flow's extraction). Every own script passed. Sign-off (``signoff run
signoff/rockwood.toml -j 10 --record``):

.. code-block:: text

   SIGNOFF FAIL rockwood (not signed off): 25 passed; failed: electrical; open: clocks
   electrical  slew/func/SS 0 pins over; worst u_analysis/u_gather/_08772_/A2 0.3187 ns (at most 0.32)
               slew/func/TT and FF 0 pins over, worst 0.2646 ns
               fail pending/*: nothing fails under the pending row rockwood:electrical:*: remove the row
   clocks      slew/func/TT 68.522 ps (at most 60), u_analysis/u_ingest1/row_init_node[14]$_DFF_P_/CLK; 2 of 11846 pins over
   slack       setup/func/SS 0.02121 ns; hold/func/FF 0.000818 ns; hold/shift/SS 0.010419 ns
   ir          drop/VSS 2.1267 %, drop/VDD_SW 1.4369 %, drop/VDD 0.41471 % (at most 2.4)
   power       58.71 mW on the workload, mode func, corner TT
   drc, routing, lvs, grid, macros, parasitics, rtl, gatesim, crossings: pass
   lock        not applicable: the checkout lay where no locked limits are found beside it

So the slew miss is mended at its cause, and its pending row is removed. Two clock pins
are still over the limit at TT (68.5 ps and 61.8 ps). Each is the only load of a BUFx3
(already SLVT) that ``repair_clock_nets`` placed on a long leaf wire, 46 um and 36 um
from the pin, so the metal-free ECO has nothing to swap there.
