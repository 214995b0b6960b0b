.. ============================================================================
.. first_route.rst -- first clock tree and route of the placed block
.. ============================================================================

=================
First route run
=================

1 Result
========

The ``tlast_known`` placement was taken through the clock tree, global and
detailed routing and fill with the new stages ``9_cts.tcl`` to
``12_finish.tcl``. Timing is repaired at the slow corner (SS libraries) and the
fast corner (FF libraries), and the macros' typical views serve both. The
routed block meets setup by +99.7 ps and hold by +3.6 ps in functional mode
with extracted wires, and the router leaves no violation on the signal layers.
The figures rest on the typical-only macro views, so they are estimates.

The trials of sections 2 and 3 and the sign-off run of section 4 were made on
an earlier build of the same placement stages, before the placement was
rebuilt after the tool layer change. Their figures are marked as such, and
the table in section 5 is from the rebuilt placement.

2 Clock tree
============

The tree is built with M5 wire values (``set_wire_rc -clock -layer M5``) from
LVT buffers (BUFx4, BUFx8 and BUFx12, with a BUFx16f root) under a skew limit
of 30 ps. The 37 macro clock pins (``rclk`` and ``wclk`` of the 16 counter
banks, ``clk`` of the other five) are taken off ``clk`` before the tree is
built, because the tree builder would give them a tree of their own.
Afterwards each macro gets one BUFx12 of its own, driven from the net ahead of
the leaf buffer that serves its nearest register.

A macro clock pin loads 25 fF. On the earlier build the pins were first hung
straight on the nearest leaf nets, which then carried up to six of them.
Those leaves came 216 ps late at SS and broke the clock slew limit, and hold
repair added 4,400 buffers. Buffers taken from one level further up brought
the macros within 8 ps of the registers on the mean, but the longer trunk
spread the registers to 51 ps. The flow keeps the buffers ahead of the leaf,
which hold the register spread to about 40 ps and leave the macros about
35 ps later than the registers on the mean. The latencies of the rebuilt
block, after the tree at placement and after routing with extracted wires,
are given in the table below.

==============  ======  ==========  ======  ========  ========  ========
Stage           Corner  Sinks       Pins    Min ps    Mean ps   Max ps
==============  ======  ==========  ======  ========  ========  ========
Tree            SS      registers   18,169  308.2     313.7     344.7
Tree            SS      macros      37      316.2     352.3     369.4
Tree            FF      registers   18,169  184.5     191.0     216.0
Tree            FF      macros      37      191.9     215.4     231.3
Routed          SS      registers   18,169  284.5     293.7     313.7
Routed          SS      macros      37      299.0     323.6     336.0
Routed          FF      registers   18,169  168.6     176.0     189.9
Routed          FF      macros      37      179.1     194.0     203.2
==============  ======  ==========  ======  ========  ========  ========

The tree builder reported its own spread as follows:

.. code-block:: text

   [INFO CTS-0901]  Latency 315.7 - 325.2 ps, skew 9.5 ps, largest slew at a register 39.6 ps, wire 26158 um
   [WARNING CTS-0928] By the timer the registers of clk lie 57.0 ps apart, over all ways and edges, derates included.
   [WARNING CTS-0927] clk reaches a clock gate or divider 136.6 ps before its last register.

``report_clock_skew`` gives 165 ps of setup skew and 99 ps of hold skew after
routing, but both pairs end on the clock pin of a stream-out clock gate, which
the tree clocks early on purpose. The spread of the register pins is the one
in the table above.

After the tree the constraints are read again with ``::clock_tree_built`` set,
so that the port budgets count from the mean arrival. Before repair the slow
corner read -11.9 ps of setup and the fast corner -43.8 ps of hold. Repair
resized 19,311 cells and added 3,539 hold buffers.

3 Routing
=========

Signals are routed on M2 to M7 and clocks on M4 to M7, with a global
adjustment of 25% and the M7 reservation standing in the database as
obstructions. The first route on the earlier build had no M5 blockage over the
macro pins. Its global route ended with 51 tracks over the adjusted capacity
on 50 gcell edges (none over the real capacity), and detailed routing gave up
after six rounds:

.. code-block:: text

   Violations left: 1308 Metal Spacing on M4, 397 Lef58EolKeepOut on M4, 372 Short on M4, 326 Lef58SpacingEndOfLine on M4, ...
     30 at ( 100.38 218.94 ) - ( 100.49 220.15 ): pins or wires hemmed in by obstructions or supply wires
   [WARNING DRT-9910] 2732 violations are left after 6 rounds; this layout does not close.
   [ERROR RCX-0577] 394 faults of the layout; no parasitics are kept.

Nearly all of them stood at the pin edges of eight counter banks, and the
shorts were between signal wires and the banks' M4 rails. A register file's
signal pins are 24 nm wide on M4, and its M4 rails start 24 nm inside them.
Where an M5 track crosses the pin column, the router drops a via onto the pin,
and the via's M4 pad reaches 23 nm past the via centre, into the spacing to
the rail. The banks whose pin columns an M5 track crosses (1, 3, 8 to 11, 13
and 15) were the dirty ones, and banks 4 to 7, 12 and 14, which lie between
M5 tracks, routed clean. Banks 0 and 2 have such a track too and routed
clean.

The global route stage now blocks every M5 track that crosses a macro pin
column, over the height of the macro (13 tracks on the rebuilt block), so
those pins are reached along M4 from the channel. Detailed routing then
closes on the signal layers in four rounds:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 18.
   Violations left: 11 Metal Spacing on M8, 7 Metal Spacing on M9.

The 18 markers left are between the VDD and VSS straps of the grid on M8 and
M9, which the router does not draw. The straps are 1.6 um wide and 0.4 um
apart, and the technology LEF asks 1.0 um between wires over 1.0 um wide that
run side by side for 1.8 um or more. The sign-off routing check leaves spacing
between supply wires to DRC, so it passed. The grid stage must widen that
spacing before DRC can pass.

4 Sign-off of the earlier build
===============================

The groups ``placement``, ``routing``, ``slack`` and ``electrical`` were run
on ``12_finish.def`` of the earlier build, with a copy of the configuration
whose ``def`` named that file. The run was stopped in ``clocks``, which had
not ended after 20 minutes. Placement and routing passed. Functional mode
passed setup and hold at all three corners (setup +52.7 ps at SS against
+46.5 ps in the flow, hold +7.7 ps at FF as in the flow).

The functional constraints hold ``scan_in`` and ``bist_start`` by case
analysis, so placement gave these ports no buffer and the repairs of this flow
never timed their paths. Sign-off found both:

.. code-block:: text

   fail port_buffers: 16 ports meet logic with no buffer or pad between: bist_start, scan_in[0], scan_in[10], ...
   fail hold/shift/SS: -0.055958 ns (at least 0), scan_in[3] to u_memories/u_bist_sessions/mismatch[1]$_SDFF_PP0_/SI; 15 of 38223 endpoints miss
   fail hold/bist/SS: -0.033984 ns (at least 0), bist_start to u_memories/u_bist_control/start_pin$_DFF_P_/D; 1 of 38357 endpoints miss

A trial of the clock tree stage put a BUFx2 on each of these ports and read
the shift and BIST constraints as scenes at both corners for one more hold
repair. It added 229 hold buffers, after which the four test scenes met hold
by at least 6.8 ps at placement. Reading a constraint file with ``-mode``
drops the default mode, so the stages must first be moved onto named modes
and scenes, as ``check_modes`` already uses them. That change is not yet in the
flow, and the fix has not been through sign-off.

5 Figures
=========

The figures of each stage of the rebuilt block are given in the table below.
Setup is the worst slack at the slow corner and hold the worst at the fast
corner, in functional mode, from placement estimates, global routes or
extracted wires. Placement slack is at the slow corner alone with ideal
clocks. Overflow is counted against the adjusted capacity, and no gcell edge
is over its real capacity. Run times are wall times at 8 threads, and memory
is the peak resident size.

================  ========  ======  ========  ==========  ==========  ========  ======  ==========
Stage             WNS ps    TNS ps  Hold ps   Overflow    Router      Time      Memory  Area um2
================  ========  ======  ========  ==========  ==========  ========  ======  ==========
Placement         +18.8     0       +19.0     n/a         n/a         n/a       n/a     22,865
Tree, repaired    +34.0     0       +6.8      n/a         n/a         39 s      1.6 GB  23,386
Global route      +97.4     0       +6.6      36          n/a         30 s      1.6 GB  23,538
Detailed route    +99.7     0       +3.6      n/a         18 (M8/M9)  75 s      2.3 GB  23,538
Finish            +99.7     0       +3.6      n/a         n/a         23 s      1.5 GB  23,538
================  ========  ======  ========  ==========  ==========  ========  ======  ==========

Repair at global route took setup from +26.0 ps to +97.4 ps by resizing 818
cells, and hold from -5.4 ps to +6.6 ps with 1,902 hold buffers. Of the 5,441
hold buffers in the routed block, 3,707 end at scan inputs (SI), 765 at
register data inputs, 8 at macro inputs and the rest inside logic. The collar
muxes and wire meet the macros' hold nearly everywhere, as the specification
expects. Finish places 608,187 fillers of all three threshold voltages, and
the routed wire is 733,769 um with 917,731 vias.

6 Not checked
=============

The rebuilt block has not been through sign-off. On the earlier build the
clocks group did not finish, and DRC, LVS, IR drop, power, antennas and the
GDS were not run. The M8 and M9 strap spacing, the test-mode port buffers and
hold, and the macro clock offset of about 35 ps remain open. The make rules
for the new stages are not yet in the Makefile, and the stages were run by
hand with the layout command.
