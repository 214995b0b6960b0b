.. ============================================================================
.. first_placement.rst -- first placement of the full RTL
.. ============================================================================

=====================
First placement run
=====================

1 Result
========

The full RTL was synthesized, floorplanned from its own area, scan-swapped,
placed, stitched into 16 chains and legalized. Setup is met at placement by
29.9 ps with no failing endpoint, and the early sign-off run gives SIGNOFF
PARTIAL with lock, placement (taps), exceptions, constrained and sdc passed in
all three modes. The figures are given in the table below.

================================  ======================================
Figure                            Value
================================  ======================================
Synthesized cells, flops          66,907, 18,057
Core, die                         163.026 x 260.820, 165.186 x 262.980 um
Utilization at the floorplan      52.0%
Placed cells, design area         73,785, 22,849 um2 (54%)
SLVT share of cells               3.7%
Scan chains                       16 of 1,128 or 1,129 flops
Setup WNS, TNS after placement    +29.9 ps, 0
Hold WNS after placement          +18.9 ps
Setup WNS after global route      +20.7 ps
Global route overflow             0 after five extra passes
================================  ======================================

2 Worst paths
=============

The delay unit holds most of the worst endpoints. Its first stage takes
fields of the response window from the merge across the die, and its adders
run 20 to 24 gates. The ten worst endpoints are listed below.

========  =====  ==========================================  ==========================================
Slack ps  Gates  Start point                                 End point
========  =====  ==========================================  ==========================================
29.9      19     ``u_merge/window[97]``                      ``u_delay_unit/s1_seconds_b[31]``
30.1      13     ``u_probe_gen/word_b[32]``                  ``u_memories/u_session_1/u_macro/wd_in[53]``
38.1      24     ``u_delay_unit/s1_seconds_b[1]``            ``u_delay_unit/s2_seconds[22]``
40.2      22     ``u_merge/window[199]``                     ``u_delay_unit/s1_nanos_b[31]``
42.3      22     ``u_merge/window[199]``                     ``u_delay_unit/s1_nanos_b[32]``
43.4      14     ``u_counter_unit/p3_group_data[188]``       ``u_counter_unit/write_data[59]``
46.4      21     ``u_merge/window[199]``                     ``u_delay_unit/s1_nanos_b[23]``
48.0      9      ``u_delay_unit/s2_seconds[1]``              ``u_delay_unit/s3_sum[31]``
48.7      14     ``u_label_scan/p3_offset[1]``               ``u_merge/field_value[62]``
52.1      22     ``u_delay_unit/s1_seconds_b[1]``            ``u_delay_unit/s2_seconds[23]``
========  =====  ==========================================  ==========================================

3 Congestion
============

The first global route had 6,806 tracks of overflow on 2,903 gcell edges,
and five extra passes cleared it. The tightest area is over counter bank 10
in the north band, at 119% of what detailed routing can fill, where the
bank-pair buses cross the banks on M5 to M7 with a third of M7 reserved. 1.1%
of the die is above 100%. The middle band is not among the tightest areas.

4 Constraint changes during the run
===================================

The first early run failed sdc, because every port had a delay in every mode
and the specification budgets the scan ports in shift only and the BIST ports
in BIST only. With the delays removed, constrained failed on the same ports,
and false paths on them matched no path. The unbudgeted inputs of each mode
are now held by case analysis and its unbudgeted outputs are bounded by one
period of set_max_delay, each with its reason. The table below gives the
early verdicts.

=================================  ===========  ===========  ===========
Constraints                        sdc          constrained  exceptions
=================================  ===========  ===========  ===========
Delays on every port               FAIL         PASS         PASS
False paths on unbudgeted ports    PASS         FAIL         FAIL
Case analysis and max delay        PASS         PASS         PASS
=================================  ===========  ===========  ===========

5 Not checked
=============

Clock tree, routing, parasitic extraction, hold repair, DRC, IR drop and the
fast corner were not run. The power grid has not been analysed, and the grid
generator warns of channels without M6 straps although the straps are present
on their 6 um pitch. The testbench was not available, so bench, gate simulation and
equivalence did not run.
