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
layout of commit 0bd9b67, built from a fresh clone (run final-layout).

## Status

Not signed off. The decoder tile (dec_tile) gives SIGNOFF PASS in a whole recorded sign-off run of its
final layout (run tile-signoff4, commit 7f9db60 on the layout of commit 0bd9b67, built from a fresh clone;
runs/signoff.csv). The top (rx_cluster) has no whole sign-off run of its final layout (commit a927928).
Its whole run on the layout of commit f4495aa (run top-signoff3) passed 17 checks, among them bench,
coverage, mutants, gatesim, equiv, rtl, drc, lvs, grid, placement, electrical and slack, and failed
crossings: the register block's scan chain ended on a synchronizer's first stage. Commit a927928 swapped
that end, but sign-off's crossing check of its layout (run top-cross) found the chain ending on the next
such stage (lane 2's). The last commit moves the chain's last flop that is no first stage to its end;
its stitch stage ran without error, but its layout was not routed or checked here, and no whole run of
the top was made on it (about two hours). The checks that this layout has been given are in the table
and in runs/root-search.rst. The RTL is frozen again at commit e123b2f, outline 657.072 x 328.590 um
(Plan of the receive cluster, section "RTL freeze"). signoff/pending is empty: the earlier drop rows were
removed once the drop passed.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at SS | 711 ps | tile +15.1 ps (sign-off); top +3.7 ps in the flow's final report of the final layout, +22.8 ps in sign-off's timing of an earlier routing (top-t1) | tile-signoff4, final-layout2, top-t1 |
| hold at FF | 0 | tile +6.2 ps (sign-off); top +14.0 ps in the flow's final report; +5.1 ps in sign-off's timing of an earlier routing | tile-signoff4, final-layout2, top-t1 |
| flat timing across the levels | setup and hold met | function mode +1.8 / +9.4 ps, shift +222.6 / +11.5 ps, on the layout of commit 0bd9b67 | final-layout (own flat timing) |
| decode latency | at most 44 cycles, constant | 44 on every flit codeword at the top, 39 to error beat 0 in the tile, constant (bench) | tile-signoff4, top-signoff3 |
| uncorrectable codewords | leave unchanged and flagged | every flagged codeword unchanged in both benches (400 in the tile vectors) | tile-signoff4, top-signoff3 |
| pass-through latency | exactly 2 cycles | 2 (bench figure) | top-signoff3 |
| cycles per codeword | 68 | 68 (bench figure) | top-signoff3 |
| lanes | 8 to 12, nearest 320,000 placed cells | 8 (665,288 synthesized cells) | Plan, section "Size and lane count" |
| tile cells | at most 86,000 synthesized | 76,772 | tile-signoff4 |
| tile utilization at start | 66% | 66.0% | final-layout (own floorplan check) |
| channels between tiles | at most 12 um | 10.260 um | final-layout |
| outline | 2:1, long edges north and south | 657.072 x 328.590 um | final-layout |
| SLVT share | at most 28% | 0% at both levels | final-layout (own SLVT check) |
| scan chains | at most about 1,000 flops | 916 or 917 (39 chains), 117 (register block) | final-layout2 |
| power | (none stated) | top 337.07 mW with its tiles (earlier routing); tile 23.74 mW | top-ir6, tile-signoff4 |
| static IR drop | at most 3% per rail (1% tile, 2% top) | tile within its share (sign-off pass); top 1.051% VDD, 1.234% VSS at the tiles' feed nodes (earlier routing of the same grid) | tile-signoff4, top-ir6 |
| coverage | 90% of lines and branches | top passes | top-signoff3 |
| mutants | 26 of 30 all, 14 of 20 control | top 27 of 30 and 18 of 20; tile passes | top-signoff3, tile-signoff4 |
| crossings | synchronizers feed only their second stage | failed on the layouts of f4495aa and a927928; the last commit's fix not yet checked | top-signoff3, top-cross |

Open items are listed in `signoff/pending`, and the runs behind each figure are in `runs/`. Other known
misses and weaknesses:

- Counter saturation (design review R8) is tested only in a unit bench of the lane counters
  (`make counter-test`, which preloads the counters), not in the top bench, which cannot reach 2**32
  events. One top mutant (a counter bit that needs 131,072 events) survives sign-off's draw.
  Four other top mutants survive; each changes nothing that a port can see by the reasoning in the
  design review (section "Surviving mutants"), which the checker did not prove.
- The top's setup margin in the flow's own final report is +1.9 ps, at the flit outputs, after the ECO
  stage repaired hold to 14 ps; sign-off's timing of the top reads it with more room (table above).
- CI does not meet its 30-minute aim: the CI script passed in 52 minutes on this machine (on the tree of
  commit fe30cf4 with the bench changes of commit f4495aa not yet committed), most of it in the top's
  function checks (bench 1,087 s, coverage 1,312 s, mutants 2,934 s).
- Sign-off's DRC ran its deck on a sample of windows (the tile's 36 of 147 in run tile-signoff4), and its
  check of the tile's RTL against its netlist rests 1,545 of 8,615 compare points on 20,000 random cycles
  rather than on a proof. Our own equivalence proofs cover both levels in full.
- On the broken netlists of their self-test, the equivalence steps of both levels' RTL and of the tile's
  routed netlist end with no verdict within their budgets (exit 2) rather than a found difference; that
  is not a pass, and the self-test takes it as the miss it is.
- The SRAM's power is only what its Liberty states, so the top's power and drop are estimates there.
- The fast-corner views read both of the kit's fast RVT simple-gate libraries, so their delays come from
  the later file, while the flow's hold repair uses the earlier one.
- Lock at AM_PERIOD 1,024 is tested in its best case (about 70,000 cycles), not its worst (about 139,000).
- make signoff's steps were run separately in one fresh clone, the tile's whole run at commit 7f9db60 and
  the top's and our own checks at commit f4495aa, on the layout that commit 0bd9b67 built there; the
  commits between them changed no input of the layout or of the tile's checks.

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
