Runs
====

Each row is one run that decided something. Slack is in ps at the slow corner
for setup and at the fast corner for hold, from the flow's own timing on
extracted wires unless the row says sign-off. Area is the standard-cell area
without fill. A record of the run stands beside this file where the row names
one.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - Router DRC
     - Cell area (um2)
     - Record
   * - Tile, first flow
     - tile
     - detailed route and ECO
     - +20.4
     - 0
     - +8.2
     - 0
     - 0
     - 2,745
     - ``001-tile-first-flow.rst``
   * - Tile, fill, GDS and first whole sign-off
     - tile
     - GDS, sign-off FAIL (bench, gatesim, record)
     - +39.1 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0
     - 2,723
     - ``004-tile-signoff.rst``
   * - Top, first route
     - top
     - detailed route
     - not kept
     - not kept
     - not kept
     - 0
     - 0
     - not kept
     - ``003-top-scan-and-reset.rst``
   * - Top, six core chains, SRAM clock pins on their own buffers
     - top
     - detailed route
     - +23.7
     - 0
     - +8.1
     - 0
     - 0
     - 5,040
     - ``005-top-route.rst``
   * - Tile, whole sign-off with the pin-armed assertions, recorded
     - tile
     - GDS, SIGNOFF PASS
     - +39.1 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0
     - 2,723
     - ``signoff/bagan_tile.txt``
   * - Top, fill, GDS, hand-off views and whole sign-off, recorded
     - top
     - GDS, SIGNOFF PASS
     - +25.0 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - 0
     - 5,040
     - ``006-top-signoff.rst``
   * - Both levels flat, eight tile netlists with their parasitics
     - top and tiles
     - flat timing on the final layouts
     - +29.0
     - 0
     - +7.5
     - n/a
     - n/a
     - n/a
     - ``flat_timing.txt``
   * - Top, outline attempt 1: 5.4 um strip above the banks, 27 um west strip
     - top
     - ECO and fill
     - -23.3
     - -69.6
     - +8.3
     - 0
     - 0
     - 5,181
     - ``007-top-outline.rst``
   * - Top, outline attempt 2: tiles mirrored
     - top
     - global route; detailed route stopped on the tiles' clock pin access
     - -46.8 (global route)
     - -175.9 (global route)
     - not kept
     - 0
     - not reached
     - not kept
     - ``007-top-outline.rst``
   * - Top, SRAMs fed nearer the root, scan chains by clock leaf
     - top
     - ECO and fill; sign-off slack and clocks pass, netlist simulation fails
     - +10.8
     - 0
     - +5.4
     - 0
     - 0
     - 5,475
     - ``008-clock-structure.rst``
   * - Top, bank request registers fenced, trunk buffers every 70 um
     - top
     - ECO and fill; 5 clock pins over 65 ps
     - +22.5
     - 0
     - +6.3
     - 0
     - 0
     - 4,927
     - ``008-clock-structure.rst``
   * - Top, clock slew mended in the ECO, second ECO round
     - top
     - ECO and fill; clock slew passes, port skew and netlist simulation fail
     - +9.1
     - 0
     - +8.0
     - 0
     - 0
     - 4,876
     - ``008-clock-structure.rst``
   * - Top, scan reorder fixed, pools behind their own gates
     - top
     - ECO and fill; netlist simulation and equivalence pass
     - +20.1
     - 0
     - +9.5
     - 0
     - 0
     - 5,020
     - ``008-clock-structure.rst``
   * - Top, chain ends nearest the mean arrival, chain walk to its own scan_out
     - top
     - ECO and fill; sign-off setup -14.4 ps into tile 7
     - +1.5
     - 0
     - +8.2
     - 0
     - 0
     - not kept
     - ``008-clock-structure.rst``
   * - Top, late gated branches fed nearer the root, ECO margins
     - top
     - ECO and fill; sign-off slack passes, port skew 37.0 ps
     - +20.6
     - 0
     - +7.3
     - 0
     - 0
     - not kept
     - ``008-clock-structure.rst``
   * - Top, early port registers delayed in the ECO
     - top
     - ECO and fill; sign-off slack, clocks and electrical pass, equivalence passes
     - +21.4
     - 0
     - +6.0
     - 0
     - 0
     - not kept
     - ``008-clock-structure.rst``
   * - Both levels from a clean checkout of b43f32a, whole sign-offs recorded
     - tile and top
     - tile SIGNOFF PASS, top SIGNOFF PASS; flat timing missed hold by 1.36 ps at FF
     - +45.7 tile, sign-off
     - 0
     - +9.1 tile, sign-off
     - 0
     - 0
     - 2,609 tile
     - ``009-release.rst``
   * - Top with the ECO's hold margin at 10 ps, same checkout at abeae8f
     - top
     - SIGNOFF PASS; own checks pass but clock slew; hand-off written
     - +14.3 (sign-off)
     - 0
     - +11.8 (sign-off)
     - 0
     - 0
     - 4,945
     - ``009-release.rst``
   * - Top clock trunk trials: size ladder, buffer spans of 50, 60 and 70 um,
       repeaters at branch points, repairs at other stages
     - top
     - ECO and fill, with sign-off's timing, clock and electrical checks
     - +25.4 to +30.2 (sign-off) where routing closed
     - 0
     - +10.5 to +13.2 (sign-off)
     - 0
     - 0 where routing closed, 9,322 worst
     - 4,893 to 5,446
     - ``011-top-clock-trunk.rst``
   * - Both levels from a clean checkout of 5fcfb22, one ``make signoff``
       with ``--record``, then the release bars
     - tile and top
     - tile and top SIGNOFF PASS, every own check passes, hand-off written
     - +45.7 tile, +25.8 top, sign-off
     - 0
     - +9.1 tile, +13.2 top, sign-off
     - 0
     - 0
     - 2,609 tile, 4,898 top
     - ``012-release-1.1.rst``
   * - Tile clock order for the coefficient copies: swap gate one level nearer
       the root, load, multiply-add and window gates one buffer late, scan
       chains latest leaf first, after ten trials
     - tile
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +30.9 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0
     - 2,582
     - ``013-tile-clock-order.rst``
   * - Top clock trunk from a plan, hold repaired on extracted wires, banks'
       clock gates, tile views of the new clock order; last of eleven trials
     - top
     - final layout, sign-off's timing checks, clock slew check
     - +19.9 (sign-off)
     - 0
     - +2.4 (sign-off)
     - 0
     - 0
     - 4,845
     - ``014-top-clock-plan.rst``
   * - Release 1.2: one clean ``make signoff`` of 901f343 and the release bars
     - tile and top
     - tile SIGNOFF PASS, also at the release bars; top SIGNOFF OPEN on its
       placed cells; flat timing's hold at SS open; hand-off written
     - +47.3 tile, +19.9 top, sign-off
     - 0
     - +7.1 tile, +2.4 top, sign-off
     - 0
     - 0
     - 2,562 tile, 4,845 top
     - ``015-release-1.2.rst``
   * - Core data inputs' hold 15 ps beyond the margin in the timing ECO,
       with and without ``m_axis_tready``, on the release 1.2 build's routed
       top; kept without
     - top
     - final layout, sign-off's timing checks, clock slew check, flat timing
     - +19.9 (sign-off)
     - 0
     - +2.4 (sign-off)
     - 0
     - 0
     - 4,845
     - ``016-release-1.2.1.rst``
   * - Release 1.2.1: one clean ``make signoff`` of cfded01 and the release
       bars
     - tile and top
     - tile SIGNOFF PASS, also at the release bars; top SIGNOFF OPEN on its
       placed cells; every own check passes; hand-off written
     - +47.3 tile, +19.9 top, sign-off
     - 0
     - +7.1 tile, +2.4 top, sign-off
     - 0
     - 0
     - 2,562 tile, 4,845 top
     - ``016-release-1.2.1.rst``
   * - Top, planned long buses: inverters sized for the wire and kept out
       of repair, layers left to the router, bits over the aim left to the
       repairs, plan made again after timing-driven placement
     - top
     - final layout, sign-off's timing, electrical, routing and power
       checks
     - +30.4 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 0
     - 0
     - about 4,300
     - ``017-release-1.3.rst``
   * - Top clock network: tree cells named, kept from repair or barred;
       taken to the ladder's cells after the build; columns' registers in
       regions; none kept
     - top
     - tree stage to sign-off's power check
     - +26.0 (sign-off, ladder cells)
     - 0
     - +8.4 (sign-off)
     - 0
     - 0
     - about 4,300
     - ``017-release-1.3.rst``
   * - Release 1.3: one clean ``make signoff`` of 9fc1d3d and the release
       bars
     - tile and top
     - tile SIGNOFF PASS, also at the release bars; top SIGNOFF OPEN on its
       mean clock arrival; every own check passes, the clock network bar
       open as listed; hand-off written
     - +47.3 tile, +17.5 top, sign-off
     - 0
     - +7.1 tile, +8.5 top, sign-off
     - 0
     - 0
     - 2,562 tile, 4,324 top
     - ``017-release-1.3.rst``
   * - Top clock, gated trees of the project's own built for fanout and
       slew, balancing at the taps by the tree builder or by delay cells, 16
       variants of four kinds, and the tree builder's settings; none kept
     - top
     - tree stage, placement's wires
     - -132.6 to +35.1 (tree stage)
     - -
     - -
     - 0
     - -
     - -
     - ``018-release-1.4.rst``
   * - Top, each line pool behind one clock gate on the core clock
       (673a9b4)
     - top
     - final layout, sign-off's parasitics, slack, clocks, electrical,
       routing, power and goals checks
     - +22.3 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - 0
     - 4,297
     - ``018-release-1.4.rst``
   * - Top clock planned around the tree builder: far registers hung after
       the trees, last-level cells sized down, early leaves delayed, taps'
       overshoot taken back (three trials, the last kept)
     - top
     - final layout, sign-off's parasitics, slack, clocks, electrical, power
       and goals checks, release bars
     - +15.2 to +22.2 (sign-off)
     - 0
     - +6.3 to +8.4 (sign-off)
     - 0
     - 0
     - 4,215 to 4,233
     - ``018-release-1.4.rst``
   * - Release 1.4: one clean ``make signoff`` of c201ef0 and the release
       bars
     - tile and top
     - tile and top SIGNOFF PASS, also at the release bars; every own check
       passes; hand-off written
     - +47.3 tile, +18.8 top, sign-off
     - 0
     - +7.1 tile, +7.0 top, sign-off
     - 0
     - 0
     - 2,562 tile, 4,215 top
     - ``018-release-1.4.rst``
   * - Spare groups in both levels, release 1.4's flow otherwise
     - tile and top
     - tile SIGNOFF PASS; top SIGNOFF FAIL (clocks: port skew 39.1 ps;
       goals: mean arrival 461.6 ps), ECO split two trunk nets, flat hold
       -1.7 ps at SS
     - +37.9 tile, +22.2 top (sign-off)
     - 0
     - +6.3 tile, +8.7 top (sign-off)
     - 0
     - 0
     - 2,587 tile, 4,353 top
     - ``019-release-1.5.rst``
   * - Top: groups kept off the spine, off the tiles' feeds, or both; no
       groups as a control
     - top
     - final layout, the ECO's clock mending
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - ``019-release-1.5.rst``
   * - Top: trunk routed first, whole early leaves delayed, hold buffers'
       faster twins (kept); repair price and gates at their registers' median
       (not kept)
     - top
     - final layout, sign-off's slack, clocks and power checks, release bars
     - +13.0 to +21.8 (sign-off)
     - 0
     - +1.4 to +8.8 (sign-off)
     - 0
     - 0
     - 4,359 to 4,366
     - ``019-release-1.5.rst``
   * - Top: revision 1.5.1 in metal, stage ``8_metal`` on release 1.5's
       ``7_final`` from 22 spares; inverter pair and buffer for the shift
       hold into the new flops (kept)
     - top
     - changed final layout, sign-off whole and at the release bars
     - +17.5 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0
     - 4,366
     - ``020-release-1.5.1.rst``
   * - Both levels: release 1.5.2, the flow gate reading the router reports
       of every route that made each layout; layouts of 1.5.1 rebuilt
     - tile, top
     - final layouts, sign-off whole and at the release bars
     - +17.5 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0, in each of the ECO's two rounds and the metal stage
     - 4,366
     - ``021-release-1.5.2.rst``
