.. ============================================================================
.. bist.rst -- memory BIST runs with and without stuck cells
.. ============================================================================

================
Memory BIST runs
================

1 Result
========

The 21 macros are tested by three March C- controllers, as described in the
Readfield-OAM Interface Datasheet, Section 10. On the RTL every macro passes,
all three controllers finish in 2,572 cycles and the counter controller alone
in 784. With a stuck cell placed in any one macro, BIST_FAIL_MAP names exactly
that macro and no other, for each of the 21 macros in turn. A run with four
stuck macros names exactly those four, on the RTL and on the synthesized and
final netlists of the closing sign-off run and of the release run.

The RTL figures come from two runs. The sign-off command's bench run of the
current RTL gives the cycle counts, the clean map and the run with four
faults. ``make bist-faults`` gives the 21 runs with one fault each.

2 Run length
============

The bench's ``bist`` test starts the controllers from a BIST_START command in
the middle of traffic, alone and together, and from ``bist_start`` in BIST
mode. The cycles of each finished run are listed below, from the sign-off
command's bench run of the current RTL. The bound is the March C- length of
the slowest controller in the run. March C- makes 10 accesses per word, which
is 2,560 cycles over the 256 words of the session and result macros. The
two-port counter banks overlap the read and write of a pass, so their bound is
6 cycles per word over 128 words.

=======  =====================  ======  =====  =================  ======
Start    Controllers            Cycles  Bound  Map after the run  Status
=======  =====================  ======  =====  =================  ======
command  all three              2,572   2,560  0x000000           0x070
command  counters               784     768    0x000000           0x070
command  sessions, templates    2,572   2,560  0x000000           0x070
command  results                2,572   2,560  0x000000           0x070
pin      all three              2,564   2,560  0x000000           0x070
=======  =====================  ======  =====  =================  ======

A command run is counted from the last beat of the command packet and a pin
run from the cycle in which the bench drops ``bist_start``, so the two starts
differ by a few cycles. Every run stays far below the limit of 20,000 cycles.
The status 0x070 has the three done bits set and no fail bit. Three pin runs that a
one-cycle reset cuts short near their end read 0x000 for both the status and
the map, as a reset must clear them. Some lines of the log follow.

.. code-block:: text

   FIGURE bist_cycles 2572
   BIST run: start=config controllers=111 cycles=2572 end=done fail_map=0x000000 status=0x070
   BIST run: start=config controllers=001 cycles=784 end=done fail_map=0x000000 status=0x070
   BIST run: start=pin controllers=111 cycles=2564 end=done fail_map=0x000000 status=0x070
   BIST run: start=pin controllers=111 cycles=2559 end=reset fail_map=0x000000 status=0x000
   bist: 29197 cycles, 982 beats in, 982 beats out, 137 answers, 0 probes, 0 errors
   BENCH PASS

3 Stuck cells
=============

With ``+sram_fault`` the simulation model of each named macro holds one bit of
word 21 at zero on every write. The bit is 41 in a counter bank or session
macro, 150 in a template macro and 77 in the result macro. The bench's
``faults`` test then runs all three controllers, each controller alone, and
all three from the pin, and prints the map after each run. The bench compares
each map with its own model, which takes the faulty macros from the same
plusarg.

3.1 Four stuck macros
---------------------

The committed ``faults`` run of the bench places stuck cells in
``u_counter_bank_5``, ``u_session_1``, ``u_template_1`` and ``u_result``,
which are bits 5, 17, 19 and 20 (map 0x1a0020). Every finished run shows
exactly these bits, with all three fail bits set in the status. The lines
taken while a controller is busy show its own bits cleared at its start and
the bits of the others kept, for example 0x1a0000 while the counter banks are
tested.

.. code-block:: text

   faults: stuck cells in u_counter_bank_5,u_session_1,u_template_1,u_result, map 0x1a0020
   BIST run: start=config controllers=111 cycles=2572 end=done fail_map=0x1a0020 status=0x770
   BIST busy: start=config controllers=001 after=31 fail_map=0x1a0000 status=0x661
   BIST run: start=config controllers=001 cycles=784 end=done fail_map=0x1a0020 status=0x770
   BIST busy: start=config controllers=010 after=31 fail_map=0x100020 status=0x552
   BIST busy: start=config controllers=100 after=31 fail_map=0x0a0020 status=0x334
   BIST run: start=pin controllers=111 cycles=2564 end=done fail_map=0x1a0020 status=0x770
   BENCH PASS

3.2 One stuck macro at a time
-----------------------------

``make bist-faults`` runs the ``faults`` test once for each macro with a
stuck cell in that macro alone, on the RTL. The check does not rely on the
bench's model. It requires the bench's pass line, all five finished runs of
the test, and in each of them a map equal to the macro's bit from the table in
the Interface Datasheet, Section 10. Each run compiles the bench again, and
the 21 runs took 62 s with the simulator at 3 threads. The result is given
below, with the cycles of the macro's own controller run alone. They agree
with the sign-off command's bench run.

==================  =====  ==========  ==========  ======  =======
Instance            Bit    Expected    Seen        Cycles  Verdict
==================  =====  ==========  ==========  ======  =======
u_counter_bank_0    0      0x000001    0x000001    784     pass
u_counter_bank_1    1      0x000002    0x000002    784     pass
u_counter_bank_2    2      0x000004    0x000004    784     pass
u_counter_bank_3    3      0x000008    0x000008    784     pass
u_counter_bank_4    4      0x000010    0x000010    784     pass
u_counter_bank_5    5      0x000020    0x000020    784     pass
u_counter_bank_6    6      0x000040    0x000040    784     pass
u_counter_bank_7    7      0x000080    0x000080    784     pass
u_counter_bank_8    8      0x000100    0x000100    784     pass
u_counter_bank_9    9      0x000200    0x000200    784     pass
u_counter_bank_10   10     0x000400    0x000400    784     pass
u_counter_bank_11   11     0x000800    0x000800    784     pass
u_counter_bank_12   12     0x001000    0x001000    784     pass
u_counter_bank_13   13     0x002000    0x002000    784     pass
u_counter_bank_14   14     0x004000    0x004000    784     pass
u_counter_bank_15   15     0x008000    0x008000    784     pass
u_session_0         16     0x010000    0x010000    2572    pass
u_session_1         17     0x020000    0x020000    2572    pass
u_template_0        18     0x040000    0x040000    2572    pass
u_template_1        19     0x080000    0x080000    2572    pass
u_result            20     0x100000    0x100000    2572    pass
==================  =====  ==========  ==========  ======  =======

The log of one macro, ``u_session_1``, reads as follows.

.. code-block:: text

   faults: stuck cells in u_session_1, map 0x020000
   BIST run: start=config controllers=111 cycles=2572 end=done fail_map=0x020000 status=0x270
   BIST run: start=config controllers=001 cycles=784 end=done fail_map=0x020000 status=0x270
   BIST run: start=config controllers=010 cycles=2572 end=done fail_map=0x020000 status=0x270
   BIST run: start=config controllers=100 cycles=2572 end=done fail_map=0x020000 status=0x270
   BIST run: start=pin controllers=111 cycles=2564 end=done fail_map=0x020000 status=0x270
   faults: 14171 cycles, 35 beats in, 35 beats out, 35 answers, 0 probes, 0 errors
   BENCH PASS

3.3 Check on wrong expectations
-------------------------------

``make test-bist-faults`` gives the check three cases, listed below, and
passes only when the check fails with exit 1 on the two wrong ones and passes
the right one. The first places two faults where one is expected, and the
second gives template 1 the bit of template 0. In the first case the bench
itself passes, because its model knows both faults, and only the check finds
the second bit.

==================  =============================  ===  ========  ========  ===============
Instance            Stuck macros                   Bit  Expected  Seen      Verdict
==================  =============================  ===  ========  ========  ===============
u_counter_bank_7    u_counter_bank_7, u_session_0  7    0x000080  0x010080  FAIL, wrong map
u_template_1        u_template_1                   18   0x040000  0x080000  FAIL, wrong map
u_result            u_result                       20   0x100000  0x100000  pass
==================  =============================  ===  ========  ========  ===============

The check was also seen to stop on a bench that fails (an unknown instance in
``+sram_fault``), on a replayed log without the pin run, and on a simulator
error, the last with exit 2.

4 Final netlist
===============

The closing sign-off run (``signoff_d``) and the release run
(``release_1_0``, ``make signoff`` from a clean checkout of release 1.0)
simulated the same bench on their synthesized and final netlists, with the
kit's cell models and the same macro models. Each bench run was made from an
all-ones start state of the registers and from three random ones (seeds 1 to
3). The BIST runs of both netlists are summarized below.

===========  ===========  ===================  ===================  ========================================
Netlist      Test         ``signoff_d``        ``release_1_0``      Result
===========  ===========  ===================  ===================  ========================================
synthesized  ``bist``     4 of 4               4 of 4               same cycles and maps as the RTL, pass
synthesized  ``faults``   3 of 4               4 of 4               map 0x1a0020 after every run, pass
final        ``bist``     4 of 4               4 of 4               same cycles and maps as the RTL, pass
final        ``faults``   3 of 4               4 of 4               map 0x1a0020 after every run, pass
===========  ===========  ===================  ===================  ========================================

In ``signoff_d`` the ``faults`` run from the all-ones start state left its
command but no log on either netlist when the logs were read, so it is not
counted there. In ``release_1_0`` every start state left its log. Every log
holds the same ``BIST run`` lines as the RTL, cycle for cycle. Lines of the
final netlist of ``release_1_0`` follow, from seed 1 for ``bist`` and from the
all-ones start state for ``faults``.

.. code-block:: text

   FIGURE bist_cycles 2572
   BIST run: start=config controllers=111 cycles=2572 end=done fail_map=0x000000 status=0x070
   BIST run: start=config controllers=001 cycles=784 end=done fail_map=0x000000 status=0x070
   BIST run: start=pin controllers=111 cycles=2564 end=done fail_map=0x000000 status=0x070
   bist: 29197 cycles, 982 beats in, 982 beats out, 137 answers, 0 probes, 0 errors
   BENCH PASS

   faults: stuck cells in u_counter_bank_5,u_session_1,u_template_1,u_result, map 0x1a0020
   BIST run: start=config controllers=111 cycles=2572 end=done fail_map=0x1a0020 status=0x770
   BIST busy: start=config controllers=001 after=31 fail_map=0x1a0000 status=0x661
   BIST run: start=config controllers=001 cycles=784 end=done fail_map=0x1a0020 status=0x770
   BIST run: start=config controllers=010 cycles=2572 end=done fail_map=0x1a0020 status=0x770
   BIST run: start=config controllers=100 cycles=2572 end=done fail_map=0x1a0020 status=0x770
   BIST run: start=pin controllers=111 cycles=2564 end=done fail_map=0x1a0020 status=0x770
   faults: 14171 cycles, 35 beats in, 35 beats out, 35 answers, 0 probes, 0 errors
   BENCH PASS

The runs with one stuck macro at a time were made on the RTL only.

5 Not checked
=============

The following was not run:

* No fault was placed in the final or synthesized netlist beyond the four of
  the committed ``faults`` run in the gate simulation.
* The stuck cell is a single bit held at zero in word 21. Cells stuck at one,
  transition, coupling and address faults, and faults in other words, were not
  placed, although March C- covers them.
* The macro models are behavioural, with typical-only timing views behind
  them, so BIST at speed through the real macros is not shown.
* No silicon exists.
