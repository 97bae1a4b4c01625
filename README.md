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
layout of commit 15d65de, built from a fresh clone (run signoff-run6).

## Status

Not signed off. Both levels were rebuilt from a fresh clone of commit 15d65de by `make signoff` (run
signoff-run6; the commits after it change no input of the layout). The decoder tile (dec_tile) gives
SIGNOFF PASS in that invocation's whole recorded run, the lock compared (runs/signoff.csv). The top's
whole run passed 20 checks (lock, size, structure, design, equiv, rtl, bench, gatesim, coverage,
placement, crossings, grid, drc, power, mutants, parasitics, electrical, slack, corners and ir) and was
then ended by the kernel when the machine ran out of memory, during its timing audit, while a CI run
was started alongside it. It wrote no report.json and no verdict. The checks that it had not finished
(clocks, sdc, constrained, exceptions, routing, lvs, macros, levels, goals, faults) and the drop were run
again on the same layout with `--only` (runs signoff-run6-rest and signoff-run6-ir); such runs are no
sign-off. The drop and lvs passed there; clocks, sdc, constrained, exceptions, routing, macros,
levels, goals and faults had not ended when this work was landed, and are not judged on this layout. A whole top run takes about 75
minutes of checks on this machine plus its timing audit, and needs most of its 48 GB: it must run
alone. The RTL is frozen again at commit e123b2f, outline 657.072 x 328.590 um (Plan of the receive
cluster, section "RTL freeze"). signoff/pending is empty.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at SS | 711 ps | tile +15.1 ps, top +11.3 ps (sign-off's slack check, both passed) | signoff-run6 |
| hold at FF | 0 | tile +6.2 ps, top +5.9 ps (sign-off's slack check, both passed) | signoff-run6 |
| flat timing across the levels | setup and hold met | function mode +9.1 / +9.3 ps, shift +230.4 / +11.8 ps | signoff-run6 (own flat timing) |
| decode latency | at most 44 cycles, constant | 44 on every flit codeword at the top, 39 to error beat 0 in the tile, constant (bench) | signoff-run6 |
| uncorrectable codewords | leave unchanged and flagged | every flagged codeword unchanged in both benches (400 in the tile vectors) | signoff-run6 |
| pass-through latency | exactly 2 cycles | 2 (bench figure) | signoff-run6 |
| cycles per codeword | 68 | 68 (bench figure) | signoff-run6 |
| lanes | 8 to 12, nearest 320,000 placed cells | 8 (665,288 synthesized cells) | Plan, section "Size and lane count" |
| tile cells | at most 86,000 synthesized | 76,772 | signoff-run6 |
| tile utilization at start | 66% | 66.0% | final-layout (own floorplan check) |
| channels between tiles | at most 12 um | 10.260 um | signoff-run6 (own floorplan check) |
| outline | 2:1, long edges north and south | 657.072 x 328.590 um | signoff-run6 |
| SLVT share | at most 28% | 0% at both levels | signoff-run6 (own SLVT check) |
| scan chains | at most about 1,000 flops | longest 917 (40 chains, 35,863 flops) | signoff-run6 (own floorplan check) |
| power | (none stated) | tile 23.74 mW; top 337.07 mW with its tiles on an earlier routing of the same floorplan | signoff-run6, top-ir6 |
| static IR drop | at most 3% per rail (1% tile, 2% top) | tile 0.285% VDD, 0.278% VSS; top 1.052% VDD, 1.236% VSS; summed 1.336% and 1.514% (own sum, pass) | signoff-run6, signoff-run6-ir |
| coverage | 90% of lines and branches | tile 100% lines, 98.9% branches; top passes | signoff-run6 |
| mutants | 26 of 30 all, 14 of 20 control | top 27 of 30 and 18 of 20 (survivors 6, 13, 18; 92, 109); tile 100% | signoff-run6 |
| crossings | synchronizers feed only their second stage | both levels pass | signoff-run6 |

Open items are listed in `signoff/pending`, and the runs behind each figure are in `runs/`. Other known
misses and weaknesses:

- Counter saturation (design review R8) is tested only in a unit bench of the lane counters
  (`make counter-test`, which preloads the counters), not in the top bench, which cannot reach 2**32
  events. One top mutant (a counter bit that needs 131,072 events) survives sign-off's draw.
  Four other top mutants survive; each changes nothing that a port can see by the reasoning in the
  design review (section "Surviving mutants"), which the checker did not prove.
- The top's setup margin in the flow's own report after its ECO stage is +9.1 ps (hold +13.7 ps, run
  signoff-run6); the ECO's hold repair took it from +14.4 ps. Sign-off reads +11.3 ps.
- CI does not meet its 30-minute aim: on a clean clone of commit 15d65de it passed in 2,693 s (45
  minutes), most of it in the top's function checks. A measurement with the counter bench added was
  started and stopped unfinished, to give the sign-off run its memory.
- Sign-off's DRC ran its deck on a sample of windows (the tile's 36 of 147 and the top's 436 of 2,178 in
  run signoff-run6), and its
  check of the tile's RTL against its netlist rests 1,545 of 8,615 compare points on 20,000 random cycles
  rather than on a proof. Our own equivalence proofs cover both levels in full.
- On the broken netlists of their self-test, the equivalence steps of both levels' RTL and of the tile's
  routed netlist end with no verdict within their budgets (exit 2) rather than a found difference; that
  is not a pass, and the self-test takes it as the miss it is.
- The top's power on the final layout is not measured; 337.07 mW comes from an earlier routing of the
  same floorplan (run top-ir6).
- The lane counters take their reset one cycle late, through a local register, so an event in the
  first cycle after the reset ends would be dropped. The event sources are in reset then too, so no
  count is lost by reasoning, but the top bench does not test it (found by the counters' unit bench).
- The SRAM's power is only what its Liberty states, so the top's power and drop are estimates there.
- The fast-corner views read both of the kit's fast RVT simple-gate libraries, so their delays come from
  the later file, while the flow's hold repair uses the earlier one.
- Lock at AM_PERIOD 1,024 is tested in its best case (about 70,000 cycles), not its worst (about 139,000).
- make signoff ran as one invocation from a fresh clone (run signoff-run6) and failed: the top's whole
  run was killed (see Status), and with no top report the summed-drop check could not read the top's
  figure and failed, as it must. Its other own checks passed: SLVT share, pass-through, stage slack
  (least +14.1 ps, root flags), flat timing, scan shift, four-state, equivalence, floorplan (21 of 21).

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
