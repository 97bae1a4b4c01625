Runs
====

One row per run that decided something, newest last. Slack is at the slow corner (SS, 5% derate,
21 ps setup uncertainty) with placement parasitics unless the stage says otherwise. Hold is not timed
before the clock tree. Area is the standard-cell area of the level in um2 (macros left out).

==========================  ========  ==========  ==========  ========  ========  ========  =====  ======  ========
run                         commit    level       stage       WNS ps    TNS ps    hold ps   ovfl   DRC     area
==========================  ========  ==========  ==========  ========  ========  ========  =====  ======  ========
first-synthesis (12 lanes)  cbc8b55   dec_tile    synthesis   est. +3   n/a       n/a       n/a    n/a     4,518
first-synthesis (12 lanes)  4a18888   rx_cluster  synthesis   est. -17  n/a       n/a       n/a    n/a     9,864
first-placement             4a18888   dec_tile    placement   -32.3     -2,157    n/a       n/a    n/a     4,444
first-placement (8 lanes)   4a18888   rx_cluster  placement   -152.7    n/a       n/a       n/a    n/a     n/a
band-registers              c16da7f   dec_tile    placement   +25.9     0         n/a       n/a    n/a     4,441
band-registers              c16da7f   rx_cluster  placement   +33.3     0         n/a       n/a    n/a     7,252
tile-routed                 05e5a74   dec_tile    sign-off    -17.6     -780      +11.1     0      0       4,807
tile-signoff                63758a2   dec_tile    sign-off    +10.1     0         +11.0     0      0       4,790
top-first-routed            05e5a74   rx_cluster  sign-off    -380      n/a       -122      0      5       n/a
top-routed                  63758a2   rx_cluster  routed      +41.3     0         +5.1      0      0       n/a
top-restitch                7fddae5   rx_cluster  routed      +16.5     0         +5.2      0      0       n/a
top-timing0                 63758a2   rx_cluster  sign-off    +38.0     0         +1.3      0      28      n/a
top-ir1                     7fddae5   rx_cluster  sign-off    n/a       n/a       n/a       0      n/a     n/a
top-signoff                 6e47869   rx_cluster  sign-off    +65.0     0         +3.3      0      50      11,843
tile-signoff2               df36643   dec_tile    sign-off    +10.1     0         +11.0     0      0       4,790
top-q1                      fd052de   rx_cluster  sign-off    n/a       n/a       n/a       0      n/a     n/a
top-q3                      1190ba0   rx_cluster  sign-off    n/a       n/a       n/a       0      n/a     n/a
top-ir5                     1190ba0   rx_cluster  sign-off    n/a       n/a       n/a       0      n/a     n/a
top-signoff2                d97f76f   rx_cluster  sign-off    +64.0     0         +1.6      0      0       11,858
tile-root-flat              (flat)    dec_tile    placement   +31.6     0         n/a       54%    n/a     n/a
tile-root-groups            04a2947   dec_tile    routed      +6.3      0         +6.8      0      0       n/a
tile-signoff3               fe282fe   dec_tile    sign-off    +6.9      0         +7.2      0      0       9,473
top-newsize1                e123b2f   rx_cluster  routed      -59.2     -61.7     +4.0      0      0       n/a
top-newsize2                e123b2f   rx_cluster  routed      +0.4      0         +8.0      0      0       n/a
top-t1                      e123b2f   rx_cluster  sign-off    +142.6    0         +5.1      0      n/a     n/a
top-ir6                     e123b2f   rx_cluster  sign-off    n/a       n/a       n/a       0      n/a     n/a
final-layout                0bd9b67   dec_tile    routed      +12.5     0         +5.6      0      0       9,594
final-layout                0bd9b67   rx_cluster  routed      +1.9      0         +14.0     0      0       n/a
tile-signoff4               7f9db60   dec_tile    sign-off    +15.1     0         +6.2      0      0       9,529
top-signoff3                f4495aa   rx_cluster  sign-off    -         -         -         -      -       (stopped: crossings failed; 17 checks passed)
final-layout2               a927928   rx_cluster  routed      +3.7      0         +14.0     0      0       n/a
top-cross                   a927928   rx_cluster  sign-off    n/a       n/a       n/a       0      n/a     n/a
top-cross2                  15d65de   rx_cluster  sign-off    n/a       n/a       n/a       n/a    n/a     n/a
signoff-run6                15d65de   dec_tile    sign-off    +15.1     0         +6.2      0      0       9,529
signoff-run6                15d65de   rx_cluster  sign-off    +11.3     0         +5.9      0      0       n/a
signoff-run6-rest           15d65de   rx_cluster  sign-off    n/a       n/a       n/a       n/a    n/a     n/a
signoff-run6-ir             15d65de   rx_cluster  sign-off    n/a       n/a       n/a       n/a    n/a     n/a
signoff-run7                80352ee   both        sign-off    -         -         -         -      -       (ended by a stop of the machine; nothing kept)
signoff-run8                80352ee   dec_tile    sign-off    +15.1     0         +6.2      0      0       9,529
signoff-run8                80352ee   rx_cluster  sign-off    +11.3     0         +5.9      0      14      11,998
signoff-run9                150da71   rx_cluster  sign-off    -         -         -         -      -       (ended by a restart of the machine; nothing kept)
signoff-run10               150da71   dec_tile    sign-off    +15.1     0         +6.2      0      0       9,529
signoff-run10               150da71   rx_cluster  sign-off    -         -         -         -      -       (stopped in its routing check: lvs failed, 3 opens; 25 passed)
tile-pins1                  62f8f89   dec_tile    sign-off    n/a       n/a       n/a       0      0       n/a
top-pins1                   62f8f89   rx_cluster  sign-off    -         -         -         -      -       (killed by the kernel out of memory; no verdict)
signoff-run11               62f8f89   dec_tile    sign-off    +15.1     0         +6.2      0      0       9,529
signoff-run11               62f8f89   rx_cluster  sign-off    +8.8      0         +7.0      0      0       12,023
top-slew1                   fe2af13   rx_cluster  sign-off    n/a       n/a       n/a       n/a    n/a     n/a
top-slew2                   fe2af13   rx_cluster  sign-off    +19.2     0         +4.5      n/a    0       n/a
signoff-run12               eebb6f7   dec_tile    sign-off    +15.1     0         +6.2      0      0       9,529
signoff-run12               eebb6f7   rx_cluster  sign-off    +19.2     0         +4.5      0      0       12,239
top-holdgap1                eebb6f7   rx_cluster  routed      +15.0     0         +13.8     0      0       n/a
tile-release0               ba67971   dec_tile    sign-off    +15.1     0         +6.2      0      0       9,529
views1                      833e105   both        views       -         -         -         -      -       (read-back of the views: 22 of 22 passed)
clocks1                     6c14d26   both        clocks      -         -         -         -      -       (clock figures held to the models: 99 passed)
items1                      5d3669c   rx_cluster  function    -         -         -         -      -       (bench 16 of 16, coverage, mutants 27/30 18/20)
ci-time1                    ba67971   rx_cluster  function    -         -         -         -      -       (bench build 905 s; rolled loader 1,020 s)
release-attempt1            f51450e   both        sign-off    -         -         -         -      -       (SIGNOFF ERROR at both levels: --record refused beside --release)
ci15                        f51450e   both        CI          -         -         -         -      -       (make ci passed in 51 minutes)
release1                    ba97d94   dec_tile    sign-off    +15.1     0         +6.2      0      0       9,529
release1                    ba97d94   rx_cluster  sign-off    +19.2     0         +4.5      0      0       12,239
ci16                        c12e161   both        CI          -         -         -         -      -       (make ci passed in 41 minutes, machine idle)
gate-unit1                  a0b0316   rx_cluster  function    -         -         -         -      -       (lane control with the tile: 1 tile edge in 1,000 cycles off; 1,000 before)
signoff-run13               a0b0316   dec_tile    sign-off    +15.1     0         +6.2      0      0       9,529
signoff-run13               a0b0316   rx_cluster  sign-off    -         -         -         -      -       (stopped after 21 checks passed: mutant 103 survived)
mutant103-bench             9cc6893   rx_cluster  function    -         -         -         -      -       (bench fails on mutant 103 in lane 4; 12 of 12 runs pass on the design)
ci17                        3e558c1   both        CI          -         -         -         -      -       (make ci passed in 50 minutes beside signoff-run14)
views2                      3e558c1   both        views       -         -         -         -      -       (read-back of the views: 22 of 22 passed)
clocks2                     3e558c1   both        clocks      -         -         -         -      -       (clock figures held to the models: 99 passed)
signoff-run14               3e558c1   dec_tile    sign-off    +15.1     0         +6.2      0      0       9,529
signoff-run14               3e558c1   rx_cluster  sign-off    +7.9      0         +9.2      0      0       12,063
==========================  ========  ==========  ==========  ========  ========  ========  =====  ======  ========

Records: first-synthesis.rst, first-placement.rst, back-end.rst, root-search.rst, release.rst, lane-reset.rst. Run tile-root-flat
was made on the flat root search, which was never committed. Runs tile-root-groups to top-ir6 were made
on builds of the working tree around the commit named (top-newsize1 with the tiles' scan ports still on
the east edge, top-t1 and top-ir6 with the top's ECO hold margin at 8 ps); runs/root-search.rst says
which. Run signoff-run6 is one `make signoff` from a fresh clone; its top run was killed before its verdict
(runs/root-search.rst), and signoff-run6-rest and signoff-run6-ir ran the checks that it had not
finished, and the drop, with `--only` on the same build. Run signoff-run8 is one `make signoff` from a fresh clone that
ran to its end: tile SIGNOFF PASS, top SIGNOFF FAIL on routing (14 markers, the DRC column) and on four
checks whose timing audit timed out (runs/root-search.rst, section "The whole top run, alone on the
machine"). Run signoff-run10 is one `make signoff` from a fresh clone, stopped in the top's routing check
after its lvs had failed; signoff-run11 is both levels' whole recorded runs of commit 62f8f89, started by
hand in make signoff's order, in a clone whose tile stages up to the ECO came from signoff-run10's build
(top SIGNOFF FAIL on electrical, and on the pending row that nothing failed under); tile-pins1, top-pins1,
top-slew1 and top-slew2 are `--only` runs (runs/root-search.rst, section "The tile's pins over its own
metal"). Run signoff-run12 is one `make signoff` from a fresh clone of commit eebb6f7 that ran to its
end: SIGNOFF PASS at both levels and all of our own checks passed; top-holdgap1 is a query of the flow's
timer on its build (runs/root-search.rst, section "Signed off from a fresh clone"). runs/signoff.csv
holds the figures of the last recorded sign-off runs, written by the sign-off command. Run tile-release0 is the tile's
whole run under the release bars on signoff-run12's build; views1 and clocks1 are our own view and
clock checks on copies of that build; items1 are sign-off's bench, coverage, mutant and fault checks
and our own unit benches and proofs of the test items; ci-time1 times sign-off's bench build of the top
(record "Hand-off and release"). Run release-attempt1 was the first `make signoff RELEASE=1` from a fresh
clone, which sign-off ended at once at both levels because a release may not write the record; ci15 is
a clean-clone CI run beside it. Run release1 is release 1.0: `make signoff RELEASE=1` from a fresh
clone of commit ba97d94 with an empty build folder, SIGNOFF PASS under the release bars at both levels,
then `make views`, `make views-check`, `make clock-figures` and `make clock-check` on its build.

Run gate-unit1 is the unit bench of lane control with the tile (``make gate-test``) on the new lane control and on the
one before it. Run signoff-run13 is `make signoff` from a fresh clone of commit a0b0316, which we stopped during the
top's run once its mutant check had shown a new survivor; mutant103-bench is the top bench in our own simulation on a
copy of the top whose lane 4 takes that mutant. Run signoff-run14 is `make signoff` from a fresh clone of commit
3e558c1 with an empty build folder, SIGNOFF PASS at both levels and all of our own checks passed; ci17 is a clean-clone
CI run beside it, and views2 and clocks2 are `make views-check`, `make clock-figures` and `make clock-check` on a copy
of its layout. runs/signoff.csv now holds the figures of signoff-run14 (record "Lane reset while a lane is off").
