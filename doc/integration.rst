===========================
Bagan-SPU integration notes
===========================

Bagan-SPU is delivered as one hard macro, ``bagan_spu``, for ASAP7. It holds
eight instances of one hardened tile, ``bagan_tile``, four line pools
(``fakeram_256x128``) and four coefficient banks (``fakeram7_64x256``). It has
two clocks and two resets, two AXI4-Stream ports on its south edge, and an
AHB-Lite slave, an interrupt and the scan ports on its west edge. These notes
give what you need to place and time it in your SoC. The Bagan-SPU interface
specifies the behaviour at the ports, and the Bagan-SPU specification the
design behind them.

Measured figures are collected in the table at the end (Figures), each with
the run that made it. The text refers to them by their number, such as F1.

Hand-off views
--------------

``make handoff`` builds every view from the final layouts of the top and the
tile and writes them into ``build/handoff/``. Before it writes the folder it
checks the abstract against the final DEF, the GDS, the corner of each timing
model and the constraints, and it writes ``MANIFEST.rst`` with the commit
that the build started from, each file's source, corner and mode, the checks
and their results. ``SHA256SUMS`` holds the sum of every file.

.. list-table::
   :header-rows: 1
   :widths: 30 40 14 16

   * - File
     - View
     - Corner
     - Mode
   * - ``bagan_spu.gds``
     - Layout of the top with the tiles merged and the SRAMs as empty cells
     - All
     - All
   * - ``bagan_spu.lef``
     - Abstract
     - All
     - All
   * - ``bagan_spu_ss.lib``, ``bagan_spu_ff.lib``
     - Timing models, estimates
     - SS, FF
     - ``func``
   * - ``bagan_spu.v``, ``bagan_tile.v``
     - Netlists of the final top and tile
     - All
     - All
   * - ``bagan_spu.spef``, ``bagan_tile.spef``
     - Parasitics of the top and of one tile
     - All
     - All
   * - ``bagan_spu.func.sdc``, ``bagan_spu.shift.sdc``
     - Constraints as the timer resolved them
     - All
     - ``func``, ``shift``
   * - ``flat_timing_ss.rpt``, ``flat_timing_ff.rpt`` and their
       ``.paths.rpt``
     - Path groups timed flat across the top and the tiles, estimates
     - SS, FF
     - ``func``
   * - ``bagan_spu_spares.tsv``, ``bagan_tile_spares.tsv``
     - Spare cells of each level: instance, cell, group and place
     - All
     - All

The SRAMs are the kit's fakeram macros, which have an abstract and one
typical timing view each and no layout. The GDS holds ``fakeram_256x128`` and
``fakeram7_64x256`` as empty cells of those names, four instances each, where
you place the SRAMs' real layout.

Each timing model was written in a session that loaded its corner alone, from
the functional constraints without their ``set_driving_cell`` lines, so no
port of the model has a driving cell, the clock ports included. ``scan_en`` is
left free in the models. The kit has one set of extraction rules, so one SPEF
file of each level serves every corner. Read the tile's file once for each
tile instance (``read_spef -path u_tile0``, and so on). The resolved
constraints need none of the project's procedures, and their driving cells
name no library, so each corner takes its own cell.

Outline and pins
----------------

The macro is a rectangle of 329.616 x 206.550 um (F1).
Signal pins lie on the south and west edges only. The south edge holds one
contiguous group of 128 stream pins on M5 at a 0.288 um pitch, in the ISP
spine's order, west to east and bit 0 first (F2).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Positions, west to east
     - Pins
   * - 0 to 3
     - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tuser``,
       ``s_axis_tlast``
   * - 4 to 27
     - ``s_axis_tdata[0]`` to ``s_axis_tdata[23]``
   * - 28 to 31
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tuser``,
       ``m_axis_tlast``
   * - 32 to 127
     - ``m_axis_tdata[0]`` to ``m_axis_tdata[95]``

The west edge holds the other 172 signal pins on M4 and M6, grouped as
follows (F3).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part of the west edge
     - Pins
   * - North half
     - The AHB-Lite slave and ``irq``. ``htrans[0]``, which the block
       never reads, sits apart near the north end.
   * - Within 10 um of the middle
     - ``core_clk``, ``fab_clk``, ``core_rst_n``, ``fab_rst_n``
   * - South half
     - ``scan_en``, ``scan_in[38:0]``, ``scan_out[38:0]``

Every group keeps 10 um from the corners. The abstract has every pin on the
edge and layer of the final DEF, as the hand-off run checks pin by pin.

Layers and supply
-----------------

The block leaves no routing layer free. Each tile routes on M1 to M6, the top
routes its signals up to M7 and its M7 supply straps cover the whole die, and
an M8 and M9 mesh of 1.6 um straps covers the whole die too. The abstract
therefore blocks M1 to M9 over the whole outline, and you route around the
macro, never over it.

The supply pins are the M9 straps of ``VDD`` and ``VSS``. They run north to
south over the die, 1.6 um wide, the two nets alternating so that each net's
straps stand 5.2 um apart (F4). Your supply lands on these straps from above,
through the bumps or your own grid. The M8 straps below them run east to west
at the same width and pitch and are not pins.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Clock
     - Frequency
     - Clocks
   * - ``core_clk``
     - 1.40 GHz (714 ps)
     - Both streams, the pixel path, the tiles, the SRAMs and the core side
       of every crossing
   * - ``fab_clk``
     - 500 MHz (2.0 ns)
     - The AHB-Lite slave, the registers, ``irq`` and the fabric side of
       every crossing

The two clocks are asynchronous, and no pixel path crosses between them. In
mode ``shift`` both run at 200 MHz. In mode ``func`` keep ``fab_clk`` at
500 MHz, because the crossings count fixed numbers of cycles on each side
and the core clears its event toggles 4 core cycles (2.9 ns) after a reset
starts, which must be more than one ``fab_clk`` period. Keep ``core_clk``
at 1.40 GHz in ``func`` too; a slower core clock is not supported, and the
figures in ns in these notes and the interface hold at 1.40 GHz.

Each tile builds its own tree from a clock pin in the middle of its south
edge (F7). The top's ``core_clk`` trunk is planned: BUFx24 repeaters in
stages of about 90 um from a buffer beside the clock pin, with taps for each
region of registers and each tile pair, balanced with delay buffers. The
tiles' registers are aimed 55 ps ahead of the top's at SS, because the trunk
to them is mostly wire, which runs relatively later at FF than the trees of
cells. The mean arrival at the top's registers is 448.3 ps at SS (F5), down
from 644 ps in release 1.1, and 276.8 ps at FF. The timing models carry the
macro's insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` tables on each clock pin, indexed by the clock's slew
at the pin (F6). Balance your tree against them at each corner, so that the
clock reaches the macro's registers when it reaches your registers that talk
to them. The insertion delay does not scale between corners as a tree of
cells does, since the trunk's wires do not speed up at FF, so take each
corner's model as it is rather than scaling the slow one.

Every port budget is an external delay that counts from the mean clock
arrival at the macro's port registers (F5), not from the clock pin. With your
tree balanced against the model, the edge that launches an input in your
register is the edge that captures it in the port register. For an input you
may use the budget after that edge, and the macro keeps the rest of the
period less the setup uncertainty. For an output the macro delivers the data
within the period less the budget. The port registers stay on the macro's
balanced tree within the sign-off port-skew limit (F5), so the mean arrival
stands for each of them.

.. list-table::
   :header-rows: 1
   :widths: 40 14 24 22

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tdata``, ``core_rst_n``
     - ``core_clk``
     - 300 ps input
     - 1.0 ns input
   * - ``s_axis_tready``
     - ``core_clk``
     - 300 ps output
     - 1.0 ns output
   * - ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``,
       ``m_axis_tdata``
     - ``core_clk``
     - 285 ps output
     - 1.0 ns output
   * - ``m_axis_tready``
     - ``core_clk``
     - 320 ps input
     - 1.0 ns input
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``, ``fab_rst_n``
     - ``fab_clk``
     - 1.0 ns input
     - 1.0 ns input
   * - ``hreadyout``, ``hresp``, ``hrdata``, ``irq``
     - ``fab_clk``
     - 1.0 ns output
     - 1.0 ns output
   * - ``scan_in[37:0]``, ``scan_out[37:0]``
     - ``core_clk``
     - 71.4 ps, held still
     - 1.0 ns
   * - ``scan_in[38]``, ``scan_out[38]``
     - ``fab_clk``
     - 200 ps, held still
     - 1.0 ns
   * - ``scan_en``
     - ``core_clk``
     - 71.4 ps, held at 0
     - Held at 1

The minimum external delay is 0 on every port. The constraints model your
side of every port as a ``BUFx4_ASAP7_75t_L`` driver and a 4 fF load. In
``func`` the scan ports carry no data, and they take a tenth of the period so
that the top's wires from the west edge to the far tiles fit beside the
tiles' own scan budgets. In ``shift`` the tester drives and samples every
port a fifth of the 5.0 ns period from its clock edge.

Resets
------

Both resets are active low and synchronous. Assert and release each one on
its own clock, from a register, with both clocks running, because every flop
of the block resets synchronously.

.. list-table::
   :header-rows: 1
   :widths: 16 16 30 38

   * - Reset
     - Clock
     - Minimum length
     - What it resets
   * - ``core_rst_n``
     - ``core_clk``
     - 16 ``core_clk`` cycles (11.4 ns)
     - The streams, the pixel path, the loader, the core's mode and origin
       and the core side of the crossings. Bank contents are kept.
   * - ``fab_rst_n``
     - ``fab_clk``
     - 8 ``fab_clk`` cycles (16 ns)
     - The AHB-Lite slave, every register, ``irq`` and the fabric side of
       the crossings. Bank contents are kept.

The logic needs 3 ``core_clk`` edges and 1 ``fab_clk`` edge, as the Bagan-SPU
specification, section Minimum reset lengths, derives. The minimums above are
the lengths at which the testbench and the reset X check apply the resets,
so keep to them.

A core reset alone discards every beat and result in the core, the frame in
progress included, and the fabric keeps its registers. ``s_axis_tready``
stays low until the core has left its internal reset and taken the mode and
origin that the fabric sends after it (F13), and the block then takes beats
from the next TUSER on. Events that the core raised before the reset and that
have not reached EVENTS may be lost.

A fabric reset alone returns every register to its reset value (Bayer, origin
0, no events, interrupts disabled) and drops ``irq``. The core goes on with
the frame in progress. When the reset ends the fabric sends its reset values
to the core, and the next frame uses them unless you write MODE and ORIGIN
first.

At power-up both resets are low together before either is released. Once
both domains have been reset, the two resets may be asserted and released in
any order, alone or together. A core domain left unreset from power-up can
send events from its unknown state into EVENTS. After power-up you bring the
block up as follows.

1. Hold both resets for at least their minimum lengths with both clocks
   running, then release each on its own clock.
2. Read STATUS until ``core_ready`` is 1 and ``cfg_busy`` is 0.
3. Write the coefficient words, each as slices 0 to 6 and then slice 7, and
   IRQ_EN, MODE and ORIGIN.
4. Read STATUS until ``cfg_busy`` is 0, then send the first frame.

After a fabric reset alone, write IRQ_EN, MODE and ORIGIN again and wait for
``cfg_busy`` = 0 before the next frame's first beat. After a core reset alone
you rewrite nothing. After a scan test, reload every coefficient word.

AHB-Lite after a reset
~~~~~~~~~~~~~~~~~~~~~~

After a fabric reset the block accepts a transfer in the first cycle after
``fab_rst_n`` rises, as AHB-Lite requires of a slave. While the logic behind
the port is still leaving its reset, the block holds that transfer's data
phase with ``hreadyout`` low, and then completes it as any other transfer,
with its wait states and an OKAY or ERROR response. No transfer is lost,
whether ``hready`` comes from this block or from another slave, so your
interconnect needs no rule of its own after the reset. While ``fab_rst_n`` is
low the block takes no transfer and holds ``hreadyout`` high and ``hresp``
low, as AHB-Lite asks of every slave in reset. The Bagan-SPU interface,
section Resets, gives both outputs in each edge around the reset.

After a core reset alone, register transfers complete as usual. A COEF window
access gets ERROR from the time the fabric side sees the core reset until it
sees the core up again. ``STATUS.core_ready`` rises after that, so wait for
it before you access the banks.

Scan
----

The block is full scan, with one clock domain to a chain, at most 1,200 flops
to a chain and one port pair per chain. The tiles' chains pass through the
top unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Chain
     - Clock
   * - ``scan_in[4t+c]``, ``scan_out[4t+c]``, ``t`` = 0 to 7,
       ``c`` = 0 to 3
     - Chain ``c`` of tile ``t``
     - ``core_clk``
   * - ``scan_in[37:32]``, ``scan_out[37:32]``
     - Top core domain
     - ``core_clk``
   * - ``scan_in[38]``, ``scan_out[38]``
     - Top fabric domain
     - ``fab_clk``

The chain lengths are F10. To shift, set ``scan_en`` to 1, which also opens
every clock gate through its test enable, and run both clocks at 200 MHz. The
project's scan shift simulation holds both resets inactive and passes a
pattern through every chain. The SRAMs are on no chain, and their contents
are undefined after a scan test. No test patterns are part of the hand-off.

Spare cells and metal-only changes
----------------------------------

Both levels carry groups of spare cells, so that a logic change found after
the base layers are made can be built in metal alone. The specification's
floorplan chapter gives a group's contents and the rule that places the
groups. In the release that makes the base layers, every standard cell has
a whole group within 40 um at the top and 20 um in the tile, centre to
centre. The hand-off folder lists every spare of each level with its group,
cell and place.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pin or cell
     - State of a spare that no change uses
   * - Inputs, clock pins included
     - On the group's tie-low net ``spare_gNN_low``, driven by ``spare_gNN_tie``
   * - Outputs
     - Open
   * - Placement
     - Fixed, dont-touch
   * - Scan and clock
     - On no chain and no clock tree

The base layers are everything up to and including M1: the wells, fins,
gates, active and select layers, the threshold implants, LIG, LISD, V0 and
M1, which hold the cells, their pins and the rails. A metal-only change
alters V1 to V7 and M2 to M7. To make one, start from the final database of
the level that changes, ``build/bagan_spu/7_final.odb`` or
``build/bagan_tile/7_final.odb`` of the release's build. Pick the spares in
the nearest groups, take each pin that the change uses off its tie net and
connect it to the new net, and route the touched nets incrementally. A
timing or electrical repair takes further spares too (a buffer, or an
inverter pair). Leave the cells, their places and the fill as they are. A
change to the tile changes every tile instance, so the top's views of the
tile must be written again and the top timed on them.

A spare flop that becomes a register takes its clock from the ungated leaf
of its domain's tree that clocks the registers it joins, traced to the root
with no clock gate on the way, since the nearest leaf may be gated. It joins
that domain's scan chain at the hop nearest its group, with its scan enable
from a nearby ``scan_en`` buffer. A chain holds one clock domain, and the
shift constraints rely on it, because they leave hold between the two clocks
unchecked. A spare flop drives ``QN`` only, so it inverts its hop, and the
scan shift simulation checks the chain's new length and inversion.

Sign-off's ``frozen`` check confirms the change. It starts from the level's
``7_final`` database and keeps ``base_layers``, ``ports``, ``pins``,
``pin_order`` and ``outline``, and its one layer is M1, the only base wiring
layer that the database holds. The front-end layers, LIG, LISD and V0 lie
inside the cells, so ``base_layers`` covers them, and so does the mask list,
which compares the base and changed GDS layer by layer and must show every
base layer unchanged. The check counts a V1 via on M1 by its lower
enclosure, which lies inside the cell's M1 pin, so it excepts the nets that
the change touches by name, and the mask list shows the M1 mask unchanged.
On a changed level the spare check holds the reach to
every group as placed to the bar, and gives the reach to the groups that are
still whole as a figure beside it.

Revision 1.5.1
--------------

Revision 1.5.1 is a metal-only change of release 1.5's top. It adds EVENTS
bit 5 (``err_mode``), which a MODE write with ``cfa`` = 3 sets, and IRQ_EN
bit 5, which lets that bit raise ``irq``. Release 1.5 took such a write with
OKAY and ignored it, and revision 1.5.1 still leaves ``cfa`` as it was and
still sends mode and origin to the core. The Bagan-SPU interface, sections
EVENTS, IRQ_EN and Revisions, gives the bits. Everything else is release
1.5's: the pins, the outline, the abstract, the tile, every timing budget
and the ID (0xBA6A5011). You can put it in place of release 1.5 without a
change to your floorplan, routing or constraints.

The ID does not tell the two apart, so software reads IRQ_EN instead. Write
0x20 to IRQ_EN and read it back. Revision 1.5.1 returns bit 5 as 1, release
1.5 returns 0. Then write IRQ_EN with the enables that you want. A driver
that never writes 3 to MODE sees no difference.

The top's ``fab_clk`` chain (``scan_in[38]`` to ``scan_out[38]``) holds two
more flops than in release 1.5. The other chains are unchanged.

The hand-off folder of revision 1.5.1 holds the changed top's views and the
mask list.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - View
   * - ``bagan_spu.gds``
     - Layout of the changed top with the tiles merged
   * - ``bagan_spu.v``
     - Netlist of the changed top
   * - ``bagan_spu.spef``
     - Parasitics of the changed top
   * - ``bagan_spu_ss.lib``, ``bagan_spu_ff.lib``
     - Timing models at SS and FF, estimates
   * - ``bagan_spu.lef``
     - Abstract, equal to release 1.5's
   * - ``bagan_spu_masks.tsv``, ``bagan_tile_masks.tsv``
     - Mask lists: every GDS layer of the top and of the tile, changed or
       not, with the shapes added and removed against release 1.5

The changed layers in the mask list are the masks to make again, and every
base layer shows no change. The tile's views are those of release 1.5. The
changed top gives +17.5 ps of setup slack at SS and +8.8 ps of hold slack
at FF, as release 1.5 does (top sign-off of revision 1.5.1, release build of
55ed5a5).

Power and static drop
---------------------

The block has one supply, ``VDD`` with ``VSS``. Timing is signed off at SS
(0.63 V), TT and FF (0.77 V), and power and drop at TT (0.7 V). The static IR-drop limit of 2.5% per rail is shared between the
levels. A tile may lose 0.5% and the top 2.0%, counted from the M9 straps, so
your grid down to the straps is outside this budget.

The power figure (F11) is the workload run's activity at the typical corner.
Each tile counts with the power of its own sign-off run, and each SRAM with
what its typical view and the specification's estimates state (3.5 mW for a
line pool and 1.5 mW for a bank), so the figure is an estimate. The drop
figures (F12) take that power and feed each rail at bumps on a 40 um square
grid with 16 um pads, ``VDD`` from (14.8, 13.3) um and ``VSS`` from
(34.8, 33.3) um, the pattern centred on the core, each bump on the nearest M9
strap of its net, 40 bumps to a rail. If your
bumps lie elsewhere, the drop must be analysed again.

Sign-off state
--------------

The tile and the top each give SIGNOFF PASS from a whole run of the sign-off
command (F8), and again at the release bars, with nothing pending. The
project's own checks pass on the same layouts: scan shift through every
chain, the reset X check, the outline, channel, threshold and pin-order
targets, the feed points, the release bars of hold buffers, skew, clock
mending, setup and clock network power, and the clock slew
check at every corner and mode of both levels, on the project's extraction
and on sign-off's parasitics (F15), and flat timing across the hierarchy at
SS and FF, which counts the port budgets from the mean over the tiles'
registers too (F9). The following is not signed off, or rests on an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - SRAMs
     - The kit's fakeram macros have no layout, so the GDS holds them as
       empty cells, and one typical timing view, so every timing, power and
       drop figure that involves them is an estimate.
   * - Insertion delay
     - The mean ``core_clk`` arrival at the registers is 448.3 ps at SS (F5),
       still above the 300 to 350 ps that the SoC's clock plan first
       assumed. Budget your clock tree's balance against the timing models
       (F6).
   * - Static drop
     - Analysed with the bump grid above only.
   * - Size
     - 137,032 placed cells in all (F14). The planned size, corrected at
       the first synthesis with the largest kernel support, is about 13,000
       cells a tile and 16,000 in the top.
   * - Test patterns
     - None are part of the hand-off. The scan shift simulation covers the
       chains only.

Figures
-------

Each figure names its run, all from the release 1.4 build of one clean
checkout (Bagan-SPU run record, Release 1.4: the top's clock planned around
its gates, the pools behind one gate each, and a clean sign-off). Top sign-off is the whole sign-off run of the top recorded in
``runs/signoff/bagan_spu.txt``, and tile sign-off the one in
``runs/signoff/bagan_tile.txt``. Flat timing is ``make flat-timing`` on the
same final layouts, recorded in ``runs/flat_timing.txt``, the clock slew
check is ``make clock-slew-tile clock-slew-top`` on them, recorded in
``runs/own_checks.txt``, and hand-off is
``make handoff`` on them, recorded in ``build/handoff/MANIFEST.rst``. Figures
marked as estimates rest on the SRAMs' typical-only views.

.. list-table::
   :header-rows: 1
   :widths: 6 40 38 16

   * - No.
     - Figure
     - Value
     - Run
   * - F1
     - Die outline, and the tile's
     - 329.616 x 206.550 um, tile 54.918 x 71.010 um
     - Top and tile sign-off
   * - F2
     - Centre of south pin ``n`` (``n`` = 0 to 127) from the die's west
       edge
     - 33.996 + 0.288 ``n`` um
     - Top sign-off
   * - F3
     - West pins, distance of the pin centres from the die's south edge
     - AHB-Lite and ``irq`` 113.360 to 122.844 um, ``htrans[0]``
       196.048 um, ``fab_clk`` 93.392 um, ``core_clk`` 107.868 um,
       ``core_rst_n`` 93.276 um, ``fab_rst_n`` 93.468 um, scan ports
       10.140 to 93.136 um
     - Top sign-off
   * - F4
     - M9 supply straps, centres from the die's west edge, each 1.6 um wide
       from 1.071 to 205.479 um north of the south edge
     - ``VDD`` 63 straps at 4.68 + 5.2 ``k`` um, ``VSS`` 63 straps at
       2.08 + 5.2 ``k`` um
     - Hand-off
   * - F5
     - Mean clock arrival at the port registers at SS, TT and FF, with the
       constraints' driver on the clock pin, and the port skew at SS
     - ``core_clk`` 448.3, 339.7 and 276.8 ps, ``fab_clk`` 166.7, 124.3 and
       100.0 ps, port skew 22.1 ps
     - Top sign-off
   * - F6
     - Insertion delay in the timing models at 0 ps clock slew, rising
       edge, shortest to longest path
     - ``core_clk`` 280 to 470 ps at SS and 167 to 302 ps at FF,
       ``fab_clk`` 139 to 159 ps at SS and 86 to 97 ps at FF
     - Hand-off, estimate
   * - F7
     - Tile clock pin to the tile's registers at SS, TT and FF
     - 190, 139 and 109 ps
     - Tile sign-off
   * - F8
     - Setup slack at SS and hold slack at FF, each level alone
     - Top +18.8 and +7.0 ps, tile +47.3 and +7.1 ps
     - Top and tile sign-off, top an estimate
   * - F9
     - Flat timing, worst setup slack at SS and hold slack at FF
     - ``broadcast`` +111.8 and +36.3 ps, ``stall`` +155.8 and +12.1 ps,
       ``phase`` +191.6 and +11.7 ps, port groups +56.0 and +9.4 ps,
       whole design +30.5 and +7.3 ps, total negative slack 0; hold at SS
       +11.6 ps
     - Flat timing, estimate
   * - F10
     - Scan chain lengths in flops
     - Each tile 933, 933, 933 and 930, top core domain 993 on five chains
       and 990 on one, top fabric domain 157
     - Tile and top sign-off
   * - F11
     - Power on the workload at TT
     - Top 84.5 mW, of which 70.6 mW in the tiles and SRAMs, tile
       5.77 mW
     - Top sign-off, estimate, and tile sign-off
   * - F12
     - Static drop at TT
     - Top ``VDD`` 1.23% (8.6 mV), ``VSS`` 1.26% (8.8 mV), tile ``VDD``
       0.13% (0.90 mV), ``VSS`` 0.19% (1.33 mV)
     - Top sign-off, estimate, and tile sign-off
   * - F13
     - ``s_axis_tready`` rising after the release of ``core_rst_n``, with
       the fabric out of reset
     - 27.0 to 29.7 ns, depending on the phase of the clocks
     - RTL simulation, as the Bagan-SPU interface gives it
   * - F14
     - Synthesized cells of the tile, placed cells of the top and of all
       levels
     - 12,946, 25,464 and 137,032
     - Tile and top sign-off, own target check
   * - F15
     - Worst clock-pin slew at SS, on the project's extraction and on
       sign-off's parasitics, against the 65 ps clock-path limit
     - Top 57.1 and 58.6 ps, tile 58.9 and 57.2 ps
     - Clock slew check
