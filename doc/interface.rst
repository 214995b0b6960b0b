.. ============================================================================
.. interface.rst -- Readfield-OAM ports, packets and registers
.. ============================================================================

==================================
Readfield-OAM Interface Datasheet
==================================

1 Overview
==========

Readfield-OAM (level and top module ``readfield_oam``) sits in the stream of one
400G port between the parser and the traffic manager. Every beat of the port
passes through it. It counts packets and bytes per tunnel and color, turns MPLS
loss and delay queries into responses in place, records two-way delay from
delay responses, sends delay probes for 256 sessions, and answers
configuration packets in the output stream.

Everything in this document is visible at the ports. The testbench checks
against it, and the reference model in ``tb/rfo_model.sv`` implements it.

This datasheet describes release 1.1. Each item in which release 1.0 differs
ends with a sentence that gives the behaviour of release 1.0.

All ports are synchronous to ``clk``. Byte *n* of a beat is ``tdata[8n+7:8n]``.
Packet byte offsets count from byte 0 of the first beat, so packet byte *p* is
in beat *p* / 64, lane *p* mod 64. Multi-byte fields in packets are
big-endian: the lowest byte offset holds the most significant byte.

2 Ports
=======

The ports are listed below by interface. Widths are in bits.

============================  =====  =====  ======  ==========================================
Port                          Dir    Width  Edge    Description
============================  =====  =====  ======  ==========================================
``clk``                       in     1      south   Main clock, 889 ps (4.0 ns in shift)
``rst_n``                     in     1      south   Synchronous reset, active low
``s_axis_tdata``              in     512    west    Stream in data
``s_axis_tkeep``              in     64     west    Byte enables, contiguous from byte 0
``s_axis_tuser``              in     64     west    Sideband (Section 3.1)
``s_axis_tlast``              in     1      west    Last beat of a packet
``s_axis_tvalid``             in     1      west    Beat valid
``s_axis_tready``             out    1      west    Beat accepted when high with tvalid
``m_axis_tdata``              out    512    east    Stream out data
``m_axis_tkeep``              out    64     east    Byte enables
``m_axis_tuser``              out    64     east    Sideband (Section 3.2)
``m_axis_tlast``              out    1      east    Last beat of a packet
``m_axis_tvalid``             out    1      east    Beat valid
``m_axis_tready``             in     1      east    Traffic manager ready
``tod_time``                  in     64     south   PTP time of day, seconds 63:32, ns 31:0
``scan_en``                   in     1      south   Scan shift enable
``scan_mode``                 in     1      south   Test mode
``scan_in``                   in     16     south   Scan chain inputs
``scan_out``                  out    16     south   Scan chain outputs
``bist_mode``                 in     1      south   Memory BIST mode
``bist_start``                in     1      south   BIST start, rising edge
``bist_done``                 out    1      south   Last BIST run finished
``bist_fail``                 out    1      south   Last BIST run found a fault
============================  =====  =====  ======  ==========================================

Both streams follow AXI4-Stream. A transfer takes place in a cycle in which
``tvalid`` and ``tready`` are both high. The block never waits for
``m_axis_tready`` before it raises ``m_axis_tvalid``, and the traffic manager
may hold ``m_axis_tready`` low until it sees ``m_axis_tvalid``. ``tvalid``
gaps inside a packet are allowed on both streams.

``tod_time`` is synchronous to ``clk`` and is sampled every cycle.

3 Sideband
==========

3.1 Stream in
-------------

``s_axis_tuser`` is read on the first beat of a packet only. Its fields are
given in the table below.

=========  =============  =====================================================
Bits       Field          Description
=========  =============  =====================================================
9:0        tunnel         Tunnel index, 0 to 1023
10         color          Marking bit, selects the active color
24:11      length         Packet length in bytes
30:25      label_offset   Byte offset of the first MPLS label in the packet
31         first          Set on the first beat of every packet
63:32      reserved       Carried through (bits 33:32 excepted, see 3.2)
=========  =============  =====================================================

3.2 Stream out
--------------

A forwarded beat carries the ``s_axis_tuser`` value of its own input beat,
with bits 33:32 forced to zero. A generated packet (probe or answer) carries
the sideband below on every beat. Bit 31 is set on its first beat only.

=========  =============  =====================================================
Bits       Field          Value in a generated packet
=========  =============  =====================================================
9:0        tunnel         From the session (probe) or the command packet (answer)
10         color          From the session (probe) or the command packet (answer)
24:11      length         Packet length in bytes
30:25      label_offset   From the session (probe), 0 (answer)
31         first          Set on the first beat
33:32      kind           01 probe, 10 answer (00 on forwarded beats)
63:34      reserved       Zero
=========  =============  =====================================================

4 Packet handling
=================

4.1 Classification
------------------

Each packet is classified from its first beat. Let *L* be ``label_offset``.

1. A packet with *L* greater than 24 is not scanned. It is counted and
   forwarded unchanged.
2. The label entries at bytes *L* + 4i, for i from 0 to 7, are searched for
   the first entry with the bottom-of-stack bit set (bit 0 of byte *L* + 4i + 2).
   If none of the eight has it, the packet is data.
3. If the label of that entry (the top 20 bits of the entry) is not 13 (GAL),
   the packet is data.
4. The Associated Channel Header follows at byte *A* = *L* + 4i + 4. If the
   high nibble of byte *A* is not 0001, the packet is data. Otherwise the
   channel type is the 16-bit value at bytes *A* + 2 and *A* + 3.
5. The message starts at byte *m* = *A* + 4. The R flag is bit 3 of byte *m*.
   R = 0 is a query and R = 1 a response.
6. The channel type selects the class in the table below. A message whose
   ``length`` is shorter than its minimum length is data.
7. While CONFIG_SOURCE bit 16 (enable) is set, a packet that rules 1 to 6
   classify as configuration is refused if its tunnel (``s_axis_tuser`` bits
   9:0) differs from CONFIG_SOURCE bits 9:0. The color is not compared. A
   refused packet is data. It is forwarded unchanged, counted in its own
   {color, tunnel} word (4.2) and in CONFIG_REFUSED, and never answered, and
   its command is not run. The decision uses CONFIG_SOURCE as it stands in
   the cycle in which the packet's first beat is accepted (6.6). Release 1.0
   has no rule 7 and takes configuration packets from every tunnel.

All bytes read by these rules lie in bytes *L* to *L* + 39 of the first beat.

==============  =============  ===============  ============================================
Channel type    Class          Minimum length   Fields after *m* (packet offsets)
==============  =============  ===============  ============================================
0x000A          loss           *m* + 52         session *m* + 8, C1 *m* + 20, C2 *m* + 28
0x000C          delay          *m* + 44         session *m* + 8, TS1 *m* + 12, TS2 *m* + 20,
                                                TS3 *m* + 28, TS4 *m* + 36
0x000D          combined       *m* + 76         as delay, then C1 *m* + 44, C2 *m* + 52
0x7FF8          configuration  *m* + 48         command (Section 6)
any other       data           none
==============  =============  ===============  ============================================

Timestamps are 64-bit PTP values (seconds in the upper 32 bits, nanoseconds in
the lower 32). Session fields are 32 bits, of which the block uses the low 8
bits (byte *m* + 11) as the session number.

4.2 Counting
------------

Every packet that is forwarded, whatever its class, is counted in the word
{color, tunnel} of the counter memory. Configuration packets and generated
packets are not counted. A refused configuration packet (4.1, rule 7) is data
and is counted. A counter word holds packets in bits 63:36 (28 bits) and bytes
in bits 35:0 (36 bits). A packet adds 1 to the packet field and its
``length`` to the byte field. Each field saturates at its all-ones value.

4.3 Stamps
----------

Two time values are taken for each packet.

* RX, the receive stamp, is the value of ``tod_time`` in the cycle in which
  the packet's first beat is accepted at ``s_axis``.
* TX, the transmit stamp, is taken from ``tod_time`` (registered once at the
  pin) while the packet's first beat passes the merge stage (P3). RX <= TX,
  and TX is no later than the ``tod_time`` of the cycle in which that beat is
  first presented on ``m_axis``.

Each value is taken once per packet and written wherever the packet needs it,
also where a field crosses a beat boundary.

4.4 Field actions
-----------------

The block edits forwarded packets in place as listed below. All other bytes,
and all bytes of data packets (refused configuration packets included), pass
unchanged. CV is the counter word of the packet's own {color, tunnel} after
this packet has been counted.

=================  ==================================================================
Class              Action
=================  ==================================================================
loss query         set R; C2 := CV
loss response      none
delay query        set R; TS2 := RX; TS3 := TX
delay response     TS4 := RX; delay measured (4.5)
combined query     set R; TS2 := RX; TS3 := TX; C2 := CV
combined response  TS4 := RX; delay measured (4.5)
configuration      removed from the stream; command run (Section 6)
=================  ==================================================================

4.5 Delay measurement
---------------------

For a delay or combined response, the block computes

    D = (T4 - T1) - (T3 - T2)

in nanoseconds, where T1, T2 and T3 are the TS1, TS2 and TS3 fields of the
response, T4 is its RX, and a PTP value converts to nanoseconds as
seconds x 10^9 + nanoseconds. D is clamped to 0 if negative and to
2^40 - 1 if larger. The result entry of the response's session is then
updated (Section 5.3). Responses that arrive while the result store is under
BIST, or while the delay queue (depth 4) is full, are dropped and counted in
the DROPPED register.

5 Memories seen from the ports
==============================

5.1 Counters
------------

2,048 words of 64 bits, index {color, tunnel} (11 bits), format as in 4.2.
Contents are not reset.

5.2 Sessions and probes
-----------------------

Each of the 256 sessions has two 64-bit words, A and B.

==========  ============  ===========================================================
Word, bits  Field         Description
==========  ============  ===========================================================
A 0         enable        Session sends probes
A 6:1       template      Header template, 0 to 63
A 14:7      length        Probe length in bytes; 64 to 128 (other values are clamped)
A 21:15     offset        Message offset *m* of the probe's delay message
A 31:22     tunnel        Probe sideband tunnel
A 32        color         Probe sideband color
A 38:33     label_offset  Probe sideband label offset
A 63:39     reserved      Stored as written
B 31:0      interval      Probe interval in cycles
B 63:32     next_due      Cycle count at which the next probe is due
==========  ============  ===========================================================

The probe generator runs while CONTROL bit 0 is set and the session and
template memories are not under BIST. It walks the sessions in order,
examining each at least once every 1,024 cycles. An enabled session is due
when (NOW - next_due) mod 2^32 is below 2^31. A due session queues a probe
(queue depth 4) and writes next_due + interval back to word B, or NOW - 2^30
where that value lies 2^30 cycles or more behind NOW, that is where (NOW -
value) mod 2^32 is at least 2^30 and below 2^31. NOW is that of the cycle of
the write. When the queue is full, a due session whose next_due lies 2^30
cycles or more behind NOW gets NOW - 2^30 without a probe, and any other due
session is left unchanged and is examined again on the next walk. An enabled
session therefore keeps sending while the generator runs, however far its
interval falls short of the time between its probes.

A next_due 2^31 cycles or more behind NOW reads as scheduled ahead, and the
session then sends nothing until NOW reaches it, for up to 2^31 cycles (1.9
s). The block never writes such a value, but it follows from a session left
enabled while the generator is off for 2^30 cycles or more, from a reset
(Section 9), or from a session enabled with an old next_due. Software writes
word B of each enabled session, with next_due near NOW, before it sets
CONTROL bit 0 after a reset or after the generator was off for 2^30 cycles
or more, and when it enables a session.

A queued probe keeps the session fields that the walk read. It is sent even if
its session is written or CONTROL bit 0 is cleared after it was queued. No
probe starts in the cycle in which a run of the session and template BIST
starts, and the queued probes that have not started by then are discarded. A
probe that started earlier is sent whole, with its own template. When more
probes are due than the output can carry, the choice of which due sessions
are served first is free.

A probe is a packet of ``length`` bytes. Its first 64 bytes are the template,
the rest are zero. The block writes the session number into byte *m* + 11 and
TX into TS1 (bytes *m* + 12 to *m* + 19). Bytes at or beyond ``length`` are
never written. Probes are not counted. PROBES_SENT counts them.

A header template is 512 bits, packet bytes 0 to 63. It is stored as two
256-bit halves: half 0 holds bytes 0 to 31 and half 1 bytes 32 to 63, each
with its lowest byte in bits 255:248.

5.3 Results
-----------

Each session has one 128-bit result entry.

=========  ==========  ============================================================
Bits       Field       Description
=========  ==========  ============================================================
39:0       last        Last delay, ns
79:40      minimum     Smallest delay, ns
119:80     maximum     Largest delay, ns
120        valid       Set by the first update; zero when written as zero
121        clamped     Sticky, set when a delay was negative and clamped to 0
127:122    count       Updates since valid was set, saturating at 63
=========  ==========  ============================================================

An update with delay D to an entry whose valid bit is clear writes D into
last, minimum and maximum, sets valid, and sets count to 1. Otherwise last
becomes D, minimum and maximum take the smaller and larger value, and count
increases by 1.

6 Configuration
===============

6.1 Command packet
------------------

A configuration packet carries one command at its message offset *m*.

====================  ===========  ==================================================
Bytes                 Field        Description
====================  ===========  ==================================================
*m*                   code         Command code (6.2)
*m* + 1               tag          Returned in the answer
*m* + 2, *m* + 3      reserved
*m* + 4 to *m* + 7    address      32-bit address (6.3)
*m* + 8 to *m* + 15   data         64-bit data
*m* + 16 to *m* + 47  wide         256-bit data, bits 255:248 in byte *m* + 16
====================  ===========  ==================================================

6.2 Commands
------------

The command codes are given below.

=====  ============  ===========================================================
Code   Name          Action
=====  ============  ===========================================================
0x01   READ          Read a register, a counter word, a session word, or half
                     of a result entry (address bit 8: 0 bits 63:0, 1 bits 127:64)
0x02   WRITE         Write a register, counter word, session word, or half of a
                     result entry
0x03   READ_CLEAR    Counter words only: read and set to zero in one step
0x04   READ_WIDE     Read a template half (256 bits) or a result entry
                     (128 bits, in wide bits 127:0, the half bit is ignored)
0x05   WRITE_WIDE    Write a template half, or a result entry from wide 127:0
                     (the half bit is ignored)
0x06   FILL          Write zero to every word of the memory that the address
                     space names (the index is ignored)
0x07   BIST_START    Start March C- on the controllers in data bits 2:0
                     (bit 0 counters, bit 1 sessions and templates, bit 2
                     results; zero means all three). The address is ignored.
=====  ============  ===========================================================

6.3 Address map
---------------

Address bits 31:24 select a space and bits 23:0 the index within it.

=======  ====================  ==========================================
Space    Contents              Index
=======  ====================  ==========================================
0x00     registers (6.4)       register number
0x01     counters              {color, tunnel}, 11 bits
0x02     session word A        session, 8 bits
0x03     session word B        session, 8 bits
0x04     results               session in bits 7:0, half in bit 8
0x05     templates             {template, half}, 7 bits
=======  ====================  ==========================================

An index beyond a space's size, or a command that its space does not support,
gives status BAD_ADDRESS and changes nothing. BAD_ADDRESS takes precedence over
BUSY.

6.4 Registers
-------------

The registers are listed below. Writes to read-only registers give
BAD_ADDRESS.

======  ==============  ====  =====================================================
Index   Name            Type  Description
======  ==============  ====  =====================================================
0       ID              RO    0x5246_4F41_0000_00nn, nn = TS_POSITIONS
1       CONTROL         RW    Bit 0 enables the probe generator, other bits read
                              0; reset value 0
2       BIST_STATUS     RO    Bits 2:0 busy, 6:4 done, 10:8 fail, by controller
                              (bit order as in BIST_START)
3       DROPPED         RW    Bits 31:0 counter updates dropped during BIST,
                              63:32 delay responses dropped, each half saturating
                              at 0xFFFF_FFFF; a write sets it
4       NOW             RO    Cycle count since reset, 32 bits, 0 in cycle *n* + 2
                              of Section 9. A READ returns the value of the cycle
                              in which the command starts (6.6).
5       PROBES_SENT     RW    Probes sent since reset, 32 bits, wrapping; a write
                              sets it
6       BIST_FAIL_MAP   RO    One fail bit per macro, bits 20:0 (Section 10)
7       CONFIG_SOURCE   RW    Bits 9:0 tunnel, bit 16 enable (4.1, rule 7), other
                              bits read 0; reset value 0x0000_0000_0001_0000
                              (enable 1, tunnel 0)
8       CONFIG_REFUSED  RW    Bits 31:0 configuration packets refused, saturating
                              at 0xFFFF_FFFF, 63:32 read 0; a write sets it
======  ==============  ====  =====================================================

An index of 9 or above gives BAD_ADDRESS. Release 1.0 has no registers 7 and
8 and gives BAD_ADDRESS from index 7.

6.5 Answer packet
-----------------

Every command gets exactly one answer, and answers leave in command order. An
answer is one beat of 64 bytes, all bytes kept, with ``tlast`` set and the
sideband of 3.2 (kind 10, length 64).

==============  ==========  ============================================================
Bytes           Field       Value
==============  ==========  ============================================================
0               code        From the command
1               tag         From the command
2               status      0 OK, 1 BAD_ADDRESS, 2 BAD_COMMAND, 3 REFUSED, 4 BUSY
3               reserved    Zero
4 to 7          address     From the command
8 to 15         data        READ and READ_CLEAR: the value read (for READ_CLEAR, the
                            value before the clear). WRITE: the command's data, as
                            sent. BIST_START: BIST_STATUS after the command.
                            Otherwise zero.
16 to 47        wide        READ_WIDE: the value read. Otherwise zero.
48 to 63        reserved    Zero
==============  ==========  ============================================================

An answer with a status other than OK carries zero data and wide, except a
refused BIST_START, which carries BIST_STATUS.

6.6 Ordering and queues
-----------------------

Commands are queued (depth 4) and run in arrival order, one at a time. The
block never drops a command: after any ``tlast`` it holds ``s_axis_tready``
low while the queue could not take every packet that is already inside. A
command runs only when its answer has a place in the answer queue (depth 2).

A counter command (READ, WRITE or READ_CLEAR of a counter) takes the place of
one input beat, its slot, so it is ordered with the packet stream. The slot
is taken in a cycle that follows a cycle in which no beat was accepted. The
command sees exactly the packets whose first beat was accepted before the
cycle of its slot, and every packet accepted in that cycle or later sees the
command, for example in the C2 field of a loss query. A counted packet is
never lost nor counted twice across a READ_CLEAR: it appears either in the
value returned or in the word left behind.

The cycle of the slot is given by the two rules below, in which cycle *a* is
the cycle in which the command packet's ``tlast`` is accepted.

1. The command starts in cycle *a* + 6, or later while the command ahead of
   it still runs. A command that accesses no memory (a register access, or
   any command answered with a status other than OK) lets the next one start
   in the cycle after its own start, an accepted BIST_START two cycles after
   its own start, and a counter command 5 cycles after its slot. The other commands run for a time that the ports
   do not show.
2. The slot is taken in the first cycle after the start that follows a cycle
   in which no beat was accepted. With input offered every cycle, the block
   makes such a cycle by holding ``s_axis_tready`` low for one cycle.

The rules hold while ``m_axis_tready`` is high from cycle *a* - 1 up to the
slot, no probe is sent, and fewer than two answers of earlier commands are
still to leave on ``m_axis`` when the command starts. Otherwise the start or
the slot can come later. With the command and answer queues empty and
``m_axis_tready`` high, the command still sees no packet whose first beat was
accepted more than 8 cycles after the command packet's last beat.

A WRITE to CONFIG_SOURCE that starts in cycle *s* (rule 1) applies to every
packet whose first beat is accepted in cycle *s* + 2 or later. A packet whose
first beat was accepted in cycle *s* + 1 or earlier keeps the decision taken
with the old value, also while it still waits inside the block, and commands
already queued run. Under the conditions given for the rules *s* = *a* + 6, so
the old value holds for first beats accepted up to cycle *a* + 7 and the new
value from cycle *a* + 8. Otherwise the start is later. The old value then
holds up to cycle *a* + 7 as well, and the new value takes over once, in a
cycle from *a* + 8 on, and holds for every packet accepted after it. Release
1.0 has no CONFIG_SOURCE.

7 Requests that meet
====================

The table below gives the outcome wherever two requests meet on one address
or resource.

+--------------------------------------------------+--------------------------------------------------+
| Requests                                         | Outcome                                          |
+==================================================+==================================================+
| Counter update and READ, WRITE or READ_CLEAR of  | The command sees exactly the packets accepted    |
| the same word                                    | before its slot (6.6); every update lands        |
|                                                  | exactly once                                     |
+--------------------------------------------------+--------------------------------------------------+
| Two counter commands on one word                 | Each acts at its own slot, in arrival order, so  |
|                                                  | the second sees the first                        |
+--------------------------------------------------+--------------------------------------------------+
| Loss or combined query and READ_CLEAR or WRITE   | C2 includes the command if its slot is not later |
| of its word                                      | than the cycle of the query's first beat         |
+--------------------------------------------------+--------------------------------------------------+
| Two updates of one counter word in any cycles    | Both land (bypass and write history)             |
+--------------------------------------------------+--------------------------------------------------+
| WRITE of a session word while the walk reads it  | The walk uses the old or the new word whole. The |
|                                                  | walk's write-back of next_due never overwrites a |
|                                                  | later configuration write                        |
+--------------------------------------------------+--------------------------------------------------+
| WRITE_WIDE of a template half while a probe      | The probe carries the old or the new value of    |
| reads it                                         | each half; which one is free                     |
+--------------------------------------------------+--------------------------------------------------+
| Result update and READ of the same session       | The READ sees the entry before or after the      |
|                                                  | update, never a mix                              |
+--------------------------------------------------+--------------------------------------------------+
| Result update and WRITE, WRITE_WIDE or FILL of   | The written value is never lost: the entry holds |
| the same session                                 | it, or it with the update applied                |
+--------------------------------------------------+--------------------------------------------------+
| BIST_START while a run is busy, or with CONTROL  | Refused (status REFUSED), status unchanged       |
| bit 0 set                                        |                                                  |
+--------------------------------------------------+--------------------------------------------------+
| ``bist_start`` rising while a run is busy        | Ignored                                          |
+--------------------------------------------------+--------------------------------------------------+
| ``bist_start`` rising while a configuration      | The run starts in the cycle after the command    |
| command that accesses a memory runs              | finishes; the command is answered as if no run   |
|                                                  | came (Section 10)                                |
+--------------------------------------------------+--------------------------------------------------+
| A configuration command that starts while a pin  | A memory command is answered BUSY and a          |
| start waits or starts                            | BIST_START REFUSED, nothing changed (Section 10) |
+--------------------------------------------------+--------------------------------------------------+
| Configuration access to a memory under BIST      | Answered BUSY, nothing changed                   |
+--------------------------------------------------+--------------------------------------------------+
| Queued probe and a start of the session and      | Sent whole with its own template if it started   |
| template BIST                                    | before the cycle in which the run starts,        |
|                                                  | otherwise discarded (5.2)                        |
+--------------------------------------------------+--------------------------------------------------+
| Counter update while the counter BIST runs       | Dropped and counted in DROPPED; loss and         |
|                                                  | combined queries get C2 = 0                      |
+--------------------------------------------------+--------------------------------------------------+
| Delay response pending when a result BIST starts | Dropped and counted in DROPPED, or applied to    |
|                                                  | its entry after the run ends, which one is free  |
+--------------------------------------------------+--------------------------------------------------+
| WRITE of DROPPED and a drop                      | Overwritten if the dropped packet's last beat    |
|                                                  | was accepted more than 6 cycles before cycle *a* |
|                                                  | of the command (6.6) while ``m_axis_tready`` is  |
|                                                  | high; otherwise overwritten or counted after the |
|                                                  | write, which one is free                         |
+--------------------------------------------------+--------------------------------------------------+
| WRITE of CONFIG_SOURCE and a configuration       | Decided with the old value if its first beat is  |
| packet                                           | accepted up to cycle *s* + 1 of the WRITE's      |
|                                                  | start, with the new value from *s* + 2 (6.6)     |
+--------------------------------------------------+--------------------------------------------------+
| WRITE of CONFIG_SOURCE that moves the filter     | Answered as usual (status OK, the command's      |
| away from the command's own tunnel               | data)                                            |
+--------------------------------------------------+--------------------------------------------------+
| WRITE of CONFIG_SOURCE and commands already      | They run, because each packet was decided when   |
| queued                                           | its first beat was accepted                      |
+--------------------------------------------------+--------------------------------------------------+
| READ of CONFIG_REFUSED and a refusal             | Counted if the refused packet was accepted       |
|                                                  | before the command packet; otherwise counted or  |
|                                                  | not, which one is free                           |
+--------------------------------------------------+--------------------------------------------------+
| WRITE of CONFIG_REFUSED and a refusal            | Overwritten if the refused packet was accepted   |
|                                                  | before the command packet; otherwise overwritten |
|                                                  | or counted after the write, which one is free    |
+--------------------------------------------------+--------------------------------------------------+

Release 1.0 has none of the rows on CONFIG_SOURCE and CONFIG_REFUSED.

8 Timing at the ports
=====================

8.1 Latency and throughput
--------------------------

With ``m_axis_tready`` high, a beat accepted at ``s_axis`` in cycle *t* is
presented on ``m_axis`` in cycle *t* + 7, registered ports included, or in
cycle *t* + 8 when it waits for the second beat of a probe. The bound is 10
cycles.

With input offered every cycle and ``m_axis_tready`` high, every cycle moves
one beat through the block: an input beat is accepted, or a generated beat
fills a slot that the block reserved by holding ``s_axis_tready`` low. The
throughput figure (beats per cycle) counts input beats accepted plus
generated beats sent, over cycles. A configuration packet that is not refused
is accepted and then removed from the output, and a counter command takes one
input cycle that carries no beat, so neither leaves a beat on ``m_axis`` in its
slot.

8.2 Backpressure
----------------

``m_axis_tready`` may take any pattern, with or without ``m_axis_tvalid``.
No beat is lost, repeated or reordered. Beats keep moving towards the output
while the output buffer has room, so ``m_axis_tvalid`` rises even while
``m_axis_tready`` is held low. ``s_axis_tready`` is registered.

8.3 Generated packets
---------------------

Probes and answers are placed only between input packets, never inside an
open one. Their beats are consecutive on the output when ``m_axis_tready``
stays high. To make room the block holds ``s_axis_tready`` low after a
``tlast``, or uses idle input cycles while no input packet is open.

9 Reset
=======

``rst_n`` is synchronous and active low. It is registered twice at the pin.
Let cycle *r* be the first cycle in which ``rst_n`` is sampled low, and cycle
*n* the first in which it is sampled high again. ``s_axis_tready`` and
``m_axis_tvalid`` are low from cycle *r* + 2 to cycle *n* + 2, and
``s_axis_tready`` is high in cycle *n* + 3. This holds for a reset of one
cycle (*n* = *r* + 1) as for a longer one, so a beat offered as the reset
ends is accepted in cycle *n* + 3.

A reset clears all control state: the pipeline, the queues, CONTROL,
BIST_STATUS, BIST_FAIL_MAP, DROPPED, NOW, PROBES_SENT and CONFIG_REFUSED. It
sets CONFIG_SOURCE to its reset value, so the filter is on for tunnel 0.
Memory contents are kept. Whether a packet inside the block at a reset was
counted, and whether a command already running took effect, is free.

The filter already holds for a first beat accepted in cycle *n* + 3. A
BIST_START from a tunnel other than 0 accepted in that cycle is refused. It is
forwarded and counted as data, gets no answer and starts no run, and
BIST_STATUS, ``bist_done`` and ``bist_fail`` keep their values. Release 1.0
has neither register and runs that BIST_START.

After reset the input discards beats (accepting them) until it sees a beat
with the first bit set, so a reset of the block alone never joins parts of
two packets. A packet that was open at the output is cut without ``tlast``.
The traffic manager drops an open packet when a first beat arrives.

10 Memory BIST
==============

Three March C- controllers test the memories: one for the 16 counter banks,
one for the session and template memories, and one for the result store.
Each tests its macros in parallel with all-zero and all-one data. A run ends
with every word at zero.

A run starts from a BIST_START command, whose controllers start in the cycle
after the command's start (6.6, rule 1), or on a rising edge of
``bist_start`` while ``bist_mode`` is high, which starts all three
controllers. A start is
refused while CONTROL bit 0 is set or any controller is busy. BIST_STATUS
shows each controller's busy, done and fail bits, and the done and fail bits
of the controllers in a run are cleared when it starts. ``bist_done`` is high
when every controller of the last run has finished, and ``bist_fail`` when any
of them found a fault. ``bist_done`` is low from a reset until a run ends, and
``bist_fail`` until a run finds a fault. All three controllers finish within
20,000 cycles.

The BIST pins are registered, so a rising edge of ``bist_start`` is seen in
the cycle after the first cycle in which it is sampled high, with
``bist_mode`` sampled alike. If a configuration command that accesses a
memory (a command answered OK other than a register access or BIST_START) is
running in that cycle, the pin start waits, and the three controllers start
in the cycle after that command finishes. Otherwise they start in the cycle in
which the edge is seen. From that cycle until the controllers start, a memory
command that starts is answered BUSY and a BIST_START is refused. A waiting
start is dropped if ``bist_mode`` falls before the controllers start. CONTROL
cannot change during the wait, because commands run one at a time.

BIST_FAIL_MAP names the failing macro. Each bit is set when a read of its
macro returns data other than that written, and stays set until a run of its
controller starts, which clears the bits of that controller's macros. A
controller's fail bit in BIST_STATUS is the OR of its bits in the map, so
``bist_fail`` is the OR of the map bits of the controllers in the last run.
The bits are assigned as follows.

======  ===============  =============================================  ==========
Bits    Macros           Instances                                      Controller
======  ===============  =============================================  ==========
15:0    Counter banks    ``u_counter_bank_0`` to ``u_counter_bank_15``  0
16, 17  Session state    ``u_session_0``, ``u_session_1``               1
18, 19  Header template  ``u_template_0``, ``u_template_1``             1
20      Result store     ``u_result``                                   2
======  ===============  =============================================  ==========

11 Test mode
============

``scan_mode`` high puts the block in test mode: every clock gate is open, and
each memory collar passes the memory's functional write data, folded with its
address and enables, around the macro to its read data, with the macro
disabled. ``scan_en`` shifts the 16 scan chains from ``scan_in`` to
``scan_out``. In functional use both are held low.
