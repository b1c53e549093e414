Release 1.2.1: the core inputs' hold in the timing ECO, and a clean sign-off
============================================================================

Release 1.2 (built from 901f343) left flat timing at SS with -2.97 ps of
hold on seven paths from ``core_rst_n`` to the host's event acknowledge
synchronisers, while sign-off at both levels passed. Commit cfded01 mends
that in the top's timing ECO alone; the RTL, the constraints and every other
stage are those of release 1.2.

Cause
-----

Port budgets count from the mean clock arrival at the registers. Release
1.2's top sign-off took the mean over the top's own registers, and picked
``u_loader.g_kernel[0].u_slice.load_coef[25]``'s clock pin as reference,
412.6 ps at SS (early). Flat timing takes the mean over the tiles'
registers too, which the trunk aims 55 ps ahead of the top's, and its
reference came at 390.6 ps. The worst reset path ends on a register at the
far end of the host's tap (470 ps), so it read +17.1 ps of hold at sign-off
and -2.97 ps flat.

Fix
---

In each round of the top's timing ECO (``flow/bagan_spu/eco.tcl``), after
the constraints are read again, the core clock's data inputs
(``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tdata``
and ``core_rst_n``) get a minimum input delay 15 ps earlier than the
constraints give, so hold repair pads their paths 15 ps beyond the margin
of 10 ps. The other paths into the same registers keep the margin, and
the constraints are read again before the final timing.

Two trials, each on a copy of the release 1.2 build's routed top, with the
timing ECO, final stage, GDS, sign-off's parasitics, slack, clocks,
electrical and routing checks, the clock slew check and flat timing:

.. list-table::
   :header-rows: 1

   * - Trial
     - Inputs padded
     - ECO hold buffers
     - Sign-off setup SS / hold FF
     - Flat hold SS / FF
     - Result
   * - Release 1.2 (901f343)
     - none
     - 365 (857 in all)
     - +19.9 / +2.4 ps
     - -2.97 / +1.41 ps
     - flat timing fails at SS
   * - All core data inputs and ``m_axis_tready``
     - 15 ps
     - 371 (863 in all)
     - +10.8 / +2.4 ps
     - +10.23 / +5.09 ps
     - not kept: a hold buffer on ``m_axis_tready`` took 9 ps from the
       stall group, which sets the top's setup slack
   * - Core data inputs without ``m_axis_tready`` (cfded01)
     - 15 ps
     - 365 (857 in all)
     - +19.9 / +2.4 ps
     - +4.80 / +1.41 ps
     - kept

In the kept trial, hold repair found 387 endpoints under its margins
against 370 before, and inserted 365 buffers as before, placed and sized
differently. The first round left 12.6 ps of setup on one endpoint, which a
second round mended with one smaller cell. ``m_axis_tready`` stays out:
flat timing reads its hold at +4.80 ps at SS and +1.41 ps at FF.

Clean build
-----------

A fresh clone of commit cfded01, with an empty build folder and the locked
files beside it, ran ``make signoff SIGNOFF_ARGS=--record`` once, on 8
threads, and exited with 0 after 3,397 s. ``signoff run --release`` then
ran on the same layouts, each level with an output folder of its own. A
first clone, without the locked files beside it, was stopped after the
tile's whole run, whose lock check had nothing to compare.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Tile layout to GDS, and its timing views
     - 73 s
     - no router violation
   * - Top synthesis to GDS
     - 289 s
     - no router violation, the ECO found no clock net to mend
   * - Early checks, top and tile
     - 127 s
     - SIGNOFF PARTIAL, 5 checks passed at each
   * - Tile, whole sign-off, ``--record``
     - 830 s
     - SIGNOFF PASS, 27 checks passed
   * - Top, whole sign-off, ``--record``
     - 1,784 s
     - SIGNOFF OPEN, 28 checks passed, goals open on the placed cells
   * - Own checks: scan shift, X check, flat timing, targets, clock slew, feed
       points, release bars, hold-buffer report, layout report
     - about 250 s
     - all pass
   * - Hand-off folder
     - about 40 s
     - 16 files written, its check passes
   * - Release bars, tile, beside the top's whole run
     - 1,615 s
     - SIGNOFF PASS, 28 checks passed, the record check among them
   * - Release bars, top
     - 1,572 s
     - SIGNOFF FAIL on its goals alone (placed cells), 29 checks passed, the
       record check among them

The tile gives SIGNOFF PASS. The top gives SIGNOFF OPEN: every check passes
but its goals, where the placed cells, 30,407 against the release bar of
27,000, stand open in ``signoff/pending`` after the four attempts of
``014-top-clock-plan.rst``. Every own check passes, flat timing at both
corners among them. ``signoff run --release`` admits nothing open, so the
top fails it on its goals alone.

CI's parts that need a layout ran on the same build afterwards: the
equivalence check proved the top's and the tile's final netlists equal to
the RTL, and the flow gates and the floorplan check passed.

Before and after
----------------

Before is the release 1.2 build of 901f343 (``015-release-1.2.rst``), after
is this build. Slack, latency, skew and power are sign-off's, flat timing
the project's. Every figure of the tile is equal. Of the top's, only these
moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, 1.2
     - Top, 1.2.1
   * - Flat timing, worst hold at SS, ``inputs_core_clk`` group
     - -2.97 ps, 7 endpoints, ``core_rst_n``
     - +4.80 ps, ``m_axis_tready``
   * - Flat timing, worst setup SS / hold FF / hold SS, whole design
     - +30.5 / +1.4 / -2.97 ps
     - +30.5 / +1.4 / +4.80 ps
   * - Setup slack at SS (sign-off)
     - +19.946 ps
     - +19.945 ps
   * - Cell area
     - 4,844.89 um2
     - 4,844.70 um2
   * - Hold buffers' area
     - 65.19 um2
     - 65.11 um2

Unchanged at the top: hold +2.4 ps at FF, mean core clock arrival 443 /
337 / 277 ps at SS / TT / FF, skew 42.9 ps, port skew 21.7 ps, clock-pin
slew 59.6 / 61.4 ps at SS on the project's and sign-off's parasitics,
30,407 placed cells (10,783 setup rebuffering, 1,040 and 636 electrical
repair, 857 hold buffers, 615 clock buffers, 55 clock gates), power
99.3 mW on the workload (clock network 7.02 mW), static drop 1.65%
(estimate), final utilization 72.0%. The tile's: setup +47.3 ps, hold
+7.1 ps, 13,946 placed cells, 12 hold buffers, 5.766 mW, final utilization
71.2%.

``runs/signoff.csv`` holds the recorded figures, ``runs/signoff/`` excerpts
of both whole runs and both release runs, ``runs/own_checks.txt`` and
``runs/flat_timing.txt`` the own checks, and ``runs/layout_report_1.2.1.txt``
the layout report of this build. The layout report names its build
``cfded01-dirty``, because ``--record`` had rewritten ``runs/signoff.csv``
in the checkout by then.
