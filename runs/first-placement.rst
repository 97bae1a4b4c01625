First placement of both levels, and the band registers
======================================================

The first placement of the 8-lane top, with repair of slew and capacitance but no timing repair, missed
by 152.7 ps at the slow corner. The tile, placed the same way, missed by 32.3 ps with a TNS of -2,157 ps.

The failing paths were of two kinds. In the tile, 129 endpoints failed from the rst_n port: the port
drives about 2,500 synchronous resets, and its 60% input budget leaves no time for that tree. At the
top, the worst paths crossed the tile row in one cycle (about 190 um): the lane reset into both bands
(-199 ps before repair), lock losses from the lock in the south band into the counters in the north band
(-117 ps), and the deframer's marker compare, whose 80-bit equality sat behind a select with a fanout
of 39 (-153 ps):

::

    Startpoint: lane[5].u_back.u_buffer.phase_q[2]
    Endpoint: lane[5].u_back.u_deframer.is_marker_q
      rebuffer8032/Y (BUFx5)            fanout 39    157.4
      ... NOR4xp25, NAND5xp2, NOR3xp33              711.0
                                         arrival     791.2
                                         slack      -152.7

Fixes, all in the RTL (commit aba4145): the tile registers its reset in three copies, one for each part;
each band of a lane and the counters take their reset from a local register; counter events are
registered ahead of the adders; and the deframer compares each corrected register with the marker
before the select. The tile bench was brought to the tile's one-cycle reset response, and all of its
runs pass. The place stage also gained a setup repair ahead of the clock tree.

==========  ===========  ===========
level       WNS before   WNS after
==========  ===========  ===========
dec_tile    -32.3 ps     +25.9 ps
rx_cluster  -152.7 ps    +33.3 ps
==========  ===========  ===========

Not run here: hold (no clock tree yet), routing, and the shift mode.
