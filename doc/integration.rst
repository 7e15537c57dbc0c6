Rockwood integration notes
==========================

Rockwood is integrated as a hard block, sixteen copies side by side in the per-site
columns of the fail-processing ASIC. Each copy sits between the fail-capture block to the
north and the host interface to the south, with its ring, clock, reset, power and scan
pins on the west edge.

Outline and pins
----------------

The block is 421.74 um wide (x) and 86.94 um high (y), with its core 2.16 um inside the
die on every side. Its 11 macros stand on the south edge of the core. Signal pins are
on M4 (west edge) and M5 (north and south edges), the supply pins on M8 and M9. Positions
are the pin centres, measured from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Position (um)
   * - north
     - fail_valid, fail_data[33:0], fail_ready
     - M5
     - x 216.9 to 220.3
   * - south
     - result_valid, result_data[63:0], result_ready
     - M5
     - x 19.8 to 26.1
   * - west
     - core_clk, core_rst_n, ring_clk, ring_rst_n, ring_in_data, ring_in_frame,
       ring_out_data, ring_out_frame, power_good, power_request, scan_en,
       scan_mode, scan_out[7:0]
     - M4
     - y 42.6 to 44.4
   * - west
     - scan_in[7:0]
     - M4
     - y 85.2 to 85.9

The fail link enters at the centre of the north edge, above the engines. The result
port leaves at the south-west corner, beside the always-on block that holds the result
buffer.

Views
-----

``make handoff`` builds the views from the final database into ``build/rockwood/views``.
None of them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
   * - layout
     - ``rockwood.gds``
     - ``make gds`` (``flow/gds.py``), copied
   * - abstract
     - ``rockwood.lef``
     - ``write_abstract_lef`` in the typical model session
   * - late timing models
     - ``rockwood_slow.lib``, ``rockwood_typical.lib``, ``rockwood_fast.lib``
     - ``write_timing_model``, one session a corner
   * - early timing models
     - ``rockwood_slow_early.lib``, ``rockwood_typical_early.lib``, ``rockwood_fast_early.lib``
     - ``flow/views.tcl`` from the late model, one session a corner
   * - netlist
     - ``rockwood.v``, ``rockwood_supplies.v`` (with supply pins)
     - ``write_verilog`` in the typical model session
   * - parasitics
     - ``rockwood_slow.spef``, ``rockwood_typical.spef``, ``rockwood_fast.spef``
     - the final stage's extraction
   * - constraints
     - ``rockwood_func.sdc``, ``rockwood_sleep.sdc``, ``rockwood_shift.sdc``
     - ``write_sdc`` in the slow session of each mode
   * - power intent
     - ``rockwood.upf``
     - ``constraints/rockwood.upf``, copied

The abstract carries the supplies as pins on the whole M8 and M9 mesh of each net and
obstructions on M1 to M7.

Each corner has a late and an early timing model. The late model is written by
``write_timing_model`` and gives each output arc the block's latest path. The early model
is a copy of it in which every output arc (clock-to-output, and the combinational arcs
from core_rst_n and ring_rst_n) holds the block's earliest arrival and its transition at
the port, timed at each load of the table. Its setup and hold checks at the inputs and
its clock tree delays are those of the late model. A parent reads the late model for
setup and the early model for hold:

.. code-block:: tcl

   read_liberty -corner slow -max rockwood_slow.lib
   read_liberty -corner slow -min rockwood_slow_early.lib

A parent that times hold with the late model alone is optimistic at the outputs,
because at SS the earliest path to fail_ready is 103 ps faster than its arc on release
1.1, and 259 ps on release 1.4.

Each model is written in a session of its own corner, because with several corners
loaded the fast model takes the slow clock-to-output delays. The models leave out the
board's driving cell and 5 fF load, which the parent adds with its own, and carry no
derates. Their output tables are indexed by the total load on the pin, which includes
the pin's own capacitance in the model, and they assume an ideal edge at core_clk,
because the block is timed without a transition at its clock port.

``make check-views`` reads the views back as a parent would. The LEF loads with the kit's
technology, cell and SRAM LEFs, both netlists link against it with every port matching a
LEF pin, and every cell supply pin is connected in the netlist with supplies. The timing
models are placed in a parent that holds the block alone, the late ones read for -max and
the early ones for -min, and held to the block's own timing on the final database and
SPEF (func mode, without driving cell and derates). The check fails on a difference of
more than 5 ps. On release 1.2 the models agree within 0.39 ps for clock-to-output and
within 0.01 ps for the earliest arrivals, at every corner (fail_ready's earliest arrival
at SS: 1,118.00 ps). On release 1.4 they agree within 0.39 ps and 0.01 ps as well.
There fail_ready's clock-to-output at SS is 1,356.92 ps and its earliest arrival 1,097.96
ps. Its latest path runs from the sequencer's clamp_release register through the band's
repeaters to the band clamp, and its output margin at SS is 134 ps smaller than on
release 1.2.
On the release 1.1 database (commit 1beb8a5 with the early models added) the models agree within 0.01 ps for setup and hold at fail_data[0], fail_valid and
result_ready, within 0.43 ps for clock-to-output and within 0.01 ps for the earliest
arrival at fail_ready, result_valid and result_data[0], at every corner. The late model
is slightly early at the outputs because it evaluates the last stage against the total
load, where the block uses the extracted wire. The early model is timed on the extracted
wire itself.

The hold figures compared are the earliest arrivals at the outputs, from the core_clk
edge at its port, with 5 fF on each output. The last column is what a parent reads when
it takes the late model for -min as well.

.. list-table:: Earliest arrival at the outputs (ps), release 1.1 database
   :header-rows: 1

   * - Corner
     - Port
     - Block
     - Early model
     - Late model
   * - SS
     - fail_ready
     - 1197.34
     - 1197.34
     - 1281.77
   * - SS
     - result_valid
     - 867.95
     - 867.95
     - 890.96
   * - SS
     - result_data[0]
     - 956.21
     - 956.21
     - 978.93
   * - TT
     - fail_ready
     - 877.25
     - 877.25
     - 950.69
   * - TT
     - result_valid
     - 643.06
     - 643.05
     - 658.62
   * - TT
     - result_data[0]
     - 705.36
     - 705.36
     - 720.81
   * - FF
     - fail_ready
     - 689.35
     - 689.35
     - 757.35
   * - FF
     - result_valid
     - 515.62
     - 515.62
     - 526.97
   * - FF
     - result_data[0]
     - 560.13
     - 560.12
     - 571.00

The block's figures are without derates. With its 5% OCV the earliest arrival at
fail_ready at SS is 1137.48 ps, so the parent applies its own derates to the early model.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Voltage
     - Switched by
     - Feeds
   * - VDD
     - 0.7 V
     - always on
     - ring, sequencer, result buffer, region tracker, clock gate, synchronizers, clamps
   * - VDD_SW
     - 0.7 V
     - the board, on power_request
     - the analysis domain (u_analysis) and all 11 macros
   * - VSS
     - 0 V
     - common
     - both domains

Bumps are 16 um square on a 50 um grid, in two rows (y 18.47 and 68.47 um) and nine
columns (x 14.16 to 414.16 um). VDD has the west and east end columns (four bumps), and
VDD_SW and VSS alternate on the seven columns between them (seven bumps each). The
always-on band along the north edge is fed from the two VDD columns at its ends.

The block's static IR drop is held to 2.4% of the supply at the workload, which is 3% at
1.25 times the peak workload, measured from the bump sites. The chip's own drop from
the package to the bumps adds to it, because drops of the levels add. The chip's grid
above the bumps therefore gets what remains of the chip's total budget after the
block's worst rail at 1.25 times. On release 1.1's final database, sign-off
read VSS 2.13%, VDD_SW 1.44% and VDD 0.41% at the workload (the closure record), so the
worst rail at 1.25 times is about 2.7%, and the chip's grid above the bumps gets what
remains of its total budget after that. These rest on the requirements' macro power
estimates.

Power handshake with the board
------------------------------

The board switches VDD_SW on when power_request rises and raises power_good when the rail
is good. It switches the rail off when power_request falls and lowers power_good when it
has done so. power_good is asynchronous and is synchronized inside the block. When VDD_SW
is lost other than by a power-down, power_good must fall at least 6 ns before VDD_SW
leaves its operating range, so that the clamps and the domain reset are in place first
(Rockwood specification, section Clocks, resets and power). The block takes no power-up
command until it has seen power_good low after power_request fell, so a board may take as
long as it needs to switch the rail off. The board must keep VDD_SW on while scan_mode is
set, because the block holds power_request high and its clamps open in scan mode.

Resets
------

core_rst_n is shared with the fail-capture block, so that both start at a region
boundary. ring_rst_n is the ring's own reset. Both are active low and may be asserted
asynchronously. Each is synchronized in both edges inside the block, which takes two
cycles of its clock, and the block's ports are held inactive from the moment the pin
falls. core_rst_n and ring_rst_n must each be held low for at least four cycles of their
own clock, with the clock running.

Ring
----

The ring passes through the sixteen sites in order. Each site adds one ring_clk cycle of
delay. A host addresses the k-th site after it with a hop count of k and should repeat a
frame that comes back with the accepted bit clear. Ring ports are timed with 4 ns of
external delay on each side at 100 MHz.

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, in and out
     - Modes
   * - fail_*
     - core_clk
     - 0.5 ns
     - func
   * - result_*
     - core_clk
     - 0.56 ns
     - func, sleep
   * - ring_in_*, ring_out_*
     - ring_clk
     - 4 ns
     - func, sleep
   * - power_good, core_rst_n, ring_rst_n
     - asynchronous
     - bounded by 1.25 ns inside the block
     - func, sleep
   * - every port
     - both clocks at 10 ns
     - 4 ns
     - shift

Every port is driven by a BUFx4_ASAP7_75t_R and loaded with 5 fF in the block's timing.
Every block output leaves from the always-on region, through a clamp where its source is
in the analysis domain, so outputs stay defined while VDD_SW is off. fail_ready,
result_valid and power_request are held low by the raw core_rst_n, and ring_out_frame by
the raw ring_rst_n, from the pin's fall (power_request from release 1.4 on).

Test
----

scan_mode selects test mode: it opens every clock gate, bypasses the reset synchronizers,
holds the clamps open and holds power_request high. scan_en shifts. Chain k runs from
scan_in[k] to scan_out[k], and is shifted at 100 MHz on its clock. The ASAP7 scan flop
has only an inverted output, so every flop inverts the data, and a chain with an odd
number of flops returns the data inverted. Releases 1.3 and 1.4 add one flop to chain 6
(STATUS bit 8, between ``u_registers/sent_count[12]`` and ``sent_count[11]``), so that
chain's length and polarity differ from release 1.2, and patterns built for one fail on
the other.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Clock
     - Flops, release 1.2
     - Flops, releases 1.3 and 1.4
     - Output, releases 1.3 and 1.4
   * - 0 to 4
     - analysis (VDD_SW)
     - core_clk
     - 1,808 each
     - 1,808 each
     - true
   * - 5
     - analysis (VDD_SW)
     - core_clk
     - 1,804
     - 1,804
     - true
   * - 6
     - always-on (VDD)
     - core_clk
     - 905 (inverted)
     - 906
     - true
   * - 7
     - always-on (VDD)
     - ring_clk
     - 87 (inverted)
     - 87
     - inverted

Each build writes its chain report (``reports/scan_chains.txt`` of its build folder). The
ECO stage traces the chains of the changed database from each scan_in to its scan_out and
writes the report of the revision in the same form.

Memory BIST is started and read through the BIST and BIST_FAIL registers of the ring.

Spare cells and metal-only changes
----------------------------------

The base layers hold 29 groups of spare cells, so that a late logic fix can be made in
metal alone. Each group is locked in place ahead of global placement, and the design's
cells are placed round it. In the analysis domain the groups stand on a grid of 40 um by
40 um over its rows (20 groups, two rows of ten). A grid point that falls on a macro is
moved sideways into the nearest channel. The always-on domain has two groups in the west
block and seven along the north band, 60 um apart, so that a fix in always-on logic or in
a clamp finds a spare on its own rail. Every group holds the same mix, taken from the
cells that the netlist uses most, all RVT:

.. list-table::
   :header-rows: 1

   * - Cell
     - A group
     - VDD_SW (20 groups)
     - VDD (9 groups)
   * - BUFx2, INVx1
     - 4 each
     - 80 each
     - 36 each
   * - NAND2x1, NOR2x1
     - 3 each
     - 60 each
     - 27 each
   * - AND2x2, AO21x1, AOI21x1, OAI21x1
     - 2 each
     - 40 each
     - 18 each
   * - XOR2x2, XNOR2x2
     - 1 each
     - 20 each
     - 9 each
   * - TIEHIx1, TIELOx1
     - 1 each
     - 20 each
     - 9 each
   * - SDFHx1 (scan flip-flop)
     - 3
     - 60
     - 27
   * - TIELOx1 holding the inputs
     - 5
     - 100
     - 45

That is 986 cells (680 on VDD_SW, 306 on VDD) and 102.3 um2, 1.2% of the logic cells.
Every input of a spare is tied low through the group's own tie cells (at most 12 inputs a
tie cell), the clock pin of a spare flip-flop too, and every output is open. Spares are
named ``spare_gNN_TYPE_K`` (``spare_g07_nand2_1``), are in no scan chain and are marked
dont_touch, so that resizing, buffering, hold repair and the Vt swap leave them alone.
``make spare-list`` writes the spares of a final database with their master, supply and
place, and is what a change reads.

On release 1.2 (the run recorded in the release 1.2 record), every logic cell of the
always-on domain lies within 29.6 um of a group of its own domain, and 99.98% of the
analysis domain's within 30 um (farthest 30.7 um), as ``make check-figures`` reports.

The fill of both domains carries decap ahead of the router. On release 1.2 that is
10,055 decap cells on VDD (2,822.4 um2) and 42,765 on VDD_SW (7,805.6 um2). The kit's
Liberty has no decap cell, so the timer gives decap no leakage. The workload's power read
58.40 mW at sign-off, against 58.71 mW on release 1.1.

``make eco-metal CHANGE=FILE`` applies a change file to a routed release database in a
build folder of its own. The file holds ``net NAME`` (a new signal net, for a spare's
output), ``disconnect INST PIN``, ``connect INST PIN NET`` and ``ungated INST PIN`` (the
clock pin must reach its clock port through buffers and inverters alone) and ``clamp INST``
(an always-on AND2 that reads a switched net) lines. The stage refuses any other change, a
new net that exists already or lacks a driver or a load, a clock pin behind a clock gate
where ``ungated`` is given, an always-on cell that reads a switched net without ``clamp``,
and a declared clamp without exactly one switched input and one input driven from
clamp_release through buffers. It routes only the changed nets
with every other net held as fixed metal, within ``ECO_LAYERS`` (M2 to M4 by default, by
the route guides and a blockage over the die on the layer above, which is taken off the
routed database), leaves the fill alone, writes the revision's chain report and streams
the GDS. ``make eco-masks`` lists the GDS layers on which the change differs from the
base. Its base check holds every
instance's name, master, orientation and place, and the GDS top cell's cell instances, to
the base. ``make eco-trial`` writes a trial change from the release database, and
``signoff/rockwood_eco.toml`` signs off the changed copy with a frozen base: the cells,
fill included, in the same places, and the mesh layers V7 to M9 unchanged. M1 is not held,
because each new connection to a spare lands a V1 via on the spare's M1 pin. A spare flip-flop
that takes over a register bit gets its clock from the leaf of the register it replaces and
its place in the scan chain. The trial on release 1.2 (the ECO trial record) re-drove three gates and one register bit
from spares, routed 18 nets with 13 held neighbours in 6 min 35 s at 12 threads, passed its base
check, and read SIGNOFF PASS with the base frozen.

Revisions
---------

Releases 1.3 and 1.4 are metal revisions 2 and 3 of the release 1.2 base. Their cells,
fill, ports, pins and outline are those of release 1.2, and only the lower metal masks
differ. Release 1.4 holds the change of release 1.3 and replaces it. The releases are told
apart as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
     - Release 1.4
   * - ID
     - 0x524B0001
     - 0x524B0002
     - 0x524B0003
   * - STATUS bit 8
     - reads 0, writes to STATUS ignored
     - lost region since cleared (Rockwood interface, section Register ring)
     - as release 1.3
   * - power_request with core_rst_n asserted outside scan mode
     - high until the synchronized reset clears the sequencer (three core_clk edges)
     - as release 1.2
     - low from the pin's fall
   * - a core reset during a ring read
     - clears the held read data while the ring node may load it
     - as release 1.2
     - sets the error bit alone
   * - clamp of fail_ready
     - west block, reset gate 53 um from the pin
     - as release 1.2
     - band, clamp and reset gate within 20 um of the pin
   * - scan chain 6
     - 905 flops, output inverted
     - 906 flops, output true
     - as release 1.3
   * - masks
     - all
     - M1, V1, M2, V2, M3, V3 and M4 new, the rest as release 1.2
     - M1 to M5 and V1 to V4 new, the rest as release 1.2
   * - views
     - ``make handoff`` (``build/rockwood/views``)
     - ``make eco-handoff ECO_REV=rev2`` (``build/rockwood_rev2/views``)
     - ``make eco-handoff`` (``build/rockwood_rev3/views``)

A revision is made from the release 1.2 build. ``make eco-design`` applies the revision's
patch (``eco/rev3.patch``, RTL and benches, the whole change against release 1.2) to a
copy in ``build/rockwood_rev3/src``, and ``make eco-synth`` synthesises the copy with the
base's script into the equivalence reference. ``make eco-metal`` applies the change file
``eco/rev3.txt`` to a copy of the routed database. ``ECO_REV=rev2`` selects release 1.3's
patch, change file and configuration instead, which ``make signoff`` no longer builds.

Release 1.4 uses these spares, with the nine nets of release 1.3 that it keeps and nine
new ones:

* Group 1 (west block): the nine cells of release 1.3 for STATUS bit 8 and ID bit 1, an INV
  and a NAND2 that put ~(request_q & core_rst_n) on the input of power_request's gate, and
  an INV that gives read_data's clock gate (``u_registers/_736_``) the execute condition
  as its enable. The first INV's output, request_q, also feeds POWER bit 4 in place of the
  port. Release 1.3's NOR2 for ID bit 0 is not used, so bit 0 reads 1.
* Group 26 (band, beside the fail_ready pin): two AND2, the clamp (raw_fail_ready and
  clamp_release) and the reset gate (core_rst_n), which drives the port's output buffer.
  The clamp also feeds the region tracker's accepted flag.
* Group 15 (analysis domain): a buffer that repeats raw_fail_ready toward the band, and
  group 13's toward the west block's clamp.
  Groups 23, 24 and 25 (band): three buffers that carry clamp_release from the west block.

The west block's clamp of release 1.2 still feeds the fail_ready bit of STATUS, and the
old reset gate ``_09_`` drives nothing. The sleep constraints hold the clamps by name, so
the revision adds ``constraints/sleep_rev3.sdc``, which holds the band clamp's enable at
0 as well; its sign-off reads it after the base's sleep SDC, and ``make eco-handoff``
writes it into the revision's sleep view. ``signoff/rockwood_rev3.toml`` signs the revision
off with the base frozen, and ``make eco-own-checks`` runs the project's own checks on its
netlist with its chain report, ``make check-band`` among them. ``make signoff`` builds the
base, its own checks and sign-off, then the revision and its own checks and sign-off.
Release 1.4 is the signed-off release: in its release run, one ``make signoff`` from a
clean checkout of commit de053f8, the base and the revision read SIGNOFF PASS with every
own script passing, and on that build the revision's ``--release`` run read SIGNOFF PASS
and its views passed ``make eco-check-views`` (the release 1.4 record, Release run).

Open misses
-----------

Releases 1.2, 1.3 and 1.4 have no open miss at sign-off. Release 1.4 keeps release 1.2's
margins below, and fail_ready's output margin at SS is +17.6 ps at sign-off (release 1.2: +151 ps),
on the path from clamp_release through the band's repeaters. Release 1.2 reads SIGNOFF PASS in every mode (func, sleep, shift) and
corner (SS, TT, FF). Its smallest margins are setup +0.3 ps at SS (``u_uf1``'s op_union
register to the enable of a ``u_solve`` clock gate), hold +1.6 ps at FF (a ``u_uf1``
register to a register file's write address, in func and shift) and the worst data slew
309.8 ps against 320 ps. All are internal paths, not port paths. Release 1.1 (commit
7eefa31) read setup +21.2 ps and hold +0.8 ps. Release 1.0 (commit 7538116) was not signed
off; the closure record gives it.
