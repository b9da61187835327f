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
