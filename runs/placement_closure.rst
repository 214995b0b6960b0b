.. ============================================================================
.. placement_closure.rst -- placed timing after the RTL changes
.. ============================================================================

=========================
Placement closure runs
=========================

1 Result
========

Four changes followed the first placement: the input gaps for reserved slots
in stream in, the M7 reservation widened to a full third, the collar bypass
taken from the input muxes' outputs, and the delay unit's final add split over
two stages. Placed setup slack at the slow corner ends at +32.7 ps with no
failing endpoint, and hold at +18.3 ps. The figures rest on the typical-only
macro views, so they are estimates. The runs are given in the table below, in
order.

=====================  ==========  ========  ========  ==========  ==========================
Run                    Cells       WNS ps    Hold ps   Area um2    Change
=====================  ==========  ========  ========  ==========  ==========================
``m7_reservation``     66,928      +25.2     +19.1     22,849      M7 stripes to 33.5%
``input_gaps``         66,481      +36.9     +17.0     22,841      stream in priorities
``collar_bypass``      66,587      +1.2      +18.4     22,841      bypass after the muxes
``delay_add_split``    67,388      +32.7     +18.3     22,869      final add in two stages
=====================  ==========  ========  ========  ==========  ==========================

2 Causes and fixes
==================

The grid stage drew the M7 stripes at a third of the strap pitch, and the die
edges clipped the outer ones, so 32.8% of M7 was reserved. The stripes are
now widened a track at a time until the reserved width reaches a third
(7 stripes of 8.192 um, 33.5%), and the floorplan check fails below a third.

The collar change moved placement enough that the delay unit's final add,
19 gates from ``s3_carry`` to ``s4_delay``, came within 1.2 ps of the period.
The worst endpoints before the split were these:

.. code-block:: text

   slack  gates  startpoint                             endpoint
     1.2     19  u_delay_unit/s3_carry[24]$_DFF_P_/QN   u_delay_unit/s4_delay[55]$_DFF_P_/D
     6.1     19  u_delay_unit/s3_carry[24]$_DFF_P_/QN   u_delay_unit/s4_delay[46]$_DFF_P_/D
    18.1     19  u_delay_unit/s3_carry[24]$_DFF_P_/QN   u_delay_unit/s4_delay[54]$_DFF_P_/D

The add now takes the low 33 bits with their carry in one stage and the high
half in the next. The delay result reaches the result store one cycle later,
which no requirement constrains. The worst endpoints after the split are the
32-bit saturating drop counters of the configuration unit and the length
codes taken at the input pins:

.. code-block:: text

   slack  gates  startpoint                              endpoint
    32.7     17  u_config/counter_drops[0]$_DFFE_PP_/QN  u_config/counter_drops[31]$_DFFE_PP_/D
    33.6      9  s_axis_tuser[23]                        u_stream_in/head_coarse[2]$_DFFE_PP_/D
    41.8     16  u_probe_gen/read_pointer[1]$_DFFE_PP_   u_merge/probe_plan_bytes[15]$_DFF_P_/D

3 Early sign-off
================

The early sign-off run on the placed DEF of ``input_gaps`` judged the
constraints and taps of all three modes. Its lines are quoted below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 24 s
   PASS  exceptions   3 of 3 items passed, 401 s
   PASS  constrained  26 of 26 items passed, 407 s
   PASS  sdc          29 of 29 items passed, 408 s
   SIGNOFF PARTIAL readfield_oam (not signed off): 5 passed

4 Not checked
=============

Clock tree, routing, extraction, hold repair, the fast corner, IR drop, DRC
and LVS were not run. The slack comes from placement parasitics with ideal
clocks.
