===========================
Bagan-SPU integration notes
===========================

Bagan-SPU is delivered as one hard macro, ``bagan_spu``, for ASAP7. It holds
eight instances of one hardened tile, ``bagan_tile``, four line pools
(``fakeram_256x128``) and four coefficient banks (``fakeram7_64x256``). It has
two clocks, two resets, two AXI4-Stream ports on its south edge and an
AHB-Lite slave, an interrupt and the scan ports on its west edge. These notes
give what you need to place it in the SoC. The Bagan-SPU interface specifies
the behaviour at the ports, and the Bagan-SPU specification the design
behind it.

Views and files
---------------

Every view is built by make from a clean checkout with the installed tools
and written under ``build/``, which is not committed. ``make tile`` builds
every view of the tile, ``make top`` the top's layout on them, and
``make handoff`` collects the top's views under ``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - View
     - Tile
     - Top
   * - Netlist after synthesis
     - ``build/bagan_tile/synth/bagan_tile.v``
     - ``build/bagan_spu/synth/bagan_spu.v``
   * - Final layout (DEF)
     - ``build/bagan_tile/final/bagan_tile.def``
     - ``build/bagan_spu/final/bagan_spu.def``
   * - Netlist of the final layout
     - ``build/bagan_tile/final/bagan_tile.v``
     - ``build/handoff/bagan_spu.v``
   * - Parasitics (SPEF)
     - ``build/checks/bagan_tile/final.spef``
     - ``build/handoff/bagan_spu_ss.spef``, ``_ff.spef``
   * - GDS
     - ``build/bagan_tile/final/bagan_tile.gds``
     - ``build/handoff/bagan_spu.gds``, with the tile's GDS as instances and
       the SRAMs as black boxes
   * - Abstract (LEF)
     - ``build/bagan_tile/views/bagan_tile.lef``
     - ``build/handoff/bagan_spu.lef``
   * - Timing models (Liberty)
     - ``build/bagan_tile/views/bagan_tile_ss.lib``, ``_tt.lib`` and
       ``_ff.lib``
     - ``build/handoff/bagan_spu_ss.lib``, ``_ff.lib``
   * - Constraints (SDC), modes ``func`` and ``shift``
     - ``constraints/bagan_tile.func.sdc``, ``.shift.sdc``
     - ``constraints/bagan_spu.func.sdc``, ``.shift.sdc``, and as the timer
       resolved them in ``build/handoff/bagan_spu.func.sdc``, ``.shift.sdc``

Each timing model is written in a session that loads its corner alone, from
constraints without ``set_driving_cell``.

The kit has one set of extraction rules, so one SPEF serves every corner. The
SRAMs' views are the kit's own, with one typical view each, so every timing
figure that rests on them is an estimate. The constraints source the sign-off command's SDC procedures
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which places each
external delay at the mean clock arrival at the port registers. An SoC flow
without them replaces that procedure with the macro's insertion delay.

Clocks
------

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

Both clock pins sit within 10 um of the middle of the west edge. The two
clocks are asynchronous to each other, and no pixel path crosses between
them. In mode ``shift`` both run at 200 MHz. Keep ``fab_clk`` at its 500 MHz.
The crossings count fixed numbers of cycles on each side, and the core clears
its event toggles 4 core cycles (2.9 ns) after a reset starts, which must be
more than one ``fab_clk`` period.

Each tile's own tree reaches its registers 183 ps after the tile's clock pin
at SS, 134 ps at TT and 106 ps at FF (tile sign-off run), and the top's tree
balances the top's registers and SRAMs against that latency. The SoC in turn
balances the macro's ``core_clk`` and ``fab_clk`` against the insertion delay
that the macro's timing model gives. The measured mean insertion delay of
``core_clk`` is 474 ps at SS and 285 ps at FF.

Port budgets
------------

Every budget is an external delay measured from the mean arrival of the
clock at the macro's port registers, not from the clock pin. The macro's
timing model carries that arrival as the clock's insertion delay, and the
SoC's tree balances it, so an SoC register that launches into an input sees
its clock edge when the port register that captures the input does. For an
input the SoC may use the budget after that edge, and the macro keeps the
rest of the period less the setup uncertainty. For an output the macro
delivers the data within the period less the budget. The port registers
stay on the macro's balanced tree within the sign-off port-skew limit, so the
mean arrival stands for each of them.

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

The minimum external delay is 0 on every port. The constraints model the
SoC's side of every port as a ``BUFx4_ASAP7_75t_L`` driver and a 4 fF load.
In ``func`` the scan ports carry no data and ``scan_en`` is 0. They still get
a tenth of the period, so that the top's wires from the west edge to the far
tiles fit beside the tiles' own scan budgets. In ``shift`` the tester drives
and samples every other port a fifth of the 5.0 ns period from its clock
edge.

Resets
------

Both resets are active low and synchronous. The SoC must assert and release
each one on its own clock, from a register, with both clocks running, because
every flop of the block resets synchronously.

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
     - The streams, pixel path, loader and core side of the crossings.
       Bank contents are kept.
   * - ``fab_rst_n``
     - ``fab_clk``
     - 8 ``fab_clk`` cycles (16 ns)
     - The AHB-Lite slave, all registers, ``irq`` and the fabric side of
       the crossings

The logic itself needs 3 ``core_clk`` edges and 1 ``fab_clk`` edge, as the
Bagan-SPU specification, section Minimum reset lengths, derives from the
reset and hold pipelines. The stated minimums are the lengths at which the
testbench and the reset X check apply the resets.

The two resets may be asserted and released in any order, alone or together.
After power-up you bring the block up as follows.

1. Hold both resets for at least their minimum lengths with both clocks
   running, then release each on its own clock.
2. Read STATUS until ``core_ready`` is 1 and ``cfg_busy`` is 0.
3. Write the coefficient words, each as slices 0 to 6 and then slice 7, and
   IRQ_EN, MODE and ORIGIN.
4. Read STATUS until ``cfg_busy`` is 0, then send the first frame.

After a fabric reset alone, MODE, ORIGIN, EVENTS and IRQ_EN hold their reset
values, so write IRQ_EN, MODE and ORIGIN again and wait for ``cfg_busy`` = 0
before the next frame's first beat. The banks keep their words. After a core
reset alone you rewrite nothing. Wait for ``STATUS.core_ready`` = 1 before
you access the banks, because COEF accesses get ERROR until the fabric side
sees the core up again. With the fabric out of reset, ``s_axis_tready``
rises 27.0 to 29.7 ns after the core reset is released, and the block takes
beats from the next TUSER on. After a scan test, reload every coefficient
word.

``hreadyout`` is high during the fabric reset, as the AHB-Lite protocol asks
of every slave, and the block needs no special rule at the interconnect
around a reset. Your interconnect may drive ``hready`` from any slave, and
the block takes a transfer in the first cycle after ``fab_rst_n`` rises.
Such a transfer waits with ``hreadyout`` low until the block's logic has
left its reset and then completes as usual. The Bagan-SPU interface,
section Resets, gives the edges.

Scan
----

The block is full scan, with one clock domain to a chain, at most 1,200 flops
to a chain and one port pair per chain. The tiles' chains pass through the
top unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 32

   * - Ports
     - Chain
     - Clock
     - Flops
   * - ``scan_in[4t+c]``, ``scan_out[4t+c]``, ``t`` = 0 to 7,
       ``c`` = 0 to 3
     - Chain ``c`` of tile ``t``
     - ``core_clk``
     - 930 to 933, 3,729 a tile
   * - ``scan_in[37:32]``, ``scan_out[37:32]``
     - Top core domain
     - ``core_clk``
     - 990 to 993, 5,955 in all
   * - ``scan_in[38]``, ``scan_out[38]``
     - Top fabric domain
     - ``fab_clk``
     - 150

The tile's counts come from its sign-off run and the top's from its latest
run. To shift, set ``scan_en`` to 1, which also opens every clock gate
through its test enable, and run both clocks at 200 MHz. The project's scan
shift simulation holds both resets inactive and passes a pattern through
every chain. The SRAMs are on no chain, and their contents are undefined
after a scan test. No test patterns are part of the hand-off.

Power
-----

The block has one supply, ``VDD`` with ``VSS``, and is signed off at the
kit's corners, 0.63 V at SS. Its supply pins are the M9 straps of an M8 and M9 mesh
that covers the whole die, 1.6 um wide at a 5.2 um pitch on both layers.
Below them M7 straps at a 10.8 um pitch cover the die and join the tiles'
M6 supply pins, M5 and M6 straps at a 5.4 um pitch and the M1 and M2 rails
serve the top's cells, and M5 straps over each SRAM join its M4 stripes.
Signals route up to M7, and M8 and M9 carry only the supply. Treat the
whole outline as blocked on every layer.

The static IR-drop limit of 2.5% per rail is shared between the levels.
The tile may lose 0.5% and the top 2.0%, counted from the M9 straps, so the
SoC's own grid down to the straps is outside that budget. The top's analysis
feeds each rail at bumps on a 40 um square grid with 16 um pads, ``VDD``
from (20, 20) um and ``VSS`` from (40, 40) um, each bump on the nearest M9
strap of its net. The latest top run had 40 bumps on each rail. If the
SoC's bumps lie elsewhere, the drop must be analysed again.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - Tile power at TT with the workload's activity
     - 5.81 mW (tile sign-off run)
   * - Tile IR drop
     - 0.12% (tile sign-off run)
   * - Line pool power
     - 3.5 mW each, an estimate
   * - Coefficient bank power
     - 1.5 mW each, an estimate
   * - Top IR drop
     - Not yet signed off

Pins
----

The south edge holds one contiguous group of 128 stream pins on M5 at a
0.288 um pitch, in the ISP spine's order, west to east and bit 0 first. The
group ends under the east edge of the line pool block. In the latest top run
pin ``n`` sits at ``27.084 + 0.288n`` um from the die's west edge.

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

The west edge holds the AHB-Lite port and ``irq`` in its north half, the
clocks and resets within 10 um of its middle, and the scan ports in its south
half, on M4 and M6, each group kept 10 um from the corners. No pins are on the
north or east edges.

The die is 322.704 x 211.140 um, frozen with the RTL.

Sign-off state
--------------

Both levels give SIGNOFF PASS from whole runs of the sign-off command, and
the project's own checks pass on the same layouts: scan shift through all 39
top chains and 4 tile chains, the reset X check, flat timing across the
hierarchy (+29.0 ps setup at SS, +7.5 ps hold at FF) and the outline,
channel, threshold and pin-order targets. The top's mean insertion delay on
``core_clk`` is 474 ps at SS and 285 ps at FF, and 161 ps and 92 ps on
``fab_clk``. Its timing, power (111.4 mW) and drop (1.25%) rest on the SRAMs'
typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - AHB-Lite after a fabric reset
     - The RTL takes a transfer in the first cycle after a fabric reset
       whichever slave drives ``hready``. No bench run yet drives
       ``hready`` from another slave, so that case is not tested by the
       testbench.
   * - Size
     - About 164,000 placed cells in all, against the estimate of 300,000,
       because the tile synthesizes to 12,946 cells at the largest kernel
       support.
