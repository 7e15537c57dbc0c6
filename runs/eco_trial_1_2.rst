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
