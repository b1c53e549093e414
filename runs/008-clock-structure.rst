Clock structure, hold buffers and clock slew
============================================

The frozen top held 5,691 hold buffers in 34,499 placed cells. The SRAMs'
typical-only views ask 50 ps of hold at every corner, and each SRAM clock pin
hung on its own buffer beside the leaf that clocked its neighbours, so the
SRAMs were clocked with or after the flops that write them. The hold report
(``make hold-report``) counts the buffers that hold repair added, their area
and power at the timer's default activity, and the endpoints each one serves
through buffers and logic. A buffer counts once for every kind of endpoint in
its cone, so the kinds add up to more than the total.

Changes
-------

- Each SRAM's feed is moved up the tree one level at a time until its inputs
  meet hold before repair. Setup at its inputs may fall to -60 ps before
  repair, and the feed's slew must stay under the tree's aim. A pool sits
  behind its own clock gate, and its feed rises no higher than the gate's
  output. A copy of the gate, fed nearer the root, brought the pools clean of
  hold, but the equivalence check of the top found no partner for the four
  copies and ended without a proof, so the copies were taken out. Bank 3's
  feed is held back by its setup floor, which comes from the host's write
  word, launched at the far west edge of the die.
- Each scan chain is reordered by clock leaf once the tree stands. In the
  tile the hops between leaves fell from 2,132 to 157, and at the top from
  2,669 to 505. Hold buffers on shift paths fell the most (tile 1,579 to
  81).
- The host's bank request registers and their clock gate are fenced in the
  junction under the line pools. Spread from the west strip to the middle of
  the bank row, they had put the gate 250 ps ahead of them, and its enable
  from ``core_rst_n`` missed setup by 50.7 ps.
- A clock gate whose registers arrive more than 25 ps after the core
  registers' mean is fed one level nearer the root at a time, while its
  enable keeps 10 ps of setup before repair. The broadcast columns' branches
  had come out over 100 ps late, and the path from column 3 into tile 7
  missed setup by 14.4 ps at sign-off.
- Sign-off's clock check holds the port registers within 35.7 ps of the mean
  arrival, and failed the top with 17 of 194 outside it (37.0 ps at
  ``u_stream_in.in_data_q[14]``). A reordered chain's first and last flops
  are port registers, so they now come from the leaves nearest the chain's
  mean arrival, and the ECO gives port registers more than 20 ps ahead of
  the mean a buffer in front of their clock pins.
- The ECO repairs to 20 ps of setup and 5 ps of hold, since sign-off's
  extraction read up to 16 ps less setup and 3 ps less hold than the flow's.
- The top's tree aims at 55 ps. The driver of any clock net over 50 ps on
  estimated wires is upsized after the tree. In the ECO, a net over 58 ps on
  extracted wires has its far loads split onto a buffer of their own, or its
  driver upsized, and a second repair round follows where the first leaves a
  miss.

The first scan reorder moved the whole first load on a chain's old last
output towards ``scan_out``, which could be a buffer that also drove logic.
Sign-off's netlist simulation failed on that layout (kernel 3's results and a
host word with one bit flipped). The reorder now moves only the scan path's
own end.

Hold buffers
------------

Figures from ``make hold-report`` on the layouts of this record. The release
layout repairs hold to 10 ps in the ECO, for flat timing across the tiles,
and holds more (``009-release.rst``). Power shares are at
the timer's default activity.

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers
     - Area (um2)
     - Share of cell area
     - Share of power, SS / FF
   * - Top, frozen layout (4f4174c)
     - 5,691
     - 402.3
     - 1.9%
     - 1.02% / 1.24%
   * - Top, this layout
     - 2,378
     - 178.4
     - 0.9%
     - 0.69% / 0.85%
   * - Tile, frozen layout (f775eb0)
     - 2,133
     - 156.3
     - 4.3%
     - 0.98% / 0.99%
   * - Tile, this layout
     - 586
     - 43.1
     - 1.2%
     - 0.22% / 0.22%

At the top, buffers whose cone reaches a bank's write data fell from 2,816
to 564. Those reaching a pool's write data rose from 238 to 404, because the
pools stay behind their gates while the writing registers' own branches
changed. The largest groups left serve the slices' coefficient load
registers (490), which take the banks' read data now that the banks are
clocked earlier, the pools' and bank 3's write data and the assembler's
write registers (181). The aim of a few hundred is not reached.

In the tile the scan hops were the cause (1,579 of 2,133). What is left
serves the copy from the shadow coefficient sets to the active set (349 at
``u_coef.active_q``) and the shadow sets' loads (138). Both registers sit
behind clock gates of their own, whose branches are balanced only coarsely.

SRAM inputs
-----------

Worst slack at the SRAM inputs on the final top layout (own extraction; the
SRAM views are typical only, so these are estimates).

.. list-table::
   :header-rows: 1

   * - SRAM
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - Pools 0 to 3
     - +73.4 to +286.3
     - +19.2 to +26.5
   * - Bank 0
     - +143.8
     - +17.5
   * - Bank 1
     - +52.3
     - +14.7
   * - Bank 2
     - +37.5
     - +16.7
   * - Bank 3
     - +45.3
     - +21.2

Insertion delay
---------------

The mean arrival of the core clock at the top's 5,955 registers is 513.7 ps
at SS and 298.9 ps at FF (own extraction), against 495.4 ps and 295.5 ps on
the frozen layout. About 200 ps of it is the tile's own tree, against which
the top's registers are balanced, since every top-to-tile port path needs
that balance for hold. The rest reaches the far tiles from the west edge. A
tree built with the tree builder's own buffers every 70 um and no repair
after it (an experiment, not kept) cut the tile pins' arrival by about
100 ps, but left clock pins over the 65 ps limit and moved the host's
request gate further ahead of its registers. No depth was found that nothing
requires.

Clock slew
----------

The clock slew check on the final top layout reads every clock pin under the
65 ps limit in both modes: worst 61.8 ps at SS, 52.1 ps at TT and 47.8 ps at
FF, on a register of the host read-data leaf.
