Release 1.4: the top's clock planned around its gates, the pools behind one gate each, and a clean sign-off
===========================================================================================================

Release 1.3 (built from 9fc1d3d) gave SIGNOFF OPEN at the top on one goal,
its mean core clock arrival of 456.7 ps at SS against 450 ps, and its clock
network took 6.94 mW against the release bar of 5.0 mW. Its layout report put
341 hold buffers on ``write_pixels_q`` into the line pools, whose clocks
passed a second gate behind the assembler's hold gate. This record covers the
clock plan, the pools' clock gates, the figures held, and the release build of
commit c201ef0.

Clock plan
----------

What the gates drive
~~~~~~~~~~~~~~~~~~~~

The top has 59 clock gates, one of them on the fabric clock. ``runs/clock_gates_1.3.tsv``
gives each gate's tree in release 1.3: its registers and SRAMs, the buffer
levels and cells below it, and at SS on the extracted wires the arrival at its
clock pin, at its output and its registers' mean. The plan read it with the
places of each gate's registers and with each gate's activity on sign-off's
workload:

.. list-table::
   :header-rows: 1

   * - Gates
     - Registers
     - Open on the workload
     - Tree in 1.3
   * - Assembler region gate
     - 689
     - every cycle
     - 5 levels, 29 buffers, 162 ps from clock pin to registers
   * - Pool request and capture gates, 4
     - 106 each
     - every cycle
     - 3 to 5 levels, 10 to 15 buffers, 101 to 146 ps
   * - Broadcast column gates, 4
     - 125 or 126
     - every cycle
     - 5 to 9 levels, 13 to 36 buffers, 136 to 213 ps
   * - Gather column gates, 4
     - 24 to 27
     - every cycle
     - 1 to 3 levels, 1 to 5 buffers, 55 to 94 ps
   * - Slices' capture and load gates, 8
     - 250 each
     - about 0.08% of cycles
     - 2 to 4 levels, 10 to 17 buffers, 91 to 133 ps
   * - Slices' staging gates, 28
     - 32 each
     - about 0.04% of cycles
     - 1 to 4 levels, 1 to 7 buffers, 53 to 122 ps
   * - Host bank access gates, 2
     - 44 each
     - 1.3% of cycles
     - 1 to 3 levels, 58 to 90 ps
   * - Pool and bank SRAM gates, 8
     - one SRAM each
     - 0.1 to 23% of cycles
     - one buffer

So the gated trees' power sits in the 13 gates that the workload keeps open,
1,712 registers, and not in the slices' gates, which are open in a handful of
cycles. The deepest trees were the broadcast columns'. In the placement of the
pools' new gates (below) 108 of column 2's 125 registers sit in the 20 um
square from (200, 40) um, and two bits, ``pix_q[22]`` and ``pix_q[98]``, stand
140 um away at (72, 125) and (73, 104) um. The tree builder balanced every
branch of the tree against the way to those two, 7 to 9 levels deep.

The plan as first written
~~~~~~~~~~~~~~~~~~~~~~~~~

The first plan was to build each gated tree for fanout and
slew alone (leaf clusters of at most 24 registers within 25 um, a branch level
where the leaves are more than 6 to 16 or further than 40 to 60 um apart, the
gate moved to the centre of what it drives), and to balance the taps against
the gates' clock pins, with a delay cell in front of a gate whose tree is
fast. The project's own tree-stage builder of it ran on release 1.3's
placement; the tree builder then built the taps' trees, or the project's code
built them too. Each trial ran the tree stage alone and was judged there on
the placement's wires: the mean core clock arrival at SS, the spread between
the earliest and the latest register, and the clock network at TT with each
gate's activity from release 1.3's workload (the same estimate gave 6.98 mW on
release 1.3's tree stage, where sign-off measured 6.94 mW on the final layout).

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 12 20

   * - Trial, release 1.3's placement
     - Mean arrival
     - Spread
     - Clock network
     - Outcome
   * - Release 1.3's tree stage
     - 487.8 ps
     - 56.3 ps
     - 6.98 mW
     - the reference
   * - The tree builder's cells, skew limit (25 to 60 ps), leaf clusters
       (24 to 40 registers, 40 um), slew aim and timing settings on the
       gated trees (tool settings, one attempt)
     - 474.0 to 532.0 ps
     - 48.3 to 70.5 ps
     - 6.98 to 7.34 mW
     - the builder keeps its fast cells and its depth
   * - Each gate moved to its registers' centre before the trees
     - 522.8 ps
     - 39.7 ps
     - 8.34 mW
     - the taps' trees grew
   * - Own gated trees, the builder's trees below the taps
     - 459.7 to 494.4 ps
     - 199.9 to 250.7 ps
     - 5.30 to 5.47 mW
     - the builder leaves trees that it did not build unbalanced: 100 to
       240 ps of skew inside a tap, 3,000 to 3,600 hold buffers at the tree
       stage
   * - Own trees at both levels, delay cells in front of the early gates and
       leaves
     - 539.2 to 709.6 ps
     - 255.6 to 332.2 ps
     - 4.74 to 5.43 mW
     - the spread gates' trees came 150 to 190 ps below their gates and set
       every tap's aim, with 3,600 to 5,600 hold buffers
   * - Own leaf clusters under the builder's upper trees
     - 530.4 to 554.6 ps
     - 151.8 to 232.0 ps
     - 6.84 to 7.55 mW
     - the builder put its own cells back above the leaves
   * - Own trees for the compact gates, the builder's for the spread ones,
       own balancing at the taps
     - 450.4 to 534.2 ps
     - 123.7 to 151.2 ps
     - 7.32 to 8.21 mW
     - the builder did not balance its gates against the others
   * - The builder's trees with every buffer taken to ``BUFx4`` and
       upsized to the slew aim
     - 568.1 ps
     - 104.8 ps
     - 4.63 mW
     - too slow and unbalanced, and the tool's own tree evening changed
       nothing after it

The own trees cut the gated trees' power by half, but the tree builder
balances only the trees that it builds, and the project's balancing by delay
cells made every tap as late as its slowest spread gate. That plan was not
kept. What the trials showed instead is that the builder's depth comes from a
few far registers, and its power from its cell sizes at the leaves.

The plan as built
~~~~~~~~~~~~~~~~~

The release keeps the tree builder for the gated trees and the taps' trees,
and plans around it (``flow/bagan_spu/clock_plan.tcl``):

#. Each register more than 80 um from the median of its gate's registers is
   taken off the gate's net while the trees are built. In this build 60
   registers of six gates: 28 of the assembler gate, 12, 2 and 6 of broadcast
   columns 1 to 3, and 9 and 3 of two pool gates.
#. After the taps' trees, the far registers are hung in clusters of at most
   24 within 25 um, 11 here, each under a ``BUFx4`` at its centre, fed from
   whichever of the 12 nearest nets of its gate's tree brings the cluster's
   mean arrival nearest to the gate's other registers (2.0 to 29.0 ps off).
#. Every last-level clock cell, which drives registers or gates alone, 300
   here, goes to the ladder's ``BUFx4`` and back up only as far as the 50 ps
   slew aim on the placement's wires needs.
#. The taps are balanced with delay buffers as before, and a tap's last delay
   buffer is taken out again where it overshoots the aim by more than the tap
   fell short without it: slice 2's tap came to 457.6 ps, not 483.1.
#. Each last-level net whose registers come more than 12 ps before the taps'
   aim (469.8 ps, set by the tiles) gets ``BUFx2`` delay cells in front of its
   driver, 60 on 56 nets here, the far registers' buffers among them.

The tree stage writes the plan to ``reports/4_cts.plan.txt``: each gate's
registers, its far registers and their median, each far buffer with its feed,
and each cell of x12 and larger left inside a gated tree with the buffers
among its loads and the half perimeter of its net. Those are the builder's
upper levels, 1 to 9 buffers over 17 to 103 um, and the assembler gate's
eight leaves of 36 to 45 registers, which the slew aim took back to
``BUFx12``. The builder sizes its upper levels for speed, and a level that
drives one buffer 31 um away is a ``BUFx12f`` there; taking those down too
unbalanced the trees in the last trial above, so they stay.

Trials of the plan as built
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the placement of the pools' new gates. The first rows are tree-stage
figures like those above; the last three ran to the final layout and
sign-off's parasitics, slack, clocks, power and goals checks.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 12 20

   * - Trial
     - Mean arrival
     - Spread or skew
     - Clock network
     - Outcome
   * - The pools' gates alone (673a9b4), tree stage
     - 480.6 ps
     - 51.6 ps
     - 6.69 mW
     - sign-off: 447.4 ps, skew 55.7 ps, 6.60 mW, 915 hold buffers
   * - Gates moved to their registers' median
     - 521.4 to 526.7 ps
     - 49.5 to 54.0 ps
     - 6.81 to 6.86 mW
     - later taps
   * - Far registers (30 to 60 um) hung on the nearest leaf after the trees
     - 478.7 to 482.5 ps
     - 181.3 to 220.2 ps
     - 5.79 to 5.90 mW
     - the far registers came late
   * - Far registers hung before the taps' trees, level matched
     - 482.5 to 504.1 ps
     - 211.4 to 298.4 ps
     - 6.15 to 7.18 mW
     - the builder's tap trees grew
   * - Far registers (80 um) hung after the taps' trees, level matched
     - 480.0 ps
     - 87.1 ps
     - 6.16 mW
     -
   * - Last-level buffers of registers sized down alone
     - 483.8 ps
     - 52.3 ps
     - 5.74 mW
     - balanced
   * - Both, and the last-level buffers of gates
     - 480.1 ps
     - 87.8 ps
     - 4.98 mW
     - sign-off: 448.5 ps, skew 98.8 ps, 4.88 mW, setup +15.2 ps
   * - As above, early leaves delayed within 20 ps of the aim
     -
     -
     -
     - sign-off: 448.4 ps, skew 80.6 ps, 4.90 mW, with slice 2's tap 13 ps
       over the aim
   * - As above within 12 ps, and the taps' overshoot rule (the release)
     -
     -
     -
     - sign-off: 448.3 ps, skew 57.4 ps, 4.94 mW, setup +18.8 ps, 589 hold
       buffers

Each gate's tree before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout report of this build (``runs/layout_report_1.4.txt``) shows every
gate's tree beside release 1.3's: levels, buffers, the delay from the gate's
clock pin to its registers' mean at SS on the extracted wires, and the cells.
For the 13 gates that the workload keeps open:

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Levels, 1.3 / 1.4
     - Buffers, 1.3 / 1.4
     - Delay to the registers, 1.3 / 1.4
   * - Assembler region gate
     - 689
     - 5 / 5
     - 29 / 36
     - 162.1 / 168.0 ps
   * - Pool gates 0 to 3
     - 106 each
     - 3 to 5 / 3 to 4
     - 48 / 53 in all
     - 101.1 to 145.7 / 122.3 to 133.7 ps
   * - Broadcast column 0
     - 126
     - 5 / 4
     - 13 / 14
     - 136.0 / 137.3 ps
   * - Broadcast column 1
     - 125
     - 6 / 5
     - 19 / 19
     - 161.7 / 185.7 ps
   * - Broadcast column 2
     - 125
     - 9 / 4
     - 36 / 14
     - 213.0 / 152.5 ps
   * - Broadcast column 3
     - 125
     - 6 / 6
     - 35 / 17
     - 171.1 / 176.9 ps
   * - Gather columns 0 to 3
     - 24 to 27
     - 1 to 3 / 2 to 3
     - 12 / 18 in all
     - 55.0 to 93.8 / 85.6 to 119.0 ps

In all the gated trees hold 340 buffers (359 in release 1.3). The far
registers' buffers and the delay cells in front of early leaves count in
them, and the delays include those cells: the plan as built evens the
registers' arrival out where the plan as first written aimed to shorten each
gate's tree. The broadcast columns lost most of their depth with their far
registers. The clock network's power fell with the leaves' sizes, since the
gated and tap trees' last-level cells went from ``BUFx12f`` of the fast
threshold to the ladder's cells of the low threshold, ``BUFx4`` and up as far
as their loads need. The slices' trees, open in under 0.1% of cycles, carry
no power of note, and their depth was left as the builder makes it.

Pools behind one gate each
--------------------------

Release 1.3's layout report put 341 hold buffers on ``write_pixels_q``, 127
more than release 1.2.1, into the pools. Each pool's clock passed its access
gate behind the assembler's hold gate for the pool, so the pool was clocked
one gate later than the registers that write it, although its 50 ps of hold
asks for an earlier clock.
Each pool now sits behind one gate on the core clock, enabled by its chip
enable and by the region's hold together (``bagan_pool_ram``, 1e78d42). Both
enables were latched in the same low phase of the core clock, so the pool gets
the same edges. The pool's request and capture registers stay behind the hold
gate. The tree stage now feeds each pool's gate from the delay buffers in front
of the assembler's tap, where the pool's inputs meet hold, up to six levels
above the leaf it started from. The specification describes the one gate.

The locked bench passes (14 of 14 items), as do sign-off's lock and design
checks, and the equivalence check proves the top's final netlist equal to the
RTL (eqcheck, on the trial layout of 673a9b4). In this build
``write_pixels_q`` takes one hold buffer (341 in release 1.3), the top 589
(937) and the tile 12.

The gate alone, before the clock plan, already brought the mean arrival to
447.4 ps on the new netlist's placement (the trial layout of 673a9b4).

Figures held
------------

The top places 25,464 cells (bar 27,000). Setup at SS at sign-off is +18.8 ps
(floor +15 ps) and hold at FF +7.0 ps; flat timing reads +30.5 ps of setup at
SS, +11.6 ps of hold at SS and +7.3 ps at FF. The power on the workload is
84.5 mW, and the ``power_mw`` goal is now 88 mW (7d80e57); the ``placed_cells``
and ``clock_latency_ns`` goals stay. The release bars check holds the top's
hold buffers to 900 (673a9b4). The fabric clock's leaves were sized down with
the rest, so its mean arrival rose from 120.5 to 166.7 ps at SS; the AHB-Lite
port budgets of 1.0 ns are met at both corners.

Clean build
-----------

A fresh clone of commit c201ef0, with an empty build folder and the locked
files beside it, ran ``make signoff SIGNOFF_ARGS=--record`` once, on 8
threads, and exited with 0 after 3,394 s. ``signoff run --release`` then ran
on the same layouts, each level with an output folder of its own. The top's
final layout is byte for byte the one of the last trial above, built from the
same flow in the working checkout.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Tile layout to GDS, and its timing views (the stages' own times)
     - 59 s
     - no router violation
   * - Top synthesis to GDS (the stages' own times)
     - 227 s
     - no router violation, the ECO mended no clock net
   * - Early checks, top and tile
     - 155 s
     - SIGNOFF PARTIAL, 5 checks passed at each
   * - Tile, whole sign-off, ``--record``
     - 916 s
     - SIGNOFF PASS, 27 checks passed
   * - Top, whole sign-off, ``--record``
     - 1,697 s
     - SIGNOFF PASS, 29 checks passed
   * - Own checks: scan shift, X check, flat timing, targets, clock slew, feed
       points, release bars, hold-buffer report, layout report, and the
       hand-off folder
     - about 340 s
     - all pass; hand-off 16 files, its check passes
   * - Release bars, tile
     - 1,371 s
     - SIGNOFF PASS, 28 checks passed, the record check among them
   * - Release bars, top
     - 1,874 s
     - SIGNOFF PASS, 30 checks passed, the record check among them

Both levels give SIGNOFF PASS, with ``signoff/pending`` empty, and every own
check passes. The equivalence check proved the top's final netlist equal to
the RTL on the trial layout of 673a9b4 (eqcheck), and sign-off's equivalence
and RTL checks pass in the whole run.

Before and after
----------------

Before is the release 1.3 build of 9fc1d3d (``017-release-1.3.rst``), after is
this build. Slack, latency, skew, drop and power are sign-off's, flat timing
and clock-pin slew the project's checks, cells and power by group the layout
report's. Every figure of the tile is equal: setup +47.3 ps, hold +7.1 ps,
13,946 placed cells, 12 hold buffers, 5.766 mW, drop 0.19%, final utilization
71.2%, clock-pin slew 58.9 and 57.2 ps at SS.

.. list-table::
   :header-rows: 1

   * - Top figure
     - 1.3
     - 1.4
   * - Setup slack at SS, hold slack at FF (sign-off)
     - +17.5 / +8.5 ps
     - +18.8 / +7.0 ps
   * - Flat timing, setup at SS, hold at FF, hold at SS
     - +30.4 / +7.3 / +13.9 ps
     - +30.5 / +7.3 / +11.6 ps
   * - Mean ``core_clk`` arrival at SS / TT / FF
     - 456.7 / 347.8 / 285.3 ps (open)
     - 448.3 / 339.7 / 276.8 ps
   * - Mean ``fab_clk`` arrival at SS / TT / FF
     - 120.5 / 89.9 / 72.6 ps
     - 166.7 / 124.3 / 100.0 ps
   * - Skew, port skew
     - 58.1 ps, 21.6 ps
     - 57.4 ps, 22.1 ps
   * - Worst clock-pin slew at SS, project's and sign-off's parasitics
     - 56.1 / 56.4 ps
     - 57.1 / 58.6 ps
   * - Placed cells
     - 26,967
     - 25,464
   * - Synthesized logic, scan flops, clock gates, clock buffers
     - 10,125, 6,112, 59, 622
     - 9,362, 6,112, 59, 625
   * - Clock buffers' area
     - 157.89 um2
     - 107.72 um2
   * - Setup rebuffering, rebuilt logic
     - 7,420, 159
     - 7,221, 194
   * - Electrical repair, wire length and slew
     - 244, 858
     - 218, 659
   * - Hold buffers, port buffers, ties
     - 937, 271, 160
     - 589, 265, 160
   * - Repair buffers on ``load_coef`` (rebuffer, length, slew, hold)
     - 865 (422, 10, 421, 12)
     - 777 (426, 8, 336, 7)
   * - On ``pix_q``
     - 788 (382, 114, 260, 32)
     - 658 (361, 95, 180, 22)
   * - On the slices' ``capture``
     - 1,867 (1,781, 26, 44, 16)
     - 1,755 (1,736, 1, 4, 14)
   * - On the assembler's ``col_pix``
     - 580 (534, 9, 32, 5)
     - 654 (550, 3, 24, 77)
   * - On the assembler's ``write_pixels_q``
     - 678 (337, 0, 0, 341)
     - 347 (346, 0, 0, 1)
   * - Cell area
     - 4,324.1 um2
     - 4,214.8 um2
   * - Power on the workload (estimate)
     - 86.6 mW
     - 84.5 mW
   * - Clock network, of it clock buffers
     - 6.94 mW, 6.86 mW (open)
     - 4.94 mW, 4.86 mW
   * - Registers, combinational logic, repair buffers
     - 5.79, 0.97, 2.31 mW
     - 5.79, 0.95, 2.17 mW
   * - SRAMs, tiles (8 x 5.766 mW)
     - 24.48 mW, 46.13 mW
     - 24.48 mW, 46.13 mW
   * - Static drop, ``VDD`` and ``VSS`` (estimate)
     - 1.15% and 1.26%
     - 1.23% and 1.26%
   * - Final utilization
     - 71.2%
     - 71.0%

``runs/signoff.csv`` holds the recorded figures, ``runs/signoff/`` excerpts of
both whole runs and both release runs, ``runs/own_checks.txt`` and
``runs/flat_timing.txt`` the own checks, ``runs/layout_report_1.4.txt`` the
layout report of this build, and ``runs/clock_gates_1.3.tsv`` release 1.3's
gate report that it compares with.

