Release 1.3
===========

Release 1.3 is metal revision 2 of the release 1.2 base. ID reads 0x524B0002, and STATUS
bit 8 is set by every lost region and cleared by a ring write of 1 to it. The frozen RTL,
testbench and base scripts are those of release 1.2. The change is ``eco/rev2.patch``
(RTL and benches, applied by ``make eco-design`` to a copy in the build folder) and
``eco/rev2.txt`` (connections, applied by ``make eco-metal`` to a copy of the routed
release database).

The change
----------

Ten spares of group 1 (west block, VDD, 6 to 12 um from ``u_registers``) and ten new nets
build it. The new register is ``spare_g01_sdfh_0``; its QN is the bit inverted.

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Output net
   * - ``and2_0``
     - address 0x03 (``_143_`` and ``_110_``)
     - ``rev2_status_select``
   * - ``and2_1``
     - executing write with data bit 8 (``_190_`` and ``command_data[8]``)
     - ``rev2_clear_write``
   * - ``ao21_0``
     - clearing write, or the bit clear
     - ``rev2_lost_hold_n``
   * - ``aoi21_0``
     - next state, with the reset (``net12447``) and ~lost_write (``_223_``)
     - ``rev2_lost_next``
   * - ``sdfh_0``
     - the register, on ``clknet_leaf_0_core_clk_regs``, chain 6 after ``sent_count[12]``
     - ``rev2_lost_n``
   * - ``inv_0``, ``ao21_1``
     - STATUS bit 8 into read_data[8] (``_761_``)
     - ``rev2_lost``, ``rev2_read_status``
   * - ``inv_1``, ``nand2_0``
     - ID bit 1 set at address 0x00 (``_754_``)
     - ``rev2_bit1_n``, ``rev2_read_bit1``
   * - ``nor2_0``
     - ID bit 0 cleared: ``_589_`` takes spare_rows[0] and address[0] on both OR inputs
     - ``rev2_spares_bit0``

The ECO stage needed three additions, each with a bad input in ``tests/cases/eco`` that
it refuses: a ``net`` line for new nets (E1; refused: a name that exists, a net that
nothing reads), an ``ungated`` line that traces a clock pin to its port through buffers
and inverters alone (E2; refused: the register on a leaf of read_data's clock gate,
"clkbuf_2_3__f_u_registers/_343_ <- clkbuf_0_u_registers/_343_ <- u_registers/_736_
(ICGx1_ASAP7_75t_R)"), and the chain report of the changed database (E4). On the release
1.2 database the register's clock reads "spare_g01_sdfh_0/CLK reaches core_clk through
28 buffers and inverters and no clock gate".

Release run
-----------

One ``make signoff`` from a clean clone of commit 97e5418, ``build/`` a new empty link
under ``/var/cache``, started 13:17 and ended after 5 h 21 min, with nothing else beside
the detailed route. It read **SIGNOFF PASS** for the base (28 passed) and for the
revision (29 passed), and every own script passed on both netlists. Its ``--record``
rows of ``runs/signoff.csv`` equal the committed ones for both levels.

- Detailed route: "Number of violations = 26575", then 4,466 and 3,470, down to 0, the
  release 1.2 record's counts; started 14:07, done before 16:50.
- The base's targeted ECO: "ECO route: 12 nets and 19 held neighbours in 4 rounds, 22
  min 39 s of routing at 12 threads" (16 min 10 s in the release 1.2 record, without
  other jobs beside it).
- The revision: "ECO route: 30 nets and 3 held neighbours in 2 rounds, 4 min 37 s of
  routing at 12 threads" (beside the base's sign-off and own checks), base check PASS for
  database and GDS, masks "M1, M2, M3, M4, V1, V2, V3", patched unit benches pass.
- Own scripts on both netlists: scan shift (chain 6: 906 flops on the revision), four-state,
  isolation, BIST on the netlist (planted stuck bit: BIST_FAIL 0x004), figures, hold
  classes and IR ("VDD and VDD_SW within 2.4% at the workload") pass.
- Setup +0.306 ps at SS and hold +1.569 ps at FF on both levels, as in development.

On the same build from that checkout, ``signoff run signoff/rockwood_rev2.toml --release
-j 10`` and ``make eco-handoff`` with ``make eco-check-views`` were started at the end of
the session. The release bars read "SIGNOFF PASS rockwood_rev2: 30 passed; not
applicable: antenna, rebuilt, levels, faults". The views had reached the fast early
model when this record was written, so the views and their check have no result here.

Release 1.4 replaces this revision (the release 1.4 record); release 1.3 has the faults
F1 to F3 of the design review.

Development on the release 1.2 database
---------------------------------------

The change was first built on the release 1.2 build (the run of ``release_1_2.rst``).

- Route guides on M2 to M4 alone (``ECO_LAYERS``): 30 nets in 2 rounds, but the router
  took M5 on three of them (``_190_``, ``net7868``, ``net12447``), and the mask list read
  M1 to M5 and V1 to V4. The route script, shared with the base's targeted ECO, gives the
  router the base's range of M2 to M7, and the guides alone do not hold it. Fix: a blockage over the die on M5 for the route, taken off
  the routed database. Then: "ECO route: 30 nets and 3 held neighbours in 2 rounds, 2 min
  37 s of routing at 12 threads, no marker left in the router's check of the routed
  nets" (3 markers after round 1), and the mask list "M1, M2, M3, M4, V1, V2, V3". The
  old wires of the clock leaf and of the reset and address nets ran on M4, so M4 and V3
  change whatever layers the new route takes.
- Base check: PASS for the database (180,018 instances, 0 added, removed, with another
  master, turned or moved) and for the GDS. On its bad input (``make CHECK_BREAK=1
  base-check``, one cell moved 0.054 um east in the check's copy) both parts fail: "FAIL
  base check, database: instances that differ from the base: 1" and "FAIL base check,
  GDS: the top cell's cell instances differ from the base". ``make CHECK_BREAK=1
  eco-masks`` (the base against itself) fails: "FAIL no layer differs between the base
  and the change".
- The release 1.2 trial with the changed stage (``make eco-metal CHANGE=eco/trial.txt
  ECO_BUILD=build/rockwood_eco ECO_LAYERS=``): 18 nets and 13 held neighbours in 4
  rounds, 7 min 46 s of routing at 12 threads, base check PASS; its sign-off was not run
  again.
- ``make eco-own-checks``: all pass. Scan shift through 8 chains from the ECO's chain
  report ("chain 6: 906 flops, pattern out after 906 cycles"), four-state and isolation
  simulations, BIST on the netlist (planted stuck bit: BIST_FAIL 0x004), figures, hold
  classes, IR at 1.25 times (VDD 0.40%, VDD_SW 1.70%).
- ``make eco-handoff`` and ``make eco-check-views``: LEF and both netlists read back,
  the late and early Liberty models within 0.39 ps of the revision's block at every
  corner (PASS at slow, typical and fast).
- ``make eco-check-units``: ring_tb (STATUS bit 8, the same-cycle sweep among them),
  power_sequencer_tb, result_buffer_tb and mbist_tb pass.
- ``make eco-signoff`` (``signoff run signoff/rockwood_rev2.toml -j 6``): SIGNOFF PASS,
  30 passed, antenna, rebuilt, levels and faults not applicable. Equivalence with the
  patched synthesis and the rtl check on the patched RTL pass; gate simulation of all 10
  bench runs (``test=lost_status`` among them) on both netlists; coverage 98.5% of lines
  and 98.3% of branches; mutants 28 of 30 and 19 of 20 in control logic; frozen (base
  layers, placement, ports, pins, pin order, outline, V7 to M9) and the goals (no cell
  added, removed, moved or resized) pass, ``nets_rerouted`` 33. Worst paths as release
  1.2 to 0.01 ps: setup +0.306 ps at SS (``u_uf1``'s op_union to ``u_solve/_3801_/ENA``),
  hold +1.569 ps at FF. Port skew 47.47 ps (sleep, SS; release 1.2 47.54 ps).

``make signoff`` on the same build then ran the base's own checks beside its sign-off and
the revision's build, and the revision's own checks beside its sign-off: SIGNOFF PASS for
the base (28 passed) and for the revision (29 passed, ``--record`` writing its rows of
``runs/signoff.csv``), every own script passing on both netlists.

``signoff run signoff/rockwood_rev2.toml --release`` on the same build, from the project's
checkout (locked limits compared): SIGNOFF PASS, 30 passed, lock and record among them, in
16 min at -j 10.

A clean-checkout ``make signoff`` of commit 0198ef6 was started as a first try of the
release run. Its detailed route was killed by the kernel at 80% of the first pass (30.3
GB, with the development sign-off above beside it on the 47 GB machine); the route alone
peaks at 36.5 GB. The release run must have the machine to itself from detailed route on.
A sign-off run of the base alone at -j 10 then peaked at 19.5 GB of the machine's memory
(sampled every 3 s), and the revision's route at 9.6 GB in the router's own count, so
``make signoff`` runs them side by side only after the base's route.

The change's wiring (``make eco-picture``, ``rev2_change.png``): 5 to 45 um by 10 to 45
um of the west block, unchanged wiring in grey, new in red, taken out in blue. The new
nets meet at spare group 1 (about 14 um, 22 um).

The same-cycle case of the bit (a lost region in the cycle of the clearing write) is in
the patched unit bench of the ring registers, which sweeps the loss from two cycles
before to three after the write's execute cycle and requires the bit to flip exactly
there; the top bench cannot place the two events in one cycle. The patched benches fail
on release 1.2's RTL (for example "lost_status: ID is 0x524b0001, expected 0x524b0002"
and 22 errors in ring_tb). No mutant of the sign-off draw fell in the new logic, so nine
faults of it were made by hand in scratch copies, and the patched benches caught each
(two of them only in the unit bench: the clear winning over a same-cycle loss, and a clear
taken on the synchronized request instead of the execute cycle).

Before and after, release 1.2 against the revision on its build (``make eco-signoff``
above; the release 1.2 column is its sign-off and ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Revision 2, development
   * - ID, STATUS bit 8
     - 0x524B0001, reads 0
     - 0x524B0002, lost region since cleared
   * - instances, logic cells
     - 180,018, 79,692
     - 180,018, 79,692 (10 spares now used)
   * - nets
     -
     - 10 new, 33 routed again (30 changed, 3 held neighbours)
   * - wire length
     - 651,899 um
     - 652,117 um
   * - masks
     -
     - M1, V1, M2, V2, M3, V3, M4 differ
   * - setup, SS (func)
     - +0.306 ps
     - +0.306 ps, the same path
   * - hold, FF (func)
     - +1.569 ps
     - +1.569 ps, the same path
   * - port skew, core_clk, sleep SS
     - 47.54 ps
     - 47.47 ps
   * - clock slew at TT
     - 45.90 ps
     - 45.90 ps
   * - IR drop VSS, VDD_SW, VDD
     - 2.11%, 1.44%, 0.34%
     - 2.11%, 1.44%, 0.34%
   * - power, workload at TT
     - 58.40 mW
     - 58.40 mW
   * - timed endpoints
     - 54,426
     - 54,432
   * - synthesized cells (equivalence reference)
     - 61,774
     - 61,871 (the patched RTL)
   * - scan chain 6
     - 905 flops, output inverted
     - 906 flops, output true
