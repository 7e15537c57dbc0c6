Design review
=============

The plan was reviewed before design work by engineers who had no part in it and who
worked concrete cases through it. A second reading of the plan added cases R12 to R15.
Each finding below changed the plan or the design, and each names the test or run that
shows the fix. A run named as a bench run is one of the runs listed in
``design.json`` and is checked against the reference model.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Rs = Cs = 2 with rows 0 and 1 must-repair leaves Ra = 0 and Ca = 2 and one
       surviving fault (5,5). A bound of 2 x Ra x Ca calls the region irreparable,
       although rows 0 and 1 with column 5 repair it. At 8 and 8, two must-repair
       columns and 112 survivors fail the same way.
     - high
     - The survivor bound is Ra x Cs + Ca x Rs.
     - Bench cases ``r1_a`` and ``r1_b`` (run ``test=review``).
   * - R2
     - A 300-fail bit line kept allocating row IDs and map ways after it turned
       must-repair, so IDs or a map set ran out and the spare column went unreported.
     - high
     - A record on a must-repair line changes no count and allocates nothing on the
       other side.
     - Bench case ``r2`` with a 300-fail bit line and a 300-fail word line.
   * - R3
     - 1,032 fails on 129 rows and 129 columns, eight a line, overflowed the fault list
       and a wrapped count reported a repair of an irreparable region.
     - high
     - The append count saturates. More than 2 x Rs x Cs appends or 256 lines on one
       side is irreparable, a full map set is host, and records are accepted up to last
       in every case.
     - Bench cases ``r3_overflow``, ``r3_fullset`` and ``r3_lines257``.
   * - R4
     - Ten single-cell groups with eight engines left two groups without an engine, and
       reusing an engine lost the subsets and line IDs needed by the backtrack.
     - high
     - Survivors are copied in group order into free fault-list words, engines take
       groups largest first, and each finished group's record is written back before
       the engine is reused.
     - Bench cases ``r4_groups9`` and ``r4_groups16``, with the model's cycle count.
   * - R5
     - Scan shift moved the sequencer's flops, so the clamps closed at random and
       zeroed the scan outputs of switched chains, and power_request toggled.
     - high
     - scan_mode holds the clamps open and power_request high. VDD_SW stays on in
       scan mode.
     - Scan shift simulation through every chain (``make check-scan``), run on the final
       netlist. It also checks that power_request stays high and every clamp open.
   * - R6
     - For fails (1,1), (1,2), (1,3), (2,1), (3,1) the smallest fitting row count
       gives three columns, while row 1 with column 1 needs two spares.
     - medium
     - The recombiner picks the row count that minimises R + F(R), ties to fewer rows.
     - Bench cases ``r6_cross`` and ``r6_tworow``, and the engine unit bench.
   * - R7
     - An abort or power loss after three of five result words left a partial entry.
       Power loss in the request, reset and release states was not handled.
     - medium
     - A result entry becomes visible only when its last word is written and is
       discarded on clamping. Loss of power_good is handled in every state after
       request.
     - Bench run ``test=power``, and the isolation simulation (``make check-isolation``),
       run on the final netlist.
   * - R8
     - power_good fell at record 300 of 600, and after power-up the cleared bank took
       records 300 to 600 as a whole region with the same tag.
     - medium
     - An always-on region-open bit drops records up to the next last. The fail-capture
       block shares core_rst_n, and the first result after that reset is flagged.
     - Bench runs ``test=power`` (loss in mid-region) and ``test=resets`` (core_rst_n
       in mid-region).
   * - R9
     - The 1,926 macro inputs need about five hold buffers each at every corner, plus
       scan hold buffers, which no cell budget held.
     - high
     - The cell estimate states them, pin edges keep room, and macro clock pins are
       hung on the register tree after the tree is built.
     - Hold-buffer counts in the run records: 9,317 after global route in the first full
       pass (``runs/first_full_pass.rst``), counted by ``make check-figures``.
   * - R10
     - Bank 1's maps at the east end drew VDD_SW from one bump 50 um away, about 3.4%
       drop at 1.25 times the peak.
     - medium
     - Maps sit toward the centre and register files and fault lists at the ends.
       Straps are sized from an IR estimate at the floorplan stage, and the sources
       are a bump wide.
     - Sign-off's IR check at the bump sites on the routed design (VSS 2.06%, VDD_SW
       1.39%, VDD 0.28% at the workload), and ``make check-ir`` with the workload's
       activity and the drop along the VDD band (``runs/first_full_pass.rst``).
   * - R11
     - A 4-bit rank field cannot hold 16 group numbers and an unassigned state, so a
       rank-3 root read as group 3 and unrelated groups merged.
     - medium
     - A grouped bit (bit 31 of the node) marks assigned roots.
     - Bench case ``r11`` with 16 groups and roots of several ranks.
   * - R12
     - Region 5 is solving and region 6 waits in the other bank when power_good falls
       or the host aborts. No entry is being written, so nothing is reported as lost,
       and after power-up the region-open bit is clear. Tags 5 and 6 never get a
       result. A one-record region never sets the region-open bit at all.
     - high
     - The always-on region tracker keeps the tag of every accepted region until its
       result entry is complete. On power loss or abort every pending tag is reported
       as a lost region, ahead of new results.
     - Bench run ``test=power``: a loss with two entries in the buffer, a solved region
       waiting for an entry and an open region, one-record regions pending, a pending
       region in DRAIN, and an abort.
   * - R13
     - core_rst_n asserted asynchronously reached the D inputs of synchronously reset
       registers in one cycle, so result_valid could load 1 while address bits loaded
       0 or went metastable, and the host took a wrong repair address.
     - high
     - Both edges of each reset are synchronized in their own clock domain and timed as
       ordinary paths. Ports are gated by the raw reset so that no transfer is accepted
       while it is asserted.
     - Bench run ``test=resets``, and the timing of the synchronized reset in every
       mode.
   * - R14
     - With a toggle or level handshake, a reset of one clock domain alone repeated the
       last ring command or executed one from cleared data.
     - medium
     - A four-phase handshake. After a core reset alone, a request that is already
       high is acknowledged with an error and not executed. After a ring reset alone,
       the ring side waits for acknowledge low before its next request.
     - Bench run ``test=resets`` (each reset alone during a ring command).
   * - R15
     - After a power-down the board still held power_good high, and a power-up 1 us
       later saw the old power_good, released the domain and lost the region when the
       rail collapsed.
     - medium
     - After power_request falls the sequencer waits until the synchronized power_good
       is low before it acts on a power-up command. The integration notes state the
       handshake.
     - Bench run ``test=power`` (quick power-up with a late power_good fall).

Findings from the first full pass
---------------------------------

Reading the first routed pass and its sign-off run gave four more findings. Each has
a fix in the flow or the RTL and names the run that covers it. The closure record
(``runs/closure.rst``) gives the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - Global route read +10.1 ps on the clock-gate enables in ``u_ingest1`` fed by
       the row map's hit flag, where sign-off read -34.5 ps on extracted wires. The
       gate's clock pin sits high in its branch and arrives early.
     - high
     - Repair at the tree and at global route keeps a setup margin of 60 ps over
       the estimate, and the spread between the estimate and the extracted wires is
       measured on the worst endpoints of a routed database.
     - Closure run, setup at SS in every mode; the estimate spread in the closure
       record.
   * - L2
     - The four-state simulation of the second pass's netlist failed. The gatherer's
       collect counter has no reset and is loaded in the cycle that the schedule
       leaves idle. Synthesis merged that load into the counter's own feedback (Q or
       not Q), which an unknown start never resolves, so its first collect gave
       unknown results.
     - high
     - The collect counter takes the reset.
     - Unit bench of the gatherer (the counter is known from the reset on), and
       ``check-xprop`` on the final netlist.
   * - L3
     - Detailed routing took 2 h 54 min at eight threads, with 28,073 markers after
       its first pass, and the ECO on the routed database rerouted the whole block.
     - medium
     - The ECO locks every unchanged cell around legalisation and destroys only the
       wires of nets whose pins changed or moved; it splits no tie net and repairs
       hold to zero, so that a clean route passes through it unchanged. The router
       writes its markers after each pass, so that the first passes can be read by
       type and place: fill in place of decap changed nothing, and most M3 spacing
       markers lie against the M3 pads of the M2-to-M5 via stacks, so the M5 strap
       centres are put on the M3 track grid.
     - Closure run, route time and marker counts in the closure record. Still open:
       on the third closure run the first pass took 79 minutes on a slower machine.
       Stack samples put most of the router's time in marking the cost of the fixed
       shapes in each window. Fill left for after the route and rail vias at a 0.54 um
       cut pitch did not change the pace of the first pass in a trial on the
       global-routed database and are not taken. The route now runs on 12 threads.
       The fourth closure run routed in 3 h 38 min at 12 threads with no marker. The
       targeted ECO of the fifth (21 nets to route) still passed over every window,
       about 50 min a pass, and held about 3,000 M1 and M2 spacing markers through its
       second pass, so it was stopped; the router's own check reads the finished
       route with 280 markers in a 100 um strip that sign-off's DRC does not find.
       Release 1.0 takes the metal-free ECO. The sixth closure run routed the ECO's
       21 nets alone, every other net held as fixed metal, in 6 min 31 s with 14 GB,
       and sign-off read both misses mended, but the router does not check corner
       spacing against held metal: 8 corner markers, and six rounds of routing the
       nets in them again did not converge at a macro pin edge. The seventh closure
       run, from a clean checkout with fanout and clock leaf wires bounded before the
       route, routed in 2 h 01 min at 12 threads (26,379 markers after the first pass,
       28 min) on a faster machine, and its metal-free ECO left no slew miss at
       sign-off. The route time stays open: the first two passes over the whole block
       still take 71 minutes.
   * - L4
     - Hold repair added 9,317 buffers on the first pass and 10,789 on the second,
       about 17% of the cells, and left shift-mode hold at the scan and reset ports
       80 ps short.
     - medium
     - Hold in shift mode is repaired in the flow's own rounds, with the scan
       enable and scan mode lifted from their case analysis. The count is given by
       endpoint class.
     - Closure run, hold in shift mode at every corner; the breakdown in the closure
       record.
   * - L5
     - The base of release 1.1 holds no spare cell and no decap, so a late fix cannot be
       made in metal alone.
     - medium
     - 29 spare groups locked ahead of placement, decap in the fill ahead of the
       router, and a metal-only ECO stage with a base check (``make eco-metal``).
     - Release 1.2 record (signed off) and the ECO trial record.
   * - L6
     - The Liberty models carry one clock-to-output arc from the latest path, which is
       optimistic for hold at the parent by up to 103 ps at fail_ready at SS.
     - medium
     - An early model for each corner, whose output arcs hold the earliest arrival,
       for ``read_liberty -min``.
     - ``make check-views`` on release 1.1's database: the early model within 0.01 ps
       of the block at every corner, and its bad input fails; on release 1.2 within
       0.01 ps again.
   * - L7
     - The smallest margins of release 1.1: setup +21.2 ps at SS, hold +0.8 ps at FF and
       the worst data slew 318.7 ps against 320 ps.
     - medium
     - Reported again on the release 1.2 base.
     - Release 1.2: setup +0.3 ps at SS, hold +1.6 ps at FF and the worst data slew
       309.8 ps, all passing (the first base read +31.4 ps, -27.4 ps and 313.7 ps). The
       setup margin is the thinnest of the three releases, at a clock gate's enable.
   * - L8
     - 9,837 hold buffers, 6,925 of them on flop D and logic pins.
     - low
     - The count is given by class for each release.
     - Release 1.2: 11,234 (937 macro inputs, 2,044 SI, 11 reset, 105 other inputs,
       8,137 D and logic pins), with the domain offset at -1.7 ps; the first base read
       11,433 with 32.9 ps left.
   * - L9
     - The flow read port hold about 30 ps better than sign-off on the release 1.2
       base: its port budgets count from the register that the SDC picks as nearest
       the mean clock arrival, and the stages picked it before the parasitics were
       read.
     - high
     - The tree, global-route, Vt and ECO stages read the SDC after the parasitics.
     - Release 1.2 base record (the cause, reproduced on its databases); release 1.2
       record: hold passes at every corner and mode (+1.6 ps at FF, in func and shift).
   * - L10
     - 118 registers hung more than the cluster diameter from the tree buffer of their
       leaf, behind buffers of the tree builder's net repair; three u_link port
       registers 88 to 92 um away, 157 ps after the mean (port skew limit 62.5 ps).
     - high
     - Each such register moves to the nearest leaf of its own tree within the
       cluster diameter (64 on the release 1.2 placement; 39 in gated trees with no
       leaf that near stay).
     - Release 1.2 record: port skew at global route 51.1 ps at SS in a probe; at
       sign-off 47.5 ps (sleep, SS) and 40.6 ps (func, SS).
   * - L11
     - Scan chain 5 ended on a flop whose synchronous set is a functional clear, so
       scan_out[5] was unknown after reset.
     - medium
     - A chain ends on a flop whose reset gate input comes from a reset synchronizer.
     - Release 1.2 record: the chains end on reset flops; ``make check-xprop`` and
       ``make check-isolation`` pass on the final netlist.
   * - L12
     - With the domain gate on the clock root the analysis branch was still 32.6 ps
       late at SS, and the always-on port registers sat about 49 ps before the mean.
     - medium
     - A buffer ahead of the always-on branch in that case.
     - Release 1.2 record, tree stage: -1.7 ps at SS, -2.6 ps at FF after one buffer.
   * - E1
     - The change of release 1.3 needs nets for the spares' outputs, which the routed
       database does not hold, and the ECO stage connected pins only to existing nets,
       so the change file was refused.
     - high
     - A ``net NAME`` line in the change file creates a signal net. The stage refuses a
       name that exists and a new net without a driver and a load; every other rule
       stays, and the release 1.2 trial still runs.
     - The revision's ECO run and its sign-off (release 1.3 record); bad inputs in
       ``tests/cases/eco`` (a net that exists, a net that nothing reads), each refused.
   * - E2
     - The new register on the nearest leaf of read_data's clock gate, which opens only
       on a ring command, misses a lost region that comes with no ring traffic, and fails
       equivalence against the ungated register of the patched synthesis.
     - high
     - The register takes ``clknet_leaf_0_core_clk_regs``, traced to core_clk through
       buffers alone; the change file's ``ungated`` line makes the stage check it.
     - Equivalence of the ECO netlist with the patched synthesis, and the bench run
       ``test=lost_status`` (a loss with the ring idle) on the ECO netlist in
       sign-off's gate simulation; ``tests/cases/eco/gated_clock.txt`` is refused by
       the stage.
   * - E3
     - A bit cleared on read is lost when ring_rst_n cuts the ring side before the read
       data returns.
     - medium
     - The bit is cleared by writing 1, never by a read.
     - ``test=lost_status``: ring_rst_n 30 to 56 ring cycles into a STATUS read leaves
       the bit set.
   * - E4
     - One more flop in chain 6 changes its length and polarity, so patterns built from
       the release 1.2 notes fail.
     - low
     - The ECO stage traces the chains and writes its own chain report; the integration
       notes give chain 6 as 906 flops with a true output in release 1.3.
     - ``make eco-own-checks``: the scan shift simulation through all 8 chains on the ECO
       netlist from that report.
   * - L13
     - The release 1.2 run was one ``make signoff`` continued by its content stamps across
       three flow changes, so no single run at one commit had made the release.
     - medium
     - One ``make signoff`` from a clean checkout of fd2b249 read SIGNOFF PASS (28
       passed, lock included, every own script passing) in 237 min, with runs/signoff.csv
       unchanged by its --record, the router's markers after each pass equal to the
       release record's and 11,234 hold buffers. Release 1.3 is one uninterrupted run at
       one commit.
     - That run; the release 1.3 record.
   * - L14
     - Setup +0.3 ps at SS (u_uf1's op_union register to a u_solve clock-gate enable),
       the thinnest of the three releases.
     - medium
     - The ECO leaves the analysis domain alone.
     - The revision's sign-off gives the same worst setup and hold paths as release 1.2
       to 0.01 ps (release 1.3 record).
   * - L15
     - 11,234 hold buffers (14.1% of the logic cells), 1,397 more than release 1.1, on a
       clock tree that the tree stage corrects after the tree builder (registers moved
       between leaves, the domain gate moved up, a buffer ahead of the always-on branch).
     - low
     - Open, for a later job on a new base: a metal revision keeps the base's tree.
     - None.
   * - L16
     - Detailed route takes 2 h 19 min 30 s at 12 threads.
     - low
     - Open.
     - None.
   * - L17
     - The text left open when the COUNTS lost-region count advances. It advances when a
       lost result is written to the result buffer, which waits while both entries are
       held, and STATUS bit 8 follows it.
     - low
     - The interface says so.
     - ``test=lost_status`` reads the bit only after the lost results have left.
   * - L18
     - A ring command whose request reaches the core side in the first cycle after the
       core reset's synchronizer releases is reported lost (bit 44), although core_rst_n
       was already high when it was sent. The text does not say from which cycle after
       the release a command executes.
     - low
     - The interface's Resets section gives the window: within three core_clk cycles of
       the rise of core_rst_n a command that is taken may be executed or not, and bit 44
       tells which.
     - None: no test places a request on that cycle.
   * - F1
     - power_request stayed high for three core_clk edges after core_rst_n fell in RUN,
       and showed its register's power-up state until the synchronized reset reached it,
       for as long as core_clk was stopped. The board could start a supply cycle that the
       sequencer, held in WAIT_LOW, does not expect.
     - high
     - The raw core_rst_n gates power_request in always-on logic, with the scan_mode hold
       kept (release 1.4). Of the other outputs, fail_ready, result_valid and
       ring_out_frame were already gated by their raw reset, result_data and
       ring_out_data carry data only under those, and scan_out is used in scan mode
       alone.
     - The bench's port monitor (power_request low at every core_clk edge while
       core_rst_n is asserted outside scan mode, in every run), a check before the first
       core_clk edge, and a core reset with core_clk stopped in ``test=resets``. On
       release 1.3's RTL the runs ``test=resets`` and ``test=lost_status`` fail.
   * - F2
     - A core reset between acknowledge and the fall of request in a ring read cleared
       the held read data and set the error bit, through the lost-command branch, while
       the ring node could be loading them. A mixed word with error_hold clear returns
       wrong data without bit 44.
     - high
     - The read data register is loaded only when a command executes, and a lost command
       sets the error bit alone, whose either value is a true answer (release 1.4). The
       rest of the handshake has no such case: the command is held by the ring node and
       never reset, acknowledge crosses through a synchronizer, and the read data is
       written in the cycle that raises acknowledge. The crossing waiver's reason says so.
     - Unit bench ``ring_tb``: a core reset of four cycles, 0 to 3 cycles after
       acknowledge rises in a read, leaves read_data unchanged while request is high, and
       the next frame returns the data or bit 44. It fails on release 1.3's RTL.
   * - F3
     - The floorplan put an always-on cell into the band only if a pin was on a fail_*
       port net, so the clamp of fail_ready stood in the west block, its path ran about
       380 um to the west and back, and the reset gate stood 53 um from the pin. The
       placed-design check did not look at the clamps.
     - medium
     - In release 1.4 a spare AND2 of the band's group 26 is the clamp and another the
       reset gate, beside the pin, and ``make check-band`` (in the ECO's own checks)
       fails when the clamp or the port gate of a north-edge output is outside the band
       or more than 20 um from its pin. The base flow of release 1.2 is frozen, so its
       floorplan step keeps selecting the band's cells by port net.
     - ``make check-band`` on release 1.4 and, as its bad input, on release 1.2.
   * - F4
     - The reason of the sleep-mode waiver of fail_data into accepted_last and
       accepted_tag said that the region tracker loads them only on an accepted record.
       It loads them every cycle.
     - low
     - The reason says that they are used only with an accepted record, and that no
       record is accepted in sleep because fail_ready is clamped low.
     - Sign-off's crossings check reads the waiver.
   * - F5
     - With F1's gate, POWER bit 4 read the power_request port, so the raw core_rst_n
       reached read_data[4] without a synchronizer: a read executed as the pin fell could
       catch the bit changing.
     - low
     - POWER bit 4 reads the sequencer's request without the gate (release 1.4), so the
       raw pin reaches no register. It differs from the port only in core reset and scan
       mode.
     - Sign-off's crossings check, which found the path on the first layout of release
       1.4.
