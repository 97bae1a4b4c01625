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
build of run signoff-run12 (commit eebb6f7, below).

## Status

Signed off. `make signoff` from a fresh clone of commit eebb6f7 with an empty build folder (run
signoff-run12, 3 h 12 min on this machine) rebuilt both levels to GDS and gave SIGNOFF PASS for the
decoder tile (dec_tile, 26 checks passed, the lock compared) and for the top (rx_cluster, 29 checks
passed, the lock compared), with nothing excused: signoff/pending is empty and has no 'tool:' row. Our
own checks of that build all passed (7 of 7). Commit eebb6f7 changed no input of the layout after
commit fe2af13, and the figures below come from signoff-run12 unless the row says otherwise (records
in runs/root-search.rst, section "Signed off from a fresh clone"; the runs before it in the sections
before that one).

The layout behind it, in short: the decoder tile's pins grow over their own in-line metal in the tile's
database (commit 62f8f89), so that its DEF, GDS and abstract carry the same pin, which ended the top's
end-of-line markers at the tile pins (signoff-run8) and the opens of an abstract-only growth
(signoff-run10); the top's route stage repairs slews and loads with scan_en and test_mode free, as
sign-off reads them, and keeps both ports' trees as repaired (commit fe2af13), which ended the slew on
one lane's test_mode pin (signoff-run11).

The RTL is frozen again at commit e123b2f, outline 657.072 x 328.590 um (Plan of the receive cluster,
section "RTL freeze").

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at SS | 711 ps | tile +15.1 ps; top +19.2 ps (sign-off's slack check, both modes, all corners passed) | signoff-run12 |
| hold at FF | 0 | tile +6.2 ps; top +4.5 ps (sign-off's slack check, all passed) | signoff-run12 |
| flat timing across the levels | setup and hold met | function mode +14.1 / +8.9 ps, shift +341.8 / +11.4 ps | signoff-run12 (own flat timing) |
| decode latency | at most 44 cycles, constant | 44 on every flit codeword at the top, 39 to error beat 0 in the tile, constant (bench) | signoff-run12 |
| uncorrectable codewords | leave unchanged and flagged | every flagged codeword unchanged in both benches (400 in the tile vectors) | signoff-run12 |
| pass-through latency | exactly 2 cycles | 2 (bench figure) | signoff-run12 |
| cycles per codeword | 68 | 68 (bench figure) | signoff-run12 |
| lanes | 8 to 12, nearest 320,000 placed cells | 8 (665,288 synthesized cells) | Plan, section "Size and lane count" |
| tile cells | at most 86,000 synthesized | 76,772 | signoff-run12 |
| tile utilization at start | 66% | 66.0% | signoff-run12 (own floorplan check) |
| channels between tiles | at most 12 um | 10.260 um | signoff-run12 (own floorplan check) |
| outline | 2:1, long edges north and south | 657.072 x 328.590 um | signoff-run12 (own floorplan check; sign-off's goals check) |
| SLVT share | at most 28% | 0% at both levels | signoff-run12 (own SLVT check) |
| scan chains | at most about 1,000 flops | longest 917 (40 chains, 35,863 flops) | signoff-run12 (own floorplan check) |
| power | (none stated) | tile 23.74 mW; top 334.99 mW with its tiles at their own run's figure | signoff-run12 |
| static IR drop | at most 3% per rail (1% tile, 2% top) | tile 0.285% VDD, 0.278% VSS; top 1.051% VDD, 1.234% VSS; summed 1.336% and 1.513% (own sum, pass) | signoff-run12 |
| coverage | 90% of lines and branches | tile 100% lines, 98.9% branches; top 99.7% lines, 98.7% branches | signoff-run12 |
| mutants | 26 of 30 all, 14 of 20 control | top 27 of 30 and 18 of 20 (survivors 6, 13, 18; 92, 109); tile 100% | signoff-run12 |
| crossings | synchronizers feed only their second stage | both levels pass | signoff-run12 |
| electrical (slew, load) | Liberty's and the SDC's limits | both levels pass | signoff-run12 |
| LVS | every pin on its net | both levels pass | signoff-run12 |
| DRC, routing | the kit's deck; router and layout rules | both levels pass (deck on 36 of 147 and 436 of 2,178 windows) | signoff-run12 |

`signoff/pending` is empty, and the runs behind each figure are in `runs/`. Known misses and weaknesses
that sign-off does not judge:

- Counter saturation (design review R8) is tested only in a unit bench of the lane counters
  (`make counter-test`, which preloads the counters), not in the top bench, which cannot reach 2**32
  events. One top mutant (a counter bit that needs 131,072 events) survives sign-off's draw.
  Four other top mutants survive; each changes nothing that a port can see by the reasoning in the
  design review (section "Surviving mutants"), which the checker did not prove.
- The flow's own report after the top's ECO stage reads setup +15.0 ps and hold +13.8 ps, while
  sign-off reads hold +4.5 ps at FF (signoff-run12): about 9 ps below the flow's, against about 3 ps on
  earlier layouts. The difference is in one lane's capture clock: the flow's extraction and sign-off's
  read the clock tree's nets differently (sign-off's 0.78 to 1.03 times the flow's capacitance between
  the 10th and 90th percentile), so the skew between two branches can come out either way (run
  top-holdgap1). The ECO's 14 ps hold margin covers it here; the flow does not use sign-off's extraction.
- The top's electrical repair with the test ports free added about 1,000 buffers to the scan enable's
  nets (2,380 kept in its tree); whether fewer would pass sign-off's slew limits was not studied.
- CI does not meet its 30-minute aim: on a clean clone of commit eebb6f7 it passed in 2,677 s (45
  minutes), at that commit's landing. The long lane is the top's function checks: the simulator build of the top bench (about 14
  minutes of C++ compile, the bench's vector loader being its largest function) and then the build of
  the mutated design for the mutants (about 25 minutes). A copy of the bench with the loader's loops kept
  rolled passed sign-off's bench check, but its time could not be compared under equal load, so it was
  not taken (runs/root-search.rst, section "The whole top run, alone on the machine").
- Sign-off's DRC ran its deck on a sample of windows (the tile's 36 of 147 and the top's 436 of 2,178 in
  run signoff-run12), and its
  check of the tile's RTL against its netlist rests 1,545 of 8,615 compare points on 20,000 random cycles
  rather than on a proof. Our own equivalence proofs cover both levels in full.
- On the broken netlists of their self-test, the equivalence steps of both levels' RTL and of the tile's
  routed netlist end with no verdict within their budgets (exit 2) rather than a found difference; that
  is not a pass, and the self-test takes it as the miss it is.
- The lane counters take their reset one cycle late, through a local register, so an event in the
  first cycle after the reset ends would be dropped. The event sources are in reset then too, so no
  count is lost by reasoning, but the top bench does not test it (found by the counters' unit bench).
- The SRAM's power is only what its Liberty states, so the top's power and drop are estimates there.
- The tile's fast-corner views read both of the kit's fast RVT simple-gate libraries, where the flow's
  hold repair and sign-off read the earlier one; the two files' texts are identical, so the delays agree
  (runs/root-search.rst, section "Signed off from a fresh clone").
- Lock at AM_PERIOD 1,024 is tested in its best case (about 70,000 cycles), not its worst (about 139,000).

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
