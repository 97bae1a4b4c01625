Integration notes for the receive cluster
=========================================

The receive cluster (rx_cluster) is a hard macro of eight FEC receive lanes for the switch die. Lane
beats from the SerDes enter on the south edge, corrected flits leave for the link layer on the north
edge, and the register port is on the west edge. The neighbouring transmit cluster's 1,280-bit bus
crosses the macro from north to south through two register stages. Each lane has a decoder tile
(dec_tile), hardened once and placed eight times, and a 64x256 SRAM. The macro routes on M1 to M7, and
its power grid is on M8 and M9 with the supply pins on M9.

This note is what a chip team needs to place, feed, time and test the macro. The behaviour at the ports
and the register map are in the Interface of the receive cluster, and the reasons behind the floorplan
and budgets are in the Plan of the receive cluster.

Views
-----

``make views`` writes the hand-off views of both levels from the last routed layout into
``build/views/rx_cluster/`` and ``build/views/dec_tile/``. The tile's views are needed for flat timing
and for LVS of the tiles inside the macro.

=================================  ======================================================================
file                               contents
=================================  ======================================================================
``LEVEL.gds``                      layout, merged with the kit's cells (and, at the top, the tile's GDS)
``LEVEL.lef``                      abstract, with the obstructions that only repeat a pin shape removed
``LEVEL.v``                        routed netlist
``LEVEL_slow.lib``                 timing model at SS (0.63 V, 100 C), one corner per session
``LEVEL_typical.lib``              timing model at TT
``LEVEL_fast.lib``                 timing model at FF
``LEVEL_slow.spef`` and others     parasitics, the same extraction for the three corners, since the
                                   kit has one set of extraction rules
``LEVEL_func.sdc``                 function mode constraints, written back by the timer
``LEVEL_shift.sdc``                scan shift constraints, written back by the timer
``dec_tile_stage_slack.rpt``       the routed tile's setup slack at SS by decoder stage
``rx_cluster_latency.rpt``         decode latency of every lane and the pass-through latency, from the
                                   top bench's runs in sign-off
``MANIFEST``                       every view with its size and SHA-256, the commit, and each level's
                                   sign-off verdict that the views were written after
=================================  ======================================================================

``make views-check`` reads every view back with the tool that would use it: both netlists link, every
SPEF, SDC and Liberty file reads with no warning, each level's LEF and GDS agree on the die and on every
pin's name, layer and place (within 2 nm), and each timing model is compared with the timer's figures
from the level's netlist and SPEF on every port arc at SS, TT and FF. A model may be pessimistic by
up to 20 ps and optimistic by at most 2 ps, since more would hide a violation from the level above.
``make views-selftest`` breaks one copy of each kind of view and sees the check fail. On a copy of the
build of run signoff-run14 (run views2) the models came out as follows (model less netlist, in slack, so
a negative figure is pessimistic; never optimistic by more than 0.7 ps at a port):

======  ============  ============  ============  ============
corner  top setup     top hold      tile setup    tile hold
======  ============  ============  ============  ============
SS      -1.9 ps       -6.7 ps       -14.9 ps      -16.6 ps
TT      -1.4 ps       -5.0 ps       -8.3 ps       -11.8 ps
FF      -1.7 ps       -3.7 ps       -5.4 ps       -9.0 ps
======  ============  ============  ============  ============

The tile's larger figures are all at in_data, and fall with the corner in proportion to the clock
insertion there, which points to the derate inside the model; we have not shown that this is the cause.

Here is the stage report of the build of run signoff-run14 (nine of its 15 stages, all of which pass):

::

    stage              endpoints worst slack ps  cycle
    input_register            99           12.8  3
    syndrome                 300           47.2  4
    ribm_delta               450           42.6  5-34
    root_search_terms        174           36.3  34-38
    root_flags               109           14.1  35-39
    root_count                 5           20.2  36-40
    chien_evaluation         403           32.8  39
    inverse                  171           21.3  40
    verdict_and_output        88           72.6  41

The latency report of that run gathers the top bench's 12 runs in sign-off's bench check:

::

    path            codewords  least  greatest
    lane 0                803     44        44
    lane 1                658     44        44
    lane 2                672     44        44
    lane 3                688     44        44
    lane 4                682     44        44
    lane 5                657     44        44
    lane 6                674     44        44
    lane 7                685     44        44

    path            transfers  least  greatest
    pass-through       233010      2         2

In the tile, each signal pin's shape covers the pin net's own metal that continues it in line on its
layer and at its width, so six pins (clk, in_data[31], in_data[74] and in_data[76] on M5, scan_en and
test_mode on M4) have a second, longer shape, the same in the tile's DEF, GDS and abstract. A wire of
the next level may land anywhere on a pin's shapes and nowhere else: the abstract's obstructions may
reach past a pin where the tile has no metal, since the abstract writer grows shapes before it merges
them, and a wire that ends on such an obstruction is open in the GDS.

The SDC files source nothing. Their port delays count from a reference pin, the register whose clock
arrival lies nearest the mean of the port registers (see Clocks and port budgets). The timing models
are written from the function mode constraints without the input driving cell, and have only port to
register and register to port arcs (the macro has no path from port to port). They leave out the
exceptions: the 711 ps bounds between clk and reg_clk each way and from rst_n and reg_rst_n, and the
three hold cuts. The two reset pins therefore get plain setup arcs in the models, which at SS read up
to 469 ps (rst_n) and 120 ps (reg_rst_n) more slack than the netlist under its bound, so the chip's
constraints must keep the bound on both resets from the hand-off SDC. Paths between the two clocks and
from the resets are judged only with the netlist, the SPEF and the SDC. reg_wdata[31:16] are tied to
nothing and have no arc.

The SRAM (fakeram7_64x256) has no layout in the kit. The GDS holds it as an empty cell of its name, and
the chip team has to merge the memory's layout into it.

Outline
-------

Figures taken from a layout name the run they come from, as listed in the table of runs (Runs). The
floorplan, pins and bumps were set in run final-layout, and every layout since keeps them. The Plan of
the receive cluster derives the outline in its section "Floorplan".

=========================================  ========================  =================
figure                                     value                     run
=========================================  ========================  =================
top die, width x height                    657.072 x 328.590 um      final-layout
top core, width x height                   652.752 x 324.270 um      final-layout
tile die, width x height                   67.500 x 201.960 um       final-layout
lane pitch                                 77.760 um                 final-layout
channel between tiles                      10.260 um                 final-layout
=========================================  ========================  =================

The macro is meant to be placed unrotated (R0), with its long edges north and south, so that the lane
inputs face the SerDes and the flit outputs face the link layer. It uses every layer up to M9, with its
grid on M8 and M9 over the whole die, and its abstract has obstructions on all of them, so the chip's
wires go around it.

Pins
----

Every signal pin stands on the die edge. North and south pins are on M5 and M7 tracks, and two pins of
one layer never stand closer than two track pitches.

=====================================  ======  ==============  ========================================
pins                                   edge    layer           place
=====================================  ======  ==============  ========================================
rx_data, rx_valid                      south   M5, M7          under their lane's tile
clk                                    south   M7              middle of the edge
rst_n                                  south   M5              middle of the edge
pass_out                               south   M5, M7          spread over the whole width
flit_data, flit_header                 north   M5, M7          above their lane's tile
flit_valid, flit_sof,                  north   M5, M7          above their lane's tile
flit_uncorrectable
pass_in                                north   M5, M7          spread over the whole width
reg_clk, reg_rst_n, reg_req,           west    M4
reg_write, reg_addr, reg_wdata
reg_ack, reg_rdata                     west    M6
scan_in, scan_out of the chains        south   M5, M7          in the channel east of their tile
that start in a tile
scan_en, test_mode, scan_in            east    M4              spread over the height
of the other chains
scan_out of the other chains           east    M6              spread over the height
VDD, VSS                               face    M9              straps over the whole height
=====================================  ======  ==============  ========================================

The lane pins lie in one column per lane, with the first bit received (rx_data[80l+79]) at the west end
of the column. The ports of the four chains of lane l's tile (scan_in[4l+k] and scan_out[4l+k]) stand
in the channel east of that tile, beside the tile's own scan ports, which keeps their wires within the
function mode's port budget. Pin centres in the layout of run final-layout:

=====  ======================  ======================  ======================
lane   rx pins, x (um)         flit pins, x (um)       scan pins, x (um)
=====  ======================  ======================  ======================
0      33.228 to 99.900        33.132 to 99.996        100.956 to 109.904
1      110.988 to 177.660      110.892 to 177.756      178.716 to 187.664
2      188.748 to 255.468      188.748 to 255.516      256.476 to 265.424
3      266.508 to 333.180      266.412 to 333.276      334.236 to 343.248
4      344.268 to 410.940      344.172 to 411.036      411.996 to 420.944
5      422.028 to 488.700      421.932 to 488.796      489.756 to 498.704
6      499.788 to 566.556      499.788 to 566.556      567.564 to 576.464
7      577.548 to 644.220      577.452 to 644.316      645.276 to 654.352
=====  ======================  ======================  ======================

========================================  ==============================  =================
pin                                       place (um)                      run
========================================  ==============================  =================
clk                                       x 328.528, south edge           final-layout
rst_n                                     x 328.524, south edge           final-layout
register port                             y 83.4 to 245.2, west edge      final-layout
scan_en, test_mode, chains 32 to 39       y 16.4 to 312.2, east edge      final-layout
pass_in[0] and pass_out[0]                x 0.208                         final-layout
pass_in[1279] and pass_out[1279]          x 656.796                       final-layout
========================================  ==============================  =================

Pass-through alignment. pass_out[i] stands at exactly the x of pass_in[i], on the same layer, so the
transmit cluster's bus can run straight across the macro's outline. Even bits are on M7 and odd bits on
M5. Bit i is placed on the free track nearest to x = (i + 0.5) W / 1280, where W is the die width, which
gives a median pitch of 0.516 um and a smallest one of 0.452 um (run final-layout). The offset between
the two ends of every bit is zero in that layout, and our floorplan check holds it there.

Supply
------

The macro has one supply, VDD with its ground VSS, at the kit's 0.7 V nominal (0.63 V at SS). Its pins
are the M9 straps of the grid, 2.0 um wide on an 8 um pitch per rail, with VSS between the VDD straps
(81 straps of each rail in run final-layout). The macro is fed from the switch die's bumps over these
straps. Each rail has 16 um pads on a 40 um pitch, and VSS is offset from VDD by 20 um in both
directions. Across the die VDD starts 20 um from the west edge, so that each pad covers two M9 straps of
its rail. Up the die the rows of both rails are centred.

=====  =======================  ========================  =====  ============
rail   pad centres, x (um)      pad centres, y (um)       pads   run
=====  =======================  ========================  =====  ============
VDD    20 + 40 i, i = 0..15     14.295 + 40 j, j = 0..7   128    final-layout
VSS    40 + 40 i, i = 0..15     34.295 + 40 j, j = 0..7   128    final-layout
=====  =======================  ========================  =====  ============

Sign-off's drop analysis takes each pad as eight points on the two M9 straps under it, 1,024 points a
rail (the list is written by the power grid stage to build/rx_cluster/power_sources.toml).

=============================================  ====================  ===============================
figure                                         value                 run
=============================================  ====================  ===============================
power, workload at TT, 0.711 ns                334.39 mW             signoff-run14
current per rail                               478 mA                signoff-run14, at 0.7 V
mean current per pad, either rail              3.7 mA                signoff-run14, 128 pads a rail
power of one tile                              23.74 mW              signoff-run14
static drop in the tile, VDD and VSS           0.285%, 0.278%        signoff-run14
static drop at the top, VDD and VSS            1.051%, 1.236%        signoff-run14
sum of both levels, VDD and VSS                1.336%, 1.514%        own sum, signoff-run14
=============================================  ====================  ===============================

These figures come from the whole sign-off runs of the present layout (run signoff-run14), whose power
and drop checks passed at both levels; the top's power counts each tile at the 23.74 mW of the tile's own run.
The power includes the SRAMs at what their model states, which is an estimate, and the requirement's drop
budget assumes 3 mW for each SRAM.

The drop the chip may add. The requirement allows 3% per rail, shared as 1% in the tile and 2% at the
top, with ideal supplies at the bumps. The analysis above therefore stops at the bumps, and any drop of
the switch die's network up to the bumps comes on top. With both levels' drop added, 1.664% (11.6 mV)
is left on VDD and 1.487% (10.4 mV) on VSS, and that is the most the chip's bump network may add if
the 3% is to hold at the macro's cells. The top's figure is read at the nodes where the analysis draws
each tile's current from one point on its straps. Only the summed figure has been checked against the
3%.

Clocks and port budgets
-----------------------

=========  ========  ============  ===========  ==============================================
clock      pin       func          shift        notes
=========  ========  ============  ===========  ==============================================
clk        clk       0.711 ns      5.0 ns       core clock, 1.40625 GHz rounded down to 1 ps
reg_clk    reg_clk   5.0 ns        5.0 ns       register port, asynchronous to clk
=========  ========  ============  ===========  ==============================================

Both clocks have 21 ps setup and 10 ps hold uncertainty, and every cell and net has 5% derate (the SRAM,
whose timing view is typical only, 10%). Sign-off times both modes at SS, TT and FF. Setup binds at SS
and hold at FF.

Each port delay counts from the mean arrival of its clock at the port registers inside the macro, not
from the clock pin, so the chip's budget on a path into or out of the macro ends at that arrival. The
timing models carry the insertion delay from the clock pin.

==========================  =========  ================  ==============  ===========================
ports                       clock      func (ps)         shift (ps)      notes
==========================  =========  ================  ==============  ===========================
rx_data, rx_valid           clk        input 285         input 2,500     the SerDes is adjacent
flit_*                      clk        output 390        output 2,500    the link layer is across
                                                                         the die
pass_in                     clk        input 320         input 2,500
pass_out                    clk        output 320        output 2,500
reg_req, reg_write,         reg_clk    input 2,500       input 2,500     half the period
reg_addr, reg_wdata
reg_ack, reg_rdata          reg_clk    output 2,500      output 2,500    half the period
scan_in, core chains        clk        input 35.55       input 2,500     held still in func
scan_out, core chains       clk        output 71.1       output 2,500    held still in func
scan_in and scan_out,       reg_clk    500 each way      2,500 each way  the register block's chain
last chain
rst_n, reg_rst_n            none       at most 711 to    at most 711     asynchronous, no hold
                                       the synchronizer
scan_en, test_mode          none       held at 0         held at 1
==========================  =========  ================  ==============  ===========================

Every input is assumed to be driven by a BUFx2_ASAP7_75t_L and every output to see 10 fF. The hold
(minimum) delay of every port is 0.

Clock insertion delay and skew. These are the rising arrivals at the register clock pins, counted
from the clock pin, with the SRAM clock pins counted as registers and the tiles' registers reached
through the tile's timing model. The clock pin is driven as the constraints assume (a BUFx2_ASAP7_75t_L,
whose own delay is left out), the delays carry no derate, and skew is the greatest arrival less the
least. ``make clock-figures`` takes them from the routed databases and SPEF, and ``make clock-check``
holds them to the timing models (clock pin capacitance, clock tree paths within 1 ps, and the
clock-to-output, setup and hold arcs moving with the insertion). Figures from a copy of the build of
run signoff-run14 (run clocks2).

==========  ========  ======  ===============  ===============  ==========  ===================
level       clock     corner  least (ps)       greatest (ps)    skew (ps)   pin transition (ps)
==========  ========  ======  ===============  ===============  ==========  ===================
rx_cluster  clk       SS      465.8            532.4            66.6        41.4
rx_cluster  clk       TT      338.6            394.4            55.8        28.1
rx_cluster  clk       FF      265.5            321.8            56.2        21.1
rx_cluster  reg_clk   SS      126.5            133.2            6.6         29.2
rx_cluster  reg_clk   TT      94.4             99.8             5.4         19.6
rx_cluster  reg_clk   FF      76.3             80.9             4.5         14.6
dec_tile    clk       SS      286.7            339.3            52.5        20.9
dec_tile    clk       TT      202.2            241.1            38.9        14.3
dec_tile    clk       FF      153.2            185.3            32.1        10.8
==========  ========  ======  ===============  ===============  ==========  ===================

At the top, clk reaches the tiles' clock pins first (182.7 to 196.0 ps at SS) and the registers inside
the tiles span the whole range, the least in lane 1's tile. The top's own 15,570 registers see 476.8 to
525.9 ps and the SRAM clock pins 490.5 to 526.1 ps at SS. reg_clk drives only the register block's 117
registers.

=========  ==========  ===================  ===================  =======================
clock pin  level       capacitance (fF)     largest transition   worst register clock slew
=========  ==========  ===================  ===================  =======================
clk        rx_cluster  5.49 to 6.52         315 ps               36.6 ps SS
reg_clk    rx_cluster  3.84 to 4.20         317 ps               25.9 ps SS
clk        dec_tile    2.33 to 2.85         318 ps               52.4 ps SS
=========  ==========  ===================  ===================  =======================

The capacitance range covers rise and fall over SS to FF. The largest transition that the macro takes
at a clock pin is set by the kit's 320 ps input limit at the first clock buffer, and the timing models
state it as the pin's max_transition. The tree re-drives the clock there, so a slower edge adds
insertion delay (about 74 ps in the tile at SS from 0 to 318 ps) but no skew. We recommend driving the
clock pins at the transition of the assumed buffer above, for which the figures are taken. The timing
models were written with an ideal edge and are tabulated over the clock transition, so a chip timer
reads the insertion at its own edge.

Reset and programming
---------------------

Both resets are asynchronous and active low, and each is taken through a two-stage synchronizer into a
synchronous reset, so both clocks must run while a reset is held. The pass-through has no reset and passes
data through every reset. A typical bring-up is:

1. Start clk and reg_clk, and hold rst_n and reg_rst_n low for at least the minimum length that the
   Interface of the receive cluster gives (section "Resets"). They may be released in either order.
2. Wait until STATUS (0x003) reads CORE_IN_RESET = 0 and CONFIG_APPLIED = 1. The core then runs with the
   reset values: every lane enabled and AM_PERIOD = 4. The Interface, section "Resets", says when the
   first access may start.
3. Write AM_PERIOD (0x002) with the far end's marker period, and LANE_ENABLE (0x001) with the lanes in
   use. After each write CONFIG_APPLIED falls, and it rises again once the core has taken both values.
4. Let the SerDes deliver a beat on every cycle (rx_valid high). A clean lane locks at the second marker
   that it sees (Plan of the receive cluster, section "Lock"), and its bit in STATUS[16+l] rises a few
   reg_clk cycles later. Flits then leave with the fixed decode latency given in the Interface, section
   "Flit outputs".
5. Read the counters at 0x100 + 8l + n as needed. Each read clears the counter.

Both ends of a link must use the same AM_PERIOD, because a lane cannot tell a marker from a flit that
carries the same bits, and flit data must never imitate the marker as the Plan of the receive cluster
describes (section "Lock"). A lane is disabled by clearing its LANE_ENABLE bit, and it stops at the next
flit boundary (Interface, section "Lane enable and disable"). A gap in rx_valid while a lane is locked
returns that lane to search.

Test interface
--------------

The macro is full scan. Every flip-flop is a kit scan flip-flop, except the pass-through's 2,560 flops,
which are on no chain. In shift mode scan_en and test_mode are high and both clocks run at 5 ns, and
test_mode opens every clock gate. In function mode both are held low.

The number of chains is SCAN_CHAINS, which the Interface of the receive cluster gives as a function of
LANES (section "Ports of the cluster"). Each tile has four chains, and scan_in[4l+k] heads the top
chain that starts with chain k of lane l's tile. The next seven chains hold the top's own flops only.
All of these shift on clk. The last chain holds the register block and shifts on reg_clk.

========================================  ====================  =================
figure                                    value                 run
========================================  ====================  =================
chains at 8 lanes                         40                    final-layout
chains inside a tile                      710 or 711 flops      final-layout
core chains, on clk                       916 or 917 flops      final-layout
last chain, the register block, reg_clk   117 flops             final-layout
========================================  ====================  =================

The kit's scan flip-flops have only an inverting output, so a chain may invert. The layout's scan report
(build/rx_cluster/scan_chains.txt) gives each chain's clock and length, and our scan shift simulation
gives its polarity.

What rests on estimates
-----------------------

- The SRAM has a typical timing view only. Paths through it are timed at every corner from that view with
  10% derate, and its power is what its model states.
- The SRAM has no layout in the kit, so DRC and LVS see only its LEF pins.
- The port budgets come from the requirement's estimates of the SerDes and link layer wiring, and the
  drivers and loads at the ports (BUFx2_ASAP7_75t_L, 10 fF) are assumed.
- The power and the drop come from a simulated workload without cell delays, so glitch power is left
  out, and from the extraction of the kit's one set of rules at every corner.
- Sign-off's DRC runs its deck on a share of the windows: 436 of the top's 2,178 and 36 of the tile's
  147 in run signoff-run14.

What is not signed off
----------------------

Both levels give SIGNOFF PASS in one ``make signoff`` from a fresh clone of commit 3e558c1 (run
signoff-run14): the tile with 27 checks passed (setup +15.1 ps, hold +6.2 ps), the macro with 30 (setup
+7.9 ps at SS, hold +9.2 ps at FF, the outline goals met), each with its locked limits, the record
written and nothing listed as pending. This layout has not been run under sign-off's release bars;
release 1.0 (commit ba97d94, run release1) passed them with the lane control before commit a0b0316.
What sign-off does not cover here:

- Flat timing across both levels is our own check only, since sign-off times the top with the tile's
  timing model. It gives setup +8.4 ps and hold +9.4 ps in function mode, and +250.9 ps and +11.8 ps in
  shift mode (run signoff-run14).
- The SRAM's inside: no layout, a typical timing view and the power its model states (What rests on
  estimates).
- DRC on a sample of windows, and an LVS that traces metal to pins with no device extraction, as the
  kit has no LVS deck.

Figures not yet measured
------------------------

Two clock figures are not taken. The clock figures above are of function mode only: in shift mode
test_mode opens every clock gate on the same tree, which we did not time separately. The skew between
launch and capture on timed paths is taken only with the tiles as timing models, where the top's worst
is a clock gate's enable check in lane 7 (293 ps of setup skew at SS, gate to register), because the
static timer's skew report of the flat top came out empty.
