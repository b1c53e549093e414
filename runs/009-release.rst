Sign-off from a clean checkout and release 1.0
==============================================

A fresh clone of commit b43f32a, with an empty build folder and no home
folder, ran ``make signoff SIGNOFF_ARGS=--record``. It built both levels to GDS
(tile and top layouts about 4 minutes together), and both whole sign-offs
passed and were recorded: the tile in 836 s and the top in 1,604 s. The
project's own checks then stopped at flat timing, which missed hold by
1.36 ps at FF on ``core_rst_n`` into the ``s_axis_tready`` register. The top's
own sign-off had passed that path, because flat timing takes the port budgets
from the mean arrival over the tiles' registers too, which read 8 ps less
hold there.

Commit abeae8f raised the ECO's hold margin from 5 to 10 ps, which touches
only the top's ECO. In the same checkout, pulled to that commit, the top was
built again from its ECO on, signed off whole with ``--record``, and the own
checks and the hand-off ran on the result. The tile's recorded run stands,
since nothing of the tile changed.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Tile and top layouts, from an empty build folder
     - about 4 min
     - both to GDS, no router violation
   * - Tile, whole sign-off, ``--record``
     - 836 s
     - SIGNOFF PASS, 27 checks passed
   * - Top at b43f32a, whole sign-off, ``--record``
     - 1,604 s
     - SIGNOFF PASS, 29 checks passed
   * - Own checks at b43f32a
     - 
     - flat timing FAIL, hold -1.36 ps at FF
   * - Top at abeae8f, ECO to GDS
     - about 3 min
     - flat timing passes
   * - Top at abeae8f, whole sign-off, ``--record``
     - 1,701 s
     - SIGNOFF PASS, 29 checks passed
   * - Own checks at abeae8f
     - about 6 min
     - scan shift, X check, flat timing, targets and feed points pass; clock slew fails on the top (two trunk buffer inputs at 72.4 and 66.1 ps at SS, and one clock net that drives nothing); hand-off folder written
   * - Release bars, tile and top
     - 870 s and 1,912 s
     - SIGNOFF PASS at both levels, 28 and 30 checks passed, the record check among them; nothing open

Figures of the recorded runs (sign-off's own unless named):

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile (b43f32a)
     - Top (abeae8f)
   * - Setup slack, SS / hold slack, FF
     - +45.7 / +9.1 ps
     - +14.3 / +11.8 ps
   * - Mean clock arrival at the registers, SS / TT / FF
     - 182 / 134 / 105 ps
     - 543 / 399 / 317 ps
   * - Port skew, SS
     - 4.7 ps
     - 32.0 ps (limit 35.7)
   * - Clock-pin slew, TT (sign-off's)
     - 41.6 ps
     - 38.9 ps
   * - Static drop, worst rail
     - 0.19%
     - 1.24% (estimate)
   * - Power on the workload, TT
     - 5.76 mW
     - 111.7 mW (estimate)
   * - Synthesized / placed cells
     - 12,946 / 14,528
     - 16,322 / 33,607
   * - Die
     - 54.918 x 71.010 um, 3,900 um2
     - 329.616 x 206.550 um, 68,082 um2, 1.596 to 1
   * - Coverage, lines / branches
     - 100% / 100%
     - 100% / 99.7%
   * - Mutants, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 19 of 20
   * - Hold buffers (own report)
     - 581
     - 3,566
   * - Flat timing, worst setup SS / hold FF
     - 
     - +20.9 / +6.1 ps

The ECO's larger hold margin added about 1,200 hold buffers to the top, so its
count rose from the 2,378 of the layout in ``008-clock-structure.rst`` to
3,566.

The clock slew check fails on the top's release layout. Two trunk buffer
inputs, ``clkbuf_2_1_0_core_clk/A`` at 72.4 ps and ``clkbuf_2_0_0_core_clk/A``
at 66.1 ps at SS, are over the 65 ps limit on the project's extraction, and
``clkbuf_leaf_10_core_clk`` drives nothing once a clock gate was fed nearer the
root, so its net carries no parasitics, which the check also refuses. Sign-off's
electrical check passes every clock pin on its own extraction. The ECO's slew
mending did not catch the two inputs, and why is not yet known; the idle leaf
buffer needs the same sweep that follows the SRAM feeds.
