Top outline at 1.6 to 1
=======================

The frozen top was 322.704 x 211.140 um, 1.53 to 1, because a 10.08 um row
strip above the banks had been added when the router stalled at bank 0's pin
edge. The specification asks for about 1.6 to 1, and the locked limits now
hold the die to 1.55 to 1.65 within 68,136 um2. At that area a 1.6 to 1 die
is about 330 x 206 um, so height had to move into width without touching the
tile's outline or the 10 um channels.

Cause
-----

Global routing of the first attempt below was read from its route guides.
About 1,100 nets cross bank 0's pin edge (x = 100.5 um, y 0.5 to 46.8 um):
780 of them on M4, 657 on M6 and 310 on M2, and only 5 on M7. Traced to their
ends, 512 are the bank's own data pins (250 read, 226 write and the rest),
173 are coefficient nets of tile 0, 45 are broadcast nets to columns 0 and 1,
24 carry host read data and 35 run on to slice 1. The 5 um row strip above
bank 0 (y 47.5 to 52 um) carries 290 coefficient nets of tile 0, 92 shared by
tiles 0 and 1 and about 150 broadcast and result trunk nets.

The coefficient nets must pass there because of the pin order of the tile.
Its 250 ``load_coef`` pins stand at x = 29.5 to 47.4 um along its south edge,
and the bank under each column takes x = 21.7 to 54.9 um of it, with its pins
facing west to its loader slice. Every coefficient wire of a south-row tile
therefore leaves the slice, crosses the bank's pin edge and runs east either
over the bank, where only M6 runs east and west since the bank blocks M1 to
M4, or in the row strip above it, from which it drops to its M3 pin. Bank 0
has the worst of it because the junction west of it also carries the stream
pins and the broadcast and result trunks.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Die (um)
     - Ratio
     - Global route
     - Detailed route
   * - Frozen outline (4f4174c)
     - 322.704 x 211.140
     - 1.528
     - no overflow, 4.8% of the die over 100% of what detailed routing can
       fill, tightest 123%
     - clean
   * - 1: strip above the banks cut from 10.08 to 5.4 um, west strip widened
       from 20 to 27 um, tiles in R0
     - 329.616 x 206.550
     - 1.596
     - no overflow, 8.0% over 100%, tightest 130% at bank 2's pin edge;
       M6 gcells over 90%: 2,270
     - clean after 16 passes (6,561 violations in the first), 147 s
   * - 2: as 1, tiles mirrored (MY) so that the coefficient pins stand over
       the slice
     - 329.616 x 206.550
     - 1.596
     - no overflow, 5.7% over 100%, tightest 124%; coefficient nets across
       bank 0's edge from 173 to none; M6 gcells over 90%: 641; setup at
       global route -46.8 ps against -132.1 ps
     - stopped: no access point for the tiles' clock pin (DRT-0073)

Attempt 2 answers the cause, but a mirrored tile's pins count from its east
edge. Its M3 pins need that edge at 0.018 um modulo the M3 pitch of 0.036 um,
and its M5 clock pin needs it at 0.024 um modulo the M5 pitch of 0.048 um. No
x meets both, so either the tile's clock pin would have to move to M3, which
changes the tile, or the tiles stay in R0. Attempt 1 routes clean and meets
the outline goal, so the outline keeps the tiles in R0 with the 5.4 um strip
and the 27 um west strip. The congestion that attempt 2 would remove stays,
and the router clears it.

The die is now 329.616 x 206.550 um (68,082 um2, 1.596 to 1). The bumps that
feed the drop analysis are recentred on the new core: each rail keeps its
40 um grid and the two grids stay half a pitch apart, with the pattern
centred so that no corner of the core lies further from a bump of either rail
than the others (``flow/bagan_spu/route.tcl``, written to
``signoff/bagan_spu.toml``).

Not tried: routing the stream nets and trunks over the banks on M7, which the
guides show carry only 5 nets there, and moving the stream pins west. Neither
was needed once attempt 1 routed.
