Release 1.4
===========

Release 1.4 is metal revision 3 of the release 1.2 base. It holds release 1.3's change
and mends three faults of it (design review F1 to F3): power_request is gated by the raw
core_rst_n, a command lost to a core reset sets the error bit alone and leaves the held
read data, and the clamp and reset gate of fail_ready are spares of the band's group 26
beside the pin. POWER bit 4 reads the sequencer's request without the gate (F5). ID reads
0x524B0003. The change is ``eco/rev3.patch`` (against release 1.2's RTL and benches),
``eco/rev3.txt`` and, for sign-off and the views, ``constraints/sleep_rev3.sdc``. It was
laid out twice: the first layout failed sign-off on three counts, and the second, with
their fixes, is the release.

Tests before the layout
-----------------------

On the patched design, ``signoff run signoff/rockwood_rev3.toml --only design,bench``
passed (14 of 14 bench runs) and ``make eco-check-units`` passed (ring_tb,
power_sequencer_tb, result_buffer_tb, mbist_tb). The same benches on release 1.3's RTL
(ID set to 0x524B0003 so that only the faults differ) fail: ``test=resets`` with "ERROR:
5919.38 ns power_request is high while core_rst_n is asserted" and "power_request is high
with core_rst_n asserted and core_clk stopped", ``test=lost_status`` likewise, and ring_tb
with 5 errors ("read data still while request is high, core reset 0 cycles after
acknowledge failed", for 0 to 3 cycles, and the error frame's data). The bench runs in
Verilator, which starts registers at 0, so the check before the first core_clk edge only
fails in a four-state simulator.

With the second layout's patch (commit 7cf4ed9), ``.ci/run`` from a clean clone with an
empty HOME passed 10 of 10 in 18 min 34 s, the revision's design, bench and unit benches
among them. At commit aea9bda it had failed the revision's unit benches, because the
power sequencer's bench, which connects by name, did not declare the new output; commit
7cf4ed9 declares and checks it.

First layout
------------

On the release 1.2 build of the release run (commit 97e5418, in the release 1.3 record), from commit
c509f9e with ``build/`` pointing at that build: ``make eco-build``.

- The edit checks: "clamp spare_g26_and2_0: rev3_fail_ready_raw released by
  rev3_release_3", "spare_g01_sdfh_0/CLK reaches core_clk through 28 buffers and
  inverters and no clock gate", "chain 6: 906 flops (base 905), non-inverting". Without
  the ``clamp`` line the stage refuses the change ("spare_g26_and2_0/A on VDD reads
  rev3_fail_ready_raw, driven on VDD_SW"), and it refuses
  ``tests/cases/eco/clamp_not_released.txt`` ("clamp spare_g26_and2_1 reads 0 switched
  nets and 0 clamp_release nets, not one of each"); both seen on a dry run of the edit
  checks on the placed and routed databases.
- Route: "ECO route: 48 nets and 6 held neighbours in 2 rounds, 10 min 53 s of routing
  at 12 threads, no marker left in the router's check of the routed nets" (8 markers
  after round 1).
- Base check PASS for the database (180,018 instances, none added, removed, changed,
  turned or moved) and the GDS. Masks that differ: M1, M2, M3, M4, M5, V1, V2, V3, V4.
  The new route stays below M5 (the stage's blockage), but wires of changed nets that ran
  on M5 in the base are gone: 5 M5 shapes and 8 V4 vias.
- ``make check-band``: "fail_ready clamp: spare_g26_and2_0 ... 12.9 um from the pin, in
  the band", port gate 11.8 um, PASS. On release 1.2's final database it fails: "the port gate _09_ is 53.2 um from the pin",
  "the clamp u_clamp_fail_ready/u_cell is outside the band" (224.3 um).
- ``make eco-own-checks``: scan shift through 8 chains (chain 6: 906 flops), four-state,
  BIST on the netlist (planted stuck bit: BIST_FAIL 0x004), figures (all met), hold
  classes (11,234 hold buffers) and IR pass. The isolation check failed: "unclamped:
  raw_fail_ready -> u_region/_164_/B" and "-> port/fail_ready", because it knew clamps
  only by the name ``u_clamp_``. It now also takes a spare AND2 or OR2 with one input
  from clamp_release through buffers as a clamp, and passes on the revision's netlist
  ("switched nets reaching always-on logic: 89, not through a clamp: 0", isolation_tb
  PASS). With its bad input (``CHECK_BREAK=1``) it still fails ("isolation_tb FAIL 11
  errors").
- Picture (``make eco-picture``, 0 to 235 um by 15 to 87 um): ``rev3_change.png``, new
  wiring in red, wiring taken out in blue. The west block's changes sit at the lower
  left, the band's along the top.

First sign-off
--------------

``signoff run signoff/rockwood_rev3.toml -j 8 --record``: SIGNOFF FAIL, 26 passed,
failed crossings, electrical and constrained. Equivalence with the patched synthesis,
gate simulation, frozen (no cell added, removed, moved or resized), slack, clocks, DRC and
LVS pass. Setup +0.312 ps at SS, hold +1.569 ps at FF, power 58.40 mW, wire 652,515 um.

- electrical: "slew/func/SS: 1 pins over; worst u_clamp_fail_ready/u_cell/A 0.3234 ns (at
  most 0.32)", in every mode. raw_fail_ready's INVx1 now also drives the branch to group
  15's repeater, which slows the west end of the net, where the old clamp still reads it
  for STATUS. Fix: a second repeater (group 14, 14 um from the driver) for the west
  branch.
- crossings: "core_rst_n (asynchronous) to u_registers.read_data[4] (core_clk)", in func
  and sleep. POWER bit 4 reads the power_request port, which now depends on the raw pin.
  read_data is loaded only when a command executes, and the ring node samples it at least
  two ring_clk cycles later, so a value caught at the pin's fall settles first and either
  value is true. Fix: let POWER read the sequencer's ungated request (one more spare
  NAND2), or list the crossing with that reason.
- constrained: "output_delay/sleep: 1 outputs have no set_output_delay: fail_ready". The
  sleep SDC holds the clamps' enables by the names ``u_clamp_*`` and ``g_clamp_*``, so
  the spare clamp is not held and fail_ready toggles in sleep. Fix: the revision's sleep
  mode also holds ``spare_g26_and2_0/B`` at 0, in an SDC of the revision's own, since the
  base's constraints are frozen.

Each stood in ``signoff/pending`` until the second layout.

Second layout
-------------

The fixes, from commit 7cf4ed9 on the same build (commit aea9bda for the layout; 7cf4ed9
adds only the unit bench's checks of the new output):

- crossings: the patch gives the sequencer a second output, request_state (request_q
  itself), which POWER bit 4 reads in place of the port. In the change file, ``_545_``'s
  C2 (the AO222 that puts the bit into the read value) moves from the port net ``net527``
  to group 1's INV output ``u_power/rev3_request``, which already carries request_q. No
  spare is added. The bit differs from the port only in core reset and scan mode. The
  unit bench ``power_sequencer_tb`` checks the output low in OFF, high in REQUEST and not
  forced by scan mode; with request_state taken from power_request it fails ("scan
  request state failed").
- electrical: a second switched repeater for the west clamp. The first try used group
  14's buffer, 14 um from the driver inside engine 1. Its route did not settle: the
  router's check found 11, 8, 7, 8 and 13 markers after rounds 1 to 5, each round
  pulling in more of engine 1's nets around (76 to 97 um, 61 to 76 um), and the run was
  stopped. Group 13's buffer, at 47.4 um, keeps raw_fail_ready's route close to the
  first layout's, and its own net runs through the west of the analysis domain. The
  west clamp is declared with ``clamp``, since it now reads a net that a spare drives.
- constrained: ``constraints/sleep_rev3.sdc`` holds ``spare_g26_and2_0/B`` at 0 and is
  read after the base's sleep SDC, in the revision's sign-off and in its sleep views
  (``make eco-handoff`` passes it to the view sessions).

``make eco-build`` with ``build/`` on the same build:

- The edit checks: "clamp spare_g26_and2_0: rev3_fail_ready_raw released by
  rev3_release_3", "clamp u_clamp_fail_ready/u_cell: rev3_fail_ready_west released by
  net1492", "chain 6: 906 flops (base 905), non-inverting"; 125 edits, 51 nets changed.
- Route: "ECO route: 51 nets and 11 held neighbours in 3 rounds, 7 min 29 s of routing at
  12 threads, no marker left in the router's check of the routed nets" (11 and 2 markers
  after rounds 1 and 2).
- Base check PASS for the database (180,018 instances, none added, removed, changed,
  turned or moved) and the GDS. Masks that differ: M1 to M5 and V1 to V4, as in the first
  layout; M5 only loses 9 shapes and V4 16 vias of changed nets.
- ``make eco-check-units``: ring_tb, power_sequencer_tb, result_buffer_tb and mbist_tb
  pass.
- ``make eco-own-checks``: all pass. Scan shift through 8 chains (chain 6: 906 flops,
  power_request held high and all 90 clamps open in all 1,873 shift cycles), four-state
  (9,312 core_clk cycles), isolation ("switched nets reaching always-on logic: 89, not
  through a clamp: 0"), BIST on the netlist (planted stuck bit: BIST_FAIL 0x004), figures
  (all met), hold classes (11,234 hold buffers), IR (VDD and VDD_SW within 2.4% at the
  workload) and the band: clamp 12.9 um and port gate 11.8 um from the pin.

``signoff run signoff/rockwood_rev3.toml -j 10 --record``: SIGNOFF FAIL, 26 passed, and
the only items that failed were the three pending rows, with nothing under them
("nothing fails under the pending row rockwood_rev3:crossings: remove the row", the same
for electrical and constrained). No crossing lacks an entry in func or sleep, every
output has a delay in sleep, and the worst slew is 309.8 ps at
``u_analysis/u_gather/_09594_/B1``, the base's pin. Setup +0.318 ps at SS, hold +1.569 ps
at FF, power 58.397 mW, wire 652,535 um, synthesized cells 61,884. The rows were taken
out of ``signoff/pending``.

fail_ready's output margin at SS is +17.5 ps (release 1.2: +151 ps). Its latest path
starts at the sequencer's clamp_release register and runs through the west block's
repeaters and the band's three BUFx2 spares (groups 23 to 25) to the band clamp, 1,448
ps after the clock edge. The data path from the analysis domain (raw_fail_ready through
group 15's buffer) arrives at 1,242 ps, +224 ps. Both were read from the ECO's own SPEF
in a separate session (func, SS).

Sign-off of the second layout
-----------------------------

On the same build, from commit 7cf4ed9 with ``signoff/pending`` emptied: ``signoff run
signoff/rockwood_rev3.toml --release -j 10 --out build/signoff-release-rev3`` read
**SIGNOFF PASS**, 30 passed (lock and record among them; antenna, rebuilt, levels and
faults not applicable), in about 28 minutes beside ``make eco-handoff``. Equivalence with
the patched synthesis (11,848 registers, 69 outputs), gate simulation (20 items), frozen
(no cell added, removed, moved or resized; V7 to M9 unchanged), crossings, electrical and
constrained pass. Its figures equal the rows that the run before it wrote into
``runs/signoff.csv``. The mutants check leaves the same three survivors as release 1.2's
sign-off (5, 21 and 91).

``make eco-handoff`` then ``make eco-check-views``: the sleep sessions read
``constraints/sleep_rev3.sdc`` after the base's SDC, and the written
``rockwood_sleep.sdc`` holds ``spare_g26_and2_0/B`` at 0. LEF and both netlists read back
(79,703 instances), and the late and early Liberty models agree with the block within
0.39 ps at every corner. fail_ready's clock-to-output at SS is 1,356.92 ps and its
earliest arrival 1,097.96 ps (release 1.2's record: earliest arrival 1,118.00 ps).

Repeat
------

Commit af694bd changes only a comment of ``eco/rev3.txt``. ``make eco-build`` at that
commit, on the same build, redid the ECO stage ("ECO route: 51 nets and 11 held
neighbours in 3 rounds, 7 min 20 s of routing at 12 threads") and gave a GDS and a DEF
byte-identical to the signed-off ones (SHA-256 compared). ``.ci/run`` from a clean clone
of a78fcaa with an empty HOME passed 10 of 10 in 19 min 38 s.

Release run
-----------

Release 1.4 is signed off in one ``make signoff`` from a clean clone of commit de053f8
(the design, flow and checks of 56409a8; documents only differ), ``build/`` a new empty
link under ``/var/cache/rockwood``, with nothing heavy beside it after placement. It read
**SIGNOFF PASS** for the base (28 passed) and for the revision (29 passed), every own
script passed on both netlists, and ``make signoff`` returned 0. Its ``--record`` rows
equal the committed ``runs/signoff.csv`` for both levels (the file is unchanged in the
clone).

The run was stopped once, at extraction, when a working session ended after the
detailed route had saved its database, and went on by its content stamps at the same
commit on the same build: 6 h 03 min up to the stop and 2 h 49 min after it, about 8 h
52 min of running in all. Its figures, from its logs:

- Synthesis to global route in 1 h 08 min (``.ci/run`` from a clean clone of f3a6812 ran
  beside its placement and clock tree, and passed 10 of 10 in 29 min 46 s). Global route:
  overflow 0 on every layer, 797,816 um; setup at SS at global route +60.35 ps for core_clk
  (``groute_timing.txt``).
- Detailed route at 12 threads: 4 h 46 min 32 s, markers 26,575 / 4,466 / 3,470 / 143 /
  23 / 4 / 4 / 0, release 1.2's counts; peak 36.6 GB; wire length 651,880 um; antenna 0.
  The first three passes took 59 min 21 s, 1 h 38 min 56 s and 1 h 05 min 48 s (release
  1.2's record: 2 h 19 min 30 s in all, first pass 31 min 06 s with a sign-off beside it),
  so this machine routes at about half the speed of the one that built release 1.2.
- The base's targeted ECO: "ECO route: 12 nets and 19 held neighbours in 4 rounds, 36
  min 8 s of routing at 12 threads, no marker left in the router's check of the routed
  nets" (release 1.3's release run: 22 min 39 s, the same nets, neighbours and rounds).
  Finish and GDS ended 1 h 16 min after the restart.
- Base: SIGNOFF PASS, 28 passed; setup +0.306 ps at SS, hold +1.569 ps at FF, power
  58.396 mW, wire 651,899 um, synthesized cells 61,774. Own scripts: figures (all met;
  utilization 53.14% at the floorplan, SLVT 20.1%, 11,234 hold buffers), hold classes,
  scan shift through 8 chains (chain 6: 905 flops), four-state, isolation, BIST on the
  netlist (planted stuck bit: BIST_FAIL 0x004) and IR (VDD 0.32%, VDD_SW 1.36% at the
  workload) pass.
- Revision: "ECO route: 51 nets and 11 held neighbours in 3 rounds, 20 min 16 s of
  routing at 12 threads, no marker left in the router's check of the routed nets" (the
  second layout's nets, neighbours and rounds). Base check PASS for the database
  (180,018 instances; 0 added, removed, with another master, turned or moved) and for the
  GDS; masks that differ "M1, M2, M3, M4, M5, V1, V2, V3, V4". SIGNOFF PASS, 29 passed
  (goals: nets_rerouted = 61); setup +0.318 ps at SS, hold +1.569 ps at FF, power 58.397
  mW, wire 652,535 um, synthesized cells 61,884; fail_ready's output margin at SS
  +17.6 ps (``output_setup/func/SS``, from clamp_release; the separate session on the
  ECO's own SPEF, above, read +17.5 ps). Own scripts on its netlist pass: the patched
  unit benches, scan shift (chain 6: 906 flops), four-state, isolation (89 switched nets,
  0 not through a clamp), BIST on the netlist (BIST_FAIL 0x004), figures, hold classes,
  IR, and the band (port gate ``spare_g26_and2_1`` 11.8 um and clamp ``spare_g26_and2_0``
  12.9 um from the fail_ready pin).
- SHA-256 of the GDS, for a later run to compare: base
  ``1af0cecaddfe64bbfccc0d66d614aa07cebdfbfbd0e04fb4a6da95cd86f11683``, revision
  ``ab97f7f9a1f318aa396496c36d12779ba616c44bed6d9e38f4417415746c5858``.

On the same build, from that checkout: ``signoff run signoff/rockwood_rev3.toml --release
-j 10 --out build/signoff-release-rev3`` read **SIGNOFF PASS**, 30 passed (lock, and record
with its 14 figures agreeing with the committed rows; antenna, rebuilt, levels and faults
not applicable), in 33 min 9 s beside ``make eco-handoff``. ``make eco-handoff`` then
``make eco-check-views`` passed, ending 57 min 36 s after ``make signoff``: 17 views, LEF
and both netlists read back (79,703 instances), the late and early Liberty models within
0.39 ps of the block at every corner, fail_ready's clock-to-output at SS 1,356.92 ps and
earliest arrival 1,097.96 ps (the second layout's figures), and the written
``rockwood_sleep.sdc`` holds ``spare_g26_and2_0/B`` at 0.

Excerpts of the run's logs (``make signoff``, the ``--release`` run and
``make eco-check-views``):

.. code-block:: text

   [INFO DRT-0267] cpu time = 51:37:12, elapsed time = 04:46:32, memory = 32348.20 (MB), peak = 36641.31 (MB)
   ECO route: 12 nets and 19 held neighbours in 4 rounds, 36 min 8 s of routing at 12 threads, no marker left in the router's check of the routed nets
   SIGNOFF PASS rockwood: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS base check, database: every instance keeps its name, master, orientation and place
   PASS base check, GDS: the top cell holds the same cell instances, each in the same place
   mask layers that differ: M1, M2, M3, M4, M5, V1, V2, V3, V4
   PASS: 1 north-edge outputs with port gate and clamp in the band within 20.0 um of the pin
   SIGNOFF PASS rockwood_rev3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make signoff rc=0
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rockwood_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS LEF and rockwood.v read back
   PASS LEF and rockwood_supplies.v read back
   PASS slow: the models' port timing within 5.0 ps of the block's
   PASS typical: the models' port timing within 5.0 ps of the block's
   PASS fast: the models' port timing within 5.0 ps of the block's

``.ci/run`` from a clean clone of 9b2fcde (this record's figures; documents differ from
de053f8) with an empty HOME passed 10 of 10 in 37 min 43 s on the same machine, 19 min 49 s
of it the flow to placement.

The two earlier release runs of release 1.4 did not end: one ``make gds`` from commit
8cd18d8 was stopped after global routing, since its detailed route (peak 36.5 GB) and
the revision's sign-off (about 20 GB) do not fit side by side in 47 GB, and one ``make
signoff`` from commit 56409a8 was lost when the machine it ran on was replaced.

The table compares the layouts of the change on the release 1.2 database of release 1.3's
release run; the release run's figures for the revision, above, equal the second layout's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (release run)
     - Revision 3, first layout
     - Revision 3, second layout (release 1.4)
   * - ID
     - 0x524B0002
     - 0x524B0003
     - 0x524B0003
   * - nets
     - 10 new, 33 routed again
     - 17 new (8 of them for this revision), 54 routed again (48 changed, 6 held)
     - 18 new (9 of them for this revision), 62 routed again (51 changed, 11 held)
   * - spares used
     - 10
     - 18
     - 19
   * - masks
     - M1 to M4, V1 to V3
     - M1 to M5, V1 to V4
     - M1 to M5, V1 to V4
   * - fail_ready clamp, port gate
     - west block, 53.2 um (placed database)
     - 12.9 um, 11.8 um, in the band
     - 12.9 um, 11.8 um, in the band
   * - worst slew at SS
     - 309.8 ps
     - 323.4 ps (west clamp)
     - 309.8 ps
   * - setup SS, hold FF
     - +0.306 ps, +1.569 ps
     - +0.312 ps, +1.569 ps
     - +0.318 ps, +1.569 ps
   * - fail_ready output margin at SS
     - +151 ps
     - not read
     - +17.5 ps
   * - wire length
     - 652,117 um
     - 652,515 um
     - 652,535 um
   * - synthesized cells (equivalence reference)
     - 61,871
     - 61,874
     - 61,884
   * - sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF FAIL, 26 passed
     - SIGNOFF PASS, 30 passed (``--release``)
