=======================
Bagan-SPU design review
=======================

Before design work began, the plan of Bagan-SPU was reviewed by engineers who
had no part in it and who had only the requirements and the plan. They
worked concrete cases through it and reported only faults that they could
show with a failing case. Findings R1 to R12 come from that review. Cases
(a) to (c) came up after it, while the specification was written, and case
(d) came from a probe of the frozen RTL. None of the four has been through a
review of its own. Cases (e) to (k) come from the change request for
revision 1.5.1, the metal-only change of release 1.5. Case (e) is the fault
that the request fixes, and cases (f) to (k) are faults that building the
change in metal would bring without their fixes. Every fix below is part of
the Bagan-SPU specification. The last column names the bench run, assertion
or flow run that covers each case, and the run records keep their results.
The runs for cases (e) to (k) are those of revision 1.5.1's own sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Frames end only at the next TUSER, so the loader had prepared the old
       frame's next row. Row 0 of the new frame then used the old phase
       (nona, H = 1,088 gave ``phase_y`` 4 instead of 0), the old mode
       after a mode change, or no sets at all after a reset.
     - High
     - Latch mode and origin at each frame start, restart the row count,
       and load row 0's sets during the four fill rows.
     - Bench runs ``modes``, ``core_reset`` and ``both_reset``, row 0
       checked bit-exact
   * - R2
     - With four registers from TREADY to the tiles, the tiles stopped on
       edge 5 and the result gather on edge 3. A one-cycle TREADY drop lost
       one result and sent another twice with the beat count still right.
     - High
     - Every gated register takes the hold through exactly three
       registers and stops on the fourth edge.
     - Bench run ``stalls`` (single-cycle drops, toggling, long holds and
       random patterns against the scoreboard), RTL assertions that the
       FIFO is never written in a held cycle and never overflows and that
       all tiles' results agree
   * - R3
     - A sink may wait for TVALID before raising TREADY. A hold taken from
       TREADY alone kept an empty block held, and it never started.
     - High
     - The stall is a waiting beat, the registered ``m_axis_tvalid`` and
       not ``m_axis_tready``.
     - Bench run ``stalls``, sink that waits for TVALID
   * - R4
     - A pool read issued just before a hold was either captured after the
       assembler had moved on, which corrupted two columns, or repeated on
       every held edge, which lost earlier words.
     - High
     - Pools are clocked through the hold clock gates. Banks, loader and
       shadow sets are outside the hold. The macro models drive unknown
       data after a cycle without chip enable.
     - Bench run ``stalls``, stalls on every beat of the pool schedule
   * - R5
     - The loader's first write for row y + 1 reached tile 0 before that
       tile swapped in row y, and a load write that met a held tile was
       dropped.
     - High
     - The loader starts each row from a marker with the same hold-domain
       depth as the tile's swap. Loader and shadow sets ignore the hold.
     - RTL assertions that no shadow set is written on a swap edge and
       that the loader sees consume, row swap and token in order, bench
       run ``stalls`` with stalls at output row ends and on each beat of
       the pool schedule
   * - R6
     - Six taps span two 32-bit slices. Changing the centre tap from 0x100
       to 0x0C0 with two slice writes let one row use 0x1C0 or 0x000.
     - Medium
     - A 256-bit staging word per bank reaches the bank whole, on the
       write of slice 7.
     - Bench run ``host``, rewrite during a frame, every row all old or all
       new
   * - R7
     - With address and data registers cleared by reset, a fabric reset
       just before a bank write merged half-cleared data, or wrote at a
       cleared address over another phase's word.
     - High
     - Held address and data registers have no reset and load only with a
       request. Reset clears only request and acknowledge.
     - Bench run ``fab_reset``, reset in each cycle of a bank write
   * - R8
     - A core reset alone put the core's mode and origin back to defaults
       while MODE still read nona, and cleared a status toggle, which raised
       a false interrupt. A fabric reset did the reverse.
     - High
     - The fabric side resends mode and origin after either reset. Toggles
       are cleared on both sides and events are masked until the
       synchronisers settle.
     - Bench runs ``core_reset`` and ``fab_reset``, next frame bit-exact
       without a host write, ``irq`` low
   * - R9
     - In nona at W = 10 a row lasted 5 cycles while the loader needed
       about 10, so a row swapped in the previous row's sets. At W = 8 a
       pool write met the next row's read.
     - High
     - The narrowest bubble-free width is derived per mode (22, 26 and 30
       for Bayer, quad and nona). A row's first output beat waits for its
       sets. Widths below 8 are an input error.
     - Bench run ``narrow`` at widths 8, 10, 12, 16 and 24 in each mode and
       at each mode's bubble-free minimum (22, 26, 30) and the width below
       it, bit-exact. Bench run ``malformed`` for narrow rows of 2 and 6
       pixels.
   * - R10
     - Through a two-register reset synchroniser, a write in the first
       cycle after ``fab_rst_n`` rose ended OKAY and was lost, and
       ``s_axis_tready`` stayed 1 for two edges after ``core_rst_n`` fell.
     - Medium
     - Reset pins are synchronous to their clocks and the port flops take
       them directly. ``hreadyout`` is low through the fabric reset and
       its first cycle after. This holds the write only where ``hready``
       is the block's own ``hreadyout``, so the interface bars other
       transfers to the block until ``hreadyout`` is 1 again. Case (d)
       replaces this part of the fix.
     - Bench run ``fab_reset``, access in the first cycle after the reset
       on a bus whose ``hready`` is the block's ``hreadyout``, bench run
       ``core_reset``, a beat offered at each edge around the reset
   * - R11
     - Four pools side by side need 66.9 um and pin channels in a 65 um
       band. Tiles sized at the mean cell area left no height margin in the
       die.
     - High
     - Pools as two facing pairs in a west band, tiles sized from flop and
       logic counts, all redone from the first synthesis. That synthesis
       gave 12,946 cells and 3,729 flops a tile, so the tile is 54.9 x
       71.0 um, the pool block about 43 x 170 um and the die 322.7 x
       211.1 um, frozen with the RTL. The die was later brought to
       329.6 x 206.6 um (1.596 to 1) within the frozen area.
     - Tile and top sign-off runs of the release build (71.2% final tile
       utilization, channels of 9.88 and 9.99 um, no overflow or router
       violation), floorplan check in CI
   * - R12
     - An insertion delay of 300 to 350 ps at the slow corner would break
       the 300 ps and 285 ps output budgets if they counted from the clock
       pin.
     - Medium, no fault
     - None needed. The budgets count from the mean clock arrival at the
       port registers, which the SoC balances, and the port registers stay
       on the balanced tree.
     - Top sign-off run of the release 1.4 build: port budgets met at both
       corners, port skew 22.1 ps. The mean insertion delay is 448.3 ps at
       SS (644 ps in release 1.1, 456.7 ps in release 1.3), still above the
       review's estimate, which the budgets' reference absorbs. Flat timing
       of the same build, which counts the budgets from the mean over the
       tiles' registers too, meets them at both corners (+11.6 ps of hold at
       SS, +9.4 ps on the port groups at FF).
   * - \(a)
     - After a core reset alone, ``s_axis_tready`` could rise before the
       core held the host's mode and origin. With the fabric still in
       reset, the first frame ran with the core's defaults.
     - High
     - ``s_axis_tready`` stays low until the core's internal reset has
       released and the first mode and origin transfer has arrived, which
       waits for the end of a fabric reset.
     - Bench runs ``core_reset`` and ``both_reset``, where the source
       holds a TUSER beat through and after the reset and the next frame
       is checked bit-exact without a host write, and STATUS is checked
       never to report the core ready before that transfer
   * - \(b)
     - Two events of one kind one core cycle apart toggled the status line
       twice before the fabric sampled it, so the flag never set.
     - Medium
     - A toggle and an acknowledge per event, with a sticky pending bit on
       the core side that merges repeated events.
     - Bench run ``malformed``, two error events one core cycle apart
   * - \(c)
     - A mode change at a frame start changed a tile's phase period while
       the old frame's last output row was still in it, so its last columns
       used the wrong sets.
     - High
     - The period ``P/2`` goes into a shadow period with each row's sets
       and reaches the active period on the swap edge.
     - Bench run ``modes``, frames back to back with a mode change from
       nona to Bayer, checked bit-exact
   * - \(d)
     - On a bus whose ``hready`` came from another slave, a NONSEQ write in
       the first cycle after ``fab_rst_n`` rose met ``hreadyout`` low. The
       slave took no address phase while its own ``hreadyout`` was 0, so
       the write ended OKAY and was lost. Holding ``hreadyout`` low in
       reset also broke the AHB-Lite rule that a slave holds it high.
     - Medium
     - Capture registers and a deferred flag on ``fab_rst_n`` take every
       address phase from the first edge after the reset. A transfer that
       arrives while the logic behind the port is still in reset waits
       with ``hreadyout`` low and is decoded as a new one once that logic
       is out of reset. ``hreadyout`` is high through the reset.
     - Bench run ``ahb_reset``, on a bus shared with a second slave whose
       wait states drive ``hready``: writes and reads from the first cycle
       after a fabric reset, after a core reset and after both in each
       order, and 601 transfers in mid-traffic, each checked against a
       model of the registers and banks. On the RTL before the fix it
       failed with 19 errors, each from a transfer taken in the first
       cycle after ``fab_rst_n`` rose
   * - \(e)
     - A MODE write with ``cfa`` = 3 ended OKAY and was ignored. Software
       that wrote it got no sign, and the next frame ran in the old mode.
     - Medium
     - EVENTS bit 5 (``err_mode``) is set at the edge at which such a write
       takes effect, and IRQ_EN bit 5 lets it raise ``irq``. The write
       still leaves ``cfa`` as it was and starts a mode and origin
       transfer. A write that ends with ERROR sets nothing. Both bits
       reset with ``fab_rst_n`` alone. Software finds them by IRQ_EN bit 5
       reading back 1.
     - Bench run ``err_mode`` (``+test=err_mode +seed=7``), check
       ``transfer``, a MODE write of 3 in each cycle of a mode and origin
       transfer, and check ``core_reset``, a core reset during the write
   * - \(f)
     - A new ``fab_clk`` flop stitched into the nearest chain can join a
       ``core_clk`` chain, because the host group sits among the core
       halves of the crossings. The shift constraints leave hold between
       the clocks unchecked, so that hop could shift wrongly with no check
       failing. A flop left off the chains leaves the block short of full
       scan.
     - High
     - Both flops join the ``fab_clk`` chain at the hop nearest their
       group, with scan enable from a nearby ``scan_en`` buffer. Their two
       ``QN`` hops keep the chain's inversion parity, and every chain stays
       at 1,200 flops or fewer. The spare paragraphs of the specification
       and integration notes say so for every change.
     - Scan shift simulation through every chain of the changed top, at
       the fabric chain's new length and inversion
   * - \(g)
     - The nearest ``fab_clk`` leaf to the host group may be gated. The
       bank crossing's held-data gate clocks fabric flops beside the host
       registers and runs only for a bank request, so a flop hung on it
       would miss the edge of a MODE or EVENTS write.
     - High
     - Both flops take the ungated leaf that clocks EVENTS and IRQ_EN,
       traced to the root with no clock gate on the way.
     - Sign-off's ``equiv`` of the changed top, bench run ``err_mode`` on
       the changed netlist
   * - \(h)
     - A ``[frozen]`` table whose ``layers`` list names the front-end
       layers stops the check, which takes routing and cut layers only, so
       the change could not be signed off.
     - Medium
     - ``layers = ["M1"]``, the one base wiring layer that the database
       holds, with ``base_layers``, ``ports``, ``pins``, ``pin_order`` and
       ``outline`` kept. The front-end layers, LIG, LISD and V0 lie inside
       the cells, so ``base_layers`` and the mask list cover them. The
       check counts the V1 vias on the cells' M1 pins as M1, so the nets
       that the change touches are excepted by name, and the mask list
       must find the M1 mask unchanged.
     - Sign-off's ``frozen`` check of the changed top, and the mask list
       with every base layer unchanged
   * - \(i)
     - A test that sets and clears bit 5 at one edge cannot fail, because
       both come from register writes on the one AHB-Lite port, which take
       effect one at a time.
     - Low, no fault
     - The interface states that no edge both sets and clears the bit and
       gives the outcome of each order. An RTL assertion in the host
       registers holds it, and the tests run both orders back to back and a
       write deferred past a fabric reset.
     - RTL assertion that set and clear never meet at one edge. Bench run
       ``err_mode``, check ``order`` (both orders of a MODE write of 3 and
       a write of 1 to bit 5 back to back, EVENTS read in the next
       transfer) and check ``fabric_reset`` (a MODE write of 3 deferred
       past a fabric reset, taken at FR and at FR + 1, then a write of 1
       to bit 5)
   * - \(j)
     - A change list taken from a fresh synthesis of the patched RTL names
       nets and cells that the base's final netlist lacks, so the spares
       would be wired to missing or wrong nets.
     - High
     - The change list is written against the base's final netlist, with
       the spare cell types only and their ``QN`` outputs. The patched RTL,
       synthesized again, is ``equiv``'s reference. The stage ``8_metal``
       fails on a missing base net or a spare already in use.
     - Stage ``8_metal``, sign-off's ``equiv`` and ``rtl`` of the changed
       top, the project's equivalence proof of its final netlist against
       the patched RTL
   * - \(k)
     - The new ``irq`` term joins the D net of ``irq`` after that
       register's reset gating. Without the resets on the term, ``irq`` is
       1 after edges FA and FA + 1, where the interface has it 0, because
       bit 5 and its enable clear only at FA + 1.
     - Medium
     - The term is gated by ``fab_rst_n`` and by the fabric reset
       pipeline's output, as the ``irq`` register is.
     - Bench run ``err_mode``, check ``irq``, ``irq`` at the first edges of
       a fabric reset with bit 5 and its enable set

Surviving mutants
-----------------

Sign-off's mutant check leaves three control mutants that no bench run
catches. Each was reproduced in a mutated copy of the RTL, on which every run
passed. ``make proofs`` checks each argument with a miter of the original
module and a copy that make mutates from a patch. Both copies start in one
common state, and SBY proves by k-induction that their outputs stay equal
under assumptions that the specification gives. The tile proofs replace the
multiply-add tree with a carry of its coded coefficients, so they prove the
tree's inputs equal for every valid beat, and the tree, which is the same
logic in both copies, then gives equal results. The same miter without the
assumption that the argument rests on must fail with a counterexample.
Bagan-SPU run record, Proofs of the surviving control mutants, gives each
proof's assumptions, depth and time. Sign-off still lists the three as
survivors, because its own proof allows any inputs.

.. list-table::
   :header-rows: 1
   :widths: 10 22 40 28

   * - Mutant
     - Change
     - Why no output differs
     - Proof
   * - Top 90
     - ``u_host.u_reset.u_fab_up_sync.stage2`` loses its synchronous reset
     - The stage differs from the design only in the cycle after the first
       edge that samples ``core_rst_n`` low. Its one reader is
       ``core_clear = core_down | !core_fab_up``, and for a reset of 2 edges
       or more ``core_down`` is 1 through that cycle, so ``core_clear`` is
       the same in both. It shows only for a 1-edge pulse, below the required
       3 edges.
     - ``make proofs`` (``proof-top-90``) on ``bagan_host_reset`` with both
       clocks: passes with the required 3-edge core reset. Without it, a
       1-edge reset gives a counterexample at the first core edge.
   * - Tile 91
     - ``~hold_q & in_valid_q`` stuck at 1 in the swap enable
     - The extra swaps fall on held edges while ``in_first_q`` is 1, where
       the select clock is gated, so nothing reads the active sets. At the
       real swap both designs copy the same shadow sets. The only value that
       can differ is the codes of the stage-1 slot at that edge, which holds
       input position 1 or a bubble, since the first output beat is always
       position 2. That slot's result has ``res_valid`` at 0 and never
       reaches the output FIFO. Sets that the mutant swaps in during a reset
       are replaced at the first swap after it, since every row after a reset
       opens with its first beat.
     - ``make proofs`` (``proof-tile-91``) on ``bagan_tile``, with the
       multiply-add tree replaced by a carry of its codes: passes. Without
       the position-2 rule it fails at step 17.
   * - Tile 95
     - ``load_enable_q`` inverted in the write enable of shadow set 2
     - Shadow set 2 is written one edge late and then rewritten with the same
       ``load_taps_q`` until the next load. In every tile the edge after a
       set-2 load carries no ``load_en``, and the next swap comes at least
       5 edges after the last shadow write. A reset that drops a set-2 load
       leaves set 2 to be rewritten by the next frame's load before its
       first swap, or unused where P/2 is below 3.
     - ``make proofs`` (``proof-tile-95``) on ``bagan_tile``, with the
       multiply-add tree replaced by a carry of its codes: passes. Without
       the rule for the edge after a set-2 load it fails at step 19.

Tile mutant 106, which drops the reset of the tile's result markers, survived
the 16-cycle resets of the bench. The ``core_reset`` run now also applies a
reset of exactly the required 3 core edges mid-frame with the output stalled,
on which the mutant releases 6 stale beats and fails the run.
