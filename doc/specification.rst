Rockwood specification
======================

Rockwood is the redundancy analyzer of one test site in the fail-processing ASIC of a
wafer-level memory test system. It takes the fail records of one memory region at a time
from the fail-capture block, finds a repair that covers every fail with the fewest spare
lines, or finds that the region is irreparable, and sends the result to the host
interface. Sixteen copies sit side by side, joined by a daisy-chained register ring.
Between touchdowns the board switches off the analysis rail (VDD_SW) of an idle site,
while the always-on logic on VDD keeps the ring, the results and the power sequencer
alive.

The block is one flat level, ``rockwood``, in ASAP7 at 800 MHz, with about 50,000
standard cells and 11 SRAM macros. The must-repair rule, the short line IDs, the parent
and child classification and the exhaustive search follow "A BIRA for Memories With an
Optimal Repair Rate Using Spare Memories for Area Reduction", sections IV and V. Ports,
ring registers and result words are specified in the Rockwood interface. The reference
model (``model/rockwood_model.py``) follows this specification and gives the testbench
its expected results.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Domain
     - Unit
     - Instances
     - Contents
     - Macros
   * - VDD_SW
     - link_input
     - 1
     - pin registers, row and column hash, routing to the collecting bank
     -
   * - VDD_SW
     - line_map
     - 4
     - 64 sets of 8 ways of 32 bits (row and column map of each bank)
     - fakeram7_64x256
   * - VDD_SW
     - bank_ingest
     - 2
     - map lookup, counts, line IDs, must-repair marking, fault-list append
     -
   * - VDD_SW
     - fault_list
     - 2
     - 256 words of four 16-bit faults
     - fakeram_256x64
   * - VDD_SW
     - union_find
     - 2
     - union and find with rank and path compression, group numbers, repair marks
     - 2 x fakeregfile_128x64
   * - VDD_SW
     - solve_control
     - 1
     - bank order, union pass, early outcomes, solve cycle count
     -
   * - VDD_SW
     - group_gatherer
     - 1
     - group numbering, copy in group order, engine loads, group records, marking,
       result words
     -
   * - VDD_SW
     - solver_engine
     - NUM_ENGINES
     - one group of up to 24 faults, parent and child classification, exhaustive search
     -
   * - VDD_SW
     - recombiner
     - 1
     - min-plus combination, row-count choice, backtrack
     - fakeregfile_64x64
   * - VDD_SW
     - mbist
     - 1
     - March C- over all 11 macros
     -
   * - VDD
     - register_ring, ring_registers
     - 1
     - ring node, ring registers, four-phase handshake between ring_clk and core_clk
     -
   * - VDD
     - power_sequencer
     - 1
     - power states, domain clock gate enable, clamps, domain reset
     -
   * - VDD
     - region_tracker
     - 1
     - region-open bit, pending region tags, lost-region results
     -
   * - VDD
     - result_buffer
     - 1
     - two result entries of five 64-bit words
     -

NUM_ENGINES is a parameter of ``rockwood`` in the range 6 to 10. It is set to 6, the
value that brings the synthesized block nearest 50,000 cells (see Size).

Region flow
-----------

The two banks alternate. One bank collects a region while the other solves the previous
region, and bank 0 collects first after reset. A bank is cleared before it collects (64
writes to each map), because the maps are read before they are written and the memories
power up with random contents. If the solving bank is still busy when a region ends,
fail_ready stays low until that bank is free.

The spare counts Rs and Cs (0 to 8 each) are taken from the SPARES register when the
first record of a region is accepted, and are fixed for that region.

Collect
~~~~~~~

The row map set index is ``R[5:0] ^ R[11:6] ^ {2'b00, R[15:12]}`` and its tag is
``R[15:6]``. The column map set index is ``C[5:0] ^ C[11:6]`` and its tag is ``C[11:6]``.
Each 256-bit map word holds the eight ways of one set, way w in bits [32w+31:32w].

.. list-table:: Map way
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid
   * - 30:21
     - tag in the row map
   * - 26:21
     - tag in the column map, with bits 30:27 zero
   * - 20:13
     - line ID
   * - 12:9
     - fail count, saturating at 15
   * - 8
     - must-repair
   * - other bits
     - zero

Records are processed in order, each as if alone:

1. If the region is already irreparable or host, the record is ignored. The first event
   that makes a region irreparable or host decides its status.
2. The row and the column are looked up in their maps. If either is found and is
   must-repair, the record is dropped and nothing changes.
3. A line that is not found is allocated the lowest free way of its set and the next
   line ID of its side, with a count of 1, and its union-find node is written. A set
   with no free way makes the region host, and a 257th line on one side makes it
   irreparable. The row side is checked before the column side, and on each side the
   full set is checked before the line count.
4. A line that is found has its count raised by one.
5. A row whose count exceeds Cs, or a column whose count exceeds Rs, becomes
   must-repair, including at allocation.
6. If neither line is must-repair, the fault (row ID, column ID) is appended to the
   fault list. More than 2 x Rs x Cs appended faults make the region irreparable, and
   the count saturates at that limit.

No repairable region reaches the fault limit of step 6 or the 256 lines of step 3. A full
map set can occur in a repairable region, and is therefore reported as host and never as
irreparable.

Solve
~~~~~

The must-repair lines are taken first. With Rm must-repair rows and Cm must-repair
columns, this leaves Ra = Rs - Rm spare rows and Ca = Cs - Cm spare columns. A negative
count makes the region irreparable. The rest of the solve has five steps:

1. Union pass. The fault list is walked in order. A fault survives when neither of its
   lines is must-repair, and each survivor unions its row and column node. More than
   Ra x Cs + Ca x Rs survivors make the region irreparable, because a spare row covers
   at most Cs of them and a spare column at most Rs.
2. Gather. The survivors are walked again. Each finds its root, and a root that is not
   yet grouped gets the next group number in its rank field and its grouped bit set.
   More groups than Ra + Ca make the region irreparable, because each group needs a line
   of its own. A group of more than 24 faults makes the region host. Group sizes are
   judged after the walk, so a region with too many groups is irreparable whatever their
   sizes. The survivors are then copied group by group, in list order within a group,
   into free fault-list words.
3. Search. Groups go to engines largest first, with ties going to the lower group number,
   and a freed engine takes the next group. An engine numbers the group's rows and
   columns in order of first appearance and classifies its faults. A fault is a parent
   when it shares neither its row nor its column with an earlier parent, and a child
   otherwise. More parents in all groups than Ra + Ca make the region irreparable. The
   engine enumerates the subsets of the group's rows, or of its columns where those are
   fewer, one subset a cycle in ascending order of the subset mask. For each row count r
   from 0 to 8 it keeps the fewest columns that cover the rest, and replaces a kept
   value only on a strict improvement. The vector F(r) is then made non-increasing in r,
   keeping the subset of the smallest row count that reaches each value.
4. Recombine. The vectors are combined by min-plus in group-number order. The choices of
   each step are kept in the register file, with ties going to the smallest row count
   for the newer group. The row count R is the one with R at most Ra and F(R) at most Ca
   that needs the fewest spares R + F(R), with ties going to fewer rows. The choices are
   then followed back. The kept subset of each group for its row count gives the lines
   of that group, and these lines are marked in the union-find nodes.
5. Result. The must-repair and marked lines are read out in ascending line ID order,
   rows before columns, with their addresses taken from the reverse address fields of
   the nodes.

A connected group of 24 faults has at most 25 lines. Its smaller side therefore has at
most 12 lines, and the search takes at most 4,096 cycles.

Union-find node
~~~~~~~~~~~~~~~

Row nodes and column nodes are kept in separate register files. Each 64-bit word holds
two 32-bit nodes, and node n is in word n/2.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - grouped
   * - 30
     - repair
   * - 29
     - must-repair
   * - 28:13
     - reverse address (row, or column zero-extended)
   * - 12:9
     - rank, or group number once grouped
   * - 8:0
     - parent (side bit, then line ID)

Union is by rank. On equal rank, the root of the column node's set is linked under the
root of the row node's set, and the rank of that root rises by one. Either root can be a
row or a column node. Every node on a find path other than the root is rewritten to
point at the root. The find loop takes one pointer step a cycle, and a write-to-read
bypass covers a node written in the cycle before.

Solve schedule
~~~~~~~~~~~~~~

The solve time of a region is counted from the cycle in which its bank starts solving to
the cycle in which result word 0 is written, and is reported in the result header. Word 0
is written at the start of the node scan, so the scan and words 1 to 4 (about 150 cycles)
follow it. The reference model counts the same cycles from the schedule below, step by
step, for every region it solves. The table gives each step's cycles approximately, and
a step with nothing to do takes none.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Worst repairable region
   * - union pass
     - 2 for a fault on a must-repair line, otherwise 2 + La + Lb + the path rewrites,
       where La and Lb are the pointer steps to the two roots, with one more cycle when
       two roots of equal rank are on the same side, and 3 at the end
     - about 350 for 128 faults
   * - gather walk 1
     - 2 + L + (L - 1) for each survivor, with one group request at a time
     - 320
   * - rank and copy
     - G + 2, then four cycles for each staging word of three survivors
     - 193
   * - search
     - the largest group first, n + 14 + 2^k from its load start, with later groups
       loaded while it runs and each record written back in 6 cycles
     - 4,115
   * - vectors and combine
     - 9 cycles a group, then 9 for the row count
     - 151
   * - marking
     - 3 record reads and one fault a cycle for each group
     - 182
   * - total to word 0
     -
     - about 5,300

A region is collected at two cycles a record, so a region of 1,024 fails is collected in
2,048 cycles plus the map clear, well inside the solve time of the other bank.

Clocks, resets and power
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Used by
   * - core_clk
     - 1.25 ns
     - always-on logic directly, the analysis domain through the domain clock gate
   * - ring_clk
     - 10 ns, asynchronous to core_clk
     - the ring node only
   * - shift mode
     - both clocks at 10 ns
     - scan shift

Crossings between the two clocks use two-stage synchronizers and a four-phase request and
acknowledge handshake with held data. Each crossing is bounded by a maximum delay of one
core_clk period.

core_rst_n and ring_rst_n are active low. Each is sampled by a two-flop synchronizer in
its own clock domain, so that both its assertion and its release reach the registers as
an ordinary synchronous reset. Every register resets synchronously, because the ASAP7
scan flops have no asynchronous reset. A raw reset would otherwise reach the data inputs
of some registers before a clock edge and others after it. The raw reset also gates the
ports, so that no port accepts a transfer while the logic behind it is in reset, as long
as the reset is held low for the time given in the Rockwood integration notes, section
Resets. The raw core_rst_n holds power_request low as well, outside scan mode, so that
the board sees no supply request while the sequencer is in reset, even with core_clk
stopped. The POWER register reads the sequencer's request without that gate, so that the
raw pin reaches no register.

The analysis domain has its own synchronous reset from the sequencer, combined with the
core reset. The sequencer moves the domain through the states below. Commands are
written to the POWER register, and a state ignores any command that it does not list.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - power_request
     - Domain
     - Next state
   * - OFF
     - 0
     - 0
     - clock gated, reset, clamped
     - REQUEST on a power-up command
   * - REQUEST
     - 1
     - 1
     - clock gated, reset, clamped
     - RESET when the synchronized power_good is high, also when a command comes in the
       same cycle, which is then ignored, and otherwise WAIT_LOW on a power-down or abort
       command
   * - RESET
     - 2
     - 1
     - clock running, reset, clamped
     - RELEASE after 16 cycles
   * - RELEASE
     - 3
     - 1
     - clock running, reset, clamps released
     - RUN after 2 cycles
   * - RUN
     - 4
     - 1
     - running
     - DRAIN on a power-down command, DOWN on an abort
   * - DRAIN
     - 5
     - 1
     - running, no new region accepted
     - DOWN when no region is pending, after at least 4 cycles, or on an abort
   * - DOWN
     - 6
     - 1
     - clock running, reset, clamped
     - WAIT_LOW after 2 cycles
   * - WAIT_LOW
     - 7
     - 0
     - clock gated, reset, clamped
     - OFF when the synchronized power_good is low

After power_request falls, and after core_rst_n, the sequencer waits in WAIT_LOW for
power_good to be seen low, so that a quick power-up never takes the power_good of the
previous supply cycle. If power_good falls in RESET, RELEASE, RUN, DRAIN or DOWN, the
clamps and the domain reset are applied within four core_clk cycles of power_good
falling, the clock gate closes, the error bit is set and the sequencer goes to WAIT_LOW.
Every pending region is then reported as lost. An abort reports pending regions in the
same way.

Pending regions and lost results
--------------------------------

The always-on region tracker holds the region-open bit and the tags of up to two pending
regions. An accepted record without last sets the bit, and one with last clears it. A
record accepted while the bit is clear starts a region, and its tag becomes pending. A
pending tag is removed when the analysis domain completes the result entry of that
region.

On a power loss or an abort, every pending tag becomes a lost-region result, which goes
into the result buffer ahead of any new result. A result entry that is being written when
the clamps close is discarded. The region-open bit keeps its value, and the remaining
records of an interrupted region are dropped, because its tag has already been reported
lost. The results seen at the ports in these cases are given in the Rockwood interface,
sections Power sequence and Resets.

Each lost-region result advances the lost-region count of COUNTS. From release 1.3 it
also sets STATUS bit 8 in the same cycle, a bit that only core_rst_n and a ring write of
1 to it clear, so that the host learns of lost regions without keeping a copy of COUNTS.

Floorplan
---------

The core area follows from the cell area of the first synthesis and the macro area at
53% utilization. The macro area is 8,987 um2: four fakeram7_64x256 of 1,556 um2, two
fakeram_256x64 of 702 um2, four fakeregfile_128x64 of 281 um2 and one fakeregfile_64x64
of 234 um2. The first synthesis at six engines, with scan flops, gave 9,296 um2 of cells,
so the core is (9,296 + 8,987) / 0.53 = 34,500 um2. At 5:1 that is 415 um by 83 um. On the
row and track grid, the core is 417.4 um by 82.6 um, inside a die of 421.7 um by 86.9 um.

From west to east, the core holds:

1. The always-on west block, 24 um wide and the full height. It contains the ring, the
   sequencer, the result buffer, the domain clock gate, the reset synchronizers and the
   clamps. The ring, clock, reset, power and scan pins are on the west edge, and the
   result link pins on the south edge below the block.
2. The recombiner and its register file.
3. Bank 0. From the centre outward, the row map and the column map are mirrored so that
   their pin edges face the ingest logic between them. The fault list follows, and then
   the two union-find register files, facing each other across the find logic. The maps
   draw the most power, and this order places them between VDD_SW bumps rather than at
   a strip end.
4. The centre, with link_input under the fail link pins, the gatherer and the engines.
5. Bank 1, the mirror image of bank 0.

Macros are placed flush with the south core edge, which leaves a logic channel to the
north. Each pin edge keeps room for the hold buffers of the macro inputs (see Size). The
always-on region is the west block plus a band 4.3 um high along the full north edge. The
band holds the clamp of fail_ready and its reset gate within 20 um of the pin, and carries
the VDD straps from the east end to the west block. The region is a fence with its own
rows, rails and straps. The last 10.8 um of the core at the east end has no rows and
carries VDD from the east bumps up to the band. All other rows belong to the analysis
domain, and a gap of a few rows separates them from the always-on rows.

The power grid uses rails on M1 and M2 in each domain, straps on M5, M6 and M7, and a mesh
on M8 and M9. Signals are routed on M2 to M7. Bumps lie on a 50 um grid. VDD has bumps
only in the west and east end columns, and VDD_SW and VSS alternate on the rest. Strap
widths and pitches are set from the IR estimate at the power grid stage, with the power
of the workload and a macro power of 1.5 mW for each single-port macro and 1.0 mW for
each register file. The macro powers are estimates.

Timing
------

The find loop is the critical loop. In one cycle it contains a parent read, the half-word
and side select, the root compare, the next address select and the read address of
either union-find register file. At SS the loop has 1,225 ps after uncertainty. In its
typical view the register file reads in 218 ps and needs 50 ps of setup. With the 10%
derate applied to a typical-only view, these become 240 ps and 55 ps, which leaves about
930 ps. After 5% OCV on the logic, about 880 ps remain for about ten gate levels and the
wires. The two register files and the loop logic must therefore be placed within about
40 um of each other. These figures rest on a typical-only SRAM view and are estimates.

Each engine is pipelined over four stages (other-side lines needed, partial counts, row
and column counts, compare and update) and still checks one subset a cycle. Port paths
end or start in a register next to the pin, and the clamps add one gate to output paths.

Test
----

Full scan uses separate chains for each domain and clock: the analysis domain on
core_clk, the always-on logic on core_clk and the always-on logic on ring_clk. No chain
is longer than 2,000 flops, and the synchronizer flops are not scanned. The chains are
inserted after synthesis by the project's scan script and stitched by location after
global placement.

scan_mode has the following effects:

* every clock gate is opened
* the reset synchronizers are bypassed, and the analysis domain reset is released
* the clamps are held open and power_request is held high, so that shifting the
  sequencer's flops changes neither

VDD_SW must stay on in scan mode. Memory BIST runs March C- on each macro in turn, and is
started and read through ring registers.

Revisions
---------

Release 1.2 is the base. Release 1.3 is its metal revision 2: the base layers are
unchanged, and spare cells of the west block, connected in metal, make ID read 0x524B0002
and add STATUS bit 8 (Rockwood interface, section Register ring). The bit's register is a
spare scan flop on an always-on core_clk leaf with no clock gate between it and core_clk,
reset through its next-state gate like the rest of the always-on logic, and stitched into
always-on chain 6, which then holds 906 flops. The frozen RTL, testbench and scripts of
release 1.2 stay as they are, so that make rebuilds its database. The change is kept as a
patch of the RTL and benches, applied to a copy in the build folder, and as a change file
of connections for the metal-only ECO stage. Both are described in the integration notes.

Release 1.4 is metal revision 3 of the same base. It carries the change of release 1.3,
reads ID 0x524B0003, and adds three changes, again from spare cells connected in metal:

* power_request is held low by the raw core_rst_n, and POWER bit 4 reads the
  sequencer's request without that gate (Clocks, resets and power).
* The read data register is loaded only when a ring command executes. A command lost to
  a core reset sets the error bit alone, so the held data does not change while the ring
  node may be loading it.
* The clamp of fail_ready and its reset gate are spares of the band's group beside the
  pin (Floorplan). The west block's clamp of release 1.2 still feeds the fail_ready bit
  of STATUS.

The patch and change file of release 1.4 hold the whole change against release 1.2, so
the release is one ECO on the base database.

Size
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimated cells
   * - solver engines, 8 x 4,200
     - 33,600
   * - two banks (ingest and union-find)
     - 6,400
   * - link_input, gatherer, recombiner, mbist
     - 5,800
   * - always-on logic
     - 3,400
   * - total
     - about 49,000

The first synthesis, with scan flops, gave about 4,800 cells an engine, 71,908 cells in
all at eight engines and 61,579 at six. The line maps hold the whole 256-bit set word for
the write-back, because the macro has no write mask. The gatherer multiplexes the wide
outputs of the engines. Both are therefore larger than estimated.

The flow adds cells that synthesis does not count. These are hold buffers at the 1,926
macro inputs, hold buffers on scan paths, and the clock tree. The fakeram inputs need
about 50 ps of hold at every corner, which takes about five buffers each. Hanging the
macro clock pins on the register tree after it is built, with the clock wires estimated
on M5, roughly halves the hold buffers.
