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
two levels are listed below, named as their sign-off configurations are, with
their synthesized and placed cell counts (run 11). The counts leave out the
register files and the slices.

============  ==========  ====================  ===========  ========  ==========================================
Level         Top module  Placed as             Synthesized  Placed    Macros
============  ==========  ====================  ===========  ========  ==========================================
gdec_slice    gdec_slice  u_slice0 to u_slice3  63,464       70,377    12 fakeregfile_64x64, 1 fakeregfile_128x64
gdec          gdec        top                   47,519       55,064    4 gdec_slice
============  ==========  ====================  ===========  ========  ==========================================

The block therefore holds 301,375 synthesized cells and 336,572 placed cells,
with 52 register files. The placed counts include the buffers that placement
and repair add, the clock trees, and the tap and end cells.

The SRAMs are the kit's two-port register files. Each has one synchronous read
port (``rclk``, ``ren_in``, ``raddr_in``, ``rdata_out``) and one synchronous
write port (``wclk``, ``wen_in``, ``waddr_in``, ``wdata_in``, ``wmask_in``).
Read data appears 218 ps after the read clock edge and is held until the next
read. Setup and hold at the inputs are 50 ps each. The kit ships a typical view
only, so every figure that rests on SRAM timing is an estimate.

1.1 Lanes
---------

The sizing parameter is ``LANES``, the number of decode lanes in a slice. The
plan put a slice at about 70,000 cells with four lanes and allowed 2 to 4
lanes after trial synthesis. The slices are instantiated without a parameter
override, so ``LANES`` is the default of ``gdec_slice``. The trial synthesis
of the slice is summarized below (run 01). Its counts include the register
files.

=====  ======  ==========  ==================
LANES  Cells   Flip-flops  Against 70,000
=====  ======  ==========  ==================
4      79,850  18,025      +14.1%
3      63,477  14,926      -9.3%
2      47,062  11,871      -32.8%
=====  ======  ==========  ==================

``LANES`` is 3, the value nearest the plan. The sizes that follow from it are
listed below. The stream format depends on ``LANES`` too. The derivative
``gdec4`` of release 2.0 sets ``LANES`` to 4 (section 14).

======================================  ========================================
Quantity                                At LANES = 3
======================================  ========================================
Model macros in a slice                 4 x LANES = 12
Register files in a slice               12 + 1 stream buffer = 13
Register files in the block             4 x 13 = 52
Peak decode rate                        4 x LANES = 12 symbols a cycle
Throughput goal                         3,960 x LANES = 11,880 symbols per
                                        thousand cycles, 99% of the peak
======================================  ========================================

1.2 Spine size
--------------

The spine was planned at about 25,000 cells and synthesizes to 47,519 (run
11), within the sign-off ceiling of 50,000. The difference is the four
eight-beat read FIFOs of section 5.1, which hold 8,192 bits in flip-flops.
Because the kit has no flip-flop with an enable, each stored bit also takes a
load multiplexer and an inverter on its inverted output. Synthesized alone
with the project's synthesis script, one FIFO with its serializer is 7,214
cells, 2,060 of them flip-flops, and 1,073.5 um2. The four FIFOs therefore take
about 28,900 cells and 4,290 um2 of the spine's 47,519 cells and 7,086 um2.
This share is an estimate, because the block is synthesized flat and its
boundaries are optimized across.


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
the bucket is taken from the value decoded in symbol n - 6, the previous symbol
of the same coder state, which is the mode where that symbol is on channel 0.
For n < 6 the bucket is 0. The bucket map is given below.

=======  ======  ======  ======  ======  ======  ======  =======  ========
Value    0       1       2       3       4, 5    6, 7    8 to 10  11 to 15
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
symbol and the bucket of the value just decoded, and enters C0 in the next
cycle. In the routed slice the worst setup path at the slow corner lies in
lane 0's adaptation, from ``word_c4`` to ``word_c5`` (run 08), and the slice
keeps 25.3 ps of setup slack (run 14).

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
only when 16 words are free, so the slice never refuses a word, and a slice's
AR handshakes are at least 16 cycles apart, whatever ``axi_arready`` does.
Each ID's outstanding bursts are counted.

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
cycle and reconstruction one vertex a cycle in each slice. The rates at
``LANES`` = 3 are listed below, with the rates that the workload measured on
each layout (run 11).

===  ==============  =====================  ===================  ==================  ==============  =================
K    Layout          Lanes offer            Port passes          Block rate          Bound           Measured (kcycle)
===  ==============  =====================  ===================  ==================  ==============  =================
8    both            1.5 vertices a cycle   2 vertices a cycle   12 symbols a cycle  lanes           11,987
6    one of the two  2 vertices a cycle     2 vertices a cycle   12 symbols a cycle  lanes and port  11,771
4    neither         3 vertices a cycle     2 vertices a cycle   8 symbols a cycle   port            8,000
===  ==============  =====================  ===================  ==================  ==============  =================

At K = 8 and about 64 stream bits a vertex, a slice reads 24 stream bits a
cycle and the block 96 bits of AXI data a cycle, 38% of the read channel. A
slice that runs alone is bound by its lanes, up to 0.75 vertices a cycle at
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
flight in the credit loop. At 24 stream bits a cycle a slice consumes 0.375
words a cycle. The 128 words of the buffer are shared out as listed below.

============================================================  ==========
Use of the stream buffer                                      Words
============================================================  ==========
Credit step, words freed but not yet requested                15
Spread between the slowest and the fastest lane               12
Read-ahead, one word waiting in each lane                     3
Serialization, a wait of up to 16 cycles for a burst          6
Words in flight in the credit loop                            92
Total                                                         128
============================================================  ==========

The spread allows four rounds of three words, because the part lengths of one
meshlet differ by a few words and a lane runs ahead of the slowest only by the
vertices its output holds. At 0.375 words a cycle, 92 words cover a round trip
of 245 cycles. The fixed part of the round trip is 14 cycles. Six are on the
request side (the slice's credit register, the station, the credit count, the
burst choice, the south station and the AR port register), and eight are on
the data side (the R input register, the beat FIFO, the serializer, the
station, the slice's port register, the buffer write, the buffer read and the
lane's word register). A slice therefore keeps its full rate up to an L2
latency of about 230 cycles, counted from the AR handshake to the first beat
of the burst. Slower streams cover more. The sustained workload runs its L2
model at 100 cycles. At 150 and 200 cycles it measured 11,987 symbols per
thousand cycles, as at 100, and at 300 cycles 11,969 (run 11).

8.3 Throughput goal
-------------------

The sustained workload decodes K = 8 streams on all four slices. It counts
the symbols retired per thousand cycles between the first and the last vertex
of a steady window of at least 4,000 cycles. The goal is at least
3,960 x ``LANES`` symbols per thousand cycles, which is 11,880 at
``LANES`` = 3, 99% of the lanes' peak. The workload measured 11,987 (run 11).
The workload's meshlets hold 63 vertices, the largest multiple of ``LANES``
up to 64, so that no lane carries more vertices than another. At K = 6 the
lanes and the port both bound the rate at 12 symbols a cycle, and at K = 4 the
port bounds it at 8. Those layouts are not held to the goal.


9 Floorplan
===========

The outlines below were derived from the synthesized netlists and are frozen
as part of the specification. The limits files hold them as die areas of at
most 20,140 um2 for a slice and 102,210 um2 for the block. Every position in
this section was read from the floorplan and routed layouts of run 11.

9.1 Slice outline
-----------------

The floorplan script sizes the slice from its netlist at 63% utilization.
Heights step by 2.16 um, a whole number of rows (0.270 um) and of M4 tracks
(0.048 um), so the macros' pins land on tracks. Widths step by 0.432 um, a
whole number of sites (0.054 um) and of M5 tracks. The derivation is given
below.

================================================  =====================
Item                                              Value
================================================  =====================
Standard cells of the netlist (63,464)            9,204.2 um2
Model macros, 12 x 8.36 x 28.0 um                 2,809.0 um2
Stream buffer, 8.36 x 33.6 um                     280.9 um2
Total                                             12,294.1 um2
Core at 63% utilization                           19,514 um2
Core height, square root rounded up to 2.16 um    140.400 um
Core width, area over height rounded up           139.104 um
Utilization of the core                           62.95%
Core margin on each side                          1.08 um
Die                                               141.264 x 142.560 um
Die area                                          20,138.6 um2
================================================  =====================

The aspect is 1.009 against the limit of 1.3. The 142.560 um edge faces the
spine.

9.2 Slice placement
-------------------

Lanes come in pairs. A pair's logic lies between two columns of four model
macros whose pin edges face it, the even lane's column on the west (MY) and
the odd lane's on the east (R0). At ``LANES`` = 3 lanes 0 and 1 form a pair
and lane 2 stands alone, its column (R0) flush with the east edge. The front end
(port registers, stream buffer controller, splitter, reconstruction and
output FIFO) fills the strip along the spine-facing west edge. The widths
between the columns are shared out by each part's cell area, which the script
measures from the netlist as the fan-in of each lane's registers and macros.
The columns and strips are listed below, from west to east.

=========================  ==================  ==========
Part                       x (um)              Width (um)
=========================  ==================  ==========
Front end                  1.080 to 33.814     32.734
Stream buffer, R0          33.814 to 42.174    8.360
Lane 0 column, MY          42.174 to 50.534    8.360
Logic of lanes 0 and 1     50.534 to 99.080    48.546
Lane 1 column, R0          99.080 to 107.440   8.360
Logic of lane 2            107.440 to 131.824  24.384
Lane 2 column, R0          131.824 to 140.184  8.360
=========================  ==================  ==========

A macro blocks M1 to M4, and only M5 crosses it, so the gaps between the
macros of a column are the only east-west passages through it (run 02). The
stream buffer stands back to back with lane 0's column, centred on the joint
of the column's two lower macros, which sit 0.08 um apart (the M4 spacing of
wide metal) because a passage there would lead nowhere (run 06). The height
that is left is shared by the two open passages and the column's two ends.
The macro rows of every column are listed below.

=================================  ===================
Row or passage                     y (um)
=================================  ===================
South end                          1.080 to 8.064
Macro 0                            8.064 to 36.064
Joint behind the stream buffer     36.064 to 36.144
Macro 1                            36.144 to 64.144
Passage, 7.04 um                   64.144 to 71.184
Macro 2                            71.184 to 99.184
Passage, 7.04 um                   99.184 to 106.224
Macro 3                            106.224 to 134.224
North end                          134.224 to 141.480
=================================  ===================

The stream buffer lies from y = 19.344 to 52.944 um. Rows stop 1.08 um short
of every macro in x and 0.54 um in y, and tap cells stand at most 20 um apart.
A channel between macros narrower than 5 um would be kept free of cells, and
none occurs at ``LANES`` = 3.

Every slice port lies on M4 along the spine-facing edge, 0.384 um apart
(eight tracks), in one order for all four placements. The stream ports are
toward the south end, the vertex ports toward the north end, and ``clk`` is
at the middle of the core, where the tree's tap reaches it. The pin groups are
listed below from south to north.

=====================================================  ====  ==================
Pins                                                   Bits  y (um)
=====================================================  ====  ==================
str_credit, str_data, str_valid                        66    28.284 to 53.244
cfg_abort, cfg_layout, cfg_lines, cfg_start            24    53.628 to 62.460
sts_busy, sts_done, sts_error, sts_vertices            21    62.844 to 70.524
rst_n, clk                                             2     70.908, 71.292
scan_en, scan_in, scan_out                             9     71.676 to 74.748
vtx_abort, vtx_data, vtx_last, vtx_ready, vtx_valid    132   75.132 to 125.436
=====================================================  ====  ==================

The 254 signal pins take 97.2 um of the 142.560 um edge. Bits of a bus are in
index order. Slices route signals on M2 to M5 and their clock on M4 and M5,
and keep M6 and above free for the top.

9.3 Block outline
-----------------

The block's outline follows from the slice outline, the channel between the
slice rows and the width of the spine. The spine is sized from its
synthesized cell area at 45% density, lower than a slice's, because it also
carries the AXI and vertex buses from end to end with their repeaters, the end
of the clock trunk and the H-tree buffers. The derivation is given below.

================================================  =====================
Item                                              Value
================================================  =====================
Slice die                                         141.264 x 142.560 um
Channel between the north and south slices        10.8 um
Core height, two slices and the channel           295.920 um
Spine cells (47,519)                              7,086.2 um2
Spine width at 45% density, rounded to 0.432 um   53.568 um
Spine utilization at the floorplan                44.7%
Core width, two slices and the spine              336.096 um
Core margin on each side                          2.16 um
Die                                               340.416 x 300.240 um
Die area                                          102,206 um2
================================================  =====================

The channel of 10.8 um, within the limit of 12 um, carries the AHB, scan and
``hclk`` wires from the west edge to the spine on M4 (about 100 pins at two
tracks each) and the clock trunk on M6. After placement, repair and the clock
trees the top's own cells take 8,874 um2 (run 14), 47% of the 18,903 um2 of
core outside the slices.

9.4 Block placement
-------------------

The spine runs north to south through the middle of the die, from x = 143.424
to 196.992 um. The even slices lie west and are mirrored (MY), and the odd
slices lie east (R0), so every slice's pins face the spine and the four
placements share one pin order. The slice origins keep to the 2.16 um step,
so their M4 pins stay on the top's tracks. The placements are listed below.

==========  ==========  ===========  ====================
Instance    Position    Orientation  Origin (um)
==========  ==========  ===========  ====================
u_slice0    south-west  MY           2.160, 2.160
u_slice1    south-east  R0           196.992, 2.160
u_slice2    north-west  MY           2.160, 155.520
u_slice3    north-east  R0           196.992, 155.520
==========  ==========  ===========  ====================

The AXI pins are centred on the south edge and the vertex pins on the north
edge, both on M5 at the spine. The AHB, scan and ``hclk`` pins lie at
mid-height on the west edge on M4 and enter along the channel. ``clk`` and
``rst_n`` enter at the southwest corner on M4. The Ludington-GDEC Integration
Notes, section 2, give the pin map. The spine and the H-tree route up to M7,
and M8 and M9 carry only power.


10 Clocking
===========

10.1 Clock tree
---------------

``clk`` enters at the southwest corner. The trunk rises along the die's west
margin on M7 to the channel between the slice rows, the first place with
rows, and runs east along the channel on M6 to the root. It has three
BUFx16f buffers, about 56 um apart from x = 3.2 um, and a fourth beside the
root. The rise from the pin to the channel, about 148 um, has no buffer,
because the margin and the slice beside it have no rows.

The root lies at the spine's centre (170.208, 150.132 um), halfway between
the four taps both ways. A tap is a slice's clock pin, in the middle of its
spine-facing edge. The H-tree's root buffer (BUFx16f) drives M7 north and
south for 76.7 um to a BUFx12 branch buffer level with each pair of taps, and
each branch buffer drives M6 west and east to a BUFx8 tap buffer 1.5 um inside
the spine beside each slice's pin. The four branches are mirror images, with
the same wires, buffers and loads. The H-tree is one script that places its
buffers by query and reports the four tap arrivals.

The spine's registers hang on two BUFx12 branches of the root, one for each
half. The tree builder gives each its own tree, and each is then delayed, one
BUFx4 at a time (about 20 ps a step) and one faster buffer to trim, until its
registers' mean arrival at SS matches the mean of the taps plus the slice's
own latency. Each branch took eight BUFx4 buffers and no trim buffer (run
11). ``hclk`` has a tree of its own. The trunk, the H-tree and the spine's
delays stay as drawn through every later repair.

Inside a slice the tree is built of buffers only (BUFx4 to BUFx12, SLVT) with
48 sinks a cluster, on M4 and M5, so that every point of the ungated tree
carries the clock upright. Each register file is clocked from a point of that
tree ahead of the flip-flops, through two BUFx12 buffers of its own, one at
the point and one beside its clock pins, which load 50 fF. The point is chosen
from a delay model fitted to measured arrivals at FF, where the 45 ps floor
binds, aiming at 64 ps before the flip-flops' mean at that corner, which is
about 110 ps at SS. The search runs for up to five rounds (runs 03 and 14).

The measured clock figures are listed below, from the routed layouts with
extracted parasitics and 5% OCV (run 14).

=========================================  ==============  ==========================
Figure                                     Limit           Measured
=========================================  ==============  ==========================
Tap arrival, from the corner pin           none            209.4 to 209.7 ps SS,
                                                           141.1 to 141.7 ps FF
Tap arrival spread                         15 ps           0.3 ps SS, 0.6 ps FF
Slice latency, clock pin to flip-flops     none            258.6 ps SS, 196.7 ps TT,
(mean)                                                     163.0 ps FF
Insertion, corner pin to any flip-flop     650 ps          520.5 ps SS, 338.7 ps FF
Skew among a slice's flip-flops            60 ps           25.4 ps SS, 19.3 ps FF
Skew across the block                      120 ps          25.8 ps SS, 19.9 ps FF
Register-file clock advance                at least 45 ps  56.6 to 73.9 ps FF,
                                           at FF           95.9 to 121.7 ps SS
=========================================  ==============  ==========================

Skew counts flip-flops. The register-file advance is intended and is reported
on its own. It serves the register files' 50 ps hold, which with a 10%
derate, the hold uncertainty and OCV needs about 68 ps after the file's clock
edge, and it brings the read data earlier. The least advance at FF is
11.6 ps above its limit (run 14). The register-file input paths, register to
pin, keep about 560 ps at the slow corner. That is the period, less 25 ps of
uncertainty, about 110 ps of advance, 55 ps of derated setup, about 60 ps of
clock to output and about 25 ps of OCV on the clock paths. The advance rests
on the typical view of the register files, so it is an estimate.

10.2 I/O timing reference
-------------------------

Every I/O delay counts from the mean clock arrival at the port registers,
which is the balanced clock as it reaches the block's port flip-flops, and
not from the clock pin. Counted from the pin, the insertion delay alone would
leave an output no time after 420 ps of outside delay. The Ludington-GDEC
Integration Notes, section 3, give that latency for each corner. Minimum
delays are 0. The budgets are listed below.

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
slice's mean arrival. Hold is repaired with 6 ps to spare at every level,
because the flat boundary reads a few picoseconds worse than the abstract.
Hold across every boundary is checked flat, with extracted parasitics at the
slow and fast corners and 5% OCV, in both modes. The worst boundary path
keeps 15.1 ps of hold at FF in both (run 14). The scan ports take the same
budgets as the other ports in both modes, and ``scan_en`` is timed flat in
shift mode only, because the functional mode holds it at 0.


11 Power
========

11.1 Grid
---------

Each level has one supply, ``VDD`` and ``VSS``. The grid's layers are listed
below. Straps come in pairs of one ``VDD`` and one ``VSS`` strap, and the
pitch is that of the pairs.

=====  ==========  ==========  ============  ==========  ====================================
Layer  Level       Width (um)  Spacing (um)  Pitch (um)  Use
=====  ==========  ==========  ============  ==========  ====================================
M1     both        0.018       rows          0.270       Cell rails, one on each row edge
M2     both        0.018       rows          0.270       Cell rails, one on each row edge
M5     both        0.12        0.12          4.32        Straps, the slice's supply pins
M6     top         0.288       0.288         6.48        Straps over the spine and slices
M7     top         0.544       0.544         10.8        Straps
M8     top         1.6         1.6           21.6        Mesh
M9     top         1.6         1.6           21.6        Mesh, the block's supply pins
=====  ==========  ==========  ============  ==========  ====================================

The M5 straps cross every register file, whose supply pins run east to west
on M4, and at a 4.32 um pitch each 8.36 um file meets at least one strap of
each net. A slice's 32 M5 straps of each net are its supply pins, cut into
2.16 um pieces (2,080 a net). The top's drop analysis feeds a hardened block's
current into the middle of each pin shape, so a pin as tall as the slice put
a whole strap's current into one point (run 10). The M6 pairs lie every
6.48 um, a multiple of the pieces' 2.16 um, so every piece meets a strap pair
at its centre. Over a slice only its M5 pins take vias from M6. The cut
pitches of the via arrays from M6 up keep to the kit's cut spacing. The
block's supply pins are its 16 M9 straps of each net, 1.6 um wide, which run
the height of the core.

11.2 Drop and power
-------------------

The static drop limit of 3% is shared as 1.0% inside a slice and 2.0% at the
top, because the drops of the two levels add. The measured drops are listed
below (run 21, release 1.1 from a clean clone). Both tops give the same
drops.

=======  =======  ========  ========  ========
Net      Slice    Top       Sum       Limit
=======  =======  ========  ========  ========
VDD      0.806%   0.788%    1.594%    3%
VSS      0.793%   0.689%    1.482%    3%
=======  =======  ========  ========  ========

Power is taken from the activity of the sustained workload at the typical
corner, with the routed layout and its extracted parasitics. The register
files have a power model in the kit's typical Liberty view, which gives each
model macro about 6.60 mW on the workload (6.46 mW of it internal) and the
stream buffer 6.70 mW. The sign-off configuration adds the specification's
1.0 mW for each model macro and 1.5 mW for each stream buffer to that figure,
and does not replace it. The power and the drops are therefore above what
the specification assumes, by the whole Liberty power of the register files,
and the drops still pass their limits with it.

The split of the power is listed below (run 21). A block figure is the power
of the spine's own cells from the top's run plus four times the slice's total
from the slice's own run, which is how the sign-off run composes it. The
clock network is the trees' buffers and the clock gates, and the other logic
holds every other standard cell, flip-flops included. Leakage is part of the
rows above it and is listed again on its own. The columns marked 1.0 are the
top of release 1.0, and those marked ECO 1 the top with ECO 1.

==============================================  =======  ========  ========  =========  =========
Part (mW)                                       Slice    Spine,    Spine,    Block,     Block,
                                                         1.0       ECO 1     1.0        ECO 1
==============================================  =======  ========  ========  =========  =========
Register files, kit's Liberty view              85.9     0         0         343.6      343.6
Register files, specification's 1.0 and 1.5 mW  13.5     0         0         54.0       54.0
Other logic                                     42.6     23.4      23.4      193.9      193.8
Clock network                                   8.5      7.3       7.3       41.2       41.2
Total                                           150.5    30.7      30.7      632.7      632.6
Leakage, included above                         1.81     0.08      0.08      7.33       7.33
==============================================  =======  ========  ========  =========  =========

A slice's 150.5 mW is thus 99.4 mW of register files and 51.1 mW of standard
cells. In either block 397.6 mW are register files, 54.0 mW of them added
by the specification. The register files' 1.68 mW of leakage a slice
is part of their Liberty power. Activity comes from a simulation without cell
delays, so glitch power is left out. The figures and the drops rest on the
register files' typical view and LEF, so they are estimates.


12 Sign-off figures
===================

The limits files hold the clocks, uncertainty, port budgets of the block,
layers, drop limits, cell ceilings, the throughput goal and the die outlines.
The project's own scripts measure utilization, aspect, channel width,
insertion delay, skew, tap arrivals, the register-file clock advance,
hold-buffer area (under 7% of cell area), the SLVT share (at most 28% of
cells), the scan chains and flat timing across the spine and all four slices.
The runs table holds every measured figure with its run.


13 ECO 1: interrupt output
==========================

13.1 Function
-------------

Release 1.1 adds one level interrupt, ``irq``, so that software need not poll
each slice's STATUS. The Ludington-GDEC Interface gives the port in section
1.7, IRQ_STATUS and IRQ_ENABLE in section 2.1, the events that meet in
section 4 and the resets in section 5. The change is made as a functional
ECO on the routed top of release 1.0. The slices, the core clock domain and
every existing register keep their function.

Every new register is in the register file, on ``hclk``, and reads only
values that are already in the ``hclk`` domain, so the ECO adds no crossing.
The registers whose next state the ECO adds or changes are listed below.

=====================================  ====  ==========================================================
Register                               Bits  Change
=====================================  ====  ==========================================================
``u_regfile.end_status``               4     New, IRQ_STATUS
``u_regfile.end_enable``               4     New, IRQ_ENABLE
``u_regfile.done_last``                4     New, DONE as STATUS returned it one cycle earlier
``u_regfile.done_exempt``              4     New, set by ``hresetn`` until each slice's status settles
``u_regfile.irq``                      1     New, drives ``irq``
``u_regfile.hreadyout``, ``hresp``,    5     Changed, because 0x020 and 0x024 are now in the map
``error_first``, ``phase_write``,
``phase_read``
=====================================  ====  ==========================================================

Of the outputs, ``irq`` is new and ``ahb_hrdata[3:0]`` changes, because the
read multiplexer before the pin has no register. The patch to the RTL and
the patch to the bench are kept in ``eco/eco1/``, and make applies them to a
copy of the sources in the build folder.

13.2 Layout
-----------

The ECO starts from release 1.0's routed top, which make rebuilds from the
frozen scripts, and is one scripted stage on that database. The patched RTL is
synthesized as the top was. The fan-in cones of the registers above and of
``ahb_hrdata`` and ``irq`` are copied from that netlist into the database,
ending at register outputs and ports, whose names match. The gates that no
longer drive anything are removed. The new cells are placed in free rows
beside the register file, while every existing cell stays fixed.

The register file's flip-flops lie in the spine, and its read multiplexer
reaches along the channel between the two west slices to the AHB-Lite pins,
so the new cells take the free rows beside both.

The 17 new flip-flops are scan flip-flops appended to the register file's
chain 19 on ``hclk``, which grows from 708 to 725 flip-flops, and their clock
pins hang on leaves of the existing ``hclk`` tree. The ``irq`` pin is placed
on the west edge on M4 beside the AHB-Lite pins, one pitch above the row of
``hclk``, AHB-Lite and scan pins, so that no existing pin changes its
neighbour. Only the new and changed nets are routed again, and timing and
hold are repaired with new and resized cells only.

13.3 Frozen figures
-------------------

The ECO keeps release 1.0's placement, clock tree, pins, pin order and
outline, apart from the cells, flip-flops and pin that it adds and the gates
that it removes. Its bounds on the sign-off command's frozen figures are
listed below. The copied cones hold about 150 gates beside the 17
flip-flops, and repair adds buffers on the long wires to the west-edge port
buffers, so 300 cells leave room for twice the repair. The replaced cones
hold about 60 gates. No existing cell may be resized or moved, because every
one of them is fixed. A rerouted net is one that the ECO touches or whose
wires the router moves beside them, about twice the nets of the new cells.

==============  =====
Figure          Bound
==============  =====
cells_added     300
cells_removed   100
cells_resized   0
cells_moved     0
nets_rerouted   800
==============  =====

13.4 Sign-off
-------------

The ECO has its own sign-off configuration, ``gdec_eco1``, with the top's
limits, the patched RTL and its synthesis, the frozen table against release
1.0's routed top and the bounds above. Its own target is the ``irq`` output
budget of 1.1 ns of the 2.5 ns ``hclk`` period, as for the AHB-Lite outputs.
The project's own checks (flat timing with the boundary table, clock report,
cell shares, floorplan and scan, scan flush and four-state run) are repeated
on the ECO's database. Release 1.0's design stays buildable and signed off
from the same checkout.


14 Derivative gdec4
===================

14.1 Levels
-----------

Release 2.0 is the derivative ``gdec4``, the block at the plan's size with
four lanes a slice. It carries the interrupt of ECO 1 in its RTL from the
start. Every target of the block holds for it unchanged, apart from the
throughput goal, which is 3,960 x 4 = 15,840 symbols per thousand cycles, and
the outlines, which grow. Releases 1.0 and 1.1 stay buildable and signed off
from the same checkout.

The derivative's sources are those of release 1.1, the RTL with ECO 1's
patch, with a patch of their own that sets ``SLICE_LANES`` to 4 and renames
the two hardened modules ``gdec4`` and ``gdec4_slice``. Make applies both
patches to a copy in the build folder, so the locked RTL of release 1.x is
never edited. The rename keeps the views of the two products (LEF, Liberty,
GDS cell and netlist) from ever sharing a name. Instance, port, clock, mode
and prefix names are those of release 1.1, ``irq`` included.

The levels are listed below with the figures of their trial synthesis (run
22). The slice's count includes its register files, as in section 1.1, and
its cell area includes their 4,026.2 um2. The spine's count leaves out the
slices.

=============  =============  ====================  ======  ==========  ==========  ==========================================
Level          Top module     Placed as             Cells   Flip-flops  Area (um2)  Macros
=============  =============  ====================  ======  ==========  ==========  ==========================================
gdec4_slice    gdec4_slice    u_slice0 to u_slice3  79,850  18,025      15,431.2    16 fakeregfile_64x64, 1 fakeregfile_128x64
gdec4          gdec4          top                   47,606  13,711      7,095.0     4 gdec4_slice
=============  =============  ====================  ======  ==========  ==========  ==========================================

The slice has the count of the four-lane trial of run 01. The spine is close
to release 1.1's of about 47,800 cells, because nothing in it depends on
``LANES``. The block holds 4 x 79,850 + 47,606 = 367,006 synthesized cells
and 68 register files. That lies above the requirements' estimate of 305,000
cells, so the derivative's planned size is taken from its own synthesis. The
cell ceilings are those of release 1.x, 140,000 for a slice and 50,000 for
the spine, and a slice of 79,850 cells lies within the 110,000 cells that
sign-off takes in one level.

14.2 Sizes and rates
--------------------

The sizes that follow from ``LANES`` = 4 are listed below.

======================================  ========================================
Quantity                                At LANES = 4
======================================  ========================================
Model macros in a slice                 4 x LANES = 16
Register files in a slice               16 + 1 stream buffer = 17
Register files in the block             4 x 17 = 68
Peak decode rate                        4 x LANES = 16 symbols a cycle
Throughput goal                         3,960 x LANES = 15,840 symbols per
                                        thousand cycles, 99% of the peak
Requesters on the stream buffer's       Header parse and 4 lanes, 5 in all
read port
======================================  ========================================

The stream buffer's read port serves its requesters in round robin, starting
after the last one served, so a request waits for at most four others. The
rates at each layout are listed below.

===  ==============  =====================  ===================  ==================  ==============
K    Layout          Lanes offer            Port passes          Block rate          Bound
===  ==============  =====================  ===================  ==================  ==============
8    both            2 vertices a cycle     2 vertices a cycle   16 symbols a cycle  lanes and port
6    one of the two  2.67 vertices a cycle  2 vertices a cycle   12 symbols a cycle  port
4    neither         4 vertices a cycle     2 vertices a cycle   8 symbols a cycle   port
===  ==============  =====================  ===================  ==================  ==============

The workload's meshlets of 60 vertices take 61 words each, and a slice
decodes one in 120 cycles at K = 8. A slice then reads 0.51 words a cycle,
which is 51% of the stream buffer's write port and of its read port, and the
block 130 bits of AXI data a cycle, 51% of the read channel. A slice needs a
burst every 31.5 cycles, and its AR handshakes may come one in 16 cycles.
Reconstruction spends 61 of every 120 cycles on a meshlet, and the header
parse reads one header in 120 cycles against its limit of one in five.

14.3 Stream format at four lanes
--------------------------------

The format of section 2 holds with ``LANES`` = 4. The header's four part
lengths P0 to P3 are all used, and check 2 of section 2.2 adds all four.
Vertex i of a meshlet is decoded by lane i mod 4, so lane l has
ceil((V - l) / 4) vertices in the meshlet. The parts are interleaved by rounds
over four lanes. For example, with parts of 3, 1, 2 and 2 words the meshlet
holds the header, then lane 0 word 0, lane 1 word 0, lane 2 word 0, lane 3
word 0, lane 0 word 1, lane 2 word 1, lane 3 word 1 and lane 0 word 2.

A stream made for three lanes decodes wrongly on four, and the other way
round. CONFIG's LANES field (Ludington-GDEC Interface, section 7) tells
software which format the block takes.

14.4 Workload rate
------------------

The sustained workload decodes K = 8 streams on all four slices with meshlets
of 60 vertices. At about 64 stream bits a vertex such a meshlet is 60 part
words and its header, 61 words, within the format's 64, and every lane
decodes 15 vertices of it, so no lane sets the pace. Meshlets of 64 vertices
would take 65 words and end every stream with error 2. With 63 or 62 vertices
lane 0 would decode 16 of them, which caps the block at 63/64 or 62/64 of its
peak, 15,750 or 15,500 symbols per thousand cycles. The case generator
refuses a meshlet of more than 64 words.

At K = 8 the lanes offer two vertices a cycle, exactly what the vertex port
passes, so the port has no spare rate. A beat takes at most one vertex from
each slice, and the merge sends a half beat whenever no second slice has a
vertex ready. The unused half is lost, and the vertex that would have filled
it waits. Waiting vertices collect between the lanes and the merge, about 12
a slice (a finished vertex in each lane, reconstruction with its output FIFO
of three, the slice's port register and the four entries of its spine
station), and a slice whose path is full stalls its lanes. Once the paths
hold vertices of at least two slices at every beat, every beat is full and
the port paces the lanes at their own peak. The merge therefore loses at most
about the 48 vertices that the four paths hold, each time they run empty,
and not a share of every cycle.

The rate is derived below for the workload's window, which starts when the
last slice sends its first vertex and lasts at least 4,000 cycles. The
lanes' own losses are taken as those of release 1.x, whose workload measured
11,987 of its lanes' 12,000 symbols per thousand cycles (run 11), where the
port had spare rate.

==========================================================  ==============
Item                                                        Symbols per
                                                            thousand cycles
==========================================================  ==============
Peak, 16 lanes at one symbol a cycle                        16,000
Lanes' own losses, 0.11% as measured at three lanes         about 17
Merge, 48 vertices of 8 symbols once in 4,000 cycles        at most 96
Rate                                                        at least
                                                            about 15,890
Goal, 99% of the peak                                       15,840
==========================================================  ==============

The derivation leaves a margin of about 50 symbols per thousand cycles. The
workload measures the rate and prints it as ``FIGURE symbols_per_kcycle``.

14.5 L2 latency cover
---------------------

The stream buffer's 128 words are shared out as in section 8.2, for a slice
that reads 0.51 words a cycle. The shares are listed below.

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

The spread allows four rounds of four words. At 0.51 words a cycle, 85 words
cover a round trip of 167 cycles, and with the 14 fixed cycles of section 8.2
a slice keeps its full rate up to an L2 latency of about 150 cycles. The
workload runs its L2 model at 100 cycles, and the latency runs at 150, 200
and 300 cycles show where the rate starts to fall.

14.6 Slice floorplan
--------------------

The floorplan script sizes the slice from its own netlist at 63% utilization,
with the steps of section 9.1. The derivation is given below (run 22).

================================================  =====================
Item                                              Value
================================================  =====================
Standard cells, placement view                    11,486.8 um2
Model macros, 16 x 8.36 x 28.0 um                 3,745.3 um2
Stream buffer, 8.36 x 33.6 um                     280.9 um2
Total                                             15,513.0 um2
Core at 63% utilization                           24,624 um2
Core height, square root rounded up to 2.16 um    157.680 um
Core width, area over height rounded up           156.384 um
Utilization of the core                           62.9%
Core margin on each side                          1.08 um
Die                                               158.544 x 159.840 um
Die area                                          25,341.7 um2
================================================  =====================

The aspect is 1.008 against the limit of 1.3, and the 159.840 um edge faces
the spine. The lanes form two pairs, (0, 1) and (2, 3). Each pair's logic
lies between two columns of four model macros whose pin edges face it, the
even lane's column on the west (MY) and the odd lane's on the east (R0). The
front end and the stream buffer keep their strip along the spine-facing west
edge, and lane 3's column is flush with the east edge. The widths between the
columns are shared out by the cell areas that the script measures from the
netlist, which are listed below.

========================================================  ==========
Part                                                      Area (um2)
========================================================  ==========
Front end (port registers, stream buffer controller,      3,408.4
splitter, reconstruction, output FIFO)
Lane 0                                                    2,021.0
Lane 1                                                    2,015.0
Lane 2                                                    2,022.8
Lane 3                                                    2,019.6
========================================================  ==========

The same 254 signal pins lie in the same order on M4 along the spine-facing
edge, so the slice ports and their budgets (section 10.3) are those of
release 1.x. Placed, the slice keeps 41.6 ps of setup slack at the slow corner
(run 22).

14.7 Block floorplan and clocking
---------------------------------

The block follows sections 9.3, 9.4 and 10 with the larger slices. The four
``gdec4_slice`` placements are mirrored in pairs about the spine, MY on the
west and R0 on the east, with a 10.8 um channel between the north and south
rows. The spine is sized from its synthesized cell area at 45% density. The
outline is derived as listed below, and the floorplan of the top gives its
figures.

================================================  ==================================
Item                                              Value
================================================  ==================================
Slice die                                         158.544 x 159.840 um
Channel between the north and south slices        10.8 um
Core height                                       2 x slice height + channel
Spine cells (47,606)                              7,095.0 um2
Spine width                                       7,095.0 um2 / 45% / core height,
                                                  rounded up to 0.432 um
Core width                                        2 x slice width + spine width
Core margin on each side                          2.16 um
Die                                               core + 4.32 um each way
================================================  ==================================

The pins keep their edges. The AXI pins are centred on the south edge and the
vertex pins on the north edge, the AHB, scan and ``hclk`` pins lie at
mid-height on the west edge, with ``irq`` at the north end of that row, and
``clk`` and ``rst_n`` enter at the southwest corner.

The clock tree is built as in section 10.1. The trunk from the southwest
corner to the root at the spine's centre grows to about 350 um, and each
branch from the root to a tap to about 110 um, because the slices are
taller. The insertion is then planned at about 560 ps of the
650 ps allowed. The four-lane trial layout of run 04 had 540.9 ps at the slow
corner. Skew, tap spread and the register-file clock advance keep their
limits, and the clock report measures them.

14.8 Power
----------

The derivative's power is estimated from the split of run 21 in section
11.2. Each lane decodes one symbol a cycle at the workload, as in release
1.x, so each model macro is taken at its Liberty power of run 21, and the
standard cells are scaled by the slice's cell count (79,850 against 63,464).
The spine is taken at its figure of run 21. The estimate is listed below.

==============================================  =======  =========
Part (mW)                                       Slice    Block
==============================================  =======  =========
Register files, kit's Liberty view              112.3    449.2
Register files, specification's 1.0 and 1.5 mW  17.5     70.0
Standard cells                                  64.3     287.9
Total                                           194.1    807.1
==============================================  =======  =========

The slice's current density is about 2.5% above release 1.x's, so its grid
is kept, and its drop is expected at about 0.83% of its 1.0% share. The top's
grid is checked against the larger current within its 2.0% share. The
sign-off runs measured 192.4 mW a slice and 801.5 mW for the block on the
workload at TT, and drops of 0.79% in the slice and 1.23% at the top (runs
26 and 30). Both rest on the register files' typical view, so they are
estimates too.

14.9 Sign-off
-------------

The derivative's levels have their own sign-off configurations, ``gdec4_slice``
and ``gdec4``, with limits equal to those of ``gdec_slice`` and ``gdec`` apart
from the throughput goal of 15,840 and the outlines, which are goals of at
most 25,350 um2 for the slice and 123,670 um2 for the block. The ``irq``
output budget of 1.1 ns is among the top's locked limits, and the scan ports
are set as in release 1.1. Every project check of release 1.1 runs on the
derivative, and its hand-off views are built as release 1.1's are.

The derivative's top repairs hold in shift mode as well as in functional
mode when it is routed. The shift constraints are read as a second timing
mode with ``scan_en`` released on hclk, 0 ps early and 2,000 ps late from
the mean clock arrival, as flat timing gives it, because both modes hold
``scan_en`` by case analysis and no other repair times its paths (run 25).
Release 1.x's top keeps the routing that it was signed off with.

The derivative's top also gives every switching input a buffer beside its
pin and keeps every port buffer from repairs, so that the block's timing
models, which start at the pins with ideal ramps, match flat timing within
their bounds. Timing-driven placement had left 52 inputs driving their
first buffer up to 163 um inside the die (run 29). ``rst_n`` is left out,
since its pin lies over a slice. Release 1.x's top keeps the placement that
it was signed off with.

15 Release 2.1: clock-gated register banks
==========================================

15.1 Scope
----------

Release 2.1 is release 2.0 with its load-enabled register banks behind clock
gates. The kit has no flip-flop with a load enable, so in release 2.0 a
register that holds its value takes an AO32 hold multiplexer in front of its
D pin and clocks on every edge. Release 2.1 removes those multiplexers and
stops the clock of a bank that does not load. Levels, modules, ports, pin
order, clocks, modes, prefixes, instance names, rates, the stream format and
every target of section 14 are unchanged, and release 2.1 is cycle for cycle
identical to release 2.0 at every port of both levels, cycles in reset
included. It is built in place as ``gdec4_slice`` and ``gdec4``. Release 2.0
stays the signed-off release and builds from its release commit.

The changes are a third patch of the derivative's sources, applied after
the two of release 2.0. Release 1.x's RTL and release 2.0's patches are not
edited.

15.2 Banks and gates
--------------------

A bank is a group of flip-flops that share one load condition. Every bank of
8 flip-flops or more is clocked through its own ``gdec_clock_gate``, whose
test enable is ``scan_en``, so shift clocks every flip-flop. A bank's
flip-flops load on every edge of their gated clock. The gate's enable is the
bank's load condition with the bank's clearing resets ORed in, so a bank
whose gate is closed still resets. A reset that holds bits is never ORed in,
and bits that clear and bits that hold are separate banks (section 15.4).
A bank may hang below the lane's or reconstruction's coarse gate, so a
flip-flop sees at most two gates in series.

The banks of a slice are listed below, with their flip-flops in one slice.

==============================  ======  =====  ==================================================  ================
Bank                            Bits    Gates  Enable                                              Reset
==============================  ======  =====  ==================================================  ================
Lane stages C0 to C5, state     6,468   24     ``advance``                                         none
and data
Lane stages C0 to C5, slot      544     24     ``advance | clear | ~rst_n``                        clears
Lane vertex fields              2,240   112    ``write`` to that entry and channel, or the mode    none
                                               symbol
Lane chunk words                768     12     word accepted into that slot                        none
Lane issue queue, phase, read   272     20     push, pop, ``advance`` or ``take``, with clears     clears where
pointer, raw buffer                                                                                 ORed in
Splitter queues (word,          1,056   32     ``push`` to that entry                              none
descriptor, mesh, entry)
Splitter header, parse,         442     16     the register's load, with ``start`` and ``flush``   clears where
walkers                                        where they clear                                    ORed in
Output FIFO entries             390     3      ``push`` to that entry                              none
Reconstruction held values      98      3      ``valid1``, ``head_load``, ``take``                 clears where
                                                                                                    ORed in
Stream buffer pointers          18      2      ``write_valid``, ``free_advance``, with ``start``   clears
``vtx_data``                    128     1      ``send``                                            held, not ORed
``sts_vertices``                16      1      ``sts_vertices`` update, with ``start``             clears
==============================  ======  =====  ==================================================  ================

A lane has 48 gates, all below its coarse gate, so a slice has 192 there.
With 58 more in the rest of the slice, the stream buffer's two register-file
gates (section 15.5) and release 2.0's 5 coarse gates, a slice has 257 gates
and 12,440 gated flip-flops. The spine's banks are listed below.

==============================  ======  =====  ==================================================  ================
Bank                            Bits    Gates  Enable                                              Reset
==============================  ======  =====  ==================================================  ================
Read FIFO entries (4 x 8)       8,192   32     ``write`` to that entry                             none
Station entries (4 x 4)         2,080   16     entry written (``count != 4`` and pointer)          none
Merge stage, held and spare     532     2      ``load``, ``in_ready``                              held, not ORed
Vertex port skid, held          256     1      ``load``                                            held, not ORed
Vertex port skid, cleared       10      1      ``load | ~rst_n``                                   clears
Vertex port skid, spare         266     1      ``in_ready``                                        none
Status crossing holding         212     1      ``load``                                            none
Status crossing snapshot        212     1      capture, with ``hresetn`` and the ready sync        clears
(hclk)
AXI master address and          269     9      issue, ``start`` of a stream, with ``rst_n``        clears
per-slice stream
Register file (hclk)            222     13     write of that register, with ``hresetn``            clears
Command crossings (hclk)        228     4      ``launch & idle``                                   none
==============================  ======  =====  ==================================================  ================

Of the spine's 12,606 enabled flip-flops of release 2.0, 12,479 are gated by
81 gates. Gates on hclk take hclk as their clock.

Enables are registers or small functions of registers, as the lane's
``stall`` is, apart from four in the spine that read pins in the same cycle:
the vertex port skid's (``vtx_ready``, 330 ps into the cycle, which in
release 2.0 drove 266 multiplexer selects), the register file's phase
counter (``hsel``, ``hready``, ``htrans``), the command copies (``hwdata``)
and every hclk gate (``hresetn``). Their setup to the gates is part of
sign-off's timing of both modes at both corners (section 15.10).

15.3 Banks that keep their multiplexer
--------------------------------------

No bank of 8 or more keeps its multiplexer. After synthesis a slice has 547
flip-flops with a load enable and the spine 127, all in banks of fewer than
8: a lane's 64 one-bit context-valid flags, each on its own address, the
4-bit mode of each vertex entry, the FIFO pointers and counts, the state
machines and flags, and the register file's short fields. The lane's phase
bank gates 10 bits, of which synthesis keeps a hold on the 7 of
``vertices``, whose next value equals itself in most phases.

15.4 Enables in reset and in simulation
---------------------------------------

``gdec_skid`` clears only its ``RESET_MASK`` bits in reset and holds the
rest, and the merge's stage has a mask of 0. Its held bits are a bank whose
enable is 0 in reset, so ``vtx_data`` never loads during reset where release
2.0 held it. A mask that leaves a bank of 1 to 7 bits stops elaboration.

Every enable is written as the if statements of the multiplexer that it
replaces, from a default of 0, so a condition that is unknown in four-state
simulation keeps the gate shut, as the multiplexer held the register. The
ports then carry the same unknowns as release 2.0's in the cycles before
the reset synchronizer settles (section 15.11).

15.5 Register-file clock gates
------------------------------

The stream buffer's read clock is gated by its read enable and its write
clock by its write enable, both registers, with two gates inside the
register file's wrapper. The model macros are read and written in nearly
every cycle of the workload, so their clocks stay on the free-running clock.
The register file's read port keeps its last data through an edge that the
gate stops, where release 2.0's gave unknown data, and its readers use read
data only in the cycle after a read.

The two gates hang on the register file's advanced branch, beside its clock
pins, each driving one buffer to its pin. The layout aims the file's clock
at 64 ps ahead of the flip-flops' mean at FF, with the gates' delay measured
for the file rather than fitted, and the clock report reads the advance at
both pins of every file. The floor is 45 ps at FF.

15.6 Hold into banks without a multiplexer
------------------------------------------

A bank without its multiplexer loses one AO32, 14 to 17 ps at FF, on every
path into it. The shortest of these are the boundary paths from a slice's
port registers to the stations' entries. The top's hold repair adds the
delay on them, and the share of hold buffers in the spine's cell area stays
under 7%. The stations' entries would keep their multiplexers if that share
or flat timing's boundary table failed. Section 15.10 gives both.

The spine's hold buffers are split by the cause of the worst path through
each (``make hold-causes-gdec4``). The table below gives the split of release
2.1's spine before the changes of run 34 and after them, in um2 and as a
share of the spine's cell area.

=====================================================  =================  =================
Cause                                                  Run 33             Run 34
=====================================================  =================  =================
Boundary inputs from the slices' port registers (P1)   75.4 (1.03%)       61.9 (0.86%)
Scan inputs buffered by the route stage                14.8 (0.20%)       15.3 (0.21%)
Scan chain neighbours                                  13.3 (0.18%)       13.6 (0.19%)
Paths between gated banks on different taps            151.9 (2.08%)      106.5 (1.49%)
AXI read data inputs                                   198.0 (2.71%)      134.3 (1.88%)
Other inputs, scan enable and the rest                 7.4 (0.10%)        3.1 (0.04%)
Total                                                  460.7 (6.30%)      334.7 (4.67%)
=====================================================  =================  =================

The AXI read data carry the most. A bit's budget is 0 ps from the mean
clock arrival, and its reference earns no common-path credit, so at FF it
needs about 34 ps for on-chip variation and 17 ps for uncertainty and hold
time before any skew. Two causes added to that in run 33. The gate feed
chain's idle points were taken out after the taps were chosen, which left
the gated banks, nine tenths of the spine's flip-flops, about 16 ps early,
while the ungated branches that capture the AXI data stayed at the slices'
arrival. And the tree stage repairs hold on placement estimates in whole
buffers, which left the AXI paths 36 ps over the margin once extracted. The
spine's ungated branches now follow the gated banks' mean, and surplus hold
buffers are taken out again on global routes (section 15.7). Moving the
gated banks to the slices' arrival instead raised the boundary inputs'
share more than it saved (run 34).

Within a slice, scan chains that ran across banks gave shift paths between
flip-flops of different gated branches. Each chain now takes a bank's
flip-flops together, in the order of the serpentine, so a shift path crosses
between branches once a bank.

15.7 Clock gates in the tree
----------------------------

The kit's gate is slow into a load (46 ps into 5.8 fF and 134 ps into 23 fF
at SS), so each gate drives one clock buffer, which drives its bank's
branch. The flow checks this after the tree is built and adds the buffer
where the tree builder left none. Gates are placed at the middle of the
pins that they clock.

In a slice the tree builder balances the gated branches against the rest.
The spine's trees are built net by net below the H-tree, which leaves a
gated bank a gate and a branch later than its neighbours. Each spine gate is
therefore fed from a tap of its own: a buffer driven from one of the point
buffers of a feed chain at the clock root, chosen round by round by
measurement so that the gate's bank reaches the slices' flip-flop arrival
at SS, and resized a step where it stays more than 4 ps off. One chain
keeps any two gated banks on a common clock path up to the earlier tap, so
that on-chip variation counts only on what follows, and the point buffers
keep the taps' loads off the chain. Gates on hclk take their taps from the
hclk tree and are aimed at the mean of the hclk flip-flops. Once the taps
stand, the chain's idle points and stages are taken out, and the spine's two
ungated branches give up delay buffers from their front until they sit at
the gated banks' mean, about one buffer each. After global routing, a hold
buffer is taken out again where every path through it keeps 28 ps of hold
in every scene, one buffer of a chain a round, in two rounds. The gates cost the
slice about 50 ps of insertion against release 2.0, within the 100 ps that
release 2.0 left (549.9 of 650 ps, run 30). The balance is read at FF as
well as SS, since the gates' LVT delay scales between the corners unlike
the SLVT tree's.

15.8 Sizes and outline
----------------------

The trial synthesis of release 2.1 is listed below against release 2.0's
and the plan's estimates. Slice figures include the register files'
4,026.2 um2.

=============  ======  ======  ==========  =====  ===================  ==========  ==========
Level          Cells   Plan    Flip-flops  Gates  With a multiplexer   Area (um2)  2.0 (um2)
=============  ======  ======  ==========  =====  ===================  ==========  ==========
gdec4_slice    62,389  67,000  18,025      257    547                  13,753.9    15,431.2
gdec4 spine    25,593  35,000  13,711      81     127                  5,281.5     7,095.0
=============  ======  ======  ==========  =====  ===================  ==========  ==========

The block holds 4 x 62,389 + 25,593 = 275,149 synthesized cells. The slice
has 17,461 cells fewer than release 2.0's, the spine 22,013 fewer, which is
more than the multiplexers alone, since the enable trees that fed them go
too.

The outlines follow as in section 14. The slice's floorplan sizes its core
from its netlist at 63% utilization: 9,809.5 um2 of cells after the scan swap
and 4,026.2 um2 of register files give 21,962 um2, a core of 147.744 x
149.040 um (aspect 1.009) and a die of 149.904 x 151.200 um (22,665 um2).
The block's die follows from the slices, the 10.8 um channel and the spine at
45% density: 341.712 x 317.520 um (108,503 um2), with a spine 37.584 um
wide. These outlines are the locked die goals of release 2.1: at most
22,670 um2 for the slice and 108,510 um2 for the block. They replace the
goals of section 14.9 (25,350 and 123,670 um2).

15.9 Power
----------

The workload's power at TT falls as section 14 of the plan expected, less
in the flip-flops' clock pins than the idle FIFO entries promised and more
in the spine. Each level's power is split below by the sign-off command's
power of each instance (``scripts/power_split.py``), release 2.0's from run
30 and release 2.1's from its release run (run 35). The register files' figures rest on their
typical-only view and on the requirements' 1.0 and 1.5 mW, so they are
estimates. The AO32 row counts every AO32 cell: release 2.0's are nearly
all hold multiplexers, and release 2.1's mostly logic.

=====================================  ===========  ===========  ===========  ===========
Part, mW                               Slice 2.0    Slice 2.1    Spine 2.0    Spine 2.1
=====================================  ===========  ===========  ===========  ===========
Register files, kit's view             112.42       108.45       none         none
Register files, requirements' figures  17.50        17.50        none         none
Clock network, trees and gates         10.33        10.56        7.19         3.99
of which the gates                     0.01         0.25         0            0.06
Flip-flops                             33.06        26.89        20.17        6.69
AO32 cells                             3.31         1.71         0.26         0.12
Other logic                            15.81        14.53        4.10         3.55
Total                                  192.44       179.64       31.72        14.35
=====================================  ===========  ===========  ===========  ===========

The block draws 732.93 mW against release 2.0's 801.47 mW, within
the goal of 762.0 mW, and a slice 179.64 mW against its goal of 184.0 mW.
A slice saves 12.8 mW: 4.0 mW in the stream buffer's register file, whose
clocks now stop in about half the cycles, 6.2 mW in the flip-flops, 1.6 mW
in the multiplexers and 1.3 mW in the enable trees and other logic. The
slice's clock network costs 0.2 mW more: its 257 gates and the 860 more
tree buffers below them cost more than the clock pins of idle banks save,
since the lanes' stages, more than half the slice's flip-flops, advance in
nearly every cycle of the workload.

The spine saves 17.4 mW of its 31.7 mW, more than half. Its read FIFOs'
entries are written about once in 63 cycles (review finding P3), so its
flip-flops fall from 20.17 to 6.69 mW and its clock network from 7.19 to
3.99 mW.

Which gates pay for themselves is recorded below, by group of banks, from
the sign-off runs of run 35. The table is a record
for a later release and changes nothing in this one. Each gate's branch is traced in the routed
DEF from its GCLK pin through the clock buffers to the flip-flops' clock
pins, or to the stream buffer's ``rclk`` and ``wclk``. A flip-flop below a
bank gate in a lane counts for the bank gate, not for the lane's coarse
gate. The duty is that of the gate's ENA pin on the workload, weighted by
the clock pins that the gate drives. The saving is the clock pins' internal
energy per toggle, from the kit's TT Liberty at each pin's TT slew, times
the toggles that the gate removes (the rate at its CLK pin less that at its
GCLK pin). The cost is the sign-off power of the gate, of a buffer that
drives its CLK pin and nothing else, and of every clock buffer between the
gate and its clock pins. Slice figures are for one slice, in mW
(``make gate-power-gdec4``).

=====  ===============================  =====  ==========  ===========  ==========  =========  ========
Level  Group                            Gates  Flip-flops  Enable duty  Saved (mW)  Cost (mW)  Net (mW)
=====  ===============================  =====  ==========  ===========  ==========  =========  ========
Slice  Lane stages C0 to C5                48       6,984        0.888        0.10       4.82     -4.71
Slice  Lane vertex fields                 112       2,240        0.054        2.72       0.18     +2.54
Slice  Lane chunk words                    12         768        0.033        0.91       0.04     +0.88
Slice  Lane issue, phase, raw buffer       20         272        0.404        0.21       0.15     +0.06
Slice  Splitter queues                     32       1,056        0.026        1.44       0.05     +1.39
Slice  Splitter header, parse, walkers     16         413        0.034        0.57       0.04     +0.53
Slice  Output FIFO                          3         390        0.144        0.46       0.05     +0.41
Slice  Reconstruction                       3          98        0.403        0.07       0.05     +0.02
Slice  Stream buffer clocks                 2        none        0.405        3.84       0.02     +3.82
Slice  Stream buffer pointers               2          18        0.415        0.01       0.01     +0.00
Slice  vtx_data, sts_vertices               2         144        0.435        0.11       0.05     +0.06
Slice  Coarse gates (release 2.0)           5       5,403        0.884        2.37       3.56     -1.18
Slice  Slice total                        257      17,786        0.643       12.82       9.01     +3.81
Spine  Beat FIFOs                          32       8,192        0.013       11.12       0.67    +10.45
Spine  Stations                            16       2,080        0.250        2.15       0.76     +1.39
Spine  Merge and skid                       5       1,064        0.937        0.09       0.82     -0.73
Spine  AXI master                           9         269        0.038        0.38       0.15     +0.23
Spine  Register file                       13         222        0.005        0.11       0.08     +0.03
Spine  Status and command crossings         6         652        0.075        0.49       0.06     +0.42
Spine  Spine total                         81      12,479        0.135       14.33       2.55    +11.79
Block  4 slices and spine                1109      83,623        0.567       65.60      38.59    +27.01
=====  ===============================  =====  ==========  ===========  ==========  =========  ========

The spine's gates pay for themselves by 11.79 mW, nearly all in the beat
FIFOs, whose entries are written once in about 63 cycles, and in the
stations. The merge and skid lose 0.73 mW, because their enables are
asserted in 94% of cycles. A slice gains 3.81 mW. The stream buffer's two
gates save 3.82 mW, and the vertex fields, splitter queues, chunk words,
splitter registers and output FIFO another 5.75 mW. The lane stages' gates
sit below the lane's coarse gate and remove only 1.3% of its edges, so
their 48 cells (about 0.1 mW) roughly break even, and the 4.71 mW loss in
the table is the tree below them, which the same flip-flops need without the
gates. The coarse gates of release 2.0 show a loss of 1.18 mW for the same
reason. Counted this way, the trees below the gates draw 8.72 mW a slice and
1.33 mW in the spine, against 13.60 and 10.64 mW at their gates' input rate,
a bound and not a figure of release 2.0, whose trees were built differently.
Only 6 of a slice's 257 gates have a buffer of their own on their CLK pin,
and all 81 of the spine's. The figures leave out the data multiplexers that
release 2.1 removed, the enable logic that went with them, and the
flip-flops' data pins.

15.10 Timing, clocks and drops
------------------------------

The figures of release 2.1's routed levels from its release run (run 35)
are listed below against release 2.0's (run 30), in ps unless a unit is
given. Setup is at SS and
hold at FF, with extracted parasitics, 5% OCV and the specification's
uncertainty. The clock-gating checks of the gates are part of every timing
figure, at every corner and in both modes.

======================================  ==================  ==================
Figure                                  Release 2.0         Release 2.1
======================================  ==================  ==================
Slice setup, hold (sign-off)            +21.7, +5.8         +26.0, +5.7
Top setup, hold (sign-off)              +95.3, +6.6         +65.6, +6.1
Flat timing, functional setup, hold     +17.8, +6.3         +21.9, +5.9
Flat timing, shift setup, hold          +317.2, +6.3        +354.0, +5.9
Worst boundary hold at FF               +13.8               +14.7
scan_en into the spine, hold at FF      not listed          +20.3 clk, +43.4 hclk
Insertion at SS, FF                     549.9, 365.6        608.1, 391.4
Skew in a slice at SS, FF               25.8, 22.8          45.5, 28.3
Skew across the block at SS, FF         27.1, not listed    64.3, 41.6
Tap spread at SS, FF                    1.3, 0.7            0.8, 0.5
Register-file advance at FF             58.2 to 70.2        56.9 to 69.9
hclk skew at SS, FF                     not listed          96.4, 60.2
Hold buffers, slice and spine           3.12%, 3.82%        2.16%, 4.67%
SLVT, slice and spine                   8.96%, 1.27%        12.74%, 3.44%
Static drop, slice                      0.79%               0.71%
Static drop, top (VDD, VSS)             1.23%, 0.85%        1.14%, 1.21%
======================================  ==================  ==================

Flat timing counts the block's port budgets from the spine's flip-flop
nearest the spine's mean clock arrival, as the top's own sign-off does. In
run 33 it took the mean of every flip-flop, the slices' included, and its
reference was then a slice's flip-flop, whose clock path parts from the
spine's at the clock root. The output hold of ``vtx_data`` read +1.0 ps at
FF against that reference, and +37.9 ps at the top's sign-off, since 4.6 ps
of the difference lay in the two means and the rest in the on-chip variation
that a spine reference shares with the launching register. Flat hold at FF
is now set by a path inside a slice, which reads within 0.2 ps of the slice
alone.

Before routing, placed and clock-tree timing at SS lay within 5% of the
period at both levels: placement left +16.7 ps in the slice and +62.1 ps at
the top, and the trees, before repair, -8.6 ps and -2.2 ps. The gates' enables met
their setup at every corner, so no RTL change followed the first pass.

15.11 Function and proof
------------------------

Every run of the locked bench passes on release 2.1 at both levels, with
the mutant and coverage bars of sign-off, as do the six random starts and
the four-state run. Release 2.1 is compared with release 2.0 on every bench
run with a trace of every port of ``gdec4`` and of its four slices at each
clock edge, cycles in reset included, and the traces are equal in all 12
runs. The comparison finds an enable that loads the skid's held bits in
reset, which the bench passes (``make compare-gdec4-fault``).

No equivalence job takes a whole level of release 2.1 against release 2.0,
so each unit's netlist of release 2.1 is proved against release 2.0's RTL
with the units below it boxed: the lane and its issue and vertex units, the
slice with its lanes and its register-file wrapper boxed, every spine unit,
both configurations of the skid buffer, and the spine top with its units
and slices boxed. The stream buffer's register-file wrapper is not proved
against release 2.0, because its gates change the macro's clocks. The
routed netlists are proved equal to release 2.1's RTL, and the scan flush
passes on all 20 chains.

Release 2.1 stops the stream buffer's read clock in cycles without a read,
so its read data holds through such a cycle. That no reader takes held data
is checked in every bench run of both levels and in every netlist run of
the sign-off command: a model of the kit's clock gate, which the
derivative's configurations name, requires every take of the read data by
the splitter's header word or word FIFO entries to follow a read at the edge
before (Ludington-GDEC Bench, section 9.5). The check is seen to fail when
the header word is taken one cycle late (``make bench-gdec4-stream-fault``).

15.12 RTL freeze and sign-off
-----------------------------

Release 2.1's RTL is frozen at commit 919c068. No long path and no clock
gating check missed in the first full pass, so the RTL did not change after
it. The layout changes of the first pass are in the flow's scripts, set for
the derivative's levels alone, and release 1.x's routed DEFs are unchanged
(518b035 slice, 0b587df top, 7772fcf ECO 1). The outlines of section 15.8
are the locked die goals. Run 33 gave SIGNOFF PASS at both levels in the
working build folder. Run 34 changed the top's clock tree and routing
stages and the flat timing script (sections 15.6, 15.7 and 15.10), and the
release run, run 35, a ``make signoff`` from a clean clone of commit
c862179, gave SIGNOFF PASS for ``gdec4_slice`` (29 checks) and ``gdec4``
(30 checks) and for release 1.x's three levels, with every project script
passing on both tops. The block's models came within 2.0 ps of flat timing
(3.7 ps to outputs, BLOCK VIEWS PASS), and plain ``make`` built the hand-off
views from the signed-off GDS files. Release 2.1 is released at that
commit.
