Release 1.5.2: the flow gate counts the routes that made each layout
====================================================================

Release 1.5.2 is the design of release 1.5.1 with two checks mended and the
interface and integration notes made complete at the ports and resets. The
tile and release 1.5's top are rebuilt byte for byte against release 1.5's
sums, and the changed top's DEF and GDS have the sums of a build of 1.5.1's
commit. This record covers the fault in the flow gate, the gate's
figures on the current layouts, its failing cases, the other checks read
for the same fault and the release build of commit 2609d29.

The fault
---------

CI holds each finished layout to the flow gate, which fails on a router
violation that ``signoff/pending`` does not list. The gate's session
(``flow/gate/gate.tcl``) counted violations in ``reports/5_route.drc`` of
the level's build, and counted 0 when the file was missing. The layouts
that it judges were routed again after ``5_route``:

- the tile's ``7_final`` by the tile's timing ECO, which writes
  ``6_eco.drc``;
- the top's ``7_final`` by the top's timing ECO, once or twice. On the
  current top the second round runs (``eco: second round for setup 0.6 ps,
  hold 5.3 ps``), and its report overwrote the first round's;
- the changed top's ``8_metal`` by the metal stage, which routes the
  change's nets into ``8_metal.drc``. The gate read the base top's
  ``5_route.drc`` there.

No report of those later routes was read by anything in CI.

The mend
--------

- ``scripts/flow_gate.py`` takes the judged stage's router reports
  (``--routes``; ``@LIST`` names a file that lists a stage's reports). It
  counts each report's violations as the router writes them: a violation
  type, its sources, an optional comment and one box on one layer. A report
  or list that is missing, a line that is not a field of a violation, or a
  violation without exactly one box fails the gate. The measuring session
  no longer counts them.
- The top's timing ECO writes each round's report, ``6_eco.drc`` and
  ``6_eco.2.drc``, and lists the reports that it wrote in ``6_eco.routes``.
  Only the reports' names changed: ``make base-sums`` read OK for both
  levels' final DEF and GDS and for the changed top's LEF, in the working
  build and in the release build.
- ``gate-tile`` reads the tile's ``6_eco.drc``; ``gate-top`` the reports
  that ``6_eco.routes`` lists; ``gate-eco`` those and ``8_metal.drc``,
  since the changed top is the top's routes with the metal stage's route on
  them.

The gate on the current layouts
-------------------------------

``make gate-tile gate-top gate-eco`` on the release build of 2609d29 (below),
after its sign-off runs. The working build of the same commit gave the same
lines, and so did ``.ci/run`` on a clean clone of 2609d29.

.. list-table::
   :header-rows: 1

   * - Layout (stage)
     - Router reports read, violations each
     - Router violations
     - Other figures
     - Gate
   * - Tile (``7_final``)
     - ``6_eco.drc``: 0
     - 0
     - no unrouted net, illegal macro, placement error, split supply,
       unmatched constraint or unconstrained end; setup +31.1 ps at SS,
       hold +7.0 ps at FF; 24 spare clock pins tied
     - PASS
   * - Top, release 1.5's (``7_final``)
     - ``6_eco.drc``: 0; ``6_eco.2.drc``: 0
     - 0
     - as the tile's; setup +16.9 ps, hold +10.2 ps; 78 spare clock pins
       tied
     - PASS
   * - Changed top (``8_metal``)
     - ``6_eco.drc``: 0; ``6_eco.2.drc``: 0; ``8_metal.drc``: 0
     - 0
     - as the tile's; setup +16.9 ps, hold +10.1 ps; 76 spare clock pins
       tied
     - PASS

The gate's figures of timing are the flow's, on its own extraction; the
sign-off figures are in the README. No layout holds a router violation, so
no layout changed.

Failing cases
-------------

``make flow-gate-bad-routes`` runs in CI after ``gate-tile``
(``tests/cases/flow_gate_routes.rst``). ``flow/gate/crowded_route.tcl``
routes the tile's globally routed stage again on M2 to M4 alone, for one
round of the detailed router, which leaves 1,047 violations; the target
keeps the first one::

    violation type: Corner Spacing
    	srcs: net:_02891_ net:VSS
    	bbox = (2.6570, 18.3720) - (2.6780, 18.3840) on Layer M4

.. list-table::
   :header-rows: 1

   * - Router reports given to the gate, with the tile's measured figures
     - Gate's lines
     - Exit
   * - The kept report with one violation
     - ``read ... 1 violations``, ``FAIL  router_violations = 1``,
       ``flow gate bagan_tile: FAIL``
     - 1
   * - The tile's ``6_eco.drc``, a missing report and a missing route list
     - ``missing`` for each of the two, ``FAIL  router_violations: 2 router
       reports unread``, ``FAIL``
     - 1
   * - The gate's own figure report
     - ``line 1: text before the first violation``, ``FAIL``
     - 1

The parser read the whole report of the crowded route as 1,047 violations,
as many as the lines that start a violation. ``tests/cases/flow_gate_bad.rst``
(a figure report with four faults) fails as before with the tile's own
router report.

Other checks that read an earlier stage
---------------------------------------

Every check of the project's was read for an input from an earlier stage
than the layout that it judges.

.. list-table::
   :header-rows: 1

   * - Check
     - Earlier input
     - Outcome
   * - Flow gate, router violations
     - ``5_route.drc`` for ``7_final`` and ``8_metal``
     - Mended, above
   * - Layout report of the changed top, clock gate table
     - ``reports/7_final.gates.tsv``, shown as the build's
     - Mended: a session on ``8_metal`` writes ``8_metal.gates.tsv``
       (``flow/bagan_spu/gates.tcl``). On the current layouts the two
       differ on the host's bank-access gates, whose ``fab_clk`` leaf the
       change loads: the held gate's clock pin, output and registers at
       74.1, 106.4 and 157.7 ps against 74.0, 106.3 and 157.6 ps.
   * - Release bars, the timing ECO's clock mending
     - ``logs/6_eco.log``
     - Kept: the bar is what the timing ECO itself did (no clock net split
       or upsized), a fact of that stage. The metal stage mends no clock
       net, and the clock slew check measures the final layout of each top.
   * - Feed points
     - ``reports/5_route.VDD.sources.toml`` and ``VSS``
     - Kept: the route stage places them on the supply straps, which no
       later stage changes; the gate checks each supply grid as one on the
       judged layout.
   * - Scan shift
     - The chains' order from ``logs/3_place.log``, and from
       ``logs/8_metal.log`` for the changed top
     - Kept: the order is the reference, which only the stitch and the metal
       stage set; the shift runs through the judged layout's netlist.
   * - Tile floorplan check
     - ``3_place.def``
     - Kept: it judges the placed tile, the stage whose targets it holds.

Every other check reads the judged layout's DEF, netlist, SPEF or GDS, or
sign-off's outputs on them.

Clean build
-----------

A fresh clone of commit 2609d29, with an empty build folder and the locked
files beside it, ran ``make signoff SIGNOFF_ARGS=--record`` once, on 8
threads, and exited with 0 after 2,073 s. ``signoff run --release`` then
ran on the same layouts, each level with an output folder of its own, while
``.ci/run`` ran with an empty HOME on another clean clone of 2609d29 and
passed in 1,224 s. Times are from the logs
and the files' times. A first clean run, begun 50 minutes earlier, had no
locked files beside its clone, so that sign-off's ``lock`` check had nothing
to compare; it was stopped during its release runs, and nothing of it is
recorded here.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Tile layout to GDS, and its timing views
     - 43 s
     - base sums equal (below)
   * - Release 1.5's top, synthesis to GDS
     - 124 s
     - the ECO's second round ran; two empty router reports
   * - Early checks, top and tile
     - 65 s
     - SIGNOFF PARTIAL, 5 checks passed at each, ``lock`` among them
   * - Patched RTL's synthesis, ``8_metal``, the changed top's GDS
     - 23 s
     - 72 pins moved, 44 nets touched, empty router report
   * - Tile, whole sign-off, ``--record``
     - 454 s
     - SIGNOFF PASS, 27 checks passed
   * - Changed top, whole sign-off on ``signoff/bagan_spu_eco.toml``,
       ``--record``
     - 957 s
     - SIGNOFF PASS, 30 checks passed, ``frozen`` among them
   * - Own checks: scan shift, X check, flat timing, targets, clock slew, feed
       points, release bars, spare check, hold-buffer report, layout report,
       the change's equivalence proof (6.1 s), the base's sums and the mask
       lists (207 s for the top's)
     - 353 s
     - all pass but the release bars check, open on the clock network as
       listed
   * - Hand-off folder of the changed top
     - 52 s
     - 20 files, its checks pass, the abstract's sum release 1.5's
   * - Release bars, tile
     - 521 s
     - SIGNOFF PASS, 28 checks passed, the record check among them
   * - Release bars, changed top
     - 965 s
     - SIGNOFF PASS, 31 checks passed, the record check among them

``--record`` left ``runs/signoff.csv`` as it was: every figure that the two
whole runs record equals release 1.5.1's. The sign-off excerpts
(``runs/signoff/bagan_tile.txt``, ``bagan_spu_eco.txt`` and their
``.release.txt``) differ from release 1.5.1's in their titles alone, and so
does flat timing (``runs/flat_timing.txt``) but for its run times. The layout
report (``runs/layout_report_1.5.2.txt``) differs from 1.5.1's in its title
and in the held gate's delay, 83.6 against 83.5 ps, now read on the changed
layout. The hand-off manifest (``runs/handoff_manifest_1.5.2.rst``) differs
in the build it names. ``runs/own_checks.txt`` holds the own checks' result
lines.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, ``eco/base.sha256`` and this build
   * - ``build/bagan_spu/final/bagan_spu.def``
     - ``4a56ebc1bd14745dcda0d6e52cd1d15dfb8e7ea77c1794a313c446a92b58d2bb``
   * - ``build/bagan_spu/final/bagan_spu.gds``
     - ``11b5583d8b0268b6c45048aa8192f013e6f4c3fc99fd7832e47a95af73debc4f``
   * - ``build/bagan_tile/final/bagan_tile.def``
     - ``5f6891b6ccd0d16e8b096a9ce7f88c8bcd0e8e972628ed8b0d0bd05c5c051495``
   * - ``build/bagan_tile/final/bagan_tile.gds``
     - ``d94fc0cbc5227ca17207d375c11a99fddc57add070e455b03d8def5bc90e51ee``
   * - Changed top's abstract
     - ``b9f70ff1124a3dc8f7d7cb27411b1afb102ed1263a40739eed11098e5ce86b67``

The changed top's final DEF and GDS were compared with a build of 55ed5a5,
release 1.5.1's commit, made in another clone on the same machine during
this run (its tile and the changed top alone): both have the same SHA-256,
``1069a69b78494e667e7225a3f5b35ea8be394150f9459fc54a188791c7403f4f`` for the
DEF and ``e31bf32d4e0302ffc42552c995993bb5d2e52d4cc935173da0dd2b03d5a61b8b``
for the GDS. Release 1.5.1's own record holds no sums of the changed top.
