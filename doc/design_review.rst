Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it and reported the faults that they could
show. A second set of cases was raised later against the plan. Each finding below was checked against the
plan and the kit's files; the fix is in the specification. The last column names the test or run that
covers it, and says where that is not yet in place.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Clock gates stop synchronous resets: lane 5 disabled, rst_n pulsed, lane enabled 10,000 cycles
       later comes back locked, 4 beats off, with its old counters.
     - serious
     - Every lane gate is open while the core reset is asserted. Disable is a lane reset with the gate
       open, then the gate closes, at a flit boundary. Enable opens the gate with the reset held.
       Counters stay on the ungated clock.
     - top bench, run ``test=lane_enable``: lane 5 disabled in mid-traffic, rst_n pulsed for 20 ns
       while it is disabled, counters read zero, enabled again, relock and bit-exact flits; lanes
       stopped in the gap after a marker slot, a lane enabled again while it drains
   * - R2
     - Configuration lost or torn when one domain is reset: AM_PERIOD written during core reset returns
       to its default in the core; a register-port reset in mid-transfer delivers a mix of old and new
       bits; a held acknowledge can deadlock bring-up.
     - serious
     - The configuration is one bundle, resent on every change and on each reset exit, from a source
       register that has no reset and never changes while a transfer is open. Lanes stay in search
       until the first bundle. Writes are acknowledged in the register clock domain; STATUS shows the
       core out of reset and the bundle applied. Each reset lasts at least 20 ns.
     - top bench, runs ``test=config_reset`` (AM_PERIOD written in core reset, reg_rst_n in 12 steps
       across a transfer, requests at the reset's end), ``test=resets`` (both resets together and
       overlapping at 20 ns) and ``test=reset_crossings`` (rst_n in every core cycle and reg_rst_n in
       every other one of a bundle transfer and a counter read open together)
   * - R3
     - Markers tracked by the counter alone: AM_PERIOD rewritten on one side drops data codewords without
       a flag, and a far end at half the core's period sends markers out as flits.
     - serious
     - The first beat of every marker slot is judged, a bundle with a new AM_PERIOD returns every lane to
       search, and AM_PERIOD is at least 2. Changed by case S3 below: a marker pattern in a slot where
       none is due is delivered as a flit, so a far end at a divisor of the core's period is not
       detected; the specification states this.
     - top bench, run ``test=markers``: data in a due slot, the far end alone moved from 4 to 8, the
       core alone moved from 4 to 8 with every other far-end marker leaving as a flit
   * - R4
     - A full 80-bit marker compare at every offset costs 2,400 cells a lane (12,800 with tolerance),
       taking the top past the sign-off capacity; the estimate also left out the SRAM hold buffers.
     - serious
     - Exact 16-bit slice at all 80 offsets, then the full marker with tolerance once at the candidate.
     - first synthesis (cells per unit in the specification); top bench, run ``test=offsets`` (lock
       from offsets 0, 1, 40 and 79 within 616 cycles)
   * - R5
     - The late uncorrectable flag is the normal case: about 41% of flagged flits leave with a symbol
       changed; at a repeated root the value depends on the inverse of zero.
     - moderate
     - First the output was defined exactly and the departure from "passes unchanged" listed as open;
       since the root search (V1 to V10 below) every flagged codeword leaves unchanged, and the inverse
       of zero is computed only for codewords that are then flagged.
     - tile bench, and top bench, run ``test=uncorrectable`` (flag on flit beat 63 in cycle 110); every
       top run compares each flagged flit with the codeword as received
   * - R6
     - rd_out assumed to hold for three cycles; the kit's FakeRAM models drive it only in the cycle after
       a read.
     - moderate
     - Position 0 goes from rd_out to the corrector in the cycle after the read; positions 1 and 2 are
       captured. Our SRAM model gives X in every other cycle.
     - top bench, every run (no X on flit_data while flit_valid is high, in the simulator's four
       states), and our four-state netlist simulation with the same model
   * - R7
     - IR-drop shares do not close with one feed point per bump, and the drop along the tile's M5 straps
       is counted at neither level.
     - moderate
     - Bumps are 16 um pads on a 40 um pitch, each given as several source points; M8 stripes over the
       tiles at most 10 um apart; the tile is fed at those landing points.
     - not yet run: sign-off ir at both levels and the summed-drop script come with the first routed
       layouts
   * - R8
     - Error counters saturate in minutes at a pre-FEC BER of 2.4e-4.
     - moderate
     - A snapshot clears the counter in the same cycle and keeps that cycle's count.
     - top bench, run ``test=counters``: reads 0 to 59 cycles before a predicted increment, sums
       compared exactly. No top run reaches saturation at 2**32 - 1, which takes at least 2**32 / 15
       codewords. Saturation is tested in a unit bench of the lane counters (``make counter-test``),
       which preloads each counter near the limit: single events and symbol increments of 0 to 15 up to
       and past the limit, a snapshot of a saturated counter (reads 0xFFFFFFFF, restarts from that
       cycle's increment), a snapshot of another index, reset, and 4,000 random cycles. Its self-test
       (``make counter-selftest``) runs it on a copy whose counters wrap, where it must fail.
   * - R9
     - A plain two-stage register maps to 2,560 inverters on ASAP7, whose scan flops have only QN.
     - minor
     - Each bit is two kit flops, the second taking the first's QN.
     - not yet run: the netlist check of every pass-through bit comes with the final netlist
   * - R10
     - With the window taken from the older beat, offset 0 gives 42 cycles and the others 41.
     - minor
     - The aligned beat always ends in the newest raw beat.
     - top bench: offset 0 in run ``test=correctable`` and offset 79 in ``test=uncorrectable`` both
       give 44 cycles
   * - R11
     - Latency on every codeword cannot be seen for markers, which give no flit.
     - minor
     - Latency is measured on every flit codeword; markers are checked through the MARKERS counter.
     - top bench, every run (latency measured on every flit codeword and required constant; MARKERS
       checked in ``test=markers``, ``test=late_verdicts`` and ``test=long_period``)
   * - R12
     - The SRAM, which has only a typical view, had 5% derate; sign-off wants 10%.
     - minor
     - 10% on the SRAM in the constraints.
     - sign-off sdc check at the top (early run in CI)
   * - R13
     - The locked cell ceilings let a netlist of 1.5 times them pass, above the machine's capacity.
     - minor
     - No change: the ceiling is by design; the lane count is set from the first synthesis so that each
       level stays within about 110,000 synthesized cells.
     - first synthesis, recorded in the specification

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - A correctable burst on the first beat of a due marker (8 symbols, 40 of 80 bits) looks like data
       to a compare on the raw beat, drops lock and loses 2,046 flits at AM_PERIOD 1,024.
     - serious
     - Marker slots are judged after decoding, on the corrected first beat. Lock is lost at once only
       when the codeword decodes and is not the marker; an uncorrectable marker slot counts as a miss.
     - top bench, run ``test=correctable`` (8-symbol burst on a due marker's first beat keeps lock);
       run ``test=long_period`` locks and judges a marker slot at AM_PERIOD 1,024
   * - S2
     - Uncorrectable codewords leave with symbols changed, although a root-count search of about 85
       positions a cycle fits the tile's cell ceiling.
     - serious
     - A root search of 109 positions a cycle ahead of the corrector counts the roots over all 544
       positions in five cycles and decides the codeword before its first error beat leaves; the decode
       latency grows from 41 to 44 cycles (Plan of the receive cluster, section "Root search").
     - tile bench, every run (uncorrectable codewords checked to leave with error beats of zero);
       top bench, every run (each flagged flit equal to the received codeword), most of them in
       ``test=uncorrectable`` and ``test=counters``
   * - S3
     - A legal flit whose first beat equals the marker drops lock in a slot where none is due, and a
       resent copy drops it again.
     - serious
     - Only marker slots decide lock; a marker match elsewhere is delivered as an ordinary flit.
     - top bench, run ``test=correctable`` (a marker in a slot where none is due is delivered and
       lock kept)
   * - S4
     - After a register-port reset alone, the configuration that the core uses is undefined.
     - moderate
     - The register block sends its reset-value bundle when it leaves reset; the lanes follow it, losing
       lock if AM_PERIOD changes, and CONFIG_APPLIED stays low until it is applied.
     - top bench, runs ``test=config_reset``, ``test=resets`` (reg_rst_n alone with traffic
       running) and ``test=reset_crossings``

Review of the root search
-------------------------

The root search (Plan of the receive cluster, section "Root search") was reviewed before its layout by a
reviewer with no part in it, who was given the requirements, the changed plan and the interface. The
cases worked were a correctable word with 15 errors, an early flag, a count flag with a root at a header
position, a repeated root, codewords 68 cycles apart, a relock and a lane disable, with the budgets of
latency, stage depth and cells.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - V1
     - The reference model and its vectors still corrected the roots of a count-flagged word (a locator
       of degree 3 with roots at positions 543 and 100 and one outside the code changes the header),
       against the new rule that such a word leaves unchanged.
     - serious
     - The model leaves every flagged codeword unchanged with a count of 0; the vectors were written
       again, with words whose locator has a root at position 543 or 542 and words with a repeated root.
     - model self-test (every flagged codeword leaves unchanged); tile bench, run ``test=stream``
   * - V2
     - The count stage (109 flags added to the running count and saturated) has no stated timing; a
       carry-save tree of 109 inputs is deeper than the evaluation stage.
     - serious
     - None in the design: the stage is timed in layout, and the tile's stage slack report lists it as
       ``root_count``.
     - tile stage slack report, stage ``root_count``
   * - V3
     - The evaluation stage met 711 ps with no margin in synthesis's estimate; each term bit drives
       about 550 XOR inputs, and layout will lose tens of ps.
     - serious
     - The evaluation is built in groups of eight positions that keep their borders in synthesis, so
       that wires stay local; the stage is timed in layout.
     - tile stage slack report, stage ``root_flags``
   * - V4
     - The term registers take the solver's last iteration through a select, which lengthens the
       solver's path for elements 15 to 30.
     - moderate
     - None in the design: the select is on the term registers' own input, not on the solver's
       registers; the path is timed in layout.
     - tile stage slack report, stage ``root_search_terms``
   * - V5
     - Where the status takes L, the early flag and the verdict is not stated; with codewords back to
       back the solver's k is overwritten from cycle 73, so a status taken from the solver reports the
       next codeword's length.
     - moderate
     - One verdict register per tile is loaded at the end of cycle 40 and read by the status at the end
       of cycle 108 (Plan, section "Root search").
     - tile bench, run ``test=alternate`` (flagged and correctable codewords back to back)
   * - V6
     - Every tile gains at least 269 registers, so the top's chains, which start with the tiles' chains,
       grow past 1,000 flops.
     - moderate
     - The top's chain count is derived again at its layout (Plan, section "Test").
     - our floorplan and scan check of the top
   * - V7
     - The lock rules still gave the marker-slot verdict in cycle 107.
     - moderate
     - Changed to cycle 110.
     - top bench, runs ``test=markers`` and ``test=late_verdicts`` (verdicts expected 110 cycles after
       the slot; a lane that loses lock up to 100 cycles after the slot, or that is confirming a new
       lock when the verdict comes, ignores it)
   * - V8
     - The interface left the end of a lane's drain undefined for a codeword whose last beat reaches the
       aligner in the cycle in which the drain ends.
     - minor
     - The interface now says that the drain ends in the first cycle with no flit in progress and none
       due in the decoder, and that a codeword whose last beat comes in or after that cycle is dropped.
     - top bench, run ``test=lane_enable`` (the codewords before and after a drain's end); the single
       cycle in which a drain ends shows at no port, so no run can place a codeword's end on it
   * - V9
     - The Chien search was said to load three cycles after the solver's result is final, which is four
       cycles by the pipeline table.
     - minor
     - The text names the cycle (the end of cycle 37).
     - none needed
   * - V10
     - Flit beat 63 is still held three cycles for the status, which the verdict no longer needs.
     - minor
     - Kept: the status also carries the count for the counters, and the interface's timing of beat 63
       stays as it is.
     - none needed

Found by the top bench
----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T1
     - A counter read is open when reg_rst_n falls and the requester drops reg_req at once. The core's
       acknowledge reaches the register block within the two reg_clk edges of its reset synchronizer,
       so reg_ack rises once with reg_req low (reg_rst_n low from 6,448.943 ns, reg_ack at the first
       rising edge after it). With reg_rst_n falling just before a falling edge the same acknowledge
       comes at the edge at which the synchronized reset asserts.
     - minor
     - None in the design. The interface does not say what the requester does with reg_req when it
       asserts reg_rst_n. The bench holds the request until the synchronized reset has asserted and
       takes an acknowledge that comes before then as a completed transfer; the interface should say
       so.
     - top bench, run ``test=reset_crossings``

Reset cases
-----------

The requirement's reset cases and the runs of the top bench that cover them. Every reset after power-up
lasts the minimum of 20 ns, except where a longer one is named.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - covered by
   * - rst_n alone, in mid-traffic
     - ``test=resets`` (with a counter read held, and a longer reset while STATUS is read),
       ``test=lane_enable`` (with a lane disabled), ``test=reset_crossings``
   * - reg_rst_n alone, in mid-traffic
     - ``test=resets`` (a counter read abandoned), ``test=config_reset``, ``test=reset_crossings``
   * - an access in the first cycle after each reset ends
     - ``test=resets`` (INFO after reg_rst_n, a counter read and a write after rst_n, AM_PERIOD and a
       counter read after overlapping resets), ``test=config_reset`` (requests from two cycles before
       to three after the end of reg_rst_n), ``test=reset_crossings`` (after every step)
   * - both resets together
     - ``test=resets`` (at the same instant, overlapping by 10 ns each way round, and the register
       port held 1,000 core cycles longer)
   * - from a random start state
     - ``test=resets``: six rounds, each from a random AM_PERIOD, lane enable, point in the traffic and
       phase of both clocks, with a write or a counter read in flight, one of six kinds of reset
   * - in each cycle of a transfer between the clocks
     - ``test=reset_crossings``: rst_n in every core cycle and reg_rst_n every two core cycles of a
       bundle transfer and a counter read open together; ``test=config_reset`` (reg_rst_n in 12 steps
       of 5 core cycles across a bundle that changes AM_PERIOD)

Surviving mutants
-----------------

Sign-off's mutant check of the top (run signoff-run14) leaves four survivors: 6, 13 and 18 of the draw
from all code and 92 of the draw from control logic. Three change nothing that a port can see. Each of
them is proved so from an eight-cycle reset (the shortest lane reset), the original module against a
copy with the mutant's change, where the module alone shows a difference only under inputs that its
neighbours never give (tests/mutants/ holds the patches and the wrappers). The equivalence checker
proves mutant 6 (``make mutant-proofs``) and ends 13 and 92 with no verdict within its budget, which is
not a proof, so the open tools' property checker (PDR) stands in for those (``make mutant-formal``).
Mutant 109 of the draw of run signoff-run12, which the present RTL no longer draws, keeps its proof
there. Both targets have a self-test on a change that the top bench catches.

======  ==========================================================================================
mutant  why no port can see it, and how it is shown
======  ==========================================================================================
6       The lock's beat-valid register without its reset can stay high only in the first cycle of a
        lane reset; the back end and the tile take the same lane reset through one register, so both
        are in reset then, and a lane reset lasts at least 8 cycles. lane_lock alone differs at
        beat_valid (frame 26); seen through its readers' local resets it is proved equivalent by the
        equivalence checker (35 s).
13      open_marker_slot_q inverted in every cycle that does not load it is loaded at a codeword's
        first beat and read at its 68th, after 66 inversions; a codeword with a gap or a restart is
        loaded again before any read. The equivalence checker ends with no verdict (258 s); the
        property checker proves lane_back alone equal (10 s), with the buffer SRAM read as 0.
92      The root search's early flag and length taken in every cycle instead of at its load: the
        solver holds the locator and length from its done until the next codeword starts, at least 37
        cycles later, and the tile reads the flag only with result_valid. root_search alone differs
        (frame 17, a locator that changes after a load). Fed as the solver feeds it, the equivalence
        checker ends with no verdict (291 s) and the property checker proves result_valid and the flag
        with it equal (4 s), with the root evaluation as a black box.
109     (drawn by signoff-run12 only) open_locked_q keeping only the lock flag of the last beat:
        within a complete codeword the lane never leaves confirm or locked, so the flag can only
        rise, at the change from confirm to locked, on beat 2 of the confirming marker slot, which
        gives no flit either way. lane_back alone differs (step 77, beat_locked rising inside a
        codeword); with the lock driving it the equivalence checker ends with no verdict (258 s)
        and the property checker proves it equal (301 s), with the buffer SRAM read as 0.
18      Bit 17 of a counter stuck at 0 needs 131,072 events (about 8.9 million cycles for
        CORRECTED_CODEWORDS), which the top bench cannot reach without reaching inside the design.
        The same change is a fault of the top's sign-off configuration: planted in counter 0 of the
        lane counters, it fails the counters' unit bench (``make counter-test``, 262 misses), which
        passes without it. The mutant still survives sign-off's draw.
======  ==========================================================================================

The property checker's proofs start every register without a reset at 0 in both copies, and the proofs
of 13 and 109 read the buffer SRAM as 0, whose data reaches the outputs only XORed with the tile's error
values; these limits are listed in the README's open items.
