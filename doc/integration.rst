.. ============================================================================
.. integration.rst -- Readfield-OAM integration at chip level
.. ============================================================================

===============================
Readfield-OAM Integration Notes
===============================

1 Block
=======

Readfield-OAM (``readfield_oam``) is the MPLS LSP loss and delay measurement
engine of one 400G port. The chip holds 36 instances of the hard block, one in
each port slice. Each instance sits between the port's parser on its west edge
and the port's traffic manager on its east edge, and takes the time of day from
the central timer on its south edge. It is built flat in ASAP7 with one clock
of 889 ps (1.125 GHz) at the slow corner, 21 SRAM macros, memory BIST and 16
scan chains. The ports and their behaviour are given in the Readfield-OAM
Interface Datasheet, the design in the Readfield-OAM Design Specification and
the layout in the Readfield-OAM Floorplan Sheet.

The chip team works from the hand-off set that ``make handoff`` collects
(Readfield-OAM Floorplan Sheet, Section 6). The figures come from run
``release_1_4``, ``make signoff`` from a clean checkout of commit 5b1ce71
(the layout of release 1.4) with 18,245 flops, and from the flow's own reports of that
layout, except where a table names release 1.0's run ``release_1_0`` or an
earlier layout. The outline, pins, grid and clock tree settings of the two
releases are the same.

2 Outline and placement
=======================

The outline was fixed at RTL freeze. Its figures are given below.

==========================  ====================================================
Item                        Value
==========================  ====================================================
Die                         165.402 um wide, 263.250 um high, origin at the
                            lower left corner
Core                        163.242 um by 261.090 um, 1.080 um (four rows)
                            inside the die on every side
Long sides                  west and east
Abstract                    CLASS BLOCK, no symmetry declared
Signal pins                 west 643, east 643, south 104, north none
==========================  ====================================================

The abstract obstructs M1 to M9 and the threshold-voltage implant layers over
the whole outline, except for the seven M7 stripes of Section 4. Over an
instance the chip can therefore route only in those stripes and on the Pad
layer above M9. Every signal pin lies on the die edge, and the chip's wires
reach it from outside the outline. The north edge has no signal pin.

The abstract declares no symmetry, so every instance is placed in R0. The M7
stripes and the M9 supply straps run the full height of the die, and in a
column of instances stacked north to south with the same x origin, the stripes
and straps of one instance continue those of the next.

3 Pins
======

The pin table ``readfield_oam_pins.csv`` lists every signal port with its
direction, edge, place along the edge (counted from the south or west end),
layer and centre in um. The table below summarizes it by interface for the
layout of ``release_1_0``. Positions run along the edge, y on the west and
east edges and x on the south edge.

========================  ============================  ======  ======  ==================
Interface                 Ports                         Edge    Layers  Span (um)
========================  ============================  ======  ======  ==================
Stream in                 ``s_axis_*``, 643 pins        west    M4, M6  86.172 to 188.988
Stream out                ``m_axis_*``, 643 pins        east    M4, M6  86.172 to 188.988
Reset and BIST            ``rst_n``, ``bist_mode``,     south   M5      18.588 to 24.876
                          ``bist_start``,
                          ``bist_done``, ``bist_fail``
Scan control and inputs   ``scan_en``, ``scan_mode``,   south   M5      42.588 to 50.268
                          ``scan_in[15:0]``
Clock and time of day     ``clk``, ``tod_time[63:0]``   south   M5      70.428 to 95.004
Scan outputs              ``scan_out[15:0]``            south   M5      101.484 to 130.092
========================  ============================  ======  ======  ==================

Both stream edges carry their 643 pins in the same order from the south end.
Each byte lane *n* takes ten pins, ``tdata[8n]`` to ``tdata[8n+7]`` followed by
``tkeep[n]`` and ``tuser[n]``, and lane 0 comes first. The lanes are followed
by ``tlast``, ``tvalid`` and ``tready`` at the north end. The pins alternate
between M4 and M6, which puts the even data bits, ``tkeep``, ``tlast`` and
``tready`` on M4 and the odd data bits, ``tuser`` and ``tvalid`` on M6. The
pins stand about 0.16 um apart and the lanes about 1.6 um apart. Lane *n* sits
at the same height on both edges, so the parser and the traffic manager connect
straight across.

On the south edge the ports follow the order of the table from west to east,
with bit 0 of each bus at its west end. ``clk`` is the west pin of the clock
and time-of-day group, and the 65 pins of that group stand 0.384 um apart.

4 M7 reservation
================

One third of M7 belongs to the chip's fabric routing. It is drawn in the layout
as seven full-height M7 routing blockages and is cut out of the abstract's M7
obstruction. The stripes, read from the routing blockages of the current
layout's final DEF, are listed below. Each runs from y = 0 to y = 263.250 um,
and they repeat every 24.0 um, the pitch of the M8 and M9 straps.

======  ===========  ===========  ===========  ==========
Stripe  From x (um)  To x (um)    Width (um)   M7 tracks
======  ===========  ===========  ===========  ==========
1       15.016       23.144       8.128        127
2       39.016       47.144       8.128        127
3       63.016       71.144       8.128        127
4       87.016       95.144       8.128        127
5       111.016      119.144      8.128        127
6       135.016      143.144      8.128        127
7       159.016      165.402      6.386        99
Total                             55.154       861
======  ===========  ===========  ===========  ==========

M7 is vertical with a pitch of 0.064 um in the ASAP7 technology LEF, on a
track grid offset 0.016 um from the die's west edge. A full stripe holds
8.128 / 0.064 = 127 tracks. The east stripe is clipped by the die edge and
holds 6.386 / 0.064 = 99.8, of which 99 are whole tracks. The fabric thus
has 6 x 127 + 99 = 861 of the die's 2,584 M7 tracks (33.3%), over 55.154 um of
the 165.402 um width (33.3%). A router that keeps the minimum M7 spacing of
0.032 um from the edge of the abstract's obstruction loses the outermost track
on each side of a stripe, which leaves 125 tracks in a full stripe and 848 in
all.

The block has no wire or via in the stripes, which the floorplan check of the
final layout confirms, and its M6 to M9 power via stacks stand between them.
M8 and M9 carry the block's power grid and are closed to the chip over the
whole outline.

5 Supply
========

5.1 Supply pins
---------------

The supply pins are full-height M9 straps, 0.624 um wide, listed below by the
x of their centres, with *k* from 0 to 6.

=====  =====  ======  ===============================================
Net    Layer  Straps  Centres (um)
=====  =====  ======  ===============================================
VSS    M9     21      1.080 + 24 *k*, 6.080 + 24 *k*, 11.080 + 24 *k*
VDD    M9     21      2.704 + 24 *k*, 7.704 + 24 *k*, 12.704 + 24 *k*
=====  =====  ======  ===============================================

Each VSS strap has its VDD strap 1.0 um east of it, edge to edge, and the three
pairs of a 24 um span stand 5 um apart between two M7 stripes. The straps run
from y = 0 to y = 263.250 um and end on the north and south edges. The chip
grid must connect every one of the 42 straps. Both drop analyses below hold
every M9 pin shape at the ideal supply, so the chip must keep each strap at the
supply along its whole length, with Pad straps that cross the block and drop V9
cuts onto the straps, or with M9 straps continued across the north and south
edges.

5.2 Static drop
---------------

The block's own static drop is given below for the layout of run
``release_1_4``, at the typical supply of 0.7 V, with cell powers from the
testbench's workload run. The sign-off command adds each macro's Liberty
internal power to the specification's macro figure, and the project's own check
(``make ir``) uses the specification's figures alone (2.0 mW for each counter
bank and 1.0 mW for each other macro). The specification allows 3% on each
rail, and the last two columns give what the block leaves of it to the chip's
grid, package and supply. All figures rest on the typical-only macro views and
are estimates.

=======================================  ================  ================  ========  ========
Analysis                                 VDD               VSS               VDD left  VSS left
=======================================  ================  ================  ========  ========
Sign-off command, Liberty power added    0.84% (5.9 mV)    0.89% (6.2 mV)    2.16%     2.11%
Own check, specification's macro powers  1.03% (7.2 mV)    1.05% (7.4 mV)    1.97%     1.95%
=======================================  ================  ================  ========  ========

In the own check of run ``release_1_4`` the worst drop lies at a clock leaf
buffer in the north-east of the counter band, at about x = 148 um and y = 239
um. The block draws 74.3 mW in that run on the workload at TT, of which 43.5
mW is macro power, so the chip's 36 instances draw about 2.7 W (estimates). The clock gates of the
macros (Readfield-OAM Design Specification, Section 3.15) keep a macro's clock
still in cycles without an access, and the macro figure rests on the
platform's memory views, which charge every clock edge.

6 Clock
=======

6.1 Clock pin and tree
----------------------

The block has one clock pin, ``clk``, on the south edge at x = 70.428 um on M5.
It runs at 889 ps in the functional and BIST modes and at 4.0 ns in shift mode,
and it clocks every register and every macro of the block. The pin drives one
cell, the root buffer of the block's own tree (BUFx16f_ASAP7_75t_L). Each macro
clock pin is driven by a clock gate of its own in the macro's wrapper, which
hangs on the register tree beside the registers that launch into the macro, so
that it is clocked with them (Readfield-OAM Design Specification, Sections 3.15
and 5).

The constraints assume 27 ps of setup uncertainty and 8 ps of hold uncertainty
on ``clk``, with 5% derates on cells and nets and 10% on the macros. Jitter of
the chip's clock beyond these figures is not covered by the block's sign-off.

The port budgets of Section 7 count from the mean clock arrival at the block's
registers. The chip's tree must therefore clock the registers that face the
block (the parser's and traffic manager's stream registers and the sources of
``tod_time``, ``rst_n`` and the test pins) at the time at which the block's
registers see the edge, which means that the edge reaches the ``clk`` pin
earlier than those registers by the block's insertion delay. Each timing model
carries this delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
on ``clk``, against the slew at the pin. The constraints drive every input,
``clk`` included, with a BUFx2_ASAP7_75t_R, and the figures below hold for a
slew at the pin no larger than the one that this driver gives.

6.2 Figures
-----------

The clock figures of run ``release_1_4`` are given below. They are the sign-off
command's own, from extracted wires with the tree propagated.

===============================================================  ========
Figure                                                           Value
===============================================================  ========
Mean arrival at the registers, SS                                333.5 ps
Mean arrival at the registers, TT                                247.3 ps
Mean arrival at the registers, FF                                198.4 ps
Clock skew                                                       33.5 ps
Port register furthest from the mean, SS (limit 44.45 ps)        8.8 ps
Worst clock slew at a register clock pin, TT (limit 60 ps)       28.0 ps
===============================================================  ========

The flow's finish report of the layout of ``release_1_4`` gives the arrival at
the register and macro clock pins in each functional scene, midway between
early and late arrival, from extracted wires. The arrivals at the macros rest
on the clock pin loads of the typical-only macro views and are estimates.

=========  =========  ======  =======  ========  =======
Scene      Sinks      Pins    Min ps   Mean ps   Max ps
=========  =========  ======  =======  ========  =======
func_slow  registers  18,245  316.7    328.2     349.8
func_slow  macros     37      326.8    332.6     339.5
func_fast  registers  18,245  186.3    195.0     204.2
func_fast  macros     37      195.4    199.4     203.7
=========  =========  ======  =======  ========  =======

The ``clk`` pin, read with the timer on the final database of the layout
that preceded commit c4e41c4 (same floorplan, clock tree settings and root
buffer) in the functional mode at SS, gives the figures below.

============================================================  =================
Figure                                                        Value
============================================================  =================
Load, root buffer input and wire                              4.15 to 4.78 fF
Wire part of the load                                         2.53 fF
Slew at the pin behind BUFx2_ASAP7_75t_R, rising              41.5 ps
Slew at the pin behind BUFx2_ASAP7_75t_R, falling             32.9 ps
============================================================  =================

7 Port timing
=============

7.1 Budgets
-----------

The port budgets of each mode are taken from the constraints and listed below.
An input delay is the part of the period used outside the block before the
pin, and an output delay the part used outside after the pin. Both count from
the mean clock arrival at the block's registers, and the minimum delay of every
budgeted port is 0 ps.

=====  ======  =====================================================  ====  ==========
Mode   Period  Ports                                                  Dir   Max delay
=====  ======  =====================================================  ====  ==========
func   889 ps  ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tuser``,  in    355 ps
               ``s_axis_tlast``, ``s_axis_tvalid``
func   889 ps  ``s_axis_tready``                                      out   445 ps
func   889 ps  ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tuser``,  out   445 ps
               ``m_axis_tlast``, ``m_axis_tvalid``
func   889 ps  ``m_axis_tready``                                      in    355 ps
func   889 ps  ``tod_time``                                           in    490 ps
func   889 ps  ``rst_n``                                              in    445 ps
bist   889 ps  every port budgeted in func                            both  as func
bist   889 ps  ``bist_start``                                         in    445 ps
bist   889 ps  ``bist_done``, ``bist_fail``                           out   445 ps
shift  4.0 ns  ``scan_in``, ``scan_en``                               in    1,000 ps
shift  4.0 ns  ``scan_out``                                           out   1,000 ps
=====  ======  =====================================================  ====  ==========

An output without a budget in a mode is held to one period by a maximum delay
that ignores clock latency. These are ``scan_out``, ``bist_done`` and
``bist_fail`` in the functional mode, ``scan_out`` in BIST mode, and the stream
outputs, ``s_axis_tready``, ``bist_done`` and ``bist_fail`` in shift mode. The
block's share of each budget is derived in the Readfield-OAM Design
Specification, Section 11.3. The block was signed off with a BUFx2_ASAP7_75t_R
driving every input and 5 fF on every output.

7.2 Timing models and constraints
---------------------------------

The hand-off set holds six timing models, one for each of the func, shift and
bist modes at SS and at FF, and the constraints of each mode as the timer
applies them to the final netlist. The case analysis of a mode is built into
its models (Readfield-OAM Floorplan Sheet, Section 6), so the chip times each
mode with that mode's models. The models are written without derates and
without driving cells, and the chip applies its own derates and drivers to
them. The constraints of the set keep the block's derates and leave out the
driving cells. Arcs that pass through a macro rest on the typical-only macro
views and are estimates. For flat timing at chip level, the netlist, the SPEF
and the constraints of the set are read together.

8 Reset
=======

8.1 Reset of an instance
------------------------

``rst_n`` is synchronous to ``clk`` and active low. It is registered twice at
the pin and timed as a synchronous input with the 445 ps budget of Section 7,
so the chip drives it from logic on the same clock. The block needs no reset
of its neighbours, and a reset of one instance alone has the effects below
(Readfield-OAM Interface Datasheet, Section 9, and Readfield-OAM Design
Specification, Section 6).

* ``s_axis_tready`` and ``m_axis_tvalid`` are low from the second cycle after
  ``rst_n`` is first sampled low, and ``s_axis_tready`` is high in the third
  cycle after ``rst_n`` is first sampled high again, for a reset of any length.
* The pipeline, the queues and the registers CONTROL, BIST_STATUS,
  BIST_FAIL_MAP, DROPPED, NOW, PROBES_SENT and CONFIG_REFUSED are cleared, and
  CONFIG_SOURCE is set to enable 1, tunnel 0 (Section 8.2). Memory contents
  are kept.
* The input accepts and discards beats until a beat with the first bit set, so
  a reset never joins parts of two packets.
* A packet that was open at the output is cut without ``tlast``. The traffic
  manager must drop an open packet when a first beat arrives.
* A queued or running configuration command gets no answer, and a BIST run
  stops.
* The probe generator stays off until CONTROL bit 0 is set again. NOW restarts
  at zero, so software rewrites word B of every enabled session before it sets
  the bit.

The memories hold no defined value after power-up. A BIST run, or FILL of each
memory space, leaves them at zero.

8.2 Configuration source
------------------------

Release 1.1 takes configuration packets only from the tunnel that
CONFIG_SOURCE names while its enable bit is set, and forwards those from other
tunnels as data without an answer (Readfield-OAM Interface Datasheet, Sections
4.1 and 6.4). After reset this is tunnel 0, so the chip must provide one of
the following.

* The parser gives the port's management LSP tunnel index 0.
* Software moves the filter to the management LSP's tunnel by a WRITE of
  CONFIG_SOURCE sent from tunnel 0. A packet sent after the answer of that
  WRITE has arrived is decided with the new value.

Software that clears the enable bit returns the block to the behaviour of
release 1.0, which takes configuration from every tunnel. A moved filter or a
cleared enable bit lasts until the next reset of the instance, which sets the
filter back to tunnel 0.

9 Modes
=======

The three modes differ in the test pins and the clock period, as listed below.
The chip holds the pins of the last column at the values given, because the
constraints of the mode assume them.

=====  ======  =============  ===========  =============  ==================================
Mode   Period  ``scan_mode``  ``scan_en``  ``bist_mode``  Other pins held
=====  ======  =============  ===========  =============  ==================================
func   889 ps  0              0            0              ``bist_start`` and ``scan_in`` low
bist   889 ps  0              0            1              ``scan_in`` low
shift  4.0 ns  1              switched     0              ``bist_start``, ``s_axis_*``,
                                                          ``m_axis_tready`` and
                                                          ``tod_time`` low, ``rst_n`` high
=====  ======  =============  ===========  =============  ==================================

In shift mode ``scan_en`` is high while the chains shift and low in the
capture cycles between shifts. The stream runs in BIST mode as in the
functional mode. With ``scan_mode``
high every clock gate is open and every macro is disabled behind its collar
(Readfield-OAM Interface Datasheet, Section 11).

10 Scan
=======

The block has 16 scan chains from ``scan_in[n]`` to ``scan_out[n]``, which
shift at 250 MHz (4.0 ns). The SCANDEF file ``readfield_oam.scandef`` lists
each chain in shift order from its scan input to its scan output, and notes
for each chain whether ``scan_out`` returns the data of ``scan_in`` inverted.
Every scan flop (SDFH) has only an inverting output, so a chain of odd length
inverts. In the layout of ``release_1_4``, whose flow stitched 18,245 flops,
the chains hold 1,140 or 1,141 flops. The five chains of 1,141 invert and
the eleven of 1,140 do not.

A shift runs as follows.

1. Set ``scan_mode`` high and ``bist_mode`` low, and hold the other pins of
   the shift row of Section 9.
2. Set ``scan_en`` high and run ``clk`` at 4.0 ns.
3. Drive ``scan_in`` and sample ``scan_out`` within the 1,000 ps budgets of
   Section 7. Loading every chain takes as many cycles as the longest chain
   holds flops.
4. Set ``scan_en`` low for the capture cycles, with ``scan_mode`` still high.

The shift mode's constraints leave ``scan_en`` free with the 1,000 ps input
budget, so the switch between shift and capture is timed at every scan flop's
SE pin for setup at SS and hold at FF, and the capture cycles are timed at
4.0 ns with the other inputs held as listed in Section 9. The shift models of
the hand-off set carry setup and hold arcs on ``scan_en``.

11 Memory BIST
==============

11.1 Start by configuration packet
----------------------------------

In functional use a BIST run is started and read by configuration packets
(Readfield-OAM Interface Datasheet, Sections 6 and 10).

1. Make sure CONTROL (register 1) bit 0 is clear, because a start is refused
   while the probe generator is enabled.
2. Send BIST_START (code 0x07) with data bits 2:0 naming the controllers
   (bit 0 counters, bit 1 sessions and templates, bit 2 results, zero for all
   three). The answer carries BIST_STATUS after the command, or status REFUSED
   if a controller is busy.
3. Read BIST_STATUS (register 2) until the busy bits 2:0 are clear. Bits 6:4
   give done and bits 10:8 fail, by controller.
4. Read BIST_FAIL_MAP (register 6), whose bits 20:0 name each failing macro.

While a controller runs, configuration accesses to its macros are answered
BUSY, counter updates and delay responses of its unit are dropped and counted
in DROPPED, and the probe generator stops while sessions and templates are
tested. A run ends with every word of the tested macros at zero, so software
writes the tested memories again after it.

11.2 Start by pins
------------------

Without configuration packets, for example on a tester, the run is started by
pins.

1. Enter BIST mode (Section 9) with CONTROL bit 0 clear, as it is after reset.
2. Raise ``bist_start``. A rising edge starts all three controllers, and is
   ignored while a run is busy. A configuration command that accesses a
   memory and is running then is finished first (Readfield-OAM Interface
   Datasheet, Section 10).
3. Wait for ``bist_done`` to go high, then read ``bist_fail``. The failing
   macro is named only in BIST_FAIL_MAP, which is read by configuration packet.
4. Return ``bist_start`` low before ``bist_mode`` is set low.

The three controllers run in parallel, and the specification allows 20,000
cycles for a run. In run ``release_1_4`` the testbench measured 2,572 cycles
for a run over the 21 macros.

12 Estimates and checks not run
===============================

The macros have typical-corner Liberty views only, for timing and for power,
and the block is timed with a 10% derate on them at every corner (Readfield-OAM
Design Specification, Section 4). Every slack, the arcs of the timing models
that pass through a macro, the clock arrivals at the macros, the power and the
static drop rest on these views and are estimates. The power and the drop also
take their activity from a testbench run without cell delays, which leaves
glitch power out, and one set of RC rules serves the slow and the fast corner.

The following were not run or not checked.

* The kit's DRC deck ran on 321 of the die's 459 windows of about 10 um, in
  the sign-off command's default draw and twelve more seeds on the layout of
  release 1.4. The macros are black boxes in
  DRC and LVS, taken as their LEF pins.
* ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and no device was extracted. The kit has no antenna rules.
* No test patterns were generated for the chains.
* No timing, drop or power analysis of the chip with its 36 instances was run,
  flat or with the models.
* No silicon exists. Every figure comes from analysis and simulation.
