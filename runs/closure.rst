.. ============================================================================
.. closure.rst -- closing sign-off run after the BIST fail map
.. ============================================================================

=====================
Closing sign-off run
=====================

1 Result
========

Run ``signoff_d`` is ``make signoff`` at 8 jobs on the layout of commit
ee0c205, whose RTL has the per-macro BIST fail map and the one-cycle hold of
the command behind a BIST start. The sign-off command gave SIGNOFF PASS in the
functional, shift and BIST modes at SS, TT and FF, with 29 checks passing,
DRC and LVS included. Its record check compared the run with
``runs/signoff.csv`` of run ``signoff_c`` and passed on all 17 figures. The
own checks then passed except the floorplan check of the final layout, which
found one cell of the counter BIST controller outside its band (Section 4).
The miss stands in ``signoff/pending``. The whole run took 78 minutes, 75 of
them in the sign-off command.

2 What changed since signoff_c
==============================

The changes since run ``signoff_c`` are listed below, each with the finding
that asked for it.

* RTL. BIST_FAIL_MAP (register 6) gives one sticky fail bit for each of the 21
  macros, because one bit per controller could not name the failing macro.
  The bench's new BIST checks then found that a command queued right behind an
  accepted BIST_START started while the controllers' busy flags were still
  low, and read the state from before the start. The configuration unit now
  holds that command for one cycle.
* Floorplan. The outline stays at the one fixed at RTL freeze, and the outline
  that the new synthesis would give (one site column wider) is only reported.
* Placement. Detailed placement moves every BIST controller cell that global
  placement left outside its macro band to the band's edge. In the first
  layout of the new RTL one inverter of the counter controller stood 38 um
  from the banks, in the middle band.
* Bench. Counter values are checked where commands meet (972 cases of two
  commands on one word at gaps of 0 to 8 cycles), the exact cycle at which
  ``s_axis_tready`` rises after a reset is checked, and the faults run names
  each faulty macro in the fail map.
* Hand-off views. The LEF abstract leaves the seven M7 stripes open.

3 Figures
=========

The figures of the two runs are compared below. Timing, power and drop rest
on the typical-only macro views and are estimates.

===============================================  ====================  ====================
Figure                                           ``signoff_c``         ``signoff_d``
===============================================  ====================  ====================
Setup slack, SS, all modes                       +41.4 ps              +58.7 ps
Hold slack, FF, all modes                        +6.0 ps               +7.5 ps
Standard cells, synthesis                        67,155                66,812
Flops                                            18,169                18,187
Cell area, placed (fill and taps left out)       12,815 um2            12,688 um2
Wire length                                      740,190 um            735,310 um
Power, workload at TT                            191.2 mW              190.1 mW
Static drop, sign-off command, VDD and VSS       1.78%, 2.27%          1.70%, 2.27%
Static drop, specification's macro powers        1.39%, 1.41%          1.22%, 1.22%
Clock latency and skew, SS                       287 ps, 27.4 ps       299 ps, 36.6 ps
Clock slew at the registers                      29.8 ps               32.7 ps
SLVT share                                       3.2%                  1.9%
Mutants caught, all and control                  30 of 30, 18 of 20    30 of 30, 19 of 20
DRC windows checked, no marker beyond stock      92                    223, seeds below
===============================================  ====================  ====================

Some lines of the sign-off report follow.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1352 s
   PASS  mutants      2 of 2 items passed, 3000 s
           note: survivor 99 (control): rtl/rfo_config.sv:379: u_config.start_memory inverted as the condition of 'if (start_memory) begin', in the logic of u_config.rs_cmd_wdata
   PASS  drc          3 of 3 items passed, 2822 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS readfield_oam: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The setup slack moved by 17.3 ps, just inside the record check's 2% of the
period (17.8 ps). ``runs/signoff.csv`` was then renewed by a run with
``--record`` of the checks that give its figures (bench, size, placement,
routing, power, slack, constrained and exceptions) on the same layout. That
run was stopped after 114 minutes in the audit of the BIST mode's exceptions,
and the command wrote the file as it stopped. Every figure in the file equals
the one in the report of ``signoff_d``.

4 Own checks
============

The own checks of the final layout gave the results below.

==========================  ==================================================
Check                       Result
==========================  ==================================================
Floorplan and scan targets  one miss: BIST controller cell outside its band
M7 reservation              33.3% in 7 stripes, no signal wire in them
Collar depth                1 gate on 3,886 pins, repair buffers beside 31
Scan shift, final netlist   16 chains of 1,136 or 1,137 flops, no mismatch
Four-state run              no control output unknown after reset
Static drop at the          VDD 1.22%, VSS 1.22%
specification's powers
==========================  ==================================================

The floorplan check first failed on the scan chains as well, because timing
repair had replaced the buffer that ended each chain with two inverters and a
port buffer. The chains were whole, and the shift simulation passed through
all 16. The check now ends a chain at its ``scan_out`` port, reached through
buffers and inverters, instead of at a buffer of a given name.

In the run itself the controller check still had its first form, which
bounded every controller cell to 30 um from a pin of its group, and all three
controllers passed it on the final layout (25.9 um at most for the counters,
29.7 um for the result store). On the placed DEF, which the continuous
integration checks, the same form failed one result controller cell at
30.4 um, though that controller lies wholly beside the result store. The
check was then given the form of a band: every cell must lie within one pin
channel (10 um) above or below the rows of its macros, and the cells must lie
10 um from the group's pins on average. The placed DEF passes it. On the final
layout the session and result controllers pass (7.1 um and 6.7 um on
average), and the counter controller averages 3.5 um, but one inverter
(``u_memories/u_bist_counters/_2224_``) lies at y = 174.0 um, 6.1 um below its
band and 25.9 um from the nearest bank pin. Detailed placement had put it at
y = 190.4 um, and the clock tree stage's timing repair resized it and moved it
south. The band guide runs only before detailed placement, so the fix is to
apply it again after that repair, which needs a new layout and sign-off run.

5 DRC over the die
==================

The sign-off command runs the kit's deck on a fifth of the die's 459 windows
of about 10 um, drawn from its seed. Each draw takes about 108 s a window on
one core, so the whole die would need about 14 hours of one core, and the
draws overlap. Runs with other seeds, each with its own output folder, were
made on the final GDS, and the windows they cover are listed below. None found
a marker beyond a stock block's.

=========  =======  ===========  ==============
Seed       Windows  New windows  Windows so far
=========  =======  ===========  ==============
default    92       92           92
22         92       63           155
1          92       41           196
21         92       27           223
=========  =======  ===========  ==============

The window of each run was read from the position of its clipped GDS. The
remaining windows were not checked.

6 Not run
=========

The final layout was not rebuilt from a clean checkout in this run, and the
hand-off views were built from it but not checked by a chip-level run. The
macros have typical-only views.
