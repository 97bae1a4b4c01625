Back end of both levels, and the first whole sign-off runs
==========================================================

Tile. The first routed tile (commit 05e5a74 before its constraint change) failed sign-off on setup alone:
-17.6 ps at the slow corner from rst_n to a copy of the tile's clock gate. The gate enable comes from the
ports rst_n and clock_enable, which then had 40% of the period inside the tile; the gate sees the clock
about 200 ps before the registers, and splitting it into 111 copies by location left 17.6 ps. We gave
both ports half the period (the top drives them from its lane control registers) and rebuilt the tile.
The whole sign-off run on commit 63758a2 then gave:

::

    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    figures: setup_slack_ns=0.010086 hold_slack_ns=0.010993 power_mw=19.917 cell_area_um2=4790.5
    SIGNOFF PASS dec_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The run was made with --record, which wrote runs/signoff.csv.

Top. The one whole sign-off run of the top was made on an earlier layout, built against the tile's
placed views and GDS and fed over its M9 pins instead of the bumps; it is out of date, and its verdict
was SIGNOFF FAIL. Its failing items, with our reading:

===========  =====================================================================================
check        reading
===========  =====================================================================================
slack        setup -380 ps on scan chain ends in function mode (test ports on the east edge with
             half the period), hold -122 ps at the tile outputs from the placed tile view with no
             insertion delay. The ports now get a tenth of the period in function mode and the tree
             is built against the routed views; the flow's own final report reads +41.3 ps setup
             and +5.1 ps hold (commit 63758a2), not yet confirmed by sign-off.
constrained  24 scan ends; scan_in[35] and scan_out[35] (the register block's chain) are now timed
             on reg_clk.
crossings    the tiles' scan_out and a register-port bit reach scan_out ports with no listed scheme.
equiv, rtl   the tiles' scan_in pins are rewired by stitching; rtl also reported 264 counter
             registers (lane*.u_counters.count_q[4]) whose next states differ, not yet explained.
structure    reg_wdata[31:16] unread; now listed under [[allow]].
ir           2.76% VDD and 2.28% VSS against the top's 2% share, fed over whole M9 pins. Our summed
             check reads 3.055% for VDD (tile 0.298% and top 2.757%) against 3%.
drc, lvs     the tile's GDS was rebuilt after the top's merge; 1 M3.S.6 and 4 M4.S.2 markers near
             x 283 to 357 um, y 125 to 162 um, not yet looked at.
mutants      20 of 30 and 15 of 20 caught: listed as open.
levels       the tile had no passing run on that GDS; it has one now.
===========  =====================================================================================

A second whole run of the top, on the current layout, has not been made. It takes about two hours on
this machine, most of it in mutants, crossings and IR.

Top, second pass
----------------

Scan. The first stitching spliced each tile's four chains into the top's chains wherever location put
them, so the tiles' scan inputs no longer matched the RTL (equiv and rtl failed on 29 macro inputs) and
the chains ran from 360 to 1,548 flops. The RTL wires each tile's chain k to the port scan_in[4l+k], so
the stitching now leaves that wiring as it is: each tile chain heads its port's chain, and the top's
own flops follow in lane order, with three free chains placed where the western flops run ahead.
Every chain now holds 957 or 958 flops (the register block's 117), and the 264 counter registers that
rtl reported earlier were registers of an older RTL in that older layout.

Timing and clock (run top-timing0, on the layout of commit 63758a2, sign-off's timing group alone).
Slack passed at every corner in both modes (setup +38.0 ps, hold +1.3 ps). It found 13 register clock
pins at 76.4 ps of slew at the typical corner against the kit's 60 ps, all on one leaf net that also
carried an SRAM clock pin of 25 fF, and 28 end-of-line markers on M4 where top wires end beside the
tiles' pins. Each SRAM clock pin now has a buffer of its own beside it, and the tree aims under 60 ps.

Power grid. On the restitched layout sign-off read 3.15% VDD and 4.61% VSS (run top-ir1, 299.8 mW).
The drop has two parts. Along the north and south edges the strip without a bump of a rail was up to
46 um wide, which gave about 20 mV at the edge. The analysis also feeds each tile's whole current at
the middle of each of its ten M5 straps per rail, so that 3.8 mA per strap ran along 0.12 um of M5
(3.9 ohm per um) to the nearest via stacks, which stood up to 5 um away, and through stacks of about
20 cuts. We centred the bump rows up the die, widened M9 to 2.0 um, made M8 0.6 um stripes every
3.4 um per rail (a stack is then no taller than M6 allows, which also removes the 665 M6.W.2 markers),
set the top's M5 straps every 5.4 um, and placed a VDD and a VSS stripe 0.85 um either side of the
tiles' middle.

====================================  ==========  ==========  =======================================
layout                                VDD         VSS         run
====================================  ==========  ==========  =======================================
bumps from the corner, M8 1.6/10 um   3.15%       4.61%       top-ir1 (commit 7fddae5)
centred rows, M9 2.8, M8 0.6/3.0 um   within 2%   2.38%       top-ir2 (not committed, M9 over 2 um)
final grid                            2.215%      2.451%      top-signoff (commit 6e47869)
final grid, grid nodes only           0.72%       0.95%       top-signoff, tile pin nodes left out
====================================  ==========  ==========  =======================================

On the final grid the drop on the top's own grid is below 1% for both rails, and the whole remaining
figure is at the node where the analysis feeds a tile: 15.5 mV (VDD, lane 7) and 17.2 mV (VSS, lane 1).
That node's drop is the tile's own M5 straps carrying the tile's whole current from their middles,
which the tile's own run already counts in its 0.30% from the stack landing points. The row in
signoff/pending says so; the summed check of both levels (0.298% + 2.451% for VSS) stays within the
requirement's 3%.

DRC and LVS passed on the final grid (run top-drc3, the deck on 292 of the die's 1,458 windows, and
again in the whole run); rtl, equiv and crossings passed in run top-rtl4 after the configuration fix
below.

Whole run of the top (run top-signoff, commit 6e47869, about 2 hours):

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  routing      rules/Lef58EolKeepOut/M4: 50
    FAIL  ir           drop/VDD: 2.215 % (at most 2); drop/VSS: 2.4511 % (at most 2)
    FAIL  electrical   slew/func/SS, slew/shift/SS: 12 pins over, 0.3359 ns (at most 0.32)
    ERROR record       runs/signoff.csv has no row for rx_cluster
    figures: setup_slack_ns=0.065016 hold_slack_ns=0.00331 power_mw=299.8 cell_area_um2=11843
    SIGNOFF FAIL rx_cluster: 23 passed; failed: equiv, rtl, crossings, routing, ir, electrical, record

equiv, rtl and crossings failed on the configuration of that run: [[inserted]] named the tiles' scan
pins, which it does not take, and a crossing entry for the tiles' scan outputs matched nothing once the
tile chains headed the top's chains. With both removed, the three checks passed on the same layout in
run top-rtl4 (equiv 6 of 6, rtl 6 of 6, crossings 7 of 7). The other misses stand in signoff/pending:

- routing: 25 top wire ends on M4 beside the tiles' edge pins break the end-of-line keep-out rule
  against the tile's abstract, which the router did not report. An ECO that reroutes those nets is
  the fix and is not yet made.
- electrical: the scan-enable tree's leaf buffers drive 24 loads each, and 12 pins at the far end of
  one group in lane 6 see 336 ps against Liberty's 320 ps.
- ir: read at the tiles' feed nodes, as described above; the summed check of both levels passes.
- record: the run was made without --record.

The flow's final report of this layout read setup +49.8 ps and hold +5.1 ps against sign-off's +65.0
ps and +3.3 ps. Our flat timing of both levels on it read setup +24.4 ps and hold +2.1 ps in function
mode, which leaves about 1 ps less hold inside the tiles than the tiles' own run.

Top, third pass
---------------

This machine started with an empty build folder, so both levels were built again from commit df36643.
The GDS merge now writes no dates into the file's header, and two merges of the same tile gave the same
bytes. The tile's whole run on that build (run tile-signoff2, --record) gave SIGNOFF PASS with the
same figures as run tile-signoff.

End-of-line markers at the tiles' test pins. Our own look with the router's checker on boxes around
each tile's east edge (not a sign-off run) placed the markers at both corners of the inner edge of
the scan_en and scan_in pins, where the top's wire ends. The tile's abstract lists the metal of nine
pins a second time as an obstruction of exactly the pin's size, so the wire ended on an obstruction.
The views step now drops obstructions that lie wholly inside a pin shape of the same layer (7 on M4,
2 on M5; obstructions that reach beyond a pin stay whole). The same look on the rebuilt top found
no marker at any tile pin, and sign-off's routing check passed in the whole run below.

Scan-enable slew. Both modes hold scan_en constant, so the sizing for area ahead of detailed routing
saw no slack on its tree and put 160 of the 572 BUFx4 on BUFx2 and delay cells; a leaf of lane 6 on a
delay cell gave 336 ps at 12 scan flops against Liberty's 320 ps. A first fix kept the tree from the
stitch stage on (commit 5166103), which also kept the route stage's repair from buffering the tree's
long upper nets: sign-off's electrical check then read 2.6 ns at the second level's buffers (run
top-q1, stopped once read). The route stage now holds the 572 buffers through its first repair,
which may still buffer their nets, and then keeps the whole tree (1,349 buffers) from later sizing.
Electrical then passed in both modes at every corner (run top-q3, made on a build from the working
tree before it was committed unchanged as commit 1190ba0; run top-ir5 likewise).

Drop, read again with sign-off 1.6d (run top-ir5): 2.215% VDD and 2.451% VSS, as before, each at the
node where the analysis draws a tile's current from the middle of its M5 straps. The tile's own run
feeds the tile over those straps as its pins, so neither level's analysis models the current entering
the strap along its length between the top's via stacks. The two rows stay open with 'tool:', and our
summed check (2.513% VDD, 2.738% VSS) stands in against the 3% limit.

Whole run of the top (run top-signoff2, commit d97f76f, --record, 2 hours 1 minute):

::

    PASS  slack        36 of 36 items passed, 2724 s
    PASS  clocks       16 of 16 items passed, 6298 s
    PASS  electrical   13 of 13 items passed, 2721 s
    PASS  drc          3 of 3 items passed, 2450 s
    PASS  lvs          7 of 7 items passed, 2215 s
    PASS  routing      6 of 6 items passed, 7254 s
    PASS  mutants      2 of 2 items passed, 1948 s
    PASS  levels       1 of 1 items passed
    OPEN  ir           0 of 2 items passed, 7086 s
            fail drop/VDD: 2.215 % (at most 2), 15.5 mV at lane[7].u_tile (494.277, 95.575)
            fail drop/VSS: 2.4511 % (at most 2), 17.2 mV at lane[1].u_tile (121.022, 95.315)
    figures: setup_slack_ns=0.06402 hold_slack_ns=0.001581 power_mw=299.91 cell_area_um2=11858
    SIGNOFF OPEN rx_cluster (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup is closest at pass_in[536] into its first flop (+64.0 ps at SS); hold is closest at the fast
corner on a scan link from lane 6's lock register into the configuration block (+1.6 ps), in both
modes. The flow's final report of this layout read setup +50.7 ps and hold +5.0 ps. Our own checks on
it: flat timing across both levels, function mode setup +24.4 ps and hold +1.6 ps, shift mode +284.5
ps and +5.4 ps; SLVT 0%; pass-through structure 1,280 of 1,280 bits; tile stage slack all positive;
summed IR as above.
