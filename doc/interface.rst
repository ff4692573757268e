==========================================================
Hollandite-PSW Interface
==========================================================

.. Interface of the position stream writer, bit-exact

1. Overview
===========

The block ``psw`` takes four transformed vertices per cycle on the vertex
input, removes vertices whose index was seen recently in the same segment,
and writes the positions of the remaining vertices as a bit-packed stream.
Every vertex also leaves a 16-bit reference on the index stream. All
interfaces are synchronous to ``clk``. Bit 0 of every field is its least
significant bit.

The built configuration has ``LANES`` = 4. The lane count sets the width of
the vertex input (``LANES`` x 128 data bits). Only 4 is built and tested.

2. Ports
========

The ports are listed in the table below. Every output is driven by a
register. Every input is registered at the pin except ``index_ready`` and
``packed_ready``, which control the load of the output registers directly.

=================  ===  =====  ========================================================
Port               Dir  Width  Description
=================  ===  =====  ========================================================
``clk``            in   1      Clock, 690 ps in functional mode, 10 ns in scan shift
``rst_n``          in   1      Reset, active low, asynchronous to ``clk``
``vertex_valid``   in   1      Vertex beat valid
``vertex_ready``   out  1      Vertex beat ready
``vertex_data``    in   512    Four vertices, or a configuration beat
``vertex_side``    in   16     Sideband
``index_valid``    out  1      Index beat valid
``index_ready``    in   1      Index beat ready
``index_data``     out  128    Eight references
``packed_valid``   out  1      Packed word valid
``packed_ready``   in   1      Packed word ready
``packed_data``    out  256    Packed word
``packed_header``  out  1      The packed word is a draw header
``scan_en``        in   1      Scan shift enable, 0 in functional mode
``scan_in``        in   16     Scan chain inputs
``scan_out``       out  16     Scan chain outputs, 0 in the RTL
=================  ===  =====  ========================================================

All three streams use the usual valid/ready handshake. A transfer takes
place on a rising edge of ``clk`` at which valid and ready are both 1. Once
the block asserts ``index_valid`` or ``packed_valid`` it holds the valid and
the data unchanged until the transfer. The block may lower
``vertex_ready`` in any cycle, and does not look at ``vertex_data`` or
``vertex_side`` unless ``vertex_valid`` is 1. The source may lower
``vertex_valid`` or change the beat before it transfers. The block takes
the beat present at the transfer edge.

3. Vertex Input
===============

3.1 Vertex beat
---------------

A beat with ``vertex_side[4]`` = 0 is a vertex beat. Lane ``l`` occupies
``vertex_data[128l+127:128l]`` as shown below. The three coordinates are
IEEE 754 single precision values.

===========  =========  =================================
Bits         Field      Description
===========  =========  =================================
[31:0]       index      Vertex index, unsigned
[63:32]      x          Screen-space x, FP32
[95:64]      y          Screen-space y, FP32
[127:96]     z          Depth, FP32
===========  =========  =================================

The sideband has the following fields.

===========  ==============  ====================================================
Bits         Field           Description
===========  ==============  ====================================================
[3:0]        lane mask       Lane ``l`` holds a vertex when bit ``l`` is 1
[4]          configuration   1 for a configuration beat
[5]          end of draw     The beat ends the current draw
[15:6]       reserved        Ignored
===========  ==============  ====================================================

The lane mask should be contiguous from lane 0 (0000, 0001, 0011, 0111
or 1111). Up to release 1.3 any other mask gives undefined output streams.
From release 1.4 such a mask is taken as its run of ones from lane 0: the
lane at its lowest 0 bit and every lane above it are dropped, so 1101 is
taken as 0001 and 0110 as 0000. A beat whose mask is taken as empty
follows the rules of an empty beat below. Vertices are in
program order by beat, then by lane. A partial beat may appear anywhere in
a draw.

A draw is the run of vertices from the first vertex after reset or after
the end of the previous draw, up to and including the beat that carries
end of draw. The draw ends after the last vertex of that beat. A beat with
an empty mask and end of draw ends the current draw. If no draw is open,
that beat is a draw with no vertices. A beat with an empty mask and neither
flag is ignored.

3.2 Configuration beat
----------------------

A beat with ``vertex_side[4]`` = 1 is a configuration beat. Its lane mask
and end-of-draw bit are ignored. It loads the configuration registers
(section 7) from the fields below.

===========  ================  ==============================================
Bits         Field             Description
===========  ================  ==============================================
[31:0]       minimum x         Per-draw minimum of x, FP32
[63:32]      minimum y         Per-draw minimum of y, FP32
[95:64]      minimum z         Per-draw minimum of z, FP32
[103:96]     exponent x        Grid exponent of x, signed
[111:104]    exponent y        Grid exponent of y, signed
[119:112]    exponent z        Grid exponent of z, signed
[127:120]    reserved          Ignored
[191:128]    stream base       Stream base address, copied to the header
[207:192]    draw number       Number of the next draw
[511:208]    reserved          Ignored
===========  ================  ==============================================

A configuration beat takes effect for the vertices after it and for the
header of the next draw. Vertices already accepted are quantized and
headed with the configuration that was in effect when they were accepted.
If a draw is open when a configuration beat arrives, the configuration beat
first ends that draw, exactly as an empty beat with end of draw would.

4. Processing
=============

4.1 Segments and slots
----------------------

Every draw is divided into segments of 16,384 vertices. Vertex ``k`` of a
draw (counted from 0) starts a segment when ``k`` mod 16,384 is 0. Each
segment has its own hash table and its own slot count, so a reference never
points into another segment.

4.2 Hash table
--------------

The outcome of every vertex equals that of the sequential procedure below,
applied to the vertices one at a time in program order, whatever the input
gaps, the output stalls and the internal timing.

The index is folded into a bank, a set and a tag:

::

   h    = index[11:0] ^ index[23:12] ^ {4'b0000, index[31:24]}
   set  = h[11:4]
   bank = h[3:0] ^ T[set]
   tag  = index[31:12]

T is a fixed table of 256 four-bit bank offsets, listed below with the
offsets of sets 16r to 16r + 15 in row r. Bank and set together give h
back, so which indices share an entry depends on h alone, and T only
spreads neighbouring vertices of a mesh over the banks.

::

     0- 15  e 8 6 0 8 1 9 4 1 9 8 9 2 e 4 1
    16- 31  a f 3 8 6 0 e 0 5 1 d 7 5 2 e 0
    32- 47  5 d a 4 8 f e 3 6 a 3 9 5 2 f 1
    48- 63  5 c 4 7 b 0 4 6 5 2 e a 1 5 6 2
    64- 79  c d f d 1 a c 4 a 4 c 0 a 1 6 b
    80- 95  f 4 d f 4 7 4 5 f b e c b 0 e 9
    96-111  8 d 3 a 4 8 3 f b 1 f 9 2 a b 1
   112-127  9 b 1 d 3 f 2 6 1 5 d b f 6 d c
   128-143  5 8 3 6 8 2 3 f c b d 4 6 c f 5
   144-159  7 2 c f 2 9 e c 2 5 f d c 5 9 f
   160-175  4 9 2 a e 3 4 2 f 1 b e f 8 0 e
   176-191  5 8 6 5 f d b 0 d 8 c f 2 a 6 1
   192-207  2 3 5 9 e 3 9 3 e 0 4 f d 7 f 7
   208-223  c 7 4 9 4 f 4 6 a 1 2 5 1 2 e a
   224-239  b a 2 4 d 8 1 a 2 5 9 5 2 c 0 1
   240-255  f a 1 9 1 7 5 6 0 9 2 a 6 f 6 a

The table has 16 banks of 256 sets. Each entry holds a tag, a 14-bit slot
and a valid bit. The procedure for one vertex is:

1. If the vertex starts a segment, clear every valid bit and set the slot
   count to 0.
2. Read the entry at (bank, set). If it is valid and its tag equals the
   vertex's tag, the vertex is a hit and its slot is the entry's slot. The
   table is unchanged.
3. Otherwise the vertex is new. Its slot is the slot count, which then
   increments. The entry at (bank, set) is replaced by the vertex's tag and
   slot, and marked valid.

The table is direct-mapped. Because the tag and the fold determine the
index exactly, a hit means that the same index was seen earlier in the
segment and is still in its set.

4.3 Quantization
----------------

Each coordinate ``c`` of a vertex (x, y or z) is quantized with the minimum
``m`` and exponent ``e`` of its component in the configuration in effect.
The result ``q`` is an unsigned 16-bit value near (c - m) / 2^e.

First both ``c`` and ``m`` are converted to fixed point with eight fraction
bits below the grid step:

::

   F(v) = floor(v * 2^(8 - e))

computed exactly from the FP32 value and then saturated to the signed
26-bit range, -2^25 to 2^25 - 1. A value with a zero exponent field (zero
or subnormal) converts to 0. A value with an exponent field of 255
(infinity or NaN) saturates in the direction of its sign bit.

Then:

::

   D = F(c) - F(m)
   q = clamp(round_half_even(D / 256), 0, 65535)

where round_half_even rounds to the nearest integer and a tie to the even
one. The quantized position is ``{qz, qy, qx}``, 48 bits.

4.4 Delta coding
----------------

Only new vertices are coded. Each is coded against the previous new vertex
of the same draw, and the first of a draw against (0, 0, 0). For each
component:

::

   d = (q - q_previous) mod 2^16          (taken as a signed 16-bit value)
   z = (d << 1) ^ (d >>> 15)              (zigzag, 16 bits)

The field width ``w`` is the number of significant bits of the largest of
the three zigzag values, from 0 (all three are 0) to 16.

5. Index Stream
===============

Every vertex produces one 16-bit reference, in program order. A beat holds
eight references, reference ``k`` in ``index_data[16k+15:16k]``.

================  ===================  ====================================
Code              Meaning              Fields
================  ===================  ====================================
``00`` + slot     hit                  [13:0] slot of the earlier vertex
``01`` + slot     new                  [13:0] slot given to this vertex
``10`` + any      not used             never sent
``16'hFFFF``      pad                  end of draw
================  ===================  ====================================

Bits [15:14] hold the code. The references of a new vertex in a segment
count its slots up from 0, so the consumer can check them.

Every draw ends with at least one pad. After the last reference of a draw,
the rest of its beat is filled with pads. If the draw's vertex count is a
multiple of eight (zero included), one beat of eight pads follows its last
reference. The next draw starts in a new beat. A consumer starts a new
draw, and a new segment, at the first reference after a pad, and a new
segment within a draw after every 16,384 references.

6. Packed Stream
================

6.1 Draw layout
---------------

Each draw occupies whole 256-bit words. It starts with one header word,
marked by ``packed_header`` = 1. The records of its new vertices follow in
program order, from bit 0 of the next word, back to back at bit
granularity. Bit ``p`` of a draw's record bits lies in bit ``p`` mod 256 of
its ``p`` / 256-th word after the header. The bits after the last record
up to the end of its word are 0. A draw with no new vertices has only its
header word. ``packed_header`` is 0 on every other word.

6.2 Header word
---------------

The header word carries the configuration in effect when the draw
started.

===========  ================  ===========================================
Bits         Field             Description
===========  ================  ===========================================
[63:0]       stream base       From the configuration
[79:64]      draw number       Draw number of this draw
[95:80]      reserved          0
[127:96]     minimum x         FP32, from the configuration
[159:128]    minimum y         FP32
[191:160]    minimum z         FP32
[199:192]    exponent x        Signed
[207:200]    exponent y        Signed
[215:208]    exponent z        Signed
[255:216]    reserved          0
===========  ================  ===========================================

The first draw after a configuration beat takes the beat's draw number,
and each later draw one more, modulo 2^16. After reset the first draw is
number 0.

6.3 Record
----------

A record is ``5 + 3w`` bits long, from 5 to 53 bits, with the fields below
from its first bit.

===================  =======  =======================================
Bits (from start)    Width    Field
===================  =======  =======================================
[4:0]                5        field width ``w``, 0 to 16
[5+w-1:5]            w        zigzag x
[5+2w-1:5+w]         w        zigzag y
[5+3w-1:5+2w]        w        zigzag z
===================  =======  =======================================

The consumer knows the number of records of a draw from the new
references of its index stream.

7. Configuration Registers
==========================

The block has no register port. Its only visible state is loaded by
configuration beats. Reset sets every field to 0 (minimum 0.0, exponent
0, base 0, draw number 0).

================  =====  ==================================================
Register          Width  Loaded from
================  =====  ==================================================
minimum x, y, z   3x32   Configuration beat bits [95:0]
exponent x, y, z  3x8    Configuration beat bits [119:96]
stream base       64     Configuration beat bits [191:128]
draw number       16     Configuration beat bits [207:192], then +1 per draw
================  =====  ==================================================
 
8. Ordering and Conflicts
=========================

The outcomes where requests meet on one resource are listed below.

=============================================  ===========================================
Case                                           Outcome
=============================================  ===========================================
Two vertices of one beat or issue on one       As the sequential procedure: the first is
bank and set                                   looked up first, the second sees its insert
A lookup and an insert in flight on one set    As the sequential procedure in program
                                               order
A repeat of an index after its set was         New, with a new slot (the entry was
replaced                                       replaced)
A segment start in mid-beat                    The vertices after it use the new segment
A configuration beat with a draw in the        Earlier vertices keep the old configuration
pipeline
A configuration beat inside an open draw       Ends that draw first
``index_ready`` low, ``packed_ready`` high     The packed stream continues while fewer
                                               than 2,048 references (256 index beats,
                                               pads included) wait on the index stream
``packed_ready`` low, ``index_ready`` high     The index stream continues while fewer than
                                               512 words, or fewer than 20 short draws,
                                               wait on the packed stream
=============================================  ===========================================

Beyond those amounts ``vertex_ready`` may fall. The staging buffer marks
at most 16 header words and the header queue holds four more draws, so
with ``packed_ready`` low and many short draws the input can stall after
20 draws, before the staging buffer is full. In the testbench's stall
runs the input stalled with 2,144 references (268 index beats) and 532
packed words undelivered. Either stream can hold the other once its buffer is
full, so neither consumer may wait for the other stream to advance.

No reference, record or word is ever lost, repeated or reordered by a
stall. The order between the two output streams is free: a reference may
leave before or after the record of its vertex. No latency is specified.
An index beat leaves once its eight references are known or its draw has
ended, and a packed word once it is full or its draw has ended.

9. Reset
========

``rst_n`` is sampled by a two-stage synchronizer. The port handshake
registers (``vertex_ready``, ``index_valid``, ``packed_valid``) take the
synchronized reset one edge before the rest of the logic. Counting the
rising edges of ``clk`` from the first edge at which ``rst_n`` is sampled
low as edge 1:

=========  ===============================================================
Edge       Effect
=========  ===============================================================
1          first synchronizer stage low
2          second synchronizer stage low, port reset active
3          ``vertex_ready``, ``index_valid``, ``packed_valid`` become 0
4          every other register is reset (logic reset)
=========  ===============================================================

No transfer completes at edge 4 or later while the reset is held. A beat
accepted at edges 1 to 3 is discarded. An output word transferred at edges
1 to 3 is the stream's next word, as without the reset. Release follows the same count from
the first edge at which ``rst_n`` is sampled high: the logic takes its last
reset at edge 3, ``vertex_ready`` is 1 after edge 3, and the first input
beat can transfer at edge 4.

The minimum reset length is three cycles of ``clk`` with ``rst_n`` low,
so that at least two edges sample it low through the synchronizer. A reset
clears every pipeline stage, every queue, the hash table's valid bits, the
configuration registers and the draw and segment state in one edge. The
SRAM contents need no initialization. A reset discards all data in flight,
and the next draw after reset starts with its header and a new segment.

10. Scan
========

In scan shift ``scan_en`` is 1 and the 16 chains shift from ``scan_in[i]``
to ``scan_out[i]`` on each rising edge of ``clk``. The chains are inserted
after synthesis, so ``scan_out`` is 0 in the RTL. Every register clock gate
is open during shift, and every SRAM clock and enable is held off.
Shift overwrites every register, so a reset must follow before functional
use.
