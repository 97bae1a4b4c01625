# Correggio-FEC receive cluster

A flit-FEC receive cluster for a scale-up accelerator switch, built as an ASAP7 hard macro at
1.40625 GHz. Each of its 8 lanes takes 80-bit beats from a 112.5 Gb/s SerDes, locks on the alignment
markers, corrects up to 15 symbol errors in each RS(544,514) codeword over GF(2^10) and hands one
640-byte flit per codeword to the link layer. Each lane has a hardened decoder tile (syndromes, a
reformulated inversionless Berlekamp-Massey solver and a Chien search with Forney error values) and a
64x256 SRAM as its codeword buffer. A 1,280-bit bus of the neighbouring transmit cluster crosses the
macro through two register stages. The register port runs on its own 200 MHz clock.

![Placed top level, 8 lanes](doc/pictures/rx_cluster_placed.png)

The picture shows the placed top (532.7 x 266.2 um): the register strip at the west end, eight decoder
tiles in one row, and the lanes' SRAMs north of them. It comes from the run band-registers (commit
c16da7f).

## Status

Not signed off. Both levels are synthesized and placed at full size; clock trees, routing and the
sign-off runs are not done yet. The figures below come from commit c16da7f unless a row names another
run.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at SS | 711 ps | WNS +25.9 ps tile, +33.3 ps top, at placement | band-registers |
| register clock | 5 ns | met at placement (no path within 1.6 ns) | band-registers |
| hold at FF | 0 | not yet timed (no clock tree) | |
| decode latency | at most 44 cycles, constant | 41 cycles by design | |
| pass-through latency | exactly 2 cycles | 2 by design | |
| cycles per codeword | 68 | 68 by design | |
| lanes | 8 to 12, nearest 320,000 placed cells | 8 (388,000 synthesized cells) | first-synthesis |
| tile utilization at start | 66% | 66.0% | band-registers |
| channels between tiles | at most 12 um | 10.2 um | band-registers |
| outline | 2:1, long edges north and south | 532.656 x 266.220 um | band-registers |
| SLVT share | at most 28% | 0% (LVT and RVT only) | first-synthesis |
| layers | tiles M1-M5, top M1-M7, power M8-M9 | as set in the flow; not routed yet | |
| static IR drop | at most 3% per rail (1% tile, 2% top) | not run | |

Open items are listed in `signoff/pending` and `tb/pending`, and the runs that gave each figure are in
`runs/`. The requirement that an uncorrectable codeword pass unchanged is met only for codewords that
the key-equation solver flags; a codeword flagged after its Chien search leaves with the corrections
made on it (Plan of the receive cluster, section "Chien search and Forney").

## Building

Needed: the installed synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
OpenROAD (pictures), Verilator, Python 3.11, GNU make and jq, the ASAP7 kit with its flow platform under
`$FLOW_HOME`, and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS
counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-test, sign-off's lock, design, bench and mutant checks at both levels, both levels synthesized and placed, sign-off's early checks on them, and our floorplan and scan target check |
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
