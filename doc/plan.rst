Plan of the receive cluster
===========================

The cluster takes up to twelve SerDes lanes of 80-bit beats at 1.40625 GHz, finds the codeword boundary on
each, corrects up to 15 symbol errors in each RS(544,514) codeword and hands one 640-byte flit per codeword
to the link layer. Each lane has its own decoder tile, a hardened block placed once per lane, and its own
codeword buffer SRAM at the top. A 1,280-bit bus of the neighbouring transmit cluster crosses the macro
from north to south through two register stages. This document is the specification: it fixes the format,
the units, the pipeline, the clocks and resets, and the floorplan. The ports and registers are specified in
the Interface of the receive cluster.

Codeword and beat format
------------------------

Symbols are elements of GF(2^10) built on p(x) = x^10 + x^3 + 1, with alpha = x a root of p(x). A symbol's
bit 9 is the coefficient of alpha^9. The generator is g(x) = (x - alpha^0)(x - alpha^1)...(x - alpha^29),
and the code is systematic: c(x) = m(x) x^30 + (m(x) x^30 mod g(x)). A codeword has symbols c_543 down to
c_0 and is sent highest degree first, each symbol most significant bit first. So codeword bit ``b`` (0 to
5439 in the order sent) is bit ``9 - (b mod 10)`` of symbol ``c_(543 - b div 10)``.

=====================  ===================  ==============================================
field                  codeword bits        symbols
=====================  ===================  ==============================================
header                 0 to 19              c_543, c_542
flit                   20 to 5139           c_541 to c_30 (640 bytes)
parity                 5140 to 5439         c_29 to c_0
=====================  ===================  ==============================================

Beat ``k`` (0 to 67) holds codeword bits ``80k`` to ``80k+79``, with bit ``80k+i`` at beat bit
``79-i``. A beat is therefore the eight symbols c_(543-8k) down to c_(536-8k), the highest degree in bits
[79:70]. Flit beat ``j`` (0 to 63) is codeword bits ``20+80j`` to ``99+80j``, that is the low 60 bits of
beat ``j`` followed by the high 20 bits of beat ``j+1``. The header is the high 20 bits of beat 0.

Every AM_PERIOD-th codeword of a lane is a marker codeword. Its message is the 80-bit alignment marker in
bits 0 to 79 and zeros in bits 80 to 5139, encoded like any other codeword, so it is decoded like any
other. The marker is

    AM = C168_21E2_9B5D_3A0F_7C94 (hexadecimal, first bit sent is the most significant)

Its first 16 bits (C168) occur in it at no other offset, and no shift of it by 1 to 79 bits lies within 8
bit errors of it, so a marker seen at the wrong offset is never taken for one. The reference model
(model/) checks both properties.

Alignment
~~~~~~~~~

A raw beat holds the next 80 bits of the lane's stream, most significant first. The aligned beat at offset
``s`` (0 to 79) is the last ``s`` bits of the older raw beat followed by the first ``80-s`` bits of the
newest, ``({older, newest} >> s)[79:0]``. It always ends in the newest raw beat, so the latency does not
depend on the offset.

Lock
~~~~

Each lane has three lock states: search, confirm and locked.

In search, every cycle with a valid beat checks all 80 offsets of the two-beat window for an exact match of
the marker's first 16 bits. The lowest offset that matches becomes the candidate, and the whole aligned
beat at that offset is then compared with the marker, three cycles after the window was searched. At most 4
of its 80 bits may differ. A cycle with ``rx_valid`` low in those three cycles cancels the candidate. A
candidate that passes makes that beat beat 0 of a codeword and moves the lane to confirm. A window
searched just before a verdict drops lock may become the new candidate.

In confirm, the lane counts beats and codewords at the candidate's offset. The whole first beat of the
codeword AM_PERIOD codewords later is compared with the marker: at most 4 of its 80 bits may differ, in
any position, and no exact match of the first 16 bits is needed. A match locks the lane, and that codeword
is the first marker slot of the locked lane. A miss returns the lane to search.

While locked, the codeword counter runs modulo AM_PERIOD and counter value 0 is a marker slot. Only marker
slots decide whether lock is kept, and they are judged after decoding:

===========================================================  ==================================
marker slot outcome                                          action
===========================================================  ==================================
decodes, and its corrected first beat equals the marker      good marker: MARKERS counter, miss
                                                             count cleared
flagged uncorrectable                                        a miss
decodes, and its corrected first beat is not the marker      lock lost at once
third miss in a row                                          lock lost
===========================================================  ==================================

The verdict on a marker slot is known in cycle 110 after its last beat (its status), well before the next
marker slot, even at AM_PERIOD 2. A codeword in a slot where no marker is due is never judged, so a flit
whose first beat happens to equal the marker is delivered as usual and lock is kept. Judging the marker
slot after decoding keeps lock through a burst that the code corrects (for example 8 symbol errors in the
marker's first beat).

Lock is also lost at once, and the lane returns to search, when ``rx_valid`` is low in any cycle while
confirming or locked, or when a bundle with a new AM_PERIOD arrives. A gap within four cycles of a marker
slot's verdict, or of the compare that locks the lane, may act before or after it, so the order of the two
is free there and MARKERS and LOCK_LOSSES may count that slot either way. A locked lane that returns to
search for one of these two causes, or for a verdict of the table above, counts one in LOCK_LOSSES, also
when the same bundle disables the lane. Leaving confirm counts nothing, and neither does the lane reset of
a disable or of the core reset. Verdicts that arrive after lock was lost are ignored; the lane cannot lock
again within 136 cycles, by which time every verdict of the old lock has arrived.

A marker slot never gives a flit, whatever its verdict. Codewords already on their way when lock is lost
still give their flits if they were locked during all their beats.

Lock time. From the first valid beat of a clean stream, a lane locks at the second marker that it sees,
so within ``(2 * AM_PERIOD + 1) * 68 + 4`` cycles, which is 616 cycles at the reset value AM_PERIOD = 4.
A one-cycle gap in ``rx_valid`` therefore costs up to two marker periods of flits.

Mismatched marker periods. If the far end sends markers at a period that is a divisor of the core's
(the core at 16 and the far end at 8, say), every marker slot holds a marker and the far end's other
markers leave as flits. The decoder cannot tell such a marker from a flit that carries the same bits, so
the lane keeps lock; both ends must be given the same AM_PERIOD. In the other direction (the core at 8 and
the far end at 16) every second marker slot holds data and lock is lost at the first one.

Flit data must never hold the marker (within 4 bit errors) at the same place in two codewords that are
AM_PERIOD codewords apart. Search takes such a slice and confirm compares the raw first beat, so that
data locks a searching lane on a false boundary. The lane keeps that lock until three marker slots miss,
may take the same pattern again, and meanwhile gives only flagged flits.

Reference model
---------------

The reference model in ``model/`` defines the bit-exact output of the cluster. It is Python 3 with the
standard library only. ``gf.py`` holds the field tables, ``rs.py`` the encoder and the decoder as the tile
computes it, ``frame.py`` the bit order of beats, header and flit and the marker codeword, and
``make_cases.py`` writes the vectors in ``tests/cases``. The decoder follows the tile step by step: the
syndromes, 30 riBM iterations with the register length taken as described above, the early test, the
Chien search from position 543 down to 0, and the error value z^30 omega(z) / Lambda_odd(z) with the
inverse of zero taken as zero. The late flag is set when the number of roots found among positions 0 to
543 differs from L. A codeword with either flag leaves exactly as received, with a count of 0. Otherwise
every root is corrected, and the count is the number of symbols corrected, which equals L.

A codeword that passes the early test has deg Lambda = L of at most 15, so the count fits the 4-bit
status_count. A Lambda that is zero has no degree and counts as early. We never saw one, nor a zero
lambda_0, in 3,000 random words with 16 to 20 errors. A repeated root of Lambda makes Lambda_odd zero
there, which is where the inverse of zero arises. Such a Lambda has fewer distinct roots than its degree,
so the codeword is always flagged late and the value is never applied.

Test vectors
~~~~~~~~~~~~

The vectors are text for ``$readmemh``, one 80-bit value a line as 20 hexadecimal digits, and lines
starting with ``//`` are comments. Each file's first line names the generator and its seed, and
``python3 model/make_cases.py`` rewrites all of them identically.

=========================  ==================================================================================
file                       contents
=========================  ==================================================================================
tile_rx.hex                559 received codewords, 68 beats each, with a comment naming each one's class
tile_out.hex               the decoder's output codeword for each, 68 beats
tile_status.hex            one line a codeword: bit 11 uncorrectable, bit 10 early, bits 9:0 symbols corrected
marker.hex                 the marker codeword, 68 beats
lane_NAME_cw.hex           24 received codewords of one lane, 68 beats each, a marker at every fourth
lane_NAME_flits.hex        for each data codeword in order, its 64 flit beats from the decoder output, then
                           one line with the uncorrectable flag at bit 20 and the header in bits 19:0
lane_NAME_kind.hex         one line a codeword, 1 for a marker and 0 for data
=========================  ==================================================================================

The tile set has clean codewords, 8 codewords for each error count from 1 to 15 (with c_543, c_542 or both
among the positions), 17 with errors in parity only, 3 with all 8 symbols of beat 0 hit, 3 with all 8
symbols of beat 67 hit, one with 15 errors in the header and parity, the marker codeword clean and with
its first beat hit in all 8 symbols, and 8 whose leading syndromes are zero (7, 9, 11 and 13 errors). It
also has 360 codewords with 16 to 20 random errors and 24 more whose patterns were chosen because they
raise the early flag, which random patterns rarely do.

=====================  =====  =====  ====  =================  =================================
16 to 20 errors        words  early  late  not flagged        flagged and changed by the output
=====================  =====  =====  ====  =================  =================================
random patterns        360    1      359   0                  0
chosen for early       24     24     0     0                  0
=====================  =====  =====  ====  =================  =================================

Two of the random patterns have a root at c_543 or c_542. Late-flagged words with a root in the header
and locators with a repeated root are too rare to draw at random, so the last 16 words are built from a
chosen Lambda. We draw the first L syndromes at random, extend them to S_29 by the recurrence that Lambda
defines, and check that the riBM returns a multiple of that Lambda with register length L. The error
values on the 30 parity positions then follow from their 30 by 30 Vandermonde system, which is always
solvable, so each word has about 30 symbol errors, all in parity. Every built word passes the early test
and is flagged late.

=====================  =====  ===========================================================================
built class            words  Lambda
=====================  =====  ===========================================================================
header_root_543        4      a root at position 543, L from 2 to 15
header_root_542        4      a root at position 542, L from 3 to 15
header_root_543_542    2      roots at both, L of 6 and 15
repeated_root          6      a double root at 543, 542, 0 or a random position (L = 2, 15, 15 and 8),
                              a triple root (L = 5), and two double roots (L = 10)
=====================  =====  ===========================================================================

In the header classes the other factors of Lambda are roots at other positions with one quadratic that
has no root in the field, roots at positions 544 to 1022 (which the search never visits), or random
coefficients. The search meets the header root in beat 0, long before it can know that the word is late.

The lanes are ``clean`` (no errors), ``light`` (0 to 7 symbol errors a data codeword), ``full`` (0 to 15)
and ``heavy`` (0 to 15, and 16 to 20 in about a third of the data codewords, 8 of its 18 flagged). In
``full`` and ``heavy`` every marker after the first two has 1 to 4 bit errors in its first beat, within the
lock's tolerance, and decodes to the marker. The lane files hold whole codewords in order; the bench
applies the bit offset itself.

Marker check
~~~~~~~~~~~~

The model checks the marker before it writes any vector. Its first 16 bits match at no other offset, even
with the zeros of the marker message following it. The nearest cyclic shift differs from it in 30 bits.
A window shifted later, which sees the marker's tail followed by zeros, differs in at least 33 bits, and
one shifted earlier with zeros in front in at least 31. With arbitrary bits in front, a window shifted by
1 to 16 bits differs from the marker in at least 26 of the overlapping bits.

Self-test
~~~~~~~~~

``python3 tests/model_selftest.py`` checks the model against arithmetic of its own: a bitwise field multiply
against the tables, every inverse, alpha^1023 = 1, the generator's 30 roots, zero syndromes for encoder
output, correction of 0 to 15 random errors, the register length against k and deg Lambda, the riBM error
value against the classical Forney value and the true error, the Chien load and step constants in register
form, the bit order, and the marker. It then decodes every stored vector again and compares, and checks
that every flagged codeword, in the tile and lane vectors and in 60 fresh words with 16 to 20 errors,
leaves exactly as received with a count of 0. It prints one line a check, ends with the number passed and
failed, and exits non-zero on any failure. With ``--bad-input`` it feeds a codeword with one parity bit
flipped, a wrong expected output and a flagged tile vector with one output bit changed, and it must then
fail three checks and exit with 1.

Decoder tile (level dec_tile)
-----------------------------

The tile is the four decoder units, registered at every port, with one fixed latency. It takes aligned
beats with a first-beat flag and returns, for every beat of every complete codeword, an error beat in the
same layout, so that the corrected beat is the received beat XOR the error beat. It also returns a status
per codeword. A codeword is complete when ``in_valid`` is high for 68 consecutive cycles with ``in_first``
on the first of them only. A new ``in_first`` restarts the codeword, and ``in_valid`` low in mid-codeword
abandons it without output. The tile registers its reset input before it reaches the units, because it
drives about 2,500 registers, so a reset acts one cycle after rst_n falls and ends one cycle after it rises.

Syndromes
~~~~~~~~~

The 30 syndromes S_j = r(alpha^j), j = 0 to 29, are updated 8 symbols a cycle by a parallel Horner step,
S_j <- S_j alpha^(8j) + sum over the beat's symbols of c_(p) alpha^(j (p - p0)), with constant multipliers
only. Each input bit fans out to about 150 XOR inputs.

Key equation
~~~~~~~~~~~~

The solver is the reformulated inversionless Berlekamp-Massey algorithm (riBM) with 3t+1 = 46 processing
elements and one iteration a cycle. Its registers start as delta_i = theta_i = S_i for i = 0 to 29, zero
for i = 30 to 44, delta_45 = theta_45 = 1, gamma = 1 and k = 0. Each of the 30 iterations computes

- delta_i <- gamma delta_(i+1) + delta_0 theta_i for i = 0 to 45 (delta_46 = 0)
- if delta_0 is not zero and k >= 0: theta_i <- delta_(i+1), gamma <- delta_0, k <- -k-1
- otherwise theta and gamma hold and k <- k+1

with the old values on the right. Afterwards the error locator is Lambda(z) = sum of delta_(15+i) z^i, i =
0 to 15, and the error evaluator is omega(z) = sum of delta_i z^i, i = 0 to 14. The register length L
starts at 0 and becomes r + 1 - L in each iteration r (0 to 29) that updates theta. Since k = r - 2L holds
throughout, L = (30 - k) / 2 after the last iteration, and the hardware takes it from k. Each processing
element's critical path is one general GF multiplier, an adder and a select. delta_0 and gamma each drive
46 multipliers, so each is held in 12 register copies, one per group of about 4 elements, and synthesis
keeps the copies. With groups of 8 the solver missed 711 ps by about 80 ps in trial synthesis.

Early flag: after the 30th iteration the codeword is flagged uncorrectable when the degree of Lambda
differs from L or L exceeds 15.

Root search
~~~~~~~~~~~

A codeword that passes the early test can still be uncorrectable: its Lambda then has fewer than L
distinct roots among the 544 positions. The requirement is that such a codeword pass unchanged, so the
count of roots must be known before its first error beat leaves the tile. The root search evaluates
Lambda at all 544 positions in five cycles, 109 positions a cycle, and compares the count with L. The
corrector's Chien search starts three cycles later than it would otherwise and takes the verdict in the
cycle of its first error value.

The search's term registers take the locator of the riBM's last iteration in the same clock edge as the
solver's own registers, so the first group (positions 0 to 108) is evaluated in the cycle in which the
result is final, with no select in front of the XOR trees. Each later cycle steps term j by
alpha^(-109 j), and position m of a group multiplies term j by alpha^(-m j), so group g covers positions
109 g to 109 g + 108. The last group's top position, 544, lies outside the codeword and is masked. The
109 zero flags of each group are registered, and the next cycle adds their count to a running count
that saturates at 16. The count is final in cycle 40 (see Pipeline), where it is compared with L.

A codeword is uncorrectable when the early flag is raised or the count differs from L. A repeated root
counts once, so a Lambda with a repeated root is flagged, as is one with a root outside the 544
positions. An uncorrectable codeword gets error beats of zero. The verdict, the early flag and the count
are loaded into one register of the tile at the end of cycle 40, which the output register reads for
error beats 1 to 67 and the status register reads at the end of cycle 108. The next codeword's verdict
is loaded at that same edge at the earliest, so the status always takes its own codeword's.

We compared two structures for the search, both within the three cycles of latency that the plan held in
reserve (41 to 44) and the tile's ceiling of 86,000 synthesized cells.

===========================  ==========================================  ===============================
                             parallel evaluation at 109 positions a      additive transform over the
                             cycle (built)                               whole field, masked
===========================  ==========================================  ===============================
points a cycle               109 (544 in 5 cycles)                       205 (1,024 in 5 cycles)
cells                        28,557 in trial synthesis of the unit       about 35,000 by count: 13
                             alone, flat; in groups of eight (below)     cosets of 16 points a cycle,
                             the tile went from 42,259 to 76,772         each a shift of Lambda to the
                                                                         coset (about 800 XOR) and four
                                                                         butterfly levels (about 1,900)
logic depth of the stage     one constant multiplier, a 16-input XOR     shift plus four levels of
                             and a 10-input zero test; met 711 ps with   constant multiplier and adder,
                             0 ps to spare by synthesis's estimate       about 28 XOR levels: two stages
latency                      44 (search in cycles 34 to 40)              45 or more
===========================  ==========================================  ===============================

The transform evaluates Lambda at every element of GF(2^10), of which only the 544 code positions
count, so it computes 1.9 times as many points; each point is cheaper, but not by enough, and its depth
needs a second stage that the latency does not have. We built the parallel evaluation.

Built flat, the evaluation shares XOR terms across all 109 positions and came to 28,557 cells, but its
shared nets spanned the whole search and global routing overflowed over 54% of the tile on M2 to M5.
The positions are therefore built in 14 groups of eight (the last of five), each a module that keeps its
borders in synthesis, so that terms are shared only within a group and its wires stay local. That costs
about 7,400 cells more and routes with no overflow.

Chien search and Forney
~~~~~~~~~~~~~~~~~~~~~~~

The search evaluates Lambda, its odd part Lambda_odd and omega at 8 positions a cycle, from position 543
downward, so group ``k`` covers the positions of beat ``k``. Position ``i`` is a root when
Lambda(alpha^-i) = 0. Its error value is

    e_i = omega(alpha^-i) F(i) / Lambda_odd(alpha^-i)

where F(i) = alpha^(-30 i) = z^(2t) is the position factor that the riBM's evaluator needs. Lambda and
omega carry the same scale from the riBM, so no other constant enters. The hardware folds the factor into
the evaluator's Chien terms: it loads lambda_j alpha^(-543 j) and omega_j alpha^(-543 (j+30)) and steps
them by alpha^(8 j) and alpha^(8 (j+30)) each cycle, and position m of a group (0 to 7) multiplies term j
by alpha^(m j) or alpha^(m (j+30)). The reference model checks the formula against the classical Forney
value on correctable words. The inverse of Lambda_odd is logic, with the inverse of zero taken as zero,
and it has a pipeline stage of its own. We take it through the norm: inv(a) = a^32 inv(a^33), where a^33
lies in GF(2^5), so its inverse is a 32-entry table. The evaluation stage also registers Lambda_odd^32,
which is linear in the Chien terms; the inverse stage registers omega' Lambda_odd^32 and
inv(Lambda_odd^33), and the last stage multiplies them. This took the inverse stage from about 666 ps to
630 ps in trial synthesis. The error value is gated by the root flag, and the tile's output register takes
it only when the root search has found the codeword correctable.

The Chien search loads its terms at the end of cycle 37, three cycles later than the solver's result
would allow. The solver holds its result until the next codeword's syndromes arrive, at least 68 cycles
later, so the delay needs no register for the locator and evaluator.

Status
~~~~~~

=======================  ===========================================================================
field                    value
=======================  ===========================================================================
status_count (4 bits)    symbols corrected: L for a correctable codeword, 0 for an uncorrectable one
status_early             early flag
status_uncorrectable     early flag, or a root count that differs from L
=======================  ===========================================================================

Cluster top (level rx_cluster)
------------------------------

======================  ==========================================================================
unit                    function (per lane unless noted)
======================  ==========================================================================
rx port register        rx_data and rx_valid registered at the south edge
aligner and lock        two-beat window, 80-way shift, registered; marker search; lock state machine;
                        beat counter modulo 68 and codeword counter modulo AM_PERIOD
codeword buffer         fakeram7_64x256 behind a wrapper, a ring of 192 beats, three beats a word
corrector               buffer beat XOR error beat, registered
deframer                20-bit shift across two corrected beats; header and flit_sof on flit beat 0;
                        flit_uncorrectable on flit beat 63; marker slots give no flit
counters                the five counters of the register map, 32 bits, saturating, ungated clock
lane control            enable and disable sequencing, lane reset, the lane's clock gate
register block (once)   reg_clk domain; register port; configuration bundle and counter reads
                        through request/acknowledge crossings
pass-through (once)     pass_in to pass_out through two kit flip-flops a bit, the second taking the
                        first's inverted output, on clk, no reset, no logic
======================  ==========================================================================

The lane reset and the core reset reach each band of a lane (front end, back end, counters) through a
register of its own in that band, because the bands lie a tile's height apart; so does every counter
event. Each therefore acts one cycle later than at its source, which no port can see.

Each codeword carries a tag through the tile: marker slot, and locked during all its beats. The deframer
gives a flit only for a locked codeword that is not a marker slot.

Codeword buffer
~~~~~~~~~~~~~~~

The SRAM is used as a ring of 192 beats, three beats to a 240-bit word (bits 255:240 unused). A cycle
counter modulo 3, common to all lanes, gives one slot in three to the write and one to the read, so a
single-port SRAM serves a write and a read every three cycles. Every aligned beat is written, whatever the
lock state, and each beat is read back a fixed 106 cycles after it left the aligner: in the cycle after a
read, position 0 of the word goes straight from rd_out to the corrector, and positions 1 and 2 are held in
a 160-bit register for the next two cycles. The SRAM drives rd_out only in the cycle after a read (our
model gives X in every other cycle), so nothing relies on it holding. The slot phase is chosen so that the
first beat of each word read is the one due at the corrector in the cycle after the read.

The 106-cycle delay spans the tile: beat 0 of a codeword leaves the aligner in cycle -65 (cycle 0 being
the last beat on rx_data) and its error beat leaves the tile in cycle 41.

Pipeline
--------

Cycle 0 is the cycle in which the last beat of a codeword is on rx_data, and a stage listed at cycle n
holds its result during cycle n.

=====  =================================================================
cycle  stage
=====  =================================================================
1      rx port register
2      aligner output register
3      tile input register
4      last syndrome update
5-34   riBM iterations 1 to 30; root search terms take the last one
35-39  root flags of positions 0-108, 109-217, 218-326, 327-435, 436-543
36-40  running root count; final in cycle 40, verdict
38     Chien load, scaled to start at position 543
39     Lambda, Lambda_odd and omega at the first 8 positions
40     inverse
41     error values in the tile output register (error beat 0), verdict
       applied
42     corrected beat 0 (its buffer word on rd_out in cycle 41)
43     corrected beat 1
44     flit beat 0 in the flit port register
106    flit beat 62; Chien search of the last 8 positions (39 + 67)
108    error beat 67 in the tile output register
109    tile status
110    flit beat 63 with flit_uncorrectable; marker slot verdict
=====  =================================================================

The decode latency is 44 cycles, the requirement's bound. The plan held three cycles in reserve, and the
root search took them. The pipeline never stalls, so the latency is the same for every flit codeword. Two
codewords of a lane complete at least 68 cycles apart, even across a relock, so the solver (30 cycles
busy), the root search (7 cycles) and the Chien unit (68 cycles) never overlap. Flit beat 63 is held for
three cycles until the status is in, inside the four idle cycles of each 68. The pass-through is exactly
2 cycles.

Clocks, resets and modes
------------------------

========  ========  ========  ========  ========================================================
clock     port      func      shift     notes
========  ========  ========  ========  ========================================================
clk       clk       0.711 ns  5.0 ns    core; 1.40625 GHz rounded down to a whole picosecond
reg_clk   reg_clk   5.0 ns    5.0 ns    register port; asynchronous to clk
========  ========  ========  ========  ========================================================

Every clock in every mode has 10 ps hold and 21 ps setup uncertainty. Every cell and net has 5% derate,
and the SRAM, which has only a typical timing view, 10%. The timing corners are SS (0.63 V, 100 C) for
setup and FF for hold. Crossings between clk and reg_clk are bounded to one core period (0.711 ns).

The resets are rst_n (core) and reg_rst_n (register port), active low. Each is taken through a two-stage
synchronizer into a synchronous reset, because the kit's scan flip-flops have no asynchronous reset. The
minimum length, the outcome of each reset alone and of both, and the transfers toward a domain in reset
are given in the Interface of the receive cluster, section "Resets". The pass-through has no reset.

The modes are func (scan_en and test_mode low) and shift (both high, both clocks at 5 ns).

Floorplan
---------

The tile is hardened once and placed once per lane. Its height follows from its cell area at the
required 66% starting utilization, and its width from the bands that the top needs beside the tile row.
With the root search the tile has 8,754.6 um2 of synthesized cells, so its core is 13,264 um2. Each lane's
front end, back end and port registers sit in three bands north and south of the tile row, and the last
layout with 8 lanes placed them in bands of about 26 um with room to spare, so we keep bands of about
25 um. The top is 2:1, so its height is half its width, and its width grows with the tile width by 8
lane pitches. Solving for bands of 25 um gives a 67.5 um wide tile (1,230 sites of its core), which is
then 201.96 um tall (740 rows of 0.27 um and its margins). Its inputs (in_*, clock_enable, rst_n, clk) are
on its south edge and its outputs on its north edge, on M4 and M5, with the scan ports on its east edge.
It routes on M2 to M5.

The top is 2:1 with its long edges north and south. The lane pitch is the larger of the tile width plus
one channel (67.5 + 10.0 um) and the SRAM width plus 8 um of pin escape (33.25 + 8 um), rounded up to
the macro grid of 0.432 x 2.160 um: 77.760 um, which leaves channels of 10.260 um (at most 12 um is
allowed). The width is the register block's strip at the west end (20.304 um), eight lane columns, one
more channel east of the last tile and the core margins, 657.072 um, and the height half of it,
328.590 um.

=========================  ==================  ====================================================
band (south to north)      height              contents
=========================  ==================  ====================================================
south band                 25.92 um            rx port registers, aligner, marker search, lock, the
                                               pass-through's second stage at the south edge
tile row                   201.96 um           eight tiles, all R0, with a channel west of each
gap                        24.84 um            lane back end: buffer control, corrector, deframer,
                                               counters; hold buffers at the SRAM pins
SRAM row                   46.8 um             one fakeram7_64x256 per lane, R0, over the east part
                                               of its tile, pins on its west edge facing the logic
north band                 24.75 um            flit port registers, the pass-through's first stage
=========================  ==================  ====================================================

Data flows south to north in every lane column. Each lane's rx pins lie under its tile and its flit pins
above it; pass_in[i] and pass_out[i] stand at exactly the same x, spread over the width and interleaved
with the lane pins, on M5 and M7. The register port is on the west edge, and clk and rst_n enter at the
middle of the south edge. The scan ports of the chains that start in a tile stand on the south edge in
the channel east of that tile, because from the east edge the chain of lane 0 crossed about 600 um and
missed the function mode's port budget by 59 ps. scan_en, test_mode and the other chains' ports are on
the east edge. The 80-bit write data of each lane climbs its
channel, the only lane bus that crosses the tile row. The tiles route on M1 to M5, so the top crosses
them on M6 and M7, and the pass-through runs straight on M7. Every macro has a 1.08 um keep-out. The
port registers and the pass-through stages sit in fences of rows along the north and south edges, and
the register block in the west strip, because without them the placer drew them 40 to 130 um up the
channels.

Clock and power distribution
----------------------------

The core clock enters at the middle of the south edge and runs east and west on a trunk below the tile
row, with one tap per lane column feeding the tile's clock pin, the south band and, through the
channel, the north band. The tree is balanced against the tile's own insertion delay from its timing
view. Each SRAM clock pin has a buffer of its own, fed from the same net as the register leaf buffer
nearest to it, because the pin's 25 fF on a leaf net slowed that leaf's register edges past the kit's
60 ps bound. reg_clk feeds the register block alone.

Each tile has M1 and M2 rails along its rows and M5 straps 5.4 um apart as its supply pins. The top has
M1 and M2 rails in its own rows, M5 straps every 5.4 um over its rows and over the SRAMs (whose supply
pins are M4 straps), horizontal M8 stripes of 0.6 um every 3.4 um per rail, and vertical M9 straps of
2.0 um every 8 um per rail. M8 crosses the tiles, so a via stack lands on every tile strap every 3.4 um.
M8 is narrow because a stack onto a 0.12 um M5 strap is as tall as the M8 stripe is wide, and the kit
allows M6 at most 0.64 um across its direction; stripes of 1 um or longer need 1 um of space, and M9 may
be at most 2 um wide. The drop analysis of the top feeds each tile at the middle of its straps, so one
VDD and one VSS stripe straddle that line, 0.85 um either side.

Power comes from the switch die's bumps, 16 um pads on a 40 um pitch for each rail, VDD and VSS offset by
20 um in both directions. Across the die VDD starts 20 um from the west edge, so that each pad covers two
M9 straps of its rail; up the die the rows of both rails are centred, which leaves strips of 13.1 um
(VDD) and 33.1 um (VSS) without a bump at the north and south edges, against 46 um before. Each pad is
given to sign-off as points on the M9 straps under it, so the thin M9 is not read as fed along its whole
length. The 3% static drop is shared as 1% in the tile and 2% at the top, with 3 mW per SRAM, and the
tile's own run is fed at the stack landing points.

Test
----

Every flip-flop is a kit scan flip-flop (SDFHx1), swapped in after the floorplan, except the
pass-through's kit flip-flops, which the RTL instantiates. The kit's scan flops have only an inverting
output, so chains may invert. Each tile has four chains, stitched by location inside it and declared as
ports in its RTL. The top's RTL wires each tile's chain k to the ports scan_in[4l+k], so each tile
chain heads the top chain of that port, and the top's own core flops follow the tiles' chain ends in
lane order, with seven further chains where the western flops run ahead. The register block has a chain
of its own on reg_clk, and the pass-through's kit flops are on no chain. With the root search each tile
chain holds 710 or 711 flops, and 4 x LANES + 4 ports would have made chains of about 1,020 flops, so the
top has 4 x LANES + 8 scan ports. That gives 40 chains at 8 lanes: 39 of 916 or 917 flops and the
register block's 117. Chains never mix clocks, never end on a
synchronizer's first stage, and hold at most 1,000 flops. scan_en gets a buffer tree of 24 loads a
buffer at each level, built by location in the stitch stage; at the top the route stage's first repair
may buffer its long nets, and from then on the tree keeps its cells, since both modes hold scan_en
constant and a repair that sees no slack on it would size it down. test_mode opens every clock gate.

Size and lane count
-------------------

The first synthesis counted both levels at 12 lanes, with the slow-corner libraries of LVT and RVT cells
and every register kept as the RTL writes it. The tile is one layout placed once per lane; the top holds
everything else, with the tiles and SRAMs as macros.

=========================  =========  ===========================================================
unit                       cells      notes
=========================  =========  ===========================================================
syndrome                   5,680      tile, from a run that keeps the units apart
riBM solver                22,774     tile; 12 copies each of delta_0 and gamma
Chien search and Forney    13,819     tile
tile glue                  647        tile input, tracking, output and status
dec_tile                   42,259     the tile as the flow synthesizes it, 2,558 registers
lane front end             2,553      per lane: rx register, aligner, marker search, lock
lane back end              2,068      per lane: buffer control, corrector, deframer
lane counters              1,000      per lane
lane control               38         per lane
pass-through               2,560      2,560 kit flip-flops and nothing else
register block             1,401      register port, configuration and counter crossings
rx_cluster at 12 lanes     73,501     with 24 macros
=========================  =========  ===========================================================

Twelve lanes come to 12 x 42,259 + 73,501 = 580,600 synthesized cells, against the requirement's estimate
of about 320,000 placed cells. The lane count is set between 8 and 12 to come nearest that figure, which
is 8: 8 x 42,259 + 49,930 at the top (with 16 macros) = 388,000 synthesized cells, about 21% over the
estimate. The tile is near the plan's estimate of 43,000, so the overshoot comes from the estimate of
320,000 itself, not from a unit that grew. LANES is 8 from here on.

The root search (section "Root search") took the tile to 76,772 synthesized cells (2,842 registers; the
14 groups of the evaluation about 1,650 to 2,700 cells each) against its ceiling of 86,000, and the top
to 51,112 with its wider scan ports. Eight lanes now come to 8 x 76,772 + 51,112 = 665,288 synthesized
cells, twice the estimate, and 8 stays the lane count nearest to it. Each level stays within the
machine's sign-off capacity of about 110,000 synthesized cells.

RTL freeze
----------

The RTL is frozen at commit a0b0316, the last commit that changed rtl/. The tile's RTL has not changed
since commit e123b2f. Both levels have been taken to GDS at full size from the frozen RTL, and the routed
netlists of both levels are proved equal to it. A later change to the RTL needs a reason from a report, a
review finding or a failing test, named in its commit message.

The top's die outline at this freeze is 657.072 um wide and 328.590 um tall (2:1 to within 0.02%, long
edges north and south). It follows from the tile's 66% utilization at placement and the bands of about
25 um that the top keeps beside the tile row, which set the tile at 67.5 x 201.96 um, and from the
channel rule, which sets the lane pitch at 77.760 um and the channels at 10.260 um (section Floorplan).
