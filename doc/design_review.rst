============================
Ludington-GDEC Design Review
============================

1 Findings
==========

The plan of Ludington-GDEC was reviewed twice before design work, each time
by reviewers who had no part in it and who read only the requirements and the
plan. Every fault was shown with a failing case, and the plan was then fixed.
The table below gives each case, its severity, the fix or the reason for none,
and the testbench run or timing run that covers it. Rows 1 to 10 come from the
first review and rows 11 to 16 from the second. Rows E1 to E3 come from the
review of ECO 1, the interrupt of release 1.1, whose bench runs on the
patched sources. Rows D1 to D3 come from the review of the derivative
``gdec4``, the four-lane block of release 2.0, by one reviewer who read only
the requirements and the plan. Row D4 is not a finding of that review. It
records statements of the derivative's interface that rested on reasoning
from the RTL until the derivative's bench checked them. Rows P1 to P5 come
from the review of release 2.1, the derivative with its register banks
behind clock gates, by one reviewer who read only the requirements and the
plan.

+-----+------------------------------------------+----------+------------------------------------+------------------------+
| No. | Failing case                             | Severity | Fix, or reason for none            | Covered by             |
+=====+==========================================+==========+====================================+========================+
| 1   | A context was the pair of channel and    | high     | The context is the channel and a   | Model self-test,       |
|     | previous class, 128 pairs for 64 words.  |          | fixed 3-bit bucket of the state's  | layouts (K = 4, 6),    |
|     | Folding a channel bit in instead lets    |          | previous value. A word is used     | workload (K = 8)       |
|     | two channels share a word 4 or 5 slots   |          | again only by the same channel, K  |                        |
|     | apart, so the read comes before the      |          | slots later.                       |                        |
|     | write and an adaptation is lost.         |          |                                    |                        |
+-----+------------------------------------------+----------+------------------------------------+------------------------+
| 2   | Two 128-bit vertices fill the beat,      | high     | Per-half sideband (keep, slice,    | odd                    |
|     | leaving no room for slice and            |          | last). A half beat is sent when no |                        |
|     | meshlet-end tags, and a lone last vertex |          | second vertex is ready.            |                        |
|     | waits for ever or leaves as a stale      |          |                                    |                        |
|     | half.                                    |          |                                    |                        |
+-----+------------------------------------------+----------+------------------------------------+------------------------+
| 3   | A two-beat FIFO per slice behind one     | high     | A FIFO and serializer per slice    | workload, with the     |
|     | registered ready holds the R channel 9   |          | (eight beats, see 11), one burst   | rate and the cycles    |
|     | cycles a burst, 114 bits a cycle against |          | per slice in 16 cycles, and words  | with axi_rready low    |
|     | 128, so about 14,200 symbols per         |          | freed gradually (see 4).           |                        |
|     | thousand cycles against 15,840.          |          |                                    |                        |
+-----+------------------------------------------+----------+------------------------------------+------------------------+
| 4   | With contiguous lane parts a meshlet     | medium   | Lane parts interleaved by rounds.  | workload at 100        |
|     | stays until its last lane leaves it, so  |          | The specification derives a cover  | cycles, latency at     |
|     | the buffer covers about 70 cycles of L2  |          | of 156 cycles.                     | 150, 200 and 300       |
|     | latency, and a slice runs at about 80%   |          |                                    |                        |
|     | at 100.                                  |          |                                    |                        |
+-----+------------------------------------------+----------+------------------------------------+------------------------+
| 5   | In a one-cycle lane stall the read port  | high     | While stalled, the read port is    | stalls                 |
|     | reads the next slot's address, so the    |          | given the address of the word in   |                        |
|     | waiting word is replaced and its slot    |          | C1 again.                          |                        |
|     | decodes and adapts with the wrong        |          |                                    |                        |
|     | frequencies.                             |          |                                    |                        |
+-----+------------------------------------------+----------+------------------------------------+------------------------+
| 6   | hresetn through a synchronizer loses the | high     | hresetn is used directly as a      | reset_ahb, reset_core, |
|     | first write after reset with an OKAY     |          | synchronous reset. axi_arvalid,    | reset_min              |
|     | response, and axi_arvalid stays high for |          | axi_rready and vtx_valid are gated |                        |
|     | 2 to 3 edges after the reset falls.      |          | by the rst_n pin on a bounded      |                        |
|     |                                          |          | path.                              |                        |
+-----+------------------------------------------+----------+------------------------------------+------------------------+
| 7   | A short descriptor under a long first    | medium   | Header checks, read responses      | errors                 |
|     | meshlet, or error data read as a         |          | checked in the spine, and ABORT,   |                        |
|     | 253-word meshlet, leaves lanes waiting,  |          | each ending one slice's stream     |                        |
|     | and only rst_n clears the slice.         |          | with a code.                       |                        |
+-----+------------------------------------------+----------+------------------------------------+------------------------+
| 8   | At LANES = 3 or 2 a fixed goal of 15,840 | medium   | The goal is 3,960 x LANES. The     | Trial-synthesis run    |
|     | can never pass, and a stream made for    |          | model and every test stream take   | record, model          |
|     | four lanes decodes wrongly.              |          | LANES.                             | self-test              |
+-----+------------------------------------------+----------+------------------------------------+------------------------+
| 9   | Two vertices a beat bound K = 6 at 12    | medium   | The goal is measured at K = 8, and | workload, layouts      |
|     | and K = 4 at 8 symbols a cycle, so the   |          | the specification gives the        |                        |
|     | symbol goal cannot hold for them.        |          | port-bound rates.                  |                        |
+-----+------------------------------------------+----------+------------------------------------+------------------------+
| 10  | An SRAM clock advance of 40 ps built     | medium   | The advance is set for the fast    | Slice and flat timing  |
|     | from buffers is about 21 ps at the fast  |          | corner, at least 45 ps there.      | at FF (runs 07, 11),   |
|     | corner, 15 ps short of hold on about     |          |                                    | hold-buffer area       |
|     | 9,600 SRAM inputs.                       |          |                                    |                        |
+-----+------------------------------------------+----------+------------------------------------+------------------------+
| 11  | axi_rready registered one cycle late     | high     | axi_rready counts every beat that  | stalls, random         |
|     | lets three beats into a FIFO with one    |          | can still arrive, and the FIFO     |                        |
|     | free entry.                              |          | holds eight beats.                 |                        |
+-----+------------------------------------------+----------+------------------------------------+------------------------+
| 12  | A stream that passes every header check  | high     | The meshlet chunk rule (errors 4   | errors                 |
|     | hangs a slice: 64 vertices with four     |          | and 5) and error 3.                |                        |
|     | one-word parts, a lane starved while the |          |                                    |                        |
|     | others fill the buffer, or a length that |          |                                    |                        |
|     | ends without an end header.              |          |                                    |                        |
+-----+------------------------------------------+----------+------------------------------------+------------------------+
| 13  | I/O delays counted from the clk pin      | high     | Settled. I/O delays count from the | Block and flat timing  |
|     | leave an output no time after about 450  |          | mean clock arrival at the port     | at SS and FF (runs 07, |
|     | ps of insertion and 420 ps outside.      |          | registers, and the integration     | 10, 11)                |
|     |                                          |          | notes give that latency.           |                        |
+-----+------------------------------------------+----------+------------------------------------+------------------------+
| 14  | An aborted meshlet has no end marker, so | medium   | A closing record (vtx_abort) ends  | errors                 |
|     | the receiver joins it to the next        |          | every stream that ends with an     |                        |
|     | stream's first meshlet.                  |          | error or an abort.                 |                        |
+-----+------------------------------------------+----------+------------------------------------+------------------------+
| 15  | hresetn alone during a descriptor        | high     | A command copy that hresetn does   | reset_ahb, reset_min   |
|     | handshake can start a stream with a      |          | not clear, loaded only while the   |                        |
|     | corrupt descriptor.                      |          | handshake is idle, and a minimum   |                        |
|     |                                          |          | hresetn of 4 hclk cycles.          |                        |
+-----+------------------------------------------+----------+------------------------------------+------------------------+
| 16  | Multi-bit status and counters cross      | medium   | The core holds a snapshot, and a   | reset_core, reset_ahb, |
|     | through independent synchronizers and    |          | handshake moves it as one set.     | crossing check         |
|     | can be read torn.                        |          |                                    |                        |
+-----+------------------------------------------+----------+------------------------------------+------------------------+
| E1  | END was set where a snapshot's DONE      | high     | END is set where DONE as STATUS    | odd (streams of 0 and  |
|     | rose. The raw done bit stays 1 until the |          | returns it (done & settled) rises, | 1 lines at three hclk  |
|     | core takes the next START, so at an hclk |          | and each slice's first settled     | rates), reset_ahb,     |
|     | of 100 MHz a short stream ends between   |          | capture after hresetn sets         | interrupt model on     |
|     | two snapshots that both show 1 and irq   |          | nothing.                           | every run              |
|     | never rises. Read as done & settled, the |          |                                    |                        |
|     | second capture after hresetn alone would |          |                                    |                        |
|     | set END for every idle slice that had    |          |                                    |                        |
|     | finished.                                |          |                                    |                        |
+-----+------------------------------------------+----------+------------------------------------+------------------------+
| E2  | The read multiplexer of ahb_hrdata has   | medium   | The cones of the changed outputs   | Equivalence of the     |
|     | no register before the pin, so an ECO    |          | (ahb_hrdata, irq) are copied with  | ECO's netlist (runs    |
|     | that copies only the cones of changed    |          | those of the changed registers.    | 16, 20), IRQ_STATUS    |
|     | registers leaves the reads of 0x020 and  |          |                                    | and IRQ_ENABLE reads   |
|     | 0x024 out, and IRQ_STATUS reads 0.       |          |                                    | in every gate run on   |
|     |                                          |          |                                    | the ECO's netlist (20) |
+-----+------------------------------------------+----------+------------------------------------+------------------------+
| E3  | Every register file flip-flop resets     | low      | The irq flip-flop is reset by      | Interrupt model's      |
|     | synchronously, so irq stays high for a   |          | hresetn and irq is low from the    | check at every edge    |
|     | cycle after hresetn falls, and for two   |          | first edge at which hresetn is     | with hresetn low,      |
|     | if its flip-flop had no reset.           |          | low. irq is not gated by hresetn.  | reset_ahb, reset_min   |
|     |                                          |          |                                    | from random starts,    |
|     |                                          |          |                                    | four-state run (20)    |
+-----+------------------------------------------+----------+------------------------------------+------------------------+
| D1  | With meshlets of 64 vertices the         | high     | The workload's meshlets hold 60    | gdec4 workload at or   |
|     | workload's meshlets take 65 words, so    |          | vertices, 15 a lane and 61 words,  | above 15,840 (run 24), |
|     | every stream ends with error 2 and the   |          | and the case generator refuses a   | generator refusal of a |
|     | workload prints no rate. With 63 or 62   |          | meshlet of more than 64 words.     | 65-word meshlet        |
|     | vertices lane 0 decodes 16 of them,      |          |                                    | (testbench notes)      |
|     | which caps the block at 15,750 or 15,500 |          |                                    |                        |
|     | symbols per thousand cycles, below the   |          |                                    |                        |
|     | goal of 15,840.                          |          |                                    |                        |
+-----+------------------------------------------+----------+------------------------------------+------------------------+
| D2  | The cell ceilings copied from release    | none     | None needed. The specification     | Trial synthesis record |
|     | 1.x were asked about for a slice of      |          | states the ceilings and takes the  | (run 22)               |
|     | 79,850 cells. They hold: 140,000 a slice |          | derivative's size from its own     |                        |
|     | and 50,000 for the spine, and sign-off   |          | synthesis.                         |                        |
|     | takes 110,000 cells in one level. The    |          |                                    |                        |
|     | block's 367,000 synthesized cells lie    |          |                                    |                        |
|     | above the requirements' estimate of      |          |                                    |                        |
|     | 305,000.                                 |          |                                    |                        |
+-----+------------------------------------------+----------+------------------------------------+------------------------+
| D3  | The plan gave the spine's read FIFOs     | low      | The plan says eight beats, as      | gdec4 workload, with   |
|     | four beats in one place and eight, as    |          | built.                             | the cycles with        |
|     | built, in another. At four lanes with    |          |                                    | axi_rready low (run    |
|     | the bench's fixed L2 latency a FIFO      |          |                                    | 24)                    |
|     | holds at most three or four beats, so    |          |                                    |                        |
|     | neither fails.                           |          |                                    |                        |
+-----+------------------------------------------+----------+------------------------------------+------------------------+
| D4  | The Ludington-GDEC Interface, section 7, | low      | The windows and the lower bound    | gdec4 bench runs       |
|     | carried the windows in which an ABORT, a |          | hold at four lanes. The conditions | test=meet (windows),   |
|     | read-response error, a header error and  |          | under which the bound is reached   | test=layouts (bound    |
|     | a lane fault meet, and the first-vertex  |          | differ (Interface, section 7.1).   | reached), test=faults  |
|     | bound of 61 + K cycles, over to four     |          | The derivative's bench requires a  | (every lane of every   |
|     | lanes by reasoning from the RTL alone.   |          | trial on each window's edge and    | slice), and every run  |
|     | The lane-fault cases broke three of the  |          | the bound to be reached at K = 4,  | (bound)                |
|     | four lanes of each slice.                |          | 6 and 8, and its lane faults take  |                        |
|     |                                          |          | a fourth shift.                    |                        |
+-----+------------------------------------------+----------+------------------------------------+------------------------+
| P1  | A slice's vtx_data port register feeds   | medium   | The top's hold repair adds the     | Flat timing at FF in   |
|     | a station's entries through an AO32 of   |          | delay on these paths, counted in   | both modes with the    |
|     | 14 to 17 ps at FF. Without it the path   |          | the spine's hold-buffer share      | boundary table; the    |
|     | is wire only, and release 2.0's worst    |          | under 7%. The station entries      | spine's hold-buffer    |
|     | boundary hold of +13.8 ps falls to about |          | would keep their multiplexers if   | share (runs 32 to 35)  |
|     | -3 to +4 ps on up to 2,080 inputs.       |          | either failed.                     |                        |
+-----+------------------------------------------+----------+------------------------------------+------------------------+
| P2  | The plan counted a gate as one buffer    | medium   | Every gate drives one clock        | Layout's gate-load     |
|     | stage. The kit's gate at SS is 46 ps     |          | buffer, and the flow adds it where | check; clock report at |
|     | into 5.8 fF and 134 ps into 23 fF, so a  |          | the tree left none. Insertion,     | SS and FF, and the     |
|     | gate driving a 48-flip-flop bank adds    |          | skew, tap spread and the register  | boundary table at both |
|     | about 80 ps and insertion nears 630 of   |          | file advance are read at FF as     | corners (runs 32 and   |
|     | 650 ps. Its LVT delay scales unlike the  |          | well as SS.                        | 33)                    |
|     | SLVT tree's, so a branch balanced at SS  |          |                                    |                        |
|     | comes about 10 ps early at FF.           |          |                                    |                        |
+-----+------------------------------------------+----------+------------------------------------+------------------------+
| P3  | The plan had a spine read FIFO take a    | low      | The figure is corrected: each      | Power split of the     |
|     | beat about one cycle in four. At 0.51    |          | entry is written about once in 63  | routed spine against   |
|     | words a cycle a slice's FIFO takes a     |          | cycles. The power estimate and the | release 2.0's (run 33) |
|     | 256-bit beat about every 7.8 cycles.     |          | goals are drawn from it.           |                        |
+-----+------------------------------------------+----------+------------------------------------+------------------------+
| P4  | The plan gave a slice 9,689 um2 of       | low      | The synthesis area is used, and    | Outline derivation     |
|     | standard cells, the routed area less the |          | the outline follows from release   | from release 2.1's     |
|     | register files, where the outline        |          | 2.1's own first synthesis.         | first synthesis (run   |
|     | follows only from the 11,405 um2 of      |          |                                    | 31)                    |
|     | synthesis.                               |          |                                    |                        |
+-----+------------------------------------------+----------+------------------------------------+------------------------+
| P5  | gdec_skid's reset clears only its        | low      | A reset that holds bits is not     | Comparison with        |
|     | RESET_MASK bits, and the merge's stage   |          | ORed into an enable, and bits that | release 2.0 at every   |
|     | has a mask of 0. With every reset ORed   |          | clear and bits that hold are       | port, reset cycles     |
|     | into the enable, vtx_data would change   |          | separate banks.                    | included, and its run  |
|     | during reset where release 2.0 holds it. |          |                                    | on a reset ORed in     |
|     |                                          |          |                                    | (run 31); unit proofs  |
|     |                                          |          |                                    | against release 2.0    |
+-----+------------------------------------------+----------+------------------------------------+------------------------+

The reviewers also recomputed and found sound the slice and block areas, the
slice pin count against its M4 edge, the insertion budget, the slow-corner
delays of lane stages C2 and C3, the forwarding distances at K = 4, 6 and 8,
the I/O budgets, and the cell counts against the capacity of the sign-off
runs. For the derivative the reviewer found sound the 17 register files of a
slice and 68 of the block, the slice and block outlines, the clock tree's
lengths, insertion, skew and tap spread, the slice's 254 pins on its
spine-facing edge, power and drop, the load on the AXI port, the L2 latency
cover, the vertex port at K = 8, 6 and 4, the goal's arithmetic, and the
derivative's sources, made on top of ECO 1's patch with the locked files
untouched. The interrupt, the resets and scan do not depend on ``LANES``.

2 Runs that cover findings 3, 4 and 10
======================================

The table below names the runs that cover the three findings on throughput,
latency and register-file hold, with their figures. Bench figures come from
the workload and latency runs of the testbench, which the sign-off command's
bench check repeats at both levels. Runs are those of the runs table.

+---------+-------------------------------+------------------------------------------------------------+
| Finding | Run                           | Figure                                                     |
+=========+===============================+============================================================+
| 3       | Bench run test=workload, in   | 11,987 symbols per thousand cycles at LANES = 3 against    |
|         | sign-off runs 10 to 14        | the specification's 11,880, and no cycle with axi_rready   |
|         |                               | low in the measured window                                 |
+---------+-------------------------------+------------------------------------------------------------+
| 4       | Bench run test=latency, in    | 11,987, 11,987 and 11,969 symbols per thousand cycles at   |
|         | sign-off runs 10 to 14        | 150, 200 and 300 cycles of L2 latency                      |
+---------+-------------------------------+------------------------------------------------------------+
| 10      | Routed slice (run 14), flat   | Register-file clock advance 56.6 to 73.9 ps at FF; slice   |
|         | timing (run 14), clock report | hold +5.9 ps at FF after extraction, flat hold +5.8 ps at  |
|         | and cell check                | FF; hold buffers 2.51% of the slice's cell area            |
+---------+-------------------------------+------------------------------------------------------------+

The register files have a typical timing view only, so the hold figures at
their inputs are estimates.
