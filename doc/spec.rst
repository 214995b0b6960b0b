.. ============================================================================
.. spec.rst -- Readfield-OAM design specification
.. ============================================================================

===================================
Readfield-OAM Design Specification
===================================

1 Design
========

Readfield-OAM measures loss and delay on the MPLS LSPs of one 400G port. The
carrier router ASIC holds 36 instances, one in each port slice, where the block
sits between the parser on its west side and the traffic manager on its east
side. The central timer feeds it the time of day from the south. Every beat of
the port's stream passes through the block, one 512-bit beat a cycle, which
gives 576 Gb/s at 1.125 GHz and covers 400G with the block's own probes.

The block counts packets and bytes for 1,024 tunnels and two colors, turns loss
and delay queries into responses in place, measures two-way delay from delay
responses, sends delay probes for 256 sessions, keeps the last, minimum and
maximum delay of each session, and answers in-band configuration packets in the
output stream. What is seen at the ports, the packet formats and the registers
are given in the Readfield-OAM Interface Datasheet. This document describes how
the block is built.

The level and top module is ``readfield_oam``, built flat in ASAP7 for 1.125
GHz (889 ps) at the slow corner (SS, 0.63 V, 100 C), with 21 SRAM macros,
memory BIST and full scan. It was planned at about 50,000 cells. Release 1.0
synthesized to 66,812 standard cells (macros not counted), a third more,
because stream out and the label scanner hold more state than the plan
counted (Section 11.1), and release 1.4 synthesizes to 61,717, because the
clock gates of release 1.2 replace the registers' enable muxes. The parameter
``TS_POSITIONS`` (accepted 4 to 16) sets the number of field inserters. It is
set to 4, the value that comes nearest the planned size, and is readable in
the ID register.

This document describes release 1.4. Release 1.1 added the configuration
source filter (Readfield-OAM Interface Datasheet, Section 4.1, rule 7) to
release 1.0 by ECO, and its parts are marked where they are described.
Release 1.2 added the clock gates (Section 3.15), release 1.3 holds a BIST
pin start while a configuration memory command runs (Section 8.2) and keeps
every examined session less than 2^30 cycles behind NOW (Section 3.12), and
release 1.4 starts no probe in the cycle in which the session and template
BIST starts (Section 3.12).

2 Pipeline
==========

2.1 Stages
----------

The main path has seven register stages, P0 to P6. A stage's work is done in
the cycle in which its slot is held in that stage's registers. The stages are
listed below.

=====  ===============  =========================================================
Stage  Unit             Work
=====  ===============  =========================================================
P0     stream in        ``s_axis_*`` and ``tod_time`` registered at the pins
                        into a two-entry skid buffer, RX taken, configuration
                        packets recognized, slot admitted into P1
P1     label scanner    40 bytes from the label offset aligned to byte 0,
                        counter read issued
P2     label scanner    Bottom of stack, GAL and ACH found in the first eight
                        labels, class and R flag decoded, bank-pair read mux
P3     merge            Reserved bubbles filled with generated beats, TX taken,
                        field plan made and applied to this beat, counter
                        bypass and add
P4     timestamp unit   Field values spread to byte lanes, counter write
P5     timestamp unit   Byte-masked merge of the values into the beat
P6     stream out       Output register and skid buffer at the ``m_axis`` pins
=====  ===============  =========================================================

A beat accepted at ``s_axis`` in cycle *t* is held in P0 in cycle *t* + 1 and
in P1 in cycle *t* + 2. It is on ``m_axis`` in cycle *t* + 7 when it finds the
output buffer empty. The latency limit is 10 cycles, and the 3 cycles left are
held in reserve for timing closure.

2.2 Slots
---------

Each cycle, stream in may admit one slot into P1. A slot is one of four kinds:

* An input beat is forwarded, or removed if it belongs to a configuration
  packet.
* An empty bubble carries nothing.
* A generated bubble is filled at P3 by the merge with a probe or answer beat.
* A counter command slot carries no beat and takes the counter unit's P1
  access for a configuration command.

2.3 Flow control
----------------

Stages P1 to P5 never stall. A slot that is in P1 in cycle *c* is in P2 in *c*
+ 1, in P3 in *c* + 2, in P4 in *c* + 3 and in P5 in *c* + 4, and its beat
enters the output buffer at the end of *c* + 4. The macro enables therefore
depend on no ready signal.

Admission into P1 is the only point that waits. Stream out holds one credit for
each storage entry at the output (Section 3.8). A slot takes a credit when it
is admitted and returns it when it leaves P5 without a beat, or in the cycle
in which its beat is taken at ``m_axis``. The registered ``admit_ok`` allows
admission while a credit is free.
Every admitted slot therefore finds room even if ``m_axis_tready`` stays low
from then on. Beats keep moving and ``m_axis_tvalid`` rises whatever
``m_axis_tready`` does, until the output storage is full. A traffic manager
that waits for ``m_axis_tvalid`` before it raises ``m_axis_tready`` cannot hang
the block.

When admission waits, beats collect in the P0 skid buffer. ``s_axis_tready`` is
a register set from the skid buffer's fill level. The skid buffer therefore
needs two entries, its reaction latency of one cycle plus one.

3 Units
=======

3.1 Units and instances
-----------------------

The units are listed below with their modules and instance names. Scripts find
the units and macros by these names.

======================  ========================  ====================
Unit                    Module                    Instance
======================  ========================  ====================
Stream in               ``rfo_stream_in``         ``u_stream_in``
Label scanner           ``rfo_label_scan``        ``u_label_scan``
Counter unit            ``rfo_counter_unit``      ``u_counter_unit``
Merge                   ``rfo_merge``             ``u_merge``
Timestamp unit          ``rfo_timestamp_unit``    ``u_timestamp_unit``
Field inserter          ``rfo_field_insert``      one per position
Stream out              ``rfo_stream_out``        ``u_stream_out``
Configuration           ``rfo_config``            ``u_config``
Probe generator         ``rfo_probe_gen``         ``u_probe_gen``
Delay unit              ``rfo_delay_unit``        ``u_delay_unit``
Result store            ``rfo_result_store``      ``u_result_store``
Memories and BIST       ``rfo_memories``          ``u_memories``
Clock-gate wrapper      ``rfo_clock_gate``        where used
======================  ========================  ====================

Shared constants stand in the package ``rfo_pkg``.

3.2 Stream in
-------------

Stream in registers the input beat and ``tod_time`` at the pins. The value of
``tod_time`` registered with a packet's first beat is the packet's RX stamp.
The two-entry skid buffer holds beats while admission waits.

Stream in builds the slot sequence for P1. The order of priority is the
second bubble of a probe, an input beat from the skid buffer, a counter
command, an answer and a probe. Reserved slots (counter commands and
generated bubbles) are admitted only while the skid buffer is empty, so a beat
that has been accepted waits at most for the second bubble of a probe, and its
latency stays at 7 or 8 cycles.

The input makes room for reserved slots by holding ``s_axis_tready`` low. A
pending counter command gets one cycle of ready low, at any point, also inside
an open input packet, because its slot produces no output beat. A pending
answer or probe gets as many cycles as it has beats, starting after the
``tlast`` that closes the input packet, so generated packets go only between
input packets and never into a packet with ``tvalid`` gaps. While the input is
idle and no packet is open, a generated packet is admitted at once. An answer
has priority over a probe, and a probe's two bubbles are consecutive.

The probe generator is told to start a probe one cycle before the probe's first
bubble enters P1, which gives it three cycles to read the template before the
bubble reaches P3.

``s_axis_tready`` is also held low after any ``tlast`` while the command queue
could not take every packet already inside P0 to P2 that may still prove to be
a configuration packet, plus one (Section 3.9).

After a reset, stream in accepts and discards beats until a beat with the first
bit (``tuser`` bit 31) set. A reset of the block alone therefore never joins
parts of two packets.

Release 1.1 takes the decision of the configuration source filter in stream
in. Stream in holds a copy of CONFIG_SOURCE (``source_tunnel``,
``source_enable``), which loads from the configuration unit's register every
cycle. At the pins, in the cycle in which a beat is accepted, the refusal bit
is set when ``source_enable`` is set and ``s_axis_tuser`` bits 9:0 differ from
``source_tunnel``. The bit travels
with the beat through the skid buffer (``head_refused``, ``spare_refused``),
as the first bit and the label-offset codes do. A beat that waits for
admission therefore keeps the decision of its acceptance cycle. A command that
starts in cycle *s* loads the register at the end of *s* and the copy at the
end of *s* + 1, so a first beat accepted in *s* + 2 is compared with the new
value (Readfield-OAM Interface Datasheet, Section 6.6).

3.3 Label scanner
-----------------

In P1 the scanner shifts the 40 bytes that start at the label offset *L* to
byte 0 of an aligned window. Offsets 0 to 24 are handled, and the window then
always lies within the first beat. The window holds eight labels, the ACH
behind the eighth and the first byte of the message, which carries the R flag.
A packet with *L* greater than 24 is not scanned. It is counted and passed
unchanged. In P1 the scanner also issues the counter access of a first beat,
with index {color, tunnel} and the packet length from the sideband.

Configuration packets must not be counted, and the counter read starts before
P2 has classified the packet. The scanner therefore recognizes this one class
already in P0, on the unaligned beat. It tests every label position that an
offset of 0 to 24 can reach in parallel for a GAL entry with the
bottom-of-stack bit, the ACH and the configuration channel type, and then
selects the first bottom of stack from the label offset. The first beat of a
configuration packet issues no counter access.

In release 1.1 this decode also reads the refusal bit of the head entry
(Section 3.2). A configuration packet whose first beat carries the bit is not
configuration. ``p1_config`` stays low and ``p1_valid`` is set, so its first
beat is counted as data in P1, and the register ``p1_refused`` marks the
refusal for the configuration unit. P2 then classes the packet as data,
because the channel type 0x7FF8 matches no other class, and it is forwarded
unchanged.

In P2 the scanner finds the first label with the bottom-of-stack bit, checks
for the GAL and the ACH nibble, decodes the channel type and the R flag, and
checks the minimum length, as the Readfield-OAM Interface Datasheet, Section
4.1 states. The message offset is *m* = *L* + 4 *i* + 8 for the label *i* that
ends the stack, and it is at most 60. The class, R flag, *m*, length and RX are
kept for the packet and passed with each of its beats to P3.

The beats of a configuration packet are marked for removal. The scanner
collects the command bytes (*m* to *m* + 47, within the first two beats) and
hands the command to the configuration unit after the packet's last beat.

3.4 Counter unit
----------------

The counter unit performs one read-modify-write a cycle on the counter word
{color, tunnel}. The bank is tunnel bits 3:0, and the address within the bank
is {color, tunnel bits 9:4}. The word format is given in the Readfield-OAM
Interface Datasheet, Section 4.2. The timing of one slot, in P1 in cycle *c*,
is given below.

=====  =====  ===============================================================
Stage  Cycle  Work
=====  =====  ===============================================================
P1     c      Read enable and address to the bank, read at the end of *c*
P2     c+1    Bank-pair 4:1 mux (four muxes in the bank channels), history
               compare, registered
P3     c+2    Final 4:1 mux, bypass select, 28-bit and 36-bit saturating add,
               result register
P4     c+3    Result register to the bank's write port, write at the end of
               *c* + 3
=====  =====  ===============================================================

A read therefore misses the writes of the three slots ahead of it. The write of
the slot three ahead lands on the same edge as the read, and the macro returns
the old word then. The result register feeds the adder directly for the slot
one ahead, which is the back-to-back loop of register, bypass select, add and
register in one cycle. A two-entry history of retired writes, each with its
address and value, covers the slots two and three ahead. The history is
compared in P2 and selected youngest first in P3.

Configuration packets issue no counter access (Section 3.3), and generated
packets take none. The counter value of the packet (CV) is the result register,
valid while the packet's first beat is in P4.

A counter command slot carries the command's own {color, tunnel}. It follows
every packet whose first beat was accepted before the command packet's last
beat, and also every packet admitted while the command waited in the queue.
With empty queues that wait ends within 8 cycles of the command packet's last
beat. READ returns the word and writes nothing, READ_CLEAR returns the word and
writes zero, and WRITE writes the new word without returning the old one in its
answer. The word is returned in P4, three cycles after the slot entered P1.
Because a command slot goes through the same bypass, a command admitted in the
cycle after a packet's slot sees that packet's count, and no count is lost or
taken twice across a READ_CLEAR.

While the counter BIST runs, updates are dropped and counted in DROPPED, CV is
zero and commands are answered BUSY by the configuration unit.

3.5 Field plan
--------------

The field plan belongs to the packet. The merge makes it once, from the first
beat's class, R flag, *m* and length, as a list of fields in packet byte
offsets. Each field has a value that is latched once for the packet: RX from
P0, TX from the merge on the first beat, CV from the counter unit on the first
beat, the session number of a probe, and the message byte with the R flag set.
The fields of each class are given in the Readfield-OAM Interface Datasheet,
Sections 4.4 and 5.2.

The plan is applied to every beat that holds a field. A field that crosses a
beat edge takes one position in each of the two beats, with the same value. In
a forwarded packet *m* is at most 60 and the last field ends at *m* + 59, so
only the first two beats hold fields. A probe is at most 128 bytes long, also
two beats, and its bytes at or beyond its length are never written. The
classified formats need at most four positions in one beat (a combined query at
the smallest *m*, with its R byte, TS2, TS3 and the first part of C2). Every
accepted value of ``TS_POSITIONS`` therefore holds them.

TX is the registered ``tod_time`` that the merge sees while the packet's first
beat is in P3. A value is taken only once for the packet, so the two parts of a
split field always come from one value.

3.6 Merge
---------

The merge works in P3. It fills each generated bubble with the next answer beat
or probe beat, sets the sideband of a generated beat (Readfield-OAM Interface
Datasheet, Section 3.2), and clears ``tuser`` bits 33:32 of forwarded beats. It
makes and applies the field plan, giving each field in this beat a position
with its value, byte offset and byte mask. For a delay or combined response it
collects TS1 to TS3 and the session number as the beats pass and hands them to
the delay unit with RX as T4.

3.7 Timestamp unit
------------------

The timestamp unit holds ``TS_POSITIONS`` field inserters. Each inserter writes
one value of up to 8 bytes at any byte offset of the beat. In P4 each inserter
spreads its value to the byte lanes it covers, and the counter value arrives in
time for this step. In P5 the lanes are merged into the beat under a byte mask,
and the slot is handed to stream out.

3.8 Stream out
--------------

Stream out holds the output register and a two-entry skid buffer at the pins,
and a four-entry buffer behind them, seven entries of 641 bits (data, keep,
sideband and last). Each entry loads on its own gated clock from the
clock-gate wrapper. ``m_axis_tready`` reaches only the output register's
clock gate, the skid pointers and the credit count. The skid and the buffer
move on registered levels. ``m_axis_tvalid`` never waits for
``m_axis_tready``.

With ``m_axis_tready`` high, a slot whose admission is decided in cycle *c* is
on ``m_axis`` in *c* + 6 and returns its credit in that cycle, so it holds
the credit for seven cycles. Seven credits are therefore the least that
allows admission every cycle, and stream out has that many.

3.9 Configuration
-----------------

A configuration packet is removed from the stream, and its command enters the
command queue (depth 4). Commands run one at a time in arrival order, and a
command starts only when the answer queue has a place for its answer. Every
command therefore gets exactly one answer, and the answers leave in command
order. While the queues lack room, stream in holds ``s_axis_tready`` low after
each ``tlast`` (Section 3.2), and no command is dropped.

A running command reaches its target as follows:

* A counter command is handed to stream in as a command slot, which orders
  it with the packet stream. FILL of the counters is 2,048 WRITE commands
  of zero.
* A result store command is handed to the result store (Section 3.11).
* A session or template command is handed to the probe generator, which owns
  those macros (Section 3.12).
* A register command is done in the configuration unit.
* BIST_START is checked and passed to the BIST control (Section 8).

An access to a memory whose BIST controller is running is answered BUSY and
changes nothing. The answer is built as a 64-byte beat and queued. The merge
places it in a generated bubble. Commands, addresses, status codes and the
answer format are given in the Readfield-OAM Interface Datasheet, Section 6.

The configuration unit also holds the registers CONTROL, DROPPED, NOW and
PROBES_SENT.

Release 1.1 adds CONFIG_SOURCE (``config_source_tunnel``,
``config_source_enable``, register 7), which drives the copy in stream in, and
CONFIG_REFUSED (``config_refused``, register 8). ``config_refused`` is
incremented one cycle after ``p1_refused`` is set and saturates at all ones. A
WRITE in the same cycle takes priority over the increment. The register read
mux and the status decode cover indices 7 and 8, and the decode of registers 0
to 6 is that of release 1.0.

3.10 Delay unit
---------------

The delay unit receives T1, T2 and T3 from a delay or combined response and T4
from its RX, and can take one response a cycle. It computes the delay in
several stages as (*S4* - *S1* - *S3* + *S2*) x 10^9 + (*N4* - *N1* - *N3* +
*N2*), where *Sk* and *Nk* are the seconds and nanoseconds of Tk. This equals
the formula of the Readfield-OAM Interface Datasheet, Section 4.5, and needs
one multiplication by a constant. The result is clamped to 0 and to 2^40 - 1,
and a clamp to 0 is flagged.

A queue of four results sits in front of the result store, which takes one
update every two cycles. A response that finds the queue full, or arrives while
the result-store BIST runs, is dropped and counted in DROPPED bits 63:32.

3.11 Result store
-----------------

The result store keeps one 128-bit entry per session in a 256x128 1RW macro. An
update reads the entry at edge *k*, registers the read data, computes the new
entry, and writes it at edge *k* + 2. The next update reads at *k* + 1 and
writes at *k* + 3. Two updates therefore take four cycles. When an update reads
the session that the update ahead of it is about to write, the entry is
forwarded from that update. No macro output reaches a macro input without a
register between them. An entry without the valid bit takes its first delay
into last, minimum and maximum. An entry cleared by BIST or FILL therefore
starts correctly.

A configuration write (WRITE, WRITE_WIDE or one word of FILL) starts only in a
cycle in which no update lies between its read and its write. Otherwise the
update's write would overwrite the configuration data with the old entry.
Updates that read after the configuration write see the written value, from the
macro or through the forwarding path, which the write also loads when it names
the same session. A READ takes one access and sees the entry before or after an
update, never a mix.

3.12 Probe generator
--------------------

The probe generator owns the two session macros and the two template macros. It
runs while CONTROL bit 0 is set and the session and template macros are not
under BIST, and it is off after reset.

The walk reads words A and B of one session at one address in both session
macros, decides whether the session is due (Readfield-OAM Interface Datasheet,
Section 5.2), and writes the new ``next_due`` back to word B. It must
examine every session at least once every 1,024 cycles, which leaves four
cycles a session, and it shares the macro ports with configuration accesses. A
configuration write to a session word starts only when no walk write-back lies
between its read and its write, and the walk's next read sees it. A due session
queues a probe (queue depth 4). The write-back never leaves ``next_due`` 2^30
cycles or more behind NOW, because a session 2^31 cycles behind would read as
scheduled ahead. Such a value is written as NOW - 2^30, with a probe or, when
the queue is full, without one. Any other due session is left unchanged while
the queue is full.

When stream in starts a probe, the generator reads the 512-bit template from
both template macros at one address and presents beat 0 three cycles later.
Beat 1 of a probe longer than 64 bytes is zero. The keep bits end at the
probe's length. The merge writes the session number and TX through the field
plan. The template is read in the cycle after the probe starts, so no probe
starts in the cycle in which the session and template controller starts,
whose collars take the macros from the next cycle on. The queued probes that
have not started are discarded in that cycle.

3.13 Memories and collars
-------------------------

Every macro stands in a wrapper (``rfo_sram_counter_bank``,
``rfo_sram_session``, ``rfo_sram_template``, ``rfo_sram_result``) that holds
the macro (instance ``u_macro``) and its BIST collar. Memory contents are not
reset.

Each collar input is a 2:1 mux that selects the BIST side while its controller
runs. Every collar gate is an instance of ``rfo_collar_mux`` (instances
``u_collar_*``), which the collar-depth check looks for. The selects are
decoded from ``scan_mode`` and the controller's busy state, not from a
functional signal. The functional read data passes one 2:1 mux, which selects
the scan bypass in test mode, and the BIST comparator taps the macro output
before that mux without a gate. Each functional macro path therefore passes
exactly one collar gate. ``wmask_in`` of the counter banks is tied to all ones,
because every write is a whole word.

3.14 BIST controllers
---------------------

Three March C- controllers (``rfo_march_ctrl``) and one control unit
(``rfo_bist_control``) stand inside ``rfo_memories``, each controller beside
its macro group. Section 8 describes them.

3.15 Clock gates
----------------

``rfo_clock_gate`` wraps the ASAP7 integrated clock gate ``ICGx1_ASAP7_75t_R``
(pins CLK, ENA, SE and GCLK). Every clock gate that the RTL places is an
instance of this wrapper, with its test enable on ``scan_mode``.

In release 1.2 every macro clock pin is driven by a gate in its wrapper
(``u_read_clock_gate`` and ``u_write_clock_gate`` of a counter bank,
``u_macro_clock_gate`` of the other macros). The gate's enable is the access
enable that leaves the collar mux, so functional and BIST accesses both clock
the memory, and the memory sees no edge in a cycle without an access. The
gates drive ``rclk`` from the read enable, ``wclk`` from the write enable and
a single-port macro's ``clk`` from its chip enable. A macro's outputs hold
their last read data while its clock is stopped, as they do in a cycle without
an enable, so no function changes.

Synthesis also turns register load enables into clock gates of the same cell,
for groups of 8 bits or more that share an enable, in the configuration unit,
the probe generator, the delay unit, the result store and the BIST
controllers. Every reset that a register uses is part of its gate's enable.
The main path from stream in to stream out, the counter unit and the port
registers keep free clocks, because they load in nearly every cycle under
traffic and the port budgets and the macros' clock balance rest on their
clock arrival. Synthesis ties these gates' test enables low, and the scan
insertion joins them to ``scan_mode``.

``scan_mode`` opens every gate, so every register and macro is clocked in
shift and capture. The gates' enables are therefore not exercised by scan.
They are tested by simulation, and functional mode times them.

4 Memories
==========

The 21 macros come from the ASAP7 platform's memory views. They are listed
below. Sizes are in micrometres, and the area column is the group's total.
Signal pins exclude the two supply pins.

================  =====  ======================  =========  =====  =============  ======  ====
Group             Count  Macro                   Words x    Ports  Size           Area    Pins
                                                 bits
================  =====  ======================  =========  =====  =============  ======  ====
Counter banks     16     ``fakeregfile_128x64``  128 x 64   1R1W   8.36 x 33.60   4,494   210
Session state     2      ``fakeram_256x64``      256 x 64   1RW    16.72 x 42.00  1,404   139
Header templates  2      ``fakeram7_64x256``     64 x 256   1RW    33.25 x 46.80  3,112   521
Result store      1      ``fakeram_256x128``     256 x 128  1RW    16.72 x 84.00  1,404   267
Total             21                                                              10,415
================  =====  ======================  =========  =====  =============  ======  ====

The instances inside ``u_memories`` are ``u_counter_bank_0`` to
``u_counter_bank_15``, ``u_session_0`` (word A), ``u_session_1`` (word B),
``u_template_0`` (template bytes 0 to 31), ``u_template_1`` (bytes 32 to 63)
and ``u_result``.

The macros have typical-corner Liberty views only, with 218 ps clock to output
and 50 ps setup and hold. They are timed with a 10% derate at every corner. All
timing that rests on these views is an estimate, and this document marks it so.
The signal pins are on the west edge on M4, and a mirrored copy (MY) faces
east. The supply rails run across each macro on M4.

The platform ships no correct simulation model for ``fakeregfile_128x64`` or
``fakeram7_64x256``. The project therefore has its own models of all four
macros. A read and a write of one word on the same edge return the old word.

5 Clocking
==========

The block has one clock, ``clk``, at 889 ps in functional and BIST modes and
4.0 ns in shift mode. Every register, both ports of every counter bank
(``rclk`` and ``wclk``) and the clock of every other macro run on it, the
macros and some register groups behind clock gates (Section 3.15).
``tod_time`` is synchronous to ``clk``, so the block has no clock-domain
crossing and no synchronizer.

The clock enters at the middle of the south edge. The macro clock pins are
balanced against the registers that launch into them. The macros' hold
requirement is then met by the collar mux and wire, and no hold buffer is
needed on the counter result register, which also closes the add loop. The
setup uncertainty is 27 ps and the hold uncertainty 8 ps, with 5% derates on
cells and nets and 10% on the macros.

6 Reset
=======

``rst_n`` is synchronous and active low. It is registered twice at the pin, and
the second register is fanned out as the active-high ``rst`` in a cycle of its
own. The edge that samples ``rst_n`` low loads the first register, the next
edge loads the second and asserts ``rst``, and the units are reset on the edge
after that. Only control state is reset: valid bits, pointers, state machines,
queues and the registers CONTROL, BIST_STATUS, DROPPED, NOW and PROBES_SENT.
In release 1.1 CONFIG_REFUSED is cleared, and CONFIG_SOURCE and its copy in
stream in are set to enable 1, tunnel 0. Wide data registers and memory
contents are not reset.

The registers behind ``s_axis_tready`` and ``m_axis_tvalid`` are cleared from
the first reset register and held clear while ``rst`` is asserted, so both
ports are idle in every cycle in which ``rst`` is asserted. A beat could
otherwise be accepted on the edge that resets P0, and be lost.

The block has one clock domain, and its neighbours are not reset with it. A
reset in mid-traffic has the following effects.

* Beats inside the block, in the queues and in the output buffer are lost. A
  packet that was open at the output is cut without ``tlast``, and the traffic
  manager drops it when the next first beat arrives.
* No transfer takes place at either stream port while the logic behind it is
  in reset.
* A configuration command that was queued or running gets no answer.
* A BIST run stops, BIST_STATUS shows no run, and the memories hold whatever
  the run had written.
* The probe generator is off until CONTROL bit 0 is set again. Note that NOW
  restarts at zero, so software must rewrite word B of every enabled session
  before it enables the generator, or a session may wait up to 2^31 cycles.

In the first cycle after a reset, ``s_axis_tready`` is still low and a beat
offered then waits. ``s_axis_tready`` rises on the second edge after the edge
that samples ``rst_n`` high at the earliest, and within the 4 cycles that the
Readfield-OAM Interface Datasheet, Section 9, allows. The first beat accepted
then must carry the first bit or it is discarded. ``m_axis_tready`` may take
any value in that cycle. The first command after a reset sees the reset values
of the registers.

7 Modes
=======

The three modes differ only in the case values of the test pins and in the
clock period. They are given below with the ports that carry budgets in each.

=======  =======  ===============  =============  ===============  =====================================
Mode     Period   ``scan_mode``    ``scan_en``    ``bist_mode``    Budgeted ports
=======  =======  ===============  =============  ===============  =====================================
func     889 ps   0                0              0                ``s_axis_*``, ``m_axis_*``,
                                                                   ``tod_time``, ``rst_n``
shift    4.0 ns   1                free           0                ``scan_*``
bist     889 ps   0                0              1                as func, and ``bist_*``
=======  =======  ===============  =============  ===============  =====================================

In shift mode ``scan_en`` carries the budget of the scan inputs to every scan
flop's SE pin, so the shift and capture cycles and the switch between them are
timed at 4.0 ns. With ``scan_mode`` at 0 the collar bypass paths are inactive,
and functional timing does not see them. BIST can also be started by
configuration in functional mode, where the collars and controllers run at full
speed with the same constraints.

8 Memory BIST
=============

8.1 Controllers
---------------

Each of the three controllers runs March C- on its macros in parallel, with
all-zero and all-one data. The first controller tests the 16 counter banks, the
second the session and template macros, and the third the result store. The
elements are (w0) in either order, (r0, w1) and (r1, w0) upwards, (r0, w1) and
(r1, w0) downwards, and (r0) in either order. The last element reads zeros, so
every word is zero at the end of a run. A read is compared in the next cycle,
and a mismatch sets the controller's fail bit.

8.2 Start and refusal
---------------------

A run starts from a BIST_START command, which names any of the three
controllers, or from a rising edge of ``bist_start`` while ``bist_mode`` is
high, which starts all three. A start is refused while CONTROL bit 0 is set or
any controller is busy. A refused command is answered REFUSED with BIST_STATUS
unchanged, and a refused pin start is ignored. A pin start waits while a
configuration command that accesses a memory runs, and starts the controllers
in the cycle after it finishes. From the edge to the start, memory commands are
answered BUSY and BIST_START is refused, so a command's access never meets a
run. The done and fail bits of the controllers in a run are cleared when it
starts. ``bist_done`` and ``bist_fail`` give the state of the last run
(Readfield-OAM Interface Datasheet, Section 10).

While a controller runs, its collars select the BIST side. Counter updates and
delay responses of its unit are dropped and counted in DROPPED, configuration
accesses to its macros are answered BUSY, and the probe generator stops from
the cycle in which the session and template controller starts.

8.3 Cycle budget
----------------

March C- makes 10 accesses to each word. A 1RW macro takes one access a cycle,
so a controller needs 10 *N* cycles for *N* words, plus a few cycles at each of
the six element turns. The controllers run in parallel, and a run takes about
10 x 256 = 2,560 cycles, set by the session and result macros. The counter
banks, which take a read and a write in one cycle, need about 780 cycles, and
the templates 640. The limit is 20,000 cycles.

9 Scan
======

Full scan uses 16 chains, with ``scan_in`` and ``scan_out`` on the south edge.
The scan ports stand in the RTL. After the floorplan, every flop is replaced by
a scan flop (SDFH). SDFH has only a QN output, so every flop inverts, and a
chain's ``scan_out`` is its ``scan_in`` inverted when the chain holds an odd
number of flops. The shift simulation expects this parity for each chain.

The chains are stitched by location after the first global placement, each
chain taking the flops of one region in placement order. The chains are
balanced within 5%, that is the longest holds at most 5% more flops than the
shortest. For *F* flops a chain holds about *F* / 16. The architecture plan's
estimate of 10,000 to 12,000 flops gives about 640 to 750 flops a chain. The
first synthesis has 18,057 flops, which the layout stitches into 16 chains of
1,128 or 1,129 flops. The ECO of release 1.1 makes each of its new flops
(Section 11.1) a scan flop and stitches it into a chain near it, spread so
that the chains stay within 5%.

``scan_mode`` opens every clock gate and puts every collar in bypass. In bypass
the collar keeps the functional data and address and turns only the enables
off, by selecting the BIST side, whose controller holds its enables off in scan
mode. The read data is then the output of the collar's write-data mux with the
collar's address outputs and the functional enables XORed into its low bits.
Capture therefore observes the functional leg of every data and address mux
and the functional enables of every macro, and no macro output reaches a scan
flop. The taps load the mux outputs but add no gate to a functional path. Because the reset is synchronous, it acts through the D
input and cannot disturb a shift. Shift runs at 4.0 ns, where hold is the only
real constraint.

10 Floorplan
============

10.1 Bands
----------

The data flow sets the floorplan. The stream enters on the west edge, crosses
the middle band and leaves on the east edge, and the memories stand in bands
above and below it. The regions are given below.

=============  ============  ================================================================
Region         Height        Contents
=============  ============  ================================================================
North band     about 72 um   16 counter banks in two rows of eight, as four facing pairs a
                             row around four pin channels of about 10 um, with the left
                             macro of each pair mirrored. Each channel runs through both
                             rows and serves four banks, and their 4:1 bank-pair mux
                             stands in it. The final mux, bypass and adder stand just
                             south of the middle of the band, and the counter BIST
                             controller beside the banks.
Middle band    the rest,     The 512-bit path from P0 at the west edge to P6 at the east
               about 89 um   edge, with no macro. P0 lies within 20 um of the west edge
                             and P6 within 20 um of the east edge.
South band     up to 84 um   Result store flush with the west edge beside the delay unit,
                             session macros in the middle, header templates at the east
                             under the merge, with their BIST controllers beside them.
=============  ============  ================================================================

Every macro faces the logic it serves. A macro stands flush with the core edge
or at least 14 um from it, to give every row its tap cells, and no macro faces
its pins towards a core edge. The channels of the south band are set from the
macros' pin counts (Section 4), because the band is nearly full across.

10.2 Pins
---------

The team sets the pin order. The pins are placed by edge as listed below.

=====  =====  =====================================================================
Edge   Pins   Ports
=====  =====  =====================================================================
West   643    ``s_axis_*``, within the middle band, on M4 and M6
East   643    ``m_axis_*``, within the middle band, on M4 and M6
South  104    ``clk`` and ``tod_time`` in the middle, ``rst_n``, ``scan_*`` and
              ``bist_*`` in the gaps between macros, on M5
North  0
=====  =====  =====================================================================

On the west and east edges, byte lane *n* (data byte *n*, ``tkeep`` bit *n* and
``tuser`` bit *n*) stands at the same height on both sides, lane 0 at the south
end. Each lane has about 1.4 um, which is about one pin every 0.28 um on each
of M4 and M6.

10.3 Routing layers and power grid
----------------------------------

Signals use M1 to M7. The stream's 512 bits cross on M4 and M6, and the counter
and template buses cross the middle band on M5 and M7. One third of the M7
tracks is reserved for chip fabric routing over the port slices. The
reservation is drawn as full-height routing blockages on M7 in vertical stripes
that repeat on the M8 and M9 strap pitch, so the power via stacks land in the
free two thirds.

The power grid uses M1 and M2 rails, M5 straps every 6 um (also over the
macros, whose supply rails are on M4), M6 straps every 3 um, M8 straps every
24 um and three pairs of 0.624 um M9 straps in each 24 um. The block's supply
pins are on M9. Static IR drop is held to 3% of the supply per rail. The block
is flat, but the chip's grid and bumps above its M9 pins add their own drop,
so the block's drop from its pins down to the cells is kept well below the
limit and the rest of it is left to the chip's levels (Readfield-OAM
Integration Notes). The analysis takes 2.0 mW for each counter bank and
1.0 mW for each other macro, 37 mW of macros in all.
At most 32% of the cells are SLVT.

11 Outline and margins
======================

11.1 Outline
------------

The outline comes from the synthesis with the chosen ``TS_POSITIONS`` and was
fixed at RTL freeze. The frozen RTL gave 67,155 standard cells and 18,169
flops at ``TS_POSITIONS`` = 4. Cell counts here and in the sign-off records
are standard cells of the synthesized netlist, without the 21 macros. The merge and timestamp unit synthesize to the same size
at 4, 8 and 16, because the field plan never gives a beat more than four
positions and synthesis removes the inserters above four. The value 4
therefore comes nearest the planned 50,000 cells, with every inserter in use.
The cell count lies above the plan's estimate mainly because stream out holds
seven 641-bit entries (Section 3.8) and the label scanner and configuration
unit hold about 3,000 flops each. The inputs of the derivation are given
below.

==========================  ======  ======================  ==========================
Input                       Symbol  Value                   Source
==========================  ======  ======================  ==========================
Cell area, scan flops       A_c     11,762 um2              frozen synthesis
Flops                       F       18,169                  frozen synthesis
Macro area                  A_m     10,416 um2              Section 4
Utilization                 u       0.52                    starting target
Aspect (height to width)    k       1.6                     target, long sides W and E
==========================  ======  ======================  ==========================

Utilization is cell and macro area over core area at the floorplan, and flops
count at the size of their scan twin because the swap follows the floorplan.
The core follows in three steps.

* Core area A = (A_c + A_m) / u = (11,762 + 10,416) / 0.52 = 42,648 um2.
* Width W = sqrt(A / k) = 163.26 um, cut to whole sites of 0.054 um, 163.242 um.
* Height H = k x W = 261.19 um, cut to whole rows of 0.270 um, 261.090 um.

With a margin of 1.080 um (four rows) on every side the die is 165.402 um by
263.250 um (43,542 um2), at 52.0% utilization and an aspect of 1.599. This is
about 14% more core area than the plan's estimate of 153 um by 245 um. The
Readfield-OAM Floorplan Sheet gives the unit table and the placed figures.

Two RTL changes followed the freeze. A per-macro BIST fail map (Readfield-OAM
Interface Datasheet, Section 10) was added, because one fail bit per
controller could not name the failing macro, and the configuration unit now
holds the command behind an accepted BIST_START for one cycle, because the
bench found that command seeing the controllers' state from before the start.
The RTL then gives 66,812 standard cells and 18,187 flops.
The floorplan keeps the frozen outline and reports the outline that the new
synthesis would give (163.296 um by 261.090 um), one site column wider.

Release 1.1 is made by ECO on the routed database of release 1.0, with the
same outline. Gates are inserted only at the nets whose function changes, and
every other cone of release 1.0 is kept. The patched RTL is also synthesized,
and that netlist is the reference for equivalence. The change adds the 57
flops listed below to the 18,187 of release 1.0.

==========================  ==============  ====  ======================================
Flops                       Unit            Bits  Contents
==========================  ==============  ====  ======================================
``config_source_tunnel``    configuration   10    CONFIG_SOURCE bits 9:0
``config_source_enable``    configuration   1     CONFIG_SOURCE bit 16
``config_refused``          configuration   32    CONFIG_REFUSED bits 31:0
``source_tunnel``           stream in       10    Copy of CONFIG_SOURCE bits 9:0
``source_enable``           stream in       1     Copy of CONFIG_SOURCE bit 16
``head_refused``            stream in       1     Refusal bit of the skid head entry
``spare_refused``           stream in       1     Refusal bit of the skid spare entry
``p1_refused``              label scanner   1     Refused first beat in P1
Total                                       57
==========================  ==============  ====  ======================================

11.2 Bands and channels
-----------------------

The band heights follow from the macros and the core height.

* North band: two rows of banks, 2 x 33.60 = 67.2 um with 4.8 um between the
  rows, 72.0 um in all. A row is four facing pairs of 2 x 8.36 + 10 = 26.7 um,
  with the outer pairs flush with the west and east edges and 18.7 um between
  pairs.
* South band: the result store's height, 84.0 um. Its macros are
  16.72 + 2 x 16.72 + 2 x 33.25 = 116.7 um wide, which leaves 46.3 um of the
  163.0 um for the channels, shared by pin count (7.8 um at the result store,
  8.1 um between the session macros and 30.5 um between the templates).
* Middle band: H - 72.0 - 84.0 = 104.8 um, which gives 104.8 / 64 = 1.64 um
  for each byte lane of the stream pins.

11.3 Timing margins
-------------------

The budgets at the ports and in the main loops are derived below from the 889
ps period and 27 ps setup uncertainty. Figures that rest on the macro views are
estimates.

=============================================  ======================  ========================
Path                                           Derivation              Budget
=============================================  ======================  ========================
``s_axis_*`` pin to P0                         889 - 355 - 27          507 ps
P6 to ``m_axis_*`` pin                         889 - 445 - 27          417 ps
``tod_time`` pin to register                   889 - 490 - 27          372 ps
``m_axis_tready`` pin to output register       889 - 355 - 27          507 ps
``s_axis_tready`` register to pin              889 - 445 - 27          417 ps
``rst_n`` pin to first register                889 - 445 - 27          417 ps
``bist_*`` pins to and from registers          889 - 445 - 27          417 ps
``scan_*`` pins in shift mode                  4,000 - 1,000 - 27      2,973 ps
Counter loop                                   889 - 27 - 600 x 1.05   232 ps margin
Macro read to register                         889 - 27 - 218 x 1.10   622 ps (estimate)
Register to macro input                        889 - 27 - 50 x 1.10    807 ps (estimate)
Macro hold at input                            50 x 1.10 + 8           63 ps minimum (estimate)
=============================================  ======================  ========================

The stream and time-of-day budgets hold only with the port registers at the
edge, which is why P0 and P6 lie within 20 um of their edges. ``rst_n`` is
registered at the pin and then fanned out in a cycle of its own.
``m_axis_tready`` drives the load enable of the 641-bit output register and the
skid pointers within its 507 ps. The counter loop (result register, bypass
select, 36-bit add, result register) is planned at 600 ps, which leaves 232 ps
after the 5% derate. The macro read budget covers the collar read mux, the
bank-pair 4:1 mux, wire and the capturing register's setup. The
register-to-macro budget covers clock to output, the collar input mux and wire.
A pipeline stage other than these has about 600 ps of logic after clock to
output, setup, uncertainty and derate. At placement the worst setup slack is
+25 ps (run ``first_placement`` and later, Readfield-OAM run records), an
estimate because the macro views are typical-only.
