==========================================================
Hollandite-PSW Design Review
==========================================================

.. Review findings on the plan and their fixes

1. Scope
========

The plan was read against the requirements in two rounds by reviewers who
had no part in it. The second clock gating level of release 1.1 changed
the clocking architecture and was reviewed in a third round, before its
RTL (findings 15 to 21). The plan of spare cells and metal-only ECOs
(Hollandite-PSW Specification, section 15) was reviewed in a fourth
round, before its scripts, against the released layout of release 1.2
(findings 22 to 32). The closure plan of the 1.6 GHz grade (section 16)
was reviewed in a fifth round, against release 1.3's layout and the
trials of record r14 (findings 33 to 37). Each finding below was worked through a concrete case.
The severity is the reviewers'. Every fix is part of the specification,
and each finding names the testbench run or flow stage that covers it.

2. Findings
===========

The findings of both rounds are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A 65-wide grid draw: the first vertices of a new segment follow
       vertices of the previous segment and leave as hits on old slots
       (hit 757 where new slot 1 is correct).
     - high
     - Every operation, filter entry and forwarded insert carries a
       segment tag and matches only within its segment. An insert of an
       earlier segment never sets a valid bit.
     - ``+test=segment``, ``+test=repeat``
   * - 2
     - A sweep of the tag epochs over 256 sets per segment makes every
       draw last at least 512 cycles, so a 384-vertex draw reaches 0.19
       vertices per lane per cycle.
     - high
     - Valid bits in flops beside each bank, cleared in one edge at a
       segment start. The sweep is gone.
     - reference model throughput, ``+test=workload``
   * - 3
     - X, Y, X in one bank and set: back to back the second X follows the
       first although Y replaced it, so the outcome depends on input gaps.
     - medium
     - A follower needs the newest earlier vertex of its set to have the
       same index. Forwarding takes the youngest insert.
     - ``+test=repeat``
   * - 4
     - ``rst_n`` falls between edges and a port completes a transfer at an
       edge where the logic behind it is in reset.
     - medium
     - The port handshake registers take the reset one edge before the
       logic. The interface document gives the edges and the minimum length.
     - ``+test=reset``
   * - 5
     - The first macro arrangement is about 320 um wide against at most
       230 um at 62% utilization.
     - high
     - Hash banks in four columns of four, staging in two columns of four,
       index SRAMs above the position buffers, drawn from the LEF sizes.
     - floorplan stage, early sign-off, floorplan check
   * - 6
     - About 2,000 SRAM input pins with a flat 50 ps hold requirement
       against about 42 ps of clock-to-output need 4 to 14% of the cell
       area in delay cells.
     - medium
     - Delay cells, counted by sink from the first clock tree. A lead of
       the SRAM clock pins was used up to r03 and dropped with the tree of
       r04, which balances them within 13 ps of the flop mean.
     - hold-buffer check on every layout (r09: 1.72% of cell area at the
       SRAM inputs, 2.98% in all)
   * - 7
     - The SRAM view charges 1.35 pJ on every clock edge, so free-running
       SRAM clocks would give 5.9 mW per SRAM to the IR analysis.
     - medium
     - Every SRAM clock is gated by its own access enable. The 2 mW of
       the requirement is added on top.
     - sign-off power and IR on the first routed layout
   * - 8
     - The window advance with a 32-bit filter compare is about 680 ps in
       LVT.
     - medium
     - Filter comparisons are made at queue entry and shifted with the
       queue, so the loop holds only the grant and the realignment.
     - placed timing of the trial netlist
   * - 9
     - Sizing ``LANES`` to come nearest 80,000 cells can drop a lane that
       fits.
     - none
     - No change: the requirement sets the rule and its throughput target
       is per lane.
     - cell count at the first synthesis
   * - 10
     - The memory write unit cannot tell a draw header from packed data,
       so it writes the next draw after the last one instead of at its
       base.
     - high
     - Output ``packed_header``, asserted with each header word. The
       stage buffer keeps the header positions in a short queue beside
       the rows.
     - every run checks ``packed_header``, ``+test=config``
   * - 11
     - A draw of eight new vertices fills one index beat without a pad,
       so the binner takes the next draw's ``hit 0`` as a reference into
       the previous draw.
     - high
     - Every draw ends with at least one pad. A count that is a multiple
       of eight, zero included, gets a whole beat of pads.
     - ``+test=config``, ``+test=cases``
   * - 12
     - With ``packed_ready`` registered at the pin, a word transfers
       twice when ready is 0, 1, 1, and a word is lost when ready falls.
       The index stream has the same fault.
     - high
     - ``index_ready`` and ``packed_ready`` control the load of the output
       registers unregistered, with 380 and 310 ps of the period taken
       outside.
     - ``+test=index_stall``, ``+test=packed_stall``, port timing
   * - 13
     - Vertices 16,383 and 16,384 of a draw in different banks issue
       together, and no single clear of the valid bits serves both.
     - medium
     - An issue never spans a segment start. The valid bits clear when
       the issue that starts the segment enters H3.
     - ``+test=segment``
   * - 14
     - A follower marked at queue entry waits 100 cycles behind a stalled
       output and then issues with its leader's result long gone.
     - medium
     - A follower whose leader issued more than four cycles ago is turned
       into a reader a cycle before its grant. It then reads the table,
       which holds the leader's outcome.
     - ``+test=repeat``, ``+test=index_stall``
   * - 15
     - The input unit wakes one edge late. A beat taken at the pins at
       edge e must update ``count_base``, ``write_slot_base`` and the
       issue registers at e+1, but no register was set in the cycle
       before e, so the beat is lost.
     - high
     - ``vertex_valid`` is a wake term of ``input_awake``. The entries,
       their gates, ``transfer_last`` and ``vertex_ready`` stay on the
       free clock.
     - ``make check-lost-edges``: beats after idle, first beat after
       release
   * - 16
     - A reset of the minimum length (``rst_n`` sampled low at two
       edges) from idle resets the output positions at edge 4 but the
       landing positions only at edge 5, so a stale word is sent.
     - high
     - Every wake term includes ``port_reset`` and ``logic_reset``, so
       every unit gate is open from the first logic reset edge. The
       minimum reset length is unchanged.
     - ``make check-lost-edges``: short reset from idle, reset in
       mid-traffic
   * - 17
     - FIFOs held as pointer pairs are not counted as occupied: an empty
       draw's header word, the last input before idle, never leaves the
       stage buffer.
     - medium
     - ``occupied`` includes every pointer pair that differs, in the
       stage buffer, the index builder and the position buffers.
     - ``make check-lost-edges``: empty last draw
   * - 18
     - Position buffer credits return through ``position_pop`` while
       the input unit sleeps, so credits leak and the input deadlocks
       after 256 isolated beats.
     - medium
     - Credits not all returned count as occupied in the input unit.
     - ``make check-lost-edges``: isolated draws
   * - 19
     - A check of the port streams alone cannot see a lost credit or a
       reset case that the testbench never applies.
     - medium
     - Lost-edge monitors on every clock gate and on every flop behind a
       unit gate, and a bench of directed cases. The port comparison
       with the gates forced open is kept beside them.
     - ``make check-lost-edges``, ``make check-unit-gates``, each seen
       failing on a patched wake term
   * - 20
     - The estimate of the idle saving left out the tree above the
       gates, so the aim of 30% was not shown by the figures of the
       plan.
     - low
     - The saving is measured, by group, on the layout.
     - ``make power-groups`` on each trial and on the release
   * - 21
     - A gate for the emitter alone saves one flop and costs a gate and
       a flag.
     - low
     - The emitter and the delta coder share ``emitter_awake``.
     - RTL (section 5.1 of the specification)
   * - 22
     - The plan named neither the cut net nor where the new gates take their
       inputs, and each ``vertex_side`` bit has three or four copies along its
       hold chain. A trial in memory with six spare gates beside the input
       buffers read -33.2 ps of hold at FF with inputs at the pins, and +15.4
       ps of setup at SS with RVT spares cut at the input buffer outputs, where
       three hold cells end up in series.
     - high
     - The cut is at the changed registers' data pins, and the inputs are
       taken at the port buffers' outputs, after the hold cells ahead of
       them (section 15.4, step 5). A first ECO run cut at the port
       buffer's output net instead and read -90.4 ps of setup at SS,
       through the hold cells of two ports in series. The new function is
       mapped for least depth, and the new paths are timed at SS and FF in
       the ECO stage.
     - ``make eco`` (timing of the new paths), sign-off slack on the ECO
       configuration
   * - 23
     - Spare flops on the free clock run at idle and need their own branches of
       the free tree, which spends 21 buffers on its 15 flops today: an
       estimate of 0.2 to 1.5 mW at TT, against 0.98 mW of idle power.
     - medium
     - Each spare flop is clocked from the unit clock of the nearest functional
       flop's unit, so it stops with the unit (section 15.3).
     - idle-power check and clock report on release 1.3
   * - 24
     - The floorplan check requires every flop to be a scan flop, so the plain
       spare flops fail it.
     - high
     - The spare flops are exempt by name and structure (data on the group's
       tie net, no load), and any other plain flop still fails (section 15.3).
     - ``make check-floorplan`` and its spare case
   * - 25
     - A 19.44 um grid that drops points on macros keeps 66 of 120 points,
       1,056 spares (1.24%), and leaves 19% of the logic cells over 25 um from
       a group, the hash-bank channel among them.
     - medium
     - A 10 x 8 grid whose pitch follows from the core and 80 groups, each
       group moved to the free row position nearest to its cell's centre
       (section 15.2).
     - spare report and floorplan check (count and largest distance by type)
   * - 26
     - The threshold swap skips ``dont_touch`` cells, so the spares would stay
       LVT while the plan sized ECO paths on RVT delay.
     - low
     - Spares stay LVT by plan, for ECO speed, at about 10 uW of leakage
       (section 15.1).
     - spare report (masters by flavour) on release 1.3
   * - 27
     - Nothing showed that the ECO starts from the signed-off database: a
       rebuilt or stale base in the build folder would pass the frozen check.
     - medium
     - The ECO stage holds its start DEF and GDS against the checksums of
       release 1.3 that ``eco/`` keeps, and stops on a difference (section
       15.4, step 2).
     - ``make eco`` on a start DEF with one byte changed
   * - 28
     - The procedure let the ECO's nets use M1 to M7 while the target allows
       changes on M1 to M5 only.
     - low
     - The ECO routes on M2 to M5, with M1 for pin access, and the GDS of both
       releases is compared layer by layer.
     - ``make eco-check`` (layers changed), sign-off's frozen layers
   * - 29
     - No testbench run offers a mask that is not contiguous, so a netlist
       whose spares computed OR in place of AND would pass the bench.
     - medium
     - The bench patch of release 1.4 offers all sixteen masks in every
       position and mixes them into sustained traffic.
     - ``+test=masks`` and ``+test=masks_random`` on the patched RTL and the
       ECO netlist
   * - 30
     - One group cannot build any two-level function: it has no three-input
       gate, and the change of release 1.4 alone takes its NAND, NOR and
       inverter cells.
     - low
     - The group's capacity is stated (section 15.1), and larger changes take
       the neighbouring groups.
     - ECO record (gates per group)
   * - 31
     - The spare flops have no RTL partner in the equivalence check of the
       routed netlist, and the register comparison of the ECO may trip on the
       hash unit's re-encoded registers.
     - low
     - The equivalence check is run on a layout with spares, and the ECO
       compares only registers that keep their names, then proves the whole
       netlist.
     - ``make equivalence`` on release 1.3, ECO equivalence against the patched
       RTL
   * - 32
     - The timing target named changed paths without defining them, and the new
       taps cost the ``entry[512]`` flops 7 to 8 ps of setup in the trial.
     - low
     - A changed path is one whose data or clock cone holds a net whose pins or
       wires changed (section 15.5).
     - ECO record (endpoint comparison against release 1.3)
   * - 33
     - The enable of the input entry gate ``u_input.g_entry[1].u_gate_entry``
       is reached from ``vertex_valid`` and is clocked 162.1 ps ahead of the
       reference register. Release 1.3's path misses 625 ps by 22.6 ps, and
       sign-off of trial T4b reads +12.4 ps, every cell on it already SLVT.
       The plan called it closed by sizing.
     - medium
     - Kept, and listed with its sign-off figure (section 16.8). A delay of
       the gate's clock is ruled out, since the flops behind it hold the
       layout's worst hold end (``vertex_data[451]``, +9.5 ps at FF). Taking
       ``vertex_valid`` out of the enable would open the gate in every idle
       cycle, and was not done.
     - sign-off at 1.6 GHz (slack)
   * - 34
     - No step of the plan brings the ``packed_ready`` loads to the routed
       margin of 38 ps: trial T4b reads +4.2 ps at ``packed_header``, and a
       clock delay of the data register cannot give 38 ps to both its input
       and its output side, whose worst slacks add to 57.6 ps.
     - medium
     - The loads are closed against sign-off's reading, not the flow's
       margin. A buffer ahead of each of the register's two gates balances
       the input and output sides (trial T6: +15.3 ps setup, +7.2 ps hold at
       sign-off). A registered ``packed_ready`` with a skid entry of 256
       flops was not done.
     - sign-off at 1.6 GHz (slack), record r14
   * - 35
     - The class table leaves out path groups that release 1.3 already
       fails at 625 ps: the draw header into the packer (+35.0 ps at 690 ps),
       the configuration base (+37.4), the input credits (+40.9), the repeat
       filter (+42.4, the worst internal end of trial T4b at +13.1 ps) and the
       wake flags (+42.9). 5,741 ends of r11 lie under 65 ps, in 172 groups.
     - medium
     - The five groups are added to the table of section 16.1 with their
       figures. None needs an RTL change at sign-off.
     - sign-off at 1.6 GHz (slack)
   * - 36
     - On the layout at 625 ps sign-off reads up to 17.8 ps less setup than
       the flow at single ends (``u_input.g_header[*].header_word[182]``),
       more than the 10.9 ps of section 12, and eight ends exceed 10.9 ps.
     - low
     - Listed in section 14. The 38 ps margin covers it, the swap's rule for
       ends under the margin does not, and the sign-off of the release
       layout is the judge. On the release layout the comparison at both
       grades reads 14.8 ps at most, and no end within 38 ps of zero
       differs by more than 9.8 ps (record r16).
     - sign-off at 1.6 GHz (slack)
   * - 37
     - The threshold swap sent 75 of 98 batches of trial T4b to bisection,
       because ends lost more than the 0.05 ps tolerance through pin loads
       of swapped cells off their paths.
     - low
     - The tolerance is 2 ps (section 16.4), which halved the bisections
       from 35 at 1 ps (trials T6, T7). The cause of the off-path loss was
       not traced.
     - flow log of the threshold swap
