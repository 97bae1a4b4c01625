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
       while it is disabled, counters read zero, enabled again, relock and bit-exact flits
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
       across a transfer, requests at the reset's end) and ``test=resets`` (rst_n in 12 steps, both
       resets together at 20 ns)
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
     - The output is defined exactly (every found root corrected with its Forney value, inverse of zero
       taken as zero) and the departure from "passes unchanged" is an open item.
     - tile bench (384 codewords) and top bench, run ``test=uncorrectable`` (flag on flit beat 63 in
       cycle 107), bit-exact; open item in the README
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
       compared exactly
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
       give 41 cycles
   * - R11
     - Latency on every codeword cannot be seen for markers, which give no flit.
     - minor
     - Latency is measured on every flit codeword; markers are checked through the MARKERS counter.
     - top bench, every run (latency measured on every flit codeword; MARKERS checked in
       ``test=markers`` and ``test=late_verdicts``)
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
     - top bench, run ``test=correctable`` (8-symbol burst on a due marker's first beat keeps lock)
   * - S2
     - Uncorrectable codewords leave with symbols changed, although a root-count search of about 85
       positions a cycle fits the tile's cell ceiling.
     - serious
     - Not built yet. The search would have to finish before corrected beat 0 leaves, which the 3 spare
       cycles of latency do not allow at 85 positions a cycle; it needs its own study of latency and
       size. Listed as an open item.
     - open item in the README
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
     - top bench, runs ``test=config_reset`` and ``test=resets`` (reg_rst_n alone with traffic
       running)
