.. ============================================================================
.. first_signoff.rst -- first whole sign-off runs of the routed block
.. ============================================================================

======================
First sign-off runs
======================

1 Result
========

The routed block went through the sign-off command three times. The first two
found faults that the flow had not seen, and each fault was mended in the flow
or the grid, not in the RTL. The third passed. The runs are named ``signoff_a`` to
``signoff_c`` in the table of runs. The macros have typical timing views only,
so every timing, power and drop figure below is an estimate.

2 Run signoff_a
===============

The first run read ``12_finish.def`` of commit 684b6e7, whose stages from the
clock tree on time every mode at both corners and whose placement buffers the
scan inputs and ``bist_start``. It ran the groups function, logic, timing,
layout and project, without DRC and LVS, since no GDS existed yet. The flow
had read setup +21.1 ps at SS and hold +5.9 ps at FF in all six scenes, and
the router left no marker.

Setup and hold passed in every mode and corner (54 items), as did placement,
routing, grid, equivalence, crossings, gate simulation, coverage and mutants.
Three checks failed:

.. code-block:: text

   fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": s_axis_tuser[32], s_axis_tuser[33]
   fail slew/func/SS: 75 pins over; worst u_memories/u_result/u_collar_rdata/g_bit[124].u_cell/B2 0.5077 ns (at most 0.32)
   fail drop/VDD: 4.104 % (at most 3), 28.7 mV at u_memories/u_counter_bank_15/u_macro (160.132, 207.024)
   fail drop/VSS: 6.7887 % (at most 3), 47.5 mV at u_memories/u_counter_bank_15/u_macro (160.132, 206.64)

The run was stopped after 65 minutes in the audit of the exceptions, so its
clocks, sdc, constrained and exceptions checks have no verdict.

Bits 33:32 of ``s_axis_tuser`` are replaced by the packet kind on the output,
as the datasheet states, so they are listed under ``[[allow]]`` with that
reason. The slew faults all lay on nets from ``scan_mode``: the collar selects
(pin B2 of every collar AO22), the test enables of the clock gates and the
buffers between them. ``scan_mode``, ``scan_en`` and ``bist_mode`` are held by
case analysis in every mode, so design repair passed their nets by. The flow
now lifts that case analysis while it repairs design rules, which added 36
buffers at placement.

3 IR drop
=========

The drop was worst at the counter banks, whose current ran up to 12 um along
the 0.288 um M6 straps to the one pair of M9 straps in each 24 um. The sign-off
command also adds each macro's Liberty internal power to the specification's
figure, so a counter bank draws 8.2 mW and each other macro 4.2 mW, and the
macros take 151 of the block's 191 mW. With the specification's 2.0 mW and
1.0 mW the macros draw 37 mW.

The grid was changed in three steps. Each step was judged with the sign-off
command's own drop analysis on the routed block, with the grid rebuilt in a
scratch copy and the instance powers of the second run. The table below gives
the worst drop of each rail at 0.7 V.

=========================================  ===========  ===========
Grid                                       VDD          VSS
=========================================  ===========  ===========
One 1.6 um M9 pair a span, M6 every 6 um   4.10%        6.79%
Two 1.6 um M9 pairs a span (signoff_b)     2.26%        4.37%
and M6 every 3 um                          1.35%        1.83%
Three 0.624 um M9 pairs, M6 every 3 um     1.69%        2.26%
=========================================  ===========  ===========

The last grid is the one in the flow. Its M9 straps are narrower because of
the DRC of section 4. The project's own check (``make ir``) reads the same
analysis with the specification's macro powers.

4 Run signoff_b
===============

The second run was the whole command, DRC and LVS included, on
``13_eco.def`` and ``13_eco.gds`` of commit 4503d73 (two M9 pairs, M6 every
6 um). Structure, electrical, LVS and the VDD rail now passed. VSS and DRC
failed:

.. code-block:: text

   fail drop/VSS: 4.3677 % (at most 3), 30.6 mV at u_memories/u_counter_bank_15/u_macro (160.132, 206.64)
   fail rule/M7.W.2: 176 of 'Max. horizontal width of M7 : 640nm' at (49.08, 110.58) ...
   fail rule/V6.S.1-2-3: 1839 of 'Min. spacing between V6 : 45nm' at (48.92, 116.58) ...

Both DRC rules fail in the M6 to M9 via stacks. A stack's M7 pad takes the
width of its M9 strap, 1.6 um, where M7 allows 0.64 um, and the 0.288 um V6
cuts stood at a pitch of 0.322 um, 34 nm apart. The M9 straps are now
0.624 um wide, three pairs to a span, and the V6 cuts stand at 0.334 um, two
columns under each strap.

The own check of the collar depth then found that setup repair had rebuilt
five collar cells of the template macros as an AOI22 and an inverter, two
gates on a functional macro path. The flow now keeps the 3,886 collar cells
as they are (``set_dont_touch``).

5 Run signoff_c
===============

The third run was the whole command on the layout of commit d4f67ee, with
the grid of section 3 and the collar cells kept. It gave SIGNOFF PASS, with
all 28 checks passed in the three modes at SS, TT and FF, DRC and LVS
included, in 59 minutes at 8 jobs. The table below compares the three runs.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2256 s
   PASS  drc          3 of 3 items passed, 2871 s
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
   SIGNOFF PASS readfield_oam: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==============  ==============  ==============
Figure                      signoff_a       signoff_b       signoff_c
==========================  ==============  ==============  ==============
Setup slack, SS             passed          +31.2 ps        +41.4 ps
Hold slack, FF              passed          +1.5 ps         +6.0 ps
Slew faults                 75 pins         none            none
Drop VDD / VSS              4.10% / 6.79%   2.26% / 4.37%   1.78% / 2.27%
DRC markers (judged)        not run         2,015           0
LVS                         not run         passed          passed
Clock skew                  no verdict      30.4 ps         27.4 ps
Failed checks               3, 4 unjudged   ir, drc         none
==========================  ==============  ==============  ==============

The own IR check reads 1.39% on VDD and 1.41% on VSS on this layout with the
specification's macro powers, and fails, as it must, with counter banks of
20 mW (7.27% and 8.09%).

6 Not checked
=============

The kit's DRC deck runs on 92 of the die's 459 windows of 10 um, a sample
that the sign-off command draws. The audit of the exceptions takes close to an
hour for each mode at this size. No ECO was needed: the ECO stage found no
hold, slew or capacitance miss on any of these layouts. Hold at FF keeps
6 ps, which the flow's own reports put about 1 ps higher.
