.. ============================================================================
.. mutant_99.rst -- surviving mutant 99, result write data
.. ============================================================================

====================
Surviving mutant 99
====================

1 Mutant
========

The mutant check of ``signoff_c`` left control mutant 99 alive. It inverts
``start_memory`` as the load condition of ``u_config.rs_cmd_wdata`` alone, in
the process of the configuration unit that loads the memory command fields
when a command starts. The RTL loads ``rs_cmd_wdata`` once, in the cycle *S*
in which a memory command starts. The mutant loads it in every other cycle and
holds it in cycle *S*. The other fields of that process keep their condition.

2 Why it cannot be seen
=======================

The result store reads ``rs_cmd_wdata`` in one cycle only: the write stage of
a WRITE or WRITE_WIDE, where ``written_entry`` merges it into the old entry
under ``rs_cmd_wmask`` and drives ``res_wdata``. A FILL writes zero words and
never reads it. READ and READ_WIDE pass the write stage without a write, and
updates write their own entry. The cycles of a WRITE are given below, with
*k* the cycle of its read (*S* + 1 to *S* + 3, after the updates in flight).

=============  ==========================================  ===================  ===================
Cycle          Event                                       RTL value            Mutant value
=============  ==========================================  ===================  ===================
*S*            ``start_memory``, head holds the command    earlier command      head at *S* - 1
*S* + 1        ``rs_cmd_valid`` rises                      head at *S*          head at *S* - 1
*S* + 2 on     read at *k*, data registered at *k* + 1     head at *S*          head one cycle back
*k* + 2        write stage, ``rs_cmd_wdata`` is read       head at *S*          head at *k* + 1
*k* + 3        ``rs_cmd_done``, the command is popped
=============  ==========================================  ===================  ===================

The two values read at *k* + 2 are equal when the head has not changed between
*S* and *k* + 1. The read pointer moves only on the pop, and a queue entry is
written only at the write pointer, which meets the read pointer of a busy
command only when the queue holds four commands. The stream input holds
``s_axis_tready`` low while the queue could not take every packet inside
(Interface Datasheet, Ordering and queues), so a command never enters a full
queue. The mutant therefore changes ``rs_cmd_wdata`` only in cycles in which
nothing reads it, and no bench test can reach it. The argument rests on that
queue rule, which the stream input and label scanner keep, not the
configuration unit.

3 Proof
=======

``make prove-mutant-99`` writes a reference of the RTL, synthesizes the block
with the mutated configuration unit (registers kept as written) and runs the
equivalence checker on the two. The settings of the proof are listed below.

=====================  ==================================================
Setting                Value
=====================  ==================================================
Start                  Both designs from reset, ``rst_n`` low for 4 ticks
Unreset registers      Power up alike in both designs
Inputs held            ``scan_en`` = 0, ``scan_mode`` = 0
Threads, wall budget   4, 1,800 s
=====================  ==================================================

The proof did not close. The run read ``rfo_config.sv`` of commit d6c6a40.
The checker used up its budget after 1,464 s without finding a relation
between the registers or a run in which the two designs part, with 5,864
registers of the reference still unknown, and gave no answer (exit 2). The
whole target took 1,486 s. Its closing lines are kept with the tools' log
excerpts.

Every register was paired, and the only points that differed were the 128
data inputs of ``rs_cmd_wdata``. Closing them needs the queue rule of Section
2 as an invariant across the stream input, the label scanner and the command
queue, which the search did not find. Variants of the script were also run:
with the load condition kept (the statement only moved), with a load that
ignores WRITE_WIDE, and with a first setup whose synthesis was free to merge
registers. The runs are compared below.

==============================================  ================  ===============  =============
Candidate                                       RTL               Result           Proof time
==============================================  ================  ===============  =============
Mutant 99                                       commit d6c6a40    no answer        1,467 s
Condition kept                                  commit d6c6a40    proved equal     31 s
Condition kept                                  commit c4e41c4    proved equal     24 s
``{head.data, head.data}`` on WRITE_WIDE        commit d6c6a40    none, stopped    about 1,180 s
Mutant 99, registers merged, no reset           commit d6c6a40    no answer        1,015 s
Mutant 99, registers merged, from reset         commit d6c6a40    no answer        1,532 s
Condition kept, registers merged, from reset    commit d6c6a40    no answer        1,577 s
==============================================  ================  ===============  =============

Without a reset the checker asked for one, and rightly so, because a power-up
with a command already in the write stage can show the mutant at once. With
merged registers it could not prove even the unchanged design, so the script
keeps them as written.

4 Not checked
=============

Mutant 99 stays a survivor, with the reason of Section 2. The queue rule was
not proven on its own. The bad input was stopped without an answer rather
than found different, because the search reached no run deep enough for a
configuration command, so a real fault on this path would also end undecided.
Test mode was not covered. Commit c4e41c4 later held the start of a command
for one cycle after ``bist_cfg_start``, which touches neither the load of
``rs_cmd_wdata`` nor the result store, and the mutant proof was not repeated
on it.
