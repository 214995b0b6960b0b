.. ============================================================================
.. release.rst -- release 1.0 run from a clean checkout
.. ============================================================================

===============
Release 1.0 run
===============

1 Result
========

Release 1.0 is commit 71e89a4. Run ``release_1_0`` rebuilt it from a clean
checkout (a fresh clone, an empty build folder) in three steps:

1. ``make signoff SIGNOFF_JOBS=8`` rebuilt synthesis, every flow stage, the GDS
   and the views, ran the whole sign-off command and then the own checks of
   the final layout. The command gave SIGNOFF PASS in the functional, shift
   and BIST modes at SS, TT and FF, with 29 checks passing, and every own
   check passed. The step took 100 minutes and at most 10.4 GiB.
2. ``signoff run signoff/readfield_oam.toml --release -j 8`` with its own
   output folder ran the whole command under the release bars on the same
   build, with ``signoff/pending`` empty. It gave SIGNOFF PASS with 29 checks
   passing and five not applicable (frozen, antenna, rebuilt, levels and
   faults, as in step 1), the lock and record checks among those passing. Its
   report lists nothing as not run. The step took 80 minutes and at most
   10.5 GiB. Its figures equal those of step 1, and its report lines are in
   ``runs/signoff_excerpt.txt``.
3. ``make handoff`` built the hand-off set from the same build in 104
   seconds, with its checks passing (Section 5).

A first attempt of the three steps, from another clone of the same commit,
passed step 1 in 97 minutes, and was stopped in step 2 by a shutdown of the
machine. The steps above were then run again from a new clone.

The record check of step 1 compared the run with ``runs/signoff.csv``, which
holds the figures of run ``signoff_d``, and passed on all 19 items. Setup
slack moved by 13.4 ps, inside the check's 2% of the period (17.8 ps), and
every other figure moved by less than 1%. The file was not renewed.

The final DEF and GDS of the clean checkout equal, byte for byte, those that
the working tree and the first attempt built from the same commit (SHA-256
``14a6f997`` for the DEF and ``fc4d58eb`` for the GDS, first eight digits).
They differ from the layout of ``signoff_d`` (commit ee0c205), because the
clock tree, global route and ECO stages now guide the BIST controller cells
into their bands (Section 2).

2 What changed since signoff_d
==============================

In ``signoff_d`` one inverter of the counter BIST controller lay 6.1 um below
its band, 25.9 um from the banks' pins, because the clock tree stage's timing
repair had moved it after detailed placement had pulled it into the band. The
band guide is now one procedure of the flow, run ahead of the legalization of
detailed placement, of the clock tree stage, of global route and of the ECO
stage (there on new and resized cells only). It moved 54 counter controller
cells at detailed placement, 48 after the clock tree's repair and 42 after
global route's, each to the band's edge. The floorplan check of the final
layout then passes for all three controllers:

.. code-block:: text

   PASS  u_bist_counters: 1218 cells, 0 outside y 180.1 to 262.2 um, 3.5 um from the pins of u_counter_bank_* on average, 17.8 um at most
   PASS  u_bist_sessions: 733 cells, 0 outside y 1.1 to 57.9 um, 7.1 um from the pins of u_session_*, u_template_* on average, 16.9 um at most
   PASS  u_bist_results: 260 cells, 0 outside y 1.1 to 95.1 um, 6.7 um from the pins of u_result on average, 29.7 um at most

The row of this miss has left ``signoff/pending``, which is now empty. The RTL,
constraints, floorplan and clock tree settings are those of ``signoff_d``.

3 Figures
=========

The figures of the two runs are compared below. Timing, power and drop rest
on the typical-only macro views and are estimates.

===============================================  ====================  ====================
Figure                                           ``signoff_d``         ``release_1_0``
===============================================  ====================  ====================
Setup slack, SS, all modes                       +58.7 ps              +45.4 ps
Hold slack, FF, all modes                        +7.5 ps               +7.1 ps
Standard cells, synthesis                        66,812                66,812
Placed cells (fill and taps left out)            78,559                78,565
Cell area, placed (fill and taps left out)       12,688 um2            12,690 um2
Wire length                                      735,310 um            735,180 um
Power, workload at TT                            190.1 mW              190.1 mW
Static drop, sign-off command, VDD and VSS       1.70%, 2.27%          1.70%, 2.27%
Static drop, specification's macro powers        1.22%, 1.22%          1.22%, 1.22%
Clock latency and skew, SS                       299 ps, 36.6 ps       295 ps, 37.4 ps
Port register skew, SS                           13.2 ps               12.4 ps
Clock slew at the registers                      32.7 ps               32.9 ps
SLVT share                                       1.9%                  1.7%
Mutants caught, all and control                  30 of 30, 19 of 20    30 of 30, 19 of 20
DRC windows checked, no marker beyond stock      223                   322
===============================================  ====================  ====================

The worst setup path of both runs is the capture of a delay response's
stamps into the first stage of the delay unit (``signoff_d``: from
``u_merge/dly_t4[0]`` to ``u_delay_unit/s1_nanos_a[31]``, ``release_1_0``:
from ``u_merge/window[33]`` to ``u_delay_unit/s1_seconds_a[15]``), in the
middle band and far from the controller cells that moved. The difference
comes from the repair and legalization that followed those moves, which was
not traced path by path. The
worst hold end is the same input register at FF in both
(``s_axis_tuser[48]`` to ``u_stream_in/head_user[48]``).

4 DRC windows
=============

The sign-off command runs the kit's deck on 92 of the die's 459 windows of
about 10 um, drawn from its seed, and it draws windows that hold cells far
more often than windows over the macros. The default draw of step 1 and runs
with ``--only drc``, each with its own ``--seed`` and output folder, were made
on the final GDS of this release (SHA-256 ``fc4d58eb``), and none found a
marker beyond a stock block's. The windows of each run were read from the
positions of its clipped window files. Each seed took 40 to 50 minutes on
three cores.

=========  =======  ===========  ==============
Seed       Windows  New windows  Windows so far
=========  =======  ===========  ==============
default    92       92           92
15         92       57           149
4          92       49           198
28         92       33           231
2          92       20           251
25         92       16           267
17         92       10           277
36         92       11           288
52         92       10           298
21         92       6            304
30         92       6            310
56         92       6            316
11         92       6            322
=========  =======  ===========  ==============

The checked windows hold 77,406 of the 78,565 placed cells (fill and taps
left out). The other 137 windows were not checked, and 84 of them hold
no placed cell. The last seeds added fewer than ten windows each, so a whole
die cannot be reached by further draws in reasonable time.

5 Hand-off set
==============

``make handoff`` wrote the 15 files of the set into ``build/handoff`` and
then its manifest, which is given below. Before the manifest, the abstract
check passed (the seven M7 stripes carry no obstruction, and the 1,392 pins
of the DEF match the abstract in name, direction, use, layer and shape, on
M4, M5, M6 and M9), every timing model agreed with the timer on its latest
output to within 0.5%, and the mode comparison found the shift and BIST models
different from the functional one (shift 759 of 1,390 ports at SS and 723
at FF, BIST 41 and 1), so all six models are delivered. The pin table holds
1,390 signal ports (643 west, 643 east, 104 south), and the SCANDEF file 16
chains of 1,136 or 1,137 flops.

============================  ===========  ====================
File                          Bytes        SHA-256, first 16
============================  ===========  ====================
readfield_oam.gds             162,427,350  ``fc4d58ebfc62d0d8``
readfield_oam.lef                 232,085  ``007808886ee17a27``
readfield_oam.v                14,847,224  ``6ef50f5b09bbd7d3``
readfield_oam.spef            122,630,486  ``326e4234dba1f840``
readfield_oam_slow.lib          3,749,256  ``8555ee8265d56d9d``
readfield_oam_fast.lib          3,786,500  ``763a1e0ec0f811f9``
readfield_oam_shift_slow.lib    2,119,917  ``57a4313b6498bc4c``
readfield_oam_shift_fast.lib    2,182,547  ``cc2d1e35cf698cf4``
readfield_oam_bist_slow.lib     3,752,526  ``cf6c4ce3ecf07d71``
readfield_oam_bist_fast.lib     3,788,764  ``c24c413f470a298f``
readfield_oam.func.sdc            484,832  ``ba4f43d3e69d38f1``
readfield_oam.shift.sdc           115,284  ``0544dfcc4fcd28b4``
readfield_oam.bist.sdc            485,608  ``25b97223226e295b``
readfield_oam_pins.csv             69,867  ``b836cedd581457dc``
readfield_oam.scandef           1,279,385  ``83496cf5ec193b55``
============================  ===========  ====================

The GDS in the set is the final GDS of step 1 (``fc4d58eb``).

6 Not run
=========

The hand-off views were not read by a chip-level run. The kit's DRC deck did
not run on 137 of the die's 459 windows (Section 4). The macros have
typical-only views, so timing, power and drop are estimates.
