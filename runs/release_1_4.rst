.. ============================================================================
.. release_1_4.rst -- release 1.4 runs
.. ============================================================================

===============
Release 1.4 run
===============

1 Result
========

Release 1.4 mends one fault of release 1.3 (commit 6d95f29): a probe that
started in the cycle in which the session and template BIST started was sent
with the template read before it. The RTL change is in Section 2, and the
test that fails on release 1.3 in Section 3. The function, pins, outline,
clock, memories and floorplan are release 1.3's, and the whole block was
implemented again from synthesis. The first two layouts of the change showed
two faults of the flow, which was mended as Section 4 describes.

Four runs were made, and the last was repeated at the release commit. The
first three ran ``make signoff SIGNOFF_JOBS=8
RECORD=1`` in a checkout whose build folder was a copy of the working build.

1. ``release_1_4a``: the layout of commit ea78c07 (mended RTL, new bench,
   release 1.3's flow). The electrical check failed on a port without its
   buffer, and the run was stopped after it. The checks that had ended by
   then passed: lock, size, structure, bench, design, crossings, coverage,
   equiv, lvs, rtl, placement, grid, parasitics, corners, slack, power, ir,
   gatesim and macros.
2. ``release_1_4b``: the layout of commit 46a6e47, with the port nets held.
   SIGNOFF PASS with 28 checks, but the own floorplan check failed on two
   cells of a BIST controller outside its band.
3. ``release_1_4c``: the layout of commit 8c8c8db, with the BIST guide four
   rows inside the band. SIGNOFF PASS with 28 checks and the record written,
   not compared, and every own check passed. The record was committed as
   ``runs/signoff.csv`` (commit 85ef9ee).
4. ``release_1_4``: ``make signoff SIGNOFF_JOBS=8 RELEASE_BARS=1`` in a clean
   checkout of commit 5b1ce71, which rebuilt synthesis, every flow stage, the
   GDS and the views and ran the sign-off command with the release bars.
   It gave SIGNOFF PASS with 29 checks passing under the release bars, the
   record check among them, with nothing open and nothing left out, and every
   own check of the final layout passed. The whole run took 32 minutes
   ``make handoff`` then built the hand-off set from the same build, with
   its checks passing.
5. CI's equivalence step failed at commit 5b1ce71, because the script that
   takes the scan outputs off the placed netlist could not disconnect the
   port nets that the flow now holds. Commit df5cb85 releases them first and
   changes nothing else that the layout or the sign-off command reads.
   ``signoff run --release -j 8`` at that commit on the build of step 4 gave
   SIGNOFF PASS with 29 checks, nothing open and nothing left out, in
   28 minutes (``runs/signoff_excerpt_1_4.txt``). Release 1.4
   is commit df5cb85.

The final DEF and GDS of the clean checkout equal, byte for byte, those of
``release_1_4c`` (SHA-256 ``888cfb7f`` for the DEF and ``a038d8b4`` for the
GDS, first eight digits), and the record check compared every figure of
``release_1_4`` with ``release_1_4c``'s and passed. Their figures are given in
Section 5.

2 Change
========

The probe generator reads a probe's template in the cycle after stream in
starts the probe, and the session and template controller takes the macros
through the collars from the cycle after its start. A probe that started in
the controller's start cycle therefore read its template in the first cycle
of the run. The collars gave the macros to the March controller, the read
was not made, and the macro outputs still held the template read before. The
probe generator's flush and ``probe_valid`` looked only at the controller's
busy flag, which is still low in the start cycle. A start by BIST_START and a
start by the pins both reach that cycle.

``rfo_memories`` now brings out the controllers' start, and the probe
generator treats the session and template controller's start as busy. No
probe starts in that cycle, and the queued probes that have not started are
discarded in it, as the Readfield-OAM Interface Datasheet, Section 5.2,
requires (``rtl/rfo_memories.sv``, ``rtl/rfo_probe_gen.sv``). The datasheet
now also states that a BIST_START's controllers start in the cycle after the
command's start (Section 10), and gives the outcome of a queued probe that
meets the start (Section 7).

The counter unit and the delay unit also decide on their own controller's
busy flag alone, and a write that they start before a run can fall in its
first cycles. Such a write is not made, but the run then writes every word of
those macros, so the ports cannot tell it from a write made before the run.
They were left unchanged.

3 Test that fails on release 1.3
================================

The bench's bist run gained the case below. Templates 20 to 23 hold bytes of
their own, and sessions 1 to 4 (template 19 plus the session number, lengths
64, 128, 100 and 64, tunnels 500 to 503) are due at interval 0. With
``m_axis_tready`` low, CONTROL bit 0 is set, cleared 2,500 cycles later, and
20 cycles after that the run is started. Each probe must carry its own
template outside the fields that the block writes, and no probe may begin
after the queue was discarded. The run is started by a BIST_START of data 2
with the output released 1, 2 or 3 cycles after its ``tlast``, and by the
pins with the edge seen 5 to 16 cycles after the release. At 5 and 6 cycles
the WRITE that clears CONTROL still waits behind the stalled output, so the
pin start is refused and the case checks only the probes.

On release 1.3's RTL the bist run fails with 10 errors, and it passes on the
mended RTL, as do the other eleven runs. The lines of release 1.3 read:

.. code-block:: text

   ERROR cycle 57988: probe of session 2: byte 0 is 4d, expected 19
   ERROR cycle 57988: probe of session 2: carries the bytes of template 20 in place of those of template 21
   ERROR cycle 100049: probe of session 3: carries the bytes of template 21 in place of those of template 22
   ERROR cycle 126058: probe of session 4: carries the bytes of template 22 in place of those of template 23
   BIST meets probes: start=config delay=1 cycles=2574 status=0x070, probes of sessions 1 2 3 4 1 2

On the mended RTL the same case gives the line below, without the last probe
of session 2, which the run discarded.

.. code-block:: text

   BIST meets probes: start=config delay=1 cycles=2574 status=0x070, probes of sessions 1 2 3 4 1

The bist run grew from 55,883 to 129,151 cycles.

4 Flow faults found on the new layouts
======================================

Port buffers. In the layout of ``release_1_4a`` the timing repair after the
clock tree moved an OR2 of stream out onto the net of ``m_axis_tready``,
beside the port's buffer, and the electrical check failed:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 611 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axis_tready

The flow now holds every signal port net but the clock's from the port
buffering in the detailed placement stage on (1,389 nets), so that no repair
can move a load onto a port net (``flow/8_detail_place.tcl``).

BIST band. In the layout of ``release_1_4b`` two cells of the session and
template controller stood at y = 57.78 um, their centres 0.015 um above the
band that the floorplan check allows (1.1 to 57.9 um). The guide had moved
one of them to 57.24 um, two rows inside the band, and detailed placement
moved it up again in the crowded rows beside the middle band:

.. code-block:: text

   FAIL  u_bist_sessions: 743 cells, 2 outside y 1.1 to 57.9 um, 8.3 um from the pins of u_session_*, u_template_* on average, 24.5 um at most

The guide now moves controller cells four rows inside the band
(``flow/load.tcl``), and in ``release_1_4c`` every controller cell lies in its
band.

5 Figures
=========

Release 1.3 is run ``release_1_3`` (layout of commit 36490ff). Timing is the
sign-off command's, worst over the three modes, and rests on the typical-only
memory views, as do power and drop (estimates). The figures of ``release_1_4`` equal those of
``release_1_4c``, on the same layout.

==========================================  =======================  =======================
Figure                                      ``release_1_3``          ``release_1_4c``
==========================================  =======================  =======================
Setup at SS / TT / FF, ps                   +48.7 / +190.0 / +238.5  +58.1 / +188.7 / +238.2
Hold at SS / TT / FF, ps                    +20.5 / +13.4 / +4.8     +28.1 / +17.0 / +5.7
``scan_en`` setup SS / hold FF, ps          +2,075 / +60.3           +1,773 / +16.6
Timed endpoints                             135,860                  135,858
Exceptions                                  22                       22
Synthesis cells (record)                    61,808                   61,717
Cell area (command), um2                    12,828                   12,716
SLVT share of placed cells                  4.0%                     2.4%
Wire length, um                             719,120                  725,155
Power at TT, workload, mW                   74.2                     74.3
IR drop, command, VDD / VSS                 0.60% / 0.68%            0.84% / 0.89%
IR drop, own check, VDD / VSS               0.73% / 0.81%            1.03% / 1.05%
Clock skew (command), SS, ps                26.4                     33.5
Port register skew, SS, ps                  13.6                     8.8
Clock slew at the registers, TT, ps         27.3                     28.0
Scan chains, flops                          16, 1,140-1,141          16, 1,140-1,141
Mutants caught, all and control             29 of 30, 19 of 20       29 of 30, 19 of 20
Coverage, lines and branches                100%, 99.8%              100%, 99.8%
==========================================  =======================  =======================

The worst drop moved from the counter macros to a clock leaf buffer in the
counter band (x = 148 um, y = 239 um). The synthesized netlist has 91 cells
fewer than release 1.3's, a change that was not traced to a unit.

6 DRC windows
=============

The sign-off command runs the kit's deck on 92 of the die's 459 windows of
about 10 um in each draw. ``make -j2 drc-seeds DRC_JOBS=3`` ran the twelve
further draws on the final GDS of ``release_1_4c``, which equals that of
``release_1_4``, and none found a marker beyond a stock block's. The windows
of each draw were told apart by the centre of the extent that most layers of
its clipped window file share.

=========  =======  ===========  ==============
Seed       Windows  New windows  Windows so far
=========  =======  ===========  ==============
default    92       92           92
37         92       65           157
21         92       42           199
36         92       28           227
29         92       23           250
18         92       15           265
30         92       10           275
25         92       6            281
34         92       5            286
16         92       12           298
8          92       10           308
5          92       7            315
15         92       6            321
=========  =======  ===========  ==============

The other 138 windows were not checked.

7 Failures, and what was not run
================================

* ``release_1_4a`` failed the electrical check and ``release_1_4b`` the own
  floorplan check (Section 4). Both are mended in the flow.
* CI failed at commit 5b1ce71 in its equivalence step (Section 1, step 5),
  and passed at commit df5cb85.
* The pin starts 5 and 6 cycles after the release are refused, because
  CONTROL is still set, so only the later delays meet queued probes with a
  pin start. After a pin start the bench allows seven beats that hold output
  credits before it takes a probe as begun in the run, so a probe that began
  among them is caught only by its template check.
* The bench does not read word B of the sessions after these runs, which the
  run clears, nor PROBES_SENT.
* 138 of the die's 459 DRC windows were not checked (Section 6).
* The ``scan_en`` hold slack at FF fell from +60.3 ps to +16.6 ps on the new
  placement. It is the worst over the 18,245 SE pins, read from the sign-off
  command's own timing tables of the shift mode.
* Mutants 13 (the write clock gate's enable of counter bank 6 stuck at 1,
  power only) and 99 (the result store write data of the configuration unit
  in cycles in which nothing reads it) survive, as in release 1.3.
* The model starts a waiting pin run some cycles after the block, so the
  bench leaves DROPPED and the entries that queued updates can reach unknown
  around such a start, as in release 1.3.
