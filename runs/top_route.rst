==================================
Top Route and First Sign-off Run
==================================

1. Route (top-route-3)
======================

top-route-3 (commit 8b4ef9c) routed top-cts-3. Global routing used 15.5% of
the M2 to M7 resources with no overflow. Its repair inserted 675 slew
buffers and 168 timing buffers and ended at WNS -101 ps with ten endpoints
(l2_wr_valid, l2_wr_data and scan_out[4]); its hold repair then spent one
hour and about 1,870 buffers on one scan path into a merge FIFO that stayed
6.4 ps short until the other endpoints were done. Detailed routing ran for
93 minutes on 8 threads (31.1 GB peak), half of it stopped while the
tile's ECO held the memory, and ended with one marker::

    [INFO DRT-0199]   Number of violations = 39921.
    [INFO DRT-0199]   Number of violations = 5343.
    [INFO DRT-0199]   Number of violations = 3608.
    ...
    [INFO DRT-0199]   Number of violations = 1.

    violation type: Metal Spacing
        srcs: net:VSS net:net53550
        bbox = (326.1960, 165.5270) - (326.2140, 165.5410) on Layer M3

The final stage wrote the database, the netlist and the parasitics, but
the flow's GDS merge stopped because the top named no GDS for the tile::

    [ERROR] LEF Cell 'vbc_tile' has no matching GDS/OAS cell. Cell will be empty.

The configuration now merges the tile's GDS from its views
(ADDITIONAL_GDS), and the merge was repeated with the GDS of tile-eco-2.
The clock scripts had named each placed clock buffer's output net after
the buffer, so the netlist declared a wire and a cell of one name and
Yosys refused it in sign-off. ``flow/vbc/net_names.tcl`` renamed the 210
such nets on the routed database, and the scripts now name them apart.

2. First Sign-off Run (top-signoff-1)
=====================================

The sign-off command ran every check but drc on the routed top, with the
views and GDS of tile-eco-2 (drc on the flat top takes most of a whole run
and was left out). Checks that passed or only found a stale pending row:
lock, design, bench, coverage, mutants, gatesim (the bench on the final
netlist), crossings, placement, antenna, parasitics, power, corners, grid
and ir (VDD 1.11% and VSS 1.01% at the bump feed points, against the
top's 2.0%). The misses:

==============  ===============================================================
Check           Figure and cause
==============  ===============================================================
slack           setup -243 ps at SS in func, 813 endpoints, TNS -53.6 ns, worst
                from the merge FIFO heads into the L2 write register; hold
                -190 ps at FF, 1,483 endpoints, worst from the L2 read input
                registers into the beat registers
electrical      683 pins over 0.32 ns at SS (worst 0.58 ns); scan_in[0] and the
                scan_out ports meet logic without a port buffer
size            40,569 cells against 36,000
rtl             52 registers of the enc and read credit counters differ from
                the RTL, 54 RTL registers without a partner
equiv, rtl      the tiles' scan_in pins, driven by the chains (now listed under
                [[inserted]])
structure       the lockup latch and reg_wdata[31:9] (now listed under [[allow]])
macros          the implant obstructions of tile-eco-2's LEF differ by 8 nm
                from those of tile-final-1's, with which the top was built
clocks          port registers up to 188 ps from the mean clock arrival at SS
                (799 of 1,061 over 50 ps), the earliest the L2 read input
                registers beside their ports; clock-pin slew 95.7 ps at TT on
                four spine reset stages
==============  ===============================================================

sdc, constrained and exceptions pass. lvs passes its items (the kit has no
LVS deck, so the command traced the GDS's metal to the cells' pins).

The flow had read -107 ps of setup and +8.5 ps of hold after the tree and
-101 ps at global routing. The extracted layout is far from both: the
flow's estimates time the trunk and H-tree with a hand-set wide-wire model
and the register taps on plain M6 and M7 wires, and it has no view of the
routed clock. The clocks check shows the cause of the worst hold misses:
the L2 read input registers beside their ports are clocked up to 188 ps
before the mean, which the flow's estimate did not show. The next run must
balance the taps against the routed clock (global-route parasitics at
least) before any repair. The merge setup
miss is the path that the placement estimates had ranked second after the
L2 write outputs.

A placement experiment that holds the L2 registers beside their ports
during global placement, and buffers the last tile's scan_out, stopped in
detailed placement (``bad optional access``) and was not repeated; it is
not part of the repository.

3. Route of the Rebuilt Top (top-route-4, top-route-5)
=======================================================

top-route-4 (commit 22e3398) globally routed top-cts-7 with no overflow
(14.2% of the M2 to M7 resources, after 17 extra congestion iterations).
Its slew repair, with the 20% margin and the scaled M6 and M7 figures,
found 558 violations and inserted 389 buffers in 703 s. Its timing repair
started at WNS -240.9 ps (650 endpoints, the worst at l2_wr_tile[4]) and
made 20 moves in 30 minutes: every move's incremental global routing spent
its time in the maze router's overflow pass (a stack sample read
GlobalRouter::updateDirtyRoutes and FastRouteCore::getOverflow2Dmaze under
repairSetup). The run was stopped there, so the flow's route stage has no
result this round.

top-route-5 is an experiment on the same tree with the global-route repair
skipped (SKIP_INCREMENTAL_REPAIR=1 on the flow's command line, from
top-cts-7's 4_cts.odb, run by hand in a folder of its own; the flow's
settings are those of commit 22e3398 otherwise). Global routing took
5 minutes, detailed routing 44 minutes on 12 threads (35.2 GB peak) and
ended with no violation. The flow's final report, on its own extraction
with the sign-off rules, read WNS -210.4 ps and TNS -21.75 ns with the flow's
form of the SDC, 539 setup and 287 hold violations, and 1,968 pins over the
slew limit (the slew repair after global routing was skipped as well).

A timing session on that database and extraction, with the sign-off form of
the functional SDC (scan_en and scan_in at 0), grouped the misses::

    Setup at SS                                            Endpoints  Worst (ps)
    L2 write tile register to its port                             1      -177.0
    merge FIFO heads to clock gate enables                        24      -145.3
    merge FIFO heads to the L2 write register                    381      -120.7
    beat registers to the decoder data registers                  34       -89.9
    reset synchronizer to the port-open stages                     2       -68.8
    tile enc_valid to clock gate enables                          71       -63.2
    bank_rd_data to the tile pins                                 54       -46.5

    Hold                                                   Endpoints  Worst (ps)
    l2_rd_data to the L2 read input registers                      4       -29.7
    scan hops (plane_en stage, beat and L2 write registers)       10        -6.8

Hold, -190 ps over 1,483 endpoints in top-signoff-1, is now -29.7 ps over
a handful. The register clock arrivals in the extraction against the
estimate with the scaled figures (ps)::

                          extracted   estimate
    tile pins, west          462.2      497.4
    tile pins, east          436.4      494.6
    registers, 5th pct       672.4      716.9
    registers, mean          704.6      727.8
    registers, 95th pct      722.9      742.9
    registers, latest        889.5      796.5

The estimate reads the registers 20 to 45 ps late and the tile pins 35 to
58 ps late; the east tile pins arrive 26 ps before the west ones in the
extraction. With the tile tree's 235 ps the tile registers sit at 671 to
697 ps, the top's within 672 and 723 ps for 90% of them, all over the
595 ps insertion limit. The setup misses are the merge's wide paths
(FIFO heads through the arbiter to the L2 write register and the clock
gates), which the skipped repair would have worked on, and the slew misses
are those the skipped slew repair would have taken.

The sign-off command's slack and electrical checks (run with
``--only slack,clocks,electrical`` on top-route-5's database, copied into the
flow's result folder; the flow's route and final stamps were removed, so
that the flow runs those stages again) read:

==================  ==========================================================
Item                Figure
==================  ==========================================================
setup, func, SS     -145.3 ps, 580 of 35,405 endpoints, TNS -22.6 ns; worst
                    from a merge FIFO head to a clock gate enable
output setup, SS    -173.9 ps at l2_wr_tile[4] (3 endpoints)
hold, func, FF      -8.5 ps, 10 endpoints (scan hops from plane_en stages)
hold, func, SS      -27.3 ps, 6 endpoints (l2_rd_data to the input registers)
hold, shift, SS     -112.7 ps, 50 endpoints, worst scan_in[0] to a reg_clk
                    register's SI
pulse width         two port-open stages (u_reset.g_port_open[5])
slew, SS            1,968 pins over 0.32 ns, worst 1.84 ns at clock gate SE
                    pins (scan_en's branches, unrepaired after global routing)
capacitance         6 pins in func, 10 in shift
port skew, SS       1 of 1,061 port registers over 50 ps from the mean
                    (top-signoff-1: 799), the port-open stage
                    u_reset.g_port_open[5] at 837 ps against a mean of 660 ps
port skew, FF       765 of 1,061 over 50 ps, worst the same stage (187 ps)
clock slew, TT      16 pins over 60 ps, worst 567 ps at that stage's clock pin
==================  ==========================================================

The clocks check took 37 minutes. The port-open stage is an unscanned
asynchronous-clear flop that the far-register move did not reach.

The pictures below come from this run's final report (the flow's own
report images, resized): the routed layout, and the clock nets with the
trunk along the head column and the spine, the H-tree to the eight tile
pins, and the register taps.

4. Bank Strips, Head Feed and the Flow's Own Route (top-cts-8, top-cts-9, top-route-6)
======================================================================================

Diagnosis of top-route-5. Global routing had needed 17 extra rounds to
clear its overflow. The congestion reports of those rounds list vertical
overflow only, in gcells of no vertical capacity, along nets that run the
whole height of a tile (213 gcells each): over a tile only M7 runs
vertically, and the gcell columns under the M7 straps have no track left.
Those nets joined the spine to cells in the rows between the tiles' outer
edges and the die edge, which the floorplan keeps for the bank port
buffers. Besides 4,192 bank cells, 71 other cells sat there after
placement (top-cts-7's database), among them the inverter that drives
l2_wr_tile[4] (sign-off: -173.9 ps at its port) and the port-open stage
u_reset.g_port_open[5] with its clock and scan enable (567 ps clock slew,
the pulse-width miss). Global placement is driven by wire length, and a
cell between the spine and a west-edge port has the same length in the
spine and beyond a tile. The incremental routing of each timing move after
global routing reran these overflow rounds, which was the stall of
top-route-4.

The worst functional path of top-route-5 ended on a clock gate copy's
enable, driven at a 593 ps slew by a NAND2x1 shared by 22 copies; one
buffer drove 155 copies' scan enables at 1.1 ns. The copies are made in
the tree hook, after the placement's slew repair, and the tree stage
repaired only timing. The shift-mode hold misses (-112.7 ps from scan_in[0]
into a reg_clk register, 50 endpoints) and the core_clk/reg_clk crossings
were not timed for hold in the flow's form of the SDC.

Changes (commit f7a3706):

* ``flow/vbc/strip_guard.tcl``, after global placement: a cell in those
  rows with no pin on a bank net (a bank port or a tile's bank pin) moves
  across the tile to the spine's edge (32 cells; the qualification gates
  and port buffers stay).
* The head column's clock feed leaves the trunk's last buffer and runs to
  its sinks with two repeaters, instead of leaving beside the head column
  with 17 delay buffers, whose cell delay shrinks at FF while the trunk's
  wire does not (765 port registers over the port skew limit at FF in
  top-route-5).
* repair_design after the tree, before its timing repair.
* The flow's form of the functional SDC keeps the hold check between
  core_clk and reg_clk, as shift mode has it at sign-off.

top-cts-8 ran these in the work tree with two differences: the head feed
came from column 0's H-tree buffer, and the scan_en multicycle (10 setup,
9 hold) applied to reg_clk as well. The head column then sat 56 ps after the
target with no delay buffer at all (mean 791.6 ps against 735 ps), and the
multicycle, counted in reg_clk's 5 ns periods once the crossing hold was
timed, made a hold requirement of 36 ns at the reg_clk registers' scan
enables (worst -35,995 ps). The run was stopped after its tree; the
committed version feeds the head column from the trunk's end and applies
the multicycle to core_clk only.

top-cts-9 (f7a3706)::

    Clock target 742 ps: tile pins 507 ps plus the tile tree's 235 ps
      core_clk_registers_head         1326 sinks  min  705.3  mean  722.1  max  766.9 ps
      core_clk_gates_column1          8048 sinks  min  724.3  mean  731.7  max  748.6 ps
      core_clk, all                  15113 sinks  min  705.3  mean  728.0  max  766.9 ps
      reg_clk, all                      58 sinks  min  721.5  mean  724.3  max  725.6 ps
    Clock insertion over the unit 705.3 to 766.9 ps, skew 61.6 ps

The spread over the unit fell from 91.3 ps (top-cts-7) to 61.6 ps. The
slew repair after the tree found 186 nets (189 buffers); the timing repair
ended at WNS -81.4 ps on a scan input path that only the flow's form
times, with 5,885 hold buffers. After legalization the estimate read hold
-35.6 ps on the core_clk to reg_clk crossing (u_regs.read_data[14] to
u_reg_port.reg_rdata[14]): the two trees share no buffer, so the 5% derates
act on some 700 ps of each. A timing session on the same database with the
sign-off form of the functional SDC (scan_en and scan_in at 0) read WNS
-68.6 ps and TNS -0.48 ns at SS: the L2 read input registers (in_data[69],
whose head-column clock now comes earlier than the mean that the port
budget counts from), then the merge FIFO heads to the L2 write register
(-28.2 ps, against -57.9 ps in top-cts-7) and l2_wr_tile[2] at its port
(-19.4 ps).

top-route-6 is the flow's own route stage on top-cts-9. Global routing again
needed 20 extra rounds (the congestion reports list 10 nets, each over a
whole tile height: the port-open signals to the qualification gates, which
cross a tile by design, and a tie cell left beyond a tile), and ended
without overflow. The repair after it did not stall this time:
repair_design found 504 slew violations (221 buffers, 550 s), the setup
repair went from -159.6 ps (1,008 endpoints) to -145.9 ps (871), and the
hold repair ended at +6.9 ps, 3.1 ps short of its 10 ps margin, in 3,048 s together. The
flow's global-route report, after the changed nets were routed again, read
WNS -169.6 ps, TNS -27.4 ns, 910 setup endpoints, no hold endpoint and 17
pins over the slew limit. The worst path runs from a merge FIFO head
(column 1's register tap) to an L2 write data register in the head column.
Its launch clock arrives at 798.5 ps (late derate) and its capture clock at
660.1 ps (early derate); the two branches share only the trunk up to its
last buffer (292.6 ps), and reconvergence pessimism returns 34.6 ps. On the
launch side the H-tree's west branch buffer alone took 119.1 ps (97.9 ps in
top-route-5's extraction), so in this estimate the tile-column registers
come clearly after the head column's, which the tree's own estimate had
within a few ps of each other.

Detailed routing took 40 minutes on 12 threads (33.1 GB peak), from 39,198
violations after its first pass to none after the tenth. The flow's final
report, on its own extraction and the flow's form of the SDC, read WNS
-149.7 ps, TNS -53.8 ns, 920 setup and 108 hold endpoints and 229 pins over
the slew limit; its worst path is again a merge FIFO head to an L2 write
data register. On the final netlists of this run and tile-eco-2, the scan
shift simulation passed (8 chains of 13,350 to 13,359 flops, one lockup
latch, 14,273 shift cycles, 0 problems; Verilator, 275 s) and so did the
four-state reset simulation (6 control outputs, 0 unknown in 307 samples
over 256 cycles; Icarus, 150 s). The sign-off command's whole run on this
database was started after the final stage.

5. Whole Sign-off Run (top-signoff-2)
=====================================

The sign-off command's whole run on top-route-6 (with the views of
tile-eco-2) was started after the final stage. Its first results:
lock, design, bench (16 of 16), coverage, crossings and placement pass;
size reads 39,502 cells, buffers and ties aside, against 36,000; structure
passes but for its stale pending row. equiv and rtl stopped at once on the
[[inserted]] entry ``u_tile*/scan_in*``, which names no port of the top:
the tiles' scan inputs, rewired by the threaded chains, are now held at 0
for the comparison instead, and a run of those two checks alone on the
same database (``--only equiv,rtl``) passed them both, compared with
scan_en and the tiles' scan inputs at 0 and the scan outputs left out. The
credit counters' registers, packed in 88cea38, found their partners.

Later results of the same whole run:

==================  ==========================================================
Check               Figure
==================  ==========================================================
gatesim             passes (24 runs, synthesized and final netlists)
mutants             passes
grid, parasitics,   pass
corners
slack               setup -149.7 ps at SS in func, 888 of 35,405 endpoints,
                    TNS -46.65 ns, merge FIFO head to the L2 write register;
                    no output setup or pulse-width miss (l2_wr_tile[4] and
                    the port-open stage are now in the spine); hold -17.5 ps
                    at FF on 42 scan hops between read beat registers;
                    output hold -9.4 ps at FF on 10 l2_wr_data ports; shift
                    hold -67.5 ps at SS on 39 core_clk to reg_clk register
                    reads
electrical          229 pins over the slew limit at SS (worst 0.53 ns on the
                    merge's path to the L2 write register), 65 at TT, 97 at
                    FF; capacitance passes
==================  ==========================================================

The remaining checks (routing, macros, power, ir, drc, lvs, clocks, sdc,
constrained, exceptions and those that follow from them) had not reported
when this round ended, so the run wrote no report.json; ir-total,
power-ratio and flat timing, which read it or its outputs, were not run.
Setup is now bound by one structure: the merge FIFO heads sit at column
1's register tap in the spine and the L2 write register in the head
column, some 300 um apart, with an 8-way select between them and clock
branches that part after the trunk.

6. First Whole Sign-off Run (top-signoff-3)
===========================================

The sign-off command (version 1.6d) ran every check on top-route-6 with
the views of tile-eco-2, from a clean clone of commit ae3792b, on 8 jobs,
in 98 minutes. Its verdict::

    SIGNOFF FAIL vbc (not signed off): 21 passed; failed: macros, routing,
    record; open: size, drc, slack, clocks, electrical, levels

macros and routing failed only on their pending rows, under which nothing
fails any more. record failed because the project's table of recorded
figures had no row for the top yet. Checks that pass: lock, design,
structure, bench (16 of 16), crossings, coverage, equiv, placement, gatesim
(24 of 24), rtl, parasitics, corners, power (49.76 mW on the virus run at
TT, 16.18 mW of it in the clock), grid, mutants, ir (VDD 0.844%, VSS 0.755%
at the bump feed points, against 2%), exceptions, constrained, sdc, lvs and
goals. The open checks:

==========  ===================================================================
Check       Figure
==========  ===================================================================
slack       setup -149.7 ps at SS (888 endpoints, merge FIFO heads to the L2
            write register); hold -17.5 ps at FF, output hold -9.4 ps at FF,
            shift hold -67.5 ps at SS, as in top-signoff-2
electrical  229 pins over the slew limit at SS, 65 at TT, 97 at FF
clocks      port registers up to 83.7 ps from their mean at SS (872 of 1,061
            over 50 ps; 71.5 ps at TT, 67.0 ps at FF), the earliest in the
            head column; clock slew 78.8 ps at TT on four enc credit
            registers (limit 60 ps)
drc         133,549 V6.S.1-2-3 markers in the 630 of 3,150 windows checked:
            the grid's M2-to-M7 stacks had eight 32 nm V6 cuts 34 nm apart,
            against 45 nm; 1,177,609 markers in 20 rules that stock blocks
            break too are not judged
size        39,502 cells against 36,000
levels      the tile's GDS has no passing run of its own
==========  ===================================================================

pdn.tcl now asks the stacks for a 78 nm cut pitch, which a fresh floorplan
showed as seven cuts 46 nm apart, and the top's ECO replaces the old arrays
on a routed top inside the same metal shapes (``grid_vias.tcl``).

7. ECO on the Routed Top (top-eco-1)
====================================

top-eco-1 (commit fe2477a, ``make vbc-eco``'s steps run by hand because
the build tree's stage stamps predate the comment change of ae3792b) read
top-route-6's routed database with the extraction of its final report. A
timing session on top-signoff-3's extraction had shown where the clock
stood at SS (late arrivals)::

    Registers                              Min     Mean     Max (ps)
    merge FIFOs (10,376)                 718.7    746.7   774.3
    L2 write register (512)              641.8    660.8   732.2
    L2 read input register (512)         642.9    668.1   733.3
    tile clock pins, west columns        502.4             515.7
    tile clock pins, east columns        467.1             476.2

The tree's estimate had put the head column's registers 55 to 60 ps later
than that: on the same placement its wire model put the head column's tap
input at 508.0 ps against 447.3 ps in the extraction, most of it on the
feed from the trunk's last buffer, while it read the H-tree's west branch
17 ps faster than the extraction. The ECO's steps and their results,
from the run's log::

    Grid vias: 1 V6 arrays respaced, 56454 placed vias replaced.
    Clock trim: tile pins 467.1 to 515.7 ps before, 502.3 to 528.9 ps after, 6 buffers
    Clock trim: target 751.4 ps (tile pins 516.4 ps plus 235 ps)
    Clock trim: 1860 register leaves, 671 chains of 1379 buffers.

==========================  ==========  ==========
Step                        Setup (ps)  Hold (ps)
==========================  ==========  ==========
routed, as read             -149.7      -67.5
after the clock trim        -77.7       -3.1
after slew, setup and hold  -24.0       -3.1
repair (51 endpoints)
==========================  ==========  ==========

Slew repair resized 205 cells and added 77 buffers (384 pins), setup
repair resized 318 cells, and hold repair added 796 buffers; the worst
setup endpoints left are a tile's bank inputs and the merge, the worst hold
an L2 read input. New nets have no parasitics in this session, so these
figures are estimates until the route is extracted. 4,621 cells changed and
all 76,812 signal nets were routed again: detailed routing took 58 minutes
on 8 threads, with a peak of 43.5 GB, and went from 38,916 violations to
none in 34 passes. A first attempt on 12 threads beside the sign-off run
was stopped by the kernel for memory at 20 GB, and a trial of the repair
with the register leaves alone (no tile pin trim) had ended at -55.1 ps.

The flow's final report on the result, with its own extraction and the
flow's form of the SDC, read WNS -501.8 ps, TNS -3.73 ns (top-route-6:
-149.7 ps and -53.8 ns) and 121 pins over the slew limit (229). The worst
path is the merge path, through two of 59 HB1xp67 cells that the slew
repair had taken as wire repeaters, because the hold buffers were freed
before it::

    place33449/Y (BUFx10_ASAP7_75t_SL)     23.17  1348.86 ^
    wire54053/Y (HB1xp67_ASAP7_75t_R)     327.21  1683.15 ^   slew 761 ps
    wire54052/Y (HB1xp67_ASAP7_75t_R)     301.49  2051.74 ^   slew 471 ps

In the ECO's own session these nets had no parasitics yet, so the choice
looked harmless. The whole sign-off run started on this result was stopped,
and the ECO was changed to free the hold buffers for hold repair only and
run again from top-route-6 (top-eco-2, commit bcd2990, 67 minutes to the
end of detailed routing, again no violation). It came out the same, cell
for cell: the same 59 HB1xp67 repeaters and the same final report. The ECO
session had never applied the flow's dont-use list, which ``load_design``
leaves unset, so every cell of the libraries was free to its repairs.
Commit c26f276 sets the list before them; that version has not been run.
The tile's ECO (tile-eco-2) used the same script and holds four such
repeaters.

8. Sign-off Checks on the ECO Result (top-signoff-5)
====================================================

The sign-off command ran slack, electrical, clocks, power, ir and drc on
top-eco-2 (``--only``, from a clean clone of commit 2352055, 15 jobs, 48
minutes), with the tile's own whole run beside it so that each tile counts
with its 27.48 mW. top-signoff-3 had no tile run beside it, and its power
and drop left the tiles out.

=========  =====================================  ==================================
Check      top-signoff-3 (top-route-6)            top-signoff-5 (top-eco-2)
=========  =====================================  ==================================
setup      -149.7 ps at SS, 888 endpoints,        -501.8 ps at SS, 83 endpoints,
           TNS -46.65 ns                          TNS -3.74 ns (HB1xp67 repeaters)
hold       -17.5 ps at FF, output hold -9.4 ps,   -9.0 ps at SS on 3 L2 read inputs;
           shift hold -67.5 ps at SS              none at FF, no shift hold miss
slew, cap  229 pins at SS; no cap miss            121 pins at SS; 22 cap misses,
                                                  all at the repeaters
clocks     port registers up to 83.7 ps from      port registers pass at every
           their mean; 4 clock pins at 79 ps TT   corner; 4 clock pins at 79 ps TT
ir         VDD 0.844%, VSS 0.755% (no tiles)      VDD 1.11%, VSS 1.01%
drc        133,549 V6.S.1-2-3 markers             passes
=========  =====================================  ==================================

The clock trim and the V6 respacing did what they were meant to. With the
drops of this run and of tile-eco-2, ``make ir-total`` passes: VDD
1.695% and VSS 1.573% at 1.25 times the virus power, against 3%. The setup
and slew misses come from the 59 repeaters; the ECO now applies the flow's
dont-use list (c26f276), and its next run is the next step.

9. ECO with the Dont-use List, and Its Sign-off Run (top-eco-3, top-signoff-6)
==============================================================================

top-eco-3 ran ``flow/common/eco.tcl`` as of commit 86312ea from
top-route-6, with the flow's dont-use list applied, a hold buffer in front
of any endpoint that hold repair left, and a buffer for registers far from
their clock leaf. The clock trim and grid steps were as in top-eco-1. The
repair ended at an estimate of -28.2 ps setup (351 endpoints before) and
-0.8 ps hold on one L2 read input, which the leftover-hold step missed
because it looked the endpoint up by its unescaped name (fixed in ec0fb42).
Detailed routing took 51 minutes on 8 threads, peaked at 42.2 GB and ended
with no violation. The flow's final report read::

    tns max -3356.09
    wns max -151.21
    max slew violation count 19
    max cap violation count 0

No HB1xp67 cell stands on the merge path now, but the worst path runs
through a BUFx2 wire repeater that the slew repair put on a 31 fF net::

    wire54047/Y (BUFx2_ASAP7_75t_L)   31.21 fF  slew 154.61  60.70  1658.12 v
    place32440/A (BUFx6f_ASAP7_75t_SL)          slew 246.29  69.41  1727.53 v

In the ECO's session the nets that repair makes have no parasitics
(EST-0027), so such a repeater looks free until the route is extracted.

The whole sign-off run top-signoff-6 (clean clone of commit ec0fb42, 12
jobs, 98 minutes, ``--record``) on top-eco-3 failed routing, lvs,
parasitics, clocks and record, and left size, slack, electrical and levels
open. Its figures against top-signoff-5:

=============  ==================================  ==================================
Check          top-signoff-5 (top-eco-2)           top-signoff-6 (top-eco-3)
=============  ==================================  ==================================
setup, SS      -501.8 ps, 83 endpoints             -151.2 ps, 145 endpoints, TNS
                                                   -3.35 ns; TT +94.2 ps, FF +130.8 ps
hold           -9.0 ps at SS, 3 L2 read inputs     -5.5 ps at SS, 2 L2 read inputs
                                                   (-1.2 ps at FF); shift setup passes
slew           121 pins at SS, 22 cap misses       19 pins at SS, 4 at TT, no cap miss
clocks         4 clock pins at 79 ps TT            port skew 42.8 ps at SS (limit 50),
                                                   clock slew 51.3 ps at TT (limit 60)
lvs, routing   not run                             249 nets open, all clock trim nets
drc            passes                              passes
ir             VDD 1.11%, VSS 1.01%                VDD 1.11%, VSS 1.01%
power          270.6 mW                            270.8 mW
=============  ==================================  ==================================

The 249 open nets are outputs of clock trim buffers::

    fail opens: 249 of 79116 nets open: clock_trim_2_out (clock_trim_2/Y on
    M1 at 810.577 128.016 um does not reach clock_trim_3/A), ...

``global_route -start_incremental`` came after the clock hook, so the nets
that the hook made had no guides, and detailed routing left every one that
no later step touched. The same count of nets without a wire was found in
top-eco-3's database by the check that the ECO now runs after detailed
routing (``6_eco_unrouted.rpt``), so that check has been seen to fail. The
ECO now starts incremental routing before its hooks (commit 4c4b02f and
after), and ``make vbc-eco`` and ``make vbc_tile-eco`` fail on a non-empty
list. top-eco-1 and top-eco-2 had the same defect. Their clock figures, and
those of top-signoff-6, count these 249 nets without wire, so the clock
slew and port skew passes above are not yet figures of a routed clock.

10. Early Clocks for the Merge Path (top-eco-4, top-signoff-7)
==============================================================

A timing session on top-signoff-6's extraction split the registers of the
worst paths into launch and capture slack at SS:

=========================  =====  ============  ============
Registers                  Count  Capture (ps)  Launch (ps)
=========================  =====  ============  ============
L2 write register          512    -151.2        +18.8
merge FIFO head flags      8      +170.2        -151.2
arbiter upper mask         8      +169.1        -112.1
=========================  =====  ============  ============

The head flags and the mask could be clocked about 150 ps earlier, and the
L2 write register, a port register, keeps its clock. top-eco-4 (commits
bdfe433 to 61c364b, flow variant eco2 renamed to eco afterwards) gave the
ECO's clock trim a step that clocks such registers early: every register
with launch slack under 100 ps and more capture slack, worst first and at
most 64, gets a chain of its own from the nearest strong clock net upstream,
early by half the difference, at most 160 ps. Port registers are found by a
walk through the logic around each candidate and keep their clocks. The
first trials were stopped in the clock hook: one moved only five registers,
one moved the L2 write valid and tile registers, whose port buffering the
first test did not follow, and one counted every head flag as a port
register because its search stopped at 2,000 cells. The run that went on
moved 64 registers (8 head flags, 8 mask bits, 42 L2 read beat registers,
4 encoder enables, one credit flag and one beat flag) and started
incremental routing ahead of its hooks. Repair inserted no setup buffer,
the estimate ended at -24.0 ps setup and +0.3 ps hold, and detailed
routing took 53 minutes (39.2 GB peak) to no violation and no unrouted net.

The flow's final report read WNS -129.0 ps but TNS -5.21 ns on 247
endpoints, and hold -51.8 ps on 85. The early chains' nets had no
parasitics in the ECO's session. Routed, they loaded the mid-tree nets that
they start from, so that the registers below those nets came later::

    top-eco-3  clkbuf_2_1_0_core_clk_registers_head_out/Y   fanout 2    9.02 fF   566.13
    top-eco-4  clkbuf_2_1_0_core_clk_registers_head_out/Y   fanout 25  41.76 fF   563.00
    top-eco-4  clkbuf_3_2_0_core_clk_registers_head_out/A   slew 96.35 ps         591.77

The L2 read input register under that net is clocked about 37 ps later
than in top-eco-3, and its input hold at SS went from -5.5 to -50.5 ps.
The early chains start too far from their registers to come early once
their wire is counted: the worst setup path now starts at an early L2 read
beat register.

The sign-off command ran slack, electrical, clocks, parasitics, routing,
lvs, drc, power and ir on top-eco-4 (top-signoff-7, clean clone of commit
4be58b7, 15 jobs, 61 minutes). Against top-signoff-6:

=============  ==================================  ==================================
Check          top-signoff-6 (top-eco-3)           top-signoff-7 (top-eco-4)
=============  ==================================  ==================================
setup, SS      -151.2 ps, 145 endpoints            -129.0 ps, 247 endpoints, TNS
                                                   -5.28 ns; output setup -13.5 ps
hold           -5.5 ps at SS, 2 endpoints          -50.5 ps at SS (67), -30.7 ps at FF
slew           19 pins at SS                       21 pins at SS
port skew      42.8 ps at SS                       60.3 ps at SS, one port-open stage
clock slew     51.3 ps at TT                       65.8 ps at TT, 13 pins
parasitics     249 nets without wire               passes
lvs            249 nets open                       passes
drc            passes                              passes
routing        249 nets open                       passes
ir, power      VDD 1.11%, VSS 1.01%, 270.8 mW      VDD 1.11%, VSS 1.01%, 271.0 mW
=============  ==================================  ==================================

With every clock trim net routed, the clock slew and port skew of the
trimmed registers are counted for the first time, and both miss. The early
chains will need their wire estimated before they are placed, and a buffer
of their own near the registers rather than a branch of a mid-tree net.
Early clocking is off in the committed settings (commit 0e1cda6), so that
the next ECO from top-route-6 is top-eco-3 with every net routed.

11. Wire Estimate on New Nets (top-eco-5, stopped in routing)
=============================================================

The worst path of top-eco-3 ran through a BUFx2 repeater whose 31 fF net
had no parasitics in the ECO's session. Commit 9a0cee0 gives every net
that the ECO makes a wire capacitance from its pins' bounding box at the
platform's 0.173 fF/um plus 15% (``set_load`` on the net) after each step,
repairs slew and setup twice, and repeats the leftover-hold step for up to
three rounds. A trial that stopped before routing had left two L2 read
input registers 7.9 ps short of hold after one HB1xp67. Their capture
clock comes through a trim buffer on the registers' column tree, 65 ps
after the reference register of the port budget at FF::

    u_merge.g_fifo[0].u_fifo.head[102]$_DFFE_PP_/CLK   464.4   (reference)
    u_read_dist.in_data[506]$_DFF_P_/CLK               529.5
    eco_hold_154972/Y (HB1xp67_ASAP7_75t_L)             13.4
                                                        -7.9   slack (VIOLATED)

top-eco-5 ran the ECO of commit 9a0cee0 from top-route-6 with early
clocking off. Its session read:

========================  ======================  ===================
Step                      top-eco-4               top-eco-5
========================  ======================  ===================
after the clock hook      -55.3 ps, hold -132.7   -70.7 ps, hold -10.4
new nets estimated        none                    2,317 nets, 3,148 fF
setup repair              217 resized             682 resized, 9 cloned
hold repair               838 buffers             834 buffers and 3 in
                                                  two leftover rounds
before routing            -24.0 ps, hold +0.3     -24.0 ps, hold +1.4
cells changed             4,834                   5,000
========================  ======================  ===================

The worst setup endpoint in both sessions is a tile bank input pin
(u_tile4/bank_rd_data[192]) that repair cannot reach. Detailed routing
then stalled at 60 violations and was killed by the kernel in its 9th
pass, 65 minutes in, when its memory grew from 20.2 GB to 45.8 GB within
five minutes. top-eco-4 had kept 22 GB in the same pass::

    [INFO DRT-0199]   Number of violations = 39362.
    ...
    [INFO DRT-0199]   Number of violations = 60.
    [INFO DRT-0195] Start 9th stubborn tiles iteration.
        Completing 60% with 60 violations.
        elapsed time = 00:05:19, memory = 45788.45 (MB).
    bash: line 1: 16172 Killed    openroad ... eco.tcl

The 60 were 44 M3 and 10 M5 spacing markers, 3 shorts and 2 V4 cut
spacing markers. The ECO had saved its repaired placement
(6_eco_repaired.odb) but no routed database, so the top stays at
top-eco-4. The run was not repeated in this round, because detailed
routing alone takes an hour, and with fewer threads it would not have
finished in time for a sign-off run. Where the stalled markers lie was
not found, since the router writes its report only at the end.

With top-eco-5 lost, the top was checked again on top-eco-4 with the tile
views of tile-eco-3, its GDS merged again with that tile's
(top-signoff-8: slack, electrical and clocks, clean clone of commit
fa3386b, 6 jobs, 43 minutes). The tile's second ECO round changed
nothing that the top's worst paths see:

=============  ==================================  ==================================
Check          top-signoff-7 (tile-eco-2 views)    top-signoff-8 (tile-eco-3 views)
=============  ==================================  ==================================
setup, SS      -129.0 ps, 247 endpoints, TNS       -129.0 ps, 250 endpoints, TNS
               -5.28 ns; output setup -13.5 ps     -5.32 ns; output setup -13.5 ps
hold           -50.5 ps at SS (67), -30.7 ps at    -50.5 ps at SS (67), -30.7 ps at
               FF (117)                            FF (122)
slew           21 pins at SS                       21 pins at SS
port skew      60.3 ps at SS                       60.3 ps at SS
clock slew     65.8 ps at TT, 13 pins              65.8 ps at TT, 13 pins
=============  ==================================  ==================================

A whole run with --record on top-eco-4 and the views of tile-eco-3 was
started before it and stopped after its first checks, to free the machine
for the tile's third round. The top's recorded figures therefore remain
those of top-signoff-6.

12. Router Memory and Marker Rounds (top-eco-6, top-eco-7)
==========================================================

top-eco-6 ran the committed ECO (commit d17e279) from top-route-6 with the
views of tile-eco-3. The tile's whole sign-off run was started beside its
detailed routing and took about 25 GB for a few minutes; the kernel then
killed the router (23 GB) in its second pass::

    Out of memory: Killed process 28323 (openroad.bin) total-vm:23660288kB, anon-rss:23081392kB

Nothing runs beside the top's detailed routing since.

top-eco-7 (commit 3291371, alone on the machine) repeated the session of
top-eco-5 to the cell: setup -25.3 ps before routing (the tile bank input
u_tile4/bank_rd_data[192], out of the repair's reach), hold +1.4 ps, 4,993
cells changed, 2,313 new nets with 3,149 fF of estimated wire. Its router
was to stop after its eighth pass and route the nets named by the markers
left in up to three more calls. The limit of 8 let a ninth pass run, which
was the first stubborn-tiles pass::

    [INFO DRT-0199]   Number of violations = 44.       (passes 6 and 7)
    [INFO DRT-0195] Start 8th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 11.
    [INFO DRT-0267] cpu time = 01:00:48, elapsed time = 00:08:10, memory = 46203.66 (MB), peak = 47247.39 (MB)

Passes 0 and 1 took 24 and 21 minutes, the nine passes 65. The 11 markers
were 5 M3 spacing markers between VSS and new repeater nets
(net41957 and four others, 18 by 14 nm) and 6 rechecks on one net. The
first marker round cleared the wires of the 6 signal nets and called the
router again. Its first pass worked over the whole die again and raised
the count instead (87 markers at 70% of the pass, 10 minutes in), from a
memory floor of 42 GB that the stubborn pass had left. It was stopped by
hand, since its own stubborn pass could not fit. The marker rounds and the
pass limit are removed again (commit af8057b): the router's own later
passes cleared 7 such M3 markers on top-eco-4.

top-eco-8 (commit af8057b) ran the same session again, alone, with one
call of the router and no pass limit. Its ninth pass was the same
stubborn pass, with the same peak (47,266 MB, the machine's whole memory
with nothing beside it), and its later passes cleared the rest::

    [INFO DRT-0199]   Number of violations = 11.      (pass 8, stubborn)
    [INFO DRT-0199]   Number of violations = 6.       (passes 18 to 20)
    [INFO DRT-0199]   Number of violations = 0.       (pass 23)
    [INFO DRT-0267] cpu time = 07:55:27, elapsed time = 01:07:01, memory = 44542.60 (MB), peak = 47265.88 (MB)

Every net has a route. The flow's final report on the extraction reads
setup -131.5 ps on 192 endpoints (TNS -4.39 ns), hold -3.0 ps on 3
endpoints (the L2 read input l2_rd_data[13], against -51.8 ps on
top-eco-4) and 22 pins over the slew limit. The session had read
-25.3 ps before routing. The worst path is again the merge path from a
FIFO head flag to the L2 write register, now through repeaters that the
repair made and whose wire the session counted as capacitance alone::

    _46024_/Y (NAND2x2_ASAP7_75t_SL)      23.63 fF  slew 140.24   51.56
    clone54137/Y (BUFx4_ASAP7_75t_R)      24.56 fF  slew 107.11   90.90
    wire54050/Y (BUFx2_ASAP7_75t_L)       32.96 fF  slew 164.77   67.81
    place32733/A (BUFx12f_ASAP7_75t_SL)             wire           60.77
    place32732/A (BUFx6f_ASAP7_75t_SL)              wire           65.86
    u_merge.l2_wr_data[369]$_DFF_P_/D                           -131.47 slack

The capacitance estimate caught the 31 fF load of top-eco-3's repeater
but not the 60 ps of wire resistance behind it, nor the slow R-flavor
clones. A second round against this extraction, as the tile has, is the
next step; it was not run in this round.

The sign-off command ran slack, electrical, clocks and levels on top-eco-8
with the views of tile-eco-5, whose whole run passes (top-signoff-9, clean
clone of commit 986399e, 15 jobs)::

    OPEN  electrical   7 of 13 items passed, 387 s
            fail slew/func/SS: 22 pins over; worst place33419/A 0.4133 ns (at most 0.32), _60953_/Y 0.37 ns
    OPEN  slack        33 of 36 items passed, 387 s
            fail setup/func/SS: -0.13147 ns (at least 0), u_merge.g_fifo[2].u_fifo.head_valid$_SDFFE_PN0P_/QN
            to u_merge.l2_wr_data[369]$_DFF_P_/D; 194 of 35405 endpoints miss, by 4.401 ns in all
            fail hold/func/SS: -0.003668 ns (at least 0), l2_rd_data[13] to u_read_dist.in_data[13]$_DFF_P_/D;
            5 of 35384 endpoints miss

Output setup and hold at FF pass, and the L2 read inputs' hold went from
-50.5 ps (top-eco-4) to -3.7 ps. At TT and FF two pins stay over the slew
limit, the port-open stage's SETN (0.369 ns) and place33419/A.

The clocks check (55 minutes) is open on the reset block's port-open
stages, as on top-eco-4, so the early clocks of top-eco-4 were not their
cause::

    OPEN  clocks       13 of 16 items passed, 3293 s
            fail port_skew/func/SS/core_clk: 0.056165 ns (at most 0.05), u_reset.g_port_open[5].u_port_open.q$_DFF_PN0_/CLK
            at 0.7603, mean 0.7042; 1 of 1061 port registers over
            fail slew/func/TT: 67.332 ps (at most 60), u_reset.open_stage[7]$_DFF_P_/CLK; 12 of 15171 pins over
    PASS  levels       1 of 1 items passed, 0 s

levels passes now that the tile's whole run passes.
