First synthesis and the lane count
==================================

Both levels were synthesized at 12 lanes from the first complete RTL, with the slow-corner Liberty of the
LVT and RVT cells, every register kept as written, and the function-mode constraints. The tile came to
41,984 to 42,259 cells depending on the run (4,518 um2, 2,558 registers) and met 711 ps by the synthesis
estimate with 3 to 7 ps to spare; its latest path was in the solver. The top came to 73,501 cells with
24 macros and missed by 17 ps by the estimate, on the pass-through's last flop to its output port, which
the estimate charges with a port buffer and a wire that placement shortens.

=======================  ==============  ==============
level                    12 lanes        8 lanes
=======================  ==============  ==============
dec_tile                 42,259          42,259
rx_cluster               73,501          49,930
all levels               580,609         388,002
=======================  ==============  ==============

The requirement's estimate is about 320,000 placed cells, with 8 to 12 lanes accepted after trial
synthesis. Eight lanes is the nearest count in that range, at 21% over the estimate; the tile itself
is within 2% of the plan's 43,000, so the estimate of the whole was low rather than a unit large.
LANES was set to 8. Both levels stay below the machine's sign-off capacity of about 110,000
synthesized cells.

What was not run: no timing beyond the synthesis estimate, and no SLVT cells were offered, so the
SLVT share is 0%.
