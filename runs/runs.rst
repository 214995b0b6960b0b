.. ============================================================================
.. runs.rst -- table of layout runs
.. ============================================================================

====
Runs
====

Each run that decided something is listed below. Slack is setup and hold at
the slow corner with ideal clocks, 27 ps and 8 ps of uncertainty and the OCV
derates of the constraints, from placement parasitics. It rests on the
typical-only macro views, so it is an estimate.

=====================  ================  ========  ======  ========  =================  ====  ==========
Run                    Stage reached     WNS ps    TNS ps  Hold ps   Overflow           DRC   Area um2
=====================  ================  ========  ======  ========  =================  ====  ==========
``first_placement``    detailed place    +29.9     0       +18.9     0 (global route)   n/a   22,849
``flow_gates``         detailed place    +29.9     0       +18.9     n/a                n/a   22,849
``m7_reservation``     detailed place    +25.2     0       +19.1     n/a                n/a   22,849
``input_gaps``         detailed place    +36.9     0       +17.0     n/a                n/a   22,841
``collar_bypass``      detailed place    +1.2      0       +18.4     n/a                n/a   22,841
``delay_add_split``    detailed place    +32.7     0       +18.3     n/a                n/a   22,869
``tlast_known``        detailed place    +18.8     0       +19.0     n/a                n/a   22,865
``first_route``        finish (fill)     +99.7     0       +3.6      0 (36 adjusted)    18    23,538
``signoff_a``          sign-off, no GDS  +21.1     0       +5.9      0 (adjusted)       n/a   23,447
``signoff_b``          sign-off, GDS     +31.2     0       +1.5      0 (adjusted)       2015  23,178
``signoff_c``          sign-off, GDS     +41.4     0       +6.0      0 (adjusted)       0     23,230
``signoff_d``          sign-off, GDS     +58.7     0       +7.5      0 (adjusted)       0     23,104
``release_1_0``        sign-off, GDS     +45.4     0       +7.1      0 (adjusted)       0     23,106
``config_source_a``    ECO sign-off      +17.9     0       +7.2      0 (adjusted)       0     23,197
``release_1_1``        ECO sign-off      +20.2     0       +6.0      0 (adjusted)       0     23,199
``release_1_1b``       ECO sign-off      +20.2     0       +6.0      0 (adjusted)       0     23,199
``release_1_2``        sign-off, GDS     +72.2     0       +4.8      0 (adjusted)       0     23,152
``release_1_3a``       sign-off, GDS     +48.7     0       +4.8      0 (adjusted)       0     23,243
``release_1_3``        sign-off, GDS     +48.7     0       +4.8      0 (adjusted)       0     23,243
``release_1_4a``       sign-off, GDS     n/a       n/a     n/a       n/a                n/a   n/a
``release_1_4b``       sign-off, GDS     +48.3     0       +4.1      0 (adjusted)       0     23,199
``release_1_4c``       sign-off, GDS     +58.1     0       +5.7      0 (adjusted)       0     23,131
``release_1_4``        sign-off, GDS     +58.1     0       +5.7      0 (adjusted)       0     23,131
=====================  ================  ========  ======  ========  =================  ====  ==========

The records of these runs are ``first_placement.rst``, ``flow_gates.rst`` and
``placement_closure.rst`` (the four rows after them). ``tlast_known`` follows
the qualification of ``m_axis_tlast`` with the valid, and its worst paths are
the delay unit's carry-save stage and the capture of T4 into the delay unit,
at 8 to 19 gates.

``first_route`` takes the ``tlast_known`` placement through the clock tree and
routing. Its slack comes from extracted wires with the tree built, and its hold
is taken at the fast corner. Its DRC count is the router's own check, whose 18
markers all lie between supply straps on M8 and M9. Its record is
``first_route.rst``.

The three ``signoff`` runs take the block through the ECO stage, the GDS and
the sign-off command, and their record is ``first_signoff.rst``. Their slack
is the sign-off command's own, setup at SS and hold at FF over all three
modes, except for ``signoff_a``, whose figures are the flow's because the
command was stopped before its report. Their DRC count is that of the kit's
deck in the rules that stock blocks do not break, and their area is the cell
and macro area that the command reports, fill and taps left out
(``signoff_a``: the flow's design area).

``signoff_d`` is the closing run on the layout of commit ee0c205, after the
BIST fail map and the fix that the bench's BIST checks asked for, with the
outline kept and the BIST controllers held in their bands. Its record is
``closure.rst``, and its DRC count covers the default draw of windows and three
more seeds, 223 of the die's 459 windows.

``release_1_0`` is the release run of commit 71e89a4 from a clean checkout,
after the BIST band guide was applied ahead of every legalization. Its record
is ``release.rst``, and its DRC count covers the default draw of windows and
the further seeds listed there.

``config_source_a`` is the first sign-off run of the configuration source ECO
on the release 1.0 database, with its own configuration. Every check passed
but the clock slew at TT on three new flops, which led to the stage's rules
for placing new flops on clock leaves. ``release_1_1`` is the release run of
release 1.1 from a clean checkout, and ``release_1_1b`` the second ``make
signoff`` from a clean checkout, in which both configurations and every own
check passed. Their record is ``eco_config_source.rst``, and their DRC count
covers the default draw and the seeds listed there.

``release_1_2`` is ``make signoff`` in a clean checkout of commit 64bc5ce,
release 1.2 with the macro and register clock gates. Every check of the
command but the record check passed, and every own check passed; the record
was renewed by a run of the figure checks with ``--record`` on the same layout.
Its power is 73.9 mW at TT on the workload. Its area is the command's cell
area (12,734 um2) with the macros' 10,418 um2 (release 1.0: 23,106 less 12,688). Its record
is ``power.rst``, Section 4, and its DRC count covers the default draw and
seeds 37 and 21.

``release_1_3a`` is ``make signoff`` on the layout of release 1.3's mended
RTL and constraints with release 1.2's testbench, in which every check but
the record check passed, and ``release_1_3`` the release run of release 1.3
from a clean checkout of commit 36490ff. Their record is
``release_1_3.rst``.

``release_1_4a`` is ``make signoff`` on the first layout of release 1.4's
mended RTL, stopped after the electrical check failed on a port without its
buffer, so its figures were not recorded. ``release_1_4b`` is the layout with
the port nets held, whose own floorplan check failed on two BIST controller
cells outside their band, and ``release_1_4c`` the layout with the wider BIST
guide, which wrote the record. ``release_1_4`` is the release run of release
1.4 from a clean checkout of commit 5b1ce71, on the same layout as
``release_1_4c``, with ``signoff run --release`` repeated on its build at the
release commit df5cb85. Their record is ``release_1_4.rst``, and the DRC count of
the last two covers the default draw and the seeds listed there.
