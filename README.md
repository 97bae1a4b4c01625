# Correggio-FEC receive cluster

A flit-FEC receive cluster for a scale-up accelerator switch, built as an ASAP7 hard macro at
1.40625 GHz. Each of its 8 lanes takes 80-bit beats from a 112.5 Gb/s SerDes, locks on the alignment
markers, corrects up to 15 symbol errors in each RS(544,514) codeword over GF(2^10) and hands one
640-byte flit per codeword to the link layer. Each lane has a hardened decoder tile (syndromes, a
reformulated inversionless Berlekamp-Massey solver and a Chien search with Forney error values) and a
64x256 SRAM as its codeword buffer. A 1,280-bit bus of the neighbouring transmit cluster crosses the
macro through two register stages. The register port runs on its own 200 MHz clock.

![Routed top level, 8 lanes](doc/pictures/rx_cluster_routed.png)

The picture shows the routed top (532.7 x 266.2 um): the register strip at the west end, eight decoder
tiles in one row with a channel beside each, and the lanes' SRAMs north of them, under the dense M8
stripes of the power grid. It comes from the layout of commit d97f76f.

## Status

Not signed off. The decoder tile (dec_tile) gives SIGNOFF PASS in a whole sign-off run at commit
df36643 (run tile-signoff2, recorded). The top (rx_cluster) gives SIGNOFF OPEN in a whole run at
commit d97f76f (run top-signoff2, recorded in runs/signoff.csv): every check passes but the static
drop, whose two rows in `signoff/pending` are open as a limit of the sign-off command's analysis (the
rows start with 'tool:'; our summed check of both levels stands in, see below). The RTL is frozen at
commit ecaf774 (Plan of the receive cluster, section "RTL freeze"). The figures below come from run
top-signoff2 unless a row names another run.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at SS | 711 ps | tile +10.1 ps; top +64.0 ps (sign-off, both modes) | tile-signoff2, top-signoff2 |
| hold at FF | 0 | tile +11.0 ps; top +1.6 ps (sign-off) | tile-signoff2, top-signoff2 |
| flat timing across the levels | setup and hold met | function mode setup +24.4 ps, hold +1.6 ps; shift +284.5 / +5.4 ps | own flat timing on commit d97f76f |
| register clock | 5 ns | met (sign-off slack) | top-signoff2 |
| decode latency | at most 44 cycles, constant | 41 on every flit codeword, spread 0 (bench figure) | tile-signoff2 and top-signoff2 |
| pass-through latency | exactly 2 cycles | 2 (bench figure) | top-signoff2 |
| cycles per codeword | 68 | 68 (bench figure) | top-signoff2 |
| lanes | 8 to 12, nearest 320,000 placed cells | 8 (388,000 synthesized cells) | first-synthesis |
| tile utilization at start | 66% | 66.0% | band-registers |
| channels between tiles | at most 12 um | 10.2 um | band-registers |
| outline | 2:1, long edges north and south | 532.656 x 266.220 um | band-registers |
| SLVT share | at most 28% | 0% at both levels | own SLVT check on commit d97f76f |
| layers | tiles M1-M5, top M1-M7, power M8-M9 | as routed | tile-signoff2, top-signoff2 |
| scan chains | at most about 1,000 flops | 957 or 958 (35 chains), 117 (register block) | own floorplan check on commit d97f76f |
| power | (none stated) | top 299.9 mW with its tiles; tile 19.9 mW | top-signoff2, tile-signoff2 |
| static IR drop | at most 3% per rail (1% tile, 2% top) | tile 0.298% VDD, 0.287% VSS; top 2.215% VDD and 2.451% VSS at the tiles' feed nodes (0.72% and 0.95% on the top's own grid, read in run top-signoff on the same grid); sum 2.513% and 2.738% | tile-signoff2, top-signoff2, own summed check |
| coverage | 90% of lines and branches | top 99.4% and 98.6% | top-signoff2 |
| mutants | 85% of all, 70% of control | top 26 of 30 and 18 of 20 | top-signoff2 |

Open items are listed in `signoff/pending`, and the runs behind each figure are in `runs/`. Other known
misses and weaknesses:

- The top's drop misses its 2% share only at the nodes where sign-off's analysis draws each tile's
  current, from one point at the middle of each of the tile's M5 straps; the tile's own run feeds the
  tile over those straps, so neither level models the current entering along them. Our summed check
  of both levels (tile plus top) stays within the requirement's 3% and stands in; the rows stay open.
- Hold at the top is met by 1.6 ps at the fast corner, on a scan link from lane 6's lock register into
  the configuration block; flat timing across both levels reads the same 1.6 ps in function mode.
- An uncorrectable codeword passes unchanged only when the key-equation solver flags it; a codeword
  flagged after its Chien search leaves with the corrections made on it (Plan of the receive cluster,
  section "Chien search and Forney"). A root search ahead of the corrector is not built.
- Six top mutants survive (four of 30 and two of 20): a lost reset of the lock's beat-valid register, two registers whose
  inversion toggles an even number of times before use, a marker-slot condition that never gives a
  flit, a counter bit that needs 131,072 events, and the flit-decode flag on lane disable, where the
  interface's wording on a codeword decoded but not yet sent is open.
- No vector reaches a root at which the odd part of the locator is zero (the inverse-of-zero case).
- The top bench does not cover a stale verdict reaching a lane that is confirming a new lock, counter
  saturation, an AM_PERIOD as large as 1,024, or a re-enable while a lane is draining.
- Sign-off's DRC ran its deck on 292 of the top's 1,458 windows in run top-signoff2, not on all of them.
- The SRAM's power is only what its Liberty states, so the top's power and drop are estimates there.
- CI runs the flow at full size and sign-off's layout and timing checks of the routed top: the CI script
  on a fresh clone of commit 400fc43 passed in 82 minutes on this machine, most of it in the top's
  timing audit; the aim of 30 minutes is not met.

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
