Release 1.5.1: a metal-only change from the top's spare cells
===============================================================

Release 1.5 (built from 017c30d) ignored a MODE write whose ``cfa`` is 3.
Revision 1.5.1 flags it in EVENTS bit 5 (``err_mode``) and lets IRQ_EN bit 5
raise ``irq`` (interface, sections EVENTS, IRQ_EN and Revisions). It treats
release 1.5's base layers as made: the change is built in metal alone from
the top's spare cells, on release 1.5's final database, and signed off with
sign-off's ``frozen`` check. The RTL and bench change is the patch
``eco/err_mode.patch``, which make applies to a copy in ``build/eco/src``.
This record covers the base, the change in metal, its sign-off, the
findings of the spare plan and the release build of commit 55ed5a5.

The frozen base
---------------

``rtl/``, ``tb/``, the constraints and the flow's stage scripts are those of
017c30d. ``git diff 017c30d 55ed5a5`` touches none of the base stages'
inputs (the RTL, constraints, ``flow/lib``, ``flow/bagan_tile``,
``flow/bagan_spu`` but for the new ``metal.tcl``, ``tools/hooks``,
``tools/tools.mk``, ``tools/synth.tcl``, ``scripts/spare_plan.py`` and
``scripts/provisional_tile.py``, ``design.json`` and the locked files).
``eco/base.sha256`` holds the SHA-256 sums of both levels' final DEF and
GDS from the release build of 017c30d in a separate clean clone, with the
top's LEF abstract of that build, and ``make base-sums`` checks the rebuilt
base against them.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 of 017c30d's clean build, and of this build's base
   * - ``build/bagan_spu/final/bagan_spu.def``
     - ``4a56ebc1bd14745dcda0d6e52cd1d15dfb8e7ea77c1794a313c446a92b58d2bb``
   * - ``build/bagan_spu/final/bagan_spu.gds``
     - ``11b5583d8b0268b6c45048aa8192f013e6f4c3fc99fd7832e47a95af73debc4f``
   * - ``build/bagan_tile/final/bagan_tile.def``
     - ``5f6891b6ccd0d16e8b096a9ce7f88c8bcd0e8e972628ed8b0d0bd05c5c051495``
   * - ``build/bagan_tile/final/bagan_tile.gds``
     - ``d94fc0cbc5227ca17207d375c11a99fddc57add070e455b03d8def5bc90e51ee``
   * - Top abstract, release 1.5's and revision 1.5.1's
     - ``b9f70ff1124a3dc8f7d7cb27411b1afb102ed1263a40739eed11098e5ce86b67``

The change in metal
-------------------

The stage ``8_metal`` (``flow/bagan_spu/metal.tcl``) starts from the top's
``7_final`` database and reads the change list ``eco/err_mode.changes.tsv``
(72 pin moves). It fails on a listed net that the database lacks, a new net
without exactly one driver, a cell that is not the listed one or a spare
that is in use. It traces each new flop's clock net to ``fab_clk`` through
buffers alone and requires it to clock registers of ``u_host.u_registers``,
and each scan enable net to ``scan_en``. It walks every chain of the top
before and after the change, and fails on a chain of two clocks or over
1,200 flops. ``make metal-bad-lists`` runs it on a list with one base net
renamed and on the changed database with the list's new nets renamed, and
each run fails with its message (``tests/cases/metal_bad_lists.rst``).
Then it moves the pins inside one incremental global route,
routes the touched nets on M2 to M7 and writes ``8_metal``. On the release
build it took 7 s:

::

    metal: 72 pin moves in eco/err_mode.changes.tsv
    metal: 22 spares, each unused
    metal: spare_g14_flop0 clocked by clknet_leaf_1_fab_clk, ungated from fab_clk, beside 8 of u_host.u_registers.*
    metal: spare_g15_flop0 clocked by clknet_leaf_1_fab_clk, ungated from fab_clk, beside 8 of u_host.u_registers.*
    metal: 44 nets touched
    [INFO DRT-0199]   Number of violations = 0.
    metal: chain 38 from 157 to 159 flops, parity kept

The list was written against release 1.5's final netlist, from its own
nets: the register write strobe ``_10718_`` with the MODE decode
``_10717_``, the decode of ``cfa`` = 3 ``_10719_``, the EVENTS write decode
``_10731_``, the IRQ_EN write decode ``_10746_`` and its hold term
``_10747_``, write data bit 5 after its hold buffer (``net12774``), the
fabric reset pipeline's output (``net1172``, inverted), the ``irq``
register's reset term ``_10485_`` and old D net ``_17247_``, the address
bit 2 decodes (``net3718``, ``_10542_``), the register read load of index 4
or 5 (``_10583_``) and the old D net of ``hrdata[5]`` (``_10601_``). Each
spare flop's ``QN`` is taken as the inverse of its state, in the logic and
in the scan path.

.. list-table::
   :header-rows: 1

   * - Spare
     - Group
     - Drives
     - Role
   * - ``flop0`` (``SDFHx1``)
     - 14
     - ``eco_err_mode_n``
     - EVENTS bit 5
   * - ``aoi``, ``inv0``, ``nand0``, ``oai``
     - 14
     - ``eco_err_mode_keep``, ``_drop``, ``eco_mode_write_n``,
       ``eco_err_mode_next``
     - its next state
   * - ``inv1``
     - 14
     - ``eco_err_mode``
     - its true value
   * - ``flop0`` (``SDFHx1``)
     - 15
     - ``eco_irq_enable5_n``
     - IRQ_EN bit 5
   * - ``inv0``, ``aoi``, ``inv1``
     - 15
     - ``eco_irq_enable5``, ``eco_irq_enable5_next_n``,
       ``eco_irq_enable5_next``
     - its true value and next state
   * - ``nand0``, ``nor0``, ``nor1``, ``inv2``
     - 15
     - ``eco_mode_irq_n``, ``eco_mode_irq``, ``eco_irq_next_n``,
       ``eco_irq_next``
     - the ``irq`` term, gated by both resets, into ``irq``'s D
   * - ``oai``
     - 15
     - ``eco_read5``
     - the read-back bit
   * - ``nand1``, ``buf``
     - 14
     - ``eco_read5_n``, ``eco_read5_far_n``
     - the read load, and the 70 um wire to group 01
   * - ``inv0``, ``nand0``
     - 01
     - ``eco_hrdata5_hold_n``, ``eco_hrdata5_next``
     - into ``hrdata[5]``'s D
   * - ``inv2``, ``inv3``
     - 14
     - ``eco_err_mode_scan_n``, ``eco_err_mode_scan``
     - hold delay on the shift path into EVENTS bit 5
   * - ``buf``
     - 15
     - ``eco_irq_enable5_scan``
     - hold delay on the shift path into IRQ_EN bit 5

Both flops take ``clknet_leaf_1_fab_clk``, the ungated leaf that clocks
IRQ_EN bits 0 to 4 and EVENTS bits 1 to 3 (``clkbuf_leaf_1_fab_clk`` to
``clkbuf_0_fab_clk``, four buffers and no gate). EVENTS bit 5 joins the
``fab_clk`` chain before ``u_host.u_cfg.held_origin_y[0]`` with scan enable
from ``net688``, IRQ_EN bit 5 before
``u_host.g_event[4].u_event.u_toggle_sync.stage2`` with ``net683``, both
the nearest hops and buffers. The first trial of the stage gave hold of
+2.8 ps at FF on the shift path into EVENTS bit 5 and +8.0 ps into IRQ_EN
bit 5, whose hops start on earlier leaves (72.3 against 87.6 ps of clock
arrival). The inverter pair and the buffer in the table brought the top's
worst hold at FF back to +10.1 ps in the flow's timing, release 1.5's
figure.

The touched nets (``build/bagan_spu/reports/8_metal.nets.txt``) are the 22
new ones, the tie nets of groups 01, 14 and 15, and ``_02107_``,
``_06042_``, ``_10485_``, ``_10542_``, ``_10583_``, ``_10601_``,
``_10717_``, ``_10718_``, ``_10719_``, ``_10731_``, ``_10746_``,
``_10747_``, ``_17247_``, ``clknet_leaf_1_fab_clk``, ``net1172``,
``net12774``, ``net3718``, ``net683`` and ``net688``. The router wired two
nets beside them again, ``_10584_`` and ``net7862``.

Sign-off of the change
----------------------

``signoff/bagan_spu_eco.toml`` includes the locked limits, takes
``eco/design.json`` and the changed layout, and adds ``[frozen]`` and its
goals. Its ``frozen`` check reads:

::

    PASS  frozen       7 of 7 items passed
            note: layer/M1: frozen.except allows 42 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=46

The check reads the start as the DEF of ``7_final``, since its layout reader
stopped on the flow's database ("incompatible database schema revision
0.139 > 0.129"). Without ``except``, ``layer/M1`` failed on 42 nets, each a
V1 via new or gone at a cell pin (``_02107_ (VIA12 new at 25.731 60.363)``
and 41 more). The check counts a V1 via on M1 by its lower enclosure, and
every pin of the kit's cells is on M1, so no pin can change its net, and no
spare output can be used, without such a change. The enclosure lies inside
the pin: the mask list finds the M1 mask unchanged, with 80 V1 shapes added
and 59 removed. The table excepts exactly the change's nets, the three tie
nets, the base nets that gain or lose a pin and the two that the router
moved, with that reason, and any M1 change on another net still fails.

``equiv`` (against the patched RTL synthesized again, 16,215 cells) and
``rtl`` (against the patched RTL) pass. ``make eqcheck-eco`` proves the
changed netlist equal to the patched RTL. With the stages of either
synthesis as hints eqcheck found no relation between the registers and
stopped with exit 2, since the changed netlist is the base's rewired; without
hints it proves the pair. ``make equivalence-eco-base`` finds release 1.5's
netlist different from the patched RTL at ``hrdata[5]`` after 12 clocks.

The bench
---------

The patch keeps every check of release 1.5's bench and adds the run
``err_mode`` (``+test=err_mode +seed=7``) with ten named checks: ``set``,
``clear``, ``order``, ``fabric_reset``, ``transfer``, ``core_reset``,
``irq``, ``resets``, ``mode`` and ``events``. A port monitor predicts
``irq`` from the host transfers and checks it at every fabric edge while
IRQ_EN bits 0 to 4 are 0. The change made these expectations of release
1.5's bench wrong:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.5
     - Revision 1.5.1
   * - ``host``
     - IRQ_EN written FFFFFFFF reads 0x1F
     - reads 0x3F
   * - ``host``
     - EVENTS written 0x1F after a MODE write of 3 reads 0
     - reads 0x20, and a write of 0x20 clears it
   * - ``ahb_reset``
     - EVENTS reads 0, IRQ_EN has 5 bits
     - EVENTS bit 5 follows MODE writes of 3, EVENTS writes and fabric
       resets, IRQ_EN has 6 bits
   * - Every run
     - ``irq`` allowed after an enabled input event
     - also after the bit 5 term that the port monitor predicts
   * - Every run
     - EVENTS cleared with 0x1F, compared on 5 bits
     - cleared with 0x3F, compared on 6 bits

The ``host`` and ``ahb_reset`` runs tell the revision as the interface
describes, by IRQ_EN bit 5's read-back, and expect release 1.5's values on
release 1.5. A 1.5.1 netlist whose bit 5 never holds would pass those two
runs as release 1.5, and fails ``err_mode``, whose ``irq`` check needs the
read-back.

``make eco-bench-base`` runs the changed bench on release 1.5's RTL: the
ten release 1.5 runs pass, and ``err_mode`` fails in each of its ten checks,
the first one ``set: from cfa 0: step 4, EVENTS reads 00000000, expected
00000020``.

Findings of the spare plan
--------------------------

- The reach bar holds as placed (38.9 um, 95th percentile 34.5 um, bar
  40 um), but three groups are no longer whole. The reach to the 36 whole
  groups is 60.0 um at ``u_host.u_bank_access.host_wdata[18]``, with 1,192
  cells beyond 40 um. A second change near the host registers would take
  group 20 (19.5 um away) or group 16 (31.4 um).
- A group's one AOI22 and one OAI22 set how much logic it builds: the
  change took the complex gates of two groups and NAND2s of three.
- A spare flop's only output is ``QN``, so every new state bit needs an
  inverter for its true value, and the flops' hops into the chain invert.
- Every cell pin is on M1, so every change moves V1 vias that the
  ``frozen`` check counts as M1 (above). The next base-layer release could
  drop a V1 via and an M2 stub onto every spare pin in the base, so that a
  change starts on M2.

Clean build
-----------

A fresh clone of commit 55ed5a5, with an empty build folder and the locked
files beside it, ran ``make signoff SIGNOFF_ARGS=--record`` once, on 8
threads, and exited with 0 after 3,647 s. A run of ``.ci/run`` in another
clone of the same flow (at cadfe89, which adds only notes) shared the machine
from the tile's sign-off to the top's DRC, and passed in 1,904 s. ``signoff
run --release`` then ran on the same layouts, each level with an output
folder of its own. Times are from the logs and the files' times.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Tile layout to GDS, and its timing views
     - 77 s
     - no router violation
   * - Release 1.5's top, synthesis to GDS
     - 231 s
     - final DEF and GDS of both levels equal to 017c30d's by SHA-256
   * - Early checks, top and tile
     - 128 s
     - SIGNOFF PARTIAL, 5 checks passed at each
   * - Patched RTL's synthesis, ``8_metal``, the changed top's GDS
     - 42 s
     - 72 pins moved, 44 nets touched, no router violation
   * - Tile, whole sign-off, ``--record``
     - 757 s
     - SIGNOFF PASS, 27 checks passed
   * - Changed top, whole sign-off on ``signoff/bagan_spu_eco.toml``,
       ``--record``
     - 1,733 s
     - SIGNOFF PASS, 30 checks passed, ``frozen`` among them
   * - Own checks: scan shift, X check, flat timing, targets, clock slew, feed
       points, release bars, spare check, hold-buffer report, layout report,
       the change's equivalence proof (10.0 s), the base's sums and the mask
       lists (363 and 23 s)
     - 630 s
     - all pass but the release bars check, open on the clock network as
       listed
   * - Hand-off folder of the changed top
     - 49 s
     - 20 files, its checks pass, the abstract's sum release 1.5's
   * - Release bars, tile (4 jobs, beside a run of the top's)
     - 1,393 s
     - SIGNOFF PASS, 28 checks passed, the record check among them
   * - Release bars, changed top
     - 1,583 s
     - SIGNOFF PASS, 31 checks passed, the record check among them

A first release bars run of the top started by mistake in a working
checkout, whose changed layout has the same SHA-256 sums, and passed there
(31 checks, 1,569 s); the run in the table is the one on the clean build.
``runs/handoff_manifest_1.5.1.rst`` is a copy of the hand-off folder's
manifest, ``runs/own_checks.txt`` the own checks' result lines,
``runs/layout_report_1.5.1.txt`` the layout report and ``runs/signoff/``
the sign-off excerpts of both levels' whole and release runs.

Before and after
----------------

Before is the release 1.5 build of 017c30d (``019-release-1.5.rst``), after
is this build. The tile is release 1.5's, file for file, and its figures are
the same. Slack, latency, skew, drop and power are sign-off's, flat timing
and clock-pin slew the project's checks.

.. list-table::
   :header-rows: 1

   * - Top figure
     - 1.5
     - 1.5.1
   * - Setup at SS, hold at FF (sign-off)
     - +17.5 / +8.8 ps
     - +17.5 / +8.8 ps
   * - Flat timing: setup at SS, hold at SS and at FF
     - +20.6, +1.6 and +4.6 ps
     - +20.6, +1.5 and +3.9 ps
   * - Mean core clock arrival, skew, port skew (sign-off)
     - 447.0, 52.9, 21.4 ps
     - 447.0, 52.9, 21.4 ps
   * - Clock-pin slew at SS, project's and sign-off's parasitics
     - 51.1 / 50.6 ps
     - 57.2 / 55.1 ps, at ``spare_g14_flop0/CLK`` on the ``fab_clk`` leaf
   * - Placed cells; spares used
     - 26,394; none
     - 26,394; 22 of 624
   * - Hold buffers
     - 509
     - 509
   * - Power on the workload; clock network
     - 85.2 mW; 5.25 mW
     - 85.2 mW; 5.25 mW
   * - Static drop
     - 1.10%
     - 1.10%
   * - Wire length; timed endpoints
     - 569,354 um; 34,002
     - 569,717 um; 34,010
   * - Scan chains, the ``fab_clk`` chain
     - 39, 157 flops
     - 39, 159 flops
   * - Synthesized cells, the equivalence reference
     - 15,730
     - 16,215 (the patched RTL)
   * - Bench runs, coverage points
     - 10, 473
     - 11, 476
   * - Reach to a group: as placed; to a whole group
     - 38.9 um; 38.9 um
     - 38.9 um; 60.0 um

The clock-pin slew on ``clknet_leaf_1_fab_clk`` rose with its two new
loads in groups 14 and 15, whose wires run beyond the leaf's other
registers, and stays inside the 65 ps limit at every corner. Flat hold at FF
fell 0.7 ps on ``m_axis_tready`` into the stream output's counter and at SS
0.1 ps on ``core_rst_n``. Neither path holds a touched net, and the cause was
not traced; both stay positive.

Mask list
---------

``make masks`` compares release 1.5's top GDS with the changed one, each
flattened with its tiles and merged layer by layer, and the tile as the
changed top carries it with release 1.5's tile. Every base layer (well,
fin, gate, gate cut, active, selects, threshold layers, LIG, LISD, V0, M1),
M8, V8, M9 and every pin, label and boundary layer are the same. The top's
masks to make again are V1 to V6 and M2 to M7; V7 is unchanged. The tile's
list has none.

=====  ====  ==========  =====  =======  ===========  =============  ======
Layer  GDS   Kind        Added  Removed  Added (um2)  Removed (um2)  Remake
=====  ====  ==========  =====  =======  ===========  =============  ======
M2     20/0  may change  97     62       0.4159       0.1700         yes
V1     21/0  may change  80     59       0.0259       0.0191         yes
V2     25/0  may change  137    61       0.0444       0.0198         yes
M3     30/0  may change  95     26       1.2917       0.2169         yes
V3     35/0  may change  70     11       0.0302       0.0048         yes
M4     40/0  may change  51     5        1.9741       0.0505         yes
V4     45/0  may change  34     0        0.0196       0.0000         yes
M5     50/0  may change  22     0        4.6090       0.0000         yes
V5     55/0  may change  10     0        0.0077       0.0000         yes
M6     60/0  may change  8      0        0.1213       0.0000         yes
V6     65/0  may change  6      0        0.0061       0.0000         yes
M7     70/0  may change  3      0        0.6728       0.0000         yes
V7     75/0  may change  0      0        0.0000       0.0000         no
=====  ====  ==========  =====  =======  ===========  =============  ======

Base ``build/bagan_spu/final/bagan_spu.gds``, changed ``build/eco/bagan_spu/final/bagan_spu.gds``, top cell ``bagan_spu``. The other 35 of the 48 layers in either file are the same in both.

``make mask-list-moved`` moves one spare inverter of the top by a site in a
copy of the base GDS, and the list fails on the base layers
(``tests/cases/mask_list_moved.rst``).
