Lane reset while a lane is off
==============================

A disabled lane's decoder tile kept its clock running. Lane control held the lane reset low for as
long as the lane was off, and the tile opens its own clock gate while its reset is low, because its
resets are synchronous. The lane's front and back bands, behind lane control's gate, took no edge;
the tile, with most of the lane's registers and its own gated tree, took one in every core cycle. No
port showed it, so no function test failed.

Cause and fix
-------------

Lane control drove the lane reset high only in RUN and DRAIN, so it stayed low in STOP, OFF and
START. Since commit a0b0316 it is also high in OFF: the lane is still held in reset with its clocks
running for 8 cycles at STOP and START and through the core reset, and once the clocks have stopped
the reset is released. The tile's gate then closes one cycle after lane control's, at the edge that
lets its reset copies take the release. Only the top's RTL changed; the tile is unchanged.

A unit bench of lane control with the decoder tile's RTL and the kit's clock gate model
(``make gate-test``, in CI) counts both gated clocks over 1,000 cycles off, and also checks the
8-cycle resets with both clocks running, an enable, a core reset while the lane is off and a cancelled
disable. Its self-test (``make gate-selftest``) runs it on a copy of lane control without the release:

==========================================  ==================  ==================  =========
lane control                                lane_clk edges off  tile clock edges    verdict
==========================================  ==================  ==================  =========
before a0b0316 (and the self-test's copy)   0                   1,000               FAIL
a0b0316                                     0                   1 (first cycle)     PASS
==========================================  ==================  ==================  =========

All 12 runs of the top bench passed in our own simulation of the new RTL (``make counter-probe``,
22 s) before any layout was started.

New layout of the top (run signoff-run13)
-----------------------------------------

Run signoff-run13 is ``make signoff`` in a fresh clone of commit a0b0316 with an empty build folder.
The tile's RTL, constraints and flow did not change, and its run gave the same figures as release1
(SIGNOFF PASS, 27 checks, setup +15.1 ps, hold +6.2 ps, 23.74 mW). The top was synthesized and laid
out again from the floorplan on:

=====================================  ==========================  ========================
flow figure of the top                 release1 (commit ba97d94)   signoff-run13 (a0b0316)
=====================================  ==========================  ========================
setup at SS, routed                    +17.3 ps                    +8.1 ps
hold at FF, routed                     +3.4 ps                     +3.0 ps
setup / hold after the ECO             +15.0 / +13.8 ps            +8.1 / +13.9 ps
ECO: cells added, resized              1,251, 5,588                2,301, 3,322
=====================================  ==========================  ========================

The top's sign-off passed 21 checks (among them bench, coverage, gatesim, lvs, drc, electrical, slack,
corners and power) before we stopped it, because its mutant check had a new survivor in lane
control:

::

    note: survivor 103 (control): rtl/top/lane_control.v:91: 'state_next == OFF' inverted, in the logic of lane[4].u_control.lane_rst_n

The mutant keeps the lane reset high at STOP and START and low only in OFF, so lane 4 is never reset
by a disable or an enable, and its front keeps its lock state through OFF. The new RTL changed
sign-off's draw of the top: mutants 6, 13, 18 and 92 are the same changes as before, mutant 109 of
the earlier draw is no longer drawn, and mutant 103 is new.

A better test for mutant 103
----------------------------

In the top bench's ``lane_enable`` run, lane 4 is locked when every lane is disabled at once, and no
run read the LOCKED bits while it was off; on the enable the links were down, so it fell back to search
at once. The run now reads every LOCKED bit three codewords after that disable (commit 9cc6893). On a
copy of the top whose lane 4 takes the mutant, in our own simulation:

::

    BENCH FAIL every lane disabled: STATUS LOCKED[4] is 1, expected 0

The 12 runs of the bench pass on the design. The unit bench above also fails on the mutant, since it
holds the lane reset low for exactly 8 cycles at STOP.

Signed off from a fresh clone (run signoff-run14)
-------------------------------------------------

Run signoff-run14 is ``make signoff`` in a fresh clone of commit 3e558c1 with an empty build folder, from
09:16 to 12:02 UTC (2 h 46 min), with a clean-clone CI run of the same commit beside it for its first 50
minutes (run ci17, passed). Both levels were rebuilt to GDS (the tile's stages 282 s, the top's 340 s);
the final DEF and GDS of both levels are byte for byte those of signoff-run13, since the bench is no
input to the layout.

::

    SIGNOFF PASS dec_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed, 2972 s   (survivors 6, 13, 18; 92)
    PASS  drc          3 of 3 items passed, 2987 s   (436 of 2178 windows)
    PASS  ir           2 of 2 items passed, 7477 s   (1.0513% VDD, 1.2356% VSS)
    PASS  routing      6 of 6 items passed, 8108 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 2 s
    SIGNOFF PASS rx_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, record
    make signoff: 7 passed, 0 failed

Mutant 103 was caught by the ``lane_enable`` run. Mutant 25 of the new draw (the core reset
synchronizer's second stage fed the inverted first stage) counts as caught because the bench hangs on it;
in our own simulation that run ends only at the bench's 60 us watchdog.

==================================  ========================  ========================
figure                              release1                  signoff-run14
==================================  ========================  ========================
top setup at SS                     +19.2 ps                  +7.9 ps
top hold at FF                      +4.5 ps                   +9.2 ps
top power (TT, workload)            334.99 mW                 334.39 mW
top drop, VDD / VSS                 1.051% / 1.234%           1.051% / 1.236%
top cell area                       12,239 um2                12,063 um2
top mutants, all / control          27 of 30, 18 of 20        27 of 30, 19 of 20
flat timing, function mode          +14.1 / +8.9 ps           +8.4 / +9.4 ps
flat timing, shift mode             +341.8 / +11.4 ps         +250.9 / +11.8 ps
tile (every figure)                 setup +15.1, hold +6.2    unchanged
==================================  ========================  ========================

The top's least setup path at SS is now lane 1's front to its codeword buffer
(``beat_data_q[23]`` to ``stage_q[0][23]``), and its least hold at FF is a scan path in lane 3's counters.
On a copy of the layout, ``make views-check`` passed 22 of 22 steps (run views2): the top's model
against its netlist is at most 1.9 ps pessimistic in setup and 6.7 ps in hold at SS, and never more than
0.6 ps optimistic. ``make clock-figures`` and ``make clock-check`` passed 33 and 66 items (run clocks2):
the top's clk arrives at 465.8 to 532.4 ps at SS (skew 66.6 ps, against 72.3 before), and the worst
register clock slew at the top is 36.6 ps at SS, where the released layout had 63.7 ps at one SRAM
clock pin. ``make views`` on the run's own build wrote 23 views, the latency report (every flit
codeword of the 12 bench runs at 44 cycles, 233,010 pass-through transfers at 2) and the manifest.
