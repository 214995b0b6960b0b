.. ============================================================================
.. floorplan.rst -- Readfield-OAM outline, bands, pins and grid
.. ============================================================================

=============================
Readfield-OAM Floorplan Sheet
=============================

1 Outline
=========

The outline is taken from the first synthesis of the full RTL at
``TS_POSITIONS`` = 4. The units of that synthesis are listed in the table
below, with flops in their plain form (DFFHQN).

====================  ========  =======  ===========  ============
Unit                  Cells     Flops    Cell um2     Macro um2
====================  ========  =======  ===========  ============
top level             4,770     66       298.3
``u_config``          10,168    2,920    1,583.9
``u_counter_unit``    2,337     811      400.8
``u_delay_unit``      2,501     642      417.2
``u_label_scan``      12,962    3,024    1,962.6
``u_memories``        6,934     195      853.4        10,415.5
``u_merge``           6,184     1,554    989.1
``u_probe_gen``       3,057     1,179    546.8
``u_result_store``    968       505      187.6
``u_stream_in``       4,664     1,503    749.8
``u_stream_out``      9,827     4,503    1,899.8
``u_timestamp_unit``  2,535     1,155    493.6
Total                 66,907    18,057   10,382.9     10,415.5
====================  ========  =======  ===========  ============

Flops are counted at the size of their scan twin (SDFH) for the outline,
because the swap follows the floorplan. Utilization is cell and macro area
over core area at the floorplan, and the core is 1.6 times as tall as it is
wide, with the long sides west and east. The derivation is given in the table
below.

=====================================  ================
Figure                                 Value
=====================================  ================
Cell area, scan flops                  11,699 um2
Macro area (21 macros)                 10,416 um2
Core area at 52%                       42,528 um2
Core width, whole sites                163.026 um
Core height, whole rows                260.820 um
Core to die margin                     1.080 um (4 rows)
Die                                    165.186 x 262.980 um
Utilization at the floorplan           52.0%
=====================================  ================

The width is the square root of the core area over 1.6, cut to whole sites of
0.054 um, and the height is 1.6 times the width, cut to whole rows of 0.270 um.
The flow computes the outline from the netlist in the same way until the RTL
is frozen, after which these figures are fixed.

The flop count is about 1.6 times the 10,000 to 12,000 that were planned, so
the core is about 13% larger than the planned 153 by 245 um.

2 Bands and macros
==================

The stream crosses the middle band from west to east, and the memories stand
in bands above and below it. Every macro has its pins on its west edge in R0,
so the left macro of each pair is mirrored (MY) and both face their channel.
The bands are listed in the table below.

===============  ===========  ===================================================
Band             Height       Contents
===============  ===========  ===================================================
North            72.0 um      16 counter banks in two rows of eight (33.6 um each,
                              4.8 um apart), as four facing pairs around 10 um pin
                              channels. Channel k holds banks 4k to 4k+3, the
                              group of the k-th bank-pair mux. The outer pairs are
                              flush with the west and east edges, and the gaps
                              between pairs are 18.7 um.
Middle           104.8 um     No macros. The stream pins and the P0 to P6 path.
South            84.0 um      Result store flush with the south and west edges,
                              pins east toward the delay unit. Session state pair
                              in the middle. Header template pair flush with the
                              east edge.
===============  ===========  ===================================================

The south band leaves 46.4 um of the core width free of macros. It is shared
out by the signal pins that face each channel (267 for the result store, 278
for the session pair, 1,042 for the template pair), which gives channels of
7.8, 8.1 and 30.5 um. Macros stand flush with a core edge or at least 14 um
from it, and a 1 um halo around each macro has no rows.

Each March C- controller is placed by connectivity beside its macros. Ahead of
every legalization (detailed placement, the clock tree, global route and the
ECO stage), any controller cell that placement or timing repair left outside
its band is moved to the band's edge. The floorplan check requires every
controller cell to lie within one pin channel of the rows of its macros and
the cells to lie 10 um from the group's pins on average.

The routed block of run ``release_1_0`` is shown in the figure below, with the
standard cells colored by unit (``make picture``). The stream runs from
``u_stream_in`` at the west edge through ``u_label_scan``, ``u_merge`` and
``u_timestamp_unit`` to ``u_stream_out`` at the east edge, and the collars
stand beside their macros.

.. figure:: layout_units.png
   :width: 100%

   Units of run ``release_1_4``, with the 21 macros outlined and the seven M7
   reservation stripes hatched. Cells of no unit are gray, and fill and taps
   are left out.

3 Pins
======

The pin order is kept in ``flow/readfield_oam.pins``. Each stream edge carries
643 pins in the same order, ten for each byte lane (eight data bits, the keep
bit and the sideband bit of that lane) from lane 0 at the south end, followed
by the three control pins. The pins alternate between M4 and M6 and are spread
evenly over the middle band, so byte lane n sits at the same height on both
edges. The south edge carries the other ports on M5, as listed below.

==============================  ================================================
Ports                           Place on the south edge
==============================  ================================================
``rst_n``, ``bist_*``           Channel between the result store and the sessions
``scan_en``, ``scan_mode``,     Channel of the session pair
``scan_in``
``clk``, ``tod_time``           Middle of the edge, 0.384 um apart, over the
                                macros (which block only M1 to M4)
``scan_out``                    Channel of the template pair
==============================  ================================================

4 Power grid and M7 reservation
===============================

The grid uses M1 and M2 rails, M5 straps every 6 um, M6 straps every 3 um,
M8 straps every 24 um and three pairs of M9 straps in every 24 um, with the
block's supply pins on M9. M5 straps also cross every macro and join its M4
rails. M6 reaches M9 through via stacks under the M9 straps, and no M6 strap
lies under an M8 strap of the other net, so these stacks cross none. The M8
straps are 1.6 um wide and the M9 straps 0.624 um, each pair 1.0 um apart. A
stack's M7 pad is as wide as its M9 strap and M7 may be at most 0.64 um wide,
which sets the M9 width. Two columns of V6 cuts stand under each M9 strap at
a pitch of 0.334 um, 46 nm apart, where the technology asks 45 nm.

One third of M7 is reserved for the chip's fabric routing. It is drawn as
routing blockages over the full die height, 8.1 um wide and 24 um apart, so
every power via stack lands in the free two thirds. The three M9 pairs stand
5 um apart in each free span, 15.9 um wide, so current from a cell runs at
most about 5 um along M6 to a via stack. The counter banks in the north band
draw the largest current, and the M6 pitch of 3 um shares it between twice
as many straps as a 6 um pitch would. Signals are routed on M2 to M7, and M1
carries cell pins only.

The specification sets the static drop at 3% of the supply on each rail, with
2.0 mW for each counter bank and 1.0 mW for each other macro. Cell power
comes from the workload run of the testbench. The figures are given in the
README and in the run records.

5 Scan
======

After the floorplan every DFFHQN is replaced by the SDFH of the same drive and
threshold. SDFH has only QN, so the chains shift inverted data. After global
placement the flops are cut into 16 vertical strips of equal count, and each
chain climbs the west half of its strip and returns down the east half, so it
starts and ends near the scan ports on the south edge. A chain never ends on a
flop that is fed from an input port. Each scan output is driven by a buffer of
its own. In release 1.4 the chains hold 1,140 or 1,141 flops.

6 Hand-off set
==============

``make handoff`` collects the views of the final layout in
``build/handoff_1.4``. Earlier releases build their sets from their own
commits. Each run checks the abstract against
the final DEF and then writes ``manifest.txt``,
which gives the size in bytes and the SHA-256 of every file. The target fails
when a file is missing or empty. The files are listed in the table below.

=================================  ==================================================
File                               Contents
=================================  ==================================================
``readfield_oam.gds``              final layout merged with the cell layouts
``readfield_oam.lef``              abstract, with every metal obstructed except the
                                   M7 reservation stripes
``readfield_oam.v``                netlist with scan chains and BIST collars, fill
                                   removed
``readfield_oam.spef``             parasitics of the final layout
``readfield_oam_slow.lib``         timing model of the functional mode at SS
``readfield_oam_fast.lib``         timing model of the functional mode at FF
``readfield_oam_shift_slow.lib``   timing model of the shift mode at SS
``readfield_oam_shift_fast.lib``   timing model of the shift mode at FF
``readfield_oam_bist_slow.lib``    timing model of the BIST mode at SS
``readfield_oam_bist_fast.lib``    timing model of the BIST mode at FF
``readfield_oam.func.sdc``         constraints of the functional mode, as the timer
                                   applies them to the final netlist, without
                                   driving cells
``readfield_oam.shift.sdc``        constraints of the shift mode, written alike
``readfield_oam.bist.sdc``         constraints of the BIST mode, written alike
``readfield_oam_pins.csv``         every signal port with its edge, place along the
                                   edge, layer and centre in um
``readfield_oam.scandef``          the 16 chains in shift order from ``scan_in`` to
                                   ``scan_out``
=================================  ==================================================

The abstract is written with each occupied layer obstructed over the whole
block, and the seven M7 stripes are then cut out of the M7 obstruction, which
leaves them open to the chip's fabric. The hand-off check fails when an M7 obstruction
overlaps a stripe, when the M7 obstruction and the stripes leave part of the
die uncovered, or when a pin of the abstract differs from the DEF in name,
direction, use, layer or shape.

Each model is written in a session of one mode and one corner. The shift and
BIST modes have models of their own because their port timing differs from
that of the functional mode. In shift mode the scan inputs and ``scan_en``
have setup and hold checks, and the stream, time-of-day, reset and ready
inputs have none. ``make handoff`` fails when the shift models lack either
check on ``scan_en``. In BIST
mode ``bist_start`` has its checks. Every SDFH inverts, so a chain of 1,135
flops returns its data inverted at ``scan_out``, which the SCANDEF file notes
for each chain.
