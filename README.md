# Bagan-SPU

Bagan-SPU is a phase-aware 5x5 stencil processor for one camera pipe of a phone
ISP, built as a hard macro on ASAP7 at 1.40 GHz. Raw Bayer, quad or nona pixels
stream in on AXI4-Stream at 2 pixels a cycle, and four kernels compute every
output pixel at once, each with the 25 coefficients of the pixel's colour-filter
phase. Eight hardened tiles (one pixel lane of one kernel each) sit beside four
line pools and four coefficient banks, and an AHB-Lite slave on a 500 MHz fabric
clock sets the mode, the phase origin and the coefficients.

<img src="runs/bagan_spu.png" alt="Top-level layout" width="480">

## Targets and measured results

The figures come from one clean checkout of commit 2609d29, release 1.5.2,
built from an empty build folder by one `make signoff SIGNOFF_ARGS=--record`,
and from `signoff run --release` on the same layouts
(`runs/021-release-1.5.2.rst`). Every sign-off figure of that run equals
release 1.5.1's (55ed5a5, `runs/020-release-1.5.1.rst`). Release 1.5.1 is
release 1.5 (017c30d) with a metal-only change of the top built from its spare
cells: the tile and the top's base layers are release 1.5's, byte for byte,
and the top's figures are those of the changed layout. Release 1.5.2 builds
the same layouts. The RTL of record of both is `rtl/` with
`eco/err_mode.patch` applied, as `make` applies it in `build/eco/src/`.

| Target (specification) | Measured | Run |
| --- | --- | --- |
| Core clock 1.40 GHz (714 ps) at SS 0.63 V, 100 C, 5% OCV, 3% setup uncertainty | setup slack: tile +37.9 ps, top +17.5 ps, flat across the hierarchy +20.6 ps | tile and top sign-off, flat timing |
| Hold at FF with 8 ps uncertainty | tile +6.3 ps, top +8.8 ps, flat +3.9 ps; flat timing also reads +1.5 ps at SS | same runs |
| Broadcast and stall path groups, flat, both corners | broadcast +108.0 ps setup at SS, +39.6 ps hold at FF; stall +95.9 ps setup at SS, +12.8 ps hold at FF | flat timing |
| Fabric clock 500 MHz, asynchronous | met in the top's slack; every crossing of a listed scheme | top sign-off |
| A 2,048-pixel row in at most 1,032 cycles | 1,026 cycles | bench workload run |
| Bit-exact results against the model | 10 of 10 bench runs pass on the tile's RTL and netlist, 11 of 11 (with `err_mode`) on the changed top's RTL and netlist; lines and branches 100% at both levels; mutants top 30 of 30 and 19 of 20, tile 30 of 30 and 18 of 20 | function checks of both sign-offs |
| Port budgets 300/300/285/320 ps, AHB 1.0 ns, from the mean clock arrival | met at SS and FF; port skew 21.4 ps; mean insertion 447.0 ps (SS) | top sign-off |
| Clock-path slew at most 65 ps at every corner (derived in the specification) | tile 55.4 ps, top 57.2 ps at SS on the project's extraction; 54.1 and 55.1 ps on sign-off's parasitics, the top's at the new EVENTS bit 5 flop on the `fab_clk` leaf; passes at every corner and mode | own clock slew check |
| Scan shift at 200 MHz, chains of at most 1,200 flops | tile 4 chains of at most 933; top 39 chains of at most 993, the `fab_clk` chain at 159 flops with the two new ones, shifted intact | own scan shift check |
| Outline about 1.6 to 1, within the frozen 68,136 um2 | 329.616 x 206.550 um, 1.596 to 1, 68,082 um2; tile 3,900 um2 | top and tile sign-off goals |
| Tiles start at 68% utilisation, channels at most 10 um | tile 54.92 x 71.01 um at 68% before scan and repair, 71.8% final with its spare cells; channels 9.88 and 9.99 um | tile sign-off, own target check |
| Tiles on M1 to M6, top on M7, M8 and M9 for power | routing checks pass at M6 and M7, supplies on M8 and M9 | sign-off routing checks |
| Static drop within 2.5% per rail (0.5% tile, 2.0% top) | tile 0.13%; top 1.10% (estimate: SRAMs have typical views only) | sign-off drop checks |
| SLVT at most 32% of cells | tile 3.3%, top 2.6%, all 3.1% | own target check |
| Planned size, corrected at the first synthesis: about 13,000 cells a tile and 16,000 in the top | tile 12,946 synthesized, 14,164 placed; top 15,730 synthesized in release 1.5 (16,215 for the patched RTL, equivalence's reference), 26,394 placed; 139,706 placed in all, spare cells included | sign-off size and placement figures |
| Sign-off at every level | tile SIGNOFF PASS, changed top SIGNOFF PASS on its own configuration, both also at the release bars; every own check passes but the release bars check, open on the top's clock network power (listed) | runs/signoff/, own checks |
| Spare cells for metal-only changes (release 1.5) | tile 12 groups, 180 cells (1.27%), every cell within 18.4 um of a group (95th percentile 16.4 um); top 39 groups, 624 cells (2.36%), within 38.9 um (34.5 um) of a group as placed; revision 1.5.1 uses 22 in groups 01, 14 and 15, and the 36 whole groups reach within 60.0 um | own spare check |
| Revision 1.5.1 in metal alone (frozen base layers) | no cell added, removed, moved or resized, 46 nets rerouted; base layers, ports, pins, pin order and outline kept; the mask list finds every base layer the same and remakes V1 to V6 and M2 to M7; abstract equal to release 1.5's | sign-off `frozen`, own mask list |

Release bars, against release 1.4, as release 1.5 and revision 1.5.1
measure them with their spare cells counted (release 1.5.2 measures the same
as 1.5.1):

| Bar | Release 1.4 | Release 1.5 | Releases 1.5.1 and 1.5.2 |
| --- | --- | --- | --- |
| Mean core clock arrival at the top's registers at SS, at most 450 ps | 448.3 ps | 447.0 ps | 447.0 ps |
| Top clock network at most 5.0 mW at TT on the workload | 4.94 mW | 5.25 mW (open, listed) | 5.25 mW (open, listed) |
| Top clock skew no worse than 64.6 ps; port skew within sign-off's limit | 57.4 ps; 22.1 ps | 52.9 ps; 21.4 ps | 52.9 ps; 21.4 ps |
| Clock slew check on both extractions at every corner and mode; the timing ECO mends no clock net | passes; none | passes; none | passes; none |
| Hold buffers, top at most 900, tile at most 300 | 589 and 12 | 509 and 19 | 509 and 19 |
| Top placed cells at most 27,000 | 25,464 | 26,394 | 26,394 |
| Top setup slack at SS at least +15 ps, hold positive at FF and flat at both corners | +18.8 ps; +7.0 ps, flat +7.3 and +11.6 ps | +17.5 ps; +8.8 ps, flat +4.6 and +1.6 ps | +17.5 ps; +8.8 ps, flat +3.9 and +1.5 ps |
| Power on the workload at most 88 mW | 84.5 mW (estimate) | 85.2 mW (estimate) | 85.2 mW (estimate) |

The release bars check (`make check-bars`) holds the setup floor, the hold
buffers, the skew, the clock mending and the clock network power, the last
counted by the layout report's own code as its clock gates and clock buffers.
Sign-off's own goals hold the placed cells, the mean clock arrival and the
power. The layout report (`runs/layout_report_1.5.2.txt`) gives the spare
cells as a group of their own, the changed top's `8_metal` stage beside the
others, the `write_pixels_q` hold buffers in its bus table and each clock
gate's tree, from the changed top's own layout, beside release 1.3's.

## Releases

Each release is named by the commit whose clean `make signoff` built it. A
later commit that only records the run holds the same RTL, constraints and
flow.

| Release | Built from | Changes | Sign-off state |
| --- | --- | --- | --- |
| 1.0 | abeae8f (recorded at 00e5b62) | Top outline at 1.596 to 1; AHB-Lite transfers from the first cycle after a fabric reset; SRAMs clocked ahead of their flops and scan chains ordered by clock leaf; 65 ps clock-path limit and its check; hand-off folder | SIGNOFF PASS at both levels and at the release bars, but not signed off as the specification defines it: the own clock slew check failed on the top (72.4 ps at SS on a trunk buffer input, and one idle clock net) |
| 1.1 | 5fcfb22 | Top clock trunk built with a buffer every 50 um and every tree buffer on the upsizing ladder; idle clock buffers removed in the tree stage; reset-pin registers held to the port skew limit in the ECO; clock slew check on both extractions; mutant proofs (`make proofs`); open items kept in `signoff/pending` | Signed off: SIGNOFF PASS at both levels and at the release bars, and every own check passes (`runs/012-release-1.1.rst`) |
| 1.2 | 901f343 | Top clock trunk from a plan with taps for each region and tile pair, balanced with delay buffers; hold repaired only where it misses the margin, and at the top on extracted wires; banks clocked only when accessed; tile clock order for the coefficient copies; layout report and release bars check | Not signed off: tile SIGNOFF PASS, also at the release bars; top SIGNOFF OPEN on its placed cells (30,407 against 27,000) and fails the release bars; flat timing's hold at SS open (`runs/015-release-1.2.rst`) |
| 1.2.1 | cfded01 | The timing ECO repairs the core data inputs' hold 15 ps beyond its margin, for flat timing, which counts their budgets from the mean over the tiles' registers too | Not signed off: tile SIGNOFF PASS, also at the release bars; top SIGNOFF OPEN on its placed cells (30,407 against 27,000), listed pending, and fails the release bars on its goals alone; every own check passes, flat timing at both corners among them (`runs/016-release-1.2.1.rst`) |
| 1.3 | 9fc1d3d | Long buses from the south band to the tiles planned: each bit's own inverter sized for its wire and kept out of repair; line pools clocked only when accessed; the timing ECO upsizes planned drivers, splits nets over the slew aim and pads every core-clock input's hold 25 ps beyond its margin; build named by its source commit in every report; power goal 97 mW, setup floor and clock network power in the release bars | Not signed off: tile SIGNOFF PASS, also at the release bars; top SIGNOFF OPEN on its mean clock arrival (456.7 ps against 450 ps), listed pending, and fails the release bars on its goals alone; every own check passes, the clock network bar (6.94 mW against 5.0 mW) open as listed (`runs/017-release-1.3.rst`) |
| 1.4 | c201ef0 | Each line pool behind one clock gate on the core clock, enabled by its access and the region's hold together; top clock planned around the tree builder: registers far from their gate's others hung after the trees at a matching level, the trees' last-level cells sized to their loads, early leaves delayed, the taps balanced to the nearer side of their aim; each clock gate's tree in the layout report; power goal 88 mW, hold buffer bar 900 | Signed off: SIGNOFF PASS at both levels and at the release bars, and every own check passes (`runs/018-release-1.4.rst`) |
| 1.5 | 017c30d | Spare cell groups in both levels' base layers, planned over every row and inserted by a stage of their own (`3_spares`), measured by a spare check and listed in the hand-off folder; top synthesized on the tile's port budgets; the top's clock trunk routed first; the timing ECO delays whole early leaves and gives hold buffers on late paths their faster twins | SIGNOFF PASS at both levels and at the release bars; every own check passes but the release bars check, open on the top's clock network (5.25 mW against 5.0 mW, listed in `signoff/pending`) (`runs/019-release-1.5.rst`) |
| 1.5.1 | 55ed5a5 | Metal-only change of release 1.5's top from its spare cells: EVENTS bit 5 (`err_mode`) for a MODE write of 3 and IRQ_EN bit 5, built by the stage `8_metal` from a change list on release 1.5's final database, with the RTL and bench change as the patch `eco/err_mode.patch`; its own top sign-off configuration with a frozen table; mask lists; base layers held to release 1.5's by SHA-256 | Tile SIGNOFF PASS, changed top SIGNOFF PASS, both also at the release bars; every own check passes but the release bars check, open on the top's clock network as in 1.5 (`runs/020-release-1.5.1.rst`) |
| 1.5.2 | 2609d29 | The design of 1.5.1, its layouts rebuilt byte for byte; the flow gate counts the router violations of every detailed route that made the layout it judges (each round of the timing ECO, and the metal stage's) and fails on a report that is missing or can't be read; the changed top's layout report takes its clock gate table from its own layout; interface and integration notes complete at the ports and resets | Tile SIGNOFF PASS, changed top SIGNOFF PASS, both also at the release bars, every figure as in 1.5.1; every own check passes but the release bars check, open on the top's clock network as in 1.5.1; the flow gate reads no router violation on any layout (`runs/021-release-1.5.2.rst`) |

Release 1.5.2 builds release 1.5.1's layouts again, byte for byte. CI's flow
gate counts the router violations in the reports of every detailed route that
made the layout it judges: the timing ECO's in each level, twice at the top,
and the metal stage's in the changed top. It reads none on the tile, the top
or the changed top. The changed top's layout report takes its clock gate
table from the changed layout. The interface and integration notes give the
outcome at the ports and resets (`runs/021-release-1.5.2.rst`).

Release 1.5.1 is release 1.5 with one change built in metal alone: a MODE
write of 3 now sets EVENTS bit 5 (`err_mode`), and IRQ_EN bit 5 lets it raise
`irq` (`doc/interface.rst`, Revisions, tells software how to find them). Its
RTL of record is `rtl/` with `eco/err_mode.patch` applied; `rtl/` and `tb/`
stay as release 1.5 has them, and the next base-layer release takes the patch
into them. The tile and the top's base layers are release 1.5's: the rebuilt
base's final DEF and GDS of both levels have the SHA-256 sums of a clean build
of 017c30d (`eco/base.sha256`), sign-off's `frozen` check finds no cell added,
removed, moved or resized, and the mask list finds every layer up to M1 the
same. The tile and the changed top give SIGNOFF PASS, also at the release bars.
One row stands in `signoff/pending`, a release bar of the project's own: the
top's clock network at 5.25 mW on the workload against 5.0 mW, which a
metal-only change cannot move and which goes to the next base-layer release.
Release 1.4 remains the last release signed off at both levels with every own
check passing. Closed and open in release 1.5.1:

- Closed: the change request, with the specification, interface and design
  review first; the change in metal from 22 spares of three groups, its
  sign-off, the bench's ten new checks (which fail on release 1.5's RTL while
  the rest pass), the mask lists and the hand-off of the changed top.
- Sign-off's `frozen` check counts a V1 via on M1 by its lower enclosure, and
  every pin of the kit's cells is on M1, so any change of a pin's net shows as
  an M1 change there. The configuration excepts the change's own nets by name
  with that reason, and the mask list, which compares the masks, finds the M1
  mask unchanged (`runs/020-release-1.5.1.rst`). A later plan could drop a V1
  via and an M2 stub on every spare pin in the base layers.
- With groups 01, 14 and 15 used, the reach to the groups still whole is
  60.0 um at the host's bank crossing (1,192 cells beyond 40 um); the reach
  bar holds for the groups as placed, as the specification now reads it.
- The project's equivalence proof of the changed top runs without hints,
  which led the search astray (`tools/README.rst`).
- The bench's `host` and `ahb_reset` runs tell the revision by IRQ_EN bit
  5's read-back, so that they pass on release 1.5 too. A 1.5.1 netlist whose
  bit 5 never holds would pass those two runs as release 1.5; the
  `err_mode` run fails on it.

Open in release 1.5, and still in 1.5.1 and 1.5.2:

- The top's clock network is 5.25 mW against the bar of 5.0 mW. With the
  spare groups in, the tree builder built 694 clock buffers against 625: the
  placer leaves clock nets out, and put a line pool's gate at one end of its
  column of registers and a broadcast column's gate far from its registers.
  Moving every gate to its registers' median gave 5.05 mW but broke the skew
  and the mean arrival, and was not kept (`runs/019-release-1.5.rst`).
- The spares take 2.36% of the top's cells against an aim of about 1%: the
  reach bar of 40 um over bands and channels that span the die needs 39
  groups (specification, "Spare cells").
- The bars are met with little room: the mean clock arrival 3.0 ps under
  450 ps, setup 2.5 ps over its floor, flat hold +1.5 ps at SS (+1.6 ps in
  release 1.5).
- The gated trees are the tree builder's, planned around: a gated tree built
  for fanout and slew alone, with every balance above the gates, was tried and
  not kept, since the builder does not balance trees that it did not build
  (`runs/018-release-1.4.rst`).
- Mutants 90 (top), 91 and 95 (tile) survive sign-off's mutant check, whose
  own proof allows any inputs. `make proofs`, outside CI, proves each equal
  to the design at its module's outputs under the specification's
  assumptions; the tile proofs leave the multiply-add tree out, which is the
  same logic in both copies (`runs/010-mutant-proofs.rst`).
- The top's timing, power and drop rest on the SRAMs' typical-only views with
  a 10% derate, so they are estimates, and the GDS holds the SRAMs as empty
  cells.

## Hand-off

`make signoff` ends with `make handoff-eco`, which writes `build/eco/handoff/`
for release 1.5.1, as release 1.5.2 builds it: the changed top's GDS with the tiles merged, its LEF
abstract (checked equal to release 1.5's), the top and tile netlists, Liberty
models at SS and FF, one SPEF for each level, the resolved constraints of each
mode, the flat path-group report, each level's list of spare cells with those
that the change uses, the mask lists of the top and the tile, and a manifest
that gives each view's source, corner and mode. `make handoff` writes release
1.5's folder from the base.
`doc/integration.rst` tells an SoC integrator how to place, clock, reset,
time and supply the block, and how a metal-only change uses the spares.

## Using the repository

The test command, which CI runs from `.ci/run`, is

    make ci

It runs the model's tests, checks the documents, runs sign-off's lock, design,
bench, coverage and mutant checks at both levels and on release 1.5.1's
patched RTL and bench, builds both levels at full size through detailed
routing, holds each finished layout to the flow gate, proves each level's last
netlist equal to the RTL, and runs sign-off's early check and the floorplan
check on the top. It then builds release 1.5.1's change (`make eco-layout`),
holds it to the flow gate and proves it equal to the patched RTL. The flow
gate counts the router's violations in the reports of every detailed route
that made the layout it judges: the timing ECO's, which routes once in the
tile and once or twice at the top, and for the changed top also the metal
stage's. A report that is missing or can't be read fails it, as does any
violation that `signoff/pending` does not list; `make flow-gate-bad-routes`
shows it fail on a report with one violation.

`make signoff` rebuilds every level from a clean checkout to GDS, release
1.5's base first and then the change of release 1.5.1 on the top, runs the
sign-off command on the tile and then on the changed top
(`signoff/bagan_spu_eco.toml`; `SIGNOFF_ARGS=--record` records the whole
runs), runs the project's own checks on the tile and the changed top (scan
shift, reset X check, flat timing, outline and threshold targets, clock slew,
feed points, release bars, spare check, hold-buffer report, layout report,
the change's equivalence proof, the base's sums and the mask lists) and writes
the hand-off folder. The installed `signoff` command is the project's sign-off. Each item
that is not passed, of sign-off or of the project's own checks (keys without
a colon), stands in `signoff/pending` with its figure and cause. Sign-off
then ends SIGNOFF OPEN rather than PASS, and the release bars check reports
the item as open. Releases 1.5, 1.5.1 and 1.5.2 stand with one row of the
project's own, the top's clock network power (`runs/021-release-1.5.2.rst`);
release 1.4 stood with none.

Before any step runs, `make signoff` writes `build/source.json` with the
commit of your checkout, any uncommitted changes in it and the sums of
`runs/signoff.csv`, which `--record` rewrites. The layout report and the
hand-off manifest name the build from that record, for example "the build of
cfded01, whose run has since rewritten runs/signoff.csv". A stage that runs
again outside `make signoff` drops the record, and a report on a build without
one writes it when the report runs and says that it was taken then.

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `bagan_pkg.sv` holds the sizes |
| `tb/` | self-checking top-level testbench, SRAM and clock-gate models |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated test inputs and the bad inputs of the project's own checks |
| `formal/` | mutant proofs (`make proofs`): miters, patches and SBY files |
| `constraints/` | SDC for each level and mode |
| `flow/` | Tcl layout library and per-block stage scripts, make includes |
| `scripts/` | the project's own checks and the hand-off folder script |
| `signoff/` | sign-off configurations and locked limits |
| `eco/` | release 1.5.1's change: the RTL and bench patch, its design file, the change list and the base's sums |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records, layout pictures, sign-off excerpts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

`tools/README.rst` says which tool runs each step and gives their versions.
`build/` is not committed; make it a link to a cache folder if you like.
