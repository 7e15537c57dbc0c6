Second pass: flow fixes from the first sign-off run
==================================================

The misses of the first full pass (``first_full_pass.rst``) were traced to the flow, and
each now has a fix in the stage where it arose (commit 4ef75b4). The second pass ran
from synthesis to global route in ``build/pass2``. Detailed route and sign-off of this pass are the next run.

.. list-table::
   :header-rows: 1

   * - Miss in the first pass
     - Fix
   * - rtl: 5,316 registers paired wrongly
     - ``flow/synth.tcl`` runs ``memory -nowiden`` and sets a zero start value ahead of
       ``synth``, and drops it after flop mapping
   * - slew on tie nets (205 pins)
     - ``flow/place.tcl`` gives each tie load its own tie cell (``repair_tie_fanout``)
   * - slew on scan-enable pins and long nets
     - repair after the tree and at global route keeps 10% slew and capacitance margin
   * - clock slew 162 ps at TT
     - ``flow/cts.tcl`` buffers clock wires longer than 50 um after the tree
   * - hold at the scan and reset ports in shift
     - ``time_port_hold`` lifts the func hold exemption of those ports for the repair
       rounds after the tree and at global route
   * - setup -34.5 ps and hold -0.3 ps after routing
     - ``flow/eco.tcl`` on the routed database, which passes a clean route through

The new tie cells are of LEF class CORE TIELOW and TIEHIGH, which the supply procedures
had skipped, so the first placement of this pass stopped with a tie cell of the
always-on domain outside its fence (PSM-0069). ``is_logic`` now counts them as logic.

Results of the second pass
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS (SS, FF)
     - Hold buffers
     - Other
   * - synthesis
     -
     -
     -
     - 61,862 cells (61,551 before), ``signoff --only rtl`` passes on the placed netlist
   * - placement, ideal clocks
     - +1.4 ps
     - +38.5 ps
     -
     - 475 tie cells added, one a load
   * - clock tree and repair
     - +1.5 ps
     - +15.9 ps, +5.1 ps
     - 10,414
     - 51 long clock wires buffered
   * - global route
     - +2.7 ps
     - +24.8 ps, +10.0 ps
     - 375 more
     - no overflow (M2 42%), no slew or capacitance miss, TNS 0

On the placed netlist of this pass, ``signoff run --only
size,structure,equiv,rtl,crossings,gatesim`` passed every check. The rtl check proved
38,619 of 38,627 compare points, and 8 bits of the union-find bypass data rest on 20,000
random cycles. The four-state simulation (``make check-xprop``) failed on the same
netlist: scan_out[0] to [5], fail_ready and result_valid turn unknown about 2.26 us
into the run, after the analysis domain is released, and many of the gatherer's nets
turn unknown first, at 2.25 us. In this netlist ``group_fill[0]`` and ``group_size[0]``
of the gatherer are plain flops (``$_DFF_P_``), while the first pass had them as
synchronously reset ones: with ``memory -nowiden`` ahead of ``synth``, memory_share folds
the reset of word 0 into the write port. A third synthesis ran the coarse steps of
``synth`` by hand without memory_share. It gave every word its reset flop, passed the
rtl check on a netlist-only database (63,936 cells) and placed at +46.6 ps, but the
four-state simulation on its placed netlist still failed the same way (scan_out[0] to
[6], result_valid and fail_ready unknown from 2.26 us). So word 0 is not the cause, the
cause is open, and that synthesis was not kept.

ECO on the first pass
---------------------

``flow/eco.tcl`` was run on the first pass's routed database. Its first attempt ran the
extraction in the same session, which drops the router's patches, and the router then
found over a million markers in its first pass and was stopped. Extraction now runs in a
session of its own (``flow/extract.tcl``). The second attempt added 470 tie cells, 140
repair buffers, 116 clock-wire buffers and 178 hold buffers, but the router still worked
through the whole block at the pace of a first route (4,811 markers at 30% after 11
minutes), which would have taken about three hours, so it was stopped. Its timing
before the edits agreed with sign-off: setup -34.53 ps and hold -78.9 ps on extracted
wires against sign-off's -34.53 ps and -80.1 ps.
