.. ============================================================================
.. release_1_3.rst -- release 1.3 runs
.. ============================================================================

===============
Release 1.3 run
===============

1 Result
========

Release 1.3 mends three faults of release 1.2 (commit 01abafe) in one new
layout: a configuration memory access that had started when a BIST pin start
came was answered OK with the run's data, an enabled session that fell 2^31
cycles behind its schedule sent no probe for 2^31 cycles, and ``scan_en`` was
timed in no mode. The RTL and constraint changes are in Section 2. The
function, pins, outline, clock, memories, floorplan and flow are release
1.2's, and the whole block was implemented again from synthesis.

Two runs were made.

1. ``release_1_3a``: ``make signoff SIGNOFF_JOBS=8`` on the layout of the
   mended RTL and constraints (commit b5838a4), with release 1.2's testbench.
   Every check of the sign-off command passed except the record check, and
   every own check of the final layout passed. The record check failed on
   three figures that the change moves by design (Section 3).
2. ``release_1_3``: ``make signoff SIGNOFF_JOBS=8 RECORD=1`` in a clean
   checkout of commit 36490ff, with the new testbench. It rebuilt synthesis,
   every flow stage, the GDS and the views, gave SIGNOFF PASS with 28 checks
   passing and the record written, not compared, and every own check of the
   final layout passed, in 41 minutes. The record was committed as
   ``runs/signoff.csv`` (commit 55d8b4c). ``signoff run --release -j 8`` on
   the same build, with ``signoff/pending`` empty, then gave SIGNOFF PASS with
   29 checks passing, the record check among them, nothing open and nothing
   left out, in 32 minutes. ``make handoff`` built the hand-off set from the
   same build, with its checks passing.
3. The bench then gained the cases of Section 3 that meet session, result
   and template READs while they run and drop a waiting start (commit
   26ad684). ``signoff run --release -j 7`` at that commit on the same build
   gave SIGNOFF PASS again, 29 checks, the bench, coverage, mutants, gate-level
   and record checks among them, nothing open and nothing left out, in 39
   minutes (``runs/signoff_excerpt_1_3.txt``). The layout and the figures are
   those of step 1.

The final DEF and GDS of the clean checkout equal, byte for byte, those of
``release_1_3a`` (SHA-256 ``daa29655`` for the DEF and ``a829469e`` for the
GDS, first eight digits), so the two runs share one layout and differ only in
the testbench. Their figures are given in Section 4.

2 Changes
=========

BIST pin start. A pin start now waits while a configuration command that
accesses a memory runs, and starts the controllers in the cycle after that
command finishes. From the cycle in which the edge is seen to the start, a
memory command that starts is answered BUSY and a BIST_START is refused
(``rtl/rfo_bist_control.sv``, ``rtl/rfo_config.sv``; Readfield-OAM Interface
Datasheet, Sections 7 and 10).

Session schedule. The walk writes back NOW - 2^30 in place of any next_due
that lies 2^30 cycles or more behind NOW, with a probe, or without one when
the probe queue is full (``rtl/rfo_probe_gen.sv``; Interface Datasheet,
Section 5.2, which also gives the rule for software after a pause of the
generator).

Scan enable. The shift constraints leave ``scan_en`` free with the scan
inputs' budget of 1.0 ns (minimum 0), so every scan flop's SE pin is checked
for setup and hold, and the capture cycles are timed at 4.0 ns. The shift
models of the hand-off set carry the arcs, which ``make handoff`` requires.

3 Tests that fail on release 1.2
================================

The bench's bist and probes runs gained the checks below. The bist run meets
memory READs with pin starts: a counter READ with ``bist_start`` high from
cycle *a* + 6, so that the edge is seen while the READ runs, and session,
result and template READs alike (the result READ_WIDE held behind result
updates); the same four kinds with ``bist_start`` from *a* + 5, so that the
edge comes in the READ's start cycle; a counter READ behind a stalled output
with the pin at *a* + 30; and a waiting start dropped by ``bist_mode``
falling. The probes run holds sessions 2^31 cycles behind, and sessions behind
a full probe queue. On release 1.2's RTL the bist run fails with 14 errors
and the probes run with 22, and both pass on the mended RTL. Some of the
lines of release 1.2:

.. code-block:: text

   ERROR cycle 28742: answer code 01 tag 114 address 0100004d met by a BIST pin start: counter 0000000000000000, expected 0123456789abcdef plus a prefix of 0 later packets
   ERROR cycle 34012: answer code 01 tag 122 address 0200000c met by a BIST pin start: data 0000000000000000 wide 00..00, expected 5a5a01234567a5a4 00..00
   ERROR cycle 41967: answer code 01 tag 134 address 0100004d met by a BIST pin start: counter 0000000000000000, expected 0a0b0c0d10203040 plus a prefix of 0 later packets
   ERROR cycle 47229: answer code 04 tag 143 address 0400000c met by a BIST pin start: data 0000000000000000 wide 00..00, expected 0000000000000000 00..0002468ace13579bdffdb97531eca86420
   ERROR cycle 52709: READ met by a dropped pin start: status 0 data 0000000000000000, expected OK with 7766554433221100
   ERROR cycle 37654: session 20 at interval 0 sent no probe from e + 3195 to e + 24000, CONTROL set in cycle e
   ERROR cycle 37654: session 21 at interval 500 sent no probe from e + 16254 to e + 24000, CONTROL set in cycle e
   ERROR cycle 49405: session 6 next_due c0008486 with the probe queue full, expected c000b62a to c000ba86

The scan enable's test is a check of the hand-off set. ``make handoff`` runs
``checks/model_modes.py --timed shift:scan_en``, which fails when the shift
model has no setup or no hold arc on ``scan_en``, as release 1.2's shift
constraints gave, and ``make test-handoff-check`` sees it fail on such a
model. On release 1.3 it reads:

.. code-block:: text

   model_modes: shift: scan_en carries hold_rising, setup_rising
   scan_en_untimed: exit 1, model_modes: FAIL, shift: scan_en has no setup check and no hold check

The sign-off command times ``scan_en`` at 18,245 SE pins in shift: setup
+2,075 ps at SS and hold +60.3 ps at FF, worst over the pins (run
``release_1_3a``).

The record check of ``release_1_3a`` failed as below. The exception count
falls by one because shift no longer holds ``scan_en`` by case analysis, the
timed endpoints grow by the SE pins and the functional pins that shift now
times, and setup slack fell by 23.5 ps on a new placement (the worst path is
now ``s_axis_tuser[1]`` to ``u_stream_in/head_refused``, a port path of the
west edge).

.. code-block:: text

   FAIL  record       16 of 19 items passed, 0 s
           fail exceptions: 22, recorded as 23 (within 0.02)
           fail setup_slack_ns: 0.0487, recorded as 0.072201 (within 0.0178)
           fail timed_endpoints: 1.3586e+05, recorded as 1.1761e+05 (within 2.35e+03)

4 Figures
=========

Release 1.2 is run ``release_1_2`` (commit 64bc5ce). Timing is the sign-off
command's, worst over the three modes, and rests on the typical-only memory
views, as do power and drop (estimates). Run ``release_1_3`` gave the figures of
``release_1_3a`` on the same layout, with the new testbench.

==========================================  =======================  =======================
Figure                                      ``release_1_2``          ``release_1_3a``
==========================================  =======================  =======================
Setup at SS / TT / FF, ps                   +72.2 / +190.0 / +237.0  +48.7 / +190.0 / +238.5
Hold at SS / TT / FF, ps                    +19.8 / +12.0 / +4.8     +20.5 / +13.4 / +4.8
``scan_en`` setup SS / hold FF, ps          not timed                +2,075 / +60.3
Timed endpoints                             117,610                  135,860
Exceptions                                  23                       22
Synthesis cells (record)                    61,667                   61,808
Cell area (command), um2                    12,734                   12,828
Wire length, um                             716,740                  719,120
Power at TT, workload, mW                   73.9                     74.2
IR drop, command, VDD / VSS                 0.66% / 0.72%            0.60% / 0.68%
IR drop, own check, VDD / VSS               0.79% / 0.94%            0.73% / 0.81%
Clock skew (command), SS, ps                n/a                      26.4
Port register skew, SS, ps                  9.5                      13.6
Clock slew at the registers, TT, ps         27.5                     27.3
Scan chains, flops                          16, 1,140-1,141          16, 1,140-1,141
Mutants caught, all and control             29 of 30, 19 of 20       29 of 30, 19 of 20
Coverage, lines and branches                100%, 99.8%              100%, 99.8%
==========================================  =======================  =======================

5 DRC windows
=============

The sign-off command runs the kit's deck on 92 of the die's 459 windows of
about 10 um in each draw. ``make -j2 drc-seeds DRC_JOBS=3`` ran the twelve
further draws on the final GDS of ``release_1_3a``, which equals that of
``release_1_3``, in 114 minutes, and none found a marker beyond a stock
block's. The windows of each draw were told apart by the centre of the extent
that most layers of its clipped window file share.

=========  =======  ===========  ==============
Seed       Windows  New windows  Windows so far
=========  =======  ===========  ==============
default    92       92           92
37         92       65           157
21         92       42           199
36         92       29           228
29         92       23           251
18         92       16           267
30         92       11           278
25         92       7            285
34         92       7            292
16         92       9            301
8          92       7            308
5          92       7            315
15         92       4            319
=========  =======  ===========  ==============

The other 140 windows were not checked.

6 Failures, and what was not run
================================

* The record check of ``release_1_3a`` failed on the three figures of
  Section 3, which the change moves. The record was renewed by run
  ``release_1_3``.
* The session and template READs met by a pin start from *a* + 6 pass on
  release 1.2 too: there the controllers start in *a* + 7, the cycle of the
  READ's macro access, and take the macro ports one cycle later, so the READ
  returns the written value. They fail on a copy of release 1.2 whose
  session and template collars switch in the controller's start cycle. The
  session and template READs from *a* + 5 fail on release 1.2.
* The model starts a waiting run when the first answer of the commands it
  met is seen, some cycles after the block, so the bench leaves DROPPED and
  the entries that queued updates can reach unknown around such a start.
* 140 of the die's 459 DRC windows were not checked (Section 5).
* Mutants 13 (the write clock gate's enable of counter bank 6 stuck at 1,
  power only) and 99 (the result store write data of the configuration unit
  in cycles in which nothing reads it) survive, as in release 1.2.
