==================================
VBC Compression Unit Specification
==================================

1. Design
=========

The visibility-buffer compression unit (VBC) compresses blocks of 4 x 4
visibility samples on their way from eight tile-memory banks to L2, and
restores them on the way back. It contains eight copies of the codec tile
``vbc_tile``, one beside each bank, and the top level ``vbc``. The tile is
hardened once and placed eight times. The unit is built in ASAP7 for a
core_clk of 1.0 GHz and has no macros.

Each tile reads one row of four samples per cycle from its bank, encodes one
block every 4 cycles into a continuous bit stream, and sends the stream in
256-bit beats to the top over a credit-based enc link. Its decoder takes
beats from a credit-based dec link, restores the blocks and writes one row
per cycle into the bank's four sub-banks. The top carries the tile links on
a registered spine. At its west end a round-robin merge packs up to two tile
beats into each beat of the 512-bit L2 write link, and the 512-bit L2 read
link is steered to the tile named in each half. A request/acknowledge
register port on reg_clk holds the enables and the counters.

The planned sizes are listed below. The top's estimate was raised once its
units were counted, mostly for the merge FIFOs.

============================  =======================================
Item                          Planned size
============================  =======================================
Codec tile                    26,000 cells
Top level                     12,000 cells estimated, re-derived at
                              about 19,000 cells plus about 5,300
                              port buffers
Unit as placed                about 220,000 cells
============================  =======================================

2. Samples and Block Format
===========================

2.1 Samples and Blocks
----------------------

A sample is 64 bits wide and holds the fields below. Depth is unsigned.

=======  ===============  =====  ==========
Bits     Field            Width  Name
=======  ===============  =====  ==========
63:40    triangle id      24     tri
39:24    instance id      16     inst
23:0     depth            24     depth
=======  ===============  =====  ==========

A block is 16 samples (x, y) with x and y from 0 to 3. It is delivered as
four rows, and row y is one 256-bit word in which sample x occupies bits
64x+63:64x. The sample index is s = 4y + x.

2.2 Bit Stream
--------------

Each tile emits one continuous bit stream, least significant bit first.
Stream bit n is bit (n mod 256) of beat floor(n / 256). Blocks follow each
other with no gap, so a block may straddle beats. A field of width w holds
the value bits w-1:0, least significant first.

2.3 Header
----------

Every block starts with a header, laid out as follows. Bit positions are
relative to the first bit of the block.

=========  ==========  =====  ================================================
Bits       Field       Width  Present in
=========  ==========  =====  ================================================
1:0        format      2      every block (0 end of data, 1 base, 2 plane,
                              3 raw)
6:2        wt          5      formats 1 and 2, triangle field width, 0 to 24
11:7       wi          5      formats 1 and 2, instance field width, 0 to 16
16:12      wd          5      formats 1 and 2, depth field width, 0 to 24
40:17      tri base    24     formats 1 and 2
56:41      inst base   16     formats 1 and 2
80:57      depth base  24     format 1 (depth base) and format 2 (anchor z00)
105:81     gx          25     format 2, signed
130:106    gy          25     format 2, signed
=========  ==========  =====  ================================================

The header length hlen is 81 bits for format 1, 131 bits for format 2 and
2 bits for format 3, whose header is the format code alone.

2.4 Sample Records
------------------

The header is followed by 16 sample records in the order s = 0 to 15. A
record holds the triangle field (wt bits), then the instance field (wi bits),
then the depth field (wd bits). With the record width W = wt + wi + wd, row y
is carried by records 4y to 4y+3 (4W bits), and the block length is
L = hlen + 16W.

The field values are the following:

* Triangle field: tri minus tri base, where tri base is the smallest tri of
  the block.
* Instance field: inst minus inst base, where inst base is the smallest inst
  of the block.
* Depth field in format 1: depth minus depth base, where depth base is the
  smallest depth of the block.
* Depth field in format 2: the plane-fit residual r in two's complement,
  sign-extended on decode (section 3).

The unsigned width of a value v is u(v) = 0 for v = 0 and floor(log2 v) + 1
otherwise. Then wt = u(max tri - min tri), wi = u(max inst - min inst), and in
format 1 wd = u(max depth - min depth). In format 2, m(r) is r for r >= 0 and
the bitwise inverse of r (-r-1) for r < 0. The depth width is 0 when every
residual is 0, and otherwise u(OR of m(r) over the 16 samples) + 1. A residual
of -1 therefore needs 1 bit and a residual of 1 needs 2 bits. The depth width
never exceeds 24.

2.5 Format Choice and Raw Blocks
--------------------------------

The candidate format F is 2 when plane fit is enabled and 1 otherwise. Both
the plane-fit enable and the tile enable are sampled when the block's row 0
is accepted at the bank port. With C = hlen(F) + 16W, a block with C > 1026
is coded raw (format 3), and any other block in format F. A raw block holds
the full fields (wt = 24, wi = 16, wd = 24) against bases of 0, so its length
is 2 + 16 x 64 = 1026 bits. In format 1 a block is raw from W = 60 upward,
and in format 2 from W = 56.

Raw blocks pass through the same packer as compressed blocks, so blocks
never overtake each other. A flat block (all samples equal) with plane fit
disabled has wt = wi = wd = 0 and is 81 bits long.

2.6 End of Data and Padding
---------------------------

Format code 0 marks the end of data. When the packer flushes, the bits after
the final block of the beat are zero, and the beat is marked last. A beat is
marked last only by a flush, and a beat whose last bit ends a block without
a flush is not marked last. The decoder treats code 0, or 2 bits or fewer
left, in a last beat as the start of padding (section 5).

3. Plane Fit
============

The plane fit is exact integer arithmetic, and the decoder repeats it bit for
bit. With z(x, y) the 24-bit depth of sample (x, y) and the coefficient table
C = {0, 85, 171, 256}, the encoder computes:

.. code-block:: text

   gx        = z(3,0) - z(0,0)                                    25-bit signed
   gy        = z(0,3) - z(0,0)                                    25-bit signed
   pred(x,y) = (z(0,0) + floor(gx*C[x]/256) + floor(gy*C[y]/256)) mod 2^24
   r(x,y)    = (z(x,y) - pred(x,y)) mod 2^24                      24-bit signed

Floor is an arithmetic shift right by 8 of the exact signed product, which
needs 34 bits. The prediction is separable in x and y on purpose, so that
the x terms are computed before row 3 arrives. The gradients range from
-(2^24 - 1) to 2^24 - 1, and the residual is read as a signed value from
-2^23 to 2^23 - 1. The residuals at (0,0), (3,0) and (0,3) are always 0.

The decoder takes z(0,0), gx and gy from the header, forms the same
prediction and restores z = (pred + sign_extend(field, wd)) mod 2^24. A
depth width of 0 gives a field of 0.

4. Encoder
==========

4.1 Pipeline
------------

The encoder accepts one row per cycle and completes one block every 4 cycles.
Its units are listed in pipeline order in the table below.

=============  ==============================================================
Unit           Function
=============  ==============================================================
Block buffer   Collects the four rows. A second buffer lets the next block
               arrive while the previous one is packed.
Base finder    Running minimum of tri and inst, updated as each row arrives.
Plane fit      Anchor, gradients and residuals (section 3), or the depth
               minimum when plane fit is disabled.
Width finder   The three width codes, the block length and the format.
Packer         Places one row of records per cycle at the running bit offset
               and completes up to two beats per cycle.
Output queue   Takes up to two beats per cycle and sends one per cycle over
               the enc link while it holds credits.
=============  ==============================================================

4.2 Packer
----------

The packer places LANES = 12 fields per cycle, which is one row of four
records. Each block occupies the packer for exactly 4 cycles. Cycle k places
row k, and cycle 0 also places the header in front of row 0. The fields are
compacted at a fixed stride, then an alignment shifter moves them to the
running bit offset in a window of three beats. The partial beat keeps 0 to
255 valid bits. The offset loop closes in one cycle and computes
offset_next = (offset + len) mod 256, where len is the number of bits placed
in the cycle. Because offset + len is at most
255 + 131 + 256 = 642 bits, up to two beats complete in one cycle.

The offset register steers every select of the shifter. It is therefore
replicated once per shifter slice, with the copies kept through synthesis,
and the copy inside the loop drives only the adder.

4.3 Flush
---------

A flush emits the partial beat with last set, zero padding after the final
block, and restarts at offset 0. Nothing is emitted when the offset is
already 0. The flush is decided in the fourth cycle of a block (row 3), and
it takes place when either of these holds:

a. No further block will enter the packer in the next cycle. This means the
   input is empty, not merely stalled by the output queue.
b. The partial beat left after this cycle still holds the end of an earlier
   block, and the output queue is empty.

Rule (b) bounds the wait of a block's last bits to one block time of 4 cycles
(section 7.3).

5. Decoder
==========

5.1 Extraction
--------------

The decoder walks the stream with the same format rules as the encoder. A
block takes 4 extraction cycles (row 0 with the header, then rows 1 to 3),
and each cycle writes one row of four samples to the bank with all four
sub-bank enables set. With beats available, the decoder completes one block
every 4 cycles. A block that spans a beat boundary not marked last is normal.

The extraction shifter reads a window of up to three beats from a 4-entry
beat store. The store serves as the head of the decoder's FIFO, and a beat
leaves it only when the walker has passed its last bit. One dec credit is
returned for each beat released from the store.

5.2 Beat Buffering
------------------

Every dec link beat is first written into a skid FIFO of plain registered
beats at the tile port, and it moves on to the beat store in the next cycle
with room. The skid FIFO adds storage without widening the extraction
shifter, which grows with every entry of the store. Each entry of the skid
FIFO and of the store holds one read credit, and the top grants the L2
partner the same number of read credits per tile.

The read credit loop of one tile is given below, from a beat at the L2 read
port in cycle 0, for a beat that is released as early as possible: a last
beat that holds only padding, on a tile with nothing else in flight. The
idle walker reads the header in the cycle in which the beat is first in the
store and releases the beat in the cycle after. The partner can send the
next beat in the cycle in which a credit reaches it.

=====================================================  ============
Step                                                   Cycle
=====================================================  ============
L2 read input register loaded                          0
Beat register loaded, tile number decoded              1
Steering register at the tile end loaded               2
dec_valid at the tile port, skid FIFO loaded           3
Beat copied into the beat store                        4
Beat first in the store, header read by the walker     5
Beat released from the store                           6
dec_credit at the tile port                            7
Credit registers at the tile end and at the west end   8 and 9
l2_rd_credit at the L2 port, next beat sent            10
=====================================================  ============

A credit is therefore out for at least 10 cycles, and for longer while its
beat waits in the window. On average a tile needs less than a quarter beat
per cycle, but a run of raw or large blocks needs one beat per cycle for
several block times while the beats of eight tiles queue on the two halves
of the read link. A tile that takes one beat per cycle has 10 credits in the
loop and two more in the beats that the walker holds in its window ahead of
the beat it releases. The skid FIFO therefore holds 8 entries, so each tile
grants 12 read credits (4 store entries and 8 skid FIFO entries) and can
take one beat per cycle for as long as its blocks need it.

The large-block read-back of +test=workload (section 12.1) measures the
decoders on typical format 2 traffic in which one block in 40 is 483 to 995
bits long, with the L2 read partner returning the encoders' own streams. Its
rates are the sustained ones of section 7.2, taken over 2,000 cycles from
cycle 600 of a read-back of 900 blocks per tile. A run passes at 31.995
samples per cycle or more. The table below gives the decoder rates of make
throughput-sweep (seeds 1 to 24, with round-robin, random and
most-credits-first partners, 72 runs per ratio) for three skid FIFO depths,
the other two on copies of the RTL. The encoders take 32.000 in every run.

=====  =======  ============================  ============================
Skid   Credits  Mean 4.74:1 (86% of link)     Mean 4.27:1 (95% of link)
=====  =======  ============================  ============================
2      6        1 of 72 pass, lowest 31.946   0 of 72 pass, lowest 31.880
8      12       72 of 72, lowest 32.000       72 of 72, lowest 32.000
10     14       72 of 72, lowest 32.000       71 of 72, lowest 31.990
=====  =======  ============================  ============================

With 14 credits a round-robin partner at 4.27:1 misses on some seeds, since
a deeper buffer takes longer to fill from the read link's spare capacity at
the start of a read-back.

5.3 Block Boundaries
--------------------

At every block boundary, at position q in beat B, the rules below apply in
order. Each error is counted once on stat_dec_error.

====  ==============================================  =====================================  ======
Rule  Condition                                       Action                                 Error
====  ==============================================  =====================================  ======
1     B is last, and either q >= 254 or the format    The rest of B is padding. Decoding     no
      code read is 0                                  continues at the next beat.
2     Format code 0 and B is not last                 Decoding continues at bit 0 of the     yes
                                                      next beat, even when that beat holds
                                                      the code's upper bit.
3     wt > 24, wi > 16 or wd > 24 (formats 1 and 2)   Nothing of the block is written.       yes
                                                      Decoding continues at the beat after
                                                      the next last beat, or after B if B
                                                      is last.
4     The block runs past the end of a last beat      Rows lying wholly in the stream up to  yes
                                                      the end of that beat are written,
                                                      later rows are not. Decoding
                                                      continues at the next beat.
====  ==============================================  =====================================  ======

The decoder adds each field to its base modulo 2^24, or 2^16 for the
instance field. A format 1 or 2 block longer than 1,026 bits is decoded like
any other. stat_dec_block pulses once for each block whose four rows have
been written. The decoder does not depend on the tile enable.

6. Top Level
============

The top contains the units below.

====================  ========================================================
Unit                  Function
====================  ========================================================
Spine                 One 256-bit enc link per tile carried west in one cycle,
                      the 522-bit read bus carried east in one cycle, the
                      configuration fan-out and the status pulses.
Merge                 One 4-entry FIFO per tile at the west end, an 8-way
                      round-robin arbiter granting up to two different tiles
                      per cycle, and the L2 output register.
Read distribution     L2 read input register, steering of each half to its
                      tile, the same-tile check and the credit return.
Register block        The register port on reg_clk, the handshake into
                      core_clk, CTRL and the counters.
Reset and clock       Reset synchronizers, the registered reset fan-out, the
                      port-open flop and the clock entry.
====================  ========================================================

Each merge FIFO is as deep as its tile's enc credit loop of 4 cycles, so
one tile alone streams one beat per cycle. A beat at the tile port in cycle
0 is granted in cycle 1, its credit passes a plain register on the way east
in cycle 2, and in cycle 3 the tile's queue spends the credit as it arrives
and loads its next enc_valid, which is at the port in cycle 4. The merge
first held 5 entries, from a count of this loop that had the tile register
the credit before spending it; the 4-entry FIFOs took 2,056 flops out of the
top and brought its synthesized count from 39,502 to 34,518 cells, buffers
and ties aside. A common westward bus
was not used, because its grant round trip alone would exceed the latency
target. The link protocols are given in the VBC Interface Specification.

7. Performance
==============

7.1 Packer Lanes
----------------

LANES is fixed at 12. A block has 48 fields, and the bank port delivers one
row per cycle, so blocks arrive every 4 cycles. At 12 lanes the packer places
one row per cycle and matches that rate. Below 12, a block takes 48/LANES
cycles, which is 6 cycles at 8 lanes and misses the throughput target. From
13 to 16 lanes the shifter and compaction grow wider with no gain in
throughput, because each block still occupies the packer for four cycles and
no new block can arrive sooner. A packer that finished a block in fewer
cycles would find no next block waiting and flush under rule (a) after every
block, which would pad every block to a beat boundary and overload the link.

7.2 Throughput
--------------

Eight tiles that each move 16 samples every 4 cycles give
8 x 16 / 4 = 32 samples per cycle in each direction. This is 2 blocks per
cycle, and each L2 link carries 512 bits per cycle, which is 2 tile beats.
The mean block, header and the padding of flushed beats included, must
therefore not exceed 256 bits, which is 4:1 against the 1024 bits of 16
samples. In format 2, for example, the header takes 131 bits and the records
must average at most (256 - 131) / 16 = 7.8 bits per sample.

32 samples per cycle hold each way as sustained rates, over 2,000 cycles
after the start of a read-back, for traffic with a mean ratio of 4.27:1 or
more (padding included), with blocks of any length up to 1,026 bits mixed in
(section 5.2). A read-back that starts on all eight tiles at once, with the
read link at 95% of its capacity (4.27:1), reaches this rate within 700
cycles.

Incompressible blocks back-pressure the tiles. A raw block needs 1026 bits,
slightly more than four beats, so a tile sending raw blocks back to back is
held by its enc link at one beat per cycle.

7.3 Cycle Budgets and Latency
-----------------------------

Encode latency is counted from the cycle of the bank handshake of a block's
row 3 to the cycle in which l2_wr_valid shows the block's last beat. Without
contention means that the L2 write link has credits and at most two tiles
have beats at the merge. The budget is given in the table below.

==========  ==========================================================  ======
Segment     Span                                                        Cycles
==========  ==========================================================  ======
Tile        bank handshake of row 3 to enc_valid of the last beat,      11
            for an isolated block with immediate flush
Top         enc port to L2 port (FIFO write, arbitration into the       3
            output register, output)
Nominal     sum of the above                                            14
Flush wait  following block under flush rule (b)                        4
Largest     encode latency without contention                           18
==========  ==========================================================  ======

When a block is followed at once by another, rule (a) does not flush the
partial beat holding its end. The next block either completes that beat
during its own 4 cycles or, under rule (b), flushes it in its row 3 cycle.
The last bits therefore leave at most 4 cycles later than for an isolated
block, and 14 + 4 = 18 cycles meets the limit of 18. Without rule (b),
back-to-back 81-bit blocks would hold a partial beat until a fourth block
filled it, for 23 cycles.

The measured throughput and latency figures are given in the results table
of the README, which names the run that produced each.

8. Floorplan
============

The plan first assumed 0.15 um2 per cell after scan and a 26,000-cell tile
(102 x 73 um, die about 640 x 246 um). The first synthesis gave 96,260
cells. After the area rework, the skid FIFO and the prefix carry trees the
tile synthesizes to 75,364 cells and 10,190 um2 (11,141 um2 with scan flops)
at commit b19285d. The sizes below are derived from that netlist by the
floorplan scripts, which recompute them on every run.

=================  ==================  ========================================
Item               Value               Derivation
=================  ==================  ========================================
Tile core          172.80 x 124.20 um  scan netlist area / 0.52, at 1.4:1
Tile outline       174.96 x 126.36 um  core plus a 1.08 um margin on each side
Channel            9.936 um            widest on the placement grid within 10 um
Tile row           729.6 um            4 x 174.96 um + 3 channels
Spine              91 um               2,652 signals / (36.46 tracks per um
                                       x 0.8)
Edge strips        2 x 5.13 um         bank-port buffers of the top
Die height         353.97 um           2 x 126.36 + 91 + 2 x 5.13 um
Head column        185.3 um            2.6 x 353.97 = 920.3 um, less the tile
                                       row and a 4.97 um halo, on the tile
                                       grid
Die                919.94 x 353.97 um  2.6:1
=================  ==================  ========================================

The larger tile stretches the spine. The enc link of an east-column tile
runs about 650 um to its merge FIFO, against about 500 um in the plan.

The tiles sit in two rows of four with the spine between them. Tiles 0 to 3
form the south row and tiles 4 to 7 the north row, each numbered from west
to east. South-row tiles are placed R0 with the bank edge south, and
north-row tiles MX so that their bank edge faces north. Inside the tile the
encoder occupies the west half and the decoder the east half, and both
shifters meet near the tile center.

The spine carries about 2,650 signals at its west end: eight enc links of
258 bits (2,064), the 522-bit read bus, and about 70 credit, configuration,
status and scan wires. M4 and M6 give 36 horizontal tracks per um, and at 80%
use the spine needs about 90 um. M2 is left to the spine's own cells.

Pins follow the data flow. The tile's bank_rd pins sit on the west half of
its bank edge and the bank_wr pins on the east half. The enc pins sit on the
west half of the spine edge above the encoder, the dec pins on its east
half, and clock, reset, scan, configuration and status pins at its middle.
At the top, the L2 write link takes the north half of the west edge and the
L2 read link the south half, with the register port and resets between
them. The core_clk pin is at the southwest corner. The merge FIFOs are left
to the placer, which puts them beside the first and second tile columns
(x = 241 to 511 um on top-route-6), so the path from the FIFO heads to the
L2 write register in the head column carries the long wire. A placement
region that held them at the spine's west end made timing worse
(top-place-5), because the placer's repair buffers stayed outside it.
After global placement, each register whose data input comes from an input
port moves beside its port, and so do the L2 write tile number and valid
registers, with the buffers and inverters between them and their output
ports: their data inputs are a few gates after the arbiter's grants and
carry the wire, where the placer had left the registers beside the arbiter
and their outputs missed the port budget.

The tiles route signals on M1 to M5 and take power on M6. The top routes
signals up to M7, and M8 and M9 carry power only.

9. Clocks and Modes
===================

core_clk runs at 1.0 GHz and reg_clk at 200 MHz, asynchronous to each other.
The only crossing is the register handshake, whose paths are bounded by
set_max_delay of 1.0 ns in func mode.

The core_clk trunk runs from the southwest pin along the head column and the
spine centre line to the spine centre, and an H-tree of equal wire length
feeds the clock pin of each tile. The trunk uses SLVT BUFx12f about 120 um
apart on plain M6 and M7 wires, to which global routing holds every clock
net. A 0.16 um wide rule on the trunk bought little: the sign-off extraction
read it at 20 ohm/um against 28 for plain clock wires, because horizontal
M6 wires step through M5 around the M2-to-M7 via stacks under the M7
straps. The flow times every clock wire with the platform's M6 and M7
figures scaled to that extraction (1.8 times the resistance on M6, 1.2 on
M7, 0.9 times the capacitance). Each tile is clocked by its own tree.

Synthesis gives each enable one clock gate, and some gates of the tile clock
several hundred flops spread over the block. Before the tile's tree is
built, each gate is copied once for every group of at most 16 of its flops,
found by halving the group along its longer side, and each copy is placed at
its group's centre and drives its flops directly. The tree is then built on
core_clk alone with SLVT BUFx16f buffers, with the free flops and the gate
copies as its sinks. Left to itself, the tree builder grew a separate tree
under each gate and balanced them coarsely, which spread the flops' clock
arrival over 127 ps. After the tree, setup is repaired, and each gate copy
or leaf buffer whose flops still miss setup by more than 10 ps gets a chain
of small buffers in front of its clock input: half the gap between the
worst slack into and out of its flops, no more than brings the slack in to
10 ps, and no later than 70 ps after the earliest flop of the tile, which
keeps the tile's skew limit with 10 ps to spare. Flops that a port reaches
through logic, or that reach one, keep their clock. Setup is then repaired
once more, and each of the tile's ECO rounds below repeats the step on the
extraction.
The top's registers are balanced to the tile registers, and the reg_clk tree
is balanced to the same insertion so that shift mode has no hold race
between the two clocks. The merge arbiter's state (the eight FIFO head
flags, the round-robin mask and the L2 credit flag, 17 registers) is the
exception: it launches the top's longest paths, through the grants and the
beat select to the L2 write register, while the paths into it have slack to
spare, so it hangs on a tap of its own that is balanced 100 ps before the
common target. The L2 write register is a port register and keeps the
common target. Each of those 17 registers drives its scan successor through
a buffer of its own, and their output nets are kept from the repair after
the tree, so that hold buffers for the scan and short paths go further
along and not onto the arbiter's inputs. Trunk buffers are spread over the head column and
the spine and kept out of the densest area of the merge, because they draw
current where the grid is already loaded.

The tree is balanced on estimated wires, and the estimate is least exact on
the head column's long feed from the trunk's end: on top-route-6 the
extraction put the head column's registers 55 to 60 ps earlier than the
estimate, at 642 to 733 ps at SS against 725 ps for the tile registers, and
read the H-tree's east branch 36 ps faster than its west branch. The routed
top therefore gets an ECO. Its first step measures the tile clock pins and
every leaf of the core_clk tree on the extraction. Registers whose clock
slew exceeds 70 ps at the worst corner get a buffer at their centre. Each
tile pin that is early against the latest pin, and the registers of each
leaf that are early
against the tile registers' insertion, get a chain of small buffers. Slew,
setup and hold are then repaired on the same extraction, and every signal
net is routed again. A net that the ECO makes has no extraction, so before
each later repair step each new net is given a reduced model of its wire
from its pins' bounding box (15% added for detours) at the platform's
signal wire values (0.173 fF/um, 0.0323 kohm/um): a pi model, and for each
load the Elmore delay of a branch of its own from the driver. Slew and
setup are each repaired twice. The session's timing repair inserts no
buffer of its own, so at the top each wire of a path that still misses
setup whose load lies more than 96 um from its driver then gets repeaters
every 60 um along a Manhattan route clear of the tiles where one exists,
and setup is repaired up to four more times. An endpoint that hold repair leaves under
a floor (5 ps at the top) gets hold buffers of its own in up to three
rounds. A tie cell more than 10 um from its loads moves to them. The tile
gets two such rounds of ECO, the second against the extraction of the
first's routing, and the top gets one. No trim chain may take a register's launch slack
below 10 ps. At the top the second round trims the clock again and then
moves each port register whose clock comes more than 35 ps after the port
registers' mean to a chain of its own from an earlier clock net.
In the tile the rounds repair setup to a
30 ps margin since routing every net again moves its slack; scan flops on
missing paths with an output slew over 100 ps take the x3 drive, and nets
on missing paths with more than 48 loads are split by location. Each
round's detailed routing runs in a session of its own. Where the router
leaves a marker between a supply pad of a grid via stack and the access
via of a pin, the pin's cell moves by whole sites until the pin is 50 nm
clear of the pad, and the nets of every cell that moved are routed again
while the other nets keep their wires. A last
step on the tile's routed database swaps only threshold-voltage flavors,
whose layouts differ in their implant layers alone, so no wire changes:
an endpoint under 5 ps of setup slack gets a faster capturing register, or
a slower clock gate or clock buffer up to three levels above it, which
clocks it later. A swap stays only if the worst setup slack, the total
negative slack and the worst hold slack (at least 3 ps, with scan enable
free) hold, and swaps that later ones made needless are taken back.
Two sizing passes follow, each against the extraction before it. They
only resize cells and keep every other wire, so that only the nets of a
resized cell are routed again. A buffer or clock gate whose loads exceed
the slew limit less a margin gets the smallest stronger drive that clears
it, and the clock gate or buffer of any register whose clock slew exceeds
80 ps at the slow corner (about 58 ps at the typical) is treated the same
way. Setup is then repaired by sizing and flavor swaps alone, and an
endpoint still short gets a weaker drive on its register's clock gate or
clock buffer, which clocks it later, where hold and the clock slew allow.
The first pass asks for 10 ps of slew margin and 3 ps of setup margin,
the second for 30 ps and 10 ps.

The clock budget at the slow corner is given below. Trunk and tile tree
together take 545 ps, which leaves 50 ps below the insertion limit for the
spread of the top's own registers.

=================================  ======
Budget at SS                       Value
=================================  ======
Trunk, pin to tile clock pin       310 ps
Tile tree, clock pin to registers  235 ps
Insertion delay, at most           595 ps
Skew within a tile, at most        80 ps
Skew across the unit, at most      100 ps
=================================  ======

Two sign-off modes are used. In func, scan_en is held at 0 and the crossing
exceptions apply. In shift, both clock ports are driven from one 100 MHz
tester clock and timed together, and scan_en is a timed input. Clock gates
are ICG cells inserted in synthesis, with SE on scan_en.

10. Resets
==========

core_rst_n and reg_rst_n are active low, asserted asynchronously and released
through synchronizers. The reset synchronizers are the only flops with an
asynchronous clear. Every other flop has a synchronous reset or none,
because no ASAP7 scan flop has an asynchronous reset.

The core reset passes a 2-stage synchronizer in the top, a registered
fan-out of 2 stages and the tile's own input register, so every tile leaves
reset 3 cycles after the top's synchronized release. The port-open flop is
cleared asynchronously by core_rst_n and set 8 cycles after that release. It
holds bank_rd_ready and bank_wr_en low from the assertion until every tile is
out of reset, so no bank port accepts a transfer while the logic behind it is
in reset. The banks and the L2 partner share core_rst_n.

core_rst_n must be held low for at least 16 core_clk cycles and reg_rst_n for
at least 4 reg_clk cycles. The reasons, and the effect of a reset of one
domain alone, are given in the VBC Interface Specification, section 10.

11. Power Grid
==============

The tile has M1 and M2 follow-pin rails and M5 straps, and its power pins are
M6 straps over the whole tile. The M5 and M6 pitch is tighter over the tile
center, where both shifters toggle every cycle under the power virus. The top
has M7 straps that land on the tile M6 pins and a wide M8 and M9 mesh, with
an M9 strap under every bump column. The bumps sit on M9 in a 50 um array
with VDD and VSS alternating, so bumps of one rail are 71 um apart on the
diagonal and 100 um apart along a row. IR sign-off feeds each bump as its
pad footprint, several points on the M9 straps under a 20 um pad, at
locations that a committed script derives from the die outline.

The unit allows 3% static drop per rail at 1.25 times the power-virus power.
Static drop scales with current, so at the virus power the limit is
3% / 1.25 = 2.4%. The drops of the top and the tile add along the path from
bump to cell, so the limit is divided as follows.

==========  ======================  ========================
Level       Limit at virus power    Limit at 1.25 x virus
==========  ======================  ========================
Tile        0.4%                    0.5%
Top         2.0%                    2.5%
Sum         2.4%                    3.0%
==========  ======================  ========================

The top takes the larger share because its grid carries the current of all
eight tiles between bumps of one rail up to 100 um apart. The top's drop is
estimated on the floorplan with the virus power before placement.

12. Test
========

12.1 Testbench
--------------

The self-checking testbench drives the top level and compares every L2 beat
and every bank write with a reference model written from this specification.
It has at most 12 runs, selected by plusargs, which together take less than
40 s in Verilator. Each run has a watchdog and ends with the line
``BENCH PASS`` when it passes. The runs cover the following:

=================  ===========================================================
Run                Checks
=================  ===========================================================
+test=workload     Sustained visibility data on all eight tiles in both
                   directions (triangle edges, a few instances, planar depth
                   with noise, mean ratio at least 4:1). The blocks of a
                   stream are neighbouring screen blocks that share
                   triangles, instances and depth planes. Prints
                   enc_samples_per_cycle over a steady window, and gives the
                   activity for power. Then the large-block read-back of
                   section 5.2 at 4.74:1 and at 4.27:1, each encoded once
                   and returned by the L2 read partner while the banks send
                   new blocks, which prints dec_samples_per_cycle, the lower
                   of the two.
+test=virus        Every encoder and decoder busy each cycle on random
                   residuals sized so that the L2 links just keep up.
+test=latency      Isolated blocks on each tile, a raw block from an
                   east-column tile, and continuous 81-bit blocks on every
                   tile, each case held to 18 cycles. Prints
                   enc_latency_cycles, the largest seen.
Reset runs         Each reset alone and both together at the minimum length,
                   in mid-traffic, from a random state and at each cycle of a
                   register transfer. The L2 partner releases early and late,
                   a core reset follows each row of a block, and a transfer
                   is made in the first cycle after each release.
Further runs       Register accesses and counter clears, enable changes in
                   mid-traffic, both read halves naming one tile, decoder
                   errors and padding (a last beat of padding alone, format
                   0 after a flushed beat and after a block ending at bit
                   254), on a tile idle for 30 cycles the read credit of a
                   last beat of padding alone in cycle 10 and DEC_ERRORS
                   counting an error in a stream's first beat within 12
                   cycles, L2 back-pressure with exactly one beat marked last
                   per continuous run of long blocks, alternating raw and
                   compressed blocks, and back-to-back 2:1 blocks.
=================  ===========================================================

The power virus must reach at least 1.3 times the standard-cell power of the
workload.

12.2 Scan
---------

Scan is inserted in the flow. Each tile has 8 chains, and the top has 8
chains, where chain k threads a top segment and then chain k of every tile,
in the order 0 to 3 along the south row and 7 to 4 back along the north row,
so that each hop joins neighbouring tiles. The chains end in tile 4, and
scan_out sits beside scan_in on the west edge. The reg_clk registers lead
chain 0, and a lockup latch is placed at every change of clock in a chain.
No chain ends on the first stage of a synchronizer.

12.3 Project Checks
-------------------

The checks below are made by the project's own scripts, outside the sign-off
command:

* scan shift simulation through every chain on the netlist
* four-state reset simulation in Icarus, in which no control output
  (bank_rd_ready, bank_wr_en, l2_wr_valid, l2_rd_credit, reg_ack) is unknown
  after reset
* flat timing across the hierarchy, with insertion delay and skew
* utilization, channel widths, pin sides and routing layers of the placed
  design, and the scan chain count
* SLVT share of cells
* static IR drop at 1.25 times the virus power
* ratio of virus power to workload power
* decoder and encoder rates of the large-block read-back over 24 seeds at
  each of its two ratios

13. Targets
===========

The targets of the unit are listed below. The measured figures are given in
the results table of the README.

=================================  ==========================================
Target                             Limit
=================================  ==========================================
core_clk                           1.0 GHz at SS, 0.63 V, 100 C, 5% OCV
Clock uncertainty                  setup 30 ps, hold 8 ps, hold also at FF
reg_clk                            200 MHz, asynchronous to core_clk
Modes                              functional, scan shift at 100 MHz, full
                                   scan and clock gating
Input and output delay             bank ports 350 ps, L2 links 550 ps,
                                   register port 2.25 ns
Insertion delay                    at most 595 ps
Skew                               at most 100 ps across the unit, 80 ps
                                   within a tile
Vt mix                             SLVT at most 25% of cells, LVT unrestricted
Static IR drop                     at most 3% per rail at 1.25 times the
                                   virus power, in every tile and at the top
Power virus                        at least 1.3 times the workload's
                                   standard-cell power
Throughput                         32 samples per cycle each way
Encode latency                     at most 18 core cycles without contention
Packer offset                      closes in one cycle
Tile utilization                   52%
Channels between tiles             at most 10 um
Outline                            about 2.6:1, tiles about 1.4:1
Routing layers                     tile M1 to M5 signals, M6 power, top to
                                   M7, M8 and M9 power only
Supply                             full bump array at 50 um, VDD and VSS
                                   alternating
=================================  ==========================================
