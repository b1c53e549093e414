bagan_spu hand-off views
========================

These are the views of the hard macro ``bagan_spu``, built by ``make handoff`` in the build of 2609d29. Every
file comes from the final layouts of the top and the tile, and the checks at the end of this file passed on
them before the folder was written. ``scripts/handoff.py`` writes this file.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Source
     - Corner
     - Mode
   * - ``bagan_spu.gds``
     - Layout with the tiles merged
     - Final layout (8_metal), streamed from its DEF
     - All
     - All
   * - ``bagan_spu.lef``
     - Abstract
     - Final layout (8_metal), written in the SS timing model's session
     - All
     - All
   * - ``bagan_spu_ss.lib``
     - Timing model, an estimate
     - Final layout (8_metal), extracted
     - SS (0.63 V, 100 C)
     - ``func``
   * - ``bagan_spu_ff.lib``
     - Timing model, an estimate
     - Final layout (8_metal), extracted
     - FF (0.77 V, 0 C)
     - ``func``
   * - ``bagan_spu.v``
     - Netlist of the top
     - Final layout (8_metal) of the top
     - All
     - All
   * - ``bagan_tile.v``
     - Netlist of the tile
     - Final layout (7_final) of the tile
     - All
     - All
   * - ``bagan_spu.spef``
     - Parasitics of the top
     - Extraction of the top's final DEF with the kit's rules
     - All
     - All
   * - ``bagan_tile.spef``
     - Parasitics of the tile, for each of its instances
     - Extraction of the tile's final DEF with the kit's rules
     - All
     - All
   * - ``bagan_spu.func.sdc``
     - Constraints as the timer resolved them
     - ``constraints/bagan_spu.func.sdc`` read on the final layout
     - All
     - ``func``
   * - ``bagan_spu.shift.sdc``
     - Constraints as the timer resolved them
     - ``constraints/bagan_spu.shift.sdc`` read on the final layout
     - All
     - ``shift``
   * - ``flat_timing_ss.rpt``, ``.paths.rpt``
     - Flat path-group report, an estimate
     - Flat timing of the top and tile netlists with both SPEF files
     - SS (0.63 V, 100 C)
     - ``func``
   * - ``flat_timing_ff.rpt``, ``.paths.rpt``
     - Flat path-group report, an estimate
     - Flat timing of the top and tile netlists with both SPEF files
     - FF (0.77 V, 0 C)
     - ``func``
   * - ``bagan_spu_spares.tsv``
     - Spare cells of the top: instance, cell, group, origin (um) and orientation
     - Spare check of the top's final layout (8_metal)
     - All
     - All
   * - ``bagan_tile_spares.tsv``
     - Spare cells of the tile: instance, cell, group, origin (um) and orientation
     - Spare check of the tile's final layout (8_metal)
     - All
     - All
   * - ``bagan_spu_masks.tsv``
     - Mask list of the top: each GDS layer with the shapes added and removed against the base release, and whether the mask is made again
     - Comparison of the top's base and final GDS
     - All
     - All
   * - ``bagan_tile_masks.tsv``
     - Mask list of the tile: each GDS layer with the shapes added and removed against the base release, and whether the mask is made again
     - Comparison of the tile's base and final GDS
     - All
     - All

SRAMs
-----

The SRAMs are the kit's fakeram macros, which have an abstract (LEF) and one typical timing view each and no
layout. The GDS holds each as an empty cell of its own name, where you place the SRAM's real layout.

.. list-table::
   :header-rows: 1

   * - Cell
     - Instances
     - Shapes in the GDS
   * - ``fakeram_256x128``
     - 4
     - 0
   * - ``fakeram7_64x256``
     - 4
     - 0

Abstract
--------

The abstract is 329.616 x 206.550 um. Its pins have the layers and shapes of the final DEF, pin for pin. The
signal pins by edge and layer are:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins in the abstract
     - Pins in the DEF
   * - south
     - M5
     - 128
     - 128
   * - west
     - M4
     - 98
     - 98
   * - west
     - M6
     - 74
     - 74

The supply pin ``VDD`` has 63 straps on M9. The supply pin ``VSS`` has 63 straps on M9. The obstructions cover
the whole outline on M1, M2, M3, M4, M5, M6, M7, M8, M9 and on LVTN, LVTP, SLVTN, SLVTP.

Timing models
-------------

Each timing model was written in a session that loaded its own corner alone, as the session logs show, from
the functional constraints with every ``set_driving_cell`` line taken out, so that no port, clock ports
included, has a driving cell in the model. ``scan_en`` is left free in them.

Constraints
-----------

Each mode's constraints are written as the timer resolved them on the final layout. The port budgets name
their reference clock pins, and the driving cells name no library, so that each corner takes its own cell.

Parasitics
----------

The kit has one set of extraction rules, so one SPEF file of each level serves every corner. The tile's file
is read once for each of its instances (``read_spef -path``).

Estimates
---------

The SRAMs have only a typical timing view (0.7 V, 25 C), which is used at every corner with a 10% derate.
Every figure that rests on it is an estimate: the timing models, the flat timing report, any timing from the
SPEF files on a path that starts or ends at an SRAM, and the block's power and static drop, in which each SRAM
counts with what its typical view and the specification's estimates (3.5 mW a line pool, 1.5 mW a bank) state.
The GDS, abstract, netlists and constraints do not depend on it.

Checks
------

- abstract size (329.616, 206.55) against the die 329.616 x 206.550 um
- abstract and DEF name the same 302 pins
- every pin has the DEF's layer and shapes in the abstract (0 differ)
- signal pins by edge and layer: south M5 128, west M4 98, west M6 74
- every signal pin touches one die edge
- obstructions on 13 layers, the whole outline on 13
- GDS top cell bagan_spu
- bagan_tile drawn in the GDS, 8 instances
- fakeram_256x128 in the GDS as an empty cell (0 shapes), 4 instances
- fakeram7_64x256 in the GDS as an empty cell (0 shapes), 4 instances
- build/eco/bagan_spu/views/bagan_spu.func.sdc sets 0 driving cells
- SS model's session read 11 files of its corner and 0 of the other
- build/eco/bagan_spu/views/bagan_spu_ss.lib is library bagan_spu_ss at 0.63 V, 100.0 C, as the kit's SS cells
- FF model's session read 11 files of its corner and 0 of the other
- build/eco/bagan_spu/views/bagan_spu_ff.lib is library bagan_spu_ff at 0.77 V, 0.0 C, as the kit's FF cells
- build/eco/bagan_spu/handoff/bagan_spu.func.sdc: 0 driving cells name a library
- build/eco/bagan_spu/handoff/bagan_spu.shift.sdc: 0 driving cells name a library
- build/eco/bagan_spu/final/bagan_spu.v holds bagan_spu
- build/bagan_tile/final/bagan_tile.v holds bagan_tile
- build/eco/checks/bagan_spu/final.spef holds bagan_spu
- build/eco/checks/bagan_tile/final.spef holds bagan_tile
- build/eco/checks/flat_timing/ss.rpt: Flat timing of bagan_spu at corner ss, one corner loaded
- build/eco/checks/flat_timing/ff.rpt: Flat timing of bagan_spu at corner ff, one corner loaded
- build/eco/checks/spares/bagan_spu.tsv lists 624 spare cells
- build/eco/checks/spares/bagan_tile.tsv lists 180 spare cells
- build/eco/masks/bagan_spu.tsv lists 48 layers
- build/eco/masks/bagan_tile.tsv lists 48 layers
- abstract build/eco/bagan_spu/views/bagan_spu.lef has the base release's SHA-256 b9f70ff1124a3dc8

``SHA256SUMS`` holds the SHA-256 sum of every file here.
