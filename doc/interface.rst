===================
Bagan-SPU interface
===================

Bagan-SPU takes raw camera pixels on a 2-pixel AXI4-Stream input and returns
four filtered images, 2 pixels of each a beat, on a 96-bit AXI4-Stream output.
Both streams run on ``core_clk``. You configure the block through an AHB-Lite
slave on ``fab_clk`` and follow it through a level interrupt. The streams
follow the AMBA 4 AXI4-Stream Protocol Specification and the host port the
AMBA 3 AHB-Lite Protocol Specification. What those leave open is fixed here,
and the Bagan-SPU specification gives the design behind it.

Ports
-----

Budgets are external delays in mode ``func``, counted from the mean clock
arrival at the port registers, except where the table names ``shift``. Every
output is a register output. The Bagan-SPU integration notes explain how the
budgets count and give the scan ports' budgets in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 17 8 6 11 7 13 38

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
     - Description
   * - ``core_clk``
     - 1
     - in
     -
     - west
     -
     - Core clock, 1.40 GHz
   * - ``fab_clk``
     - 1
     - in
     -
     - west
     -
     - Fabric clock, 500 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - 1
     - in
     - ``core_clk``
     - west
     - 300 ps in
     - Core reset, active low, synchronous
   * - ``fab_rst_n``
     - 1
     - in
     - ``fab_clk``
     - west
     - 1.0 ns in
     - Fabric reset, active low, synchronous
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``core_clk``
     - south
     - 300 ps in
     - Input beat valid
   * - ``s_axis_tready``
     - 1
     - out
     - ``core_clk``
     - south
     - 300 ps out
     - Block takes the beat
   * - ``s_axis_tuser``
     - 1
     - in
     - ``core_clk``
     - south
     - 300 ps in
     - First beat of a frame
   * - ``s_axis_tlast``
     - 1
     - in
     - ``core_clk``
     - south
     - 300 ps in
     - Last beat of a row
   * - ``s_axis_tdata``
     - 24
     - in
     - ``core_clk``
     - south
     - 300 ps in
     - Two pixels, the left one in ``[11:0]``
   * - ``m_axis_tvalid``
     - 1
     - out
     - ``core_clk``
     - south
     - 285 ps out
     - Output beat valid
   * - ``m_axis_tready``
     - 1
     - in
     - ``core_clk``
     - south
     - 320 ps in
     - Sink takes the beat
   * - ``m_axis_tuser``
     - 1
     - out
     - ``core_clk``
     - south
     - 285 ps out
     - First beat of a frame's results
   * - ``m_axis_tlast``
     - 1
     - out
     - ``core_clk``
     - south
     - 285 ps out
     - Last beat of an output row
   * - ``m_axis_tdata``
     - 96
     - out
     - ``core_clk``
     - south
     - 285 ps out
     - Two pixels of each of four kernels
   * - ``hsel``
     - 1
     - in
     - ``fab_clk``
     - west
     - 1.0 ns in
     - Slave select
   * - ``haddr``
     - 14
     - in
     - ``fab_clk``
     - west
     - 1.0 ns in
     - Byte address
   * - ``htrans``
     - 2
     - in
     - ``fab_clk``
     - west
     - 1.0 ns in
     - Transfer type
   * - ``hwrite``
     - 1
     - in
     - ``fab_clk``
     - west
     - 1.0 ns in
     - Write when 1
   * - ``hsize``
     - 3
     - in
     - ``fab_clk``
     - west
     - 1.0 ns in
     - Transfer size, only 2 (32 bits) is accepted
   * - ``hwdata``
     - 32
     - in
     - ``fab_clk``
     - west
     - 1.0 ns in
     - Write data, in the data phase
   * - ``hready``
     - 1
     - in
     - ``fab_clk``
     - west
     - 1.0 ns in
     - The bus's previous transfer has completed
   * - ``hreadyout``
     - 1
     - out
     - ``fab_clk``
     - west
     - 1.0 ns out
     - This slave's transfer completes
   * - ``hresp``
     - 1
     - out
     - ``fab_clk``
     - west
     - 1.0 ns out
     - ERROR when 1
   * - ``hrdata``
     - 32
     - out
     - ``fab_clk``
     - west
     - 1.0 ns out
     - Read data
   * - ``irq``
     - 1
     - out
     - ``fab_clk``
     - west
     - 1.0 ns out
     - Interrupt, level, active high
   * - ``scan_en``
     - 1
     - in
     -
     - west
     - static
     - Scan shift enable, 0 in ``func`` and 1 in ``shift``
   * - ``scan_in``
     - 39
     - in
     - chain's clock
     - west
     - 1.0 ns in ``shift``
     - One input per scan chain
   * - ``scan_out``
     - 39
     - out
     - chain's clock
     - west
     - 1.0 ns in ``shift``
     - One output per scan chain

Input stream
------------

A beat is transferred at a rising edge of ``core_clk`` at which
``s_axis_tvalid`` and ``s_axis_tready`` are both 1. The block never waits for
``s_axis_tvalid`` before it raises ``s_axis_tready``, and you may leave gaps
of any length between beats.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Meaning
   * - ``s_axis_tdata[11:0]``
     - Padded column ``2b`` of the row, for beat ``b``
   * - ``s_axis_tdata[23:12]``
     - Padded column ``2b + 1``
   * - ``s_axis_tuser``
     - 1 on the first beat of a frame
   * - ``s_axis_tlast``
     - 1 on the last beat of each row

Frames follow the Bagan-SPU specification, section Data formats and
arithmetic. Anything else is malformed input, handled as that
specification's section Malformed input states. ``s_axis_tready`` is low in
these cases.

- After a core reset, as section Resets below gives.
- In the row gap of every row when you send without pause, 2 cycles a row
  in steady streaming (Bagan-SPU specification, section Line pools).
- While the pipeline holds for an output stall, once the skid buffer is
  full.
- While a row narrower than the bubble-free width waits for its phase sets
  (Bagan-SPU specification, section Narrow stripes).
- While a frame's first beat waits for the last row start of the previous
  frame to be reported, up to 5 cycles at a frame boundary (Bagan-SPU
  specification, section Token and swap rules).

Output stream
-------------

A beat is transferred at a rising edge of ``core_clk`` at which
``m_axis_tvalid`` and ``m_axis_tready`` are both 1. Once ``m_axis_tvalid``
is 1, the block holds it and the beat until the beat is transferred or a
core reset starts.
Output beat ``m`` of output row ``y`` carries pixels ``x = 2m`` and
``x = 2m + 1`` of that row for all four kernels.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - ``m_axis_tdata`` bits
     - Tile
     - Kernel
     - Pixel
   * - ``[11:0]``
     - 0
     - 0
     - ``x = 2m``
   * - ``[23:12]``
     - 1
     - 0
     - ``x = 2m + 1``
   * - ``[35:24]``
     - 2
     - 1
     - ``x = 2m``
   * - ``[47:36]``
     - 3
     - 1
     - ``x = 2m + 1``
   * - ``[59:48]``
     - 4
     - 2
     - ``x = 2m``
   * - ``[71:60]``
     - 5
     - 2
     - ``x = 2m + 1``
   * - ``[83:72]``
     - 6
     - 3
     - ``x = 2m``
   * - ``[95:84]``
     - 7
     - 3
     - ``x = 2m + 1``

A frame of ``W x H`` padded pixels gives ``H - 4`` output rows of
``(W - 4)/2`` beats. ``m_axis_tuser`` is 1 on the first beat of the frame's
first output row and ``m_axis_tlast`` on the last beat of every output row.
``m_axis_tvalid`` may be 0 between any two beats. The Bagan-SPU
specification, section Latency, gives the edges from an input beat to the
output beat that it completes.

You may lower ``m_axis_tready`` at any time and for any length, and you may
wait for ``m_axis_tvalid`` before you raise it. No beat is lost or repeated.
The pipeline stops on the fourth edge after the first edge at which a beat
waits, and its FIFO takes the results still in flight (Bagan-SPU
specification, section Stall and hold).

Host port
---------

A transfer is accepted at a rising edge of ``fab_clk`` at which
``fab_rst_n``, ``hsel``, ``hready`` and ``htrans[1]`` are 1 and the block's
own ``hreadyout`` is 1. That last condition always holds on an AHB-Lite bus,
right after a fabric reset too, because ``hreadyout`` is 0 only in the
block's own data phases, when ``hready`` is 0 too. Its data phase
follows, and it ends at the edge at which ``hreadyout`` is 1. The block has
no burst or protection inputs, so it decodes every NONSEQ and SEQ transfer
from ``haddr`` alone. The wait states below hold for every transfer except
one taken at the edge that ends a fabric reset or the edge after it, which
first waits for the block's logic to leave its reset (see Resets).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Transfer
     - Response
   * - ``hsel`` = 0, or ``htrans`` IDLE or BUSY
     - OKAY without wait states, no effect
   * - 32-bit access (``hsize`` = 2, ``haddr[1:0]`` = 0) to a register
     - OKAY. A write has no wait state and a read has one.
   * - 32-bit access to the COEF window
     - Wait states until the core side acknowledges, then OKAY. ERROR while
       the fabric side sees the core in reset (see Resets).
   * - Write to ID or STATUS
     - OKAY, the write is ignored
   * - ``hsize`` other than 2
     - ERROR
   * - ``haddr[1:0]`` other than 0
     - ERROR
   * - Address outside the map
     - ERROR

An ERROR takes two cycles, with ``hresp`` = 1 in both and ``hreadyout`` = 0
in the first. A transfer that ends with ERROR changes no register. Only a
COEF write cut by a core reset can end with ERROR and still have written its
word (see Resets). A
register write takes effect at the end of its data phase, so a read that
follows it returns the new value. A register read returns the value that
the register holds in the cycle after the edge that decodes its address
phase. An EVENTS bit or ``cfg_busy`` that changes at a later edge shows at
the next read. ``hrdata`` is valid only in the last cycle of an OKAY read.

A COEF write takes 5 wait states and a COEF read 6 when the crossing is
idle. A COEF access that follows another one at once also waits while the
previous handshake returns, and takes 5 to 7 wait states for a write and 6
to 8 for a read. These counts come from RTL simulation and depend on the
phase of the two clocks. A row load that is reading the banks delays an
access by at most ``P`` ``core_clk`` cycles (4.3 ns in nona), which can add
up to 3 wait states.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 18 38

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ID
     - RO
     - 0xBA6A5011
     - Block identity
   * - 0x0004
     - MODE
     - RW
     - 0x00000000
     - Color filter mode
   * - 0x0008
     - ORIGIN
     - RW
     - 0x00000000
     - Phase origin
   * - 0x000C
     - STATUS
     - RO
     - 0x00000000
     - Core and configuration state
   * - 0x0010
     - EVENTS
     - W1C
     - 0x00000000
     - Sticky event flags
   * - 0x0014
     - IRQ_EN
     - RW
     - 0x00000000
     - Interrupt enables
   * - 0x0018 to 0x1FFF
     -
     -
     -
     - Unmapped, ERROR
   * - 0x2000 to 0x3FFF
     - COEF
     - RW
     - Kept
     - Coefficient window onto the four banks

Reserved bits read as 0 and ignore writes. Every register resets with
``fab_rst_n``, and ``core_rst_n`` leaves them unchanged.

ID
~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 20 44

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 31:0
     - ``id``
     - RO
     - 0xBA6A5011
     - Identifies Bagan-SPU

MODE
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 10 54

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 1:0
     - ``cfa``
     - RW
     - 0
     - 0 Bayer (``P`` = 2), 1 quad (``P`` = 4), 2 nona (``P`` = 6). A
       write of 3 leaves the field unchanged.
   * - 31:2
     -
     - RO
     - 0
     - Reserved

Every MODE write starts a transfer of MODE and ORIGIN to the core, also a
write of 3, which then carries the unchanged values.

ORIGIN
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 10 54

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 2:0
     - ``origin_x``
     - RW
     - 0
     - Horizontal phase of output pixel ``(0, 0)``, taken modulo ``P``
       when a frame starts
   * - 7:3
     -
     - RO
     - 0
     - Reserved
   * - 10:8
     - ``origin_y``
     - RW
     - 0
     - Vertical phase of output pixel ``(0, 0)``, taken modulo ``P`` when a
       frame starts
   * - 31:11
     -
     - RO
     - 0
     - Reserved

Every ORIGIN write starts a transfer of MODE and ORIGIN to the core.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 10 54

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0
     - ``core_ready``
     - RO
     - 0
     - 1 when the fabric side sees the core out of reset and the mode and
       origin transfer that follows the last reset of either domain has
       completed
   * - 1
     - ``cfg_busy``
     - RO
     - 0
     - 1 while a mode and origin transfer is in flight or waiting behind
       one, and from when the fabric side sees a core reset until the
       transfer that follows that reset completes
   * - 31:2
     -
     - RO
     - 0
     - Reserved

A mode and origin transfer starts after every MODE or ORIGIN write, after
the fabric reset ends and after the core leaves reset. A write during a
transfer keeps ``cfg_busy`` at 1, and one more transfer then carries the
latest values. When ``cfg_busy`` returns to 0 the core holds the values of
the last write, and the next frame that starts uses them. With the crossing
idle, the core's registers take a written value 5.2 to 7.1 ns after the
write's address phase (RTL simulation), and ``cfg_busy`` returns to 0 five
or six ``fab_clk`` cycles after it.

EVENTS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 10 54

   * - Bits
     - Field
     - Access
     - Reset
     - Set when
   * - 0
     - ``sof``
     - W1C
     - 0
     - A beat with TUSER started a frame, including a single-beat first
       row that is dropped as narrow
   * - 1
     - ``err_sof``
     - W1C
     - 0
     - TUSER came on a beat that is not the first of a row
   * - 2
     - ``err_row``
     - W1C
     - 0
     - A row was shorter or longer than the frame's first row, or a first
       row was wider than 2,048 pixels
   * - 3
     - ``err_narrow``
     - W1C
     - 0
     - A frame's first row was narrower than 8 pixels
   * - 4
     - ``err_short``
     - W1C
     - 0
     - A frame ended with fewer than 5 complete rows, seen at the next
       TUSER
   * - 5
     - ``err_mode``
     - W1C
     - 0
     - A MODE write with ``cfa`` = 3 ended with OKAY (revision 1.5.1)
   * - 31:6
     -
     - RO
     - 0
     - Reserved

Each bit stays 1 until you write 1 to it. Writing 0 has no effect. An event
sets its bit 4.7 to 6.7 ns after the ``core_clk`` edge that sets its pending
bit on the core side, and ``irq`` follows one ``fab_clk`` cycle later. For an
input error that edge is 2 ``core_clk`` edges after the offending beat's
transfer, and for ``sof`` 1 edge after the TUSER beat leaves the skid
buffer. Repeated events of one kind set the bit once, and two events one core
cycle apart still set it. The Bagan-SPU specification, section Malformed
input, gives each error's outcome.

``err_mode`` is set at the ``fab_clk`` edge that ends the MODE write's data
phase, the edge at which the write takes effect, and ``irq`` follows at the
next edge. A MODE write that ends with ERROR sets nothing. The write of 3 is
otherwise handled as before: ``cfa`` keeps its value and a mode and origin
transfer starts. The bit is set and cleared only by register writes on the
host port, which take effect one at a time, so no edge both sets and clears
it. A MODE write of 3 followed by a write of 1 to bit 5 leaves the bit 0, and
the other order leaves it 1. A MODE write that waits past a fabric reset
(see Resets) sets the bit once it completes with OKAY.

IRQ_EN
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 10 54

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 5:0
     - ``enable``
     - RW
     - 0
     - Bit ``n`` lets EVENTS bit ``n`` raise ``irq``. Bit 5 is present from
       revision 1.5.1.
   * - 31:6
     -
     - RO
     - 0
     - Reserved

``irq`` is ``|(EVENTS & IRQ_EN)``, registered, so it follows a change of
either register at the next ``fab_clk`` edge. You clear it by writing 1 to
the pending EVENTS bits.

Revisions
~~~~~~~~~

Revision 1.5.1 adds EVENTS bit 5 and IRQ_EN bit 5 as a metal-only change of
release 1.5, with the same pins, abstract and ID. To tell the two apart,
write 0x20 to IRQ_EN and read it back. Revision 1.5.1 returns bit 5 as 1,
where release 1.5 returns 0. Write IRQ_EN again afterwards with the enables
that you want.

COEF window
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``haddr`` bits
     - Field
     - Meaning
   * - 13
     -
     - 1 for the window
   * - 12:11
     - ``bank``
     - Bank ``k``, serving kernel ``k``
   * - 10:5
     - ``word``
     - Word ``8 * phase_y + phase_x`` (0 to 63)
   * - 4:2
     - ``slice``
     - Bits ``[32s+31 : 32s]`` of the 256-bit word

Each bank has one staging word for slices 0 to 6. A write to slice 0 to 6
writes that slice of the staging word, whatever the word address. A write to
slice 7 writes the staging word's slices 0 to 6 and bits ``[25:0]`` of its
own data as one word to the bank at slice 7's word address, with bits
``[255:250]`` written as 0, and its data phase ends after that bank write.
Bits ``[31:26]`` of a slice 7 write are ignored. A read returns the slice of
the bank word, never of the staging word, so bits ``[31:26]`` of slice 7
read as 0. Bank contents and staging words survive both resets, and their
contents after power-up and after a scan test are unknown.

To program a word, write its slices 0 to 6 in any order and then slice 7.
Do not write another word of the same bank in between. Words of different
banks may be written in any interleaving. The Bagan-SPU specification,
section Data formats and arithmetic, gives the tap layout.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Line pool read and write of one word
     - They never share an edge. The read of the old row comes first, the
       write of the new row follows, and every later read returns the new
       row. Nothing of this is visible at the ports, and results stay
       bit-exact under any stall pattern.
   * - Loader and host on one bank
     - The loader goes first and the host access waits while a load reads
       the banks. No load mixes old and new words. A committed word is
       first used by the first load that starts after the commit.
   * - Host writes to two words of one bank, interleaved
     - Slice 7 commits whatever slices the bank's staging word holds, at
       slice 7's word address.
   * - Host read of a word that is being written
     - The old word until slice 7's write has ended, the new word after.
   * - Coefficient write during a frame
     - Each output row uses, for each phase, either the whole old or the
       whole new word. Once a row uses the new word, every later row does.
       If the last input beat transferred before slice 7's write ends
       belongs to padded row ``r``, output row ``r - 2`` and every later
       row use the new word, or from row 1 when ``r`` is below 4. Output
       row 0 is loaded during the fill rows, so a write that ends in padded
       rows 0 to 3 can leave row 0 with the old word.
   * - MODE or ORIGIN write during a frame
     - The frame in progress keeps the values that it latched at its
       TUSER. The next frame uses the values that the core holds when its
       TUSER beat leaves the skid buffer, so wait for ``cfg_busy`` = 0
       before you send its first beat. The order of MODE and ORIGIN writes
       is free.
   * - EVENTS write of 1 at the edge at which that event arrives
     - The bit stays 1.
   * - Register access during a core reset
     - Ends as usual. A MODE or ORIGIN value written then reaches the core
       with the transfer that follows the core reset.
   * - COEF access during a core reset
     - ERROR from the time the fabric side sees the core reset, 2 to 4 ns
       after edge A, until it sees the core up again, 18 ``core_clk``
       cycles after edge R plus 2 to 4 ns. An access in progress when the
       reset starts ends with ERROR, or with OKAY if its acknowledge reached
       the fabric side first. After OKAY a write is done. After ERROR the
       addressed word holds its whole old or whole new value. Once
       ``STATUS.core_ready`` reads 1, no access gets ERROR.
   * - AHB transfers during and right after a fabric reset
     - See Resets below.
   * - A reset of the core domain alone
     - Every input beat and result in flight is discarded. The output row
       in progress ends without TLAST. The registers keep their values, and
       the first frame after the reset uses them. Bank contents are kept.
   * - A reset of the fabric domain alone
     - The registers return to their reset values and ``irq`` falls. The
       frame in progress continues with its latched values, and the next
       frame uses Bayer with origin 0 unless you write MODE and ORIGIN
       first. Events that the core raises while the fabric is in reset are
       held and set their EVENTS bits after it. An event already on its way
       when the reset starts may be lost. A COEF write cut by the reset
       leaves the word whole, old or new. A COEF access after the reset
       waits until the fabric side has settled, then completes.
   * - Both resets together
     - Each port follows its own domain's rows below. ``s_axis_tready``
       stays 0 until the fabric reset has ended and its transfer has
       reached the core.
   * - Malformed input
     - The beats are accepted, the EVENTS bit is set, and the outcome is
       as the Bagan-SPU specification, section Malformed input, gives. The
       next good frame is bit-exact.
   * - Output stall during input
     - The order is free. The input stops through ``s_axis_tready`` once
       the skid buffer is full, and no beat is lost on either stream.

Resets
------

Edge A is the first ``core_clk`` edge at which ``core_rst_n`` is sampled
low, and edge R the first at which it is sampled high again. Edges FA and FR
are the same for ``fab_rst_n`` on ``fab_clk``. The minimum length of each
reset is in the Bagan-SPU specification, section Minimum reset lengths.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Port
     - Core reset
     - Fabric reset
   * - ``s_axis_tready``
     - 0 after A. After R it stays 0 until the core has left its internal
       reset and taken the first mode and origin transfer after R, and
       rises at the next edge. With the fabric out of reset this is 27.0 to
       29.7 ns after R, depending on the phase of the clocks.
     - Not affected
   * - ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``
     - 0 after A, until the first result of a new frame
     - Not affected
   * - ``m_axis_tdata``
     - Undefined while ``m_axis_tvalid`` is 0
     - Not affected
   * - ``hreadyout``
     - Not affected, except for the ERROR of a COEF access
     - 1 after FA and through the reset. After FR it is 0 only in the block's
       own data phases, and a transfer taken at FR or FR + 1 holds it 0
       until FR + 2 at least.
   * - ``hresp``
     - Not affected, except for the ERROR of a COEF access
     - 0 after FA
   * - ``irq``
     - Not affected. Events raised by the core before the reset that have
       not reached EVENTS may be lost.
     - 0 after FA, then follows EVENTS and IRQ_EN, both reset

Transfers around the resets end as follows.

- A beat transferred at edge A is discarded with the rest of the frame. No
  beat is transferred after A until ``s_axis_tready`` rises. After a core
  reset the block discards beats until the next TUSER, without an event.
- An output beat transferred at edge A is complete. The beats still in the
  FIFO are discarded.
- An AHB transfer whose data phase is in progress at FA is abandoned. Its
  data phase ends OKAY at FA + 1, because ``hreadyout`` is 1 from FA, and a
  COEF write cut this way leaves the word whole, old or new. Transfers at
  edges FA to FR - 1 are ignored and end OKAY without wait states, as the
  master drives IDLE during its reset.
- The block takes a transfer at every edge from FR on, whichever slave
  drives ``hready``. A transfer taken at FR or FR + 1 finds the block's logic
  still in its reset pipeline. It is held with ``hreadyout`` low and decoded
  at FR + 2 as if it had arrived then. A register write then ends OKAY at
  FR + 3, and a register read or an ERROR ends at FR + 4. A COEF access
  starts its handshake when the fabric side has settled, at FR + 6 with the
  core up, and ends as one whose address phase came at FR + 5 would: with
  the crossing idle, a write at FR + 11 and a read at FR + 12. While the
  fabric side sees the core in reset, as after both resets together, it
  ends with ERROR at FR + 4.
- A transfer taken at FR + 2 or later ends as section Host port gives.
- ``hreadyout`` is 1 during the fabric reset, as the AMBA 3 AHB-Lite
  Protocol Specification asks of every slave.
- A COEF access in progress at edge A ends with ERROR or, if its
  acknowledge reached the fabric side before the fabric side saw the
  reset, with OKAY. After ERROR a write may or may not have been done,
  and the word is whole either way.
