==========================================================
Hollandite-PSW Specification
==========================================================

.. Datasheet of the position stream writer block

1. Design
=========

Hollandite-PSW is the compressed position stream writer of one geometry
front end of the GPU's binning pass. It accepts four transformed vertices
per cycle, looks up each index in a hashed table of recent indices,
quantizes and delta-codes the positions of new vertices, and packs them
into a bit-granular stream. Every vertex also leaves a 16-bit reference on
the index stream to the binner. The block is one flat level in ASAP7 with
one clock, ``clk``, at 1.45 GHz (690 ps), 36 SRAM macros and full scan.
Port formats, stream formats and ordering rules are given in the Hollandite-PSW
Interface document.

The targets are given in the table below. Timing is at SS, 0.63 V, 100 C
with 5% on-chip variation, and hold also at FF.

=====================================  ===========================================
Target                                 Value
=====================================  ===========================================
Clock                                  690 ps, one clock, no asynchronous clocks
Setup and hold uncertainty             20 ps and 8 ps
Modes                                  ``func`` (690 ps), ``shift`` (10 ns)
Input delay, vertex input              280 ps
Output delay, index stream             310 ps
Output delay, packed stream            380 ps
Throughput                             0.875 vertices per lane per cycle, sustained,
                                       on mesh-ordered index streams (triangle
                                       lists of grid meshes of any width, quads
                                       in rows or tiles, split along either
                                       diagonal in any vertex order, draws of any
                                       length back to back), one full beat
                                       offered each cycle and both outputs ready
SLVT share                             at most 35% of cells
Clock insertion                        at most 380 ps
Clock skew                             at most 60 ps, flops and SRAM clock pins
Hold buffers                           under 7% of cell area
Idle power                             at most 15% of full-load cell power
Outline                                rectangle, 1.2:1, 62% utilization
Routing layers                         M1 to M7 signals, M8 and M9 power
IR drop                                at most 3% per rail, 2 mW for each SRAM
=====================================  ===========================================

2. Units
========

A vertex moves west to east. Its index goes through the hash unit while
its quantized position waits in its lane's position buffer. When the
result of the beat returns, the emitter drops hits from the position path,
and the delta coder and packer code the new vertices. The units are listed
below, one module per file.

=========================  ==========================  ============================================
Unit                       Module                      Function
=========================  ==========================  ============================================
reset synchronizer         ``psw_sync``                two-stage synchronizer, port and logic resets
input                      ``psw_input``               pin registers, two-entry skid, sideband and
                                                       draw decode, configuration registers, header
                                                       queue, position buffer credits
quantizer (x LANES)        ``psw_quantizer``           three-stage fixed-point quantizer
position buffer (x LANES)  ``psw_position_buffer``     256 x 64 FIFO in two 128x64 SRAMs
hash unit                  ``psw_hash``                issue queue, repeat filter, grant, crossbar,
                                                       resolve, slot assignment, result queue
hash bank (x16)            ``psw_hash_bank``           crossbar register, SRAM, valid bits, compare,
                                                       insert
index builder              ``psw_index_builder``       eight references per beat, pads, index FIFO
                                                       in four 256x32 SRAMs, output register
emitter                    ``psw_emitter``             pairs results with positions, compacts up to
                                                       four new vertices
delta coder                ``psw_delta``               difference, zigzag, field width, record bits
packer                     ``psw_packer``              header, four-way length sum, running offset,
                                                       512-bit accumulator, pad
stage buffer               ``psw_stage_buffer``        512-word FIFO in eight 256x64 SRAMs, header
                                                       marks, output register
wrappers                   ``psw_sram_*``,             macros with their clock gates, register
                           ``psw_clock_gate``          clock gates
=========================  ==========================  ============================================

2.1 Internal streams
--------------------

Every internal stream uses valid/ready. A beat keeps its lane positions
from the input to the emitter, so that every result beat pairs with one
row of the position buffers. Empty beats that end a draw pass along both
paths.

The issue beat runs from ``psw_input`` to ``psw_hash``. The same beat
enters the quantizers in the cycle of its transfer.

==================================  =====  ===============================================
Signal                              Width  Meaning
==================================  =====  ===============================================
``issue_valid``, ``issue_ready``    1, 1   handshake
``issue_mask``                      4      lanes that hold a vertex, contiguous from 0
``issue_first``                     1      the beat starts a draw (its first vertex, or an
                                           empty draw)
``issue_last``                      1      the beat ends a draw
``issue_segment_start``             4      the lane's vertex starts a segment
``issue_index``                     4x32   vertex indices
==================================  =====  ===============================================

The position row word of each lane, written three cycles later, is below.

==========  =========================================================
Bits        Field
==========  =========================================================
[47:0]      quantized position {qz, qy, qx}
[48]        the lane holds a vertex
[49]        first beat of a draw
[50]        last beat of a draw
[63:51]     0
==========  =========================================================

``psw_input`` accepts a vertex beat only when the hash unit is ready and
the position buffers have a free row for it, counted by a credit counter
that returns one credit for every row that the emitter reads.

The result beat runs from ``psw_hash`` to both ``psw_emitter`` and
``psw_index_builder``, and transfers when both are ready. It carries
``result_mask`` (4), ``result_first``, ``result_last``, ``result_hit`` (4)
and ``result_slot`` (4x14) of the same beat. The emitter passes up to four
new vertices a cycle, compacted, to the delta coder (``emit_count``,
``emit_position``, ``emit_first``, ``emit_last``), which passes records
(``record_count``, ``record_length``, ``record_bits``, ``record_first``,
``record_last``) to the packer. The packer passes 256-bit words with a
header mark to the stage buffer. The header queue carries one header word
for each draw from ``psw_input`` to the packer.

3. Hash Unit
============

3.1 Pipeline
------------

The hash unit gives every vertex the outcome of the sequential procedure
of the interface document while it looks up up to four vertices a cycle.
The pipeline is in program order over a sliding window of ``LANES``
vertices.

=======  ========  ==============================================================
Stage    Place     Work
=======  ========  ==============================================================
H0       central   bank, set and tag of each vertex, registered, then the repeat
                   filter as the vertex enters the issue queue
H1       central   grant of the longest in-order prefix of the window; crossbar
                   drive
H2       bank      crossbar register beside the bank; the SRAM captures the read
H3       bank      SRAM read (218 ps), valid bit, tag compare; hit and slot registered
H4       central   return, forwarding, followers, slot assignment
H5       bank      conditional insert of {tag, slot} and its valid bit, into the
                   SRAM or, while a read holds the port, the write register
=======  ========  ==============================================================

3.2 Issue rules
---------------

A vertex is a *follower* when the newest earlier vertex of its segment
with the same bank and set (its *leader*) has the same index. A follower
makes no read. It takes its leader's outcome as a hit with the leader's
slot. The comparison is made as the vertex enters the issue queue, against
the queue and the vertices issued in the last four cycles, and is shifted
with the queue. The search for a leader stops at the newest segment start
at or before the vertex, by position and not by tag, because draws of one
or two vertices can place more than four segments in the queue and its
history at once.

The issue queue holds 12 vertices. Its ready is computed from the
occupancy at the start of the cycle, so the grant count stays out of the
input handshake. The cycle model of these rules gives 0.944 vertices per
lane per cycle or more on every mesh of section 8, and 0.919 with 8
entries.

A vertex that is not a follower is a *reader*. H1 grants the longest
prefix of the window in which:

- every reader uses a bank that no other reader of the prefix uses,
- no reader uses a bank reserved by an earlier issue,
- no vertex other than the first starts a segment, and
- every follower's leader issued at most four cycles before, or issues in
  the same cycle.

A read takes its bank's port at the end of H2 and an insert at the end of
H5. An insert that meets a read waits in the bank's one-entry write
register and goes to the SRAM in the next cycle without a read, ahead of
any newer insert, and a read of its set takes the waiting entry in place
of the SRAM's. A bank is reserved for the next grant when the issue in H3
may insert there at that grant's read edge while the write register may
still be full, that is when the register is full in the next cycle or the
issue in H4 may insert there too. Every reader counts as a possible
insert, since hit or miss is known only in H4. The rule keeps the write
register from overflowing, which an assertion in the bank checks in
simulation.

The bank of a vertex is the low four bits of the fold XOR a fixed offset
of its set (Hollandite-PSW Interface, section 4.2). With the low four bits
alone, the two readers of every quad of a mesh 16n wide, or of some
vertex orders at widths 16n - 1, 16n + 1 and 16n + 2, share a bank and
need a second issue. The offsets spread them over the banks, and
consecutive sets never take equal or complementary offsets, so that
indices below 65,536 that are 1 or 16 apart lie in distinct banks.

A follower whose leader issued more than four cycles ago has lost the
forwarding window. It is turned into a reader one cycle before it would be
granted, and reads the table, which then holds the leader's outcome
because no other vertex of its segment touched that set since.

3.3 Forwarding and slots
------------------------

In H4 a reader takes the youngest insert to the same bank and set made
by the two older issues, if any, in place of its SRAM result, because
those inserts are not yet written. Hits and followers of those issues
make no insert and are skipped. Followers take the outcome of their
leader, from the same issue or from the four-cycle history. A new vertex
gets the segment's miss count plus the number of new vertices ahead of it
in the issue.

3.4 Segments
------------

An issue never spans a segment start: a vertex that starts a segment is
granted only as the first vertex of its issue. Every operation in the
pipeline carries a 2-bit segment tag, which is enough from H1 on because
an insert trails its read by two issues at most. The valid bits of all banks clear in the edge at which
that issue enters H3, so its reads see an empty table. An insert whose
segment tag differs from the current one never sets a valid bit, and
forwarding and followers match only within one segment.

3.5 Flow control
----------------

The pipeline H1 to H5 does not stall. H1 grants only when the outcome
queue (32 vertices) has room for four more vertices beyond those in
flight, so a stalled output never stops a bank mid-operation. Followers
read their leader's slot from the outcome queue by sequence number. The
beat queue (16 beats) keeps each beat's lane count and flags and rebuilds
the result beat from the outcome queue.

3.6 Implementation notes
------------------------

The following points refine the stages above without changing any
outcome.

- Each bank samples the valid bit of the read set at the edge that
  captures the SRAM read, with an insert at that edge included and masked
  by a clear at that same edge.
- An insert from before a segment start may still wait in a write
  register after the clear. It reaches the SRAM but sets no valid bit, so
  no later read can hit it.
- A reader that matches the bank and set of an insert from the two older
  issues of its segment is new without a tag compare, because a matching
  index would have made it a follower.
- The 2-bit segment tags serve only forwarding and the dropping of stale
  inserts. The filter finds segment boundaries by position.

4. Memories
===========

All 36 macros are single-port, one read or write a cycle. Each is wrapped
with the clock gate at its clock pin, opened only in a cycle that accesses
it, because its Liberty charges 1.35 pJ on every clock edge whether
enabled or not.

=====================  =====  ===================  ==============  ==========================================
Role                   Count  Macro                Size (um)       Organization
=====================  =====  ===================  ==============  ==========================================
hash table             16     ``fakeram7_256x34``  8.93 x 42.0     one bank each, {tag, slot}, valid in flops
position buffers       8      ``fakeram7_128x64``  16.72 x 21.6    even and odd entries of a lane's FIFO
packed staging         8      ``fakeram_256x64``   16.72 x 42.0    512-bit rows, two packed words each
index buffering        4      ``fakeram7_256x32``  8.36 x 42.0     128-bit rows, one index beat each
=====================  =====  ===================  ==============  ==========================================

The wrappers are ``psw_sram_256x34``, ``psw_sram_128x64``,
``psw_sram_256x64`` and ``psw_sram_256x32``. The macro enable and clock
are held off while ``scan_en`` is 1. The ``fakeram7_128x64`` ships no
simulation model, so the project has its own for every macro it uses,
with the same ports, a plain write and the read data of the addressed row
on the next edge.

Each row of a lane's position buffer belongs to a beat that the hash unit
has accepted and whose result the emitter has not yet taken, so the fill
is bounded by the hash unit's 16-beat queue and its result register, 17
rows. With full four-vertex beats the input stops at 13 rows, once the
32-vertex outcome queue, the 12-vertex issue queue and the staging
register hold 12 beats. The 256-row credit counter therefore never stops
the input, and a 128-row macro holds at most 9 unread entries. On release
2.1's RTL the bench's fill monitor measured at most 17 rows, in the
``repeat`` run, the same in every lane (testbench commit ``10678e7``);
Hollandite-PSW Testbench, section 6, gives each run's figures. The
buffers are sized for the plan's 256 rows and are used to about 7% of
them, which the rest of the design cannot change.

At full rate each bank of a position buffer writes one row and gives one
row every two cycles, at every fill. A bank reads its next row ahead into
the macro output and captures it into a two-entry output stage, which
takes a row only when it has room before the cycle's pop. A prefetch from
the following address can start in the cycle of a capture, and a row
that arrives while the macro is empty goes to the output stage from the
holding register or straight from the quantizer. The macro's enable,
address and data therefore depend on registers and the arriving row
alone, and the pop reaches only the output stage's read pointer and
flags.

The index builder pushes both beats of a draw that ends on a full beat or
past one (the overflow references with pads, or eight pads) into its
two-entry beat buffer in one cycle. Its ``result_ready`` is a register
that asks for two free entries only at a fill of four references or
more, the only fill from which a draw end can need two, so it falls only
when the index output is backed up.

5. Clocks, Reset and Test
=========================

There is one clock, ``clk``. Register groups are gated by their load
enable through ``psw_clock_gate``, which instantiates an ICG cell with its
test enable on ``scan_en``. With no vertices every pipeline group and
every SRAM clock is off.

``rst_n`` passes the synchronizer ``psw_sync``. Every register uses a
synchronous reset, because no ASAP7 scan flop has an asynchronous one.
The port handshake registers take the reset one edge before the rest of
the logic, as the interface document states. Data registers that are
always loaded before use have no reset.

Scan flops (``SDFHx*``, whose QN output inverts the chains) replace the
flops after the floorplan and are stitched by location after the first
global placement into 16 chains, one for each pair of scan ports. Once
the clock tree is built, the chains are stitched again, in the same 16
stripes and lengths, ordered by clock gate, then by the tree cell that
drives the clock pin, then by location. A link between flops of one
leaf then needs no hold repair in shift. The
16,762 flops give chains of about 1,050 flops, more than the plan's 800,
because the register count came out higher than planned and the port
count is fixed. Shift at 10 ns leaves ample time for that length.

5.1 Unit clock gates
--------------------

The gates nest two deep. Every unit has one more gate, ``u_gate_unit``,
whose output clocks the unit's leaf gates and the registers that had no
gate of their own. The hash banks share the hash unit's gate, and a
lane's quantizer and position buffer each have a gate driven by the same
lane flag. The reset synchronizer, the awake flags and the input unit's
pin registers (the two entries and their gates, ``transfer_last`` and
``vertex_ready``) stay on the free clock, because they must follow a beat
offered in the same cycle. The 36 SRAM wrapper gates stay on the free
clock too, as in release 1.0, where the tree builder balances their
one-pin branches with the flops. Nested under a unit gate, they were
clocked up to 92 ps before the flop mean in the first tree built (r07
trials). Their enables are access strobes, which are 0 while the unit
sleeps, so at idle only their clock pins toggle.

The enable of a unit gate is a flag register on the free clock
(``input_awake``, ``lane_awake``, ``hash_awake``, ``index_awake``,
``emitter_awake``, ``packer_awake``, ``stage_awake``) that drives the
gate directly. The emitter and the delta coder share ``emitter_awake``.
A flag is set one cycle ahead. If any register of a unit changes at edge
e+1, or any of its leaf gates is enabled for that edge, the flag must be 1
from edge e to edge e+1, so its next value must be 1 between edges e-1
and e. The next value is the OR of ``port_reset``, ``logic_reset``, the
unit's ``occupied`` output and the wake terms below. ``occupied`` is an
OR of register outputs that mark work held in the unit, such as valid
bits, FIFOs held as pointer pairs and pending flags. Data that waits for a
new transfer (a partial index beat, the previous position of the delta
coder) does not count, because it changes only with that transfer. The
terms of each unit are listed in the table below.

===================  ==============================================  ============================  ===========================================
Unit                 Occupied                                        Wake terms                    Reason for the wake terms
===================  ==============================================  ============================  ===========================================
input                ``transfer_last``, ``count_base`` not 0,        ``vertex_valid``              A beat taken at edge e is counted at
                     ``issue_valid``, header count not 0, credits                                  e+1, and the pin is the only earlier
                     not all returned, ``minimum_update``                                          sign of it. Credits come back through
                                                                                                   ``position_pop`` while the input is idle.
lane (quantizer and  stage valids 1 to 3, and for each bank the      input occupied                An issue transfer needs ``issue_valid``,
position buffer)     holding, parked and output valids and write                                   which is loaded from an input entry one
                     pointer not equal to read pointer                                             edge earlier.
hash                 ``stage_valid``, queue count not 0, H2 to H4    input occupied                As for the lanes.
                     valids, H5 new and insert flags, bank read
                     stages, outcome counts not 0, beat count not
                     0, ``result_valid``
index builder        beat buffer, index SRAM                         hash occupied                 A result transfer needs ``result_valid``,
                     and output queue pointer pairs not equal,                                     which the hash unit loads from its beat
                     ``landing``, ``index_valid``                                                  and outcome queues one edge earlier.
emitter and delta    ``emit_valid``, ``code_valid``,                 hash occupied                 As for the index builder.
coder                ``record_valid``
packer               skid, sum, bundle and place valids, header and  delta coder occupied          A record transfer needs ``record_valid``,
                     crossing sent flags, ``word_valid``                                           loaded from ``code_valid`` one edge
                                                                                                   earlier. The draw header is read only
                                                                                                   while a place stage is valid.
stage buffer         word positions not equal (in and commit,        packer occupied               A word transfer needs ``word_valid``,
                     commit and fetch, land and out), ``landing``,                                 loaded from the place stage one edge
                     header count not 0, ``packed_valid``                                          earlier.
===================  ==============================================  ============================  ===========================================

The ready inputs of every stream act only on a unit that holds a valid
beat, so they need no wake term. ``port_reset`` is one edge ahead of
``logic_reset``, so every unit gate is open from the first edge that
samples ``logic_reset`` and at the edge after the last one, where the
ready registers and the minimum update first leave their reset values.
The minimum reset length and the release edges of the interface document
are unchanged. In scan shift ``scan_en`` opens every unit gate as well as
every leaf gate, so every flop shifts, and in capture the gates follow
their enables. Each enable comes straight from its flag flop, so no
logic lies in front of a unit gate's enable pin. Note that a unit gate
sits near the root of the tree and is clocked well before the flag flop
that enables it, which the enable path must absorb. The ``vertex_valid``
term reaches ``input_awake`` through an OR, within the 365 ps budget of
the vertex input.

6. Timing Budgets
=================

6.1 Ports
---------

Every port is registered at the pin except the two output ready inputs.
The budgets inside the block follow from the external delays of the
requirement, the 20 ps setup uncertainty and about 25 ps of flop setup
time, as below for the 1.45 GHz grade. Section 16.2 gives the port paths
of the 1.6 GHz grade.

=========================  ========  ==============================================  ===========
Path                       External  Inside the block                                Budget (ps)
=========================  ========  ==============================================  ===========
vertex input to register   280       pin, input buffer, register                     365
``vertex_ready``           280       register, output buffer, pin                    390
``index_ready``            310       pin, fanout tree, load enable of 129 registers  335
``index_*`` outputs        310       register, output buffer, pin                    360
``packed_ready``           380       pin, fanout tree, load enable of 258 registers  265
``packed_*`` outputs       380       register, output buffer, pin                    290
=========================  ========  ==============================================  ===========

The two ready paths are the only ones that cross the block boundary with
logic. Their registers are placed beside their pins, so the fanout tree
is short.

6.2 Internal loops
------------------

The period leaves about 600 ps of logic between flops at SS in LVT once
the uncertainty, the 5% derate, the clock-to-output and the setup are
taken out. Three loops are fixed in the structure:

- the hash window advance, which holds only the prefix grant over
  registered reader flags and banks and the realignment multiplexer,
- the H3 read and compare, with 240 ps of SRAM clock-to-output (218 ps and
  a 10% derate for its typical-only view) followed by the valid bit
  multiplexer, a 20-bit compare and a register in the bank, and
- the packer's running offset, a four-way sum of record lengths into the
  bit offset. The beat length is summed a stage earlier, so the loop is an
  8-bit add with its carry into the 512-bit accumulator's word select.

6.3 Clock tree
--------------

The tree has an insertion budget of 380 ps and a skew budget of 60 ps
over every flop and all 36 SRAM clock pins. The plan split the insertion
into about 100 ps of trunk from the clock pin at the south center, 150 ps
of balanced tree, 50 ps in the clock gate and 60 ps at the leaves.

The tree is built by the tree builder with the slow corner's libraries
alone. With the fast corner loaded as well, the builder balanced the
branches by the fast corner's delays and clocked the SRAM branches up to
100 ps early (r04). The builder is also told to leave no skew on purpose.
Left free, it hangs a few one-pin SRAM branches on the first levels of the
tree where their data paths have slack, up to 94 ps before the flop mean
(r07, r08). The cells are sized by level: a BUFx16f at the root, BUFx12f
on the trunk, and leaves from BUFx4f to BUFx12f chosen by their load,
which aim at a slew of 50 ps at the register clock pins. The 36 SRAM
gates, the 15 unit gates and the two input entry gates hang on the free
tree, and the 212 other gates behind the unit gates (section 5.1). The
routed tree of the release layout is summarized below.

==============================  ============================================
Item                            Value
==============================  ============================================
buffers                         1,021: 250 BUFx16f, 310 BUFx12f, 83 BUFx8,
                                147 BUFx6f, 231 BUFx4f
buffers by gate depth           49 ahead of every gate, 324 behind one
                                gate, 648 behind two
clock gates                     53 on the free tree (15 unit gates, 36 SRAM
                                gates, 2 input entry gates), 212 behind the
                                unit gates
cells from the port to a pin    7 to 10, gates included
==============================  ============================================

The insertion and skew of the release layout at SS are 322.4 ps and
43.2 ps, and at FF 191.7 ps and 27.5 ps, over every flop and SRAM clock
pin (r09). The aim of at most 340 ps of insertion and 45 ps of skew at SS
is met. The insertion was split against the plan's budget only on the
single-level tree of r04, where the mean flop took 275 ps. Insertion and
skew do not depend on the clock period, so ``make check-clock-report``
reads them once, in the ``func`` mode, for both speed grades.

The slew at every pin of the tree must not exceed 100 ps at any corner
or mode, and the tree is built to meet it at SS. The limit is twice the
50 ps that the leaves aim at. The nets between trunk and branch buffers
are longer than the leaf nets and give the largest slews, up to 82.2 ps
at SS in release 1.3 (r11), so the limit leaves 18 ps above them. The
check traces the tree from ``clk`` through every buffer and clock gate
to each register and SRAM clock pin. At each input and output pin it
reads the larger of the rising and falling late slews, with the
extracted parasitics, at SS, FF and TT in the ``func`` and ``shift``
modes, and it fails on any pin over the limit. The largest slews of r11
in the ``func`` mode are listed below, in ps.

==========================  =======  ======  ======  ======
Pins                        Count    SS      FF      TT
==========================  =======  ======  ======  ======
clock port                  1        42.0    21.7    28.8
buffer inputs and outputs   2,148    82.2    65.4    69.3
clock gate CLK and GCLK     530      79.9    46.5    55.1
flop clock pins             16,842   50.9    40.9    43.7
SRAM clock pins             36       31.1    20.2    23.8
==========================  =======  ======  ======  ======

The ``shift`` mode gives the same figures except at the SRAM clock pins.
Their gates are held off in shift, so those branches carry no clock and
read 7.5 ps at every corner.

The SRAM clock pins lie between 20 ps before and 10 ps after the flop
mean at SS (r09). Every SRAM input has a 50 ps hold requirement (55 ps with the derate),
against about 42 ps of clock-to-output of an LVT flop at FF, which is
mended with delay cells. The hold-repair area is counted by sink (SRAM
inputs, scan paths, other flops) against the 7% limit.

6.4 Threshold flavours
----------------------

Synthesis and repair use LVT and SLVT. Leakage at SS, 100 C is several
times that at TT, and SLVT leaks about six times as much as LVT, so
leakage would set a third of the idle power at SS. The routed layout is
extracted, and a timing ECO repairs setup at SS up to 38 ps and hold at SS
and FF up to 10 ps, at the ends that miss these margins only. It routes
the touched nets again and repeats from the extraction, up to three
rounds. Then the cells outside the clock tree are moved one flavour
slower (SLVT to LVT, then LVT to RVT) in four passes, the cells with more
than 108, 68, 48 and finally 38 ps of setup slack, each pass in eight
batches. The registers on the clock nets of the port reference pin keep
their flavour, because the port delays count from that pin. Where a
batch leaves setup below 38 ps, hold below 10 ps, or a slew or
capacitance limit broken, the more critical half of its swapped cells on
each failing path is undone, and the batch is checked again. The margins cover the difference between the flow's
extraction and sign-off's, which section 12 gives endpoint by endpoint.
The flavours have the same footprint and pin shapes, so the routing and
the parasitics stay as they are. Clock buffers and gates keep their
flavour, so that the tree's balance is not disturbed.

7. Verification
===============

The reference model gives the exact index and packed streams for any
input, following the interface document line by line. A cycle-level model
of the hash issue rules gives the throughput on meshes before the RTL.
The top-level testbench is self-checking against its own model of the
interface document, reads the reference model's cases, and measures the
throughput in its ``workload`` run, which also gives the activity for
power. The runs are listed in the testbench's own document. A second
testbench measures the throughput on 832 mesh-ordered streams, single
draws and draws back to back (Hollandite-PSW Rate Sweep).

The unit gates add a hazard that the port streams may hide: a unit whose
gate is closed at an edge at which it has work loses that edge. The own
check ``make check-lost-edges`` runs every testbench run, and a bench of
unit gate cases, on the RTL and on the synthesized netlist with monitors
bound from outside the design. At every edge of the free clock, a clock
gate whose enable or test enable was 1 before the edge must see its own
clock input rise. On the netlist, every flop clocked straight from a
``u_gate_unit`` output that is not clocked at an edge must have its D
equal to its state before that edge. The cases are listed below.

=========================  =============================================================
Case                       Stimulus and expected result
=========================  =============================================================
First beat after release   A beat offered at the fourth edge after a reset release is
                           taken at that edge, after power-up and after a later reset
Beats after idle           A configuration beat, a draw's first beat, a single-vertex
                           beat and a one-vertex draw, each after 12 to 15 idle cycles,
                           all delivered
Short reset from idle      Traffic, 30 idle cycles, then ``rst_n`` sampled low at
                           exactly two edges: no output valid in the 60 cycles after,
                           and the next draw starts from the reset configuration
Reset in mid-traffic       A four-vertex draw, then ``rst_n`` sampled low at exactly two
                           edges 0 to 39 cycles after it was taken: no output valid from
                           the logic reset until the next input, which is delivered
Empty last draw            A draw with no vertices as the last input: its header word
                           and its beat of pads leave within 50 idle cycles
Isolated draws             300 one-vertex draws, each followed by 20 idle cycles: all
                           delivered, ``vertex_ready`` never low for 200 cycles
=========================  =============================================================

Every output of the cases is compared with the testbench's model of the
interface document. The check fails on any lost edge, on any failed run,
and when the design has no ``u_gate_unit``.

The own check ``make check-buffer-schedule`` runs the testbench runs on
the RTL with monitors bound into every hash bank and position buffer. It
fails when a write register holds an insert while the port is free, when
a lane holds a row that is not readable, and when a bank writes its empty
macro while its output stage has room. Such faults change only the rate.

A second own check, ``make check-unit-gates``, runs every testbench run
on the RTL twice, once as designed and once with the enable of every
unit gate forced to 1, and compares every output port at every edge. The
two runs must be equal, and both must pass.

Sign-off's mutant run catches every planted fault but one. The mutant
that holds address bit 4 of a position buffer macro stuck survives,
because that bit differs from its neighbours only once a macro holds more
than 16 unread entries, and section 4 shows that no input fills a macro
past 9. Both pointers of the FIFO alias in the same way, so the stuck bit
cannot change the data order in any reachable state. It is listed as a
known weakness of the bench, within sign-off's allowance of survivors.

8. Throughput Estimate
======================

The cycle model of section 3 was run with one full beat offered each
cycle and both outputs always ready. The first table gives vertices per
lane per cycle over draws of 384, 1,536, 4,100 and 24,576 indices, with
the model's own quad order (x, y), (x + 1, y), (x, y + 1), (x + 1, y),
(x + 1, y + 1), (x, y + 1).

==============  =======  =====================  ==================
Order           Widths   With repeat filter     Without the filter
==============  =======  =====================  ==================
row             9        0.994 to 0.995         0.623 to 0.624
row             17-257   0.995 to 0.998         0.546 to 0.647
tiled 8 x 8     9        0.994 to 0.995         0.623 to 0.624
tiled 8 x 8     17-257   0.988 to 0.997         0.544 to 0.638
==============  =======  =====================  ==================

The second table gives the lowest and the mean rate over one draw of
4,096 indices for each width from 3 to 70, 127 to 129, 255 to 257, 511 to
513 and 1,023 to 1,025, with two random bases a width and the bench's four
quad vertex orders (split 0 to 3), 1,280 cases in all.

======  =====  ======  ========  ======
Order   Split  Lowest  At width  Mean
======  =====  ======  ========  ======
row     0      0.989   27        0.996
row     1      0.954   64        0.988
row     2      0.991   22        0.996
row     3      0.962   1025      0.988
tiled   0      0.983   255       0.990
tiled   1      0.944   1024      0.984
tiled   2      0.981   48        0.991
tiled   3      0.965   57        0.986
======  =====  ======  ========  ======

Nearly every shortened issue stops at a second reader on one bank, now at
random, where the bank of the low fold bits alone put the two new
vertices of every quad into one bank at some widths and gave 0.750 there.
The model covers the hash unit alone. Draws back to back and the rest of
the block are measured on the RTL by the testbench's ``workload`` run and
by the rate sweep of section 7, whose lowest case gives 0.932.

9. Floorplan
============

The die is a rectangle of 1.2:1 sized for 62% utilization, counting
cells (every flop at the size of its scan twin), taps and macros over the
core. The floorplan script derives the core from the synthesized netlist's
area and from the macro field, whichever is larger, and rounds the rows to
groups of eight (2.16 um), so that the core edges lie on the M4 track
pitch. The outline was fixed at RTL freeze (section 11), and from
release 2.1 the script keeps that die (``FROZEN_DIE_UM``) and stops when
the macro field does not fit it. Its figures, from the frozen netlist,
are below.

==========================  ==========================
Item                        Value
==========================  ==========================
Core                        233.28 x 194.40 um
Die (2.16 um margin)        237.60 x 198.72 um
Utilization, floorplan      62.2%
Utilization, placed         63.4%
Utilization, routed         65.1%
Macro area                  15,913 um2
==========================  ==========================

The netlist of release 2.1 (18,194 flops) fills the same core to 64.95%
at the floorplan, 66.9% placed and 67.9% routed (record r17), a miss
against the 62% start that section 14 lists.

The macros stand west to east in the order of the data flow. Every macro
has its pins on its left edge on M4 and faces a channel of at least 14 um,
mirrored where needed, so that the rows beside it are long enough for
taps. The regions are listed below.

==============  ==============================================================
Region          Contents
==============  ==============================================================
west band       input registers at the vertex pins
west block      position buffers as two columns of four about a channel, the
                index SRAMs as two columns of two above them, under the index
                pins on the north edge
lane strip      quantizers, issue queue, repeat filter and grant
hash field      16 banks in four columns of four, two mirrored column pairs
                about 14 um bank-slice channels, inner columns back to back
east strip      resolve, index builder, emitter, delta coder and packer
staging block   staging SRAMs as two columns of four about a channel
east band       output registers at the packed pins
==============  ==============================================================

The pins are placed by interface: the vertex input on the west edge, the
packed stream on the east edge, the index stream on the north edge above
the index SRAMs, and clock, reset and scan on the south edge with ``clk``
at its center. Signals route on M2 to M7. The power grid has M1 and M2
rails, straps on the middle layers and a mesh on M8 and M9.

10. Size
========

The first synthesis of the full RTL at ``LANES`` = 4 gave the counts below
(SS, LVT and SLVT, every register kept by name). The count lies below the
requirement's estimate of 80,000, so ``LANES`` stays at 4, as the sizing
rule asks. The corrected estimate of the block is 71,000 cells after
synthesis and about 79,000 after placement and repair.

==================================  ==========  ==========  ===========
Unit                                Cells       Registers   Plan
==================================  ==========  ==========  ===========
hash unit (16 banks and central)    38,100      7,200       22,000
input, 4 quantizers, 4 buffers      14,000      4,600       9,500
emitter, delta, packer              11,600      2,400       17,500
stage buffer, index builder         6,000       2,550       4,000
whole block, synthesized            70,932      16,752      54,000
whole block, placed                 79,133      16,752      (80,000)
==================================  ==========  ==========  ===========

The frozen netlist of section 11 had 71,375 cells after synthesis by
synthesis's own report, which counts the 36 SRAM macros with the 71,339
standard cells that sign-off counts (r05). The netlist of release 1.1,
with the unit gates of section 5.1, has 70,248 cells in synthesis's
report, which counts the 36 SRAM macros, and 70,212 in sign-off's
(r09). The released routed layout has 85,190 cells after placement, the
clock tree and hold repair (taps and fill not counted), of which 5,072
are hold buffers (r09). The layout of release 1.3 has 85,774, of which
1,280 are spares and 4,324 hold buffers (r11).

The unit figures come from trial synthesis of each unit alone and add up
to a little more than the whole. The hash unit is larger than planned
because of its 4,096 valid flops with their next-state logic and the
parallel filter compare of four lanes against 27 candidates.

11. RTL Freeze
==============

The RTL is frozen. The first routed layout and the checks run on it
called for one RTL change, a reset on the ``packed_header`` output
register, which was made before the freeze. Later RTL changes need a
reason from a report, a review or a failing test. Release 1.1 changed
the clocking for idle power (section 5.1), on the split of release 1.0's
power by group (record r06) and after the review of findings 15 to 21 of
the design review. Release 1.4 changes the lane-mask rule of the
interface by a patch that a metal-only ECO built into the layout of
release 1.3 (section 15). Release 2.0 holds that change in its RTL, and
changes the load select of the packed output register for the 1.6 GHz
grade (section 16.3). Release 2.1 changes the hash unit, the position
buffers and the index builder for the throughput on every mesh-ordered
stream (sections 3.2 and 4). The outline stayed as it was through every
release. The utilization at the floorplan was 62.03% in release 1.1 (r09)
and is 64.95% in release 2.1 (r17).

The outline is fixed with the RTL at a die of 237.60 x 198.72 um
(47,215.9 um2), sized for 62% utilization of the frozen netlist as
section 9 describes.

The die and every pin of a final layout must equal those of release 1.3
(run r11, commit ffee33d). The list ``flow/pins_release_1_3.txt`` holds
that layout's die and the name, direction, layer, absolute rectangle and
orientation of each of its 956 pins, which are the 954 signal pins and
the ``VDD`` and ``VSS`` straps on M9. ``make check-pins`` writes the same
list from the final layout and fails on a changed die and on any pin that
is moved, resized, missing, extra, or on another layer, direction or
orientation. The list is written by ``make pins-release``, which accepts
only the final DEF whose checksum the ECO starts from (section 15.4).

12. Margins and Extraction
==========================

The flow extracts the routed layout with the platform's rules, and
sign-off extracts it again with its own. The flow's repair margins cover
the difference, which was measured endpoint by endpoint on four layouts
(``make compare-extraction``). Each endpoint is timed twice in the same
session, once with each SPEF, and the table gives sign-off's slack less
the flow's. A negative value means that sign-off reads less slack.

======  ==================  ==========  ===========  ===========  ===========
Layout  Check               Endpoints   Mean (ps)    1 in 1,000   Least (ps)
======  ==================  ==========  ===========  ===========  ===========
r03     setup, SS, func     36,102      +3.9         -5.2         -10.0
r03     hold, FF, func      36,101      -0.9         -5.4         -7.4
r03     hold, FF, shift     32,769      -0.9         -5.4         -7.4
r04     setup, SS, func     36,102      +3.8         -5.5         -10.9
r04     setup, SS, shift    32,770      +3.9         -5.6         -10.9
r04     hold, FF, func      36,101      -0.8         -5.4         -7.9
r04     hold, FF, shift     32,769      -0.8         -5.1         -7.1
r10     setup, SS, func     36,137      +4.1         -5.2         -10.8
r10     setup, SS, shift    32,805      +4.1         -3.6         -10.9
r10     hold, FF, func      36,136      -1.0         -6.6         -10.9
r10     hold, FF, shift     32,804      -1.0         -5.8         -10.9
r15     setup, SS, func     36,137      +3.7         -5.2         -14.8
r15     setup, SS, shift    32,805      +3.7         -5.5         -14.8
r15     hold, FF, func      36,136      -1.1         -7.4         -11.8
r15     hold, FF, shift     32,804      -1.0         -7.5         -11.8
======  ==================  ==========  ===========  ===========  ===========

The largest setup differences lie on long nets of high fanout, such as
the ``u_input`` entry registers and the reset fanout from ``u_sync``, and
an earlier layout of r03 read 23 ps less there. With a routed setup
margin of 30 ps, sign-off read +26.6 ps on r04, and with 34 ps +30.4 ps
on r05. With the unit gates of release 1.1, 34 ps gave +29.6 ps at
sign-off, on a repair chain of weak inverters into
``u_input.configuration_base``, so the ECO repairs setup up to 38 ps at
SS, which gave +38.4 ps at sign-off on that layout and +38.1 ps on the
release layout (r08, r09). The largest hold
differences lie at SRAM data inputs and scan paths. Hold is repaired up to
10 ps in both corners, so that the worst endpoint difference of 7.9 ps
still leaves sign-off a positive slack. Sign-off read +9.4 ps of hold at
FF in both modes on the release layout of release 1.1 (r09), and +8.1 ps
on r05, whose comparison gave the figures of r04 within 0.2 ps. On the
release layout (r10, the layout of r09) the largest hold difference,
10.9 ps, lies at ``u_emitter.emit_position[159]``, which keeps over 100 ps
of slack, and the worst hold slack reads +10.1 ps with the flow's SPEF and
+9.8 ps with sign-off's.

On the layout of release 2.0 (r15, compared in record r16 at both
grades, with the same differences at each) the largest setup difference,
14.8 ps, lies at ``u_input.g_header[2].header_word[193]`` with +87.8 ps
of slack at 625 ps, and the largest hold difference, 11.8 ps, at
``u_input.g_header[0].header_word[191]`` with +134.9 ps. Within 38 ps of
zero no endpoint differs by more than 9.8 ps of setup
(``u_hash.g_bank[7].u_bank.g_valid[1].group_bits[52]``, scan input, at
+26.7 ps) or 8.6 ps of hold (an SRAM data input of lane 3 at +32.9 ps),
and no endpoint differs by more than its sign-off slack.

13. Idle Power
==============

The idle power is the standard-cell power with the clock running and no
vertices, as a share of the standard-cell power at full load. The own
check simulates the routed netlist, with functional models of the cells
and no delays, in the four-state simulator over two runs of the testbench.
The ``workload`` run gives full load, with one beat offered every cycle
and both outputs ready, and the ``idle`` run gives 3,000 cycles after
reset with no vertex. The switching activity of every net inside ``psw``
is recorded from the start of each run's measurement window, and the timer
prices it with the routed layout's parasitics at TT and at SS, 100 C.
Standard-cell power is the timer's total less its macro and pad groups, so
the SRAMs' clock and access energy are left out. The check fails unless
both runs annotate the same pins and none is left without activity.

The same two runs are priced at both speed grades, each with its own
functional constraints, and the check passes only when both grades do.
The timer takes the activity of the clock pins from the period of the
constraints and that of every other pin from the recorded activity. The
simulation has no delays, so its toggles per cycle hold at any period,
and the recorded times are scaled from the simulated 690 ps to the
grade's period before they are read. The figures of release 2.0 (r15)
and release 1.3 (r11) at both grades, and of release 1.1 (r09) and
release 1.0 (r05) at 1.45 GHz, are below.

=======  ========  =======  ===============  ===============  ===============  ==========
Layout   Grade     Corner   Full load (mW)   Idle (mW)        Leakage (mW)     Ratio
=======  ========  =======  ===============  ===============  ===============  ==========
r15      1.6 GHz   TT       40.99            1.03             0.21             2.51%
r15      1.6 GHz   SS       34.62            2.17             1.52             6.28%
r15      1.45 GHz  TT       37.15            0.95             0.21             2.56%
r15      1.45 GHz  SS       31.49            2.11             1.52             6.71%
r11      1.6 GHz   TT       39.90            1.21             0.14             3.03%
r11      1.6 GHz   SS       33.05            1.89             1.03             5.71%
r11      1.45 GHz  TT       36.15            1.11             0.14             3.06%
r11      1.45 GHz  SS       30.03            1.81             1.03             6.02%
r09      1.45 GHz  TT       35.51            0.98             0.14             2.75%
r09      1.45 GHz  SS       29.52            1.70             1.02             5.76%
r05      1.45 GHz  TT       36.01            3.63             0.13             10.08%
r05      1.45 GHz  SS       29.77            3.80             0.99             12.75%
=======  ========  =======  ===============  ===============  ===============  ==========

Leakage does not scale with the clock and is a larger share of the idle
power than of the full load, so the ratio is lower at 1.6 GHz. Release
2.0 leaks half as much again as release 1.3 at idle, since its swap
leaves 15.05% SLVT cells against 9.09%. Its idle power at TT is still
lower, which fits the spread of the tree ahead of the gates (record
r13), though the buffers of that tree in the release layout were not
counted.

At idle the unit gates of section 5.1 stop every unit's tree, so the idle
power is the 49 buffers of the tree ahead of the gates (0.76 mW at TT),
the 53 gates on it, the 15 flops of the free clock and leakage. Against
release 1.0 the idle power fell by 73% at TT and 55% at SS. ``make
power-groups`` splits the power of both runs by clock and logic group on
the activity that the check recorded (records r06 and r09), at the
1.6 GHz grade. The cell figures rest on the kit's Liberty and are
measured. The SRAMs have a typical-only view, so any figure that adds
their power is an estimate, and none is added here.

14. Known Weaknesses
====================

The weaknesses below are known and not closed. Each names the run or
test that measured it.

- Mutant 14 of sign-off's mutant run of release 1.0 (address bit 4 of a
  position buffer macro stuck at 1) survives, for the reason given in
  sections 4 and 7. It survives in release 1.1 too, as mutant 16.
- Mutant 15 of release 1.1 holds the reset term of every wake flag at 1,
  so that every unit gate stays open. No output changes, so the testbench
  cannot catch it, and the proof that sign-off tries on such an enable
  does not finish on a design of this size. The own check ``make
  check-unit-gates`` fails on it (case ``unit_gates_always_awake``).
- The wake terms rest on the lost-edge check in simulation, not on a
  proof. Three terms (the index builder's ``queue_fill`` against
  ``queue_out``, the packer's ``header_sent`` and the hash unit's queue
  count) were removed one at a time without a lost edge in any run, so
  they look redundant, and are kept.
- The cell model of the clock gate turns an unknown enable into an
  unknown clock edge, which the simulator counts as a rising edge, so the
  four-state reset check does not show a gate whose enable is still
  unknown at the first reset edge. Every wake flag takes ``port_reset``,
  which is known from the third edge.
- The position buffers use at most 17 of their 256 rows (section 4,
  testbench fill monitor at commit ``10678e7``).
- The flow's extraction differed from sign-off's by up to 10.9 ps of
  setup and 10.9 ps of hold at single endpoints of release 1.x's layouts
  (section 12), more than the 10 ps hold margin, though at endpoints with
  over 100 ps of slack. The routed margins (38 ps setup, 10 ps hold) rest
  on the comparison of four layouts and on the trials of r09.
- The clock network at full load takes 8.5% less power than in release
  1.0, short of the aim of 15% (record r08).
- The batched threshold swap leaves 1.5% more leakage at SS than the
  swap of release 1.0 on the same layout, in a third of the time (record
  r07).
- The flow's final report reads +29.8 ps of setup at ``scan_out[11]`` in
  the ``func`` mode, a port that sign-off leaves untimed in that mode, 8 ps
  below the ECO's figure (r09).
- The cell count is 70,248 in synthesis's report and 70,212 in
  sign-off's, since only synthesis counts the 36 SRAM macros (r09).
- The tree ahead of the unit gates has the same 68 sinks from release
  1.1 on, but 61 buffers in release 1.3 against 49 in release 1.1, which
  raised the idle power at TT from 0.98 to 1.11 mW. The tree builder
  moves each unit gate toward the flops behind it, spare flops included,
  and balances the gated branches against the free tree, so the count
  spreads from 39 to 67 buffers as spare flops are clocked or not on a
  fixed placement (r13). It is not a fault, and no setting held it
  steady without costing skew or buffers elsewhere.
- Twenty of the 80 spare flops stand 30 to 170 um from any other sink of
  their unit clock, which costs 33 clock buffers and about 2,100 um of
  clock wire that run at full load (r13).
- Beside the macros a spare of each type lies up to 27.9 um from a row
  position, against 20.2 um in open rows (r11).
- The ECO of release 1.4 meets its targets of spares and rerouted nets
  at their limits, 8 spares and 16 nets, since the two registers whose
  hold cells the cut leaves behind each take a spare buffer (r12).
- The ECO stage handles a change whose new next-state functions are of
  ports and registers. Its hold delay follows from the base's hold cells,
  not from timing, and it makes no second round of repair. Its losses
  off the changed paths are read with the flow's extraction, not with
  sign-off's (r12).
- Sign-off's mutant run on the patched RTL of release 1.4 drew no mutant
  in the new mask logic. Seventeen faults planted by hand in that logic,
  in a copy, each failed the new bench runs, and are not part of a make
  target.
- Sign-off runs twelve bench runs at most. From release 1.4 on it runs
  ten of the eleven runs of release 1.3 and the two mask runs, and
  ``+test=random +seed=2`` is left to ``make bench``, which runs all
  thirteen.

- At 1.6 GHz ``packed_ready`` into the packed output register's load
  select and ``vertex_valid`` into the enables of the input entry gates
  are closed against sign-off only, not against the routed margin of
  38 ps (section 16, findings 33 and 34).
- The skew is 49.2 ps of the 60 ps allowed at SS. The packed output
  register is clocked about 21 ps late on purpose and is the latest
  sink, 1.7 ps after the next (section 16.8, r17).
- At 625 ps sign-off read up to 17.8 ps less setup than the flow at
  single ends of trial T4b (finding 36), and 14.8 ps on the release
  layout, more than the 10.9 ps of release 1.3's layouts, and 11.8 ps
  less hold, more than the 10 ps hold margin allows for. Both ends keep
  over 85 ps of slack, and within 38 ps of zero the differences stay
  under the routed margins at both grades (section 12, record r16).
- The threshold swap sends some batches to bisection, since ends with no
  swapped cell on their paths, nets or clock nets lose up to 1.6 ps in a
  pass. The cause was not traced (r14, r15).
- Mutant 15 of sign-off's draw on release 2.0's RTL
  (``u_index_builder.port_reset`` stuck at 1) survives. Synthesis merges
  the reset nets, and the fault lands on the branch into the wake terms
  (``in_reset`` of ``psw``), so every unit gate stays awake and no output
  changes, as with mutant 15 of release 1.1. The same fault planted by
  hand in a copy of the RTL passed the ``masks`` and ``workload`` runs,
  and ``make check-unit-gates`` catches a gate held awake (case
  ``unit_gates_always_awake``).

- The frozen outline holds the netlist of release 2.1 at 64.95% at the
  floorplan, 66.9% placed and 67.9% routed, against the 62% start
  (section 9). The own utilization checks accept those listed figures
  alone (r17).
- Setup at 625 ps is +2.1 ps at SS on release 2.1's layout, against
  +16.0 ps on release 2.0's, at ``packed_ready`` into the packed output
  register's header pointer (r17).
- Mutants 11, 28 and 97 of sign-off's draw on release 2.1's RTL survive
  sign-off's bench. Mutant 11 holds off a position buffer bank's direct
  drain from its holding register, so rows take the path through the
  macro, and mutant 97 holds one hash bank's write register full, so
  that bank is reserved more often. Neither changes an output. Planted
  in every bank of a copy, mutant 97 took the rate sweep's lowest case
  from 0.943 to 0.875 and mutant 11 changed no rate. The own check ``make
  check-buffer-schedule`` binds schedule monitors into the banks and
  fails on both (cases ``schedule_parked_held`` and
  ``schedule_drain_off``). Mutant 28, one bank's write-register term left
  out of the reservation, fails ``make bench``, whose ``repeat`` run trips
  the bank's overflow assertion (simulator exit 1).

15. Spare Cells and ECOs
========================

From release 1.3 the base layers carry spare cells, so that a late
functional change can be made in metal alone. Release 1.4 makes one such
change, the lane-mask rule of section 15.6, as a metal-only ECO on the
routed database of release 1.3. This section is the plan of both.
Release 1.4 builds from its own commit (``ffee33d``). Release 2.0 holds
the change in its RTL and keeps the spare plan, and the ECO stage stays
as the procedure for a later metal fix of release 2.0.

15.1 Spare group
----------------

Spares are placed in groups of 16 cells. A group holds two-input gates
of both polarities, complex gates, drivers, a delay cell for hold, a flop
and its own tie cells. One group builds a function of up to four inputs
with two product terms in two levels (NAND-NAND or NOR-NOR, or one level
less with the complex gates). A larger change takes gates from the
neighbouring groups.

====================  ======  ==========  ==================================
Cell                  Count   Width (um)  Use in an ECO
====================  ======  ==========  ==================================
``NAND2x1``           2       0.324       sum of products, NAND-NAND
``NOR2x1``            2       0.324       product of sums, NOR-NOR
``AOI21x1``           1       0.432       two levels in one cell
``OAI21x1``           1       0.432       two levels in one cell
``AND2x2``            1       0.324       non-inverting AND
``OR2x2``             1       0.324       non-inverting OR
``XOR2x1``            1       0.648       compare and parity
``INVx2``             2       0.216       polarity
``BUFx4``             1       0.378       a driver for a longer net
``HB2xp67``           1       0.270       hold delay on a new short path
``DFFHQNx1``          1       1.080       a new state bit
``TIELOx1``           1       0.162       ties the group's inputs; a 0
``TIEHIx1``           1       0.162       a 1
====================  ======  ==========  ==================================

A group is 5.94 um of row, 1.60 um2. Every spare is an LVT cell, like
most of the logic, and stays LVT: the threshold swap leaves the spares
alone, so that an ECO path is as fast as the logic around it. Against
RVT spares this costs about 10 uW of leakage at SS for all groups.

15.2 Count and spread
---------------------

The routed layout of release 1.2 has 85,190 standard cells (r09). At
1.5% that is 1,278 spares, or 80 groups of 16. The groups stand on a
grid of 10 columns and 8 rows over the core, whose pitch, 23.33 x 24.30
um, follows from the core of 233.28 x 194.40 um and sqrt(45,350 / 80)
= 23.8 um, and whose 10:8 shape follows the core's 1.2:1. Each group is
placed at the free row position nearest to the centre of its grid cell,
found by query of the rows, the macros with their halos and the placed
cells, and is then legalized with the other cells. A centre on a macro
thus moves to the macro's edge or channel, where the logic beside the
macro stands. Every grid cell keeps its group, which gives 80 groups,
1,280 spares. No point is moved or added for the change of section 15.6.

The spares add 128.3 um2 of cell area (0.96%) and 0.2 points of routed
utilization (r11). They count in every figure where cells count: cells,
utilization, SLVT share, leakage and idle power. In the routed layout of
release 1.3 every standard-cell row position has a spare of each type
within 20.2 um where its grid cell's centre is free, and within 27.9 um
where that centre lies on a macro (r11, sampled every 1.08 um along
every fourth row). The floorplan check bounds the first distance by half
a grid cell's diagonal, a quarter of the smaller pitch and half a group's
width (25.6 um), and the second by two pitches (48.6 um).

15.3 Ties, outputs, clocks and scan
-----------------------------------

Every input of a group, the flop's data input included, is tied to the
group's ``TIELOx1``. Outputs are left open. The tie cell and the
``TIEHIx1`` stay in place for an ECO's constants. Spares other than the
flop are set ``dont_touch`` at insertion, so that repair, the tree
builder, the routed repair and the threshold swap keep them.

The spare flop is clocked in the base layers, from the unit clock (the
output of ``u_gate_unit``) of the unit that clocks the functional flop
nearest to it. The tree builder balances it with that unit's sinks, and
the flop stops with its unit at idle. A spare flop that an ECO uses
then needs no change of the clock tree, and runs on the clock of the
logic around it. A flop on the free clock would instead run at idle and
need its own branches of the free tree: a trial layout with 66 such
flops doubled the free tree from 49 to 99 buffers and raised the idle
power at TT from 0.98 to 1.68 mW. With the unit clocks, release 1.3
reads 1.11 mW (r11). An unclocked flop would join a clock net by hand
in an ECO, with a skew that no tree builder balanced. The flop is not ``dont_touch``, since the
tree builder stops on such a sink.

The spare flops are not scan flops and stand on no chain, since they
hold no state of the design. The full-scan check of the floorplan
exempts them by name and structure (data input on its group's tie net,
output without load), and fails on any other flop outside the chains. A
spare flop that an ECO uses stays outside the chains, which the ECO's
record lists.

15.4 ECO procedure
------------------

A functional change after the base layers are released is made as
follows. Each step is a script of the ECO stage (``make eco``).

1. The change is a patch in ``eco/`` to the RTL, the testbench and the
   reference model. The stage applies it to a copy in the build folder,
   so the committed sources stay those of the base release.
2. The routed database that the ECO starts from is held against the
   checksums of the base release's DEF and GDS, which its record gives
   and ``eco/`` keeps. The stage stops on a difference.
3. The patched RTL is synthesized with the base release's synthesis
   script and settings.
4. The patched netlist is compared with the base netlist register by
   register, over the registers that keep their names. The registers
   whose next state differs are the change, and the patched netlist gives
   each one's new next-state function over ports and registers. The
   equivalence check then proves the ECO netlist against the patched RTL
   as a whole.
5. The cut is at the changed registers' data pins. Each data pin leaves
   its net for a new net, which the new function drives, and registers
   with the same new function share that net. The function's inputs are
   taken where each source is buffered once: a port at the output of its
   input buffer, whose driver stays in place, and a register at ``Q``,
   or at ``QN`` read inverted, since the scan flops have ``QN`` only.
   Hold and repair buffers behind the old data pins that then drive
   nothing stay in place without a load, and the ECO report lists them.
   The stage stops with a message when a changed register has no driven
   data pin in the routed layout.
6. The new function is synthesized from the spare types alone, at
   several delay targets, and the mapping of least depth, then fewest
   gates, is kept and checked against the truth tables. Each gate is
   mapped, from the inputs on, to the nearest free spare of its type, by
   query of the database. A type whose nearest free spare lies over 14
   um away is left out, and the function is mapped again from the other
   types.
7. The spares' inputs leave the tie net for the new function's inputs,
   and the changed registers' data pins join the new function's outputs.
   No cell is added, removed, moved or resized, fill included.
8. The nets whose pins changed are routed again, on M2 to M5 with M1 for
   pin access, and every other net is held: in a scratch session its
   wiring stands as fixed special wiring, the changed nets are routed
   around it at twice the normal spacing, so that they add little
   coupling to the nets around them, and their wiring, at the default
   width, is spliced into the patched layout. The supply grid, the pins
   and every base layer stay.
9. The result is extracted and timed at SS and FF in both modes, beside
   the base, endpoint by endpoint. The stage places no delay cell: a new
   path that missed hold would fail the ECO's sign-off and take a spare
   delay cell in a second round. The hand-off views
   are written from the ECO database and read back by the view checks,
   and sign-off runs on the ECO configuration, whose frozen table starts
   from the base release's routed database.

15.5 ECO targets of release 1.4
-------------------------------

Set before the ECO's first run, for the change of section 15.6:

- spares used: at most 8, no cell added, removed, moved or resized;
- nets rerouted: at most 16;
- layers whose GDS shapes change: metal and via layers from M1 to M5
  only; the base layers, V5 and M6 to M9 unchanged;
- timing: sign-off setup and hold not negative in both modes at every
  corner, and no endpoint outside the changed paths losing more than
  2 ps against release 1.3. A changed path is one whose data or clock
  cone holds a net whose pins or wires changed.

15.6 The change of release 1.4: lane masks that are not contiguous
------------------------------------------------------------------

Up to release 1.3 a vertex beat whose lane mask is not contiguous from
lane 0 gives undefined output streams (Hollandite-PSW Interface, section
3.1). From release 1.4 such a mask is taken as its run of ones from lane
0: the lane at its lowest 0 bit and every lane above it are dropped, so
1101 is taken as 0001 and 0110 as 0000. A beat taken as empty follows
the rules of an empty beat: it ends the draw when it carries end of draw,
and is ignored otherwise. A configuration beat is unchanged.

The RTL takes the mask at the pin registers of ``psw_input``: each entry
stores lane ``l``'s bit as the AND of the mask bits 0 to ``l``. The
entries' mask bits 1 to 3 are the only registers whose next state
changes, and every later use of the mask sees the taken mask.

16. 1.6 GHz Speed Grade
=======================

Release 2.0 closes the layout of release 1.3 at 625 ps (1.6 GHz) in the
same outline, with the same pins, macro field and spare groups, and must
still pass sign-off of the 1.45 GHz grade. The stream ports keep their
external delays in ps. Every path inside the block thus loses 65 ps, and
the clock, reset and scan ports, budgeted at half the period, lose
32.5 ps. Timing is at SS with 5% OCV and the 10% derate on the SRAMs'
typical-only views, and a figure of a path that starts or ends at an SRAM
is an estimate. The layout of release 1.3 (r11) was timed again on its
routed database with sign-off's SS parasitics, which gives sign-off's
slacks within 0.7 ps. Trial T1 is the unchanged flow at 625 ps on the RTL
of release 2.0, and trial T2 adds the change of section 16.3. Trial slacks
are read with the flow's extraction after the routed repair and before the
threshold swap (section 16.4).

16.1 Internal Paths
-------------------

A path of the same layout keeps its delay and clock arrivals, so its
budget at 625 ps is its delay plus its slack at 690 ps, less 65 ps. The
flow closes a class when its delay is at most the budget less the 38 ps
that the routed repair keeps for extraction differences (section 12). The
worst path of each class in r11 and the worst slack of each class in the
trials are given below.

====================  ==================================================================================================  =====  =====  ======  =====  =====  =================
Class                 Worst path of r11                                                                                   Delay  Slack  Budget  T1     T2     Closed by
                                                                                                                          690    690    625     slack  slack
====================  ==================================================================================================  =====  =====  ======  =====  =====  =================
1 hash read, compare  ``u_hash.g_bank[1].u_bank.u_table.u_macro`` to ``u_hash.g_bank[1].u_bank.hit``                      548.1  49.8   532.9   34.2   69.5   sizing, threshold
1 stage buffer read   ``u_stage_buffer.g_memory[7].u_memory.u_macro`` to ``u_stage_buffer.g_queue[3].entry_word[197]``    243.8  348.5  527.3   289.9  291.9  as placed
1 index buffer read   ``u_index_builder.g_memory[3].u_memory.u_macro`` to ``u_index_builder.g_queue[1].entry_beat[107]``  354.2  223.8  513.0   217.9  240.7  as placed
2 crossbar request    ``u_hash.queue_bank[1][3]`` to ``u_hash.g_bank[10].u_bank.h2_set[3]``                               573.5  46.9   555.4   36.3   26.8   sizing, threshold
2 crossbar return     ``u_hash.g_bank[15].u_bank.hit`` to ``u_hash.g_outcome[20].stored_slot[3]``                         579.5  42.8   557.3   17.6   26.9   sizing, threshold
2 insert, SRAM        ``u_hash.h5_bank[2][2]`` to ``u_hash.g_bank[15].u_bank.u_table.u_macro``                            532.0  43.8   510.8   34.8   37.6   sizing, threshold
2 insert, valid bits  ``u_hash.h5_bank[0][3]`` to ``u_hash.g_bank[10].u_bank.g_valid[3].group_bits[48]``                  582.8  45.0   562.8   68.6   45.9   sizing, threshold
3 packer offset loop  ``u_packer.sum_total[1]`` to ``u_packer.offset[7]``                                                 578.5  47.6   561.1   74.2   76.1   sizing, threshold
4 delta coder         ``u_emitter.emit_position[26]`` to ``u_delta.code_width[7]``                                        580.3  41.6   556.9   4.4    18.2   sizing, threshold
4 quantizers          ``u_input.configuration_exponent[0]`` to ``g_lane[1].u_quantizer.stage1_fixed[12]``                 572.5  38.0   545.5   6.2    18.6   sizing, threshold
5 emitter             ``u_hash.result_mask[1]`` to ``u_emitter.emit_position[133]``                                       542.0  34.1   511.1   62.7   62.5   sizing, threshold
====================  ==================================================================================================  =====  =====  ======  =====  =====  =================

The SRAM read of the hash compare takes 239.8 ps (218 ps and the derate),
which leaves 293.1 ps for the valid bit multiplexer, the 20-bit compare
and the hit register, and trial T2 takes 227.8 ps there. Every class but
the two buffer reads exceeds its budget in r11, by 15.2 to 30.9 ps,
because r11 was repaired only to 38 ps at 690 ps and then swapped down to
that margin. With the flow's extraction, its classes read +39.6 ps (delta
coder) to +132.6 ps (packer offset loop) before the swap, and the emitter
went from +111.0 to +38.1 ps, where its path holds an RVT ``AO32x1`` of
94.3 ps.

The table above does not hold every group of paths. Release 1.3 has
5,741 setup ends under 65 ps at 690 ps, in 172 groups by start and end
register, each of which misses 625 ps if its path stays as it is. The
groups outside the table with the least slack are given below, with
sign-off of trial T4b at 625 ps.

=====================================================================  ======  ========  =========
Group, start to end register                                           r11     r11 at    T4b at
                                                                       690 ps  625 ps    625 ps
=====================================================================  ======  ========  =========
``u_input.header_count`` to ``u_packer.word_data`` (draw header)       +35.0   -30.0     +40.5
``u_input.read_slot_data`` to ``u_input.configuration_base``           +37.4   -27.6     +37.5
``u_index_builder.pending_flush`` to ``u_input.credits``               +40.9   -24.1     +27.0
``u_stage_buffer.fetch_position`` to the staging SRAM address          +41.5   -23.5     not read
``u_hash.in_bank``, ``in_set`` to ``u_hash.queue_leader`` (repeat      +42.4   -22.6     +13.1
filter)
``u_hash.read_h3`` to ``hash_awake`` and ``emitter_awake`` (wake       +42.9   -22.1     +35.0
flags)
=====================================================================  ======  ========  =========

The repeat filter, part of the hash window advance, is the worst
internal group of trial T4b, 24.9 ps under the routed margin. Every
class and group is positive at sign-off of the trials, and none needs an
RTL change.
Several fall short of the 38 ps margin because the routed repair stopped
early. In trial T1 its setup steps changed no cell while the port path of
section 16.3 failed. In trial T2 it resized 347 cells and stopped at
+11.6 ps, where a further step cost more area than its default trade-off
allows, with 11,855 um2 of the core still free. A higher price of period
in area for every repair step (trial T4, ten times the default) read
-18.5 ps at placement, against +13.6 ps without it (trial T4b), so the
price stays at its default. The repairs at
placement, after the tree and after global route aim at 30 ps instead of
10 ps, so that the routed repair starts nearer its margin of 38 ps: with
them the routed repair ended at +4.6 ps on the port path of section 16.3
(trial T4b), and without them at +1.4 ps (trial T5).

16.2 Port Paths
---------------

The external delays leave 625 - 280 - 20 = 325 ps from the mean clock
arrival on the vertex interface, 295 ps on the index stream and
625 - 380 - 20 = 225 ps on the packed stream, less the setup of the
capturing cell and the time by which its clock precedes the mean. The scan
ports have 625 - 312.5 - 20 = 292.5 ps, ``rst_n`` a maximum delay of
312.5 ps into the synchronizer, and ``clk`` carries no data path. A ready
input into a clock gate's enable has the least room, because the gate is
clocked ahead of its flops by the depth of their tree (110 to 130 ps in
trial T1) and an ``ICGx2`` needs 52 ps of setup. The vertex inputs and
``index_ready`` keep their gate enables, which their larger budgets carry.
The port paths are given below.

=======================  =========================================================================  =====  =====  ======  =====  =========
Path                     Worst path of r11                                                          Delay  Slack  Budget  T2     Closed by
                                                                                                    690    690    625     slack
=======================  =========================================================================  =====  =====  ======  =====  =========
vertex inputs            ``vertex_valid`` to the enable of ``u_input.g_entry[0].u_gate_entry``      122.6  42.4   100.0   36.2   sizing
``vertex_ready``         ``u_input.vertex_ready`` to the pin                                        247.7  132.9  315.6   98.2   as placed
``index_ready``          ``index_ready`` to the enable of ``u_index_builder.u_gate_output``         149.5  44.6   129.1   37.4   sizing
index outputs            ``u_index_builder.index_valid`` to the pin                                 243.9  82.4   261.3   71.3   as placed
``packed_ready``, gate   ``packed_ready`` to the enable of ``u_stage_buffer.u_gate_output``         87.5   41.7   64.2    none   RTL, 16.3
``packed_ready``, loads  the 272 load selects of trial T2                                                                 12.8   RTL, 16.3
packed outputs           ``u_stage_buffer.packed_data[32]`` to the pin                              203.0  35.0   173.0   33.8   sizing
scan inputs              ``scan_in[2]`` to ``g_lane[2].u_position_buffer.g_bank[0].hold_data[46]``  179.9  78.9   226.3   77.5   as placed
``scan_out``             ``u_input.issue_position[107]`` to ``scan_out[2]``                         267.7  28.5   263.7   32.7   sizing
``rst_n``                ``rst_n`` to ``u_sync.stage1``                                             31.1   277.4  276.0   257.9  as placed
=======================  =========================================================================  =====  =====  ======  =====  =========

16.3 RTL Change of the Stage Buffer
-----------------------------------

In trial T1 ``packed_ready`` reached the enable of
``u_stage_buffer.u_gate_output``, whose clock pin is reached 182 ps after
the edge while its 256 flops are clocked at about 300 ps. That left
42.7 ps for the pin, the input buffer, an inverter, an ``AOI21x1`` and a
buffer, which took 67.7 ps. The flow's routed report read -33.2 ps
(-25.0 ps with the constraints read again on the routed tree). No sizing
mends it, since the gate is early by the delay of the tree that it drives.

Both gates of the output register therefore open whenever a word waits
(``queue_nonempty``), and the load term, which holds ``packed_ready``,
selects at the flops' inputs. ``u_gate_output`` clocks the 256 data flops
and ``u_gate_position`` the output position, the header pointer and the
header flag. The function is unchanged, because a load implies a waiting
word. The hash unit and its five-cycle window are not touched, no cycle is
added, and the change must pass the locked testbench. It costs a load
multiplexer at each of the 256 + 16 flops (71,694 cells after synthesis in
trial T2, against 70,827 in trial T1). These flops are also clocked in
every cycle in which a word waits while the stream stalls, which neither
the ``idle`` nor the ``workload`` run contains.

In trial T2 the path from ``packed_ready`` to the 272 load selects is the
worst of the layout: +11.6 ps at placement, +12.8 ps after the routed
repair and -2.8 ps in the flow's final report (TNS -85.0 ps). Of its
budget of 172.3 ps it takes 159.5 ps: 26.3 ps in the pin and input buffer,
19.1 ps in the load term (``OAI21x1``), 82.7 ps in four stages of the
select tree, which runs from the pin at the south end of the east edge
along the 191 um of data pins, and 31.4 ps in the ``AO22x1`` multiplexer.
It must lose 25.2 ps to meet the routed margin. Behind the two gates a
word waits at every clock edge, so the load select is
``~packed_valid | packed_ready`` alone, and ``queue_nonempty`` leaves
the port path. The load term becomes a two-input gate (an ``OR2x6`` in
trial T4b) in place of the ``OAI21x1``. Taking ``packed_ready`` as the
last select of a second multiplexer would remove that gate as well, at
the cost of 272 more multiplexers, and was not done. In trial T4b
sign-off reads +4.2 ps on this path at 1.6 GHz, where the capturing flops
are clocked 30 ps ahead of the reference register of the port delays.

The register's outputs reach the east pins with slack to spare, and its
two gates drive nothing else. After the tree, a ``BUFx4f`` at the clock
pin of each gate therefore moves the register's capture later. With it,
sign-off at 1.6 GHz reads +15.3 ps of setup and +7.2 ps of hold on the
layout (trial T6), against +4.2 ps and +9.5 ps without it (trial T4b).
Hold on these ends is the smaller side, because ``packed_ready`` has no
minimum input delay and the routed repair left them at +4.1 ps with the
flow's extraction. The buffers add about 6 ps to the skew of the tree
(section 16.5).

16.4 Threshold Flavours
-----------------------

The SLVT share of the own check and the cell leakage at SS of the flow's
report are given below, before and after the threshold swap.

======  ===========  ==========  ==============  =============
Layout  SLVT before  SLVT after  Leakage before  Leakage after
======  ===========  ==========  ==============  =============
r11     21.63%       9.09%       2.022 mW        0.890 mW
T1      29.43%       17.02%      2.432 mW        1.340 mW
T2      25.83%       14.72%      2.318 mW        1.257 mW
======  ===========  ==========  ==============  =============

The plan aims at no more than 30% SLVT before the swap, so that the limit
of 35% holds even if the swap changes nothing, and about 15% after it.
After the swap, trial T2 leaks 0.37 mW more than r11 at SS. The floor of
the swap was the lesser of 38 ps and the worst slack it starts from. In
trial T1, which started at -33.2 ps, it took TNS from -33.2 to
-21,992.8 ps, and in trial T2 it left most internal classes at +11.2 to
+11.6 ps. The swap therefore keeps each setup end where it starts: an end
at 38 ps or more stays there, and an end under the margin loses at most
0.5 ps. A batch that breaks either rule is undone on the failing paths.
In trial T4b the swap started at +4.6 ps and ended at +4.6 ps, with 1.33
mW of leakage at SS against 2.15 mW before it.

16.5 Hold and Clock Tree
------------------------

Hold does not depend on the period. The routed repair mends hold in each
round after the setup steps that add SLVT cells, and the swap only slows
cells. Trial T2 reads +10.0 ps of hold after the routed repair, against
+9.6 ps at FF at sign-off of r11. Its hold cells take 3.67% of the cell
area (2.04% at SRAM inputs, 0.08% on scan paths, 1.55% at other flops),
against 2.54% in r11, which leaves 3.3 points to the limit of 7%.

The tree, its gates and the builder's settings stay those of section 6.3.
The own clock report and the largest slews at inputs on clock nets at SS,
on the final layouts, are given below.

=========================================  ===============  ===============
Figure                                     r11              T2
=========================================  ===============  ===============
insertion and skew, SS                     319.7, 44.5 ps   325.2, 51.4 ps
insertion and skew, FF                     193.7, 30.9 ps   194.3, 32.0 ps
SRAM clock pins against the flop mean, SS  -17.0 to 9.0 ps  -18.8 to 5.1 ps
slew at flop and SRAM clock pins           50.9, 31.1 ps    51.8, 31.4 ps
slew at gate clock pins and buffer inputs  79.9, 82.2 ps    80.9, 83.9 ps
=========================================  ===============  ===============

Insertion keeps 54.8 ps to its limit of 380 ps and skew 8.6 ps to its
limit of 60 ps. The constraints set no slew limit on clock paths, and the
tree keeps its aim of about 50 ps at the register clock pins.

16.6 Power and IR Drop
----------------------

The power at 1.6 GHz is estimated below from the own idle-power check and
sign-off's IR analysis of r11. Switching and internal power are scaled by
690 / 625, and cell leakage by the ratio of trial T2 to r11 after the swap
(1.41). The SRAMs enter the IR analysis with 54.1 mW from their Liberty at
TT, scaled in the same way, and with 2 mW each on top, which stay. The
drops are scaled by the total power, and would be 1.62% and 1.23% if
scaled by the whole 690 / 625. With the leakage of trial T2 before the
swap the idle ratio at SS would be 10.18%.

===============================  ===============  =================
Figure                           r11, 1.45 GHz    Estimate, 1.6 GHz
===============================  ===============  =================
full-load cell power, TT and SS  36.15, 30.03 mW  39.95, 33.47 mW
idle cell power, TT              1.11 mW, 3.06%   1.26 mW, 3.16%
idle cell power, SS              1.81 mW, 6.02%   2.31 mW, 6.91%
power in the IR analysis         161.8 mW         170.7 mW
static drop, VSS and VDD         1.47%, 1.11%     1.55%, 1.17%
===============================  ===============  =================

Both ratios stay under the limit of 15%, and both rails under 3%.

16.7 Floorplan
--------------

The outline, the pins and the spare plan of section 15 stay, and so does
the macro placement. In trial T2 the paths out of the SRAMs keep +69.5 ps
or more and the paths into them +23.6 ps or more (a position buffer
address). The wires between cells take 12.1 to 51.3 ps of the crossbar and
insert paths, and the only failing paths lie at the packed pins.

16.8 Status
-----------

Release 2.1's layout (r17) is the flow of release 2.0, trial T6 with the
swap's tolerance at 2 ps, in the frozen die of section 9. It gives
SIGNOFF PASS at 1.6 GHz with +2.1 ps of setup and +7.2 ps of hold, and at
1.45 GHz with +67.1 ps and +7.2 ps. Its own checks at the two grades are
given in the README and in record r17. The items below stay open at
1.6 GHz.

- The worst setup end is ``packed_ready`` into the packed output
  register's header pointer (``u_stage_buffer.header_read[2]``) at
  +2.1 ps. The ``packed_ready`` loads and the ``vertex_valid`` gate
  enables (+26.5 ps) are closed against sign-off, not against the routed
  margin of 38 ps (findings 33 and 34).
- The skew is 49.2 ps of the 60 ps allowed at SS, from the reset
  synchronizer's last flop (301.5 ps) to the packed output register's
  data flops (350.7 ps), which are clocked 21.1 ps behind the flop mean
  on purpose. The latest other sink, a hash bank's write register, is
  reached at 349.0 ps, so the late clock adds 1.7 ps to the skew. The
  register's header pointer is clocked 4.6 ps behind the mean.
- The routed repair ends short of its margin at several path groups (the
  flow's ECO closed at +7.7 ps of setup), so the swap keeps those ends
  where they start (section 16.4).
