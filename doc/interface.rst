===========================
VBC Interface Specification
===========================

1. Ports of the Unit
====================

The top level ``vbc`` connects to eight tile-memory banks, to an L2 link
partner over one 512-bit write link and one 512-bit read link, and to a
register requester on reg_clk. Ports that serve every tile are concatenated
with tile t in the slice shown. The ports are listed below.

===============  ===  =====  ========  ===================================================
Port             Dir  Width  Clock     Description
===============  ===  =====  ========  ===================================================
core_clk         in   1                1.0 GHz core clock
core_rst_n       in   1                core reset, active low, asserted asynchronously
reg_clk          in   1                200 MHz register clock, asynchronous to core_clk
reg_rst_n        in   1                register reset, active low, asserted asynchronously
scan_en          in   1      core_clk  scan enable
scan_in          in   8      core_clk  scan chain inputs
scan_out         out  8      core_clk  scan chain outputs, 0 before scan insertion
bank_rd_valid    in   8      core_clk  row valid, tile t at bit t
bank_rd_ready    out  8      core_clk  row accepted, tile t at bit t
bank_rd_data     in   2048   core_clk  row, tile t at bits 256t+255:256t
bank_wr_en       out  32     core_clk  sub-bank write enables, tile t at bits 4t+3:4t
bank_wr_data     out  2048   core_clk  row, tile t at bits 256t+255:256t
l2_wr_valid      out  2      core_clk  half h valid
l2_wr_data       out  512    core_clk  half h at bits 256h+255:256h
l2_wr_tile       out  6      core_clk  tile number of half h at bits 3h+2:3h
l2_wr_last       out  2      core_clk  half h ends with padding
l2_wr_credit     in   1      core_clk  one L2 write credit returned per cycle high
l2_rd_valid      in   2      core_clk  half h valid
l2_rd_data       in   512    core_clk  half h at bits 256h+255:256h
l2_rd_tile       in   6      core_clk  tile number of half h at bits 3h+2:3h
l2_rd_last       in   2      core_clk  half h ends with padding
l2_rd_credit     out  8      core_clk  one read credit for tile t per cycle high on bit t
reg_req          in   1      reg_clk   request, 4-phase
reg_we           in   1      reg_clk   1 for a write
reg_addr         in   8      reg_clk   register number (word index)
reg_wdata        in   32     reg_clk   write data
reg_ack          out  1      reg_clk   acknowledge
reg_rdata        out  32     reg_clk   read data, valid while reg_ack is 1
===============  ===  =====  ========  ===================================================

2. Ports of the Codec Tile
==========================

The codec tile ``vbc_tile`` is the hardened partition. All of its ports are
on core_clk and are listed below.

==============  ===  =====  ===================================================
Port            Dir  Width  Description
==============  ===  =====  ===================================================
core_clk        in   1      clock
core_rst_n      in   1      synchronous reset, active low, from the top's
                            registered fan-out
scan_en         in   1      scan enable, unused before scan insertion
scan_in         in   8      scan chain inputs, unused before scan insertion
scan_out        out  8      scan chain outputs, 0 before scan insertion
bank_rd_valid   in   1      row valid
bank_rd_ready   out  1      row accepted
bank_rd_data    in   256    row
bank_wr_en      out  4      write enable of sub-bank x at bit x
bank_wr_data    out  256    row
enc_valid       out  1      beat valid, one enc credit spent
enc_data        out  256    beat
enc_last        out  1      beat ends with padding
enc_credit      in   1      one enc credit returned per cycle high
dec_valid       in   1      beat valid
dec_data        in   256    beat
dec_last        in   1      beat ends with padding
dec_credit      out  1      one dec credit returned per cycle high
cfg_enc_en      in   1      tile enable of the encoder
cfg_plane_en    in   1      plane-fit enable
stat_enc_block  out  1      pulse per block packed
stat_dec_block  out  1      pulse per block whose four rows were written
stat_dec_error  out  1      pulse per decoder format error
==============  ===  =====  ===================================================

3. Port Timing
==============

Every tile output comes straight from a flip-flop, and every tile input feeds
a flip-flop with little logic in front of it. At the top, outputs come from
flip-flops, except that bank_rd_ready and bank_wr_en are the AND of a tile
flop and the top's port-open flop. The l2 and reg inputs go into flip-flops.
The bank inputs go into the tile, and the top only gates bank_rd_valid with
port-open.

The external delays below count from the mean clock arrival at the unit's
registers. The tile's bank ports have the same budget as at the top, and its
spine-side budgets are set in the tile's constraints.

================  ==========  ================  ==================================
Ports             Clock       Input and output  Reason
================  ==========  ================  ==================================
bank_*            core_clk    350 ps            abutting bank
l2_*              core_clk    550 ps            partner on the far side of the die
reg_*             reg_clk     2.25 ns           register requester
scan_*            mode clock  half the period   tester
================  ==========  ================  ==================================

4. Bank Read Port
=================

A row is transferred at each rising edge of core_clk at which bank_rd_valid
and bank_rd_ready are both 1, and bank_rd_data is taken at that edge. The
tile places no rule on bank_rd_valid or bank_rd_data in other cycles.
bank_rd_ready comes from a flop and does not depend on bank_rd_valid in the
same cycle.

The bank sends complete blocks, rows 0 to 3 in order, one row per handshake,
and the tile counts the rows. Row y carries samples (0, y) to (3, y). The
tile enable and the plane-fit enable are sampled at the handshake of row 0
and apply to the whole block.

bank_rd_ready is 0 in the following cases:

* from the assertion of core_rst_n until port-open rises (section 10)
* while the encoder's block buffers are full, which happens when the enc link
  or the L2 write link runs out of credits
* after the tile enable has gone to 0, once the block whose rows have started
  is complete

5. Bank Write Port
==================

The bank writes bank_wr_data in every cycle in which bank_wr_en is not 0, and
it accepts every write. Bit x of bank_wr_en enables sub-bank x, which takes
sample x from bits 64x+63:64x. The decoder sets all four bits for each row
it writes.

The rows of a block are written in order 0 to 3, and the blocks of a tile in
stream order. The port carries no row number, so the bank counts rows itself
and restarts at row 0 after every core reset. Note that a block cut short by
a last beat has only its leading rows written (VBC Compression Unit
Specification, section 5, rule 4). The bank's row count then differs from
the decoder's until the next core reset.

bank_wr_en is 0 from the assertion of core_rst_n until port-open rises.

6. Enc and Dec Links
====================

The enc link carries a tile's beats to the top, and the dec link carries beats
from the top to a tile. Both links have the same form. The sender drives
valid, data and last for one cycle per beat and has no ready. It sends only
while its credit counter is above 0 and spends one credit per beat. The
receiver returns one credit per cycle in which its credit output is 1. The
last bit marks a beat whose tail is padding. Each tile's beats travel in
stream order.

The credits of the two links are given below. Each receiver grants one
credit per entry of its beat storage. On the dec link that storage is an
8-entry skid FIFO in front of the decoder's 4-entry beat store, and a credit
is returned when the decoder releases a beat from the store.

====  ==========  ========  ============  =======================================
Link  Sender      Receiver  Credits       Returned
====  ==========  ========  ============  =======================================
enc   tile        top       4 per tile    one per merge FIFO entry released
dec   top         tile      12 per tile   one per decoder store entry released
====  ==========  ========  ============  =======================================

Every credit counter is 0 after reset. The receiver grants its initial
credits as pulses, one per cycle, starting 16 cycles after its own release
(section 10.3). The tile's enc credit counter holds at least 7 credits. The
top keeps the tile's initial dec credits and does not pass them on to the L2
partner, which receives the same number of read credits per tile from the
top (section 8).

7. L2 Write Link
================

In each cycle the top sends at most one L2 beat with one or two valid halves.
Half h carries the data l2_wr_data[256h+255:256h], the tile number
l2_wr_tile[3h+2:3h] and the flag l2_wr_last[h], which are meaningful only
while l2_wr_valid[h] is 1. l2_wr_last[h] marks a tile beat whose tail is
padding.

The link obeys the following rules:

* The top sends an L2 beat only while its credit counter is above 0, and it
  spends one credit per L2 beat, whether one or two halves are valid.
* The two valid halves of one L2 beat always carry different tiles.
* A lone tile beat may go in either half.
* Each tile's beats leave in stream order, one per L2 beat.
* The order between tiles is free.

The top's counter is 0 after reset. The partner returns credits as pulses on
l2_wr_credit, at most one per cycle, starting no earlier than 16 cycles after
its own release. The counter holds at least 15 credits, so the partner must
not have more than 15 credits outstanding at the top. The partner accepts
every beat that it has granted a credit for.

8. L2 Read Link
===============

Each valid half h of an L2 read beat carries one tile beat for tile
l2_rd_tile[3h+2:3h], with l2_rd_last[h] marking a beat whose tail is padding.
The beat is passed to that tile's dec link. The partner sends a tile beat for
tile t only while it holds a credit for t, and spends one credit per half.
Each tile's beats must arrive in stream order, and the two valid halves of
one L2 beat must name different tiles.

The top grants 12 read credits per tile, as many as the tile's dec credits
(section 6), as pulses on l2_rd_credit[t], one per cycle, starting 16 cycles
after its own release. After that it returns one credit for tile t
for each decoder store entry that tile t releases.

If both valid halves of one L2 beat name the same tile, half 0 is delivered
and half 1 is dropped. The top then returns the credit of half 1 to the
partner itself, so no credit is lost, and LINK_ERRORS counts 1. The dropped
beat is missing from the tile's stream, and the decoder will normally count
format errors on the rest of that stream.

9. Register Port and Registers
==============================

9.1 Handshake
-------------

The register port uses a 4-phase handshake on reg_clk:

1. The requester raises reg_req with reg_we, reg_addr and reg_wdata, and
   holds them stable while reg_req is 1.
2. The top performs the access and raises reg_ack. reg_rdata is valid and
   stable while reg_ack is 1, and it is 0 for a write.
3. The requester drops reg_req.
4. The top drops reg_ack. A new request may start once reg_ack is 0.

The request level passes a two-flop synchronizer into core_clk, the access
takes place in core_clk, and the acknowledge level passes a two-flop
synchronizer back. Address, write data and read data cross as held data
qualified by the handshake. The number of reg_clk cycles from request to
acknowledge is not fixed, so the requester waits for reg_ack.

9.2 Register Map
----------------

reg_addr is a word index. The registers are listed below. Unmapped
addresses read 0 and ignore writes.

==============  ===============  ==================  ==========  ==========================================
Address         Name             Access              Reset       Contents
==============  ===============  ==================  ==========  ==========================================
0x00            CTRL             read, write         0x000001FF  bit t: tile_en of tile t (bits 7:0),
                                                                 bit 8: plane_en, bits 31:9 read 0
0x01            LINK_ERRORS      read, write clears  0           same-tile read beats
0x02            ID               read only           0x56424301  fixed, writes ignored
0x10 + t        ENC_BLOCKS[t]    read, write clears  0           blocks packed by tile t
0x18 + t        DEC_BLOCKS[t]    read, write clears  0           blocks written by tile t
0x20 + t        DEC_ERRORS[t]    read, write clears  0           decoder format errors of tile t
==============  ===============  ==================  ==========  ==========================================

tile_en drives cfg_enc_en of tile t, and plane_en drives cfg_plane_en of
every tile. The counters are 32 bits wide and wrap at 2^32. Any write clears
a counter to 0, whatever the data. A read does not clear it.

The counters follow the stat pulses of the tiles. ENC_BLOCKS counts a block
at most 3 core cycles after its last L2 write beat, and DEC_BLOCKS at most 2
after its row 3 bank write. LINK_ERRORS counts a dropped half 4 cycles after
its L2 read beat. DEC_ERRORS counts an error 3 cycles after the decoder
finds it, which is before the bank write of any later row of the tile. A
decoder with no earlier block left to write finds an error at most 9 cycles
after the L2 read beat that reveals it, so DEC_ERRORS then counts it at most
12 cycles after that beat.

10. Resets
==========

10.1 Minimum Lengths
--------------------

Each reset must be held low for at least the length given below.

============  ================  ==============================================
Reset         Minimum           Reason
============  ================  ==============================================
core_rst_n    16 core_clk       The assertion reaches the last tile flop
              cycles            through five stages (two synchronizer stages,
                                two fan-out stages and the tile input
                                register). The other 11 cycles, the depth of
                                the tile pipeline, let every stage without a
                                reset of its own be loaded from a cleared
                                stage before release.
reg_rst_n     4 reg_clk cycles  The reg side clears at the first reg_clk edge
                                of the reset. Within one more reg_clk cycle
                                the core side sees the request fall and drops
                                its acknowledge, and the two-flop synchronizer
                                carries that low level back in 2 more cycles.
                                At release no acknowledge from before the
                                reset is left to be taken for a new request.
============  ================  ==============================================

Core traffic does not need reg_clk. reg_rst_n must be held low for 4 cycles
of a running reg_clk.

10.2 Reset of One Domain
------------------------

A reset of one domain while the other runs has the effects below. Asserting
both together gives the effect of the core reset, with the register
handshake starting from idle.

==========  ==================================================================
Reset       Effect
==========  ==================================================================
core_rst_n  All core logic returns to its reset state. CTRL reads 0x000001FF
            and every counter reads 0. Blocks and beats in flight are lost,
            and the credit counters restart at 0. The banks and the L2
            partner are reset with the unit. A register request that has not
            been acknowledged stays pending and is performed after the
            release, on the reset state, and then acknowledged. A request
            whose reg_ack is already 1 completes its handshake as usual. A
            request whose reg_ack rises while core_rst_n is low was performed
            before the reset, which undoes a write.
reg_rst_n   The reg side of the handshake returns to idle with reg_ack at 0.
            The core side completes or drops its half of a request in
            flight, so a write in flight may or may not take effect. CTRL,
            the counters and all core traffic are not affected. A request
            after the release, or one still held by the requester, is served
            as a new request.
==========  ==================================================================

10.3 Release and Start-up
-------------------------

The release of the top, of a tile or of the partner is the first cycle in
which that logic samples its reset high. For the top this is the output of
its reset synchronizer, 2 to 3 core_clk edges after core_rst_n rises. The tiles leave reset 3 cycles after the top,
through the two fan-out stages and their own input register. The banks and
the L2 partner share core_rst_n, and their release may differ from the
top's by up to 4 cycles either way.

No port accepts a transfer while the logic behind it is in reset. The
port-open flop is cleared asynchronously by core_rst_n and set 8 cycles
after the top's release, which is later than the tiles (3 cycles) and the
banks (at most 4 cycles). Until then bank_rd_ready and bank_wr_en are 0.
Note that the asynchronous fall of these outputs can meet a bank's sampling
edge, which the bank must tolerate because it is itself in reset at that
time. After a core reset the banks restart reading and writing at row 0 of a
block.

Every receiver of credits grants its initial credits starting 16 cycles
after its own release. This is longer than the largest difference between
release times, so every sender's counter is out of reset when the first
credit arrives. The first transfers after a core reset are therefore the
following:

* a bank read, once port-open has risen
* an L2 read beat, once the top's read credits have arrived at the partner
* an L2 write beat, once the partner's write credits have arrived at the top

A register access may start in the first reg_clk cycle after reg_rst_n is
released.

11. Requests on One Resource
============================

The outcome where two requests meet on one address or resource is given
below.

=================================  ===========================================
Case                               Outcome
=================================  ===========================================
Both L2 read halves name one tile  Half 0 is delivered, half 1 is dropped, its
                                   credit is returned by the top, and
                                   LINK_ERRORS counts 1 (section 8).
Two tiles in one L2 write beat     Which half carries which tile is free, and
                                   so is the order between tiles. Each tile's
                                   beats stay in stream order.
Counter clear and increment in     The counter becomes 1, so no event is
one core cycle                     lost. A clear in an earlier cycle gives 0
                                   plus the later events.
CTRL write during a block          A block uses the enables sampled at its
                                   row 0. A block whose rows have started is
                                   completed when its tile enable goes to 0.
                                   Every block whose row 0 is accepted after
                                   reg_ack of the write has risen uses the
                                   new setting.
Credit return and credit spend in  Both take effect, and no credit is lost.
one cycle
Register access during a core      The request is held until the release and
reset                              then performed on the reset state.
Register access during a reg       The access in flight may or may not take
reset                              effect. A request still held after the
                                   release is performed again and
                                   acknowledged.
=================================  ===========================================
