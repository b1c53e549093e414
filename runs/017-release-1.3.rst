Release 1.3: the long buses planned, the pools clocked by access, and a clean sign-off
======================================================================================

Release 1.2.1 (built from cfded01) placed 30,407 cells at the top against
the release bar of 27,000. Of its 13,316 repair buffers, 3,843 served the
four kernels' ``load_coef`` (1,000 bits) and 1,970 the four columns'
``pix_q`` (480 bits), four to five a bit, all put in by timing-driven
placement while the cells were still spread. Its clock network took
7.02 mW and its power on the workload was 99.3 mW. This record covers the
bus plan, the clock network, the pools' clock gates and the release build
of commit 9fc1d3d.

Bus plan
--------

Each bit of both groups is a scan flop in the south band whose ``QN`` drives
an inverter of its own, and the inverter drives the bit's pins on a tile pair:
the lower tile's pin on its bottom edge just above the band, and the upper
tile's pin on the channel between the tile rows, 81 um higher. The tiles use
M1 to M6, so the wire to the upper tile crosses the lower tile on M7, whose
straps leave about 160 tracks in every 10.8 um. A bit's wire is 100 to 160 um
for the kernels and up to 320 um for the far columns, whose registers sit
nearer the assembler that feeds them.

On M6 and M7 (about 12 ohm and 0.15 to 0.18 fF a micron) a 130 um wire has
some 1.6 kohm and 21 fF with the two pins, and its RC adds about 17 ps to an
inverter that drives it. An ``INVx4`` to ``INVx8`` drives that load at SS in
some 30 to 45 ps, so one stage of 50 to 70 ps carries a bit to both tiles,
well inside the 60% of the period that the tile leaves the top. The plan
therefore needs no cell a bit beyond the inverter that is already there:

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Repair cells a bit, 1.2.1
     - Planned cells a bit
     - Planned stage at SS
   * - ``load_coef``, kernels 0 to 3
     - 1,000
     - 3.8
     - 0 (own inverter, ``INVx2`` to ``INVx8``)
     - 53 to 62 ps median, 97 ps worst
   * - ``pix_q``, columns 0 to 3
     - 480
     - 4.1
     - 0 (own inverter, ``INVx2`` to ``INVx8``)
     - 51 to 60 ps median, 81 ps worst

The stage delays are the flow's, on the extracted wires of the final layout
at SS with the constraints' derates, from the inverter's input to the later
of the two tile pins, over the bits that the plan kept.

The placement stage (``flow/bagan_spu/buses.tcl``) finds each bit's
inverter after the first placement, sizes it one step at a time until the
bit's far pin sees at most 80 ps of slew with M6's wire values, and keeps
the inverter and its net out of every later repair. A bit still over the
aim at ``INVx8`` goes to the repairs like any other net. Timing-driven
placement then moves some registers of the far columns towards the
assembler, so the plan runs again on the settled places. The timing ECO
upsizes a planned inverter whose far pin exceeds 250 ps on the extracted
wires.

In the release build the plan kept 1,149 of the 1,480 bits (803 of
``load_coef`` and 346 of ``pix_q``), with 1 ``INVx3``, 137 ``INVx4``, 307
``INVx5``, 307 ``INVx6`` and 397 ``INVx8`` drivers. The router put 69% of
their wire on M7 unasked, 117 um a bit on average, and their worst slew is 216
ps on the flow's extraction. The 331 bits over the aim, mostly of the far
columns, whose registers timing-driven placement pulled towards the assembler,
went to the repairs.

Trials
~~~~~~

Each trial ran the top from its placement to the final layout, then
sign-off's parasitics, slack, clocks, electrical, routing and power checks.
Cells are the top's placed cells after the ECO, slack sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 36 10 22 32

   * - Trial
     - Cells
     - Setup SS / hold FF
     - Outcome
   * - Planned inverters, their nets held to M5 to M7
     -
     -
     - Stopped in detailed routing: 150,983 violations after the first
       pass, 115,878 of them shorts on M6 at the lower tiles' pin edges,
       where more nets than tracks had to climb from the pins to M7.
   * - Planned inverters up to ``INVx13``, layers left to the router
     - 25,184
     - +21.0 / +8.5 ps
     - 9 tile pins over the 320 ps slew limit, worst 410 ps at
       ``u_tile7/col_pix[16]``: a column 3 register 120 um west of its
       tiles, whose ``INVx13`` drove 280 um.
   * - As above, a repeater halfway for each bit still over the aim
     - 25,191
     - +26.0 / +8.7 ps
     - 10 pins over the limit, worst 455 ps: the repeaters' own stages
       were as long.
   * - Drivers up to ``INVx8``, bits over the aim left to the repairs
       (138)
     - 25,850
     - +3.9 / +8.4 ps
     - 19 pins over the limit at 320 to 322 ps, planned bits of column 3
       and the scan enables of its registers, whose ``BUFx2`` setup repair
       had sized down for area.
   * - Each column's registers held in the channel below its tiles' pins
     - 27,657 at the tree stage
     -
     - 368 to 432 bits over the aim; not kept.
   * - Slew aim 70 ps
     - 28,227
     -
     - 656 bits over the aim; not kept.
   * - Aim 80 ps, the plan made again after timing-driven placement, the
       ECO upsizing planned drivers over 250 ps
     - 26,615
     - +30.4 / +7.5 ps
     - Every check passes; 1,185 hold buffers, over the bar of 1,000.
   * - As above, with the pools' clock gates, the scan enable's buffers
       kept from setup repair after the tree stage
     - 26,785
     - +20.1 / +8.5 ps
     - 11 scan enable pins over the slew limit (455 ps) on one long
       enable net.
   * - As above, the ECO splitting the far loads of each net over 280 ps
       onto a buffer (b2fe150)
     - 26,803
     - +20.2 / +8.4 ps
     - 933 hold buffers, but the mean clock arrival is 456.6 ps: slice 3's
       tap arrived at 482.7 ps, and every other tap was padded up to it.
       A first release build of b2fe150 then failed flat timing at SS:
       -13.1 ps of hold on ``m_axis_tready``'s paths.
   * - As above, the taps aimed at the tiles' 469.8 ps, slice 3's tap left
       late
     - 26,781
     - +16.3 / +8.4 ps
     - Mean arrival 450.2 ps, skew 67.1 ps, 1,088 hold buffers. Not kept.
   * - As above, slice 3's tap fed from the trunk stage before its own,
       22.3 ps earlier
     - 26,990
     - +24.2 / +7.9 ps
     - Mean arrival 450.7 ps, skew 65.0 ps, 1,163 hold buffers. Not kept.
   * - b2fe150, the ECO padding every core-clock input's paths 25 ps beyond
       its margin, ``m_axis_tready`` and the core scan inputs among them
       (9a613c2, the release)
     - 26,967
     - +17.5 / +8.5 ps
     - 937 hold buffers, flat timing +13.9 ps of hold at SS and +7.3 ps at
       FF. Padding ``m_axis_tready`` alone to 30 ps left -3.4 ps at FF on a
       scan input.

The two trials that aimed the taps lower each missed 450 ps by less than a
picosecond, and took skew and hold buffers over release 1.2's
bars, since the top's registers came 13 ps earlier against the tiles. The
release keeps the padding to the latest tap, and the mean arrival stays open
in the pending list.

Clock network
-------------

Sign-off's power table of release 1.2.1 puts the top's 7.02 mW of clock
network here (typical corner, workload activity):

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - mW
   * - Trees behind the 55 clock gates, built in the first pass
     - 325 buffers, 302 of them ``BUFx12f`` of the fast threshold
     - 3.22
   * - Trees below the ten register taps and on the fabric clock
     - 190 buffers, ``BUFx8`` to ``BUFx24``
     - 2.71
   * - Trunk spines and taps, ``BUFx24`` and ``BUFx16f``
     - 23
     - 0.55
   * - Delay buffers in front of the taps, ``BUFx4``
     - 55
     - 0.21
   * - SRAM clock buffers
     - 8
     - 0.20
   * - Clock gates and the rest
     - 55 gates, 12 buffers
     - 0.13

The gated trees of 106 to 250 registers run 5 to 34 buffers deep and reach
their registers 100 to 240 ps after their gates, because the tree builder
balances each gated branch against the rest of its tap inside the branch,
and the rest of the tap is then built as deep to match. Every register tap
is then padded up to the latest tap with delay buffers.

Three different attempts were made on the cells of these trees:

- The tree builder was given the cells for the tree and for the leaves
  (``BUFx8`` and ``BUFx12`` of the low threshold), the clock buffers were
  kept from setup repair, and the strong and fast-threshold buffers were
  barred during the build. The builder kept about 350 ``BUFx12f`` of the
  fast threshold in the first two cases. It sizes the gated branches for
  speed in its second pass. In the third case it took ``BUFx16f`` in their
  place, and the clock network rose to 6.74 mW. These are settings of one
  tool and count as one attempt.
- Every tree buffer off the project's ladder was taken to the ladder's cell
  of the same drive after both passes, which cuts its internal power by a
  fifth and its input load by half. The clock network fell to 5.97 mW and
  the power by 0.5 mW, but the gated branches came out slower than the
  registers they had been balanced against: skew rose to 88.4 ps, over the
  bar of 64.6 ps, and the ECO split a clock net. Not kept.
- Each broadcast column's 126 registers were held in a region below its
  tile pair's pins, to shorten the columns' gated trees (17 to 35 buffers
  for 125 registers). The regions left 368 to 432 bus bits over the plan's
  aim and 27,657 cells after the tree stage. Not kept.

The bar stays open at 6.94 mW in the pending list, as
``clock-power-bagan_spu``. What limits it is the depth of the gated
branches, which a tree builder that balances inside the branch sets from the
spread of the gated registers. The next step is to place each gate's
registers together, with the bus plan's drivers placed for them, and to
balance in front of the gates.

The taps are balanced by delay buffers up to the latest tap, as in release
1.2. In this build slice 3's tap came latest at 482.7 ps, 30 ps later than
in release 1.2.1, because its gated branches came out slower on the new
placement, and the mean arrival rose to 456.7 ps. The two trials at the end
of the table above brought it to 450.2 and 450.7 ps at the cost of skew and
hold buffers, and the mean arrival stays open in the pending list.

Pools clocked by access
-----------------------

The power table of release 1.2.1 gave each line pool 3.94 mW, 3.78 mW of
it on its clock pin, whose view charges every edge with or without chip
enable. Sign-off's activity has each pool's chip enable high in 22.7% of
cycles. Each pool now sits behind a clock gate of its own in
``bagan_pool_ram``, enabled by its chip enable and by the test enable, as the
banks have been since release 1.2. The gate sits behind the pool's hold gate,
so a held cycle still gives the pool no edge, and a cycle without an access
leaves the read data as they were, where the model made them unknown. The
specification says so. On the RTL sign-off's bench check passes (14 of 14 items),
as do the design, coverage, mutant, crossing and structure checks, and the
equivalence check proves the top's final netlist equal to the RTL. In this
build each pool takes 0.90 to 1.02 mW.

Clean build
-----------

A fresh clone of commit 9fc1d3d, with an empty build folder and the locked
files beside it, ran ``make signoff SIGNOFF_ARGS=--record`` once, on 8
threads, and exited with 0 after 3,398 s. ``signoff run --release`` then ran
on the same layouts, each level with an output folder of its own. Two earlier
clean builds stopped in the own checks and are not the release: b2fe150 failed
flat timing at SS (-13.1 ps of hold on ``m_axis_tready``'s paths, mended in
9a613c2), and 9a613c2's release bars check could not class the ECO's five
split buffers (mended in 9fc1d3d). Each build gave the same layouts to the
byte where its sources were the same.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Tile layout to GDS, and its timing views
     - 73 s
     - no router violation
   * - Top synthesis to GDS
     - 280 s
     - no router violation, the ECO mended no clock net, split 5 signal nets
       over the slew aim and upsized no planned driver
   * - Early checks, top and tile
     - 149 s
     - SIGNOFF PARTIAL, 5 checks passed at each
   * - Tile, whole sign-off, ``--record``
     - 943 s
     - SIGNOFF PASS, 27 checks passed
   * - Top, whole sign-off, ``--record``
     - 1,731 s
     - SIGNOFF OPEN, 28 checks passed, goals open on the mean clock arrival
   * - Own checks: scan shift, X check, flat timing, targets, clock slew, feed
       points, release bars, hold-buffer report, layout report
     - about 165 s
     - all pass; the release bars check reports the clock network open as
       listed
   * - Hand-off folder
     - about 60 s
     - 16 files written, its check passes
   * - Release bars, tile, beside the top's whole run
     - 1,509 s
     - SIGNOFF PASS, 28 checks passed, the record check among them
   * - Release bars, top
     - 1,710 s
     - SIGNOFF FAIL on its goals alone (mean clock arrival), 29 checks
       passed, the record check among them

The tile gives SIGNOFF PASS. The top gives SIGNOFF OPEN: every check passes
but its goals, where the mean clock arrival, 456.7 ps against 450 ps, stands
open in ``signoff/pending``. The placed cells (26,967) and the power
(86.6 mW) meet their goals. ``signoff run --release`` admits nothing open, so
the top fails it on its goals alone.

The equivalence check proved the top's final netlist equal to the RTL on the
trial layout of this flow (eqcheck, 16 macros compared at their pins), and
sign-off's equivalence and RTL checks pass in the whole run.

The layout report of this build (``runs/layout_report_1.3.txt``) was written
again after the build with the bus table, from the build's own outputs, and
``runs/layout_report_1.2.1.txt`` was written again from the release 1.2.1
build's outputs in the same way.


Before and after
----------------

Before is the release 1.2.1 build of cfded01 (``016-release-1.2.1.rst``),
after is this build. Slack, latency, skew, drop and power are sign-off's,
flat timing and clock-pin slew the project's checks, cells and power by group
the layout report's. Every figure of the tile is equal: setup +47.3 ps, hold
+7.1 ps, 13,946 placed cells, 12 hold buffers, 5.766 mW, drop 0.19%, final
utilization 71.2%, clock-pin slew 58.9 and 57.2 ps at SS.

.. list-table::
   :header-rows: 1

   * - Top figure
     - 1.2.1
     - 1.3
   * - Setup slack at SS, hold slack at FF (sign-off)
     - +19.9 / +2.4 ps
     - +17.5 / +8.5 ps
   * - Flat timing, setup at SS, hold at FF, hold at SS
     - +30.5 / +1.4 / +4.8 ps
     - +30.4 / +7.3 / +13.9 ps
   * - Mean ``core_clk`` arrival at SS / TT / FF
     - 443 / 337 / 277 ps
     - 456.7 / 347.8 / 285.3 ps (open)
   * - Skew, port skew
     - 42.9 ps, 21.7 ps
     - 58.1 ps, 21.6 ps
   * - Worst clock-pin slew at SS, project's and sign-off's parasitics
     - 59.6 / 61.4 ps
     - 56.1 / 56.4 ps
   * - Placed cells
     - 30,407
     - 26,967
   * - Synthesized logic, scan flops, clock gates, clock buffers
     - 9,719, 6,112, 55, 615
     - 10,125, 6,112, 59, 622
   * - Setup rebuffering, rebuilt logic
     - 10,783, 166
     - 7,420, 159
   * - Electrical repair, wire length and slew
     - 1,040, 636
     - 244, 858
   * - Hold buffers, port buffers, ties
     - 857, 264, 160
     - 937, 271, 160
   * - Repair buffers on ``load_coef`` (rebuffer, length, slew, hold)
     - 3,890 (3,233, 530, 112, 15)
     - 865 (422, 10, 421, 12)
   * - On ``pix_q``
     - 2,015 (1,412, 415, 161, 27)
     - 788 (382, 114, 260, 32)
   * - On the slices' ``capture``
     - 1,912 (1,762, 18, 119, 13)
     - 1,867 (1,781, 26, 44, 16)
   * - On the assembler's ``col_pix``
     - 594 (509, 1, 21, 63)
     - 580 (534, 9, 32, 5)
   * - On the assembler's ``write_pixels_q``
     - 538 (324, 0, 0, 214)
     - 678 (337, 0, 0, 341)
   * - Cell area
     - 4,844.7 um2
     - 4,324.1 um2
   * - Power on the workload (estimate)
     - 99.3 mW
     - 86.6 mW
   * - Clock network, of it clock buffers
     - 7.02 mW, 6.95 mW
     - 6.94 mW, 6.86 mW (open)
   * - Registers, combinational logic, repair buffers
     - 5.71, 0.51, 3.68 mW
     - 5.79, 0.97, 2.31 mW
   * - SRAMs (Liberty power in the table, with the configuration's 20 mW)
     - 36.27 mW (16.27)
     - 24.48 mW (4.48)
   * - Tiles, 8 x 5.766 mW
     - 46.13 mW
     - 46.13 mW
   * - Static drop, worst rail (estimate)
     - 1.65%
     - 1.26%
   * - Final utilization
     - 72.0%
     - 71.2%

The repair buffers by bus sum every group whose root the bus names, with the
bus table that the layout report now writes. The ``write_pixels_q`` bus took
127 more hold buffers, into the pools, whose clocks now pass one more gate.
The placed cells are under the bar by 33, which leaves little room for a
change that adds buffers.

``runs/signoff.csv`` holds the recorded figures, ``runs/signoff/`` excerpts of
both whole runs and both release runs, ``runs/own_checks.txt`` and
``runs/flat_timing.txt`` the own checks, and ``runs/layout_report_1.3.txt``
the layout report of this build, written again with the bus table after the
build from its outputs.

