Release 1.4
===========

Release 1.4 is metal revision 3 of the release 1.2 base. It holds release 1.3's change
and mends three faults of it (design review F1 to F3): power_request is gated by the raw
core_rst_n, a command lost to a core reset sets the error bit alone and leaves the held
read data, and the clamp and reset gate of fail_ready are spares of the band's group 26
beside the pin. ID reads 0x524B0003. The change is ``eco/rev3.patch`` (against release
1.2's RTL and benches) and ``eco/rev3.txt``. It is not signed off yet.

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

The layout change
-----------------

On the release 1.2 build of the release run (commit 97e5418, below), from commit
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

Sign-off
--------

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

Each stands in ``signoff/pending``. None of the fixes has been run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (release run)
     - Revision 3
   * - ID
     - 0x524B0002
     - 0x524B0003
   * - nets
     - 10 new, 33 routed again
     - 17 new (8 of them for this revision), 54 routed again (48 changed, 6 held)
   * - masks
     - M1 to M4, V1 to V3
     - M1 to M5, V1 to V4
   * - fail_ready clamp, port gate
     - west block, 53.2 um (placed database)
     - 12.9 um, 11.8 um, in the band
   * - setup SS, hold FF
     - +0.306 ps, +1.569 ps
     - +0.312 ps, +1.569 ps
   * - wire length
     - 652,117 um
     - 652,515 um
   * - synthesized cells (equivalence reference)
     - 61,871
     - 61,874
   * - sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF FAIL, 26 passed
