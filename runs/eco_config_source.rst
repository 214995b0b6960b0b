.. ============================================================================
.. eco_config_source.rst -- configuration source ECO and release 1.1
.. ============================================================================

===============================
Configuration Source ECO Runs
===============================

1 Result
========

Release 1.1 adds the configuration source filter (interface datasheet,
Sections 4.1, 6.4 and 6.6) to release 1.0 by ECO. The RTL, model and
testbench changes are patches in ``eco/config_source/``, applied to a copy,
and the layout change is ``flow/eco_config_source.tcl`` on the routed database
of release 1.0. ``make`` still rebuilds the release 1.0 database first, and
the ECO stage takes it from there.

Release 1.1 is commit 8fd82df. Run ``release_1_1`` built it from a fresh
clone with an empty build folder:

1. ``make signoff SIGNOFF_JOBS=5`` rebuilt synthesis and every stage of
   release 1.0, whose final DEF and GDS equal those of release 1.0 byte for
   byte (SHA-256 ``14a6f997`` and ``fc4d58eb``), then the patched copy, its
   synthesis, the ECO stage, both GDS and the views, and ran the sign-off
   command on the release configuration and the ECO's side by side. The
   release configuration gave SIGNOFF PASS with 29 checks passing (lock and
   record among them). The ECO's run was stopped for lack of memory (Section
   5), so its place in this step is taken by step 2. The own checks of both
   layouts then passed, but the IR drop check of the ECO's layout, which
   reads the instance powers of the stopped run. The step took 1 hour 54
   minutes, at most 11.0 GiB in one process.
2. ``signoff run signoff/readfield_oam_config_source.toml --release -j 6``,
   with its own output folder, ran the whole command on the ECO's layout
   under the release bars. It gave SIGNOFF PASS with 30 checks passing,
   frozen, equiv, rtl, goals and record among them, in func, shift and bist
   at SS, TT and FF. Its report has release set and nothing not run. The step
   took 1 hour 39 minutes, at most 13.3 GiB in one process.
3. ``make handoff`` built the set of release 1.1 from the ECO's database in 61
   seconds, with its checks passing (Section 5).

The ECO's final DEF and GDS in the clone equal those of the working build
(SHA-256 ``10436f6a`` and ``6fff96c4``).

Run ``release_1_1b`` repeated step 1 from a fresh clone of commit 5682387,
which differs from the release only in the summary lines that ``make
signoff`` prints, with an empty build folder and no other sign-off run of a
whole configuration beside it. At its default of 4 jobs for each
configuration, ``make signoff`` rebuilt both databases to the same DEF and
GDS (``14a6f997``, ``fc4d58eb``, ``10436f6a`` and ``6fff96c4``), gave SIGNOFF
PASS on the release configuration (29 checks) and on the ECO's (30 checks,
frozen, equiv, rtl, goals and record among them, nothing left out), and
passed every own check of both layouts, the ECO's IR drop check among them.
It took 2 hours 32 minutes, and the machine held at most 41 GiB in all, with
the DRC-only runs of Section 6 beside it. ``make handoff`` then built the set
of release 1.1 in 79 seconds, with its checks passing and its files equal to
those of step 3.

2 Patch and testbench
=====================

The RTL patch adds the register copy and the refusal bit to stream in, the
refusal to the label scanner's P0 decode and P1 registers, and registers 7 and
8 to the configuration unit (57 flops, specification Section 11.1). The
release's synthesis script gives 66,955 cells and 18,244 flops for the patched
copy, against 66,833 and 18,187 for release 1.0 in the same count. That
netlist is the reference of the ECO's equivalence check.

The testbench keeps its twelve runs, and the checks of the filter went into
them. Configuration is sent from tunnel 0, or from the tunnel to which a WRITE
from the allowed tunnel has moved the filter, and the BAD_ADDRESS check of the
register map moved from index 7 to index 9. The new checks are listed below.

============================  ============================================================
Run                           Checks of the filter
============================  ============================================================
``config``                    reset values; eight refused commands from other tunnels in
                              both colors, each checked byte for byte at ``m_axis`` and in
                              its counter word, with every register it would have changed
                              read back; the filter moved, turned off and on; a WRITE of
                              register 7 moving the filter between two tunnels against READs
                              from both at gaps of 0 to 8 cycles, 18 moves, with
                              ``m_axis_tready`` high
``backpressure`` (2 seeds)    the same sweep under the five random ``m_axis_tready``
                              patterns, some with memory commands queued ahead
``counters`` (2 seeds)        CONFIG_REFUSED written to 0xFFFF_FFFE, three refusals, read
                              back as 0xFFFF_FFFF; refused packets in C2 of a loss query
``reset``                     reset in mid-traffic, then a BIST_START from tunnel 5 accepted
                              in cycle *n* + 3 (refused, counted, unanswered, no BIST), and
                              READs of registers 7 and 8 from tunnel 0 in that cycle
``fields``                    refused commands at every label offset and stack depth;
                              configuration packets at offsets 25 to 40 never refused
``faults``                    BAD_ADDRESS at register index 9
============================  ============================================================

With ``m_axis_tready`` high, every first beat accepted up to cycle *a* + 7
was decided with the old value and every one from *a* + 8 with the new, as
the datasheet states. Under backpressure the switch came between *a* + 8 and
*a* + 20, once for each move. Each new check was seen to fail once, on a copy
of the bench with a wrong expectation or a wrong model value (the boundary one
cycle early or late, a refusal not counted, a refused packet answered, color
compared, saturation replaced by wrap-around, reset values not restored). The
first of these passed at first and showed a fault of the model, which was
mended.

On the patched copy the sign-off command's bench, coverage and mutant checks
passed. Coverage reached 100% of lines and 99.8% of branches, and the mutant check
passed both bars (30 of 30 over all modules, 19 of 20 in control logic) with
the release's survivor 99 left, which changes the configuration unit's
result-store write data only where nothing reads it (``runs/mutant_99.rst``).
The command's draw of mutants touched none of the new lines, so six mutations
of them were made by hand on a copy of the patched RTL and run in the config,
reset, backpressure, counters and fields runs.

=======================================================  ==============================
Mutation                                                 Failing runs
=======================================================  ==============================
refusal taken with the enable inverted                   all five
refused packets still taken as configuration             all five
count without saturation                                 counters
head refusal loaded from the pins, not the spare entry   reset, backpressure
WRITE of register 7 decoded as index 6                   config, reset, backpressure
copy of the enable reset to 0                            none
=======================================================  ==============================

The last one survives because it cannot be seen at the ports. The copy loads
the register, whose reset value is 1, in the first cycle after the internal
reset ends (cycle *n* + 2 of the datasheet's Section 9), and the first beat can
be accepted only in cycle *n* + 3. The copy's reset value is therefore never
compared with a packet.

3 Trial
=======

Before the goals were set, the ECO stage was run on a copy of the release
database (``ECO_RESULTS`` pointing to a folder of its own), and the sign-off
command's frozen check compared the result with the release DEF.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 328 s
           note: clock_tree: frozen.except allows 57 changes
   figures: cells_added=696 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2033

The patch made 684 cells, 57 of them scan flops, and the repair added 12
buffers. No release cell was removed, resized or moved. The router wired
2,033 nets again, the new ones and neighbours that it moved. The goals were
first set to at most 720 cells added and 2,200 nets rerouted.

The placement of new flops on clock leaves and the margins of design repair
(Section 5) came later, and the trial was run again on a copy with the final
stage:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 289 s
           note: clock_tree: frozen.except allows 57 changes
   figures: cells_added=719 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2011

The 35 repair buffers are now on new nets only. The goals are at most 750
cells added, 2,200 nets rerouted and none removed, resized or moved. The stage
repeats exactly, and the DEF of the copy equals that of the working build.

4 ECO stage
===========

The script finds every object by name or by tracing nets: the release
registers by their RTL names, the reset branch from the second reset flop,
the stream pins through their port buffers, the free-running clock from the
port through the tree's buffers, and the chains from the scan inputs. It adds
the gates at the data pins of the registers whose function changes
(``p1_config``, ``p1_valid`` and the status and data bits of the two answer
queue entries) and leaves every other cone of the release as it was. New
cells start at the mean position of the cells they connect to and are
legalized with every release cell locked. Each new flop goes ahead of a flop
on the free-running clock in that flop's chain, takes its clock leaf and scan
enable and is placed beside it, at most six to a chain and one to a leaf
(Section 5 gives the reason for the last two rules).

The first attempt built every gate at its smallest size. The new nets with
fanouts of 64 and more gave slews of 750 ps and a setup slack of -678 ps at
SS. Design repair left -155 ps, on the refusal count, whose carry rippled
through eight nibbles, and on the refusal bit of the skid head, whose pin path
crossed two multiplexers. The count now makes each nibble's carry from a
tree of its own, the pins reach the head's refusal bit through one gate, and
the stage repairs design rules, setup (with a 25 ps margin) and hold on
extracted wires, with the release cells marked don't-touch so that none is
resized or moved. Its own timing then met at both corners.

Two faults were found before sign-off. Each new gate had the name of its
output net, which a netlist reader refuses, so the nets were renamed. The
scan shift check took equal strips for the chain lengths, which the ECO no
longer leaves, so the stage writes the lengths it made
(``build/flow/config_source_chains.txt``) and the check takes them. With a
file in which two chains' lengths are swapped, the check fails on both
chains.

5 Sign-off of the ECO
=====================

The first whole sign-off run of the ECO's configuration, ``config_source_a``
(65 minutes at 8 jobs), passed 28 checks, among them frozen, equiv, rtl,
timing in all three modes at SS, TT and FF, DRC on the default draw, LVS and
IR drop, and failed one:

.. code-block:: text

   FAIL  clocks       12 of 15 items passed, 3877 s
           fail slew/func/TT: 61.572 ps (at most 60), u_stream_in/source_tunnel[6]$_DFF_P_/CLK; 3 of 18244 pins over
   SIGNOFF FAIL readfield_oam-config_source (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

The three pins were copies of CONFIG_SOURCE in stream in. Each new flop had
been placed by its data connections alone and then given the clock leaf of
the nearest flop on the free-running clock, so the ten copy flops sat on one
leaf, up to 20 um from its other sinks, and their clock pins saw 63 ps of slew
in the flow's own TT analysis, against 34 ps for the slowest clock pin of the
release. A leaf with a new flop on it was then limited to one, and that gave
94 ps, because the leaves left were farther away. The stage now places each
new flop beside the flop whose leaf it takes, uses a leaf only once, and only
one whose slowest sink lies below the median of the clock nets. The slowest
clock pin of the new layout is then one of the release's (33.9 ps in the same
analysis), and the flow's own setup slack is +7.0 ps at SS with the ECO's
paths the worst. The run's 17 figures were recorded in ``runs/signoff.csv`` as
the rows of the ECO's configuration.

A first release run from a clean checkout of that state (commit c199e57) was
stopped once its ``--release`` run of the ECO had failed one check:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 1707 s
           fail slew/func/SS: 1 pins over; worst eco_source_660/B 0.3203 ns (at most 0.32)

The pin is the input of a pin-side XOR that the copy of CONFIG_SOURCE bit 6
drives. Beside its clock leaf, that copy flop now lay farther from its load,
and the flow's design repair, which works to the limit itself, had left the
net at 307 ps where the command's extraction read 320.3 ps. The stage now
repairs design rules with 20% margins on slew and capacitance. That added 23
buffers, left the largest slew of the design at 255 ps in the flow's own
analysis, and brought the cells added to 719. Until then the release 1.0
part of that run had passed every check it reached, and its DEF and GDS
equalled those of release 1.0.

The release run of commit 8fd82df (``release_1_1``) first ran ``make
signoff`` at 5 jobs and, once the ECO's layout existed, the ``--release`` run
at 5 jobs beside it. With three sign-off runs side by side the machine's 47
GiB ran out, and the kernel stopped the ECO's run inside ``make signoff`` and
the ``--release`` run after about seven minutes each. The ``--release`` run
was started again at 6 jobs beside the release configuration's run, which
went on. Two sign-off runs side by side fit (at most about 35 GiB).

The ``--release`` run passed every check:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       15 of 15 items passed, 5894 s
   PASS  drc          3 of 3 items passed, 2762 s
   PASS  goals        19 of 19 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS readfield_oam-config_source: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals read cells_added 719 (at most 750), cells_removed, cells_resized
and cells_moved 0, and nets_rerouted 2,011 (at most 2,200). The record check
passed against the rows of ``config_source_a``. The IR drop check of the ECO's
layout was then run on the instance powers of this run and passed (VDD and VSS
1.22% at the specification's macro powers).

The hand-off set of release 1.1 (``build/handoff_1.1``) has the same 15 files
as that of release 1.0, from the ECO's database: GDS ``6fff96c4``, netlist
``73f91c81``, SCANDEF ``74761739`` and LEF ``007808886`` (first digits of the
SHA-256), the LEF equal to that of release 1.0's set. The LEF check, the
model checks of the three modes and the manifest passed.

6 DRC windows
=============

The command's DRC check runs the deck on 92 of the die's 459 windows, drawn
by a seed with a weight toward windows with cells. Windows are taken here as
the cells of a 17 by 27 grid over the die, and the windows of each draw were
read from the window layouts that the check writes. A draw depends on the
seed and the die, not on the layout. The default draw read on the layouts of
``config_source_a`` and of release 1.1 is the same, and the draw of every
seed run below, read first from a short run that was stopped once the
windows were written, equals that of its whole run.

The new cells of the ``config_source_a`` layout lay in 41 windows. Its
default draw and seeds 15, 2, 4, 36 and 17 (each an ``--only drc`` run with
its own output folder, about 40 minutes at 3 jobs) passed with no marker
beyond a stock block's and checked all 41. That layout was then replaced.

The new cells of the final layout touch 84 windows, counted by each cell's
outline, more than before, because each new flop now sits beside the flop
whose clock leaf it takes. The router also laid new wires or vias on 2,007
nets, in 150 windows, counted by the extent of each new piece. The default
draw of run ``release_1_1`` checked 26 of the 84. The draws of 37 seeds (2 to
37 and 56) were read, and the seeds below were run on the final GDS
(``6fff96c4``), each as ``signoff run
signoff/readfield_oam_config_source.toml --only drc --seed S -j 3`` with its
own output folder, in 34 to 45 minutes. ``make eco-drc-seeds`` runs the same
draws. The first run of seed 34 stopped at its eleventh window when the
window files of the draws being read filled the disk, and it was run again.
The table gives, for each draw in the order run, the windows with new cells
and with new wires that no earlier draw had checked.

==========  ==========================  ======================  ========================
Draw        Windows with new cells      Windows with new wires  Result
            (new cells in them)
==========  ==========================  ======================  ========================
default     26 (255)                    46                      no marker beyond stock
25          22 (215)                    34                      no marker beyond stock
17          14 (116)                    19                      no marker beyond stock
9           8 (110)                     15                      no marker beyond stock
36          5 (10)                      11                      no marker beyond stock
6           5 (6)                       8                       no marker beyond stock
4           2 (5)                       2                       no marker beyond stock
2           2 (2)                       3                       no marker beyond stock
28          0                           3                       no marker beyond stock
21          0                           1                       no marker beyond stock
15          0                           1                       no marker beyond stock
7           0                           1                       no marker beyond stock
13          0                           1                       no marker beyond stock
31          0                           1                       no marker beyond stock
34          0                           1                       no marker beyond stock
Total       84 of 84 (719)              147 of 150
==========  ==========================  ======================  ========================

Every window with a new cell has been checked, with no marker beyond a stock
block's. Three windows with new wires, 17 pieces in all, lie in no draw read
and are not checked. As column and row of the grid from the die's south-west
corner they are windows (1, 9) and (2, 8), beside the top of the result
store at the west end of the middle band, and (8, 19), at the foot of the
counter banks. Together the fifteen draws checked 315 of the die's 459
windows.

7 Before and after
==================

The figures of release 1.0 (run ``release_1_0``) and release 1.1 (run
``release_1_1``) are compared below. Slacks are the sign-off command's own on
extracted wires. Timing, power and drop rest on the typical-only macro views
and are estimates.

===============================================  ====================  ====================
Figure                                           ``release_1_0``       ``release_1_1``
===============================================  ====================  ====================
Cells added, removed, resized, moved             n/a                   719, 0, 0, 0
Nets routed again                                n/a                   2,011
Setup slack, func and bist, SS / TT / FF         +45.4 / +189.3 /      +20.2 / +166.4 /
                                                 +247.7 ps             +246.6 ps
Setup slack, shift, SS / TT / FF                 +2,487 / +2,664 /     +2,487 / +2,662 /
                                                 +2,761 ps             +2,762 ps
Hold slack, func and bist, SS / TT / FF          +22.7 / +15.0 /       +22.7 / +15.0 /
                                                 +7.1 ps               +6.0 ps
Hold slack, shift, SS / TT / FF                  +22.7 / +15.0 /       +22.7 / +15.0 /
                                                 +8.1 ps               +8.2 ps
Standard cells at synthesis, flops               66,812, 18,187        66,934, 18,244
Placed cells (fill and taps left out)            78,565                79,284
Cell area                                        12,690 um2            12,784 um2
Wire length                                      735,180 um            753,160 um
Power (command, workload)                        190.1 mW              190.3 mW
IR drop, command (Liberty macro power added)     2.27%                 2.27%
IR drop, own check (specification's powers)      1.22% / 1.22%         1.22% / 1.22%
Scan chains                                      1,136 or 1,137        1,136 to 1,143
DRC windows checked, of those with new cells     322 of 459 (die)      84 of 84
DRC markers beyond a stock block's               0                     0
===============================================  ====================  ====================

8 Not run or open
=================

* DRC of three windows in which the router laid new wires (17 pieces) but
  no new cell lies. No draw of the 37 seeds read takes them (Section 6).
  Every window with a new cell was checked. The release 1.0 windows left
  unchecked stay as listed in ``runs/release.rst``, Section 4.
* Hand mutation of the enable copy's reset value survives, because it cannot
  be seen at the ports (Section 2).
* Timing, power and drop rest on the macros' typical-only views and are
  estimates. The ECO's paths take the setup slack at SS from +45.4 ps to
  +20.2 ps (Section 7), the worst being the answer queue's data bits, onto
  which the ECO ORs the new read data after the release's own read mux.
* The router wired 2,033 nets again where the ECO touched about 700, because
  it also moves neighbours of changed nets. The frozen check bounds the count
  and finds no release cell moved.
* The goals were set twice, from the first trial and again from the trial of
  the final stage (Section 3).
