============================
Ludington-GDEC Specification
============================

1 Design
========

Ludington-GDEC decodes range-coded meshlet attribute streams into packed
128-bit vertices for primitive assembly. It reads each stream from the L2
over a 256-bit AXI4 read port, splits it across decode lanes that retire one
symbol a cycle each, rebuilds position, texture coordinates and a normalized
normal for every vertex, and sends two vertices a beat on a 256-bit
valid/ready port. Software starts and watches the streams through an AHB-Lite
register file on its own clock. The block is built in ASAP7 for a core clock
of 1.2 GHz (833.3 ps).

Four identical slices are hardened once and placed four times, in pairs on
either side of a central spine. The spine is the logic of the top level. The
two levels are listed below, named as their sign-off configurations are.

============  ==========  ====================  ===============  ==========================================
Level         Top module  Placed as             Planned cells    Macros
============  ==========  ====================  ===============  ==========================================
gdec_slice    gdec_slice  u_slice0 to u_slice3  70,000           16 fakeregfile_64x64, 1 fakeregfile_128x64
gdec          gdec        top                   25,000 (spine)   4 gdec_slice
============  ==========  ====================  ===============  ==========================================

The sizing parameter is ``LANES``, the number of decode lanes in a slice. It is
planned at 4 and may be set to 2, 3 or 4 after the first synthesis, to bring a
slice nearest 70,000 cells. The slices are instantiated without a parameter
override, so ``LANES`` is the default of ``gdec_slice``. Each lane owns four
model macros, so a slice holds 4 x ``LANES`` + 1 SRAMs. The first synthesis
gave 79,850 cells a slice at ``LANES`` = 4 and 63,477 at ``LANES`` = 3, so
``LANES`` is 3 (runs table, run 01). A slice then holds 13 SRAMs and the block
52. The stream format depends on ``LANES``.

The SRAMs are the kit's two-port register files. Each has one synchronous read
port (``rclk``, ``ren_in``, ``raddr_in``, ``rdata_out``) and one synchronous
write port (``wclk``, ``wen_in``, ``waddr_in``, ``wdata_in``, ``wmask_in``).
Read data appears 218 ps after the read clock edge and is held until the next
read. Setup and hold at the inputs are 50 ps each. The kit ships a typical view
only, so every figure that rests on SRAM timing is an estimate.

The block holds about 305,000 cells. The cell counts here and the sizes in
section 9 are planned values, and the runs table holds the measured ones.


2 Stream format
===============

The format below is bit exact. It binds the RTL, the reference model and every
test stream. The model and the case generator take ``LANES`` as a parameter.

2.1 Descriptor and words
------------------------

A stream belongs to one slice and is started by that slice's descriptor: a
base address, a length in 128-byte lines and a layout. The base is 128-byte
aligned. The stream is a sequence of 64-bit words. Word w lies at byte address
base + 8w, little-endian, and word 0 of a 256-bit AXI beat is
``rdata[63:0]``. A word is split into four 16-bit chunks, and chunk j of a
word is bits [16j+15:16j].

2.2 Meshlets and headers
------------------------

A stream is a sequence of meshlets starting at word 0. A meshlet is one header
word followed by one part for each lane. The header fields are listed below.
Bits not listed are ignored.

=========  ======  ==========================================================
Bits       Field   Meaning
=========  ======  ==========================================================
[6:0]      V       Vertex count. 0 ends the stream, 1 to 64 are valid.
[14:8]     P0      Length of lane 0's part in words
[22:16]    P1      Length of lane 1's part in words
[30:24]    P2      Length of lane 2's part in words
[38:32]    P3      Length of lane 3's part in words
=========  ======  ==========================================================

Only P0 to P(``LANES`` - 1) are used, and the other lengths are ignored. The
next header follows the last word of the meshlet. Every header with V > 0 is
checked in the order below, and the first check that fails ends the stream
with its error code. Here h is the word index of the header and lines is the
descriptor's length.

1. V <= 64, else error 1.
2. 1 + (sum of the used part lengths) <= 64, else error 2.
3. h + 1 + (sum of the used part lengths) <= 16 x lines, else error 3.

A header whose own index h is 16 x lines or more also gives error 3, so a
length that ends before the end header ends the stream, and a descriptor of
length 0 ends it at once. The end header (V = 0) needs only to lie inside the
length. Its part lengths are not checked, and the words after it are ignored.
The stream ends normally once every vertex before the end header is out.

2.3 Lane parts
--------------

The lane parts of a meshlet are interleaved by rounds. After the header,
round r holds word r of every part longer than r words, in lane order. The
part lengths therefore locate every word, and the words lie in about the order
in which the lanes use them. For example, with parts of 3, 1, 2 and 0 words
the meshlet holds the header, then lane 0 word 0, lane 1 word 0, lane 2 word
0, lane 0 word 1, lane 2 word 1 and lane 0 word 2.

Vertex i of a meshlet (counting from 0) is decoded by lane i mod ``LANES``, so
lane l has ceil((V - l) / ``LANES``) vertices in the meshlet, or none when
l >= V. A lane's parts, taken over all meshlets in order, form one continuous
stream of chunks. Chunk 4w + j of that stream is chunk j of the lane's word w.
A word may hold chunks of two meshlets.

2.4 Layouts and channels
------------------------

A vertex is K symbols, one for each channel present, in channel order. The
layout holds for the whole stream. Bit 0 of the layout adds texture
coordinates and bit 1 adds the normal, so K = 4 + 2 x bit 0 + 2 x bit 1. The
channels are listed below.

=======  =====================================  ========
Channel  Content                                Present
=======  =====================================  ========
0        Prediction mode                        always
1, 2, 3  Position x, y, z                       always
4, 5     Texture coordinates u, v               bit 0
6, 7     Octahedral normal coordinates          bit 1
=======  =====================================  ========

A lane numbers its symbols n = 0, 1, 2 and so on over all of its vertices in
all meshlets. Symbol n belongs to the lane's vertex n div K and to the channel
at position n mod K of the channel list, and is decoded by coder state
n mod 6.

2.5 Classes and raw bits
------------------------

A symbol has 16 values. On channel 0 the value is the mode and has no raw
bits. On channels 1 to 7 the value is a magnitude class k, and reconstruction
appends R(k) raw bits. R(0) = 0, R(k) = k - 1 for k = 1 to 14, and R(15) = 16.
The raw bits give a zigzag value u and then a signed 16-bit value r, as listed
below.

========  =======================  ==================================
Class k   Raw bits R(k)            Zigzag value u
========  =======================  ==================================
0         0                        0
1 to 14   k - 1                    (1 << (k - 1)) | raw
15        16                       raw
========  =======================  ==================================

The signed value is r = (u >> 1) ^ -(u & 1), in 16-bit two's complement.

Each lane has one raw-bit reader. It holds up to 15 bits between symbols and
starts each stream empty. For a symbol that needs R bits, the reader takes one
chunk if it holds fewer than R bits, and places the chunk's 16 bits below the
bits it holds. The raw bits are then the R oldest bits, most significant
first.

2.6 Contexts
------------

A lane has 64 contexts. The context of symbol n is 8 x channel + bucket, where
the bucket is taken from the class decoded in symbol n - 6, the previous symbol
of the same coder state. For n < 6 the bucket is 0. The bucket map is given
below.

=======  ======  ======  ======  ======  ======  ======  =======  ========
Class    0       1       2       3       4, 5    6, 7    8 to 10  11 to 15
Bucket   0       1       2       3       4       5       6        7
=======  ======  ======  ======  ======  ======  ======  =======  ========

Because the channel is a field of its own, a context is used again only by
the same channel of a later vertex, K symbols later at the earliest.

A context word is 256 bits. It holds fifteen 15-bit frequencies f[0] to f[14],
with f[i] in bits [16i+14:16i] and bit 16i+15 zero, and a 6-bit count in bits
[245:240]. The other bits are zero. Model macro k of a lane holds bits
[64k+63:64k] of every context word. When a stream starts, every context of
every lane is set to f[i] = 32768 - 2048 x (i + 1), from 30,720 down to 2,048,
with a count of 0.

2.7 Coder
---------

The coder follows the symbol decoder of the AV1 Bitstream and Decoding Process
Specification, section 8.2, with the same bounds, minimum probability and
adaptation, and takes its input in 16-bit chunks through a 32-bit window. A
coder state holds a 16-bit range ``rng``, a 32-bit window ``dif`` and a
5-bit bit count ``cnt``. A state starts with ``rng`` = 0x8000,
``dif`` = (its first chunk) << 16 and ``cnt`` = 0.

One decode step, for a state and the context word f[0..14] and count of its
symbol, is given below. All values are unsigned unless noted.

.. code-block:: text

    c    = dif >> 16
    r8   = rng >> 8
    v[i] = ((r8 * (f[i] >> 6)) >> 1) + 4 * (15 - i)        for i = 0 .. 14
    sym  = number of i in 0 .. 14 with c < v[i]              (0 .. 15)
    hi   = rng        if sym = 0,   else v[sym - 1]
    lo   = 0          if sym = 15,  else v[sym]
    r    = (hi - lo) mod 2^16
    d    = leading zeros of r as a 16-bit value              (15 when r = 0)
    rng' = (r << d) mod 2^16
    dif' = ((dif - (lo << 16)) << d) mod 2^32
    if cnt >= d:  cnt' = cnt - d
    else:         take one chunk ch
                  dif' = dif' | (ch << (d - cnt))
                  cnt' = cnt - d + 16

The context is then adapted and written back.

.. code-block:: text

    rate   = 5 + (count > 15) + (count > 31)
    f'[i]  = f[i] + ((32768 - f[i]) >> rate)    for i < sym
    f'[i]  = f[i] - (f[i] >> rate)              for i >= sym
    count' = min(count + 1, 32)

For streams made by the encoder r is at least 4 and d at most 13. The
wrap-around and the value of d at r = 0 only fix the behaviour on invalid
input.

2.8 Chunk order
---------------

A lane's six coder states and its raw-bit reader take chunks from the lane's
chunk stream in one fixed order, which the encoder follows when it
interleaves them. No timing can change which chunk a consumer receives.

1. When the first header of the stream has V > 0, states 0 to 5 take one chunk
   each, in state order, whether or not the lane has a vertex in that
   meshlet. A stream whose first header is the end header takes none.
2. Then, for each symbol n in order, the raw-bit reader takes its chunk first,
   if the symbol needs one, and state n mod 6 takes its refill chunk second,
   if its step needs one.

2.9 Meshlet chunk rule
----------------------

The chunk rule ties a lane's chunks to its parts, so that a stream that passes
every header check still cannot leave a lane waiting for a word that will
never come, or leave words in the buffer that no lane will pass. For lane l
and meshlet m, W(m) is the number of words in the lane's parts of meshlets 0
to m, and C(m) is the number of chunks the lane has taken when it finishes
meshlet m, the six start chunks counted in meshlet 0. A lane finishes meshlet
m after its last symbol there, or, when it has no vertex in m, as soon as it
reaches m.

1. Every chunk that the lane takes for meshlet m, the start chunks included
   for meshlet 0, has an index below 4 x W(m). A chunk at 4 x W(m) or beyond
   is not used, and the stream ends with error 4.
2. When the lane finishes meshlet m, C(m) >= 4 x W(m) - 3. Otherwise the
   stream ends with error 5.

The encoder's parts meet the rule exactly, with W(m) = ceil(C(m) / 4), and
the chunks after the last one that a lane takes in the stream are zero.

2.10 Reconstruction and packing
-------------------------------

Reconstruction takes the vertices of a meshlet in order and keeps the previous
vertex's position and texture coordinates, which are zero at the start of
every meshlet. The mode is the value of channel 0. Mode bit 0 makes the
position a delta, bit 1 makes the texture coordinates a delta, and bits 3:2
are ignored. With r the signed value of each channel, the fields are formed as
listed below. Sums wrap modulo 2^16.

=================  ===============================================================
Field              Value
=================  ===============================================================
Position x, y, z   prev + r when mode bit 0 is set, else r (channels 1 to 3)
Texture u, v       prev + r when mode bit 1 is set, else r (channels 4, 5)
Normal x, y, z     unfolded and normalized from channels 6 and 7, as below
=================  ===============================================================

Absent texture coordinates are 0 and leave the previous value at 0. An absent
normal is (0, 0, 0). The previous vertex becomes this vertex's position and
texture coordinates.

The normal is unfolded from the octahedral pair as given below. sgn(c) is
+1 for c >= 0 and -1 otherwise, and the division and square root round down.

.. code-block:: text

    a = clamp(r6, -1023, 1023)
    b = clamp(r7, -1023, 1023)
    z = 1023 - |a| - |b|
    if z < 0:  x = sgn(a) * (1023 - |b|),  y = sgn(b) * (1023 - |a|)
    else:      x = a,                      y = b
    s = floor(sqrt(x*x + y*y + z*z))
    n_c = sgn(c) * floor(|c| * 32767 / s)      for c = x, y, z

The magnitudes of x, y and z add up to 1023, so s is at least 590 and every
n_c fits snorm16. The 128-bit vertex is packed as listed below.

==========  ==================
Bits        Field
==========  ==================
[15:0]      Position x
[31:16]     Position y
[47:32]     Position z
[63:48]     Texture u
[79:64]     Texture v
[95:80]     Normal x
[111:96]    Normal y
[127:112]   Normal z
==========  ==================

Every vertex carries a last flag, set on the last vertex of its meshlet. A
stream that ends with an error or an abort sends one closing record after its
last delivered vertex, with data 0, last set and abort set. A normal end sends
none.


3 Lane
======

A lane runs six coder states in turn, one slot a cycle. Each pipeline stage
holds exactly one state, so the state registers travel round the ring of six
stages and a state's step has six cycles. The stages are listed below.

=====  ======================================================================
Stage  Work
=====  ======================================================================
C0     Context address to the read ports of the four model macros
C1     256-bit read (240 bits used), forwarding multiplexer, word register
C2     Fifteen 8 x 9 multiplies of range and frequency
C3     Bound offsets, fifteen compares with the window, symbol select
C4     Range subtract, window update, leading-zero count, adaptation
C5     Renormalization, chunk refill, next context address, adapted word out
=====  ======================================================================

The next context address is formed in C5 from the channel of the state's next
symbol and the bucket of the class just decoded, and enters C0 in the next
cycle. At the slow corner C2 and C3 are planned at about 630 and 660 ps
against the 808 ps left after setup uncertainty.

The adapted word of slot n is registered at the end of C4 and written at the
edge that ends C5. The same context is read again K slots later at the
earliest. At K = 4 the read of slot n + 4 is taken one edge before that write
lands, so the word register takes the pending write word in place of the read
data whenever the two addresses match. At K = 6 and 8 the write has landed
before the read. K = 5, whose read would fall on the edge of the write, never
occurs, and a read of a word on the edge that writes it is never used.

A lane stalls when a state or the raw-bit reader needs a chunk that the lane
does not hold, or when the lane's finished vertex cannot be passed on. A stall
freezes all six stages and the write port together, so the distances above
hold. While the lane is stalled, the read port is given the address of the
word in C1 again. The word waiting there is then read again and not replaced,
because a read with ``ren_in`` low would leave the read data unknown.

A state takes at most one chunk and the raw-bit reader at most one chunk in a
slot. The lane's chunk buffer is filled from the stream buffer, one word at a
time.


4 Slice
=======

A slice holds its port registers, the stream buffer and its controller, the
splitter, ``LANES`` lanes, reconstruction and an output FIFO. Every slice port
is registered inside the slice.

The stream buffer is one 128 x 64 two-port macro. Its write port takes one
stream word a cycle from the spine. Its read port is shared by the splitter's
header parse and the lanes. The buffer frees a word once the header parse and
every lane have passed it, and returns one credit to the spine for each freed
word, at most one a cycle.

The splitter reads each header, applies the header checks, and keeps one read
pointer for each lane part. It passes each lane its vertex count and part
length for every meshlet, followed by the part's words, and passes
reconstruction the vertex count of each meshlet.

Reconstruction takes vertices in meshlet order from the lanes in turn, adds
the raw bits, undoes the deltas, unfolds and normalizes the normal, and packs
the vertex. It is one pipeline with a rate of one vertex a cycle. The output
FIFO feeds the slice's vertex port registers.


5 Spine
=======

5.1 AXI read master
-------------------

The AXI master uses ID s for slice s and issues INCR bursts of four 256-bit
beats, 128 bytes each, for lines 0 to lines - 1 of a stream in order. For each
slice it holds a count of free stream-buffer words, which is the whole buffer
when the stream starts and grows by one for each credit. It issues a burst
only when 16 words are free, so the slice never refuses a word, and it issues
at most one burst for a slice in any 16 cycles. Each ID's outstanding bursts
are counted.

Each slice has an eight-beat FIFO and a 256-to-64-bit serializer, which sends
one word a cycle toward the slice. ``axi_rready`` is driven from a flip-flop,
because a path from an AXI input to an AXI output cannot fit 420 ps plus
420 ps into one period. It is high only while every slice's FIFO has room for
every beat that can still reach it before a change of ``axi_rready`` takes
effect. That count includes the beat in the input register and the beats that
the port can accept while the new value travels to the pin.

5.2 Merge
---------

The merge takes vertices from the four slices in round-robin order and packs
two into each 256-bit beat, the earlier one in the lower half. A beat with
only its lower half valid is sent whenever no second vertex is ready, so a
lone last vertex never waits. Each slice's order is kept, and the order
between slices is free. Sideband signals give each half a valid bit, the
slice number, the last flag and the abort flag. The vertex port is driven from
a two-entry skid buffer, so ``vtx_ready`` reaches only flip-flops.

5.3 Register file
-----------------

The register file is an AHB-Lite slave on ``hclk``. It holds each slice's
descriptor, control and status and the block's counters. Commands cross to the
core clock through a four-phase request and acknowledge handshake for each
slice. The command (descriptor, START and ABORT) is held in a command copy
that ``hresetn`` does not clear and that is loaded only while the handshake is
idle. Status and counters cross back as a snapshot. The core copies them into
holding registers in one cycle, and a second four-phase handshake moves the
whole set, which the register file captures together. No multi-bit value
crosses through independent synchronizers. The Ludington-GDEC Interface,
section 2, gives the register map.

5.4 Stations
------------

Spine stations are register stages at the south end (AXI), beside each
slice's pins, and at the north end (vertex port). Every path between the
spine and a slice runs from a flip-flop on one side to a flip-flop on the
other.


6 Error handling
================

An error ends one slice's stream and leaves the other slices running. The
splitter applies the header checks of section 2.2, and the lanes apply the
chunk rule of section 2.9. The spine ends a stream when a beat of its ID
returns any response other than OKAY, and software can end one through
ABORT. The codes are listed in the Ludington-GDEC Interface, section 6.

A stream that ends with an error or an abort keeps every vertex already
delivered and then sends one closing record. For a header or chunk error,
every vertex of the meshlets before the failing one is delivered before the
closing record, and a prefix of the failing meshlet's vertices may be. When
several meshlets fail, the earliest one gives the code, and within a meshlet
the header checks come before the lanes'. When lanes of one meshlet fail with
different codes, either code may be reported. For a read error or an abort the
delivered records are a prefix of the stream's vertices, of any length.

After a read error or an abort the spine discards every beat of the stream's
outstanding bursts. A stream's end is reported only once the slice has
finished and no burst of its ID is outstanding, so the next stream of that
slice cannot receive an old beat. Because of these rules no input stream can
hang a slice.


7 Clocks, resets and modes
==========================

The clocks are listed below, named as the ports and the SDC clocks are.

=====  ============================  ================  ========================
Clock  Functional mode               Scan shift mode   Reaches
=====  ============================  ================  ========================
clk    1.2 GHz (833.3 ps)            100 MHz           spine, slices, SRAMs
hclk   400 MHz, asynchronous to clk  100 MHz           register file
=====  ============================  ================  ========================

The modes are ``func`` and ``shift``. Scan is full, with 20 chains, each within
one clock domain. Each slice has four chains, the spine has three on ``clk``
and the register file one on ``hclk``. Every clock gate is the kit's ICG
behind a wrapper, with its test enable driven from ``scan_en``, and gates are
coarse (one for each lane and one for reconstruction) with a registered
enable. The SRAM clocks are taken from the ungated clock.

``rst_n`` resets the core domain and is also the reset of the AXI interface
and the vertex port. ``hresetn`` resets the register file. Every flip-flop
reset is synchronous, because the kit's scan flip-flops have no asynchronous
reset. ``hresetn`` is released on a rising edge of ``hclk`` by the AHB rules,
so it is used directly as the register file's synchronous reset and the port
takes a transfer in the first cycle after reset. ``rst_n`` enters a two-stage
synchronizer in the spine, which ``scan_mode`` bypasses, and is distributed as
a pipelined synchronous reset to the spine and the slices. Each slice
registers its reset input again. ``axi_arvalid``, ``axi_rready`` and
``vtx_valid`` are also forced low by the ``rst_n`` pin through a gate, so they
fall as soon as the reset is asserted. That path is bounded to one core
period. The Ludington-GDEC
Interface, section 5, gives what each reset does alone and its minimum length.


8 Performance
=============

8.1 Rates
---------

A lane retires one symbol a cycle, so a slice offers ``LANES`` / K vertices a
cycle and the block 4 x ``LANES`` / K. The vertex port passes two vertices a
cycle and reconstruction one vertex a cycle in each slice. The rates at the
planned ``LANES`` = 4 are listed below. At the built ``LANES`` = 3 the lanes
offer 1.5 vertices a cycle at K = 8 (12 symbols a cycle, bound by the lanes),
2 at K = 6 (12 symbols, lanes and port alike) and 3 at K = 4 (8 symbols, bound
by the port).

===  ==============  =====================  ===================  ==================  =====
K    Layout          Lanes offer            Port passes          Block rate          Bound
===  ==============  =====================  ===================  ==================  =====
8    both            2 vertices a cycle     2 vertices a cycle   16 symbols a cycle  lanes
6    one of the two  2.67 vertices a cycle  2 vertices a cycle   12 symbols a cycle  port
4    neither         4 vertices a cycle     2 vertices a cycle   8 symbols a cycle   port
===  ==============  =====================  ===================  ==================  =====

At K = 8 and about 64 stream bits a vertex, a slice reads 32 stream bits a
cycle and the block 128 bits of AXI data a cycle, half the read channel. A
slice that runs alone is bound by its lanes, up to one vertex a cycle at
K = 4.

Short meshlets bring two more limits. The splitter parses at most one header
in five cycles, and reconstruction spends one cycle between meshlets, so it
takes V + 1 cycles for a meshlet of V vertices. A lane spends no slot on a
meshlet after the first in which it has no vertex, so each lane decodes only
its own symbols. A stream of short meshlets therefore runs at the rate of the
slowest of its busiest lane, the header parse and reconstruction. At K = 4,
meshlets of 5 and 1 vertices in turn give lane 0 three of the six vertices of
each pair and lane 1 two, so lane 0 takes 12 cycles a pair, which is 2,000
symbols per thousand cycles for a slice, while the header parse needs only 10
cycles a pair. The bench holds two slices that decode such a stream to 99% of
that rate, 3,960 symbols per thousand cycles, and measures 4,003 (run
``test=layouts``, case ``sparse``).

8.2 L2 latency cover
--------------------

A slice keeps its full rate while the stream buffer covers the words in
flight in the credit loop. At 32 stream bits a cycle a slice consumes half a
word a cycle. The 128 words of the buffer are shared out as listed below.

============================================================  ==========
Use of the stream buffer                                      Words
============================================================  ==========
Credit step, words freed but not yet requested                15
Spread between the slowest and the fastest lane               16
Read-ahead, one word waiting in each lane                     4
Serialization, a wait of up to 16 cycles for a burst          8
Words in flight in the credit loop                            85
Total                                                         128
============================================================  ==========

The spread allows four rounds, because the part lengths of one meshlet differ
by a few words and a lane runs ahead of the slowest only by the vertices its
output holds. At half a word a cycle, 85 words cover a round trip of 170
cycles. The fixed part of the round trip is 14 cycles. Six are on the request
side (the slice's credit register, the station, the credit count, the burst
choice, the south station and the AR port register), and eight are on the
data side (the R input register, the beat FIFO, the serializer, the station,
the slice's port register, the buffer write, the buffer read and the lane's
word register). A slice therefore keeps its full rate up to an L2 latency of
156 cycles, counted from the AR handshake to the first beat of the burst. At
b stream bits a cycle the limit is 85 x 64 / b - 14 cycles, so slower streams
cover more. The sustained workload runs its L2 model at 100 cycles.

8.3 Throughput goal
-------------------

The sustained workload decodes K = 8 streams on all four slices. It counts
the symbols retired per thousand cycles between the first and the last vertex
of a steady window of at least 4,000 cycles. The goal is at least
3,960 x ``LANES`` symbols per thousand cycles, which is 15,840 at ``LANES`` = 4
and 11,880 at the built ``LANES`` = 3, 99% of the lanes' peak. The workload's
meshlets hold the largest multiple of ``LANES`` vertices up to 64, so that no
lane carries more vertices than another. At K = 6 and 4 the port bounds the
rate at 12 and 8 symbols a cycle, and those layouts are not held to the goal.


9 Floorplan
===========

9.1 Sizes
---------

A slice is sized from its cells and its SRAMs at 63% utilization, as listed
below.

================================================  ================
Item                                              Area
================================================  ================
Cells, 70,000 at about 0.115 um2                  8,050 um2
Model macros, 16 x 8.36 x 28.0 um                 3,745 um2
Stream buffer, 8.36 x 33.6 um                     281 um2
Total                                             12,076 um2
Outline at 63% utilization                        19,170 um2
================================================  ================

The slice outline is about 140 x 137 um, with the 137 um edge facing the
spine, an aspect of 1.02 against the limit of 1.3. The flow rounds it to whole
rows (0.270 um) and sites (0.054 um). The slice has 253 ports, which on M4 at
four tracks (0.192 um) apart take about 49 um of that edge.

The spine's 25,000 cells take about 2,900 um2. Over the 286 um height of the
core, a 30 um spine holds them at about 35% utilization. The low figure leaves
room for the north-south buses (about 450 signals at mid-height), their
repeaters, the end of the clock trunk and the H-tree buffers, and the
eight-beat FIFOs at the south end, which hold 8,192 bits.

The die follows from these figures, as listed below.

=========  ===========================================  ========
Direction  Sum                                          Size
=========  ===========================================  ========
Width      1 + 140 + 30 (spine) + 140 + 1 um            312 um
Height     1 + 137 + 12 (channel) + 137 + 1 um          288 um
=========  ===========================================  ========

The north and south slices are separated by a plain channel of 12 um, the
limit for such channels, which carries the west-edge signals to the spine.
Every size here is recomputed from the first synthesis.

9.2 Placement
-------------

The spine runs north to south through the middle of the die. The two east
slices are placed R0 and the two west slices MY, so every slice's pins face
the spine and the four placements share one pin order. The AXI pins are
centred on the south edge and the vertex pins on the north edge, and both
reach the spine over the slices on M6 and M7. The AHB, scan and ``hclk`` pins
lie at mid-height on the west edge and enter along the west channel. ``clk``
and ``rst_n`` enter at the southwest corner.

Inside a slice, every port lies on M4 along the spine-facing edge, with the
stream ports toward the south end, the vertex ports toward the north end and
the clock pin at mid-height. The stream buffer, the splitter, reconstruction
and the port registers fill the strip along that edge. Lanes come in pairs.
A pair's logic lies between two columns of four model macros, whose pin edges
face it. A macro blocks M1 to M4, and only M5 (vertical) crosses it, so no
east-west bus crosses a macro. Macro channels too narrow for taps are kept
free of cells.

Slices route on M1 to M5, with pins on M4 and power straps on M5. The spine
and the H-tree route up to M7. M8 and M9 carry only power.


10 Clocking
===========

10.1 Clock tree
---------------

``clk`` enters at the southwest corner. A buffered trunk of about 300 um takes
it to the root at the centre of the spine, and an H-tree on M6 and M7 takes it
to four taps, one at each slice's clock pin in the middle of its
spine-facing edge. The four branches are drawn alike, so their wire lengths,
buffers and loads match. The spine's own sinks hang on separate branches from
the root, balanced to the latency from a tap to the slice flip-flops. The
H-tree is one script that places its buffers by query and reports the four
tap arrivals.

The insertion budget from the pin to a flip-flop is given below.

====================================  ========
Segment                               Budget
====================================  ========
Trunk, about 300 um                   120 ps
H-tree, root to tap                   80 ps
Slice tree, tap to flip-flop          250 ps
Margin                                200 ps
Total, the limit                      650 ps
====================================  ========

Skew is held to 60 ps within a slice and 120 ps across the block, and the
four tap arrivals lie within 15 ps of each other. Skew counts flip-flops. The
SRAM clock offset below is intended and is reported on its own.

Inside a slice the SRAM clock pins are taken from the tree ahead of the
flip-flops, by at least 45 ps at the fast corner (about 90 ps at the slow
one). The advance serves the SRAMs' 50 ps hold, which with a 10% derate, the
hold uncertainty and OCV needs about 68 ps after the SRAM edge, and it brings
the read data earlier. The SRAM input paths, register to pin, keep about
580 ps at the slow corner. That is the period, less 25 ps of uncertainty,
90 ps of advance, 55 ps of derated setup, about 60 ps of clock to output and
about 25 ps of OCV on the clock paths.

10.2 I/O timing reference
-------------------------

Every I/O delay counts from the mean clock arrival at the port registers,
which is the balanced clock as it reaches the block's port flip-flops, and
not from the clock pin. Counted from the pin, the insertion delay alone would
leave an output no time after 420 ps of outside delay. The Ludington-GDEC
Integration Notes give that latency for each corner once the tree is built.
Minimum delays are 0. The budgets are listed below.

=========  ======  =========  =================  ===========================
Interface  Clock   Edge       Input and output   Left inside after 25 ps of
                              delay              uncertainty
=========  ======  =========  =================  ===========================
AXI        clk     south      420 ps             388 ps
Vertex     clk     north      330 ps             478 ps
AHB        hclk    west       1,100 ps           1,375 ps
=========  ======  =========  =================  ===========================

Setup uncertainty is 25 ps and hold uncertainty 10 ps on every clock, with 5%
OCV, and hold is checked at the fast corner too.

10.3 Slice port budgets
-----------------------

One set of budgets serves all four placements, because every placement faces
the spine with the same pin order and has a spine station beside its pins.
Every slice port is registered on both sides, so a boundary path runs from a
spine station flip-flop, over a short wire, to a slice port flip-flop, or back.
The 833 ps of such a path are shared out as listed below, planned at the slow
corner.

==================================================  ===========
Part of a boundary path                             Planned
==================================================  ===========
Launching flip-flop, clock to output                60 ps
Drive and wire to the slice pin                     80 ps
Pin to the capturing flip-flop                      60 ps
Capturing flip-flop, setup                          30 ps
Offset of the two clocks from their mean            40 ps
OCV on the unshared clock paths                     25 ps
Setup uncertainty                                   25 ps
Used                                                320 ps
Margin                                              513 ps
==================================================  ===========

Both sides hold one register stage and a short wire beside the slice edge, so
the margin is split evenly. The budgets of the slice ports, counted from the
mean clock arrival at the slice's port registers, are listed below.

==========================  =============================  =========
Ports                       Delay                          Minimum
==========================  =============================  =========
Inputs                      50% of the period (417 ps)     0 ps
Outputs                     50% of the period (417 ps)     0 ps
==========================  =============================  =========

The minimum of 0 makes each side close its own hold. The slice must capture
an input that changes as its mean clock edge arrives, and must not change an
output before it. The spine must do the same for its stations against the
slice's mean arrival. Hold across every boundary is checked flat, with
extracted parasitics at the slow and fast corners and 5% OCV, and the slice
closes its port paths with about 10 ps of hold to spare, because the flat
boundary reads a few picoseconds worse than the abstract. The scan ports are
timed in shift mode only.


11 Power
========

A slice's grid has M1 and M2 rails and M5 straps, which also join the SRAMs'
M4 supply pins and are the slice's supply pins. The top adds M6 and M7 straps
for the vias, and an M8 and M9 mesh fed from a bump array that sign-off takes
as the supply sources. The 3% static drop is shared as 1.0% inside a slice
and 2.0% at the top, because the drops of the two levels add.

Each model macro is taken at 1.0 mW and each stream buffer at 1.5 mW at full
rate, which is 17.5 mW a slice and 70 mW for the SRAMs of the block. The
logic's power is taken from the activity of the sustained workload, and the
runs table holds the figure.


12 Sign-off figures
===================

The limits files hold the clocks, uncertainty, port budgets of the block,
layers, drop limits, cell ceilings and the throughput goal. The project's own
scripts measure utilization, aspect, channel width, insertion delay, skew,
tap arrivals, hold-buffer area (under 7% of cell area), the SLVT share (at
most 28% of cells), the scan chains and flat timing across the spine and all
four slices.
