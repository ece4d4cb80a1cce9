Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below has its failing case, its
severity, the fix now in the specification and the test or run that covers
it. Findings of the project's later runs and tests are added at the end of the table.

Tests are named as run and item of the two benches, for example
``tile clusters/group_cross_up`` is item ``group_cross_up`` of ``ldec_tile_tb``
run with ``+test=clusters``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Events at one check in layers 3 and 4 (two groups). Lane 0 of the
       later group must grow into a word of the earlier group that is
       already written back, so the join is lost and the cluster grows to
       the wrong boundary. A group that was not swept could not receive
       growth either.
     - serious
     - Every round sweeps every group of the window. Lane 3's words are
       held in a carry buffer and written a group later, so lane 0 of the
       next group applies its down edges to the held copy (Decoding, Round
       structure).
     - tile clusters/group_cross_up, group_cross_down, group_cross_pair
   * - R2
     - (a) Two events with boundary edges and one between them: both
       contacts count and the parity is wrong. (b) A cluster that touched
       the boundary and then lost a merge kept its term relative to the old
       root.
     - serious
     - Contacts stay in the root table, one per root. A losing root's term
       is re-based onto the winner unless the winner has one. Peeling adds
       the term of every odd root, and the log holds merges only.
     - tile clusters/boundary_contact_a_d_c, boundary_contact_then_loses
   * - R3
     - Seeding in round 1 met an empty active vector and a seeding client
       that wrote words held by a lane.
     - serious
     - Event nodes are seeded by the lanes when their word enters the
       window in round 1, and every entry samples active in round 1.
     - tile clusters/seeding_word_edges, seeding_group_edges
   * - R4
     - A short shot after a long one, or after reset, read old layers and
       XORed its first round with the previous shot's last.
     - serious
     - The window is min(n, 127) layers before the derived layer, and the
       previous-round register clears at shot start.
     - tile long/long_shot, short_after_long, short_after_reset
   * - R5
     - A beat that passed tile select before the tile turned busy either
       became round 0 of the next shot or broke valid/ready.
     - serious
     - ``in_ready`` is high out of reset. A decoding tile discards, counts
       and flags such beats.
     - tile protocol/beats_around_last_readout, discard_flag_only
   * - R6
     - A readout beat lost to a CRC error left its tile waiting forever.
     - serious
     - Failed frames are dropped and counted. Readout beats carry an index,
       and an incomplete readout or a time-out returns an error result.
     - top crc/crc_on_each_readout_beat, round_beat_crc
   * - R7
     - A reset of one domain alone disturbed flops of the other domain and
       the PHY's control pins inside their timing windows.
     - serious
     - Every flop takes a synchronous reset from its own domain, or none.
       PHY controls are registered again on ``clk`` beside the PHY.
     - top resets/core_reset_alone, axi_reset_alone, both_resets_each_phase, access_first_cycle_after_core_reset, access_first_cycle_after_axi_reset
   * - R8
     - The top's 2% IR share failed at the PHY's pins with the mesh cut over
       its west 40 um.
     - serious
     - The PHY has its own feed: bumps along the cut, M8 beside it, and its
       M7 stripes extended to M8.
     - sign-off ir check of the top, run 07: worst drop 0.72% on VDD and
       1.21% on VSS against 2.0%
   * - R9
     - The budget had 10 rounds where 8 suffice, and no term for merge
       requests (a centre-column chain makes hundreds).
     - minor
     - Eight rounds, lanes drop requests whose seeds share a root, a request
       queue with a lane stall, and a stated bound.
     - tile workload/workload, top workload/workload (readout cycles)
   * - R10
     - A one-cycle ``axi_clk`` strobe is seen by two ``clk`` edges, so a
       tile register request could be issued twice.
     - minor
     - Transfers from ``axi_clk`` to ``clk`` use request and acknowledge
       levels.
     - top axi/both_clk_phases, tile_registers_through_bridge
   * - R11
     - The clock trunk was planned on M7, a vertical layer, along a
       horizontal spine.
     - minor
     - Trunk on M6 with M7 drops; the insertion budget is derived again.
     - top clock tree, runs 04 and 06: tile pins at 213 to 224 ps; flat
       insertion check (at most 432 ps)
   * - R12
     - The node record fields add to 22 bits, not 25.
     - minor
     - 22-bit records, 18 spare bits per word written as zero.
     - specification, Node store
   * - R13
     - The kit's SRAM model ORs writes into the old word and reads X while
       ``ce_in`` is low, which breaks every read-modify-write.
     - minor
     - The wrappers' corrected models are used in every simulation, and
       read data is registered in the cycle after the read.
     - every bench run (tb/models)
   * - R14
     - The overflow threshold follows ROOT_ENTRIES, which may move.
     - minor
     - The specification states it, and the bench tests ROOT_ENTRIES events
       and one more.
     - tile clusters/entries_64, overflow_65
   * - S1
     - A merge in mid-round stops an odd cluster's growth: a and b merge in
       round 1, s reaches them in round 7 while layers 4 to 7 are swept, and
       if a wins, layer 8 no longer grows, so s never touches the boundary.
     - serious
     - One active bit per entry is sampled at round start from its root's
       state, and lanes index it by the node's own seed.
     - tile clusters/merge_mid_round
   * - S2
     - Rounds lost while a tile decodes were flagged in the previous shot's
       result, so the next shot's wrong result looked clean.
     - serious
     - Beats carry shot and round tags. A missing round, discarded or lost
       to CRC, sets the error flag of the shot that lost it, but for the
       shot's last round: a readout beat carries no round count, so the shot
       decodes the rounds before it and its result is not flagged.
     - tile protocol/lost_round, lost_rounds_right_shot; top crc/round_beat_crc
   * - S3
     - A shot whose readout beats were all lost never returned a result, and
       every later result was one shot off.
     - serious
     - The time-out runs from every accepted beat, and a beat of a new shot
       tag, even a discarded one, closes the open shot with an error result.
     - tile protocol/readout_all_lost, new_tag_closes_open, timeout
   * - P1
     - A beat arriving in every cycle (the tile's port allows it) needs eight
       single-port bank writes per layer, so layers were lost when beats came
       back to back.
     - serious
     - Each layer's events are staged as one word in the log SRAM's lower
       half and written into the banks when decoding starts (about 2W + 15
       cycles).
     - tile decode (beats in consecutive cycles), tile workload/workload
   * - P2
     - A root lookup in every lane for every request slot would need a
       64-way read of the table for each of up to 16 slots, beside the
       one-cycle union.
     - minor
     - Lanes drop only requests with equal seeds, and the table drops the
       rest in one cycle each. The result does not depend on it, only the
       cycle count.
     - tile workload/workload, tile dense/dense, dense_overflow
   * - P3
     - A discarded beat of a new tag that arrives in the same cycle as the
       end of a decode opens the pending shot but loses the new tag.
     - minor
     - Fixed after freeze, with this row as the reason for the RTL change. A
       beat in the cycle in which decoding ends still counts. Of another
       tag, it becomes the pending tag of the shot that opens then, and of
       the decoding shot's tag, it sets the discard flag of the result
       written in that cycle (specification, Shots). The test fails on the
       RTL before the fix.
     - tile protocol/beat_at_decode_end
   * - P4
     - The top's result port is one output register, so a tile's result
       waits in its own four-deep queue while the port is busy, and a tile
       whose queue is full drops its next result.
     - minor
     - The drop sets the tile's lost-shot flag, which the top's sticky error
       bit shows.
     - tile protocol/result_queue, tile registers/result_backpressure
   * - C1
     - Release 1.1. Firmware must learn after each experiment which patches
       overflowed or ended in error. Release 1.0 needs eight reads of the
       tiles' FLAGS through the tile register bridge, and STATUS [8] gives
       only their OR.
     - change
     - RESULT_FLAGS at 0x024 holds an overflow and an error bit per tile,
       set by each result taken on ``res_``, and ID reads 0x4C44_0101
       (specification, Result flags and Change history). Made after the
       RTL freeze, as a functional change on the routed top.
     - top axi/flags_id_and_reset_value, flags_overflow_all_tiles,
       flags_error_all_tiles, flags_each_tile_each_kind,
       flags_sticky_and_single_bit_clears
   * - C2
     - A result sets a bit at the edge at which a write of 1 clears it. If
       the clear wins, the patch's overflow or error is lost.
     - serious
     - The set wins, as for the tile's FLAGS, and the write is answered
       only after its clear is done. The test moves the taken result across
       the clearing write one cycle at a time and checks that the meeting
       case was hit.
     - top axi/flags_set_meets_clear, error_race_met, both_race_met
   * - C3
     - One domain's reset alone in mid-traffic, a clearing write cut by
       ``axi_rst_n``, and the first access after each reset ends.
     - serious
     - ``rst_n`` clears the register, ``axi_rst_n`` leaves it, and a clear
       cut by ``axi_rst_n`` is done whole or not at all (specification,
       Result flags; interface, RESULT_FLAGS outcomes).
     - top resets/flags_core_reset_mid_traffic,
       flags_first_read_after_core_reset, flags_first_write_after_core_reset,
       flags_core_reset_during_clear, flags_axi_reset_mid_traffic,
       flags_first_read_after_axi_reset, flags_first_write_after_axi_reset,
       flags_axi_reset_during_clear
   * - C4
     - A write with partial strobes. RESULT_FLAGS is the first top register
       with writable bits outside byte 0.
     - minor
     - ``s_axi_wstrb[0]`` enables the clearing of [7:0] and
       ``s_axi_wstrb[1]`` that of [15:8]; strobes 3 and 2 and data bits
       [31:16] are ignored (interface, Write strobes).
     - top axi/flags_strobes
   * - C5
     - COUNT_CLEAR and a RESULT_FLAGS write must not disturb each other.
     - minor
     - Each has its own request and acknowledge pair.
     - top axi/count_clear_keeps_flags, flags_clear_keeps_counters
   * - P5
     - Release 2.0. The tile bench drove its inputs with delayed
       nonblocking assignments in tasks (``x <= #(drive_ns) v``), which
       count on the standard's scheduling. Sign-off's simulator runs them as
       blocking delays, so five drives in a row in item
       ``access_first_cycle`` ended on the next clock edge at 1.0 ns, the
       tile took round beat 0 twice, and ``+test=resets`` failed there
       while it passed in the project's simulator (runs 18 to 20).
     - serious
     - The tests set bench variables with blocking assignments at the edge,
       and delayed continuous assignments carry them to the tile's pins a
       fifth of a period later; the checks read the pins (specification,
       Change history). Only the drives changed: the tile's inputs at every
       edge equal the old bench's in the project's simulator.
     - every tile run at 0.8, 0.9, 1.0, 1.1, 1.142, 1.2 and 1.5 ns in both
       simulators, and the old bench failing tile resets/access_first_cycle
       in sign-off's simulator at 1.0 ns (run 22)
   * - S1
     - Release 2.1, spare cells. ``make top-eco`` with a 2.1 base: the
       netlist step traced every ``SDFH`` cell's ``SI``, reached a spare
       flop's tie-low and stopped (``scan net spare_g00_low is driven by
       TIELOx1``). Had it gone on, the new netlist held no spare, and the
       netlist update would have removed all 260 top spares.
     - serious
     - The netlist step passes over spares in the chain trace and carries
       every spare with its tie net into the new netlist. ``eco.tcl`` stops
       if any spare is removed, resized or moved (Tile floorplan and
       budgets, section Spare cells).
     - ``make top-eco`` on a 2.1 base with no patch, and ``check-spares``
       on its result (run 26)
   * - S2
     - Spending one group. In the top 15 of the 20 groups are the only one
       within 30 um of some flop. With ``g17`` spent, a flop lies 67.9 um
       from a complete group. In the tile 3 of 40 groups are, up to
       37.9 um.
     - moderate
     - Not changed: meeting the rule twice over takes about twice the
       groups, over 2% of the cells. The plan states that the rule holds
       for the first fix near each flop, and the check prints the distance
       with the nearest group spent. In the release layout (run 28) 4 of
       the tile's 40 groups and 16 of the top's 18 are such groups.
     - ``check-spares``, line ``one group spent``
   * - S3
     - The channel east of the log SRAM (x from 109 to 121 um, y under
       44 um) got no group. Its cells, the SRAM's input buffers, lay up to
       49.6 um from one, because the spread step took only places that
       reach a flop.
     - minor
     - In the tile, spread groups may go to any free place, the farthest
       from every group first.
     - the tile's spare stage and picture (run 26)
   * - S4
     - The plan gave the tie-high's use as making the ``AO32`` a 3-input
       AND. That needs B1 or B2 low, which the tie-low already gives.
     - minor
     - The examples are the ``OA332`` as a 3-input OR and the ``AO32`` as
       a 2-input AND.
     - documents only
   * - S5
     - The plan put candidates on every fourth row pair and the flops
       together in the lower row. The script takes every fourth row and
       puts one flop in each row.
     - minor
     - The plan now says what the script does.
     - documents only
   * - M1
     - Release 2.2, metal-only ECO. The first patch table used group
       ``g16`` and tapped ``clknet_leaf_53_clk``, ``_02966_`` and
       ``_02973_``, whose base wire reaches M5 and M6. The router wires a
       changed net again whole, so the M5 and M6 masks would have changed
       (seen in a trial layout).
     - moderate
     - The table taps only nets whose base wire lies on M4 and below, and
       uses ``g04``, whose loss keeps every flop within 30 um of a complete
       group. The stage keeps new and changed nets on M2 to M4.
     - ``top-eco-changes`` (layers changed M1 to M4, V1 to V3) and
       sign-off's ``frozen`` on V4 to Pad (runs 31 and 32)
   * - M2
     - The change history gave STATUS [17] as 1 while ALIGN_LOSSES is
       non-zero, without the wrap that the section Alignment lost allows.
     - minor
     - The row gives the wrap.
     - documents only
   * - M3
     - The interface notes' clearing row left out that a COUNT_CLEAR write
       clears only while the ``clk`` domain is out of reset.
     - minor
     - The row gives the condition, as the specification does.
     - documents only
   * - M4
     - The patch table called STATUS [17]'s read path setup-critical. It
       had 256.6 ps of slack in release 2.1. The detour to ``g04`` makes
       it the top's worst path.
     - minor
     - The comment says so, and the run record gives the path's figures.
     - run 31, flow timing of the ECO stage
   * - M5
     - The ALIGN_LOST flop is a spare scan flop whose ``SE`` and ``SI``
       now carry function nets, and it is on no chain, so scan can neither
       load nor observe it.
     - minor
     - Not changed, since a metal-only fix cannot rewire the chains without
       moving every later flop's scan input. Its fault coverage is lost,
       one flop of 1,897.
     - ``check-scan-top`` names the flop as used and not scanned.
       Closed in release 3.0, where the flop is an ordinary flop on a
       chain (``check-scan-top``, run 37).
   * - P1
     - Release 3.0, SRAM clock gates. A lane reads a word in the second
       cycle of a step and captures it a cycle later, with the bank's
       clock stopped between. A gate on any enable but ``ce_in`` would
       lose an access or let the output change before the capture.
     - moderate
     - Each wrapper gates with its own ``ce``, so every access gets its
       edge and the output holds to the next access (Memories).
     - probe ``bank_gate`` (gate on ``we``): 11 of 12 tile runs fail;
       every decode against the model, gatesim on both netlists
   * - P2
     - Release 3.0, register gates. A gated flop must load in the cycle
       its enable rises, for example the root table's entries at init and
       on the first request, the decoded selects in the cycle after a
       pick, or the derived layer in the cycle after ``derive``. An enable
       one cycle late loses that load.
     - moderate
     - Each gate opens in every cycle in which a register behind it must
       load (Clock gating), and the ICG samples its enable while the clock
       is low.
     - probes ``entry_gate_init``, ``act_gate_init``, ``select_gate``,
       ``derive_gate``: each fails 5 to 11 tile runs
   * - P3
     - Release 3.0. A reset while every functional enable is low must
       still clear the flops that reset synchronously behind a gate
       (ingest's previous round and data bits).
     - minor
     - Their gate opens in reset. The lanes' request list and the table's
       queue flags sit behind ``u_gate_lanes`` and ``u_gate_table``,
       which open in reset too.
     - tile resets, ``check-reset``. Probe ``round_gate_reset`` (reset
       term taken out) passes every run, because shot start clears both
       registers before any use, so the bench cannot see this reset.
       Listed as a weakness.
   * - P4
     - Release 3.0. In shift mode with every functional enable low, a
       gate whose test enable is not ``scan_en`` stops its flops, and the
       chain breaks.
     - moderate
     - Every gate's test enable is ``scan_en``.
     - ``check-scan-tile`` and ``check-scan-top``: every flop of every
       chain shifts with the tile idle and out of reset (run 37)
   * - P5
     - Release 3.0, write-back of changed words only. A word changed only
       by a down join from lane 0 into lane 3's held copy, by a join from
       the lane above, by an east join, by growth alone, or by seeding,
       must still be written, or a later round reads the old word.
     - serious
     - A changed flag follows each word through the window and the carry
       buffer, and each of these sets it (Decoding, Round structure).
     - probes ``carry_down_join`` and ``up_join`` (tile clusters, dense
       fail), ``east_join`` (7 runs fail), ``growth`` (8 runs fail).
       Probes ``next_seed``, ``read_seed`` and ``own_join`` pass every
       run: a seeded node is active in round 1 and grows an edge in the
       same step, and a join fills an edge of the joining node, so growth
       sets the flag in each case. The three terms are kept as a guard.
       ``check-writeback`` compares every skipped word with a shadow of
       the banks in all 12 tile runs (about 450,000 skipped words), and
       refuses the ``carry_down_join`` probe.
   * - Q1
     - Release 3.0 review. The specification said that a macro sees a clock
       edge only with ``ce_in`` high. In shift mode the SRAM gates' test
       enable opens them, so the macros see every edge and may be written
       from shifting flops, as in release 2.2.
     - minor
     - The specification says so (Memories). The gates keep ``scan_en`` as
       their test enable, like every other gate.
     - documents only
   * - Q2
     - Release 3.0 review. The table of gates called ``u_gate_lanes`` and
       ``u_gate_table`` the parents of every gate below, though the ingest
       and SRAM gates take ``clk``, and gave ``advance`` as "queue not
       full" where it means at most two requests waiting.
     - minor
     - The table gives both as the RTL has them.
     - documents only
   * - Q3
     - Release 3.0 review. Row P2 said that every gate's enable is exactly
       the old load condition. The selects loaded in every cycle before,
       the round registers held through a multiplexer, and the derive and
       expansion gates open for the union of several registers' loads.
     - minor
     - Row P2 and the specification say that a gate opens in every cycle
       in which a register behind it must load. Nothing reads the selects
       outside the cycle after a pick.
     - documents only
   * - R1
     - Release 3.0 repairs. A window of 64 events on the centre checks of
       columns 3 and 4 in alternate layers took 6,056 cycles from the last
       readout beat. The table took 2,135 requests, of which 2,070 changed
       nothing (shared root, or a root with a contact), and the Cycle budget
       did not count them.
     - serious
     - The lanes drop a request whose seed pair, or contact seed, is that of
       the last request taken, and one whose seeds lie in whole blocks of
       four entries of the last cluster: 176 requests and 4,737 cycles in
       that window. Two searches of some 61,000 and 59,700 windows found at
       most 5,142 cycles. The Cycle budget counts every request taken. No
       bound under 6,000 cycles is derived for every syndrome (README, open
       items). Lanes that carry each seed's root would bound it at 5,065
       cycles but placed the tile at 61.8% utilization (run 43), so they
       were not taken.
     - tile workload (the three named windows, the readout cycles figure)
       and dense (those and 24 random windows of the same kind)
   * - R2
     - Release 3.0 repairs. ``res_valid`` of the tile and the top, and
       ``s_axi_bvalid`` and ``s_axi_rvalid``, stayed high after their reset
       was asserted until the next clock edge, which could then complete a
       transfer in reset, and showed their flops' power-up value until the
       first edge.
     - moderate
     - Each is ANDed with its domain's synchronized reset, whose assertion
       is asynchronous (Resets).
     - tile resets; top resets
   * - R3
     - Release 3.0 repairs. The fixed SRAM powers were sized for a clock on
       every edge. With gated SRAM clocks a 256x128 entered power and the
       static drop at about 5.4 mW and the 256x64 at 1.0 mW, below the
       required estimates.
     - moderate
     - Fixed parts of 5.55 and 3.10 mW bring every SRAM to at least 6.86
       and 3.43 mW (Tile budgets, section Power estimates).
     - ``check-sram-power`` and its bad twin
   * - R4
     - Release 3.0 repairs. The flat check read only the top's constraints,
       so the typical-only SRAM views had 5% derates instead of the tile's
       10%.
     - moderate
     - The flat check sets the tile's SRAM derates and times one read arc
       with and without them.
     - ``check-flat-timing`` and its bad twin

Mutants left alive
------------------

The mutation runs of the tile and the top leave the mutants below alive
(release 1.1, run 14, and the same draw in release 1.0 but for the
``axi_regs`` one, which mutates code that release 1.1 added). Release
2.0's top run (run 19) draws the same mutants from the same RTL and leaves
the same four top mutants alive. Its tile runs at 1.0 ns (run 22, with the
tile bench's new drives) leave the same two tile mutants alive as release
1.1's. Each was also made by hand in a copy of the RTL and passed every
bench run. None changes a result, a register or a port that the
specification defines, for the reason given, so no test can catch it.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - run
     - mutant
     - reason
   * - tile
     - ``tile_seq``: the reset of ``active`` removed
     - ``active`` only enables the clock gates of the lanes and the root
       table. Without its reset the gates stay open after a reset in
       mid-decode until the next decode ends, and after power-up, when the
       register comes up set, until the first decode ends. The lane and
       table flops then take clock edges while the tile is idle, which
       costs power but changes no result, because every decode initializes
       the table and loads the lanes before it reads them. The
       specification does not say when the lane and table clocks run, and
       the gate enable reaches no port or register, so the bench, which
       sees only the tile's ports, has nothing to check.
   * - tile
     - ``edge_log``: ``ram_we`` stuck at 1
     - Every read of the log SRAM also writes zero to the word it reads,
       after returning the old word. Staged layers and merge records are
       each read once, and written again before they are read next.
   * - top
     - ``tile_ingest``: ``expand_slot_q`` stepped in the phase after each
       read
     - The slot register is read only in the read phase of the expansion,
       so the reads see the same addresses. The last value differs, and the
       next expansion loads a new first slot over it.
   * - top
     - ``growth_lane``: ``down_join`` loaded in every cycle, not only in
       the first cycle of a step
     - Its inputs are lane registers that change only at the end of a
       step, so the second cycle of a step loads the value it holds. Drain
       and sample cycles load zero, and nothing reads it before the next
       step's first cycle loads it again.
   * - top
     - ``axi_regs``: ``s_axi_bresp[1]`` inverted when a RESULT_FLAGS write
       enters FLAGS_CLEAR (release 1.1)
     - The response register is written again, with OKAY, in the cycle
       that raises ``s_axi_bvalid``. The inverted bit shows on
       ``s_axi_bresp`` only while ``s_axi_bvalid`` is low, when AXI4-Lite
       gives the response no meaning, and nothing inside reads it.
   * - top
     - ``growth_lane``: ``own_act_q`` loaded when ``advance`` is low
     - Growth reads it only in the first cycle of a step, where it holds
       the active bits that the east word had in the step before, which is
       the word that is now the own word. It differs only in cycles in
       which nothing reads it.

Release 3.0 changes the text of the lanes, the carry buffer, the root
table and the ingest registers, so its runs draw new mutants there. The
tile run leaves the two tile mutants above alive and the first one below.
The top run leaves the ``tile_ingest`` and ``axi_regs`` mutants above and
the last one below; the two lane mutants above are no longer drawn, since
their enables became clock gates (run 37). Each new one was made by hand in
a copy of the RTL and passed every run of the bench that left it alive.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - run
     - mutant
     - reason
   * - tile
     - ``growth_lane``: lane 1's ``growth_q[37]`` stuck at 0, the high
       growth bit of slot 4's ED edge
     - The join or merge request of the step in which the edge fills
       comes from ``full_next``, not from the stored growth, so it is still
       made. Only the stored growth falls back, and the edge fills again in
       a later round, which can only repeat a request that the lane or the
       table drops because both seeds share a root. No result, register or
       port changes. A decode can take a cycle longer (two of 40 dense
       shots), and the specification bounds the cycle count, not its exact
       value.
   * - top
     - ``growth_lane``: in tile 6, lane 1's ``east_dirty_q`` stuck at 0
     - The flag records that seeding changed the word as it was loaded,
       which happens only in round 1. The seeded node then grows one of its
       present edges in its own step, since it is a member, not fresh, and
       active, so growth sets the changed flag in that step anyway. The
       write enables, and with them every result and the power, stay the
       same (review row P5). The tile bench does not catch it either.

Release 3.1 changes the text of the lanes' request list and the root
table, so its tile run (run 42) draws a new mutant there. It leaves the
``tile_seq`` and ``edge_log`` mutants of the first table, the ``growth_q``
mutant above and the one below alive. It was made by
hand in a copy of the RTL, for every slot of every lane, and passed every
run of the tile bench. The top run draws release 3.0's top mutants and
leaves three of them alive.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - run
     - mutant
     - reason
   * - tile
     - ``growth_lane``: lane 1's ``done_word[19]`` (slot 0's member bit)
       stuck at 1 in the member terms of a merge request
     - A request slot is pending only for an edge that became new-full in
       the step, which needs a grower at one end. The other end joins in
       the same step's join resolution, so both ends of every pending merge
       slot are members in ``done_word`` and the term is always 1 where it
       is read. No request, result, register or port changes.

Two mutants of these runs can change a result, and the benches catch both
(run 44). Held at 0, ``carry_q[747]``, the path bit of slot 3 in word 6 of
the carry buffer, makes three of the carry-path shots decode wrongly. The
bit can be 1 only once a cluster seeded west of the logical column reaches
column 6, in round 7 or 8. Four errors on one data row from one edge and
one at its far end a round later make such a node's edge the first merge
of two odd clusters (tile clusters/carry_path). ``check-carry-path`` runs
the same shots and catches 27 of the 40 path bits of the buffer when each
is held at 0, but not those of words 0 and 7 or slot 4 of words 2, 4, 5
and 6. In the top's tile 5, the term update of entry 34 forced on for
every registered request that is not a merge rewrites that entry's copy of
its root's term on every contact and dropped merge. A two-round window of
53 seeds from a dense run of the tile bench, which every tile decodes,
then decodes wrongly in tile 5 (top patterns/dense_window_all_tiles).

Some faults of single root-table entries cannot change a result either:
entries 62 and 63 can never be the root of an odd cluster with term 1, and
entries 61 to 63 leave no seed for a later merge through them. The tile bench
gives each of the remaining entries all of these parts (tile
clusters/entry_roles). The top bench gives them the root parts and every
fourth entry the later merge (top patterns/entry_roles_all_tiles).
