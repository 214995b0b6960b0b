.. ============================================================================
.. design_review.rst -- Readfield-OAM plan review findings
.. ============================================================================

============================
Readfield-OAM Design Review
============================

The architecture plan was reviewed before design work by reviewers who had
only the requirements and the plan. They worked concrete cases through it and
reported only faults that they could show, each with its failing case. A second
review of the plan added R11 to R16. Every fix is part of the design as the
Readfield-OAM Design Specification describes it, and section numbers below
refer to that document. No requirement was eased.

1 Findings
==========

The findings are listed below. A testbench run is named by its plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A one-beat configuration packet on tunnel 3 asks to read and clear
       tunnel 517, color 1. Its P1 counter access uses tunnel 3 from the
       sideband, because the target is decoded only in P2, and the clear zeroes
       a live counter. Back-to-back traffic leaves no later slot.
     - high
     - A counter command takes a command slot of its own in P1, with the
       command's {color, tunnel}, which orders it with the stream. Configuration
       packets are recognized in P0 and issue no counter access (Sections 3.3
       and 3.4).
     - ``+test=counters``: READ and READ_CLEAR of one tunnel from a
       configuration packet on another, back-to-back traffic on both, gaps of
       1 to 8 cycles. Prints ``counter_read_cycles``.
   * - R2
     - Single-beat packets on tunnels 5, 6, 5 (and 5, 6, 7, 5) in consecutive
       cycles. The third read misses the first write, which has already left
       the result register, and that register holds tunnel 6. One packet and
       its bytes are lost.
     - high
     - A read misses the writes of three slots. The result register covers
       the slot one ahead and a two-entry write history the other two. The
       macro model returns the old word on a same-edge read and write
       (Section 3.4).
     - ``+test=counters``: hit distances 1, 2, 3 and 4 on one word and on one
       bank at minimum packet size, counts checked against the model.
   * - R3
     - ``m_axis_tready`` low for one cycle. With a registered ready and a
       two-entry output skid, a beat is taken twice when ready rises and lost
       when it falls, and a frozen P0 loses the beat accepted in the reaction
       cycle.
     - high
     - ``m_axis_tready`` loads only the output register and its skid. P1 to
       P5 never stall, and admission into P1 takes a credit from the output
       buffer (R11). ``s_axis_tready`` comes from the fill level of the
       two-entry P0 skid (Sections 2.3 and 3.8).
     - ``+test=backpressure``: random and worst-case ``m_axis_tready``
       patterns (single-cycle drops, long stalls, alternate cycles) with input
       every cycle, each beat checked once and in order.
   * - R4
     - A VLAN-tagged delay query (label offset 18, two labels) has its
       transmit stamp at bytes 58 to 65, across the beat edge, and a deeper
       stack puts stamps wholly in the second beat. A plan made per beat
       writes 6 of 8 bytes, and a value taken again for the second beat is
       65,535 ns wrong when the nanoseconds carry between the two parts.
     - high
     - The field plan belongs to the packet, in packet byte offsets, and each
       value is latched once. A split field takes one position in each beat
       with the same value (Section 3.5).
     - ``+test=fields``: label offsets 14, 18, 22 and 24 with one to eight
       labels, delay and combined messages whose stamps and counters cross the
       beat edge, and offset 25.
   * - R5
     - ``rst_n`` asserted as beat 10 of a 24-beat packet is taken. After the
       reset, beat 13 is read as a first beat, its payload is scanned as labels
       and counted on a garbage tunnel, and beats 13 to 24 are appended to the
       packet left open at the output.
     - high
     - ``tuser`` bit 31 marks a first beat, and after a reset the input
       discards beats until one. A packet open at the output is cut, and the
       traffic manager drops an open packet on a first beat. Both stream ports
       are held idle while the reset is asserted (Sections 3.2 and 6).
     - ``+test=reset``: reset in mid-packet with the parser not reset, and an
       access in the first cycle after the reset ends.
   * - R6
     - BIST started by configuration while probes are enabled. The generator
       reads March data (all ones after an up element) as enabled, due
       sessions and sends all-ones probes, responses during the result-store
       run overflow the queue, and a second start during a run is undefined.
     - medium
     - A start is accepted only with CONTROL bit 0 clear and no controller
       busy. Otherwise a command is answered REFUSED and a pin start is
       ignored. A running controller's unit drops and counts its updates and
       responses, and the generator stops while its macros are under test
       (Section 8.2).
     - ``+test=bist``: BIST started in mid-traffic with the generator off and
       on, a second start while busy, and ``bist_start`` during a run started
       by configuration. Prints ``bist_cycles``.
   * - R7
     - After BIST or a FILL the result store holds zeros, so the minimum of
       every session stays at 0 ns.
     - medium
     - A valid bit in the status byte, zero when the entry is written as
       zero. An entry without it takes its first delay into last, minimum and
       maximum (Section 3.11).
     - ``+test=results``: FILL, then a first response for a session, then
       larger and smaller delays.
   * - R8
     - The bands of 72, 100 and 84 um add to 256 um in a 245 um core, and the
       south band needs 147 of the 153 um of width.
     - high
     - The middle band takes the remaining height, about 89 um. The result
       store stands flush with the west edge, the stream pins stay within the
       middle band, and the south channels are set from the pin counts
       (Sections 10 and 11.2).
     - Floorplan run: placed macros and pins read back by the project's
       floorplan check, and global-route congestion of the middle band.
   * - R9
     - A result-store update done in two cycles runs from ``rd_out`` through
       the read-data mux, the compare and the collar input mux to ``wd_in``,
       two collar gates on one path.
     - high
     - No macro output reaches a macro input without a register between
       them. The result store reads at edge *k*, registers the entry and
       writes at *k* + 2 (Section 3.11).
     - Collar-depth check on the synthesized netlist, which fails on any path
       through two collar gates.
   * - R10
     - The plan's own registers add to about 7,300 flops before the side
       units and about 10,200 in all, plus up to 1,792 observe flops for the
       macro outputs. Chains are then 640 to 750 flops, and the outline at 52%
       is too small.
     - medium
     - Cells, flops and area are taken unit by unit from the trial synthesis,
       and the outline is derived from them. The scan bypass of a macro passes
       its own collar write data and needs no observe flops (Sections 9 and
       11.1).
     - Trial synthesis report, with cells, flops and area by unit, and the
       outline derivation of Section 11.1.
   * - R11
     - The traffic manager waits for ``m_axis_tvalid`` before it raises
       ``m_axis_tready``, as the interface allows. With the pipeline stalled
       on the registered ready and the output empty, nothing moves again.
     - high
     - P1 to P5 never stall. Admission into P1 is credit-based from the
       output buffer's registered fill level, so beats keep moving until the
       output buffer is full, whatever ``m_axis_tready`` does (Section 2.3).
     - ``+test=backpressure``: ``m_axis_tready`` held low until
       ``m_axis_tvalid`` rises, at every point in a packet.
   * - R12
     - Idle cycles inside an input packet (``s_axis_tvalid`` gaps) are taken
       as bubbles, and a generated packet is placed in the middle of a user
       packet on the output.
     - high
     - Idle cycles are used only while no input packet is open, and
       ``s_axis_tready`` is held low until every bubble of the generated
       packet has been admitted (Section 3.2).
     - ``+test=probes``: probes and answers with ``tvalid`` gaps inside and
       between input packets, no generated beat inside an open packet.
   * - R13
     - An update reads a result entry at *k* and writes it at *k* + 2. A
       configuration write at *k* + 1 (a clear, for example) is overwritten
       and lost. The walk's write-back of ``next_due`` does the same to a
       configuration write of a session word.
     - medium
     - A configuration write starts only when no update or write-back lies
       between its read and its write. Later updates see the written value,
       from the macro or through the forwarding path (Sections 3.11 and
       3.12).
     - ``+test=results``: WRITE, WRITE_WIDE and FILL of result entries during
       updates of the same session. ``+test=probes``: session-word writes
       while the walk runs.
   * - R14
     - With the GAL as the eighth label, the R flag is at byte 36 of the
       aligned window, outside a 36-byte window. At label offset 28 it is also
       in the next beat.
     - high
     - The scanner aligns 40 bytes and handles label offsets up to 24. The R
       flag then always lies in the window and in the first beat. A packet with a
       larger offset is counted and passed unchanged (Section 3.3).
     - ``+test=fields``: the GAL as the eighth label at label offset 24, and
       offset 25 passed unchanged.
   * - R15
     - A configuration packet arrives while a command is pending, and nothing
       says whether it waits, is dropped or overtakes.
     - medium
     - A command queue of depth 4 and an answer queue. After each ``tlast``
       ``s_axis_tready`` is held low while the queues lack room, and a command
       runs only when its answer has a place (Section 3.9).
     - ``+test=config``: back-to-back configuration packets with long
       ``m_axis_tready`` stalls, every command answered once and in order.
   * - R16
     - Neither scan nor BIST tests the functional inputs of the memory
       collars. BIST drives the BIST side, and in scan mode the collars also
       select the BIST side.
     - medium
     - In scan mode the collars select the functional data and address and
       force only the enables off. The bypass takes the collar's data and
       address outputs, with the functional enables folded in by XOR, so
       capture observes every functional leg (Sections 3.13 and 9).
     - The collar test in test mode (``tests/collar``, through
       ``make test-collar-scan``), which fails with the functional leg of
       write-data bit 20 stuck at 0, and the collar-depth check on the
       synthesized netlist. The scan shift simulation through every chain is
       not written yet.

2 Review of the configuration source filter
===========================================

The configuration source filter of release 1.1 (Readfield-OAM Interface
Datasheet, Sections 4.1 and 6.4) was reviewed before design work by one
reviewer who had only the requirements, the plan and the datasheets of
release 1.0. The findings are listed below, numbered on from R16.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R17
     - The plan copies the resynthesized fan-in cone of each changed register
       into the database. The filter changes ``p1_config`` and ``p1_valid``,
       whose cone is the whole P0 configuration decode (the 41-bit matches at
       53 label positions, the offset select and the first bottom of stack),
       about 1,500 cells beside the 512-bit bus. The new register map changes
       the decode, status and read-data cones as well, so thousands of placed
       cells are replaced.
     - high
     - The ECO is the smallest gate-level patch. Gates are inserted at the
       nets whose function changes and every other cone is kept, checked for
       equivalence against the synthesized patched RTL. A trial on a copy of
       the release database sets the ECO's goals (Section 11.1).
     - Trial ECO run on a copy of the release database, which reports cells
       added, removed, resized and moved and nets rerouted. The ``frozen``,
       ``equiv`` and ``rtl`` checks of the ECO's sign-off configuration.
   * - R18
     - ``+test=config`` reads register 7 and expects BAD_ADDRESS, and the
       model ends at register 6. With CONFIG_SOURCE at index 7 that read is
       answered OK, and a check that should stay unchanged fails.
     - medium
     - The BAD_ADDRESS check moves to index 9 in the testbench and in the
       model.
     - ``+test=config`` on the patched RTL, with the BAD_ADDRESS check at
       index 9.
   * - R19
     - The filter is decided at admission. With ``m_axis_tready`` low and
       every credit taken, a configuration packet from another tunnel is
       accepted two cycles before a WRITE turns the filter on. It waits in
       the skid buffer until after the write and is refused at admission,
       although it was accepted before the stated boundary.
     - medium
     - The filter uses the register value of the packet's acceptance cycle,
       through a refusal bit kept with the beat in the skid buffer, and the
       datasheet states the boundary by acceptance cycle (Section 3.2).
     - ``+test=backpressure`` and ``+test=backpressure +seed=2``: configuration
       packets at gaps of 0 to 8 cycles after a WRITE of CONFIG_SOURCE under
       random ``m_axis_tready``. The same sweep with ``m_axis_tready`` high
       in ``+test=config``.
   * - R20
     - With the filter off after reset, a reset of the block alone opens
       configuration to every tunnel. A BIST_START from another tunnel
       accepted three cycles after the reset runs, and counting stops until
       software writes the register again.
     - high
     - The filter is on after reset, on tunnel 0 (Section 6), and the
       Readfield-OAM Integration Notes, Section 8.2, state what the chip must
       provide.
     - ``+test=reset``: a BIST_START from another tunnel accepted in the
       first cycle after the reset, refused and unanswered, and both
       registers read by a command accepted in that cycle.
   * - R21
     - The plan counted 43 new flops, leaving out the register's copy in
       stream in and the refusal pipeline, which bring the change to 55 to 60.
       With chains of 1,136 flops, one chain can take at most 55 more within
       5%.
     - low
     - The flops are counted by name, 57 in all, and spread over the chains
       near them (Sections 9 and 11.1).
     - The project's chain-balance check and the ``frozen`` check of the ECO.
       The scan shift simulation through every chain of the ECO netlist.

The reviewer found sound that the hold of ``s_axis_tready`` counts every first
beat whatever its class, that a refused packet is classed as data in P2 and
counted through ``p1_valid``, that a packet with a label offset above 24 is
never refused, and that the compare is one register-to-register step beside
the 41-bit match.

3 Review of the power recovery
==============================

The power recovery of release 1.2 (Sections 3.15 and 5) was reviewed before
design work by one reviewer who had the requirements, the plan, the
specification, the datasheet and the run records of releases 1.0 and 1.1. The
findings are listed below, numbered on from R21.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 31 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R22
     - The command's power on the workload at TT charges 151.6 mW of release
       1.0's 190.1 mW to the macros. 37 mW of it is the fixed figure of the
       limits, and the memory views charge 1.345 pJ on every edge of each of
       the 37 clock pins with no enable condition, about 115 mW. Memory
       enables alone save nothing in that figure.
     - high
     - Every macro clock pin behind a clock gate in its wrapper, enabled by
       the access enable after the collar mux (Section 3.15). The breakdown
       was measured first and the target set from it at 133.2 mW. The run
       record states that the macro saving rests on the platform's views.
     - The power breakdown of releases 1.1 and 1.2 by component, unit and
       macro group (run record of release 1.2), the command's ``power``
       check and the goal ``power_mw``.
   * - R23
     - Gating the stream-in skid entries moves the port registers off the
       free leaves, gated groups of 8 to 10 registers can be left without a
       tree, and the tree builder balances gated against free branches only
       coarsely. Registers that launch into the macros leave the macros'
       clock balance if gated.
     - high
     - Port registers, the P0 to P6 registers and the counter unit stay
       ungated. The tree builder balances every gated branch, a gated net
       that it leaves without a buffer gets one with its gate a level
       higher, and skew is bounded by the released 37.4 ps.
     - The project's clock tree report at the clock tree stage and after
       routing, the command's ``clocks`` check and hold at FF in every mode.
   * - R24
     - Register gating removes an enable mux for each gated flop, and some
       3,300 gated flops take the cell area more than one point of
       utilization below the 52% that the floorplan check holds in the
       frozen core.
     - medium
     - A trial synthesis with the gates first. The outline stays, the check
       keeps its bar, and a miss would be listed with its figure, with no
       logic added.
     - The trial synthesis record, and the floorplan check on the release
       1.2 floorplan.
   * - R25
     - A gate's test enable on ``scan_en`` would contradict the clock-gate
       wrapper's definition and give every gate a ``scan_en`` path that the
       modes of release 1.2 did not time.
     - low
     - Test enables stay on ``scan_mode``, the inferred gates' too, and
       Section 3.15 states that the gates' enables are not exercised by
       scan.
     - The scan shift simulation through every chain, on the placed and the
       final netlist.
   * - R26
     - With gates in the RTL, "function unchanged" rests on the twelve locked
       runs alone. Data gating of the counter adder would enter the bypass
       loop, and a gate enable that names only ``rst`` misses registers on
       the early reset.
     - low
     - The equivalence tool proves the netlist with its gating hints against
       the RTL, whose registers are release 1.1's but for the added load
       enables, and the locked testbench judges the rest. No data gating is
       made, and every reset that a register uses is part of its gate's
       enable.
     - ``make equiv`` on the placed netlist, the command's ``equiv`` and
       ``rtl`` checks, the locked testbench's reset and counters runs, and
       the four-state run after reset.
