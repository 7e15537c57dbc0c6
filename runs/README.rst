Runs
====

Each row is one run of the flow that decided something, with the stage it reached. Slack
is at the slow corner (SS) with 5% OCV and 25 ps of setup uncertainty, in ns. The records
beside this file give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synthesis, 8 engines
     - 38b8c64
     - synthesis and scan swap
     -
     -
     -
     -
     -
     - 71,908 cells, 18,800 with macros
     - ``first_synthesis.rst``
   * - placement, CI clone
     - 31140b7
     - placement
     - +0.005
     - 0
     - +0.030
     -
     -
     - 34,487 (core)
     - ``placement.rst``
   * - placement, reset gates last
     - 1917fbc
     - placement
     - +0.025
     - 0
     - +0.039
     -
     -
     - 34,487 (core)
     - ``reset_gates.rst``
   * - clock tree and global route, first pass
     - before a2c39ac
     - global route
     - +0.001
     - 0
     - +0.022 (SS), +0.010 (FF)
     - none
     -
     - 34,487 (core)
     - ``clock_tree_global_route.rst``
   * - first full pass, to GDS and sign-off
     - 5018265
     - sign-off (SIGNOFF FAIL)
     - -0.035
     - -0.058
     - -0.080 (shift, SS), -0.0003 (func, FF)
     - none
     - 0
     - 34,713 (core), 11,041 cells
     - ``first_full_pass.rst``
   * - second pass, flow fixes
     - 4ef75b4
     - global route
     - +0.003
     - 0
     - +0.025 (SS), +0.010 (FF)
     - none
     -
     - 34,487 (core)
     - ``second_pass_flow.rst``
   * - closure run, to GDS and sign-off
     - f54674c
     - sign-off (SIGNOFF FAIL, electrical)
     - +0.001
     - 0
     - +0.002 (SS), +0.002 (FF)
     - none
     - 0
     - 36,666 (die), 11,049 (cells)
     - ``closure.rst``
   * - second closure run, M5 straps on the M3 grid
     - 4709f6e
     - detailed route, second pass (4,698 markers); not finished
     - +0.064 (global route)
     - 0
     - +0.019 (SS), +0.010 (FF)
     - none
     -
     - 36,666 (die)
     - ``closure.rst``
   * - third closure run, one ``make signoff`` from a clean build
     - 3d6b4a0
     - detailed route, first pass (27,226 markers, 79 min); stopped
     - +0.064 (global route)
     - 0
     - +0.019 (SS), +0.010 (FF)
     - none
     -
     - 36,666 (die)
     - ``closure.rst``
   * - fourth closure run, routed at 12 threads, finished without the ECO
     - 0ff87b4
     - sign-off (SIGNOFF FAIL: clocks, one pin; electrical open)
     - +0.044
     - 0
     - +0.017 (SS), +0.001 (FF)
     - none
     - 0
     - 36,666 (die), 11,130 (cells)
     - ``closure.rst``
   * - fifth closure run: targeted ECO (21 nets to route)
     - 73787f7
     - ECO detailed route, two passes (3,019 markers, about 50 min a pass); stopped
     - +0.044 (before the ECO)
     - 0
     - -0.001 (own view, one scan input; one hold buffer added)
     -
     - 3,019 (router)
     - 36,666 (die)
     - ``closure.rst``
   * - release 1.0: fourth run's route with the metal-free ECO (``ECO=vt``)
     - 7538116
     - sign-off (SIGNOFF OPEN: electrical 24 pins, clocks one pin)
     - +0.044
     - 0
     - +0.017 (SS), +0.001 (FF)
     - none
     - 0
     - 36,666 (die), 11,130 (cells)
     - ``closure.rst``
   * - sixth closure run: targeted ECO routed against held metal (``ECO=1``)
     - c4ba664
     - sign-off (SIGNOFF FAIL: drc and routing, 8 corner-spacing markers; electrical and clocks clean)
     - +0.045
     - 0
     - +0.017 (SS), +0.001 (FF)
     - none
     - 8 (corner spacing)
     - 36,666 (die)
     - ``closure.rst``
   * - sixth closure run: ECO route in rounds
     - 5f5be6a
     - ECO route, six rounds (8, 7, 3, 3, 9 corner markers after rounds 1 to 5); stopped
     -
     -
     -
     -
     - 1 to 4 (router, round 6)
     - 36,666 (die)
     - ``closure.rst``
   * - seventh closure run: fanout and clock leaf wires bounded, clean checkout, metal-free ECO
     - 9dc98e4
     - sign-off (SIGNOFF FAIL: clocks, 2 pins at 68.5 ps; electrical clean, its pending row left over)
     - +0.021
     - 0
     - +0.018 (SS), +0.001 (FF)
     - none
     - 0
     - 36,666 (die), 11,163 (cells)
     - ``closure.rst``
   * - release 1.1: seventh run with the targeted ECO (6 nets routed against held metal)
     - 7eefa31
     - sign-off: SIGNOFF PASS; ``--release`` run, hand-off views read back
     - +0.021
     - 0
     - +0.018 (SS), +0.001 (FF)
     - none
     - 0
     - 36,666 (die), 11,163 (cells)
     - ``closure.rst``
   * - release 1.1 rebuilt by one ``make signoff`` from a clean checkout
     - 7eefa31
     - sign-off: SIGNOFF PASS (28 passed, lock included), 199 min from synthesis
     - +0.021
     - 0
     - +0.018 (SS), +0.001 (FF)
     - none
     - 0
     - 36,666 (die), 11,163 (cells)
     - ``closure.rst``
   * - release 1.2 base, spares and decap
     - 8975c51
     - sign-off (FAIL: hold, port skew)
     - +0.031
     - 0
     - -0.027 (FF)
     - none
     - 0
     - 36,666 (die)
     - ``release_1_2_base.rst``
   * - metal-only ECO trial on the first release 1.2 base
     - 0b7919e
     - sign-off of the changed copy (FAIL: the base's hold and port skew, frozen M1 vias, record)
     - +0.031
     - 0
     - -0.028 (FF)
     - none
     - 0
     - 36,666 (die)
     - ``eco_trial_1_2.rst``
   * - release 1.2, one ``make signoff`` from a clean checkout
     - eba510f to 63f7506
     - sign-off: SIGNOFF PASS (28 passed, lock included)
     - +0.0003
     - 0
     - +0.021 (SS), +0.002 (FF)
     - none
     - 0
     - 36,666 (die), 11,362 (cells)
     - ``release_1_2.rst``
   * - metal-only ECO trial on release 1.2
     - 63f7506
     - sign-off of the changed copy: SIGNOFF PASS (29 passed, frozen and goals among them)
     - +0.0003
     - 0
     - +0.002 (FF)
     - none
     - 0
     - 36,666 (die)
     - ``eco_trial_1_2.rst``
   * - metal revision 2, development on the release 1.2 build
     - 0198ef6
     - sign-off of the revision (``make eco-signoff``): SIGNOFF PASS (30 passed)
     - +0.0003
     - 0
     - +0.002 (FF)
     - none
     - 0
     - 36,666 (die)
     - ``release_1_3.rst``
   * - release 1.3, one ``make signoff`` from a clean checkout
     - 97e5418
     - sign-off: SIGNOFF PASS, base (28 passed) and revision (29 passed)
     - +0.0003
     - 0
     - +0.002 (FF)
     - none
     - 0
     - 36,666 (die), 11,362 (cells)
     - ``release_1_3.rst``
   * - metal revision 3 on the release 1.3 run's build
     - c509f9e
     - sign-off of the revision: SIGNOFF FAIL (26 passed; crossings, electrical, constrained)
     - +0.0003
     - 0
     - +0.002 (FF)
     - none
     - 0
     - 36,666 (die), 11,362 (cells)
     - ``release_1_4.rst``
   * - release 1.4, metal revision 3's second layout on the release 1.3 run's build
     - 7cf4ed9
     - sign-off of the revision, ``--release``: SIGNOFF PASS (30 passed)
     - +0.0003
     - 0
     - +0.002 (FF)
     - none
     - 0
     - 36,666 (die), 11,362 (cells)
     - ``release_1_4.rst``
   * - release 1.4, release run: one ``make signoff`` from a clean checkout
     - de053f8
     - sign-off: SIGNOFF PASS, base (28 passed) and revision (29 passed), own scripts pass; ``--release`` on its build: SIGNOFF PASS (30 passed); ``make eco-handoff`` and ``make eco-check-views`` pass
     - +0.0003
     - 0
     - +0.002 (FF)
     - 0 (global route)
     - 0 (router)
     - 36,666 (die), 11,362 (cells)
     - ``release_1_4.rst``
