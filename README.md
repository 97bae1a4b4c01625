# Correggio-FEC receive cluster

A flit-FEC receive cluster for a scale-up accelerator switch, built as an ASAP7 hard macro at
1.40625 GHz. Each of its 8 lanes takes 80-bit beats from a 112.5 Gb/s SerDes, locks on the alignment
markers, corrects up to 15 symbol errors in each RS(544,514) codeword over GF(2^10) and hands one
640-byte flit per codeword to the link layer; a codeword with more errors leaves unchanged and flagged.
Each lane has a hardened decoder tile (syndromes, a reformulated inversionless Berlekamp-Massey solver, a
root search that decides each codeword before its first beat leaves, and a Chien search with Forney
error values) and a 64x256 SRAM as its codeword buffer. A 1,280-bit bus of the neighbouring transmit
cluster crosses the macro through two register stages. The register port runs on its own 200 MHz clock.

![Routed top level, 8 lanes](doc/pictures/rx_cluster_routed.png)

The picture shows the routed top (657.1 x 328.6 um): the register strip at the west end, eight decoder
tiles in one row with a channel beside each, and the lanes' SRAMs north of them. It comes from the
layout of commit 15d65de, built from a fresh clone (run signoff-run6); run signoff-run8 rebuilt the same layout.

## Status

Not signed off. Both levels were rebuilt from a fresh clone of commit 80352ee by `make signoff` (run
signoff-run8, alone on the machine but for a bench probe in its first 21 minutes; the commits after 15d65de
change no input of the layout). The
decoder tile (dec_tile) gives SIGNOFF PASS in that invocation's whole recorded run, the lock compared
(runs/signoff.csv). The top's whole run went to its end this time (17,313 s, 4 h 49 min) and ended
SIGNOFF FAIL: it passed 24 checks (lock, size, structure, design, equiv, rtl, crossings, bench,
placement, gatesim, coverage, mutants, lvs, parasitics, electrical, slack, corners, power, grid, drc,
macros, ir, levels, goals) and failed five:

- routing: 14 end-of-line keep-out markers on M5 (rules/Lef58EolKeepOut/M5), two at the tile pin
  in_data[31] of each of seven tiles. The tile's abstract continues that pin (M5, 0.024 um wide, up to
  0.192 um from the edge) with an obstruction of the same width 0.035 um long, so the checker reads the
  top's wire on the pin and the tile's own continuation of it as two shapes of different nets. The flow's
  own router check of the same database reports no marker. A fix in the views step (a pin takes over an
  obstruction of its own layer and width that continues it; one other pin, in_data[74], has such a
  continuation) changes the tile's abstract, and so needs a new top route; not made yet.
- clocks, sdc, constrained and exceptions: the shift mode's timing audit ran past the time-out of 60
  minutes (the function mode's took 59 minutes), and each ended in ERROR. The top's configuration now
  takes every time-out eight times over (commit def3a0f); no run has been made with it.

The RTL is frozen again at commit e123b2f, outline 657.072 x 328.590 um (Plan of the receive cluster,
section "RTL freeze"). signoff/pending lists the routing miss, which is no tool fault; it has no 'tool:'
row.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at SS | 711 ps | tile +15.1 ps, top +11.3 ps (sign-off's slack check, both passed) | signoff-run8 |
| hold at FF | 0 | tile +6.2 ps, top +5.9 ps (sign-off's slack check, both passed) | signoff-run8 |
| flat timing across the levels | setup and hold met | function mode +9.1 / +9.3 ps, shift +230.4 / +11.8 ps | signoff-run8 (own flat timing) |
| decode latency | at most 44 cycles, constant | 44 on every flit codeword at the top, 39 to error beat 0 in the tile, constant (bench) | signoff-run8 |
| uncorrectable codewords | leave unchanged and flagged | every flagged codeword unchanged in both benches (400 in the tile vectors) | signoff-run8 |
| pass-through latency | exactly 2 cycles | 2 (bench figure) | signoff-run8 |
| cycles per codeword | 68 | 68 (bench figure) | signoff-run8 |
| lanes | 8 to 12, nearest 320,000 placed cells | 8 (665,288 synthesized cells) | Plan, section "Size and lane count" |
| tile cells | at most 86,000 synthesized | 76,772 | signoff-run8 |
| tile utilization at start | 66% | 66.0% | final-layout (own floorplan check) |
| channels between tiles | at most 12 um | 10.260 um | signoff-run8 (own floorplan check) |
| outline | 2:1, long edges north and south | 657.072 x 328.590 um | signoff-run8 |
| SLVT share | at most 28% | 0% at both levels | signoff-run8 (own SLVT check) |
| scan chains | at most about 1,000 flops | longest 917 (40 chains, 35,863 flops) | signoff-run8 (own floorplan check) |
| power | (none stated) | tile 23.74 mW; top 334.06 mW with its tiles at their own runs' figure | signoff-run8 |
| static IR drop | at most 3% per rail (1% tile, 2% top) | tile 0.285% VDD, 0.278% VSS; top 1.052% VDD, 1.236% VSS; summed 1.336% and 1.514% (own sum, pass) | signoff-run8 |
| coverage | 90% of lines and branches | tile 100% lines, 98.9% branches; top 99.7% lines, 98.7% branches | signoff-run8 |
| mutants | 26 of 30 all, 14 of 20 control | top 27 of 30 and 18 of 20 (survivors 6, 13, 18; 92, 109); tile 100% | signoff-run8 |
| crossings | synchronizers feed only their second stage | both levels pass | signoff-run8 |

Open items are listed in `signoff/pending`, and the runs behind each figure are in `runs/`. Other known
misses and weaknesses:

- Counter saturation (design review R8) is tested only in a unit bench of the lane counters
  (`make counter-test`, which preloads the counters), not in the top bench, which cannot reach 2**32
  events. One top mutant (a counter bit that needs 131,072 events) survives sign-off's draw.
  Four other top mutants survive; each changes nothing that a port can see by the reasoning in the
  design review (section "Surviving mutants"), which the checker did not prove.
- The top's setup margin in the flow's own report after its ECO stage is +9.1 ps (hold +13.7 ps, run
  signoff-run8); the ECO's hold repair took it from +14.4 ps. Sign-off reads +11.3 ps.
- CI does not meet its 30-minute aim: on a clean clone of commit 80352ee it passed in 3,086 s (51
  minutes). The long lane is the top's function checks: the simulator build of the top bench (about 14
  minutes of C++ compile, the bench's vector loader being its largest function) and then the build of
  the mutated design for the mutants (about 25 minutes). A copy of the bench with the loader's loops kept
  rolled passed sign-off's bench check, but its time could not be compared under equal load, so it was
  not taken (runs/root-search.rst, section "The whole top run, alone on the machine").
- Sign-off's DRC ran its deck on a sample of windows (the tile's 36 of 147 and the top's 436 of 2,178 in
  run signoff-run8), and its
  check of the tile's RTL against its netlist rests 1,545 of 8,615 compare points on 20,000 random cycles
  rather than on a proof. Our own equivalence proofs cover both levels in full.
- On the broken netlists of their self-test, the equivalence steps of both levels' RTL and of the tile's
  routed netlist end with no verdict within their budgets (exit 2) rather than a found difference; that
  is not a pass, and the self-test takes it as the miss it is.
- The lane counters take their reset one cycle late, through a local register, so an event in the
  first cycle after the reset ends would be dropped. The event sources are in reset then too, so no
  count is lost by reasoning, but the top bench does not test it (found by the counters' unit bench).
- The SRAM's power is only what its Liberty states, so the top's power and drop are estimates there.
- The fast-corner views read both of the kit's fast RVT simple-gate libraries, so their delays come from
  the later file, while the flow's hold repair uses the earlier one.
- Lock at AM_PERIOD 1,024 is tested in its best case (about 70,000 cycles), not its worst (about 139,000).
- make signoff ran as one invocation from a fresh clone (run signoff-run8) and failed, on the top's
  whole run only (see Status). Its own checks all passed: SLVT share 0%, pass-through 4 of 4, stage slack 16 of 16 (least +14.1 ps,
  root flags), summed drop (1.336% VDD, 1.514% VSS), flat timing (function +9.1 / +9.3 ps, shift
  +230.4 / +11.8 ps), scan shift, four-state, equivalence and floorplan (21 of 21). It ended
  `make signoff: missed signoff-rx_cluster, 6 passed, 1 failed`.

## Building

Needed: the installed synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD (pictures), Verilator, Python 3.11, GNU make and jq, the ASAP7 kit with its flow platform under
`$FLOW_HOME`, and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS
counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command, in three lanes side by side: the model's self-test and sign-off's function checks of each level (lock, design, bench, mutants, coverage); both levels synthesized, placed, routed and merged to GDS, with sign-off's early check of each placed level; then the flow's own final report of each routed level against `signoff/pending`, the equivalence of each routed netlist with its RTL, our floorplan, scan-shift and four-state checks, and the self-test of each of these |
| `make signoff` | both levels rebuilt to GDS, one whole recorded sign-off run of the tile and then of the top (reports and output in `build/signoff/`), then our own checks (`own-checks`, `scan-shift`, `xcheck`, `equiv`, `floorplan-check`); fails on anything but SIGNOFF PASS or OPEN, and on any failing own check |
| `make views` | the hand-off views of both levels in `build/views/LEVEL/`: GDS, LEF, netlist, Liberty and SPEF of each corner, SDC of each mode |
| `make tile-routed`, `make top-routed` | a level through clock tree, routing, GDS and picture |
| `make own-checks` | our checks of SLVT share, pass-through structure, tile stage slack, summed IR drop and flat timing |
| `make equiv` | the proof of each level's routed netlist against its RTL, in two steps (`tools/README.rst`) |
| `make scan-shift`, `make xcheck` | our scan shift and four-state simulations of the final netlists |
| `make tile`, `make top` | one level to the furthest stage that the flow has |
| `make floorplan-check` | the floorplan and scan targets of both placed levels |
| `python3 model/make_cases.py` | writes the test vectors in `tests/cases/` |

`.ci/run` installs what CI needs and runs `make ci`. `build/` is where every stage writes; a stage is
redone only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`) and the design review |
| `model/` | the reference model in Python, and the generator of the test vectors |
| `rtl/` | the RTL: `tile/` for the decoder tile, `top/` for the cluster, `common/` for wrappers |
| `models/` | our simulation model of the SRAM |
| `tb/` | the testbenches of the tile and of the cluster |
| `tests/` | the model's self-test and the vectors in `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement scripts by level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `checks/` | our own checks of targets that sign-off does not measure |
| `signoff/` | the sign-off configuration of each level, its locked limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
