Hand-off and release
====================

These are the runs that built the hand-off and closed the test items before the release, newest last.
The layout is the signed-off one of commit fe2af13 throughout; the runs on a layout read copies of the
build of run signoff-run12.

How the signed-off layout came about
------------------------------------

The RTL was frozen again at commit e123b2f with the outline 657.072 x 328.590 um (Plan of the receive
cluster, section "RTL freeze"), and the floorplan, pins and bumps were set in run final-layout. Three
changes to the layout followed, each from a sign-off run that failed: the top's register chain was
ordered again (commit 15d65de, crossings of signoff-run6); the decoder tile's pins grow over their own
in-line metal in the tile's database, so that its DEF, GDS and abstract carry the same pin (commit
62f8f89), which ended the top's end-of-line markers at the tile pins (signoff-run8) and the opens of an
abstract-only growth (signoff-run10); and the top's route stage repairs slews and loads with scan_en
and test_mode free, as sign-off reads them, and keeps both ports' trees as repaired (commit fe2af13),
which ended the slew on one lane's test_mode pin (signoff-run11). Run signoff-run12 signed both levels
off from a fresh clone (runs/root-search.rst, section "Signed off from a fresh clone").

The tile under the release bars (run tile-release0)
---------------------------------------------------

Sign-off's release bars were first tried on the tile alone, on signoff-run12's build with the locked
limits that now carry the outline goals: SIGNOFF PASS, 28 checks passed, the goal (die 13,632 um2
against at most 13,633) and the record among them. For a block on this kit the release bars add that
nothing may be open and leave out any extra bench, of which neither level has one.

Hand-off views and their read-back (run views1)
-----------------------------------------------

``make views`` on a copy of signoff-run12's build took 198 s and wrote 22 views and the manifest; it
failed on the latency report, as it should, because that run's bench logs predate the bench's LATENCY
lines (``no LATENCY line in build/signoff/rx_cluster/bench/run.test=workload.log``). ``make
views-check`` passed (22 of 22 steps, 486 s): the tile's LEF and GDS agree on the die and on 186 pins
(956 shapes within 2 nm), the top's on 4,199 pins (4,359 shapes), both netlists link, and every SPEF,
SDC and Liberty file reads with no warning. The models against the netlists, in slack, model less
netlist:

======  ============  ============  ============  ============
corner  top setup     top hold      tile setup    tile hold
======  ============  ============  ============  ============
SS      -1.96 ps      -6.36 ps      -14.94 ps     -16.59 ps
TT      -1.59 ps      -4.44 ps      -8.32 ps      -11.84 ps
FF      -1.52 ps      -3.43 ps      -5.42 ps      -8.98 ps
======  ============  ============  ============  ============

No judged port is optimistic by more than about 0.5 ps. The resets are not judged: without the
exceptions the models give rst_n and reg_rst_n plain setup arcs, up to 465 ps and 113 ps more slack
than the netlist under its 711 ps bound. ``make views-selftest`` passed 11 of 11: a pin removed from
the GDS, a LEF pin moved by 10 nm, an unknown cell, a renamed SPEF net, an SDC port that does not exist,
a model arc made 100 ps easier (found as +89.7 ps of optimism) and four broken latency logs were each
caught. The static timer crashed (signal 11) when a reference-pin input delay was unset and then timed,
so each comparison runs in a session of its own.

Clock figures (run clocks1)
---------------------------

``make clock-figures`` took the insertion, skew, pin capacitance and transition of both levels at SS,
TT and FF from a copy of signoff-run12's build in 57 to 83 s (integration notes, section "Clocks and
port budgets"), and ``make clock-check`` held them to the timing models: tile 33 and top 66 items
passed, the clock tree paths within 0.40 ps of the measured arrivals and every clock pin capacitance
equal to four decimals. ``make clock-flat`` compared the top's figures, taken through the tile's model,
with flat timing of the top with each tile's netlist and SPEF: 24 passed, within 0.61 ps. The
self-test (9 of 9) saw the check fail on a clock pin capacitance 20% high, a clock tree path 5 ps long,
a setup arc 30 ps late and the tile's fast model read at SS. The static timer's skew report of the flat
top came out empty, so the skew on timed paths is taken only with the tiles as models.

Test items (runs items1)
------------------------

The lane counters' late reset. The top bench's ``resets`` run now resets the core in mid-traffic at
AM_PERIOD 2 with corrected and flagged codewords and a loss of lock just after each lane's first lock,
then reads every counter back. A probe bound into each lane's counters fails a run when an event
reaches their inputs while their local reset is held after the core reset has ended. Sign-off's design
check refuses a bench that binds into the design (``bench/inside``), so the probe runs in our own
simulation of every top bench run (``make counter-probe``): 12 of 12 passed, no event lost, and the
first counted event came 287 cycles after the counters' release. A loss of lock at the start of a core
reset meets the counters while they are being cleared (103 times in ``resets``), which the
specification leaves out of LOCK_LOSSES. The probe's self-test runs a top whose counters see the lane
reset as a loss of lock, and fails (``BENCH FAIL counter probe: 8 events lost``).

Lock at AM_PERIOD 1,024, worst case. The lock can only confirm at beat 0 of the codeword AM_PERIOD
codewords after the candidate, so the worst start is a search that begins just after a marker's first
beat: the next marker is 1,024 x 68 - 1 cycles away and the confirm another 1,024 x 68. The lane
front's unit bench (``make front-test``) measures 139,267 and 139,268 cycles from the first valid beat
(offsets 0 and 37) and 69,637 from the best start; its self-test runs a copy that confirms one codeword
late and fails. At the top the worst start would add about 9 s to every bench pass, paid again by each
mutant, so it was left in the unit bench.

Latency report. Every top bench run now ends with one LATENCY line per lane and one for the
pass-through. In sign-off's bench check of commit 5d3669c every lane read 44 cycles, least and
greatest, in every run, and the pass-through 2 cycles; sign-off's bench (16 of 16), coverage (99.70%
of lines, 98.68% of branches) and mutants (27 of 30, 18 of 20, the same survivors) passed on it.

Mutants. Mutant 18's change, planted as a fault of the top's sign-off configuration, fails the lane
counters' unit bench (262 misses, the first reading fffdfffd for fffffffd), which passes without it;
sign-off's faults check passed it (1 of 1, 2 s). Mutants 6, 13, 92 and 109 are proved unreachable from
an eight-cycle reset (design review, section "Surviving mutants"):

======  ==========================================  ==================================================
mutant  equivalence checker                         open tools' property checker (PDR)
======  ==========================================  ==================================================
6       module differs (frame 26); through its      (not needed)
        readers' resets equivalent, 35.0 s
13      no verdict, 258.3 s                         back end alone equal, 10.4 s
92      module differs (frame 17); fed as the       fed as the solver feeds it, equal, 4.3 s
        solver feeds it, no verdict, 291.3 s
109     back end alone differs (frame 154); with    back end alone differs (step 77); with the lock,
        the lock, no verdict, 258.2 s               equal, 300.7 s
======  ==========================================  ==================================================

Both proof targets have a self-test on a change of the codeword buffer that the top bench catches;
both checkers find it (1.0 s each).

Equivalence self-tests. The self-test now turns the buffer that drives each level's first output port
into an inverter, and every step finds the difference: tile RTL 46.9 s, tile routed 4.6 s, top RTL
76.2 s, top routed 7.4 s (4 threads), all exit 1. The old deep break (the first AND made an OR) stays
as ``make equiv-selftest-deep`` outside CI: tile RTL, tile routed and top RTL end with no verdict
(misses), top routed finds it.

CI time
-------

Sign-off's bench check of the top was timed twice, one after the other on the same six cores, while
other runs used the rest of the machine (load average 11 to 28):

=======================================  ========  ============  ===========  ===========
bench                                    total     front end     C++ build    12 runs
=======================================  ========  ============  ===========  ===========
as committed                             905 s     74 s          788 s        60 s
vector loader with its loops rolled      1,020 s   89 s          887 s        45 s
=======================================  ========  ============  ===========  ===========

The rolled loader passed but was slower, so it was not taken. The C++ build is set by the bench's
test sequence, which the simulator compiles as one function of about 204,000 lines (787 s alone),
not by the loader (369 s, built beside it); rolled, the loader landed in the same file as the
sequence, and the two were built one after the other. Keeping the tasks out of line was refused by the
simulator (external variables referenced). Sign-off's coverage check takes 1,300 s beside the bench
build and the mutants 2,418 s, about 25 minutes of it the mutated design's build.

A clean-clone CI run of commit f51450e (run ci15) passed in 51 minutes while the first hour of the
release run shared the machine. Its three lanes: the top's function check from 16:31 to 17:17 UTC
(design 24 s, bench 972 s, coverage 1,180 s beside it, mutants 2,799 s from the start), which holds
CI's time; the tile's function check, the unit benches and the model's self-test (about 4 minutes);
and both levels' layouts (the tile's stages 221 s, the top's 342 s) with the early checks, the flow's
reports, the equivalence proofs and self-tests, the scan and four-state simulations and the floorplan
checks, done before 16:45. The 30-minute aim would need the mutated design's build, about 25 minutes
after the bench's own, to shrink or to start beside the bench build; we did not find a way within
sign-off's configuration.

A second clean-clone CI run, of commit c12e161 on an otherwise idle machine (run ci16), passed in 41
minutes. The top's function check ran from 20:10 to 20:49 UTC (design 20 s, bench 825 s, coverage
974 s beside it, mutants 2,334 s from the start) and again held CI's time; the layout lane with its
checks ended by 20:16.

The first release attempt (run release-attempt1)
-----------------------------------------------

The first `make signoff RELEASE=1`, from a fresh clone of commit f51450e with an empty build folder,
rebuilt both levels and then stopped at once at both levels:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release compares its main figures with runs/signoff.csv and may not write them, so make signoff
now passes --release without --record (commit ba97d94). The record of signoff-run12 stands: the
layout is the same, and the bench changes since leave the top's recorded figures (68 cycles per
codeword, decode latency 44, pass-through 2) as they were.

Release 1.0 (run release1)
--------------------------

Run release1 is ``make signoff RELEASE=1`` in a fresh clone of commit ba97d94 with an empty build
folder, from 16:52 to 19:45 UTC (2 h 53 min), with a CI run of commit f51450e beside it for its first
51 minutes. Both levels were rebuilt to GDS; the final DEF, GDS, netlist and SPEF of both levels are
byte for byte those of run signoff-run12. Under the release bars:

::

    SIGNOFF PASS dec_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 2960 s   (survivors 6, 13, 18; 92, 109)
    PASS  drc          3 of 3 items passed, 4840 s   (436 of 2178 windows)
    PASS  ir           2 of 2 items passed, 8169 s   (1.0509% VDD, 1.2344% VSS)
    PASS  routing      6 of 6 items passed, 8664 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 2 s      (the command exited with 2 and printed 'FAIL lane_counters_tb')
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rx_cluster: 31 passed; not applicable: frozen, antenna, rebuilt
    make signoff: 7 passed, 0 failed

The figures equal signoff-run12's: tile setup +15.1 ps and hold +6.2 ps, top +19.2 ps at SS and
+4.5 ps at FF, power 23.74 and 334.99 mW, drop 0.285% / 0.278% and 1.051% / 1.234% (summed 1.336% /
1.513%), flat timing +14.1 / +8.9 ps in function mode and +341.8 / +11.4 ps in shift mode, coverage
of the top 99.7% of lines and 98.7% of branches, mutants 27 of 30 and 18 of 20. The top's goals are the
outline (215,907 um2 against at most 215,908) and the bench figures of the limits; the record check
compared the run's main figures with those that signoff-run12 wrote. The faults check copied the
project without 78 built files of over 1 MB, which the fault's unit bench does not read.

On the same build, ``make views`` wrote 23 views, the latency report (5,519 flit codewords over the
eight lanes, each 44 cycles; 232,933 pass-through transfers, each 2 cycles) and the manifest;
``make views-check`` passed 22 of 22 steps with the model differences of run views1 to the hundredth
of a picosecond; ``make clock-figures`` and ``make clock-check`` (tile 33, top 66 passed) gave the
figures of run clocks1. The layout pictures were drawn again from this build.
