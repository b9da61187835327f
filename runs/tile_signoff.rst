=====================
Tile Sign-off Run
=====================

1. Route and Final Stage
========================

tile-route-2 (commit 62291d5) routed the tile of tile-cts-3. Global routing
had no overflow (38% of the M2 to M5 resources used), and its repair left
WNS -38.7 ps and TNS -0.38 ns with hold met after 513 more hold buffers.
Detailed routing converged in 54 minutes on 8 threads (26.6 GB peak)::

    [INFO DRT-0199]   Number of violations = 36161.
    [INFO DRT-0199]   Number of violations = 6507.
    [INFO DRT-0199]   Number of violations = 5425.
    ...
    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 0.

The final stage (tile-final-1) reported WNS -26.1 ps, TNS -0.343 ns, no
hold violation and 11,276 um2 of cells (57% of the core). The layout check
(``scripts/check_floorplan.tcl`` on 6_final) met all 19 targets, among them
pin sides and layers, no signal above M5, 11,463 scan flops in eight chains
of 1,432 to 1,433 and 14.0% SLVT cells. The four-state reset simulation and
the scan shift simulation pass on the routed netlist.

2. Whole Sign-off Run
=====================

The first whole run of the sign-off command on the tile passed every
structural and physical check whose pending row predated the layout
(structure, equiv, rtl, crossings, placement, grid, routing, drc, lvs,
corners, parasitics, clocks, gatesim), so those rows were removed. It left
open:

* slack: setup -26.1 ps at SS in func, 48 of 23,490 endpoints, TNS
  -0.343 ns, all on the plane-fit residual summary. Hold passes at every
  corner (+5.2 ps worst).
* electrical: 58 pins over the 0.32 ns slew limit at SS, the worst at the
  enables of split clock gates. The flow repaired slew to the library's
  limit, which lies above the SDC's.
* power and ir: the tile's bench list lacked the locked workload
  +test=virus. With it (a separate run), power is 27.5 mW and the static
  drop is 0.53% on VDD and 0.63% on VSS against 0.4%, worst at a clock
  buffer on the tile's east edge.
* mutants: 24 of 30 (80%) with the tile's four bench runs, and again 24 of
  30 with all twelve of the top's bench runs in a second whole run. Six
  mutants of the tile's own draw survive (listed in the README).

The second whole run, with the tile's bench list complete, passed 22 checks
(gatesim now over 24 items, rtl, drc, power) and wrote the first row of
``runs/signoff.csv``::

    SIGNOFF FAIL vbc_tile (not signed off): 22 passed; failed: mutants, ir;
      open: slack, electrical; not applicable: frozen, macros, antenna,
      rebuilt, levels, goals, faults, record

3. Power Grid and ECO (tile-route-3, tile-eco-1, tile-eco-2)
=============================================================

The drop at the virus power had read 0.53% on VDD and 0.63% on VSS against
the tile's 0.4% share, worst at clock buffers near the east edge, where
the M5 straps stood 5.4 um apart. Commit 8f1e70d puts the M5 straps 2.7 um
apart over the whole core and keeps the M6 straps (the tile's pins) as
they were, so the abstract's pins did not change. tile-route-3 reran the
tile from the floorplan with that grid. Global routing used 39.1% of the
M2 to M5 resources with no overflow, and detailed routing converged in
65 minutes on 8 threads (26.6 GB)::

    [INFO DRT-0199]   Number of violations = 37564.
    [INFO DRT-0199]   Number of violations = 7744.
    ...
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

The ECO stage (``make vbc_tile-eco``, ``flow/vbc_tile/eco.tcl``) reads the
routed tile and its extracted parasitics, repairs slew with a 20% margin,
then setup and hold, legalizes the changed cells and routes again. Its
first form (tile-eco-1, on tile-final-1) routed only the nets whose pins
had changed, and then those beside changed cells. Both times the router
stopped at the start of its first pass::

    [ERROR DRT-1231] Pin u_enc.u_pack.s2_record\[1\]\[37\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_dec.u_unpack.chunk_data\[298\]$_DFF_P_/SE does not have access point

The stage now clears every signal wire and routes along the global route.
tile-eco-2 (on tile-route-3) read WNS -48.9 ps before repair, changed 573
cells (140 resized, 25 slew buffers, 176 hold buffers) and routed all
76,938 nets to 0 violations in 50 minutes (28.2 GB). Its whole sign-off
run (ECO script of commit 2f259ab) gave:

====================  ==================================  ==================================
Check                 tile-final-1 (before)               tile-eco-2 (after)
====================  ==================================  ==================================
ir (virus power)      VDD 0.53%, VSS 0.63% (fail)         0.247%, 1.73 mV (pass)
electrical            58 pins over 0.32 ns (open)         pass
slack, setup at SS    -26.1 ps, 48 endpoints              -27.7 ps, 19 endpoints, TNS -0.226 ns
slack, hold at FF     met                                 -4.2 ps, one scan path
mutants               24 of 30 (fail)                     pass (27 of 30, 18 of 20)
power                 27.5 mW                             27.5 mW
====================  ==================================  ==================================

::

    SIGNOFF FAIL vbc_tile (not signed off): 23 passed; failed: ir, electrical; open: slack;
      not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The two failures are the pending rows of ir and electrical, which nothing
fails any more. Those rows were removed. The repair had estimated the
worst setup slack at -2.5 ps against the parasitics of the route before
it. Routing every net again moved those parasitics, and the worst
endpoints after extraction are the decoder's chunk registers behind the
extraction ring and the plane-fit residual summary. A second repair round
on the ECO's own extraction is the next step. drc ran on 45 of the die's
221 windows, as the command draws them.

4. Second and Third ECO Rounds (tile-eco-3, tile-eco-4)
=======================================================

The ECO of commit 9a0cee0 gives the tile two steps ahead of its repair, on
the paths that miss setup in the session's extraction. A scan flop whose
output slew exceeds 100 ps takes the x3 size of its cell, since the flow's
list bars the scan flops from the resizer. A net with more than 48 loads
has its loads cut into groups by location, each behind a BUFx12f of its
own. New nets get a wire estimate, and setup is repaired to a 30 ps margin.
A trial that stopped before routing found that a 20 ps hold margin in
place of 10 took 4.5% more area and cost 26 ps of setup, so hold stays at
10 ps.

tile-eco-3 (variant eco2, ECO of commit 9a0cee0 on tile-eco-2's
extraction) gave extract_ring_hot[79] the x3 drive (its QN had switched in
238 ps), split one net of 57 loads into 4 groups, resized 631 cells (540 by
Vt) and inserted 39 hold buffers. The session read setup +23.2 ps and hold
+10.0 ps. It changed 786 cells, routed all 77,139 nets again in 57 minutes
(28.3 GB) to no violation, and the flow's final report read setup
-19.4 ps on 7 endpoints (TNS -0.060 ns) and hold +8.1 ps. The sign-off
command's slack check agreed::

    OPEN  slack        29 of 30 items passed, 317 s
            fail setup/func/SS: -0.019444 ns (at least 0), u_enc.u_front.depth_slot[3]$_DFF_P_/QN
            to u_enc.u_front.summary_residual_or[70]$_DFFE_PP_/D; 7 of 23490 endpoints miss

That run was stopped after its first 14 checks, which all passed but
slack, to free the machine for a third round. Routing every net again had
cost the worst path 43 ps against the session, much more than the 25 ps
that the margin allowed for.

The third round (commit fa3386b, on tile-eco-3's extraction) was to route
only what its repair changed, so that every other net kept the parasitics
that the repair saw. It split two more nets (99 loads in 7 groups, 71 in
4), resized 56 cells and inserted 18 hold buffers, read setup +30.0 ps
and hold +10.0 ps in the session, and cleared the wires of 519 nets. The
router stopped twice at the start of its first pass on pins without an
access point, each time on other untouched flops::

    [ERROR DRT-1231] Pin u_enc.u_front.block_rows\[1\]\[612\]$_DFFE_PP_/SE does not have access point
    [WARNING FLW-0958] ECO: no access point on ..., 10 more nets cleared, routing again.
    [ERROR DRT-1231] Pin u_enc.u_queue.beat_store\[1\]\[802\]$_DFFE_PP_/D does not have access point

The third try ran, but stalled at 1,377 markers (338 shorts on M2, 165 on
M3, 396 end-of-line keep-outs on M2) from its 4th pass on, and its later
passes took no time, so the router no longer worked on them. The
recipe's test passed that database, since it only checked for unrouted
nets. Both ECO recipes now also fail on a marker left in the router's
report; the test failed on this run's report (1,377 markers) and passes
on tile-eco-3's empty one. The trial was discarded, and the tile is handed
off from tile-eco-3 with two rounds in the Makefile (commit 9242152).

The whole sign-off run on tile-eco-3 (clean clone of commit fa3386b, 6
jobs, 26 minutes, recorded) is open on setup only::

    SIGNOFF OPEN vbc_tile (not signed off): 25 passed; open: slack; not applicable: frozen,
      macros, antenna, rebuilt, levels, goals, faults, record

====================  ==================================  ==================================
Check                 tile-eco-2                          tile-eco-3
====================  ==================================  ==================================
setup at SS           -27.7 ps, 19 endpoints, TNS         -19.4 ps, 7 endpoints, TNS
                      -0.226 ns                           -0.060 ns
setup at TT, FF       +102.5 ps, +153.9 ps                +131.0 ps, +170.0 ps
hold                  -4.2 ps at FF, one scan path        +8.5 ps at FF
clock skew, slew      45.9 ps, 51.9 ps                    45.7 ps, 52.4 ps
placed cells          76,800 (56.8%)                      76,857 (56.9%)
power, ir             27.5 mW, 0.247%                     27.5 mW, 0.245%
mutants               27 of 30, 18 of 20                  27 of 30, 18 of 20
====================  ==================================  ==================================

drc ran on 45 of the die's 221 windows, as the command draws them. The
SLVT share of the tile's logic cells rose from 14.26% to 14.92% (make
vt-share on tile-eco-3 and top-eco-4), within the 25% limit.

5. Threshold-Voltage Step and Sign-off Pass (tile-eco-5)
========================================================

Routing every net again had taken 43 ps from the second round's repaired
slack, so the last step changes no wire: it swaps only between the
flavors SL, L and R, whose LEF views differ in their implant obstructions
alone (``flow/common/eco_vt.tcl``, commit 6fc9168). The script compares
every pair's outline, pin shapes and routing and cut obstructions before
a swap; its first version also compared the implant layers and stopped on
the first swap (``FLW-0960 ... SDFHx1_ASAP7_75t_L and SDFHx1_ASAP7_75t_SL
differ in layout``), and a probe of the final version tells SDFHx1 from
SDFHx2 and BUFx2 from BUFx3 and passes the three flavor pairs used.

Trials on tile-eco-3's extraction, in their own flow variants:

===========================================  ==========  ========  =====
Settings                                     Setup (ps)  Hold      Swaps
===========================================  ==========  ========  =====
clock cells 2 levels up, hold floor 5 ps      -2.9        +5.5      16
3 levels, floor 5                             -6.6        +7.3      15
3 levels, floor 3                             +1.8        +3.7      17
floor 3, needless swaps taken back            +1.8        +7.8      14
target 3 ps, second pass                      +4.1        +7.1      14
target 5 ps, second pass (committed)          +5.2        +7.7      21
===========================================  ==========  ========  =====

The hold floor binds between swaps: a register made SL launches its scan
path 7 ps sooner (summary_residual_or[69] to block_residual[1][142]/SI,
hold 3.7 ps), so swaps that later ones made needless are taken back, and
a second pass then takes up what the floor barred. The committed run
(tile-eco-5, variant eco from eco2 = tile-eco-3) made 11 capturing
registers SDFHx1 SL, 4 split clock gates ICGx4 R, 4 clock buffers
BUFx16f L and 2 of them R. The flow's final report read setup +5.17 ps
and no hold violation.

The first whole sign-off run on it (tile-signoff-5, clean clone of commit
6fc9168, 6 jobs, 32 minutes) passed every check but one, which failed on
the pending row of the setup miss that the step had closed::

    FAIL  slack        30 of 31 items passed, 629 s
            fail pending/*: nothing fails under the pending row vbc_tile:slack: remove the row

With the row removed (commit 062cdc8), the second (tile-signoff-6, 6
jobs, 34 minutes, recorded) passed::

    SIGNOFF PASS vbc_tile: 26 passed; not applicable: frozen, macros, antenna,
      rebuilt, levels, goals, faults, record

====================  ==================================  ==================================
Check                 tile-eco-3                          tile-eco-5
====================  ==================================  ==================================
setup at SS           -19.4 ps, 7 endpoints               +5.2 ps
setup at TT, FF       +131.0 ps, +170.0 ps                +131.0 ps, +169.8 ps
hold at SS, TT, FF    +21.1, +15.3, +8.5 ps               +21.1, +14.2, +7.7 ps
shift setup, hold     +4,141 ps, +8.5 ps                  +4,140 ps, +7.7 ps
clock skew, slew      45.7 ps, 52.4 ps                    45.7 ps, 52.4 ps
power, ir             27.5 mW, 0.245%                     27.5 mW, 0.245%
mutants               27 of 30, 18 of 20                  27 of 30, 18 of 20
====================  ==================================  ==================================

drc ran on 45 of the die's 221 windows, as the command draws them. The
step makes 11 cells SL and 4 SL cells L, and the tile's SLVT share goes
from 14.92% to 14.93% (scripts/vt_share.py on tile-eco-5's sign-off
netlist and top-eco-4's netlist; unit 13.80%).

6. Clean-Checkout Rebuild of the Tile (tile-clean-1)
====================================================

``make vbc_tile-abstract`` ran from a clean clone (commits 126eee0, then
e84feee, whose changes leave every tile stage hash as it was) in a build
folder of its own, outside the repository: the tile's stages to the final
one, its two ECO rounds, the threshold-voltage step and the three timing
views, 133 minutes for the ECO rounds onward on 8 threads, with the top's
runs beside it. Its stages up to the route repeated the kept build's
router counts, but its ECO result is not tile-eco-5::

    tile-clean-1  6_final.v  76,914 cells   flow's final report: worst slack max -7.21, tns max -20.21
    tile-eco-5    6_final.v  76,857 cells   flow's final report: worst slack max 5.17,  tns max 0.00

``signoff run --only slack`` on the clean build::

    FAIL  slack        29 of 30 items passed, 226 s
            fail setup/func/SS: -0.007211 ns (at least 0), u_enc.u_front.depth_slot[3]$_DFF_P_/QN to u_enc.u_front.summary_residual_or[70]$_DFFE_PP_/D; 5 of 23490 endpoints miss, by 0.02021 ns in all
    figures: period_ns=1 setup_slack_ns=-0.007211 hold_slack_ns=0.003589

The abstract LEF is the same file; the netlist, SPEF, GDS and the three
Liberty views differ. tile-eco-5 came from ECO rounds run with the scripts
of commits 2f259ab (first round, tile-eco-2) and 9a0cee0 (second round,
tile-eco-3), and the threshold-voltage step of commit 6fc9168; the ECO
scripts changed afterwards for the top (a routing session of its own,
new-net estimates, repeaters, tie cells, the marker-clearing session),
and those changes also act on the tile. So the committed scripts rebuild a
tile that misses setup by 7.2 ps at SS on the path that the threshold-voltage
step closed in tile-eco-5, where that step left 6 endpoints under its
5 ps target with no swap left. Which change moves the tile was not traced.
The signed-off tile stays the kept tile-eco-5, which no longer rebuilds
from the repository.

7. Threshold-Voltage Step on the Clean Rebuild (tile-clean-2, tile-clean-3)
===========================================================================

tile-clean-1's five missing endpoints were SL registers behind an R clock
gate, so the step had nothing left to swap at the capture side, and all
five were launched by one LVT register::

    u_enc.u_front.depth_slot[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   0.0688 ns clock to output
    ...
    u_enc.u_front.summary_residual_or[70]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)
    _125837__split62/GCLK (ICGx4_ASAP7_75t_R)                       capture clock gate
                                                                    -0.0072 slack (VIOLATED)

Commit cbd5438 lets the step, where neither the capturing register nor its
clock path gains, make the cells of the endpoint's worst path one flavor
faster, the launching register first. ``make vbc_tile-eco
vbc_tile-abstract`` in the clean build (only the step, the final report,
the GDS and the views ran again, 9 minutes) then read::

    [INFO FLW-0961] ECO Vt: setup -35.9 ps (TNS -249.9 ps), hold 9.1 ps before.
    [INFO FLW-0962] ECO Vt: pass 1 round 4, 1 endpoints under the target, 1 swaps.
    [INFO FLW-0963] ECO Vt: 39 swaps; setup 6.3 ps (TNS 0.0 ps), hold 6.0 ps after.

The whole sign-off run on it (tile-clean-2, the clean clone at cbd5438, 6
jobs, 22 minutes) passed 23 checks and failed two: slack only on the
pending row of the miss that the step had closed, and electrical::

    FAIL  electrical   11 of 13 items passed, 281 s
            fail slew/func/FF: 13 pins over; worst _103401_/A 0.3261 ns (at most 0.32), _103883_/A 0.326 ns (at most 0.32)
    FAIL  slack        30 of 31 items passed, 282 s
            fail pending/*: nothing fails under the pending row vbc_tile:slack: remove the row
    figures: ... power_mw=27.514 period_ns=1 setup_slack_ns=0.006254 hold_slack_ns=0.005984

The 13 pins are loads of one net of 67 loads, driven by place14877, an LVT
BUFx10, which the step had not touched. Commit 700fd10 adds a slew step:
the driver of a pin within 10 ps of the limit goes one flavor faster where
setup and hold allow. In the clean build (tile-clean-3, 9 minutes)::

    [INFO FLW-0970] ECO Vt: 16 pins within 10.0 ps of the 320.0 ps slew limit or over it.
    [INFO FLW-0971] ECO Vt: 1 drivers swapped for slew, 15 pins within the margin or over after.
    place14877 BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL slew: 16 pins near the limit to 15, worst setup 6.3 hold 6.0 ps

and ``signoff run --only electrical,slack``::

    FAIL  electrical   11 of 13 items passed, 233 s
            fail slew/func/FF: 11 pins over; worst _103401_/A 0.3246 ns (at most 0.32), _103883_/A 0.3244 ns (at most 0.32)

The net's wire sets the slew, so a faster driver gains 1.5 ps; splitting
the net needs an ECO round with routing. The pending row vbc_tile:slack
is replaced by vbc_tile:electrical with tile-clean-3's figure. The
clean-build figures stay out of runs/signoff.csv, which keeps
tile-signoff-6's figures for tile-eco-5, the tile whose views the top
uses. Commit 5fec662 later changed the ECO session (flow/common/eco.tcl),
and one of its steps, which takes out hold buffers that lie on paths that
miss setup, acts on the tile's rounds too; the tile's rounds were not run
again with it.

A trial of the tile's first round with the ECO session of commit b476806
in the clean build (tile-eco1t, stopped before routing, 4 minutes on 4
threads) read::

    worst slack max -48.9         (at load)
    worst slack max 8.5           (after the slew and setup repairs)
    [INFO FLW-0969] ECO: pass 1, 0 hold buffers on paths that miss setup removed, worst setup 8.5 ps.
    worst slack min 10.0

The step that 5fec662 added has nothing to take out where setup is met,
and tile-clean-1's second-round session had ended at +9.1 ps. The tile's
rounds were not run again with these scripts.

8. Whole Run on the Current RTL (tile-signoff-7)
================================================

The top's levels check takes a tile run only if it judged the same GDS and
RTL, and tile-signoff-6 predates the four-entry merge FIFOs (commit
e531555): ``fail vbc_tile: build/signoff/vbc_tile/report.json says PASS,
but changed since: rtl/vbc_merge.sv``. ``signoff/pending`` now describes
the hand-off databases and holds no tile row, the clean rebuild's
electrical miss being listed in README's known weaknesses. The whole run
on tile-eco-5 (kept build, 10 jobs, recorded) then read::

    SIGNOFF PASS vbc_tile: 26 passed; not applicable: frozen, macros, antenna,
      rebuilt, levels, goals, faults, record
    figures: ... power_mw=27.504 period_ns=1 setup_slack_ns=0.005173 hold_slack_ns=0.007728

in 14 minutes. Its figures match tile-signoff-6's but for power (27.504
against 27.5055 mW). With this run in build/signoff/vbc_tile, the top's
``signoff run --only levels`` on top-eco-12 passes (1 of 1 items).

9. Tile with 12 Read Credits (tile-route-4, tile-eco-6)
=======================================================

The 8-entry skid FIFO (commit b19285d) adds 1,549 flops to the tile, which
synthesizes to 75,364 cells (70,615 before; limit 78,000), and the outline
grows to 174.96 x 126.36 um at the same 52% (``signoff --only size``,
floorplan log). The tile was built from its synthesis in a new build
folder on 8 threads (``make vbc_tile-abstract``). The flow's final report
of the base variant and of each ECO round read::

    tile-route-4  base  worst slack max -54.47  tns max -2357.23  max slew violation count 44
    tile-eco-6    eco1  worst slack max -52.42  tns max -3179.00  max slew violation count 0, hold 0
    tile-eco-6    eco2  worst slack max -52.51  tns max -4512.19  setup violation count 209, max slew violation count 4
    tile-eco-6    eco   worst slack max -9.56   tns max -45.22    setup violation count 9, max slew violation count 4

Each round's session repaired setup far better than its routed result: the
first round's session read -15.3 ps before routing, its route -52.4 ps;
the second round's -17.2 ps and -52.5 ps. The worst path moved each time:
the plane-fit residual summary (u_enc.u_front.summary_residual_or, about
36 cells, all SLVT) at the tree and after global routing (-58.4 and
-68.5 ps), the packer's width triple to its chunk register through a
76-load buffer at the final stage, and the decoder's chunk format to its
split record registers (u_dec.u_restore.split_record) through R and L
cells after each round. The threshold-voltage step then made 242 swaps::

    [INFO FLW-0963] ECO Vt: 242 swaps; setup -9.6 ps (TNS -45.2 ps), hold 2.3 ps after.

The tile's worst endpoint is the residual summary again. Hold is +2.3 ps
in the step's session, below the 10 ps that the repair aims at. The slow
abstract session measured a mean clock insertion of 181.0 ps at the
registers, which the top's tree will read (commit 187c644).

Why routing every net again costs each round about 35 ps on this netlist,
against up to 25 ps on the 6-credit tile, was not traced. The 6-credit
tile closed through the same rounds; this one does not, so the tile is
not signed off on the current RTL.

The whole run on tile-eco-6 (``signoff run signoff/vbc_tile.toml -j 12``,
commit 2e09c54 with the build of this section, 23 minutes, not recorded)
read::

    FAIL  electrical   slew/func/SS: 4 pins over; worst place19358/A 0.337 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.009561 ns, u_enc.u_front.depth_slot[3]$_DFF_P_/QN to
                       u_enc.u_front.summary_residual_or[44]$_DFFE_PP_/D; 9 of 26694 endpoints miss
    FAIL  clocks       slew/func/TT: 62.374 ps (at most 60), 3 of 13014 pins over
    FAIL  record       figures of the 6-credit tile in runs/signoff.csv
    figures: ... power_mw=29.069 setup_slack_ns=-0.009561 hold_slack_ns=0.002574
    SIGNOFF FAIL vbc_tile (not signed off): 23 passed; failed: slack, clocks, electrical, record

drc, lvs, routing, equiv, gatesim (24 of 24), mutants, power and ir
passed. Each failing check has a row in ``signoff/pending``.

10. Sizing Passes without Full Routing (tile-eco-7a, tile-eco-7b, tile-eco-7)
=============================================================================

The ECO rounds destroy every signal wire and route the tile again, and
that new route, not the repair, moved the critical paths by about 35 ps a
round (section 9). ``flow/common/eco_size.tcl`` (commit 43b9163) therefore
only resizes cells on the routed tile after the threshold-voltage step,
against the extraction before it, and keeps every wire whose cell did not
change. A resized master with another outline drops its nets' wires, and
only those nets are routed again (the router's first pass still visits the
whole tile, 9 to 13 minutes on 8 threads, and reported 291 to 414 markers
that later passes cleared). The step upsizes drivers whose loads exceed
the slew limit less a margin, and clock gates whose registers' clock slew
exceeds 80 ps at SS, repairs setup with sizing and flavor swaps only, and
gives an endpoint still short a weaker clock gate.

The tile was copied from the build of section 9 and the passes ran on the
copy. The flow's final report after each pass::

    tile-eco-7a  eco   5 cells   worst slack max -0.08   max slew violation count 3 (326.0 ps)
    tile-eco-7b  eco3  11 cells  worst slack max -0.39   max slew violation count 0
    tile-eco-7   eco3  12 cells  worst slack max  1.34   tns max 0.00, setup 0, hold 0 violations

The first pass (variant eco, script of the work tree before commit 43b9163,
whose only difference for this pass is its count line) upsized the slew
driver wire26834 from BUFx3 to BUFx5, the clock gate _133761__split14 from
ICGx4 to ICGx5 (74.2 ps at SS on its 16 registers, 86.5 before) and three
cells on the residual summary path; its session read +2.0 ps, routed
-0.08 ps, and the slew driver's rerouted net read 326 ps against 300 in
the session. The second pass, in variant eco3 with 10 ps of setup margin
and 30 ps of slew margin, took wire26834 to BUFx24 and made 10 sizing and
flavor moves, but repair_timing stopped at -0.077 ps on
summary_residual_or[44] (RSZ-0062); routed it read -0.39 ps (tile-eco-7b).
A probe on that database read the candidates for the capturing clock::

    clkbuf_leaf_154_core_clk  L to R     worst setup +1.22 ps, hold -1.78 ps
    clkbuf_4_3__f_core_clk    L to R     worst setup +7.30 ps, hold -1.23 ps
    _133784__split4           ICGx4 to ICGx3   +0.75 ps, hold 2.89 ps
    _133784__split4           ICGx4 to ICGx2   +1.29 ps, hold 2.89 ps

The flavor swaps break hold, so the step now weakens the clock gate of a
short endpoint within the hold floor and the clock slew target, and the
second pass ran again with it (tile-eco-7)::

    [INFO FLW-0987] ECO size: _133784__split4 ICGx4_ASAP7_75t_R to ICGx2_ASAP7_75t_R,
      u_enc.u_front.summary_residual_or[44]$_DFFE_PP_/D 5.1 ps, setup 1.6 hold 2.4 ps.
    [INFO FLW-0986] ECO size: 12 cells resized, 12 changed in all, 40 nets to route again.

Its detailed routing ended with no marker after five passes. The tile's
abstract from eco3 (``make -o vbc_tile-eco vbc_tile-abstract``) is the
same LEF as tile-eco-6's, and its clock insertion reads 180.8 ps against
181.0. Of the slow view's 25,572 lines 3,306 changed: every data arc
within 1.8 ps, and the two scan_en setup arcs by 66 and 45 ps (617 against
683 ps), through the clock gates' enables.

The layout picture is ``runs/vbc_tile_eco7.png``.

The whole run on tile-eco-7 (``signoff run signoff/vbc_tile.toml -j 6
--record``, commit 40e53e4's configuration with the copied build folder
in place of build/vbc_tile, 38 minutes beside the top's routing, recorded;
tile-signoff-9) read::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed   (clock slew 56.308 ps at TT, port skew 31.6 ps at SS)
    PASS  ir           2 of 2 items passed     (VSS 0.235%, VDD 0.211%)
    figures: ... power_mw=29.072 setup_slack_ns=0.001337 hold_slack_ns=0.002768
    SIGNOFF PASS vbc_tile: 26 passed; not applicable: frozen, macros, antenna,
      rebuilt, levels, goals, faults, record

drc, lvs, routing, equiv, gatesim (24 of 24), mutants (27 of 30 and 18 of
20) and power passed too. A first start of the same run, with the tile's
rows still in ``signoff/pending``, failed slack and electrical only on
those rows (``nothing fails under the pending row``) and was stopped.

=================  ==============  ==============
Figure             tile-eco-6      tile-eco-7
=================  ==============  ==============
Setup at SS        -9.6 ps         +1.34 ps
Hold               +2.6 ps         +2.8 ps
Slew pins over     4 (0.337 ns)    0
Clock slew at TT   62.374 ps       56.308 ps
Verdict            FAIL            PASS
=================  ==============  ==============

11. Tile with Stream Priming and 14 Read Credits (tile-route-5, tile-eco-8)
===========================================================================

The RTL of commit 8ac587d (10-entry skid FIFO, stream priming) was laid out
from its synthesis with ``make vbc_tile-eco3`` on 8 threads, beside CI and
the top's trial (``runs/top_route.rst``, section 20), on a machine whose
build folder started empty. Synthesis gave 77,383 cells in all and 71,066
with buffers and ties aside (``signoff run --only size``, tile-size-2;
limit 78,000 on the latter). The 12-credit RTL gave 75,364 in all. The
outline script sized the core at 175.50 x 125.82 um (172.80 x 124.20 um
before) for a utilization of 0.519.

The tree stage ran the post_cts.tcl that commit 43a5f51 holds (one repair
call on the tile), so the run stands against that commit. It read setup
-1.05 ps and hold -0.14 ps. Detailed routing went from 41,587 markers to
none in 8 passes (76 minutes, 29.6 GB peak), and the flow's final report
read::

    worst slack max -44.91
    tns max -3209.56
    setup violation count 301, hold violation count 0, max slew violation count 60

The first ECO round (eco1, the refactored eco.tcl and eco_load.tcl of
commit 43a5f51) estimated +20.7 ps before routing, changed 2,140 cells and
routed all nets again to no marker in 8 passes. Its final report::

    worst slack max -54.44
    tns max -1347.03
    setup violation count 74, hold violation count 0, max slew violation count 4

The second round (eco2) estimated +30.0 ps before routing, changed 375
cells, routed all 86,434 nets again to no marker, and its final report
read::

    worst slack max -3.84
    tns max -3.84
    setup violation count 1, hold violation count 0, max slew violation count 20

=================  ============  ============  ============  ============
Figure             tile-route-4  tile-route-5  tile-eco-8a   tile-eco-8b
                   (12 credits)  final         eco1          eco2
=================  ============  ============  ============  ============
Cells (in all)     75,364        77,383
Setup at SS        -54.5 ps      -44.9 ps      -54.4 ps      -3.84 ps
Setup endpoints                  301           74            1
Slew pins over                   60            4             20
=================  ============  ============  ============  ============

On the 12-credit RTL the same two rounds ended at -52.5 ps (tile-eco-6).

The tile's views from its built tree (``make vbc_tile-cts-views``) carry a
mean clock insertion of 186.8 ps. Their LEF and one written from the
routed tile (base variant) obstruct the same routing layers; they differ
only in the right edge of the implant-layer obstructions (176.904 against
176.915 um), which no router reads.

The threshold-voltage step (variant eco) then read, in its session on
eco2's extraction and before any routing::

    [INFO FLW-0963] ECO Vt: 8 swaps; setup 5.4 ps (TNS 0.0 ps), hold 8.5 ps after.
    [INFO FLW-0984] ECO size: setup 5.4 ps (TNS 0.0 ps), hold 7.2 ps after sizing.
    [INFO FLW-0986] ECO size: 17 cells resized, 17 changed in all, 46 nets to route again.

The routing of those nets, the second sizing pass (eco3) and the views
were still running when this record was written, so the tile of
this RTL has no hand-off and no sign-off run yet. The layout picture of
tile-route-5 is ``runs/vbc_tile_route5.png`` (``scripts/layout_image.py``
on the base variant's DEF).

12. Tree Stage without Priming: Second Repair and Useful Skew (tile-cts-6a, tile-cts-6b, tile-route-6)
=======================================================================================================

The RTL without priming and with 14 read credits (commit 4d82a40) was laid
out from its synthesis. Its global placement read -202 ps and -110 ps in
its timing-driven passes, against -95 ps and -45 ps on tile-route-5, and
its tree stage (tile-cts-6a) ended far short::

    0*   ... -275.059   -18529.1   -94056.2   1009  u_enc.u_queue.last_store[11]
    14*  ... -151.037   -15871.8   -60725.3   1009  u_enc.u_front.summary_residual_or[69]
    5482+ .. -111.515    -2677.0    -5474.3    164  u_enc.u_front.summary_residual_or[45]
    worst slack max -113.34

repair_timing held -151 ps for 5,000 moves. The worst paths run from the
depth slot registers to the residual summary, about 30 levels of SLVT
logic (930 ps at SS), from plain registers clocked at up to 269.7 ps to
registers behind clock gate copies clocked at 212.1 ps. The tree builder
balances the gates' clock pins with the plain registers, so the gated
registers come one gate delay early, while the paths that leave them had
50 to 150 ps to spare. Trials on tile-cts-6a's database, each followed by
one more setup repair:

=========================================  ===========  ========
Step before the repair                     Setup at SS  TNS
=========================================  ===========  ========
none (tile-cts-6a)                         -113.3 ps    -5.62 ns
second repair alone                        -48.5 ps     -0.94 ns
one 20 ps buffer in front of each gate     -23.1 ps     -0.07 ns
=========================================  ===========  ========

Removing the tree builder's two latency-balancing buffers ahead of the
plain registers' tree instead read -81.9 ps before repair but doubled the
TNS (-10.76 ns), since many paths run from gated to plain registers.

Commit ee5cba3 repairs setup twice after the tree, and between the two
calls flow/common/useful_skew.tcl gives each clock gate copy or leaf
buffer whose registers still miss setup by more than 10 ps a chain of
BUFx2 in front of its clock input: half the gap between the worst slack
into and out of its registers, no more than brings the slack in to 10 ps,
and no register later than 70 ps after the tile's earliest, so that the
tile keeps its 80 ps skew limit with 10 ps for the extraction. Registers
that a port reaches through logic, or that reach one, keep their clock.
Commit 0157331 runs the same step in each ECO round (eco_skew.tcl).

With 14 credits (tile-cts-6b) the stage then read -53.8 ps after the
second repair and -56.03 ps at its end. That run was stopped when the RTL
went back to 12 credits (commit e9c5361, ``runs/decoder_throughput.rst``,
section 3). On that RTL (tile-route-6) global placement read -136 ps and
-71 ps, and the tree stage::

    first setup repair   final  ...  -55.929   -319.9   -1261.9   48
    Useful skew: register clocks 217.5 to 258.2 ps, ceiling 287.5 ps, 2925 port registers kept
    [INFO FLW-0951] Useful skew: 24 buffers in front of 13 clock drivers.
    second setup repair  final  ...  -23.533    -23.5     -68.8     5
    worst slack max -25.48
    worst slack min 9.28

Global routing had no overflow (M2 62%), and its repair took setup from
-83.7 ps to -45.2 ps. Detailed routing ended with no marker after 66
minutes (28.8 GB peak), and the flow's final report read::

    worst slack max -30.10
    tns max -1148.62
    setup violation count 135, hold violation count 0, max slew violation count 48

=================  ============  ============  ============
Figure             tile-route-4  tile-route-5  tile-route-6
=================  ============  ============  ============
Read credits       12            14, priming   12
Commit             b19285d       43a5f51       e9c5361
After the tree     -58.4 ps      -1.05 ps      -25.48 ps
Final report       -54.5 ps      -44.9 ps      -30.10 ps
Setup endpoints                  301           135
Slew pins over     44            60            48
=================  ============  ============  ============

The worst path ends at u_dec.u_restore.split_record[3][42]. The layout picture is
``runs/vbc_tile_route6.png`` (``scripts/layout_image.py`` on the base
variant's DEF).

The first ECO round's session (eco1) read the register clocks on the
extraction at 201.2 to 276.8 ps, a spread of 75.6 ps against the 80 ps
limit. The tree stage's estimate had read 217.5 to 258.2 ps before its
delay chains, which could take a group to 287.5 ps. The round's useful
skew delayed no group past the latest register (24 buffers, 24 drivers). The session then estimated +16.7 ps setup and 4.6 ps hold
before routing, 2,052 cells changed. Its ECO rounds are in section 13.

13. ECO Rounds of the Current Flow (tile-eco-9a, tile-eco-9b, tile-eco-9c)
==========================================================================

``make -j2 signoff`` from a clean clone of commit 95dc8f1 (top-clean-2,
``runs/top_route.rst``, section 22) repeated tile-route-6 to its figures:
tree stage -25.48 ps and 9.28 ps, detailed routing to no marker in 69
minutes (28.9 GB peak), and a final report of -30.10 ps on 135 endpoints
with 48 slew pins. Its ECO rounds then ran for the first time with the
current flow, each routing every net again beside the top's routing and
final stage. The flow's final report of each round::

    tile-eco-9a  eco1  worst slack max -17.70  tns max -296.99  setup 36, hold 3 (worst -3.33 ps), max slew 22
    tile-eco-9b  eco2  worst slack max -21.25  tns max -173.31  setup 22, hold 0, max slew 0

The first round's session estimated +16.7 ps before routing and changed
2,052 cells; its route lost 34.4 ps of that. The second estimated +14.3
ps and 4.9 ps, changed 402 cells, and lost 35.6 ps, as the rounds of
tile-eco-6 did (section 9), though from a better start (-52.5 ps there
after both rounds). Each round's detailed routing took about 61 to 69
minutes to no marker (27 to 28.5 GB peak).

The threshold-voltage step (variant eco) on the second round's
extraction then read::

    [INFO FLW-0961] ECO Vt: setup -21.2 ps (TNS -173.3 ps), hold 3.2 ps before.
    [INFO FLW-0963] ECO Vt: 50 swaps; setup 5.3 ps (TNS 0.0 ps), hold 3.2 ps after.
    [INFO FLW-0981] ECO size: _133761__split14 ICGx4_ASAP7_75t_L to ICGx5_ASAP7_75t_L, slew 74.3 ps, setup 5.3 hold 3.2 ps.
    [INFO FLW-0986] ECO size: 1 cells resized, 1 changed in all, 4 nets to route again.

=================  ============  ============  ============  ============
Figure             tile-route-6  tile-eco-9a   tile-eco-9b   tile-eco-9c
                   final         eco1          eco2          Vt step
=================  ============  ============  ============  ============
Setup at SS        -30.10 ps     -17.70 ps     -21.25 ps     +5.3 ps
Setup endpoints    135           36            22            0
Hold               met           -3.33 ps      +2.74 ps      +3.2 ps
Slew pins over     48            22            0             0
=================  ============  ============  ============  ============

The last column is the step's session estimate, before its routing.
That routing reached no marker in its seventh pass at 20:47, 5 hours 20
minutes into the run (100, 38, 36, 3, 1, 1, 0), and its final report had
not been written when this record was. The second sizing pass
(eco3), the tile's views and its sign-off run had not started, and the
run ended with the session.

