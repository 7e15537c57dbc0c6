Bench, mutants and coverage
===========================

The top-level bench has eight runs (workload, review cases, random regions, power,
resets, backpressure, ring, BIST), 4 s together in Verilator. ``signoff run
signoff/rockwood.toml --only lock,design,bench`` passes, with the figure
``bench_region_cycles=5337`` against the goal of at most 6,000.

Bugs found at the top level
---------------------------

The power run first reported 195 solve cycles where the model gave 174, for the region
sent right after the dropped rest of an interrupted region. fail_ready ended the drop one
cycle after the tracker had lowered drop_region, and ignored the bank clear, so the next
region was taken while its bank was still being cleared and lost three of its thirteen
faults. The repair words matched only by chance. link_input now ends the drop with the
last dropped record and holds fail_ready low until the bank is cleared. A BIST start
inside a region being dropped was accepted, against the interface specification, and is
now refused. The mutant run then showed that the Verilog written by Yosys for one
variable part-select in the gatherer is read by Verilator as zero, so the gatherer writes
result slots by constant slices.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Run
     - General caught
     - Control caught
     - Change
   * - 1
     - 20 of 30
     - 18 of 20
     - bench as first written
   * - 3
     - 26 of 30 (2 proved equivalent, 1 set aside)
     - 19 of 20 (1 proved equivalent)
     - exact solve-cycle compare, power sequence timing, survivor-bound cases, macro
       models kept unmutated
   * - 4
     - 28 of 30 (2 proved equivalent, 1 set aside)
     - 19 of 20 (1 proved equivalent)
     - none, the three survivors are shown equivalent below

The survivors of run 3 change nothing at the ports: a bound bit in a status path that is
read only with a separately computed flag, two BIST compare paths that only a failing
macro would exercise (the bench cannot make a macro model fail), the clamp of a scan
output that the RTL ties low, and an engine closure step that raises F(r) only above the
row counts where it falls. The bars are 26 of 30 and 14 of 20, so the general group
passes with no margin.

Survivors of run 4
------------------

Run 4 is ``signoff run signoff/rockwood.toml --only lock,design,bench,coverage,mutants``
on commit 3d6b4a0. It passes every check, with these lines from the mutants check::

    all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
    control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    survivor 5 (all): rtl/solve_control.sv:170: u_analysis.u_solve.bound[3] stuck at 0 in 'survivors_next > bound', in the logic of u_analysis.u_solve.gather_status (Yosys's $gt, pin B, bit 3 of 8)
    survivor 21 (all): rtl/clamp_and.sv:7: g_clamp_bist_fail[0].u_clamp_bist_fail.enable stuck at 1 at pin B of g_clamp_scan_out[2].u_clamp_scan_out.u_cell
    survivor 91 (control): rtl/solver_engine.sv:282: '(state == FINISH) & (step >= 4'd3)' inverted in '(state == FINISH) & (step >= 4'd3) & (below_best[r] <= best[r])', in the logic of u_analysis.g_engine[3].u_engine.inherit

None of the three can change a port, and no bench case was added. The command has no key
that records a mutant proved equivalent by the project (``mutants.keep`` would remove
every mutant of a whole module), and the three stay listed as survivors.

Survivor 5 clears bit 3 of the survivor bound in the compare that sets gather_status.
The smaller bound can only make that status read irreparable more often. The gatherer reads status in one place,
in a cycle with start and result_only both high, and result_only comes from the unmutated
compare on the line before. When result_only is high the survivor count exceeds the bound
and therefore the smaller bound too, so both compares give irreparable. Two Yosys
equivalence proofs (equiv_make, equiv_simple and equiv_induct, from equal states and for
any inputs) end with no unproven cell. The first compares solve_control with its mutant,
with gather_status seen only under gather_start and gather_result_only. The second
compares group_gatherer fed with status against one fed with status masked in the same
way. Without the mask the first proof leaves gather_status unproven. The command's own
proof gave no answer within its time limit.

Survivor 21 holds the enable of the clamp on scan_out[2] at 1. In the RTL the analysis
domain drives its scan outputs with zero, because the chains are stitched after
synthesis, so the clamp's AND gives zero with either enable. A SAT proof on the flattened
block, with the kit's AND2x2 function and every other kit cell and macro left free, shows
scan_out at zero in every state, for the design and for the mutant. With the AND2x2 cells
left free as well, as in the command's proof, it finds a counterexample. On a netlist the
chains are connected and this clamp matters. The isolation simulation covers it, because
it fails on an unknown scan_out while the domain is off, but it has not yet run on a final
netlist.

Survivor 91 inverts the closure enable of row count 3 in engine 3. best[3] and kept[3]
then copy row count 2 during the search and after the closure steps but not in them, and
row counts 4 to 8 close from an incomplete best[3]. The engine's vector can then exceed the specified non-increasing F(r), but only
at row counts where F does not fall. At every row count where F falls, the vector and the
kept subset are unchanged. Row counts 0 to 2 are untouched, and at a fall at 3 or above the
value is below anything row count 2 ever held, and in both designs it comes from the
first subset that reaches it. The recombiner uses no other row count. The row count R that it
picks, the fewest spares with ties to fewer rows, is one where the combined vector falls.
At such an R every cheapest split gives each group a row count where its own vector
falls, since one row fewer would otherwise need no more columns. The mutant's totals are
never lower and are equal at those row counts, so R, each group's choice (the smallest row
count on ties) and each kept subset are the same, and so are the result words and the
solve cycles. No formal proof was set up for this one. As a cross-check, a cycle-by-cycle
Python copy of the engine's best and kept registers, which matched the reference model on
every group, replaced the model's vectors with the mutant's for all bench cases, 1,500
regions from the bench's random generator and 1,500 regions of small dense clusters. Of 31,047 solves, none changed a result word, although 5,047 group
vectors differed.

The proofs and the cross-check are rebuilt by ``make check-mutant-proofs``, which runs
outside CI and outside ``own-checks``. Each mutant is made from the RTL at run time by one
text substitution, which must match exactly once, and the target fails unless every proof
ends with no unproven cell and no counterexample, and the cross-check with no changed
result word. It printed::

    status settled in 2 s: Of those cells 1670 are proven and 0 are unproven.
    gatherer settled in 11 s: Of those cells 4397 are proven and 0 are unproven.
    scan_clamp settled in 12 s: SAT proof finished - no model found: SUCCESS!
    scan_clamp_mutant settled in 14 s: SAT proof finished - no model found: SUCCESS!
    engine_closure settled in 59 s: 31047 solves matched, 5047 group vectors differ under mutant inherit3

With ``CHECK_BREAK=1`` the target fails, as it must. It then runs the status proof
without the mask, the clamp proof of the mutant with the AND2x2 cells left free, and the
cross-check with a closure step that copies the row count below even when that needs more
columns, and none of the three settles.

A first try at that bad input switched the engine's closure steps off at every row count.
It changed 7,005 group vectors but no result word in the same 31,047 solves, so in the
model the closure steps do not reach the ports at all. A mutant anywhere in them is
likely to survive, and no bench case can catch it. This is listed as a weakness of the
mutant measure, not of the design; the closure steps were not removed or changed.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - mutants, general
     - 28 of 30
     - 28 of 30, unchanged, survivors 5 and 21 shown equivalent
   * - mutants, control
     - 19 of 20
     - 19 of 20, unchanged, survivor 91 shown equivalent

Coverage
--------

``signoff run signoff/rockwood.toml --only coverage`` passes with 98.4% of lines and 97.6%
of branches over the RTL (bar 90%).
