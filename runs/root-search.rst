Root search and the layouts at the new size
===========================================

The root search (Plan of the receive cluster, section "Root search") changed the tile, and with it the
top's outline. These are the runs that decided its structure and the new layouts, newest last.

Flat evaluation, congested (run tile-root-flat). The first RTL evaluated the locator at 109 positions
as one flat network of 28,557 cells, and the tile came to 69,332 synthesized cells. Placement met setup
by 31.6 ps, but global routing on M2 to M5 overflowed:

::

    [WARNING GRT-9012] 54% of the die asks for more than detailed routing can fill, up to 254% near
    (17.1, 47.9) um.

The root search's cells took the south half of the tile at about 45% of its area, and the horizontal
gcells there asked for 32 to 37 tracks where 17 to 24 were free. Two placement trials on the same netlist
showed that this was not a placement problem: with routability-driven placement the overflow covered
59% of the die, and with a lower density target as well 62%. The flat network shares XOR terms across
all 109 positions, so its intermediate nets span the whole search.

Groups of eight (run tile-root-groups). The positions are built in 14 groups that keep their borders in
synthesis (rtl/tile/root_group.v), so that terms are shared within a group only. A trial synthesis of
one, four and eight positions gave 357, 353 and 337 cells a position, and the tile came to 76,772 cells.
Global routing then ended with no overflow at the same 66% utilization, and placement met setup by 21 ps.

=====================  =========  ==============  =================  ===========================
evaluation             cells      placement WNS   global route       routed
=====================  =========  ==============  =================  ===========================
flat                   69,332     +31.6 ps        54% of die over    not routed
groups of eight        76,772     +31.1 ps        no overflow        setup +6.3 ps, hold +6.8 ps
=====================  =========  ==============  =================  ===========================

Tile width. A first layout at 64.8 um gave a tile of 64.8 x 210.33 um and top bands of 18.9 um. The
width was raised to 67.5 um so that the top keeps bands of about 25 um (Plan, section "Floorplan"); the
tile is then 67.5 x 201.96 um.

Tile sign-off on that layout (run tile-signoff3, not recorded). Every check passed but two:

::

    FAIL  clocks       8 of 10 items passed, 584 s
            fail slew/func/TT: 96.809 ps (at most 60), u_root_search.root_q[48]$_DFF_P_/CLK; 105 of 2842 pins over
    FAIL  record       7 of 15 items passed, 0 s

The record check compares with the figures recorded for the old tile and needs a recorded run of the new
one. The clock slew came from the tile's clock gate copies: their patches were made of equal counts of
registers in bands by height, and over the root search, where registers are sparse, a patch of 24 spread
over 80 um. The patches are now made by halving the longer side of a box until it holds at most 24
registers within 15 um (179 copies against 118), and the worst clock pin slew at the typical corner,
read in the flow, went from 63.8 to 47.4 ps.

Top at the new outline (runs top-newsize1 and top-newsize2). The top derives its outline from the tile's
abstract: 657.072 x 328.590 um, lane pitch 77.760 um, channels 10.260 um, bands of 25.92, 24.84 and
24.75 um. Its chains would have held about 1,020 flops with the tiles' 710 or 711, so the top has 40 scan
ports. The first routed top missed setup on one path only:

::

    lane[0].u_tile/scan_in[3] (dec_tile)  970.1 1029.3  -59.2 (VIOLATED)

The chain's port stood on the east edge and lane 0's tile at the west end, about 600 um away, where ten
repeaters took 415 ps. The ports of each tile's chains now stand on the south edge in the channel east of
the tile, and the second layout met setup by 0.4 ps and hold by 2.0 ps in the flow's final report.

ECO stage. Both levels now have an ECO stage on the routed database (flow/LEVEL/eco.tcl), which reads
setup and hold on extracted wires and repairs only where a check misses its margin. On the second top
it took hold from 2.0 to 8.0 ps (172 cells added, 542 resized). Sign-off's timing checks of that layout
(run top-t1, slack, electrical, clocks, corners, parasitics) read setup +142.6 ps and hold +5.1 ps, the
hold on pass_in[6] into its first flop at the fast corner, 2.9 ps below the flow's own.

Drop (run top-ir6, on the second top). The tile's straps of 0.312 um (two steps up M5's width table from
0.12 um) brought the drop at the tiles' feed nodes within the top's 2% share:

::

    PASS  ir           2 of 2 items passed, 2482 s
    VDD: Worstcase IR drop: 7.35e-03 V   Percentage drop  : 1.05 %
    VSS: Worstcase IR drop: 8.64e-03 V   Percentage drop  : 1.23 %

===========  ================  =================  =================
rail         top-signoff2      top-ir6            share
===========  ================  =================  =================
VDD          2.215%            1.051%             2%
VSS          2.451%            1.234%             2%
===========  ================  =================  =================

The lumped feed node is therefore no longer a cause of a miss, and both 'tool:' rows left the pending
list. Power in the same run: 337.07 mW, each tile counting 23.73 mW.

Flat timing. Our flat timing of both levels read hold at the pass-through's inputs 5.8 ps below zero
where the top's own view read +8.0 ps, because it read the source constraints in the flat design, whose
port budgets then count from a mean clock arrival that takes in the tiles' registers. It now reads the
top's hand-off constraints, whose budgets count from the named register of the top's own view. The ECO's
hold margin was raised to 14 ps before that cause was found, and it stays: on the final layout its hold
repair took the flow's setup from +8.2 to +1.9 ps (at the flit outputs), where sign-off's view of the
same kind of layout read setup +142.6 ps.

Final layout (run final-layout, the flow of commit 0bd9b67 from a fresh clone, 9 minutes 41 seconds).
The tile came out byte for byte as in the working build (its GDS compared equal).

=============  ==============================  ===============================================
level          ECO                             flow's final report
=============  ==============================  ===============================================
dec_tile       setup -2.0 to +12.5 ps, 1 cell  setup +12.5 ps, hold +5.6 ps, no router marker
               resized
rx_cluster     hold 4.2 to 14.0 ps, 1,240      setup +1.9 ps, hold +14.0 ps, no router marker
               cells added, 3,644 resized
=============  ==============================  ===============================================

Own checks on it, run in the same clone: flat timing, function mode setup +1.8 ps and hold +9.4 ps,
shift mode +222.6 and +11.5 ps; SLVT 0%; pass-through 1,280 of 1,280 bits; tile stage slack positive at
every stage of the routed tile, the least +14.1 ps at the root search's flags:

::

    PASS stage.root_search_terms 36.3 ps at 174 registers, cycle 34-38
    PASS stage.root_flags 14.1 ps at 109 registers, cycle 35-39
    PASS stage.root_count 20.2 ps at 5 registers, cycle 36-40
    PASS stage.verdict_and_output 72.6 ps at 88 registers, cycle 41
    PASS stages_cover_registers 2842 of 2842 registers

Floorplan and scan targets 11 and 21 passed; scan shift 46 and four-state 22 passed; the four
equivalence proofs equivalent.

Whole runs. The tile gives SIGNOFF PASS (run tile-signoff4, recorded; setup +15.1 ps, hold +6.2 ps,
23.74 mW). The top's whole run on the layout of commit f4495aa (run top-signoff3) passed size, structure,
equiv, design, rtl, bench, gatesim, coverage, grid, mutants, drc, lvs, placement, parasitics, electrical,
slack and corners, and failed crossings:

::

    fail synchroniser/u_config.config_acknowledge*: ... stage 1 of 2 (u_regs.lane[1].u_locked_sync.u_stage1)
    must feed one flip-flop of its own clock and nothing else, and feeds scan_out[39], ...

It was stopped there. The register chain's end was swapped (commit a927928, run final-layout2: setup
+3.7 ps, hold +14.0 ps, no router marker; floorplan, scan shift and equivalence pass), but the crossing
check of that layout (run top-cross) found the chain ending on lane 2's first stage. The last commit
moves the chain's last flop that is no first stage to its end; its stitch stage ran, nothing after it.

One make signoff from a fresh clone
-----------------------------------

Run signoff-run6 is `make signoff` in a fresh clone of commit 15d65de, with an empty build folder. The
commit's fix of the register chain holds: the top's chain 39 now ends on ``u_regs.lane[4].u_locked_sync.u_stage2``
(traced from ``scan_out[39]`` through its output buffers in the final netlist), and sign-off's crossings
check passed on that layout, first alone (run top-cross2, ``--only crossings``) and then in the whole
run. Both levels were rebuilt to GDS in about 10 minutes.

The tile's whole run gave SIGNOFF PASS with the lock compared (26 passed; setup +15.1 ps, hold +6.2 ps
at FF, 23.74 mW, drop 0.285% VDD and 0.278% VSS, 36 of 147 DRC windows). Its figures equal those of run
tile-signoff4, as the layout is the same.

The top's whole run passed these checks, in this order, before it was ended:

::

    PASS  lock, size, structure, design, equiv, rtl                      (first 189 s)
    PASS  bench        16 of 16 items passed, 1154 s
    PASS  gatesim      24 of 24 items passed, 1422 s
    PASS  coverage     3 of 3 items passed, 1477 s
    PASS  placement    4 of 4 items passed, 1637 s
    PASS  crossings    7 of 7 items passed, 2085 s
    PASS  grid         7 of 7 items passed, 2509 s
    PASS  drc          3 of 3 items passed, 3052 s   (436 of 2178 windows)
    PASS  power        4 of 4 items passed, 3082 s
    PASS  mutants      2 of 2 items passed, 3106 s   (survivors 6, 13, 18; 92, 109)
    PASS  parasitics, electrical, slack, corners     3914 s
    PASS  ir           2 of 2 items passed, 4271 s

The slack check's reports give setup +11.3 ps at SS and hold +5.9 ps at FF in function mode (shift mode
+238.1 ps and +5.9 ps). During the timing audit that came next, a CI run was started beside it to
measure CI's time; the sign-off process had grown to 35 GB, and the kernel killed it when memory ran out
(``Out of memory: Killed process ... (python3) ... anon-rss:35110932kB``). It wrote no report.json and
no verdict, so this is no sign-off. The CI run was stopped too.

make signoff went on to our own checks: SLVT share 0%, pass-through 4 of 4, stage slack 16 of 16 (least
+14.1 ps, root flags), flat timing (function +9.1 ps setup, +9.3 ps hold; shift +230.4 ps, +11.8 ps),
scan shift, four-state, equivalence and floorplan (21 of 21: 40 chains, longest 917) passed. The summed
drop failed, as a check must when its input is missing:

::

    FAIL rx_cluster - cannot read: [Errno 2] No such file or directory: 'build/signoff/rx_cluster/report.json'

The invocation ended ``make signoff: missed signoff-rx_cluster own-checks, 5 passed, 2 failed``.

The checks that the whole run had not finished were then run on the same build with ``--only`` (run
signoff-run6-rest: clocks, sdc, constrained, exceptions, routing, lvs, macros, levels, goals, faults),
and the drop again on its own (run signoff-run6-ir), each alone in memory but for the other.

Run signoff-run6-ir passed (``PASS ir 2 of 2 items passed, 2323 s``): 1.052% VDD and 1.236% VSS at the
top. With the tile's figures of run signoff-run6, our summed drop passes:

::

    PASS VDD 1.336% (dec_tile 0.285% + rx_cluster 1.052%)
    PASS VSS 1.514% (dec_tile 0.278% + rx_cluster 1.236%)

Run signoff-run6-rest passed lvs (``PASS lvs 7 of 7 items passed, 1594 s``). Its clocks, sdc,
constrained, exceptions, routing, macros, levels, goals and faults checks had not ended after 80
minutes when the work was landed, and were stopped with it: they are not judged on this layout.

The whole top run, alone on the machine
---------------------------------------

Run signoff-run8 is `make signoff` in a fresh clone of commit 80352ee (the commits after 15d65de change
no input of the layout), with an empty build folder, and nothing else on the machine but one short
bench probe in its first 21 minutes (below). An earlier invocation of the same commit (signoff-run7)
was ended with everything on the machine when the machine was stopped, during the tile's run; nothing
of it was kept. Both levels were rebuilt to GDS in about 13 minutes; the top's slack figures equal those of run
signoff-run6 (setup +11.3 ps at SS, hold +5.9 ps at FF).

The tile's whole run gave SIGNOFF PASS with the lock compared (26 passed in 882 s; figures as in run
signoff-run6). The top's whole run passed these checks, in this order:

::

    PASS  lock, size, structure, design, equiv, rtl, crossings           (first 489 s)
    PASS  bench        16 of 16 items passed, 1574 s
    PASS  placement, gatesim, coverage                                   2357 s
    PASS  mutants      2 of 2 items passed, 5393 s   (survivors 6, 13, 18; 92, 109)
    PASS  lvs          7 of 7 items passed, 5556 s
    PASS  parasitics, electrical, slack, corners                         6015 s
    PASS  power        4 of 4 items passed, 6378 s
    PASS  grid         7 of 7 items passed, 6777 s
    PASS  drc          3 of 3 items passed, 6873 s   (436 of 2178 windows)
    PASS  macros       11 of 11 items passed, 10739 s
    PASS  ir           2 of 2 items passed, 15622 s  (1.052% VDD, 1.236% VSS)
    FAIL  routing      5 of 6 items passed, 17313 s
    ERROR clocks, sdc, constrained, exceptions                           14926 s
    PASS  levels, goals
    SIGNOFF FAIL rx_cluster (not signed off): 24 passed; failed: routing, clocks, sdc, constrained, exceptions

Setup +11.3 ps at SS and hold +5.9 ps at FF (function mode), power 334.06 mW with each tile at the
23.74 mW of its own run, coverage 99.7% of lines and 98.7% of branches, mutants 27 of 30 and 18 of 20
with the survivors of run signoff-run6.

The four ERROR items are one time-out:

::

    error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out);
    see .../rx_cluster/timing/shift/SS/audit.log

The function mode's audit ran from 22:04 to 23:03 on the machine's clock; the shift mode's started at
23:18 and was stopped at the 60-minute mark, its table by then as long as the function mode's whole
one. The top's configuration now sets patience to 8 (commit def3a0f).

The routing check's 14 markers are all of one kind, at the tile pin in_data[31] of lanes 0 and 2 to 7:

::

    Lef58EolKeepOut/M5: inst:lane[0].u_tile and net17258 at 76.704 28.289 um
    Lef58EolKeepOut/M5: inst:lane[0].u_tile and net17258 at 76.728 28.289 um
    ...
    Lef58EolKeepOut/M5: inst:lane[7].u_tile and net20185 at 621.048 28.289 um

The tile's abstract has the pin as ``RECT 43.872 0 43.896 0.192`` on M5 and, among its obstructions,
``RECT 43.872 0.192 43.896 0.227`` on M5: the tile's own wire, 0.035 um long, that continues the pin.
The markers' boxes are that obstruction's two long edges. Of the tile's 950 pin shapes, two have an
obstruction of their layer and width that continues them (in_data[31] and in_data[74], the latter
1.093 um long, with no marker). The flow's own router check of the final database gave no marker
(build/rx_cluster/final_drc.rpt). The fix belongs in the views step, which already drops obstructions
that lie wholly inside a pin of their layer: a pin shape should take in an obstruction of its layer and
width that continues it. It changes the tile's abstract and needs the top routed again; it is listed in
signoff/pending until then.

make signoff went on to our own checks, which all passed: SLVT share 0%, pass-through 4 of 4, stage
slack 16 of 16 (least +14.1 ps, root flags), summed drop (1.336% VDD, 1.514% VSS), flat timing (function
+9.1 ps setup, +9.3 ps hold; shift +230.4 ps, +11.8 ps), scan shift, four-state, equivalence and
floorplan (21 of 21: 40 chains, longest 917). The invocation ended
``make signoff: missed signoff-rx_cluster, 6 passed, 1 failed``.

Each mode's timing audit is one timer session on one thread, after the mode's timing reports. The run's
own process held about 17 GB in every sample taken, and the machine had at least 14 GB free in each.

Bench probe. The top bench's compile by the sign-off's simulator build is the longest step of CI's
function lane; its largest C++ function is the bench's vector loader, whose constant loops the compiler
unrolls. A copy of the bench with those 15 loops kept rolled (Verilator's unroll_disable comment) passed
sign-off's bench check (``--only bench``, 16 of 16, 1,261 s, beside the layout and the tile's run), but
the time could not be compared with an unchanged bench under the same load, so the change was not
taken.

The tile's pins over its own metal
----------------------------------

Commit 98c037a answered the 14 end-of-line markers of run signoff-run8 in the views step: a pin of the
tile's abstract took in an obstruction of its layer and width that continued it in line, read as the
tile's own wire. Commit 150da71 made the ECO stages save their database ahead of each extraction.

Run signoff-run9 was that layout's `make signoff-layout` and whole top run in the clone of run
signoff-run8, ended with everything on the machine when the machine was restarted, before any verdict;
nothing of it was kept.

Run signoff-run10 is `make signoff` in a fresh clone of commit 150da71 with an empty build folder, alone
on the machine. Both levels were rebuilt to GDS in about 8 minutes. The tile's abstract step extended 12
pins (in_data[31], in_data[74] and ten scan and test pins on M4). The flow's ECO reports: tile routed
setup -2.0 ps, hold +5.6 ps, after the ECO +12.5 / +5.6 ps (1 cell resized); top routed +6.6 / +3.7 ps,
after the ECO +6.6 / +14.0 ps (1,373 cells added, 5,659 resized). The tile's whole run gave SIGNOFF PASS
(26 passed in 606 s, the lock compared, setup +15.1 ps, hold +6.2 ps). The top's whole run passed lock,
size, structure, equiv, design, rtl, bench (1,245 s), coverage, gatesim, grid, placement, crossings, drc
(436 of 2,178 windows), mutants (3,322 s; survivors 6, 13, 18, 92, 109, as before), power, parasitics,
electrical, slack, corners, macros, and then, with every time-out taken eight times over, exceptions,
clocks, constrained and sdc (all four at 8,186 to 8,190 s; the function mode's timing audit ran from 04:35 to 05:07 on the
machine's clock, the shift mode's from 05:13 to 05:44), and ir (8,516 s). It failed lvs:

::

    fail opens: 3 of 100185 nets open: _1736_ (lane[2].u_tile/scan_out[0] on M4 at 255.756 219.948 um
    does not reach max_length52173/A), net63731 (lane[3].u_tile/scan_in[2] on M4 at 333.516 98.748 um
    does not reach load_slew66004/Y), net40136 (lane[4].u_tile/scan_in[3] on M4 at 411.276 78.588 um
    does not reach rebuffer40136/Y)

The top's wire of _1736_ ends in a VIA45 at (255.516, 219.948), 0.336 um inside lane 2's tile, on the
extended part of the abstract's pin (66.84 to 67.5 um of the tile, where the tile's own pin is 67.308 to
67.5 um). The tile has no metal there: its net scan_out[0] has on M4 only 67.308 to 67.5 um, and the
obstruction that the views step took for the tile's wire is the abstract writer's growth of the pin's
own shape (an abstract written with no growth of shapes, bloat factor 0, shows only the pin's metal on
that track). lvs traces the top's metal to the tile's pin shapes in its GDS, which were never grown, so
the three wires that land on the grown part are open. The check of the tile's pin and its obstruction
was made on the abstract alone, and the abstract's growth of shapes was not looked at.

The run was stopped during its routing check, its last, once that cause was found, to free the machine
for the fixed layout: the routing verdict of that layout, which the fix replaces, was not waited for.
make signoff's own checks did not run.

The fix (commit 62f8f89) grows the pin in the tile's database, from the metal as drawn. The finish
writes an abstract with no growth of shapes, whose obstructions are the tile's metal merged into
rectangles, and each signal pin takes in the run of rectangles of its layer and exact width that
continue it in line (metal that touches a pin is the pin's net, in a layout with no short). Six pins
grow: clk (M5, to 11.411 um from the edge), in_data[31] (M5, to 0.227 um, the wire and its via's
enclosure), in_data[74] (M5, to 1.043 um), in_data[76] (M5, to 0.227 um), scan_en and test_mode (M4,
from 66.121 and 61.945 um to the east edge). The pin's second shape goes into the DEF, the GDS and the
abstract alike, and the views step again only drops obstructions that lie inside a pin (4 on this
abstract). Run tile-pins1 (`--only lvs,routing,drc` on the new tile) passed all three. The top, rebuilt
on the new abstract: routed setup +7.5 ps, hold +5.4 ps, after the ECO +3.4 / +14.0 ps (1,140 cells
added, 4,360 resized), router DRC 0. Run top-pins1 (`--only lvs,routing` on it, started beside the
whole run of signoff-run10) was killed by the kernel when the machine ran out of memory (its own
process had 25 GB), before any verdict.

Run signoff-run11 is the whole recorded run of each level on commit 62f8f89, the tile's and then the
top's, each started by hand as make signoff starts it, then our own checks. Its clone's build folder
took the tile's stages up to the ECO from the fresh-clone build of run signoff-run10 (the same inputs,
so the same content), and rebuilt the tile's finish, GDS and views and the whole top from synthesis.
The tile gave SIGNOFF PASS (26 passed, the lock compared, setup +15.1 ps, hold +6.2 ps, the same
figures as before). The top's run passed lvs (7 of 7, 2,875 s) and failed electrical:

::

    fail slew/func/SS: 3 pins over; worst lane[0].u_tile/test_mode 0.3523 ns (at most 0.309),
    load_slew68165/A 0.3523 ns (at most 0.32)
    fail slew/shift/SS: 3 pins over; worst lane[0].u_tile/test_mode 0.3523 ns (at most 0.309), ...

The net is lane 0's test_mode: a HB1xp67 (rebuffer2749, built so before the clock tree) drives the
tile's pin (10.4 to 11.4 fF in the tile's model) and one buffer, 15 fF in all. Both modes hold
test_mode at a constant, and the flow's timer then gives the net no slew at all, so no repair saw it,
while sign-off's electrical check reads the slew on held nets too. The flow's own timer with the two
test ports' case analysis lifted reads the same pins at 360 ps. The scan enable's tree had the same
blindness and was already kept as built; test_mode's tree was not.

The top's run ended at 8,363 s in SIGNOFF FAIL, 27 passed (setup +8.8 ps, hold +7.0 ps, power
334.03 mW, ir, drc, mutants 27 of 30 and 18 of 20, coverage 99.7% and 98.7%, the four timing audits,
macros, levels, goals). Besides electrical, routing failed one item only:

::

    fail pending/rules/Lef58EolKeepOut/M5: nothing fails under the pending row
    rx_cluster:routing:rules/Lef58EolKeepOut/M5: remove the row

No end-of-line marker is left at the grown pins, and the row is removed from signoff/pending. Our own
checks of the layout all passed: SLVT 0%, pass-through 4 of 4, stage slack 16 of 16 (least +14.1 ps,
root flags), floorplan, flat timing (function +3.5 / +9.4 ps, shift +348.1 / +11.9 ps), scan shift,
four-state, equivalence, and the summed drop (1.346% VDD, 1.513% VSS).

The fix (commit fe2af13): the top's route stage runs its electrical repair with scan_en and test_mode
free, as sign-off reads them, then keeps both ports' trees as repaired; the final report lists slews
and loads once more with both ports free. On the rebuilt top the flow reads no slew or load over its
limit with the ports free (worst 243.9 ps, at a pass-through register); the repair added about 1,000
buffers to the scan enable's nets (2,380 buffers kept in its tree, 63 in test_mode's); routed setup
+17.3 ps, hold +3.4 ps, after the ECO +15.0 / +13.8 ps (1,251 cells added, 5,588 resized), router DRC
0. Our own checks on it all passed but the summed drop, which needs a top run's report and was not run:
SLVT 0%, pass-through 4 of 4, stage slack (least +14.1 ps, root flags), floorplan, flat timing
(function +14.1 / +8.9 ps, shift +341.8 / +11.4 ps), scan shift, four-state and equivalence. Run top-slew1 (`--only
electrical,lvs` on it): lvs passed (7 of 7, 1,047 s) and
electrical passed (13 of 13, 1,961 s); it ran beside the whole top run of signoff-run11. Run top-slew2
(`--only slack,corners,drc`, beside the same run) passed all three: setup +19.2 ps at SS and hold
+4.5 ps at FF (the least slacks in sign-off's slack reports, and its figures line), drc on 436 of
2,178 windows. Routing, ir, power and the timing audits have not been run on this layout.

Signed off from a fresh clone
-----------------------------

Run signoff-run12 is `make signoff` in a fresh clone of commit eebb6f7 (whose layout inputs are those
of commit fe2af13) with an empty build folder, alone on the machine but for one query of the flow's
timer and two reads of the parasitics files after the top's slack check had passed (below). It ran from 09:21 to 12:33 UTC, 3 h 12 min in all:
both levels rebuilt to GDS (the tile's stages 176 s, the top's 261 s), the tile's whole recorded run
(605 s), the top's (9,693 s), and our own checks. The flow's figures equal those of the build of run
top-slew1: top routed setup +17.3 ps, hold +3.4 ps, after the ECO +15.0 / +13.8 ps (1,251 cells added,
5,588 resized), the scan enable's tree 2,380 buffers, test_mode's 63.

The tile gave SIGNOFF PASS (26 passed, the lock compared): setup +15.1 ps at SS, hold +6.2 ps at FF,
power 23.74 mW, drop 0.285% on VDD and 0.278% on VSS, drc on 36 of 147 windows. The top gave:

::

    PASS  lock, size, structure, design, equiv, rtl                          (first 195 s)
    PASS  placement    4 of 4 items passed, 1094 s
    PASS  bench        16 of 16 items passed, 1145 s
    PASS  crossings, gatesim, grid, coverage                                 1526 s
    PASS  lvs          7 of 7 items passed, 2391 s
    PASS  macros       11 of 11 items passed, 2985 s
    PASS  mutants      2 of 2 items passed, 3410 s   (survivors 6, 13, 18; 92, 109)
    PASS  drc          3 of 3 items passed, 3856 s   (436 of 2178 windows)
    PASS  parasitics, electrical, slack, corners                             4059 s
    PASS  exceptions, clocks, constrained, sdc                               8168 s
    PASS  power        4 of 4 items passed, 8409 s
    PASS  ir           2 of 2 items passed, 9172 s   (1.051% VDD, 1.234% VSS)
    PASS  routing      6 of 6 items passed, 9693 s
    PASS  levels, goals
    SIGNOFF PASS rx_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +19.2 ps at SS and hold +4.5 ps at FF (function and shift mode alike at FF), power 334.99 mW
with each tile at the 23.74 mW of its own run, coverage 99.7% of lines and 98.7% of branches, mutants
27 of 30 and 18 of 20 with the survivors of the earlier runs. make signoff's own checks all passed
(7 of 7): SLVT share 0%, pass-through 4 of 4, tile stage slack 16 of 16 (least +14.1 ps, root flags),
summed drop 1.336% VDD and 1.513% VSS, flat timing (function +14.1 / +8.9 ps, shift +341.8 /
+11.4 ps), scan shift 46 of 46, four-state 22 of 22, the four equivalence proofs, and the floorplan
targets of both levels (11 and 21). signoff/pending was empty, so nothing was excused.

Where the top's least hold comes from. Sign-off's least hold at FF (+4.5 ps) is about 9 ps below the
flow's after its ECO (+13.8 ps). The path is a scan path of lane 6 that function mode times too
(lane[6].u_front.rx_data_q[78] to the SI pin of lane[6].u_front.reset_local_n). The flow's timer, run on
this build's database and SPEF with both corners loaded as the report stage loads them, reads the same
path at +14.4 ps. The data arrivals differ by 2 ps; the capture clock is the difference: sign-off has it
at 342.2 ps, the flow at 330.4 ps, the launch clock 290.3 against 288.1 ps. Most of it (6.6 ps) is in
one stage of lane 6's gated tree (clkbuf_3_2_0__2910_ with the wire into it), whose driver's net
sign-off's extraction reads at 33.5 fF and the flow's at 31.2 fF. Over all nets sign-off's extraction
reads less than the flow's (148.0 against 157.2 pF in all), but not uniformly: over the 1,077 clock
tree nets above 2 fF sign-off's capacitance is 0.78 to 1.03 times the flow's (10th to 90th
percentile, median 0.86), so the skew between two branches can come out either way. Both extract with
the kit's rules; the flow's extractor writes 586,367 coupling capacitors for the top, sign-off's
870,232. The flow's hold margin of 14 ps at its ECO covered the difference here; a closer figure would
need sign-off's own extraction in the flow, which was not tried.

The kit's two fast RVT simple-gate libraries (dated 211120 and 250407), of which the tile's fast views
read both, have identical text once decompressed (compared here with diff), so those views' delays are
the same whichever of the two stands.
