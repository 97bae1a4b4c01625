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
