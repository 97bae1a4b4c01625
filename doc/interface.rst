Interface of the receive cluster
================================

The cluster has four interfaces: twelve (LANES) lane inputs from the SerDes on the south edge, the flit
outputs to the link layer on the north edge, the register port on the west edge, and the 1,280-bit
pass-through of the neighbouring transmit cluster, which crosses the macro from north to south. This
document gives what is seen at each port and register, cycle by cycle, so that the cluster can be
verified from it. The codeword and beat format, the lock rules and the latency table are in the
specification (Plan of the receive cluster, sections "Codeword and beat format", "Lock" and "Pipeline").

Ports of the cluster (rx_cluster)
---------------------------------

Lane ``l`` of a bus of width ``W`` per lane occupies bits ``[W*l + W-1 : W*l]``. LANES is a parameter
(8 to 12) and ``SCAN_CHAINS`` is ``4*LANES + 8``.

=====================  =====  ==============  =========  ==============================================
port                   dir    width           clock      meaning
=====================  =====  ==============  =========  ==============================================
clk                    in     1                          core clock, 1.40625 GHz
rst_n                  in     1               async      core reset, active low
rx_data                in     80*LANES        clk        raw lane beats from the SerDes
rx_valid               in     LANES           clk        raw beat valid
flit_data              out    80*LANES        clk        flit beat
flit_valid             out    LANES           clk        flit beat valid
flit_sof               out    LANES           clk        with flit_valid: flit beat 0
flit_header            out    20*LANES        clk        with flit_sof: the codeword's 20-bit header
flit_uncorrectable     out    LANES           clk        with flit_valid: flit beat 63 of a flagged codeword
pass_in                in     1280            clk        pass-through input (north edge)
pass_out               out    1280            clk        pass-through output (south edge)
reg_clk                in     1                          register clock, 200 MHz, asynchronous to clk
reg_rst_n              in     1               async      register port reset, active low
reg_req                in     1               reg_clk    request
reg_write              in     1               reg_clk    with reg_req: 1 write, 0 read
reg_addr               in     12              reg_clk    with reg_req: word address
reg_wdata              in     32              reg_clk    with reg_req and reg_write: write data
reg_ack                out    1               reg_clk    acknowledge, one cycle per transfer
reg_rdata              out    32              reg_clk    with reg_ack of a read: read data
scan_en                in     1                          scan shift enable, low in function mode
test_mode              in     1                          test mode, low in function mode
scan_in                in     SCAN_CHAINS                scan chain inputs
scan_out               out    SCAN_CHAINS                scan chain outputs
=====================  =====  ==============  =========  ==============================================

Every input is sampled on the rising edge of its clock. Every output of the clk and reg_clk domains is
driven straight from a register. In function mode scan_en and test_mode are held low.

Lane inputs
-----------

A raw beat is taken in every cycle in which ``rx_valid[l]`` is high. Raw beat ``r`` of a lane holds bits
``80r`` to ``80r+79`` of the lane's bit stream, and ``rx_data[80l + 79 - i]`` carries stream bit ``80r+i``
(the first bit received is the most significant). The SerDes is expected to deliver a beat in every cycle
once its link is up. A cycle with ``rx_valid[l]`` low while the lane is locked or confirming a marker
returns the lane to search (specification, section "Lock"), and beats are never buffered across such a gap.

Flit outputs
------------

Each codeword that gives a flit gives exactly 64 flit beats, with ``flit_valid`` high on each. Flit beat
``j`` is bits ``20+80j`` to ``99+80j`` of the corrected codeword, with ``flit_data[80l + 79 - i]``
carrying bit ``20+80j+i``. ``flit_sof`` is high with beat 0, and ``flit_header`` then holds codeword bits
0 to 19 (``flit_header[20l + 19 - i]`` is bit ``i``). ``flit_uncorrectable`` is high only with beat 63,
and only when the codeword is flagged uncorrectable. ``flit_header`` holds its value between flits, and
the lane's reset, from a disable or the core reset, clears it to zero. ``flit_data`` is zero while
``flit_valid`` is low.

If the last beat of a codeword is on ``rx_data`` in cycle 0, flit beats 0 to 62 leave in cycles 44 to 106,
and beat 63 leaves in cycle 110, with the uncorrectable flag. The decode latency is therefore 44 cycles for
every flit codeword at every bit offset. The flits of one lane never overlap, because codewords arrive at
least 68 cycles apart.

A codeword gives a flit when the lane was locked during all 68 of its beats and the codeword is not in a
slot where a marker is due. Marker slots, and codewords that arrive in search or while a marker is
being confirmed, give no flit. An uncorrectable codeword still gives its flit, with the flag on beat 63.

Output of an uncorrectable codeword
-----------------------------------

A codeword is uncorrectable when its key equation fails the early test (the degree of the error locator
differs from its register length, or the length exceeds 15), or when the error locator has a number of
distinct roots among the 544 positions other than the register length. Both are decided before the
codeword's first beat leaves, so every uncorrectable codeword leaves exactly as it was received, with
flit_uncorrectable set on beat 63. As a flit codeword it adds 1 to UNCORRECTABLE and nothing to the other
counters. The reference model gives the exact output in every case. As with any decoder of a code with
distance 31, a received word with more than 15 symbol errors that lies within 15 symbols of another
codeword passes both tests and is decoded to that codeword, unflagged, with up to 15 corrections.

Pass-through
------------

``pass_out[i]`` in cycle ``c+2`` equals ``pass_in[i]`` in cycle ``c``, for every bit, in every mode and in
every reset state. The pass-through has no reset and no logic; after power-up its first two outputs are
unknown.

Register port
-------------

A transfer takes place in the cycle in which ``reg_req`` and ``reg_ack`` are both high at a rising edge of
``reg_clk``. The requester holds ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` steady from the
cycle in which it raises ``reg_req`` until that cycle. ``reg_ack`` is high for exactly one cycle per
transfer, and ``reg_rdata`` is valid in that cycle for a read (zero for a write). The requester may start
the next request in the cycle after the acknowledge, keeping ``reg_req`` high. While the register port is
in reset, ``reg_ack`` stays low and no request is taken.

Writes are acknowledged in the register clock domain, one or two cycles after ``reg_req`` rises, whatever
the state of the core. Reads of local registers are acknowledged the same way. A read of a counter crosses
to the core; its acknowledge comes after the round trip (about 5 ``reg_clk`` cycles) and is held back
while the core is in reset, until the core is out of reset and the read has been made.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Unmapped addresses read as zero, and writes to them, to read-only
registers or to counters are acknowledged and have no effect. Bits outside the listed fields read as zero
and are ignored on a write.

==============  ============  ======  ===========  ===================================================
address         name          access  reset        fields
==============  ============  ======  ===========  ===================================================
0x000           INFO          RO      see fields   [7:0] LANES, [15:8] revision (1)
0x001           LANE_ENABLE   RW      all ones     [LANES-1:0] lane enable, one bit per lane
0x002           AM_PERIOD     RW      4            [15:0] codewords from one marker to the next
0x003           STATUS        RO                   [0] CONFIG_APPLIED, [1] CORE_IN_RESET,
                                                   [16+LANES-1:16] LOCKED, one bit per lane
0x100 + 8l + n  COUNTER       RC      0            lane ``l`` (0 to LANES-1), counter ``n`` (0 to 4),
                                                   32 bits, read and clear
==============  ============  ======  ===========  ===================================================

AM_PERIOD values below 2 are stored as 2. Both configuration registers read back the value last written
(or the reset value), which is the value that the core applies once CONFIG_APPLIED is high.

CONFIG_APPLIED is high when the core is out of reset and has applied the current values of LANE_ENABLE and
AM_PERIOD. It falls in the cycle after a write to either register and rises again once the core has taken
the new values. CORE_IN_RESET is high while the core reset, as seen through its synchronizer in the
register clock domain, is asserted. LOCKED shows each lane's lock state through a two-stage synchronizer,
so it lags the core by up to three ``reg_clk`` cycles.

Counters
~~~~~~~~

Each lane has five counters on the ungated core clock. They are 32 bits wide and saturate at
``2**32 - 1``.

===  ======================  ===========================================================================
n    name                    counts
===  ======================  ===========================================================================
0    CORRECTED_CODEWORDS     flit codewords not flagged uncorrectable with at least one symbol corrected
1    UNCORRECTABLE           flit codewords flagged uncorrectable
2    CORRECTED_SYMBOLS       symbols corrected in flit codewords that are not flagged uncorrectable
3    LOCK_LOSSES             transitions from locked to search, except by a reset or a lane disable
4    MARKERS                 marker slots judged good (decoded first beat equals the marker) while locked
===  ======================  ===========================================================================

A counter is updated one core cycle after its event: for counters 0 to 2 the event is the codeword's
status, known in the cycle in which its flit beat 63 leaves. A read of a counter takes a snapshot in one
core cycle: the value read is the counter's value before that cycle, and the counter then holds only the
increment of that cycle. No count is lost when a snapshot and an increment meet. A read of a counter whose
lane is disabled returns its value as usual; a lane's counters are cleared only by the core reset.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

LANE_ENABLE and AM_PERIOD form one bundle that the register block sends to the core through a
request/acknowledge crossing. It is sent after each write to either register, when the register block
leaves its reset (the reset values then take effect in the core), and when the core leaves its reset.
A write that arrives while a transfer is open is acknowledged at once, and its value is sent when the open
transfer ends. The core takes every bundle whole, never a mix of two.

After the core reset every lane stays in search until the first bundle has arrived. A bundle that changes
AM_PERIOD returns every lane to search. A bundle that clears a lane's enable bit disables the lane, and one
that sets it enables the lane.

Lane enable and disable
~~~~~~~~~~~~~~~~~~~~~~~

A lane is disabled at a flit boundary. The lane drains until the first cycle in which it has no flit in
progress at the flit port and no codeword in its decoder that is due to give a flit, then the core holds
it in reset with its clock running for 8 cycles and stops the lane's clocks. The lane's reset is released
once its clocks have stopped, and the decoder tile's clock stops one cycle after the others, as its reset
copies take the release. A codeword whose last beat leaves the aligner before the drain ends is decoded
and its flit is sent whole, and a codeword whose last beat comes later is dropped. With back-to-back data
the lane stops in the gap that follows a marker slot, so a disable takes effect within AM_PERIOD codewords
(AM_PERIOD times 68 cycles) plus 110 cycles. A bundle that sets the enable bit again while the lane drains
cancels the disable, and the lane goes on without a reset. An enabled lane gets its clocks back with the
reset held for 8 cycles and then starts in search. While the core reset is asserted, the clocks of every
lane run from the second core cycle of the synchronized reset on, so that the synchronous reset reaches
all of them.

Resets
------

Both resets are asynchronous inputs, taken through two-stage synchronizers into synchronous resets. A
domain counts as in reset from the cycle in which its synchronized reset asserts to the cycle in which it
releases. Each reset must be held low for at least 20 ns, which is four ``reg_clk`` periods and 28 core
cycles. That is long enough for each domain to see the other's reset through its synchronizer and to
clear every open transfer between them.

==================  ===========================================================================
event               outcome
==================  ===========================================================================
rst_n alone         Every lane returns to search, its pipeline and counters are cleared and
                    its flit outputs go low. Configuration registers keep their values.
                    CONFIG_APPLIED falls and rises again once the core is out of reset and
                    the bundle has been resent. A counter read held during the reset is made
                    after it and returns zero.
reg_rst_n alone     LANE_ENABLE and AM_PERIOD return to their reset values, which are sent to
                    the core when the register port leaves reset. The lanes follow, so a
                    change of AM_PERIOD returns them to search. A counter read open during
                    the reset is abandoned, and the snapshot that it may already have taken
                    in the core is lost. Lanes keep running until the new bundle arrives.
both                Both domains start from their reset values; the lanes stay in search
                    until the first bundle arrives.
==================  ===========================================================================

An access may start in the first ``reg_clk`` cycle after ``reg_rst_n`` rises. A request that is raised
while the register port is still in reset, or held from before the reset, is taken as a new request once
the port is out of reset. A write then is acknowledged as usual, and its value is sent after the
reset-value bundle. A request open when reg_rst_n falls must be held until the register port is in reset,
two reg_clk edges later: reg_ack can still rise once at those edges, and a requester that has already
dropped reg_req must ignore it. The pass-through keeps passing data through every reset.

Test ports
----------

In mode shift, ``scan_en`` and ``test_mode`` are high and both clocks run at 5 ns. Each chain shifts one
bit per cycle of its clock from ``scan_in[n]`` to ``scan_out[n]``. The kit's scan flip-flops have an
inverting output, so a chain may invert its data; the chain lengths and polarities are listed in the
layout's scan report. ``test_mode`` opens every clock gate.
