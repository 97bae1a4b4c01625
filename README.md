# Correggio-FEC receive cluster

A flit-FEC receive cluster for a scale-up accelerator switch, built as an ASAP7 hard macro at
1.40625 GHz. Each of its 8 lanes takes 80-bit beats from a 112.5 Gb/s SerDes, locks on the alignment
markers, corrects up to 15 symbol errors in each RS(544,514) codeword over GF(2^10) and hands one
640-byte flit per codeword to the link layer; a codeword that the decoder finds uncorrectable leaves
unchanged and flagged.
Each lane has a hardened decoder tile (syndromes, a reformulated inversionless Berlekamp-Massey solver, a
root search that decides each codeword before its first beat leaves, and a Chien search with Forney
error values) and a 64x256 SRAM as its codeword buffer. A 1,280-bit bus of the neighbouring transmit
cluster crosses the macro through two register stages. The register port runs on its own 200 MHz clock.

![Routed top level, 8 lanes](doc/pictures/rx_cluster_routed.png)

The picture shows the routed top (657.1 x 328.6 um): the register strip at the west end, eight decoder
tiles in one row with a channel beside each, and the lanes' SRAMs north of them. It comes from the
build of run signoff-run14.

## Status

**Signed off: commit 3e558c1, run signoff-run14.** `make signoff` from a fresh clone of that commit
with an empty build folder gave SIGNOFF PASS for the decoder tile (dec_tile, 27 checks) and for the
top (rx_cluster, 30 checks, among them the outline goals and the fault that plants mutant 18 in the
lane counters), each with its locked limits, and wrote the record (runs/signoff.csv). All of our own
checks passed (7 of 7), and `make views` on the same build and `make views-check`, `make clock-figures`
and `make clock-check` on a copy of it passed. The RTL is frozen at commit a0b0316, which releases the
lane reset while a lane is off, so that a disabled lane's decoder tile no longer takes a clock edge in
every cycle; the top was laid out again from it, and the tile's layout is byte for byte that of the
release. This commit has not had a run under sign-off's release bars.

Release 1.0 is commit ba97d94 (run release1), with the lane control before that change. The figures
below come from signoff-run14 unless a row says otherwise; runs/ holds every run and the history of
the layout, and the Integration notes for the receive cluster are the guide to the hand-off.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at SS | 711 ps | tile +15.1 ps; top +7.9 ps | signoff-run14 |
| hold at FF | 0 | tile +6.2 ps; top +9.2 ps | signoff-run14 |
| flat timing across the levels | setup and hold met | function mode +8.4 / +9.4 ps, shift +250.9 / +11.8 ps (own check) | signoff-run14 |
| decode latency | at most 44 cycles, constant | 44 on every flit codeword at the top (bench) | signoff-run14 |
| uncorrectable codewords | leave unchanged and flagged | every flagged codeword unchanged in both benches | signoff-run14 |
| pass-through latency | exactly 2 cycles | 2 (bench) | signoff-run14 |
| cycles per codeword | 68 | 68 (bench) | signoff-run14 |
| lanes | 8 to 12, nearest 320,000 placed cells | 8 (665,288 synthesized cells) | Plan, section "Size and lane count" |
| tile cells | at most 86,000 synthesized | 76,772 | signoff-run14 |
| tile utilization at start | 66% | 66.0% (own check) | signoff-run14 |
| channels between tiles | at most 12 um | 10.260 um (own check) | signoff-run14 |
| outline | 2:1, long edges north and south; at most 215,908 um2 (top), 13,633 um2 (tile) | 657.072 x 328.590 um (215,907 um2); tile 67.5 x 201.96 um (13,632 um2) | signoff-run14 |
| SLVT share | at most 28% | 0% at both levels (own check) | signoff-run14 |
| scan chains | at most about 1,000 flops | longest 917 (40 chains, 35,863 flops) (own check) | signoff-run14 |
| power | (none stated) | tile 23.74 mW; top 334.39 mW | signoff-run14 |
| static IR drop | at most 3% per rail (1% tile, 2% top) | tile 0.285% / 0.278%; top 1.051% / 1.236%; summed 1.336% / 1.514% (own sum) | signoff-run14 |
| coverage | 90% of lines and branches | tile 100% / 98.9%; top 99.7% / 98.7% | signoff-run14 |
| mutants | 26 of 30 all, 14 of 20 control | top 27 of 30 and 19 of 20; tile all | signoff-run14 |
| crossings, electrical, LVS, DRC, routing | sign-off's checks | both levels pass (DRC on 36 of 147 and 436 of 2,178 windows) | signoff-run14 |

## Building

Needed: the installed synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD (pictures), KLayout, Verilator, SymbiYosys (`make mutant-formal`), Python 3.11, GNU make and jq, the ASAP7 kit with its flow platform under
`$FLOW_HOME`, and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS
counts as signed off. `.ci/run` installs what CI needs and runs `make ci`, the test command. `build/`
is where every stage writes; a stage is redone only when the content of its inputs changes.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function checks of both levels, the unit benches, both levels placed and routed to GDS with sign-off's early check, the flow's final reports, the equivalence proofs, our floorplan, scan-shift and four-state checks, and the self-test of each of our checks |
| `make signoff` | both levels rebuilt to GDS, one whole recorded sign-off run of the tile and then of the top (with `RELEASE=1`, under the release bars, compared with the record instead), then our own checks; fails on anything but SIGNOFF PASS or OPEN, and on any failing own check |
| `make views`, `make views-check` | the hand-off views of both levels in `build/views/LEVEL/`, with the tile's stage report, the top's latency report and a manifest; then each view read back |
| `make clock-figures`, `make clock-check` | clock insertion, skew, pin capacitance and transition of both levels at SS, TT and FF, held to the timing models |
| `make tile-routed`, `make top-routed` | a level through clock tree, routing, GDS and picture |
| `make own-checks`, `make equiv`, `make scan-shift`, `make xcheck`, `make floorplan-check` | our own checks of the routed levels |
| `make counter-test`, `make front-test`, `make gate-test`, `make counter-probe` | the unit benches of the lane counters, the lane front and the lane's clock gates (lane control with the tile), and the top bench with a probe in the lane counters |
| `make mutant-proofs`, `make mutant-formal` | the proofs that the top's surviving mutants 6, 13 and 92 (and 109 of an earlier draw) are unreachable |
| `python3 model/make_cases.py` | writes the test vectors in `tests/cases/` |

## Open items

What sign-off does not judge, and the known weaknesses:

- CI misses its 30-minute aim: a clean clone of commit c12e161 passed in 41 minutes on an otherwise
  idle machine (run ci16), and one of commit 3e558c1 in 50 minutes beside a whole sign-off run (run
  ci17). Its long lane is sign-off's function check of the top (39 minutes): the
  simulator build and runs of the top bench (825 s, most of it the C++ build of the bench's test
  sequence, one function of about 204,000 lines) and then the mutants (2,334 s from the start, about
  25 minutes of it the mutated design's build). The other two lanes end within 9 minutes. A loader
  with its loops kept rolled was slower (1,020 s against 905 s for the bench check), so it was not
  taken (run record "Hand-off and release", section "CI time").
- Mutant 18 (a counter bit that needs 131,072 events) survives sign-off's draw of the top; the same
  change is a sign-off fault that the lane counters' unit bench catches. Mutants 6, 13 and 92 are
  proved unreachable from reset, 6 by the equivalence checker and the other two only by the open
  tools' property checker, since the equivalence checker ends them with no verdict; those proofs start
  unreset registers at 0 and read the SRAM as 0 (Design review, section "Surviving mutants"). The
  same holds for mutant 109 of the draw before the lane control change, which the present RTL no
  longer draws.
- Sign-off counts mutant 25 (the core reset synchronizer's second stage fed the inverted first stage)
  as caught because the bench hangs on it; in our own simulation the run ends only at the bench's
  60 us watchdog.
- A disabled lane's decoder tile still takes one clock edge, in the first cycle after its clocks stop,
  which lets its reset copies take the release (unit bench `make gate-test`).
- The equivalence self-test's deep break (`make equiv-selftest-deep`) still ends with no verdict in
  three of its four steps, which the self-test records as misses; the break at an output port, which CI
  runs, is found in every step.
- Lock at AM_PERIOD 1,024 from its worst start (139,268 cycles) is tested in the lane front's unit
  bench (`make front-test`), not at the top, where it would add about 9 s to every bench pass of the
  coverage and mutant checks. A false slice match at a lower offset would cost one more period, and no
  test covers it.
- An event in the first cycle after the core reset ends is checked by a probe in the lane counters,
  which sign-off's bench may not hold (it reaches inside the design), so it runs in our own simulation
  of every top bench run (`make counter-probe`): no event was lost.
- The top's hold in the flow (+13.9 ps after its ECO) reads 4.7 ps above sign-off's (+9.2 ps), and
  was 9 ps above it on the released layout: the flow's extraction and sign-off's read the clock nets
  differently, and the ECO's 14 ps hold margin covers it. The top's setup at sign-off (+7.9 ps) is the
  least margin of either level.
- Sign-off's DRC runs its deck on a sample of windows, and its check of the tile's RTL against its
  netlist rests 1,545 of 8,615 compare points on random cycles; our own equivalence proofs cover both
  levels in full.
- The tile's timing model is up to 16.6 ps pessimistic against its netlist at in_data (SS, hold), which
  we have not explained; the SRAM's power and timing come only from its typical model.
- The clock figures are of function mode only, and the skew on timed paths is taken with the tiles as
  timing models only (Integration notes for the receive cluster, section "Figures not yet measured").
- The top's electrical repair with the test ports free added about 1,000 buffers to the scan enable's
  tree, which was not studied further.
