Metal-only ECO trial on release 1.2
===================================

The trial takes over a few gates and one register bit of the release database with spare
cells of the same function, changing connections only, so that every sign-off check
applies unchanged to its result. ``make eco-trial`` writes the change file from the
release database's timing and spare list (``eco/trial.txt``); ``make eco-metal`` applies
it in a build folder of its own, routes only the changed nets with every other net held
as fixed metal, finishes, streams the GDS and runs the base check; ``signoff run
signoff/rockwood_eco.toml`` signs off the copy with the base frozen (no cell added,
removed, moved or resized, the base layers and the mesh above M7 unchanged).

First release 1.2 base (commit 8975c51, not signed off)
-------------------------------------------------------

The trial was run to its end on the first base, whose own sign-off had failed on hold and
port skew (see ``release_1_2_base.rst``), to try the stage before the release:

- Change: 30 lines, 18 nets. u_col_map1's ``_1932_`` (AND2) and ``_1931_`` (XNOR2) taken
  over by spare_g08_and2_0 and spare_g08_xnor2_0, u_power's ``_177_`` (AO21) by
  spare_g01_ao21_1 (always-on, group 1 on VDD), and engine 5's
  ``u_cols/entry[174]`` by the spare scan flop spare_g18_sdfh_1, its clock on the leaf
  of the register it replaces and its scan input and output in the register's place in
  the chain.
- Route: 18 nets and 6 held neighbours in 3 rounds, 5 min 28 s at 12 threads (157, 125
  and 46 s); the router's check read 8 markers after round 1 (end-of-line and corner
  spacing on M3 against held metal), 1 after round 2 and none after round 3.
- Base check (``make eco-metal``): PASS for the database (every instance keeps its
  name, master, orientation and place) and for the GDS (180,091 cell instances in the
  top cell, none missing, moved or new). On its bad input (``make CHECK_BREAK=1
  base-check``, one DECAPx10 moved 0.054 um east in the check's own copy): FAIL in both
  parts, the one instance named.
- Sign-off (``signoff run signoff/rockwood_eco.toml -j 3``): SIGNOFF FAIL, 26 passed.
  Failed: slack and clocks with the base's own misses to within 0.3 ps (hold -27.7 ps at
  FF, port skew 157.1 ps at SS), record (no row for the copy yet: the release's trial
  runs with ``--record``), and frozen, whose layer item held M1: 21 new V1 vias, whose
  M1 enclosures land on the spares' pins. Every new connection to a cell pin needs one,
  so the configuration now holds V7 to M9 only, and ``base_layers`` holds the cells.
  The goals (no cell added, removed, moved or resized), equivalence with the synthesis
  netlist, the gate simulations, LVS, routing, DRC and the rest passed.

Release 1.2
-----------

On the release 1.2 database (the run of ``release_1_2.rst``), in ``build/rockwood_eco``
of the same checkout. Release 1.2 itself is the base without this change.

- Change (``make eco-trial``, committed as ``eco/trial.txt``): 30 lines, 18 nets, the
  same takeovers as on the first base, since synthesis and the spares' places are the
  same: u_col_map1's ``_1932_`` (AND2x2) by spare_g08_and2_0 0.6 um away and ``_1931_``
  (XNOR2) by spare_g08_xnor2_0, u_power's ``_177_`` (AO21) by spare_g01_ao21_1 on VDD,
  and engine 5's ``u_cols/entry[174]`` by spare_g18_sdfh_1, clocked from the leaf of the
  register that it replaces (``clknet_1_0__leaf`` of engine 5's ``u_cols`` gate) and
  taking its place in scan chain.
- Route (``make eco-metal``): 18 nets and 13 held neighbours in 4 rounds, 6 min 35 s of
  routing at 12 threads (120, 108, 97 and 70 s); the router's check read 6, 5 and 2
  markers after rounds 1 to 3 (corner and end-of-line spacing against held metal) and
  none after round 4.
- Base check: PASS for the database (180,018 instances, 0 added, removed, with another
  master, turned or moved) and for the GDS (180,018 cell instances in the top cell, none
  missing, moved or new). ``make CHECK_BREAK=1 base-check`` (one DECAPx10 moved 0.054 um
  east in the check's own copy): FAIL in both parts, exit 2.
- Sign-off of the changed copy (``signoff run signoff/rockwood_eco.toml -j 5 --record``,
  beside the release run): SIGNOFF PASS, 29 passed; antenna, rebuilt, levels, faults and
  record not applicable. Frozen (10 items: base layers, placement, ports, pins, pin order,
  outline, layers V7 to M9) and goals (cells added, removed, moved and resized 0) pass;
  ``nets_rerouted`` reads 31. Setup +0.29 ps at SS and hold +1.57 ps at FF, as on the
  base to 0.01 ps. ``runs/signoff.csv`` holds its row (``rockwood_eco``).
