=====================
Top Placement Runs
=====================

1. Stand-in Tile (top-place-1, top-place-2)
===========================================

The first top placements used a stand-in tile: a LEF written from the
tile's placed database and a hand-made Liberty (clock-to-output 330 ps,
setup -120 ps at SS). The die was derived from that tile (188 x 136 um) at
968 x 372 um.

top-place-1 (timing-driven global placement) reached WNS -282 ps and TNS
-69 ns at SS. Three paths caused most of it:

* Merge: FIFO read select, 4:1 entry mux, 8:1 arbiter mux and about 300 ps
  of wire into the L2 output register, arriving at 1,235 ps.
* Port-open: one flop drove the 40 AND gates of bank_rd_ready and
  bank_wr_en across the die (873 ps against 620).
* Read credit: dec_credit to l2_rd_credit arrived at 850 to 1,020 ps.

The RTL then registered each merge FIFO's head, replicated the port-open
flop per tile and put two registers on the read-credit return.
top-place-2 added placement regions for the head column and the link
registers. The timing-driven placer crashed (signal 11) with regions, so
it ran by wire length, and the unnamed logic between the fenced flops
spread: WNS -1,313 ps, TNS -2,620 ns, 45 to 66% of the placer's bins
overflowed. The regions were dropped again.

2. Real Tile Views (top-place-3)
================================

With the tile's own views (tile-repair-3, 165.78 x 119.88 um, die 886.41 x
341.01 um) and timing-driven placement, placement repair stopped with
RSZ-0060 (maximum buffer count) at WNS -1,266 ps. The worst path showed
the cause in the tile's view, not in the top:

::

    u_tile5/core_clk (vbc_tile)
                       -1441.77 -471.77   macro clock tree delay
                       -388.71 -860.47   library setup time
                                 -1266.04   slack (VIOLATED)

The views were written from the tile before its clock tree, so the timing
model carried the delay of one unbuffered clock net to about 10,900 flops
(1.44 ns) and gave the fast view a clock-to-output of -1,374 ps, which
turned every tile output into a hold miss at the top. Views from the tile
after its clock tree are needed. The tile's clock tree step was run
(do-cts) and built the tree, but its post-tree repair stopped in hold repair
with RSZ-0060 (maximum buffer count) while fixing about 600 scan-in
endpoints at WNS -49 ps, so no 4_cts database was written and the views
still come from the placed tile.

A second flaw of the stage stamps showed in the same session: a make call
with a variable on its command line (CHECK_STAGE for the floorplan check)
passes it to ORFS, whose variable dump enters the stamp hash, so the next
plain call rebuilt the tile from synthesis. Calls with extra variables must
use their own work folder until the dump is filtered.

3. Views After the Tile's Tree (top-place-4, top-cts-1)
=======================================================

The tile's views were then written by the project's own script from the
tile after its clock tree (tile-cts-3), with the SDC read afresh so that the
clock port carries no driving cell. enc_valid's clock-to-output became 380 ps
at SS, 279 ps at TT and 224 ps at FF, and the clock pin 20 fF. The die grew
to 894.89 x 344.25 um with the tile (168.48 x 121.50 um).

top-place-4 (commit 33f518a) placed the top with these views. Before repair
and with ideal clocks, the worst paths were test paths: the scan hop from
tile 3 in the southeast to tile 4 in the northwest, and scan_out ports
placed far from the chains' ends. The worst functional endpoints were the
read distribution's same-tile check (-283 ps) and the L2 write register
(-162 ps). The chains now run through tiles 0 to 3 and then 7 to 4, so every
hop joins neighbours, and scan_out sits beside scan_in on the west edge.

top-cts-1 (commit 902551d) built the top's tree from the scripts: a trunk of
three SLVT BUFx12f over 715 um on a 0.16 um M6/M7 rule, an equal-length
H-tree to the eight tile pins, and register taps balanced to the tile pins'
arrival plus the tile tree's 235 ps::

    Clock target 542 ps: tile pins 307 ps plus the tile tree's 235 ps
      u_tile0 ... u_tile7            pin  306.8 to 307.1 ps
      core_clk, all                  12458 sinks  min  527.3  mean  573.4  max  705.2 ps
      reg_clk, all                      58 sinks  min  524.5  mean  528.8  max  537.6 ps
    worst slack max -177.75
    worst slack min 7.41

The eight tile pins agree within 0.3 ps, and the tile registers sit at
about 542 ps. A tail of the top's own registers reaches 705 ps, above the
595 ps insertion limit and 181 ps from the earliest register; these are
registers far from their tap on the feed net. After repair 99 endpoints
stay negative, the worst at a clock gate's enable (-178 ps), and hold is met
with 5,913 hold buffers. A separate timing session on the tree showed the
read bus into the east tiles (u_tile7 and u_tile3 dec_data, driven from the
read distribution's registers in the head column about 700 um away) among
the largest groups of failing endpoints; that session used the platform's
clock wire model rather than the tree's, so its slack figures are not
quoted. The one-cycle crossing of the read bus to the east column is not
yet shown to close and may need a pipeline stage in the spine.

top-route-1 (commit 902551d) started the top's global routing from
top-cts-1. Global routing finished with no overflow (14.8% of the M2 to M7
resources used, 0.45% on M7), and its timing repair found 652 failing
endpoints. It had reached WNS -265 ps at the read distribution's same-tile
check (``u_read_dist.link_error``) when the run was stopped at the end of
the session, so there is no routed top yet.

4. Paths Behind top-cts-1, and the Regional Taps (top-cts-2)
=============================================================

A timing session on top-cts-1 with the signoff form of the functional SDC
(scan_en and scan_in at 0) and the tap wires on M6 and M7 grouped its
failing endpoints as below. The figures are estimates on placement
parasitics and are used only to rank the causes.

==========================================  =========  ===========
Group                                       Endpoints  Worst (ps)
==========================================  =========  ===========
l2_rd_valid to a clock gate's enable        2          -205
core_rst_n to the port-open clears          8          -192
l2_rd_valid, l2_rd_tile to the read check   25         -135
merge to l2_wr_data (output budget)         142        -89
port-open flops to far bank_rd_valid        3          -74
spine flops to far cfg and reset pins       9          -73
merge enc_credit to a far tile              1          -63
==========================================  =========  ===========

Synthesis had merged the eight equal spine stages (reset, plane enable)
into one flop each, so one flop drove all eight tiles. The reset input's
delay named a reference register, whose 720 ps of latency the reset's
1 ns bound (which ignores clock latency) then counted. Commit 7b1934c
registers the L2 read link at its port, keeps one copy of every spine
stage per tile, adds an enc credit return register (five credits, five
FIFO entries) and gives the reset inputs no reference register. The
design review records these as P4 to P6. All 12 bench runs pass with
32.00 samples per cycle each way and a latency of 15 cycles.

top-cts-2 (commit 8c4cbe9) also split the register taps by region, each
fed from the trunk (head column) or from the H-tree column buffer of its
tile column::

    Clock target 545 ps: tile pins 310 ps plus the tile tree's 235 ps
      core_clk_registers_head         1192 sinks  min  508.9  mean  528.9  max  544.8 ps
      core_clk_registers_column0       725 sinks  min  516.8  mean  536.7  max  549.7 ps
      core_clk_gates_column0         11051 sinks  min  561.7  mean  574.9  max  602.1 ps
      core_clk, all                  15113 sinks  min  508.9  mean  564.4  max  602.1 ps
    Clock insertion over the unit 508.9 to 602.1 ps, skew 93.2 ps
    worst slack max -173.24
    worst slack min 5.08

The spread fell from 527 to 705 ps to 509 to 602 ps. The flow's worst
endpoints were scan_en paths into reg_clk registers: in the flow the SDC
leaves scan_en free, and those paths fell under the 1 ns crossing bound
with a reference register's latency in their input delay. In the signoff
form of the SDC the remaining groups were:

==========================================  =========  ===========
Group                                       Endpoints  Worst (ps)
==========================================  =========  ===========
scan_in[0] into a reg_clk register (SI)     1          -237
merge FIFO heads to the L2 write register   223        -102
l2_rd_data to the L2 read input registers   210        -62
l2_wr_credit to its input register          1          -46
bank_rd_data to the tile pins               48         -25
==========================================  =========  ===========

That session timed every clock net on plain M6 and M7 wires, while the
trunk and H-tree are 0.16 um wide. Registers fed from the H-tree columns
then read up to about 180 ps later than those on the head column's feed,
so the merge group's figure, which launches in a column and captures in
the head column, is pessimistic by up to that amount. The flow's own
report, with the wide nets at their width, put the gated merge FIFO tree
at 562 to 602 ps against the 545 ps target. The L2 read input registers had been drawn up to
200 um east of their ports. The SI pin of scan_in[0]'s first register is
timed although scan_en is 0. Commit 8b4ef9c moves every register fed
straight from a west-edge input beside its port after global placement,
copies the top's clock gates per 16 registers as in the tile, holds
scan_in at 0 in the functional SDC and gives the flow's scan paths into
reg_clk the tester period in the SDC itself.

top-route-2 started global routing from top-cts-2 and was stopped during
its pin access, after 25 minutes, once these causes were known. Its result
was not used.

5. Port Registers and Split Gates (top-cts-3)
=============================================

top-cts-3 (commit 8b4ef9c) moved 523 input registers beside their ports
after global placement and copied the top's 75 clock gates into 795 more,
one per group of at most 16 registers. The flow's report of the tree::

    Clock target 546 ps: tile pins 311 ps plus the tile tree's 235 ps
      core_clk_registers_head         1244 sinks  min  508.8  mean  528.6  max  557.5 ps
      core_clk_gates_column1          4608 sinks  min  516.3  mean  525.5  max  534.7 ps
      core_clk_gates_column0          6700 sinks  min  528.5  mean  536.4  max  544.4 ps
      core_clk, all                  15113 sinks  min  508.8  mean  532.0  max  557.5 ps
    Clock insertion over the unit 508.8 to 557.5 ps, skew 48.7 ps
    worst slack max -106.75
    worst slack min 8.50

Every register now lies within the 595 ps insertion limit, and the spread
at the top's registers halved to 49 ps. Hold repair needed 4,681 buffers
(7,408 in top-cts-2). After repair six endpoints fail, all on output
ports: bits of l2_wr_data and l2_wr_valid, whose registers the placer had
drawn up to 300 um east toward the merge, and scan_out[4], which the last
tile of its chain drives over about 270 um of wire from its own output
stage. Global routing of top-cts-3 (top-route-3) had no overflow (15.5% of
the M2 to M7 resources) and its repair ended at WNS -101 ps with ten
endpoints, the same kind.

6. Clock Wire Figures from the Extraction (top-cts-4 to top-cts-7)
==================================================================

A timing session on the routed top-route-3 with top-signoff-1's extracted
parasitics (SS.spef) reproduced sign-off's worst setup slack (-242.64 ps)
and read the clock arrivals below, against placement estimates of the same
database with three clock wire models (arrival at the pin, ps)::

    pin                               extracted  wide model  plain M6/M7  scaled
    clock_htree_column0/A                 455.3       245.3        402.9   492.3
    clock_htree_column3/A                 412.8       245.0        401.8   490.7
    u_tile0/core_clk                      518.4       299.7        462.5   552.0
    u_tile3/core_clk                      473.4       303.8        468.5   557.7
    core_clk_registers_head/A             330.5       312.5        353.1   362.0
    l2_wr_data[207] clock pin             531.5       498.9        556.9   567.9
    merge FIFO 7 head_valid clock pin     729.5       501.8        672.1   762.0
    read_dist in_data[388] clock pin      530.3       501.3        560.8   572.6
    read_dist beat_data[0][388] clock pin 755.4       507.6        693.1   789.3

The flow had timed the 0.16 um trunk and H-tree at a fifth of the platform's
M6 and M7 resistance (the wide model). The extraction read those nets at
20 ohm/um (11 nets, 2,188 um of wire) and the plain clock nets at 28 ohm/um
(77 nets over 40 um, 6,021 um), 1.47 and 1.53 times the platform's figures
for the layers they use (medians), while signal nets over 80 um read 0.99
times (median of 7,723). Horizontal M6 clock wires step through M5 every few
microns (the routed DEF), around the M2-to-M7 via stacks under the M7
straps. With M6 at 1.8 times and M7 at 1.2 times the platform's resistance
and both at 0.9 times its capacitance (the scaled column), the estimate
placed the merge FIFO head 194 ps after the L2 write register (extracted:
198) and the beat register 217 ps after the input register (225), about
35 ps late overall; the wide model had read 3 and 6 ps. The tile pins of
the west and east columns read 45 ps apart in the extraction and within
6 ps in every estimate: that asymmetry comes from the routes and is not
modelled. Global-route parasitics read the wide nets lower still (column0
at 155 ps), so the flow's repair after global routing had timed the tree
even further from the extraction.

Commit 22e3398 times every clock wire with the scaled figures, at the
tree's balance and after global routing, drops the wide rule and places
trunk buffers about 120 um apart (six over the 715 um trunk).

top-cts-4 (the scripts of 22e3398 without the placement cap below, and a
20 ps hold margin) started its repair at WNS -897 ps with 2,734 failing
endpoints. With ideal clocks its placement read -950 ps against -203 ps for
top-route-3's: global placement had diverged in its last twenty iterations
(half-perimeter wire length up by two thirds, from 1.53e6 to 2.56e6 in
the placer's units, as overflow reached 0.10), and the
merge arbiter's registers ended spread over about 130 by 140 um. With the
step coefficient capped at 1.03 (1.05 by default; 1.02 converged more
slowly and was stopped), the same netlist converged to 1.41e6.

top-cts-5 built the tree on that placement. A spine stage (cfg_plane_en[5])
hung on 92 ps of leaf wire with a 280 ps clock slew at the fast corner,
125 ps after its group at SS, and hold repair on its scan input made no
progress over 14,000 buffers; the run was stopped. The balance now moves a
register more than 50 um from its leaf buffer to the nearest leaf of any
register tap. top-cts-6 moved ten such registers (that group's latest from
854 to 795 ps), but with the 20 ps hold margin nearly every scan hop
asked for a buffer (14,205 endpoints); it was stopped at 3,465 buffers,
and the margin went back to the shared 10 ps.

top-cts-7 (commit 22e3398) is the tree of this round::

    Clock target 734 ps: tile pins 499 ps plus the tile tree's 235 ps
      core_clk, all                  15113 sinks  min  704.1  mean  725.4  max  795.4 ps
      reg_clk, all                      58 sinks  min  721.7  mean  724.4  max  725.7 ps
    Clock insertion over the unit 704.1 to 795.4 ps, skew 91.3 ps

Its repair ended at WNS -121.9 ps (259 endpoints, the worst at the scan
input of a reset stage) and met hold with 6,086 buffers. A timing session on
its database with the same clock figures grouped the failing endpoints as
below; the scan_in path is timed only in the flow's form of the SDC, which
leaves scan_in free (the sign-off form holds it at 0, and shift mode gives
it half of the tester's 10 ns)::

    Group                                             Endpoints  Worst (ps)
    scan_in to a reset stage's SI (flow form only)            1      -124.4
    merge FIFO heads to the L2 write register               131       -57.9
    cfg_enc_en stage to tile 2                                1       -44.6
    l2_rd_tile, l2_rd_data to the L2 read input registers    16       -40.5
    L2 write registers to their ports                         7       -36.3
    bank_rd_data to the tile pins                            46       -21.6

The functional worst (-57.9 ps) is 5.8% of the period. The estimate reads
about 35 ps late overall against the extraction (above), and the tile
registers sit at about 734 ps in it, over the 595 ps insertion limit: the
trunk takes about 500 ps to the tile pins against the 310 ps of the budget
(section 9 of the specification).

7. Merge Region at the Spine's West End (top-place-5)
=====================================================

top-route-6's worst paths run from the merge FIFO heads to the L2 write
register. Placed (ideal clocks, placement parasitics, the sign-off form of
the functional SDC at SS), that database reads::

    Path                                            Worst (ps)
    L2 write registers to their ports (l2_wr_tile)      -89.6
    merge FIFO heads to the L2 write register           -81.8
    tile enc ports into the merge FIFOs                 +179.1
    l2_rd_data to the L2 read input registers            +52.9

The FIFO registers lie at x = 241 to 511 um (median 409 um), around the
second tile column, while the L2 write register sits in the head column,
so the arbitration cycle carries the long wire and the write cycle from
the tiles keeps its slack. top-place-5 (work tree on fcb1d2f, 6 threads, in
a build folder of its own) held the merge registers, the enc credit
registers aside, and the 14,046 combinational cells of their input cones
(24,991 cells) in an inclusive region of two boxes at the spine's west end
before global placement. Global placement converged at iteration 3,148
(3,042 before), and the FIFO registers moved to x = 148 to 275 um. Timing
after the placement's resize step, on the same terms::

    Path                                            Worst (ps)
    merge FIFO heads to the L2 write register          -489.1
    FIFO head_valid into the FIFOs                     -172.1
    L2 write registers to their ports                   -50.1
    l2_rd_data to the L2 read input registers           -46.9
    TNS                                              -101.1 ns

The timing-driven placer's repair added 1,164 um2 of buffers (+37.8%),
which join no group, and the region left them outside while the cells
they serve are inside, as the stand-in regions of top-place-2 had spread
the unnamed logic. The run was stopped before detailed placement and the
region is not part of the flow. A hard region is the wrong tool for this
path; the move of the FIFOs toward the head column needs either a soft
pull that the repair buffers follow or a change of the merge's structure.

top-place-6 (work tree on 71d7654, 6 threads) then raised the
timing-driven net weight of global placement from 1.9 to 5 without the
region. Placement converged at the same iteration (3,042) and the placed
timing above came out unchanged to the tenth of a ps. The placer scales
the weights from its worst virtual slack, -2.25 ns before the chains are
stitched, so the merge nets at -0.08 ns stay near weight 1. The setting
was not kept.
