.. ============================================================================
.. flow_gates.rst -- supply pins found open by the flow gates
.. ============================================================================

===================
Flow gates run
===================

1 Result
========

The flow now stops on an unconstrained endpoint in any of the three modes, a
constraint query that matches nothing, an illegal macro and an open supply.
On their first run the supply gate stopped global placement, because the
scan flops that the swap creates and the buffers that repair inserts had
their VDD and VSS pins on no net. The grid check then also failed on VDD and
VSS once placement was legal.

2 Cause and fix
===============

The swap and the stitch make cells through the database, and repair adds
buffers, but the global connections were applied once, in the grid stage,
before any of these cells existed. The connections stay in the database, so
every stage that adds cells now runs ``global_connect`` again before it saves.
The netlist and the timing are unchanged, as the table below shows.

================================  ======================  ======================
Figure                            Before                  After
================================  ======================  ======================
Supply pins open after swap       every scan flop's       0 of 157,484
Grid check after placement        not run                 VDD and VSS joined
Setup WNS, TNS after placement    +29.9 ps, 0             +29.9 ps, 0
Hold WNS after placement          +18.9 ps                +18.9 ps
Equivalence with the RTL          not run                 equivalent
================================  ======================  ======================

3 Gate tests
============

Each gate was made to fail once by ``make test-gates``, which runs the stage
concerned from the saved database of the stage before it, on a scratch copy of
the scripts and constraints. The cases are listed below.

====================================  ==================  =========================================================
Bad input                             Stage               Message
====================================  ==================  =========================================================
``gate_unmatched_port.sdc``           ``2_macros``        ``gate: 1 queries in ... match nothing``
``gate_free_endpoint.sdc``            ``7_scan_stitch``   ``gate: unconstrained endpoints ... in mode func``
``gate_macro_overlap.tcl``            ``2_macros``        ``gate: ... counter_bank_0 ... overlaps ... counter_bank_1``
``gate_supply_left_out.sed``          ``4_grid``          ``gate: 74302 supply pins not on VDD or VSS``
``gate_grid_unreached.tcl``           ``4_grid``          ``gate: supply net VDD is not joined to its grid``
====================================  ==================  =========================================================

Between the scan swap and the stitch the scan inputs of the flops are open, so
the endpoint gate of global placement leaves those pins out, and the stitch
stage checks every endpoint again. The grid generator already stops on a cut
between its own layers, so the grid case places a tap cell in a macro halo,
where no rail reaches it.

4 Not checked
=============

A macro off the site grid or turned against the plan was not given a case of
its own. Routing, the clock tree and the fast corner were not run.
