========================
Ludington-GDEC Interface
========================

1 Ports
=======

Ludington-GDEC has an AXI4 read master on the south edge, a vertex port on the
north edge, an AHB-Lite register file and the scan ports on the west edge, and
its core clock and reset at the southwest corner. Every input is registered
inside the block, and every output is driven from a flip-flop, three of them
through the reset gate of section 5.3.
The Ludington-GDEC Specification, section 10.2, gives the I/O budgets.

1.1 Clocks and resets
---------------------

The clock and reset ports are listed below.

=========  ===  =====  ==================================================================
Port       Dir  Width  Description
=========  ===  =====  ==================================================================
clk        in   1      Core clock
rst_n      in   1      Core reset, active low, also the reset of the AXI and vertex ports
hclk       in   1      AHB clock, asynchronous to clk
hresetn    in   1      AHB reset, active low, released on a rising edge of hclk
=========  ===  =====  ==================================================================

With ``clk`` at 1.2 GHz, ``hclk`` may run at any frequency up to 400 MHz and
needs no frequency or phase relation to ``clk``. It may also stop for any
time. Streams carry on meanwhile, and STATUS and the END bits catch up when it
runs again. A pause does not count toward the minimum length of ``rst_n`` in
``hclk`` cycles (section 5.2). Commands and status cross between the two
clocks only through handshakes.

1.2 AXI4 read master
--------------------

The AXI ports are listed below. They are on ``clk``. The port has only the AR
and R channels, and the signals it lacks are set by the integration.

============  ===  =====  ================================================================
Port          Dir  Width  Description
============  ===  =====  ================================================================
axi_arvalid   out  1      Read address valid, low while rst_n is low
axi_arready   in   1      Read address ready
axi_araddr    out  40     Byte address of a 128-byte line, 128-byte aligned
axi_arid      out  2      Slice number
axi_arlen     out  8      Always 3, four beats
axi_arsize    out  3      Always 5, 32 bytes a beat
axi_arburst   out  2      Always 1, INCR
axi_rvalid    in   1      Read data valid
axi_rready    out  1      Read data ready, from a flip-flop, low while rst_n is low
axi_rdata     in   256    Read data, stream word 0 of the beat in [63:0]
axi_rid       in   2      Slice number of the beat
axi_rresp     in   2      Response. OKAY is 0, and any other value is an error.
axi_rlast     in   1      Last beat of a burst
============  ===  =====  ================================================================

1.3 Vertex port
---------------

The vertex port is listed below. It is on ``clk``. Each 256-bit beat has two
halves, and half h carries one 128-bit record with its own sideband bits.

============  ===  =====  ================================================================
Port          Dir  Width  Description
============  ===  =====  ================================================================
vtx_valid     out  1      Beat valid, low while rst_n is low
vtx_ready     in   1      Beat ready, reaches flip-flops only
vtx_data      out  256    Half 0 in [127:0], half 1 in [255:128]
vtx_keep      out  2      Bit h set when half h holds a record
vtx_slice     out  4      Slice of half 0 in [1:0], of half 1 in [3:2]
vtx_last      out  2      Bit h set when half h is the last vertex of its meshlet
vtx_abort     out  2      Bit h set when half h is a closing record
============  ===  =====  ================================================================

1.4 AHB-Lite slave
------------------

The AHB-Lite ports are listed below. They are on ``hclk``.

==============  ===  =====  ==============================================================
Port            Dir  Width  Description
==============  ===  =====  ==============================================================
ahb_hsel        in   1      Slave select
ahb_haddr       in   12     Byte address
ahb_htrans      in   2      Transfer type
ahb_hwrite      in   1      Write when high
ahb_hsize       in   3      Transfer size, only 2 (32 bits) is defined
ahb_hwdata      in   32     Write data
ahb_hready      in   1      Previous transfer complete
ahb_hreadyout   out  1      Transfer complete
ahb_hrdata      out  32     Read data
ahb_hresp       out  1      ERROR when high
==============  ===  =====  ==============================================================

1.5 Scan
--------

The scan ports are listed below. The chains are stitched in the layout, so in
the RTL every ``scan_out`` bit is tied low.

===========  ===  =====  =================================================================
Port         Dir  Width  Description
===========  ===  =====  =================================================================
scan_en      in   1      Shift enable, also the test enable of every clock gate
scan_mode    in   1      Test mode, bypasses the core reset synchronizer
scan_in      in   20     Chain inputs
scan_out     out  20     Chain outputs
===========  ===  =====  =================================================================

The chains are numbered as listed below. Bit k of ``scan_in`` and bit k of
``scan_out`` are the two ends of chain k.

==========  ====================================
Bits        Chains
==========  ====================================
[4s+3:4s]   The four chains of slice s
[18:16]     Spine, on clk
[19]        Register file, on hclk
==========  ====================================

1.6 Slice ports
---------------

The ports of ``gdec_slice`` are listed below, at ``LANES`` = 3. They are on
``clk``, lie on the slice's spine-facing edge and are all registered inside
the slice.

=============  ===  =====  =================================================================
Port           Dir  Width  Description
=============  ===  =====  =================================================================
clk            in   1      Core clock, from an H-tree tap
rst_n          in   1      Synchronous reset, active low, from the spine's reset pipeline
str_valid      in   1      Stream word valid
str_data       in   64     Stream word
str_credit     out  1      One stream-buffer word freed, at most one a cycle
vtx_valid      out  1      Record valid
vtx_ready      in   1      Record ready
vtx_data       out  128    Packed vertex, or 0 in a closing record
vtx_last       out  1      Last vertex of its meshlet, or a closing record
vtx_abort      out  1      Closing record
cfg_start      in   1      One-cycle pulse that starts a stream
cfg_abort      in   1      One-cycle pulse that ends the stream with code 7
cfg_layout     in   2      Layout, held from cfg_start until sts_done
cfg_lines      in   20     Length in 128-byte lines, held from cfg_start until sts_done
sts_busy       out  1      Stream running, from cfg_start until sts_done
sts_done       out  1      One-cycle pulse when the stream ends
sts_error      out  3      Error code, valid with sts_done
sts_vertices   out  16     Vertices sent in the current or last stream, saturating
scan_en        in   1      Shift enable
scan_in        in   4      Chain inputs
scan_out       out  4      Chain outputs
=============  ===  =====  =================================================================


1.7 Interrupt
-------------

Release 1.1 adds one output, listed below. It lies on the west edge at the
north end of the row of AHB-Lite and scan pins.

==============  ===  =====  ==============================================================
Port            Dir  Width  Description
==============  ===  =====  ==============================================================
irq             out  1      Level interrupt on ``hclk``, active high, from a flip-flop
==============  ===  =====  ==============================================================

``irq`` is high while IRQ_STATUS and IRQ_ENABLE (section 2.1) have a set bit
in common, one ``hclk`` cycle later. It changes only on rising edges of
``hclk`` and carries the AHB outputs' budget of the Ludington-GDEC
Specification, section 10.2. Release 1.0 has no interrupt, and software polls
each slice's STATUS.

2 Register map
==============

The register file decodes ``ahb_haddr[11:2]``. Registers are 32 bits wide,
and bits not listed read 0 and ignore writes. Slice s has its registers at
0x100 + 0x20 x s. The map is given below.

=============  ===============  ======  ========  ===========================================
Offset         Name             Access  Reset     Fields
=============  ===============  ======  ========  ===========================================
0x000          ID               RO      fixed     0x47444543 ("GDEC")
0x004          CONFIG           RO      fixed     [3:0] slices (4), [7:4] LANES
0x008          CORE_STATUS      RO      0         [0] CORE_READY
0x010          VERTICES         RO      0         Vertices sent on the vertex port
0x014          BEATS            RO      0         Beats sent on the vertex port
0x018          BURSTS           RO      0         AXI bursts issued
0x01C          RREADY_LOW       RO      0         Core cycles with axi_rready low
0x020          IRQ_STATUS       RW1C    0         [3:0] END, one bit a slice (release 1.1)
0x024          IRQ_ENABLE       RW      0         [3:0] ENABLE, one bit a slice (release 1.1)
0x100 + 0x00   BASE_LO          RW      0         [31:7] base address bits 31:7
0x100 + 0x04   BASE_HI          RW      0         [7:0] base address bits 39:32
0x100 + 0x08   LENGTH           RW      0         [19:0] length in 128-byte lines
0x100 + 0x0C   LAYOUT           RW      0         [0] texture coordinates, [1] normal
0x100 + 0x10   CONTROL          WO      none      [0] START, [1] ABORT, reads 0
0x100 + 0x14   STATUS           RO      0         [0] BUSY, [1] DONE, [6:4] ERROR,
                                                  [8] START_IGNORED
0x100 + 0x18   STREAM_VERTICES  RO      0         [15:0] vertices sent in the stream
=============  ===============  ======  ========  ===========================================

The fields behave as follows.

- CORE_READY reads 1 while the core is out of reset, seen through a
  synchronizer. After a reset of the minimum length it reads 0 within 5
  ``clk`` and 3 ``hclk`` cycles of ``rst_n`` falling, and 1 within 8 ``clk``
  and 3 ``hclk`` cycles of ``rst_n`` rising.
- VERTICES counts the halves sent with their keep bit set that are not
  closing records. BEATS counts vertex-port beats, BURSTS counts AR
  handshakes, and RREADY_LOW counts the cycles in which ``axi_rready`` was
  low from the cycle in which the spine leaves reset, so it reads 1 after a
  reset with no traffic. All four wrap at 2^32 and are reset by ``rst_n``.
- A write of START that is accepted copies the slice's descriptor (BASE_LO,
  BASE_HI, LENGTH and LAYOUT) and starts the stream with that copy. START is
  accepted when CORE_READY is 1, BUSY reads 0 and ABORT is not set in the
  same write. Otherwise it is ignored and sets START_IGNORED, which stays set
  until the next accepted START or ``hresetn``.
- BUSY reads 1 while the slice's stream runs, while a command for the slice
  waits or crosses to the core, and after an accepted START or ``hresetn``
  until the status has caught up (two snapshots). It falls when the stream
  has ended and no burst of its ID is outstanding.
- DONE and ERROR read 0 from an accepted START until the stream has ended.
  ERROR then holds the stream's code.
- ABORT is held until the slice's previous command has crossed, and then sent.
  It ends a running stream with code 7. With no stream running it ends
  nothing, and BUSY reads 1 only while it crosses.
- STREAM_VERTICES counts the vertices that the slice has sent in the current
  or last stream, closing record excluded, and saturates at 65,535. It is
  counted at the slice's port, so it may lead the vertex port by up to 8
  vertices. It reads 0 from an accepted START until the status has caught up.

The stream fields of STATUS, STREAM_VERTICES and the counters come from one
snapshot, taken in one core cycle. While CORE_READY is 0 they read 0.
Otherwise the counters show a port event within 32 ``hclk`` and 4 ``clk``
cycles, where a port event is an AR handshake, a beat taken at the vertex
port or a cycle with ``axi_rready`` low. DONE shows within 32 ``hclk`` and 16 ``clk``
cycles of the later of the stream's last record at the vertex port and its
last beat.

2.1 Interrupt registers
-----------------------

IRQ_STATUS and IRQ_ENABLE are present from release 1.1. In release 1.0 their
addresses are outside the map and get the ERROR response of section 3.3. Both
are on ``hclk`` and reset to 0 by ``hresetn`` alone. Their fields behave as
follows.

- END[s] is set when slice s's DONE, as STATUS returns it, changes from 0 to
  1 at a snapshot, whatever the ERROR code (code 7 of an ABORT included).
  DONE reads 0 from an accepted START until the stream has ended and two
  snapshots have followed the START's crossing, so every stream that an
  accepted START begins sets END once when it ends, however short the
  stream and however slow ``hclk``.
- END[s] is set in the ``hclk`` cycle after the snapshot that raises DONE,
  so a transfer that follows a STATUS read returning the new DONE reads END
  set, unless a write has cleared it in between.
- Writing 1 to END[s] clears it and writing 0 leaves it. A set and a clear of
  the same bit in one cycle leave it set.
- ENABLE[s] lets END[s] raise ``irq``. Changing ENABLE leaves END as it is.
- ``irq`` follows IRQ_STATUS and IRQ_ENABLE one cycle late. After the write
  that sets an ENABLE bit over a set END bit, or clears the last END bit that
  is enabled, ``irq`` changes at the second rising edge of ``hclk`` after the
  write's data phase begins.
- END is not a count. A second end of slice s before software clears END[s]
  leaves one bit set, and STATUS holds the last stream's code.


3 Transfers
===========

3.1 AXI read port
-----------------

For a stream of ``lines`` lines at ``base``, the port reads the lines in
order, line i at ``base + 128 x i``, with one burst each and never beyond the
length. At most eight bursts of one ID and 32 in all are outstanding, because
each burst needs 16 free words of its slice's 128. Bursts of one ID are issued
in line order, and the order between IDs is free. After a stream has ended the
port issues no new burst for it, so the number of lines read after the end
header is free.

The L2 must return exactly four beats for each burst, in order within an ID,
with ``axi_rlast`` on the fourth, and returns no beat before the AR handshake
of its burst, as AXI requires. ``axi_rready`` may stay low for any number of
cycles. It is high in ordinary traffic and falls only when a slice's beat FIFO
could fill. A burst is outstanding from the cycle before the one in which its
AR is first presented until its last beat is taken, and a beat on an ID with
no burst outstanding is discarded.

3.2 Vertex port
---------------

A beat is transferred at a rising edge of ``clk`` with ``vtx_valid`` and
``vtx_ready`` both high. Once ``vtx_valid`` is high, the beat and its
sideband stay unchanged until the beat is taken, except that ``rst_n``
withdraws it. ``vtx_keep`` is 01 or 11, never 10 or 00 in a valid beat. A beat
with both halves valid carries records of two different slices.
A half without its keep bit carries no record. Its ``vtx_last`` and
``vtx_abort`` bits are 0, and its data and ``vtx_slice`` bits have no
meaning.

3.3 AHB-Lite port
-----------------

The register file takes a transfer when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high in the address phase, so SEQ and NONSEQ are alike
and IDLE and BUSY do nothing. It inserts no wait states. Only an aligned
32-bit transfer (``ahb_hsize`` 2, ``ahb_haddr[1:0]`` 0) to an address of the
map is taken. Any other transfer gets the two-cycle ERROR response, writes
nothing and reads 0. A write to a read-only register is ignored with an OKAY
response. A write takes effect at the end of its data phase, so a read in the
next transfer returns the new value. Reads have no side effects.

3.4 Slice ports
---------------

The spine and a slice keep the rules below.

- The spine starts each stream with 128 credits and sends a word on
  ``str_data`` only into a credit. Words arrive in stream order, at most one
  a cycle, and the slice takes every word sent with ``str_valid`` high.
- The slice pulses ``str_credit`` once for each word it frees. It sends no
  credit after ``sts_done`` until the next ``cfg_start``, and ignores
  stream words while ``sts_busy`` is low.
- ``cfg_start`` is sent only while ``sts_busy`` is low. ``cfg_abort`` while
  ``sts_busy`` is low does nothing.
- ``sts_done`` follows the last record of the stream, closing record
  included, after it has been taken at the slice's vertex port.
- A slice ended by ``cfg_abort`` reports code 7. The spine reports code 6 in
  its place when the abort came from a read response.

3.5 Latency
-----------

A stream's first vertex leaves the vertex port no earlier than 61 + K
``clk`` cycles after the R handshake of the beat that carries the stream's
first word, where K is the stream's number of symbols a vertex (``LANES`` =
3). That is the pipeline's latency when the first line arrives as fast as the
port takes it, so every input meets the bound. Waits for later words, gaps
between the L2's beats, other slices' vertices at the merge and back-pressure
only add to it.

At three lanes the bound is reached when the four beats of the first line
are taken in four consecutive cycles, ``vtx_ready`` is high, the merge has
room and the first vertex needs no word beyond the first line. Section 7.1
gives four lanes. In the runs ``test=layouts`` and
``test=errors`` every stream whose first line came in consecutive beats sent
its first vertex exactly 61 + K cycles after that beat (65, 67 and 69 cycles
at K = 4, 6 and 8), except two K = 4 streams that started while the three
other slices were sending (66 cycles). Every run of the bench checks the
bound for every stream.


4 Requests that meet
====================

Every place where two requests can meet on one address or resource is listed
below, with the outcome or the statement that the order is free.

+--------------------------------------+----------------------------------------------------------+
| Case                                 | Outcome                                                  |
+======================================+==========================================================+
| A context read while the context's   | At K = 4 the word register takes the pending write word  |
| last adapted word is not yet written | (forwarding). At K = 6 and 8 the write has landed first. |
| (slot n + K after slot n)            | A same-edge read of a word being written is never used.  |
+--------------------------------------+----------------------------------------------------------+
| A read and a write of one            | Cannot happen. A word is written only into a credit,     |
| stream-buffer word                   | which is freed after every reader has passed the word,   |
|                                      | and is read only after it has arrived.                   |
+--------------------------------------+----------------------------------------------------------+
| Vertices of two slices at the merge  | The order between slices is free. Each slice's order is  |
|                                      | kept, and in a beat half 0 comes before half 1.          |
+--------------------------------------+----------------------------------------------------------+
| A descriptor written while its slice | The register takes the value. The running stream uses    |
| is busy                              | its captured copy, and the value applies at the next     |
|                                      | START.                                                   |
+--------------------------------------+----------------------------------------------------------+
| START while BUSY reads 1             | Ignored, and START_IGNORED is set.                       |
+--------------------------------------+----------------------------------------------------------+
| START while CORE_READY reads 0       | Ignored, and START_IGNORED is set.                       |
+--------------------------------------+----------------------------------------------------------+
| START and ABORT in one write         | Taken as ABORT alone, and START_IGNORED is set.          |
+--------------------------------------+----------------------------------------------------------+
| ABORT while no stream runs           | No stream ends. BUSY reads 1 only while the ABORT        |
|                                      | crosses.                                                 |
+--------------------------------------+----------------------------------------------------------+
| ABORT meeting the stream's normal    | Free. The stream ends with code 0 and no closing record, |
| end                                  | or with code 7 and a closing record.                     |
+--------------------------------------+----------------------------------------------------------+
| Beats of several IDs on the R        | Any interleaving, of whole bursts or of single beats, is |
| channel                              | accepted. Beats of one ID arrive in order.               |
+--------------------------------------+----------------------------------------------------------+
| A read response other than OKAY      | The stream ends with code 6. That beat and every later   |
|                                      | beat of the stream's outstanding bursts are discarded,   |
|                                      | and the closing record follows the delivered vertices.   |
+--------------------------------------+----------------------------------------------------------+
| A read error on a beat that lies     | Code 6 when the beat is taken no later than 15 cycles    |
| after the end header                 | after the end header's beat, because the slice ends      |
|                                      | normally no earlier than 19 cycles after that beat and   |
|                                      | an error reaches its decision in 4. Ignored when the     |
|                                      | beat is taken 64 or more cycles after both the end       |
|                                      | header's beat and the stream's last vertex at the vertex |
|                                      | port. Free in between.                                   |
+--------------------------------------+----------------------------------------------------------+
| Errors of two slices                 | Independent. Each slice ends its own stream.             |
+--------------------------------------+----------------------------------------------------------+
| DONE in STATUS and the stream's last | Free. DONE means that the slice has handed its last      |
| record at the vertex port            | record to the merge, which sends it when vtx_ready       |
|                                      | allows.                                                  |
+--------------------------------------+----------------------------------------------------------+


A stream ends at the first of five events to take effect: its end header, a
header error, a lane fault, a read-response error or an ABORT. The table below
gives the outcome where two of them meet on one slice. Times are core cycles
at the block's ports. A beat counts from the cycle in which it is taken on the
R channel, an ABORT from the ``hclk`` edge that ends its write, and the closing
record from the cycle in which it is taken at the vertex port. The failing
header is the header whose check fails, or the header of the meshlet in which
a lane fails. The windows hold for an ABORT written 8 or more ``hclk`` cycles
after its slice's START, because an earlier one waits while the START crosses.

+--------------------------------------+----------------------------------------------------------+
| Events                               | Outcome                                                  |
+======================================+==========================================================+
| ABORT and a header error             | Code 7 when the ABORT ends no later than 14 cycles after |
|                                      | the failing header's beat, and the header's code when it |
|                                      | ends after the closing record. Free in between. The      |
|                                      | slice holds a header error for 15 cycles before it ends  |
|                                      | the stream, so that a lane fault in an earlier meshlet,  |
|                                      | which the format ranks first, is seen.                   |
+--------------------------------------+----------------------------------------------------------+
| ABORT and a lane fault               | Code 7 when the ABORT ends no later than the failing     |
|                                      | header's beat, and the lane's code when it ends after    |
|                                      | the closing record. Free in between.                     |
+--------------------------------------+----------------------------------------------------------+
| ABORT and a read-response error      | Code 7 when the ABORT ends 8 or more cycles before the   |
|                                      | error beat, and code 6 when it ends 1 cycle before it or |
|                                      | later. Free in between. The event that comes second is   |
|                                      | ignored.                                                 |
+--------------------------------------+----------------------------------------------------------+
| A read-response error and a header   | Code 6 when the error beat comes no later than 18 cycles |
| error                                | after the failing header's beat, which holds for every   |
|                                      | error beat ahead of the header, and the header's code    |
|                                      | when it comes after the closing record. Free in between. |
+--------------------------------------+----------------------------------------------------------+
| A read-response error and a lane     | Code 6 when the error beat comes no later than 8 cycles  |
| fault                                | after the failing header's beat, and the lane's code     |
|                                      | when it comes after the closing record. Free in between. |
+--------------------------------------+----------------------------------------------------------+
| A header error and a lane fault      | The code of the earlier meshlet. A lane never receives a |
|                                      | meshlet whose header fails, so in one meshlet the        |
|                                      | header's code.                                           |
+--------------------------------------+----------------------------------------------------------+
| Lane faults of two lanes             | The code of the earlier meshlet, and in one meshlet      |
|                                      | either code.                                             |
+--------------------------------------+----------------------------------------------------------+
| A lane fault and the end header      | The lane's code, with a closing record.                  |
+--------------------------------------+----------------------------------------------------------+
| ABORT and its own START              | The ABORT waits while the START crosses. The stream then |
|                                      | ends with code 7 and a closing record, unless it has     |
|                                      | ended first.                                             |
+--------------------------------------+----------------------------------------------------------+
| START as soon as BUSY reads 0 after  | The new stream starts with the whole stream buffer. No   |
| an ABORT or an error                 | word, credit or beat of the ended stream reaches it.     |
+--------------------------------------+----------------------------------------------------------+


The table below gives the outcome where events meet on the interrupt
registers of release 1.1. A reset's window counts ``hclk`` cycles from the
rising edge at which ``hresetn`` is first seen high.

+--------------------------------------+----------------------------------------------------------+
| Events                               | Outcome                                                  |
+======================================+==========================================================+
| END[s] set and a write of 1 to END[s]| END[s] stays set. A clear that lands in an earlier cycle |
| in one cycle                         | clears it, and the set follows.                          |
+--------------------------------------+----------------------------------------------------------+
| A write to IRQ_ENABLE in the cycle   | END[s] is set as usual. ``irq`` follows the new enable   |
| that sets END[s]                     | one cycle after both have landed.                        |
+--------------------------------------+----------------------------------------------------------+
| START of slice s while END[s] is set | END[s] stays set. The new stream's end sets it again,    |
|                                      | and a clear between the two leaves only the second.      |
+--------------------------------------+----------------------------------------------------------+
| ABORT that ends a running stream     | The stream ends with code 7 and sets END[s] once.        |
+--------------------------------------+----------------------------------------------------------+
| ABORT while no stream runs           | No stream ends, DONE does not change and no END bit is   |
|                                      | set.                                                     |
+--------------------------------------+----------------------------------------------------------+
| A read-response error                | The stream ends with code 6 and sets END[s] once. The    |
|                                      | beats that are discarded after it set nothing.           |
+--------------------------------------+----------------------------------------------------------+
| Ends of several slices               | Independent. Each sets its own END bit.                  |
+--------------------------------------+----------------------------------------------------------+
| ``hresetn`` alone, slice finished    | END[s] and ENABLE[s] are reset, and the stream that      |
| and idle                             | ended before the reset sets no END bit afterwards. BUSY  |
|                                      | reads 1 for two snapshots and then falls with DONE and   |
|                                      | ERROR showing that stream.                               |
+--------------------------------------+----------------------------------------------------------+
| ``hresetn`` alone, slice idle        | END[s] and ENABLE[s] are reset, and no END bit is set.   |
| without a stream                     |                                                          |
+--------------------------------------+----------------------------------------------------------+
| ``hresetn`` alone, slice running     | The stream carries on. An end within 64 cycles of the    |
|                                      | release may set END[s] or not (free), and a later end    |
|                                      | sets it. The first snapshot after the reset at which the |
|                                      | slice's status has settled sets no END bit, because the  |
|                                      | earlier DONE was not seen. An end that sets no bit reads |
|                                      | in STATUS once BUSY falls.                               |
+--------------------------------------+----------------------------------------------------------+
| ``rst_n`` alone                      | IRQ_STATUS, IRQ_ENABLE and ``irq`` are unchanged. A      |
|                                      | stream that the reset ends sets no END bit, because DONE |
|                                      | reads 0 while CORE_READY is 0 and never rises for it,    |
|                                      | and the first snapshot after CORE_READY rises sets none. |
+--------------------------------------+----------------------------------------------------------+
| Both resets together                 | STATUS, STREAM_VERTICES, IRQ_STATUS and IRQ_ENABLE read  |
|                                      | 0, and no END bit is set until a START is accepted.      |
|                                      | Where CORE_READY already reads 1 when ``hresetn`` rises, |
|                                      | BUSY reads 1 for two snapshots, as after ``hresetn``     |
|                                      | alone.                                                   |
+--------------------------------------+----------------------------------------------------------+
| A transfer in the first cycle after  | Taken, with an OKAY response. IRQ_STATUS and IRQ_ENABLE  |
| ``hresetn``                          | read 0, and a write to IRQ_ENABLE takes effect.          |
+--------------------------------------+----------------------------------------------------------+
| A transfer in the first cycle after  | Taken as at any other time, because ``rst_n`` does not   |
| ``rst_n``                            | reset the register file.                                 |
+--------------------------------------+----------------------------------------------------------+


5 Resets
========

5.1 Each reset alone
--------------------

The outcome of each reset is given below. A reset of one domain leaves the
other domain running.

+----------------------+--------------------------------------+--------------------------------------+
| Part                 | rst_n alone                          | hresetn alone                        |
+======================+======================================+======================================+
| Spine and slices     | Reset. Running streams end with no   | Keep running. Streams and both ports |
|                      | closing record. Context memories and | carry on.                            |
|                      | stream buffers keep stale data,      |                                      |
|                      | which every stream initializes or    |                                      |
|                      | overwrites before use.               |                                      |
+----------------------+--------------------------------------+--------------------------------------+
| AXI port             | axi_arvalid and axi_rready are low   | Unaffected.                          |
|                      | from the assertion. Outstanding      |                                      |
|                      | bursts are forgotten, and the L2,    |                                      |
|                      | reset with rst_n, returns none of    |                                      |
|                      | them.                                |                                      |
+----------------------+--------------------------------------+--------------------------------------+
| Vertex port          | vtx_valid is low from the assertion. | Unaffected.                          |
|                      | A beat not yet taken is lost, and    |                                      |
|                      | the receiver is reset with rst_n.    |                                      |
+----------------------+--------------------------------------+--------------------------------------+
| Descriptors and      | Kept.                                | Reset to 0.                          |
| START_IGNORED        |                                      |                                      |
+----------------------+--------------------------------------+--------------------------------------+
| CORE_READY, STATUS,  | CORE_READY falls during the reset,   | CORE_READY is unaffected. BUSY reads |
| STREAM_VERTICES and  | and while it is 0 the stream fields  | 1, and DONE, ERROR, STREAM_VERTICES  |
| counters             | of STATUS, STREAM_VERTICES and the   | and the counters read 0, until the   |
|                      | counters read 0. After CORE_READY    | snapshots after the reset arrive,    |
|                      | rises, DONE, ERROR and               | within 32 ``hclk`` cycles of the     |
|                      | STREAM_VERTICES read 0 until the     | release. They then show the core's   |
|                      | next accepted START.                 | values, and the counters are not     |
|                      |                                      | reset.                               |
+----------------------+--------------------------------------+--------------------------------------+
| IRQ_STATUS,          | Kept. No END bit is set for a stream | Reset to 0. ``irq`` is low from the  |
| IRQ_ENABLE and irq   | that the reset ends.                 | first rising edge of ``hclk`` at     |
| (release 1.1)        |                                      | which ``hresetn`` is low.            |
+----------------------+--------------------------------------+--------------------------------------+
| A command crossing   | Free. It is carried out once after   | Carried out exactly once, with the   |
| when the reset comes | the reset ends, or lost, and STATUS  | values it was written with, because  |
|                      | shows which.                         | hresetn does not clear the command   |
|                      |                                      | copy.                                |
+----------------------+--------------------------------------+--------------------------------------+

Both resets together reset the whole block, as at power-up.

5.2 Minimum lengths
-------------------

``rst_n`` must be held low for at least 16 ``clk`` cycles and at least 5
``hclk`` cycles. Each count is of cycles in which its clock runs, so a pause
of ``hclk`` during the reset does not count toward it. Assertion and release
of ``rst_n`` may be asynchronous to ``clk``.

The ``clk`` count covers the core. The gate on ``axi_arvalid``,
``axi_rready`` and ``vtx_valid`` releases them as soon as the pin rises, so
the reset must last until every flip-flop behind them is in reset. That takes
one cycle to sample the pin, two synchronizer stages, at most three pipeline
stages in the spine, the slice's own register and one more stage inside the
slice, which is eight cycles. Sixteen cycles give twice that.

The ``hclk`` count covers the status crossing, whose holding registers must
not load while ``hclk`` may capture them. The core clears the snapshot
request and CORE_READY within 5 ``clk`` cycles of the assertion. The two
synchronizer stages on ``hclk`` see both low within 2 more ``hclk`` cycles,
and the acknowledge is low by the third, so CORE_READY reads 0 and the
``hclk`` side of the crossing is idle. The core sees the acknowledge low
within 2 ``clk`` cycles after that, and its status logic leaves reset, and
may load the holding registers again, no earlier than 4 ``clk`` cycles after
``rst_n`` rises. At 400 MHz two ``hclk`` cycles last 5.0 ns and five ``clk``
cycles 4.2 ns, so 5 ``hclk`` cycles hold these 5 ``clk`` and 3 ``hclk``
cycles at any ``hclk`` frequency, and the crossing restarts with both sides
idle. A shorter reset can leave ``hclk`` capturing the holding registers in
the cycle in which the core loads them again, or CORE_READY never read as 0.

``hresetn`` must be held low for at least 4 ``hclk`` cycles, asserted and
released on rising edges of ``hclk``. The first edge of the reset lowers the
command request. The core sees it fall within three ``clk`` cycles and lowers
its acknowledge by the fourth, at most 3.3 ns after that edge, and the two
synchronizer stages on ``hclk`` see the acknowledge low by the fourth edge.
The register file then leaves reset with every handshake idle.
The interrupt registers and the ``irq`` flip-flop of release 1.1 have
synchronous resets on ``hclk`` and need one edge, so the same minimum covers
them. Only the register that keeps the last DONE has no reset, because for
the two snapshots after the release the first rise of DONE sets nothing.

5.3 Ports in reset
------------------

No port accepts a transfer while the logic behind it is in reset.

- ``axi_arvalid`` and ``axi_rready`` are low while ``rst_n`` is low and stay
  low until the spine has left reset, so no address or beat is taken in the
  first cycles after ``rst_n`` rises.
- ``vtx_valid`` is low while ``rst_n`` is low and until the merge has left
  reset. ``vtx_ready`` is ignored meanwhile.
- The register file takes no transfer while ``hresetn`` is low, and holds
  ``ahb_hreadyout`` high with an OKAY response. It takes a transfer in the
  first cycle after ``hresetn`` rises.
- ``irq`` is low from the first rising edge of ``hclk`` at which ``hresetn``
  is low and stays low until an END bit that is enabled is set. It is not
  gated by ``hresetn`` itself, so no path runs from a west-edge input to it
  without a flip-flop.
- CORE_READY reads 0 from a few cycles after ``rst_n`` falls until the core
  is out of reset, within the bounds of section 2, and a START meanwhile is
  refused with START_IGNORED. A START accepted just before CORE_READY falls
  is the free case of section 5.1. Descriptor writes are taken, because the
  registers behind them are not in reset.
- A slice takes no stream word, start or abort while its registered reset is
  asserted, and the spine sends none.


6 Errors and the closing record
===============================

An error ends one slice's stream and leaves the others running. The codes
shown in ``sts_error`` and in the ERROR field of STATUS are listed below. The
Ludington-GDEC Specification, sections 2.2 and 2.9, defines the checks.

====  ===================================================  ==========
Code  Cause                                                Raised by
====  ===================================================  ==========
0     None, the stream reached its end header              slice
1     Vertex count over 64                                 slice
2     Meshlet over 64 words                                slice
3     Meshlet or header beyond the descriptor's length     slice
4     Chunk beyond the meshlet's parts                     slice
5     Part longer than its symbols use                     slice
6     Read response other than OKAY                        spine
7     Aborted by software                                  spine
====  ===================================================  ==========

After an error or an abort the slice sends one closing record, with data 0,
``vtx_last`` set and ``vtx_abort`` set, after its last delivered vertex. It
appears at the vertex port in its own half with its keep bit set, and marks
the end of the slice's output for the stream, so the next stream's first
meshlet never joins an unfinished one. A stream that ends normally, and a
stream ended by ``rst_n``, send no closing record. The Ludington-GDEC
Specification, section 6, says which vertices come before it.


7 Derivative gdec4
==================

7.1 Differences at four lanes
-----------------------------

The derivative ``gdec4`` of release 2.0 has four lanes a slice. Its ports,
registers, transfers, resets and error codes are those of release 1.1,
``irq`` included. What differs is listed below.

==================================  ======================  ==============================================
Item                                Release 1.x             gdec4
==================================  ======================  ==============================================
CONFIG [7:4], LANES                 3                       4
Part lengths used in a header       P0 to P2                P0 to P3
Lane of vertex i of a meshlet       i mod 3                 i mod 4
Lane parts interleaved by rounds    over three parts        over four parts
Slice module                        gdec_slice              gdec4_slice, with the ports of section 1.6
Peak rate at K = 8                  12 symbols a cycle      16 symbols a cycle, the vertex port's rate
==================================  ======================  ==============================================

A stream decodes correctly only on a block whose LANES matches the stream's,
so software makes its streams for the value that CONFIG reads. The
Ludington-GDEC Specification, sections 2 and 14.3, gives the format.

A lane fault (error 4 or 5) in any of the four lanes ends the stream as
section 6 gives. The gdec4 bench run ``test=faults`` gives each of the four
lanes of every slice each of the two faults.

The first-vertex bound of section 3.5, 61 + K cycles after the beat that
carries the stream's first word, holds at four lanes as a lower bound. Under
the conditions in which three lanes reach it, the first vertex at four lanes
leaves up to 3 cycles later. The words arrive one a cycle and the lanes read
them in the stream's order, but the header parse's reads of the next headers
can be granted the read port ahead of lane 0 (section 7.2). Lane 0's fourth
word lies within the first 14 words at four lanes, which costs at most one
cycle, and at most two header reads can come ahead of it, one cycle each.
All 3 cycles are lost only with first parts of 4, 3, 3 and 3 words, a first
vertex that takes its lane's fourth word in its fourth symbol and a second
meshlet of at most 5 words.

Every run of the gdec4 bench checks the lower bound for every stream. The
gdec4 bench run ``test=layouts`` also requires the streams whose first line
came in four consecutive beats to reach it at each K, and the least
latencies are 65, 67 and 69 cycles for K = 4, 6 and 8.

7.2 Requests that meet at four lanes
------------------------------------

Every rule of section 4 holds at four lanes. The places where the lane count
changes what meets are listed below.

+--------------------------------------+----------------------------------------------------------+
| Case                                 | Outcome                                                  |
+======================================+==========================================================+
| Reads of one slice's stream buffer   | One read a cycle, granted in round robin from the        |
| by the header parse and the lanes    | requester after the last one served. At four lanes five  |
|                                      | requesters meet, so a request waits for at most four     |
|                                      | others (three in release 1.x). A word is read only after |
|                                      | it has arrived.                                          |
+--------------------------------------+----------------------------------------------------------+
| Lane faults of several lanes in one  | Either code, as in release 1.1, among up to four lanes.  |
| meshlet                              |                                                          |
+--------------------------------------+----------------------------------------------------------+
| Vertices of the four slices at the   | The lanes offer two vertices a cycle, the port's whole   |
| merge at K = 8                       | rate. A beat takes at most one vertex of each slice, and |
|                                      | a half beat is sent only when no second slice has one    |
|                                      | ready. Each slice's order is kept, and the order between |
|                                      | slices is free.                                          |
+--------------------------------------+----------------------------------------------------------+

The windows of section 4 in which an ABORT, a read-response error, a header
error and a lane fault meet are the same at four lanes. Each is bounded by
the earliest cycle at which the slice can decide, and that cycle does not
depend on the lane count, because the header parse can be granted the read
port at once and a header error is held for the same 15 cycles. The gdec4
bench run ``test=meet`` sweeps each pair of events across its window on the
four-lane block and judges every trial by the windows of section 4. It also
fails unless a trial falls on the edge of each window. The edges lie 14 and 0
cycles after the failing header's beat for an ABORT against a header error
and against a lane fault, 18 and 8 cycles after it for a read error against
the same two, and 8 and 1 cycles before the error beat for an ABORT against a
read error.
