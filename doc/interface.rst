=========================
Tree aggregator interface
=========================

The tree aggregator takes two streams on the core clock, left luma and matching costs, and sends one stream of
disparities back. Its registers sit on an APB3 port with a clock of its own. This document specifies everything that
can be seen at the ports and registers, in enough detail to verify the block from it. How the block works inside is
described in *Tree aggregator specification*, which this document cites for the derivations of the builder's worst
case B_MAX and the tile latency LAT.

A tile is 16x16 pixels, numbered in raster order within the tile, p = 16 row + column. Tiles follow one another in
the same order on both input streams and on the output. Disparity d runs from 0 to 95.


Ports
=====

All stream ports are timed on ``clk``. APB ports are timed on ``pclk``. A signal is sampled on the rising edge of its
clock.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 891 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``cost_valid``
     - in
     - 1
     - ``clk``
     - a cost beat is offered
   * - ``cost_ready``
     - out
     - 1
     - ``clk``
     - the block takes the beat offered
   * - ``cost_data``
     - in
     - 64
     - ``clk``
     - eight 8-bit costs, lane i in bits 8i+7:8i
   * - ``luma_valid``
     - in
     - 1
     - ``clk``
     - a luma beat is offered
   * - ``luma_ready``
     - out
     - 1
     - ``clk``
     - the block takes the beat offered
   * - ``luma_data``
     - in
     - 32
     - ``clk``
     - four 8-bit pixels, the leftmost in bits 7:0
   * - ``disp_valid``
     - out
     - 1
     - ``clk``
     - a disparity word is sent, with no ready
   * - ``disp_data``
     - out
     - 16
     - ``clk``
     - disparity in bits 6:0, confidence margin in bits 15:7
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, asserted asynchronously
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - APB3 select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - APB3 enable, high in the access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - 1 for a write
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - the access phase completes
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - the completing access is in error
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional use
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

The outputs ``disp_valid``, ``disp_data``, ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` come from registers.
``cost_ready`` and ``luma_ready`` come from registers too, but fall at once with ``rst_n``, and ``apb_pready`` falls
at once with ``presetn``.


Cost stream
===========

Beat order
----------

A tile takes 3,072 cost beats. They come pair by pair, k = 0 to 5, and within a pair pixel by pixel in raster order,
two beats per pixel. Beat 0 of a pixel holds the even slice 2k, disparities 16k to 16k+7. Beat 1 holds the odd slice
2k+1, disparities 16k+8 to 16k+15. Lane i of a beat sits in bits 8i+7:8i, so disparity d is lane d mod 8 of slice
d / 8.

.. list-table::
   :header-rows: 1

   * - Beat within the tile
     - Pair
     - Pixel
     - Disparities
   * - 0
     - 0
     - 0
     - 0 to 7
   * - 1
     - 0
     - 0
     - 8 to 15
   * - 2
     - 0
     - 1
     - 0 to 7
   * - 511
     - 0
     - 255
     - 8 to 15
   * - 512
     - 1
     - 0
     - 16 to 23
   * - 3,071
     - 5
     - 255
     - 88 to 95

There is no framing signal. The block counts beats from the end of a core reset, so the first beat accepted after a
reset is beat 0 of a tile, and the source must never drop or repeat a beat.

Flow control
------------

A beat is accepted in a cycle in which both ``cost_valid`` and ``cost_ready`` are 1. The block takes one beat per
cycle when the stream keeps pace. ``cost_ready`` is 0 only in these cases:

- during a core reset and for at most 8 cycles after ``rst_n`` rises,
- in each cycle of the wrong phase while the next beat is the last beat of a pair (beat 511 of the pair), whether or
  not it is offered, as described next,
- while the next beat is the last beat of a pair (beat 511 of the pair), whether or not it is offered, and both raw
  cost buffers are full, until the upward pass has finished its slot of 512 cycles, which holds the stream back only
  after a tree was late.

The source must hold a refused beat with ``cost_valid`` at 1 and unchanged data, as for any valid and ready stream.

Phase rule
----------

The core keeps a free-running phase bit and accepts the last beat of each pair in one phase only. While the next beat
is that beat, ``cost_ready`` is 0 in every cycle of the other phase, whether or not the beat is offered, so a beat
offered in the other phase is accepted in the next cycle if it is still offered. The phase cannot be seen from
outside, so a source must always allow for this single cycle. A stream without gaps is refused at most once after a
reset, and then never again. A gap of an odd number of cycles costs one more cycle at the end of its pair. No other
beat is refused because of the phase.


Luma stream
===========

Beat order
----------

A tile takes 64 luma beats in raster order. Beat b holds pixels 4b to 4b+3, with pixel 4b in bits 7:0 and pixel
4b+3 in bits 31:24. Tiles follow one another without framing, counted from the end of a core reset, in the same order
as the cost tiles.

Flow control
------------

``luma_ready`` is 1 when an edge list buffer is free and the input can take a beat. The input writes one edge list
word per pixel, so it takes at most one beat in four cycles. After an accepted beat ``luma_ready`` is 0 for at least
the next three cycles, and the last beat of a tile comes at least 252 cycles after its first. The block holds at most two tiles of luma that it
has not yet built into trees, and ``luma_ready`` stays 0 while both edge list buffers are in use.

Luma lead rule
--------------

The sequencer decides to start a tile's first pair in the cycle of that pair's last cost beat, 511 cycles after the
tile's first cost beat at full rate, so the tree must be finished at an edge before the one that accepts pair 0's last
cost beat. A source meets this when the last luma beat of tile n is accepted at least B_MAX - 510 = 2,048 cycles
before the first cost beat of tile n. B_MAX = 2,558 cycles is the builder's worst case from a tile's last luma beat to
its finished tree, derived in the specification, section Tree builder, under Worst case. For example, with the last
luma beat at edge L and the first cost beat at edge L + 2,048, a worst-case tree is finished at edge L + 2,558, one
edge before pair 0's last beat is accepted at L + 2,559. With the cost stream at full rate, the rule asks that each
tile's luma be complete within 3,582 - B_MAX = 1,024 cycles after the first cost beat of the previous tile, and an
edge list buffer is always free by then. The first tile after a reset needs its luma the same 2,048 cycles ahead of
its costs.

Luma that comes later is still correct. The upward pass then waits for the tree, the cost stream runs on into the free
raw cost buffer, and ``cost_ready`` falls once both raw cost buffers are full. The latency counted from the last cost
beat of the tile does not change. Costs that arrive before any luma of their tile never deadlock the block.


Disparity stream
================

For every tile the block sends a burst of 256 words, one per cycle with ``disp_valid`` at 1 in 256 consecutive
cycles, in raster order from pixel 0 to pixel 255. There is no ready, so the receiver must take every word. Bursts of
different tiles never overlap, and their first words are at least 3,072 cycles apart.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits of ``disp_data``
     - Content
   * - 6:0
     - disparity, 0 to 95, the lowest d that has the lowest aggregated cost
   * - 15:7
     - confidence margin, min(second - best, 511), where the second cost is the lowest over the other 95 disparities

When two disparities tie for the lowest cost, the lower one wins and the margin is 0. For example disparity 37 with a
margin of 12 is sent as 0x0625. The aggregated costs are specified bit by bit in the arithmetic section of the
specification. Between bursts ``disp_data`` keeps the last word sent, and it is 0 from a core reset until the first
word after it.

Latency
-------

If the last cost beat of a tile is accepted at clock edge t, the first word of the tile's burst has ``disp_valid`` at
1 at edge t + LAT, with LAT = 1,047 cycles. LAT is a constant of the design, derived in the specification, section
Aggregation core, under Latency, and it stays within the required bound of 1,088. It does not depend on gaps in either
input stream, on refused beats or on the timing of the luma.


APB registers
=============

The registers follow APB3 on ``pclk``. An access has a setup phase (``apb_psel`` 1, ``apb_penable`` 0) and one or
more access cycles (``apb_psel`` and ``apb_penable`` 1), and it completes in the access cycle in which ``apb_pready``
is 1. Address bits 11:2 are decoded and bits 1:0 are ignored. Read data reflects the registers at the clock edge that
ends the setup phase. ``apb_pready`` is 1 in every access cycle, with no wait state, except for the commit wait below
and while the APB side is in reset.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 14 44

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x54410100
     - block identifier 0x5441 in bits 31:16, version 0x0100 in bits 15:0
   * - 0x004
     - CONTROL
     - WO, reads 0; bit 1 RW in ECO C
     - 0; 0x00000002 in ECO C
     - bit 0 COMMIT, bit 1 ROUNDING in ECO C
   * - 0x008
     - STATUS
     - RO, bit 8 W1C in ECO B
     - 0
     - bit 0 COMMIT_BUSY, bit 1 CORE_BUSY, bit 8 SATURATION
   * - 0x00C
     - TREE_CYCLES
     - RO
     - 0
     - bits 11:0 tree time, bits 31:16 tree count
   * - 0x100 + 4i, i = 0 to 7
     - SIM_TABLE_i
     - RW
     - see below
     - similarity entries 4i to 4i+3, entry 4i in bits 7:0

Bits not named read 0. The reset value of entry w is 255 - 8w, which gives these words:

.. list-table::
   :header-rows: 1

   * - Register
     - Offset
     - Reset value
   * - SIM_TABLE_0
     - 0x100
     - 0xE7EFF7FF
   * - SIM_TABLE_1
     - 0x104
     - 0xC7CFD7DF
   * - SIM_TABLE_2
     - 0x108
     - 0xA7AFB7BF
   * - SIM_TABLE_3
     - 0x10C
     - 0x878F979F
   * - SIM_TABLE_4
     - 0x110
     - 0x676F777F
   * - SIM_TABLE_5
     - 0x114
     - 0x474F575F
   * - SIM_TABLE_6
     - 0x118
     - 0x272F373F
   * - SIM_TABLE_7
     - 0x11C
     - 0x070F171F

Fields
------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Field
     - Bits
     - Meaning
   * - CONTROL.COMMIT
     - 0
     - Writing 1 copies the eight SIM_TABLE registers and sends the copy to the core, where it becomes the pending
       table. Writing 0 does nothing.
   * - CONTROL.ROUNDING
     - 1
     - In the base, ECO A and ECO B revisions reserved, reads 0. In the ECO C revision the rounding of the weighted
       products, 1 to round to nearest and 0 to truncate, taken only by a write with COMMIT at 1 and sent to the
       core with the table, as given under "Rounding". Reset value 1.
   * - STATUS.COMMIT_BUSY
     - 0
     - 1 from the commit write until the handshake with the core has returned to idle.
   * - STATUS.CORE_BUSY
     - 1
     - 1 while the core holds a tile, from the tile's first accepted cost beat to the last word of its burst. It is
       synchronized from ``clk`` and so lags the core by up to three ``pclk`` cycles.
   * - STATUS.SATURATION
     - 8
     - In the base and ECO A revisions reserved, reads 0, and writing 1 to it is ignored. In the ECO B revision a
       sticky bit that is set when a sum of either aggregation pass saturates and cleared by writing 1, as given
       under "Saturation status". With 8-bit costs on a 256-node tile it is never set.
   * - TREE_CYCLES, tree time
     - 11:0
     - Cycles of ``clk`` from the last luma beat of the most recent tile to its finished tree, saturating at 4,095.
   * - TREE_CYCLES, tree count
     - 31:16
     - Trees built since the last core reset, modulo 65,536.

TREE_CYCLES is updated within 4 ``pclk`` cycles after each tree finishes, with both fields from the same tree.

While ``pclk`` is stopped TREE_CYCLES waits. When ``pclk`` runs again it takes the value of the latest tree within 4
``pclk`` cycles, with one exception. If ``pclk`` stopped before the third ``pclk`` edge after an update of
TREE_CYCLES, the trees that finished while it was stopped never show, and TREE_CYCLES next changes with the first
tree that finishes at least three ``pclk`` cycles after ``pclk`` has started again. A tree that finishes within about
one ``clk`` cycle of the edge at which TREE_CYCLES takes the latest value after a stop can give a word whose bits come
from two trees. A tree that finishes after that edge, while the handshake of the value just taken is still closing,
may never show. That handshake closes about three ``pclk`` cycles and three ``clk`` cycles after the edge, and until
then a new tree raises its request for one ``clk`` cycle only, which the APB side sees only if a ``pclk`` edge takes
it. TREE_CYCLES then keeps the value taken until the next tree. With ``pclk`` running, trees finish too far apart for
this to happen.

Errors
------

An access completes with ``apb_pslverr`` at 1 when its address is not in the map (0x010 to 0x0FC and 0x120 to 0xFFC),
when it writes to ID or TREE_CYCLES, or when it writes to STATUS with bit 8 of the data at 0. A write to STATUS with
bit 8 at 1 completes without error. It changes nothing in the base and ECO A revisions and clears SATURATION in the
ECO B revision. A read in error returns 0, and a write in error changes nothing. Reads of CONTROL complete without
error and return 0, or in the ECO C revision ROUNDING in bit 1 and 0 in every other bit. ``apb_pslverr`` is 0 in
every other cycle.


Similarity table commit
=======================

Writes to SIM_TABLE change only the registers on the APB side. A table reaches the core only through a commit.

1. Software writes the SIM_TABLE registers it wants to change, then writes 1 to CONTROL.COMMIT.
2. In the cycle that this write completes, the eight registers are copied into a held table and COMMIT_BUSY is set.
   In the ECO C revision ROUNDING takes bit 1 of the write data in the same cycle.
3. The copy crosses to the core by a four-phase request and acknowledge, and the core writes it into its pending
   table as soon as it sees the request.
4. COMMIT_BUSY returns to 0 once the handshake is back at idle. While ``clk`` runs and the core is not in reset this
   takes at most 8 ``pclk`` cycles.

A COMMIT write while COMMIT_BUSY is 1 waits with ``apb_pready`` at 0 until COMMIT_BUSY has returned to 0, and then
completes and takes effect as in step 2, with the SIM_TABLE registers as they are in its completing cycle. Software
that must not stall the bus reads COMMIT_BUSY first.

Which tile uses a table
-----------------------

Each tile is aggregated with one whole table, the pending table at the moment the upward pass starts the tile's first
pair.

For a commit whose write completes at time c, a tile whose tree is ready in time uses the new table if the last beat
of its pair 0 is accepted more than 20 ``clk`` cycles after c, and the old table if that beat is accepted more than 20
cycles before c. Within 20 cycles either table may be used, but never a mix of the two. The window holds because the
upward pass takes its table three cycles after that beat, and a committed table reaches the pending table within 6
``clk`` cycles of c. When a tree is late, the same rule holds with the edge at which its tree is finished in place
of that beat.


Rounding
========

This section holds for the ECO C revision, which contains ECO B. Each weighted product of both aggregation passes is

::

   wp(s, x) = floor((s * x + 128 * r) / 256)

where r is the rounding that the tile uses: 1 rounds to nearest, as in ECO A, and 0 truncates, as in the base. The
rounding is set by software in CONTROL.ROUNDING and reaches the core only through a commit, together with the
similarity table.

A write to CONTROL with COMMIT at 1 sets ROUNDING to bit 1 of its data in the cycle in which it completes, which is
the cycle in which the SIM_TABLE registers are copied into the held table. A COMMIT write that waits for
COMMIT_BUSY takes bit 1 of its data when it completes. A write with COMMIT at 0 changes nothing, whatever bit 1
holds. ROUNDING is therefore the rounding of the last commit, or 1 after an APB reset. For example, a write of
0x00000001 commits the table with truncation and a write of 0x00000003 commits it with rounding, and CONTROL then
reads 0x00000000 or 0x00000002.

The rounding crosses to the core with the table, by the same handshake, and the core loads its pending rounding in
the cycle in which it loads the pending table. Each pass copies the rounding with its table, so a tile is
aggregated with one rounding in both passes, the rounding of the commit whose table it uses. The rules of "Which
tile uses a table" hold for the rounding unchanged, with the same window of 20 ``clk`` cycles, and a tile never uses
the table of one commit with the rounding of another. A commit while a tile is in flight does not change that tile,
and every product of a tile uses its rounding, also when the tile follows one with the other rounding right behind
it at full rate.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - ROUNDING and the rounding of tiles
   * - ``presetn`` alone
     - ROUNDING returns to 1, and CONTROL reads 0x00000002. The core keeps its pending rounding and the copies of
       both passes, as it keeps its tables, so tiles keep the rounding last committed until the next commit. A commit
       that the reset meets is given under "Where requests meet", APB reset during a commit.
   * - ``rst_n`` alone
     - The pending rounding and the copies of both passes return to 1 with the tables, so tiles round to nearest
       until the next commit, even though CONTROL still reads the value last committed. A commit after the reset
       applies it again.
   * - both
     - ROUNDING and every copy in the core return to 1, from any state, when the resets fall at the same instant or
       overlap in either order.


Saturation status
=================

This section holds for the ECO B revision. Every addition of both aggregation passes saturates at 65,535, as the
arithmetic section of the specification gives, and SATURATION records that such an addition has saturated on a sum
that belongs to a node since the bit was last cleared. With 8-bit costs on a 256-node tile no such sum exceeds
65,280, so the bit stays 0 for every input that the ports can carry. Only a fault inside the block, such as a
corrupted memory word, can set it, or in simulation a saturation forced inside a pass.

Setting
-------

Each pass keeps a saturation in a flag of its own on ``clk`` until it is cleared. The flags reach SATURATION through
two-flop synchronizers into ``pclk``. The bit is set at most 4 ``pclk`` cycles after the saturation, and every read
whose setup phase ends later returns 1. It then stays 1 until it is cleared or the APB side is reset.

Clearing
--------

A write of 1 to STATUS bit 8 that completes at ``pclk`` edge W clears SATURATION at W, also when a flag would set it
in the same cycle. The write also clears both flags in the core, by a four-phase handshake between the clocks:

1. At W the clear request rises.
2. Two to three ``clk`` cycles after W the core sees the request. For as long as it sees it, it holds both flags
   clear.
3. At W + 2 the acknowledge has come back, and at W + 3 the request falls.
4. Two to three ``clk`` cycles after W + 3 the core sees the request fall and stops clearing the flags.
5. At W + 5 the acknowledge has fallen and the handshake is over.

Until W + 5 no flag can set SATURATION, because a flag seen during the handshake may be older than the write. With
``clk`` at 891 MHz and ``pclk`` at 100 MHz, a saturation has this outcome:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Saturation
     - Outcome
   * - before W + 3
     - cleared with the older ones, it never sets the bit
   * - from W + 3 to 4 ``clk`` cycles after it
     - either cleared or kept
   * - later
     - kept in its flag, it sets SATURATION at W + 6 at the earliest and at most 4 ``pclk`` cycles after the
       saturation

A saturation in a cycle in which the core still sees the request sets its flag all the same, so a saturation that
lasts past step 4 is always kept. A write while a handshake is running clears SATURATION again, and the core then
keeps its flags clear until at least one ``pclk`` cycle after that write. Every saturation before the completion of
the last write is therefore cleared.

These timings need ``clk`` at least twice as fast as ``pclk``, as at the block's clocks (8.9 times). At a ratio
below 2 a second write that meets the acknowledge of the first can end the pending state one ``pclk`` cycle before
the core has cleared its flags, and a saturation older than that write can set the bit. The saturation status
bench sees this at ratios of 1.4 and 1.95 (run record *ECO B tests*).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - SATURATION and the clear
   * - ``rst_n`` alone
     - Both flags are cleared at the second ``clk`` edge after ``rst_n`` falls, and until then they cross ungated.
       A flag set at least one ``pclk`` cycle before that edge sets SATURATION as it would without the reset, and a
       flag set later, up to the first ``clk`` edge after the fall, may set it or be lost. No later saturation counts
       until the passes take a node again. SATURATION otherwise keeps its value, and a read in the first cycle after
       the reset returns it. A handshake in progress finishes normally, because its synchronizers have no reset and
       ``clk`` keeps running.
   * - ``presetn`` alone
     - SATURATION and the clear request return to 0, and the core keeps its flags, unless a write of 1 to bit 8 was
       in its access cycle when ``presetn`` fell. That write takes effect inside although the master may let it go,
       and it clears the flags, so SATURATION stays 0 until a later saturation. Otherwise a flag still held sets the bit
       again at the fourth ``pclk`` edge after ``presetn`` rises, unless a handshake is still finishing, so a read
       that completes at the fifth edge returns 0 and a later read returns 1. A handshake cut short by the reset
       has reached the core, because the request stays up for at least two ``pclk`` cycles, and SATURATION is not
       set until its acknowledge has fallen.
   * - both
     - SATURATION, the request and both flags return to 0, from any state, when the resets fall at the same instant
       or overlap in either order.


Where requests meet
===================

The table gives the outcome wherever two requests meet on one register, table or buffer, or a request meets a reset.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - SIM_TABLE write while a commit is in flight
     - The register changes, and the held table being sent does not. The new value reaches the core with the next
       commit.
   * - COMMIT write while COMMIT_BUSY is 1
     - The write waits with ``apb_pready`` at 0 until the earlier commit has finished, then takes effect with the
       registers as they are when it completes.
   * - Commit while the core is in reset
     - The request waits, and COMMIT_BUSY stays 1 until the core reset has ended and the core has taken the table. A
       second COMMIT write meanwhile waits on the bus for as long.
   * - Core reset during or after a commit
     - The core's pending table returns to the reset table. A commit whose request is still raised when the core
       reset ends is carried out then. The acknowledge crosses to the APB side as 0 from the moment ``rst_n`` falls,
       so the request stays raised unless the APB side had already taken the acknowledge. Any other commit is lost, so
       software commits again after a core reset.
   * - APB reset during a commit
     - The request crosses to the core as 0 from the moment ``presetn`` falls. A core whose synchronizer has already
       taken it copies the table at the third ``clk`` edge after that at the latest and keeps it, so the core's
       pending table holds either the table before the commit or the committed one, never a mix. A commit that the
       core has not seen is lost, and software commits again after the reset. The SIM_TABLE registers return to the
       reset table, and COMMIT_BUSY clears while ``clk`` runs. With ``clk`` stopped, COMMIT_BUSY may read 1 again
       after the reset until ``clk`` runs and the core has ended the handshake, and a COMMIT write waits meanwhile.
       In the ECO C revision the pending rounding holds the rounding before the commit or the committed one. It
       holds 1 with the committed table only when ``clk`` stops after the core's synchronizer has taken the request
       and before the core's copy, and runs again only after ROUNDING has returned to 1 at the second ``pclk`` edge
       after ``presetn`` falls, because ROUNDING has a reset and the held table has none. A copy that meets that edge
       settles to 0 or 1.
   * - Write to CONTROL with COMMIT at 0 (ECO C)
     - Completes without error and changes nothing, ROUNDING included.
   * - COMMIT write while COMMIT_BUSY is 1 (ECO C)
     - ROUNDING keeps its value while the write waits, and takes bit 1 of the write's data when it completes.
   * - Commit of a new rounding between two tiles that run back to back (ECO C)
     - Each tile uses the rounding of the commit whose table it uses, in every product, as given under "Rounding".
   * - Commit while a tile is between the starts of its upward and downward passes
     - No effect on that tile, because its downward pass copies the upward pass's table and not the pending one. The
       next tile uses the new table.
   * - Commit near the start of a tile
     - As given under "Which tile uses a table". No tile mixes two tables.
   * - Read of STATUS while a bit changes
     - Each bit reads either its old or its new value. COMMIT_BUSY and CORE_BUSY are sampled independently.
   * - Read of TREE_CYCLES while a new tree's value arrives
     - Either the old or the new value, both fields from the same tree, except after ``pclk`` has stopped, as given
       under "Fields".
   * - Core reset just after a tree finishes
     - TREE_CYCLES takes that tree's value within 4 ``pclk`` cycles, as without the reset, because a core reset leaves
       the tree's request to the APB side alone. A tree that had not finished when ``rst_n`` fell never shows, and a
       core reset never changes TREE_CYCLES by itself.
   * - Tree that finishes shortly before, during or just after an APB reset
     - An update still on its way when ``presetn`` falls is dropped, and TREE_CYCLES returns to 0. A tree that
       finishes while ``presetn`` is low, or up to the first ``clk`` edge after the second ``pclk`` edge after
       ``presetn`` rises, never shows. A tree that finishes from the third ``clk`` edge after that ``pclk`` edge on
       shows as usual, and one that finishes at the second may do either. TREE_CYCLES reads 0 until the next tree
       that shows, whatever core resets follow.
   * - Last cost beat of a pair offered in the wrong phase
     - Refused for one cycle and accepted in the next, as given under "Phase rule".
   * - Last beat of a pair offered before the previous pair's upward pass has had its slot of 512 cycles
     - Refused until that slot is over, so the raw cost buffer being read is never overwritten.
   * - Cost beats of a tile whose tree is not ready
     - Pair 0 and pair 1 up to its last beat are accepted. That last beat is refused until the upward pass of pair 0,
       which waits for the tree, has had its slot of 512 cycles. LAT is unchanged.
   * - Luma beat while both edge list buffers are in use
     - Refused until the builder releases one.
   * - Write to ID or TREE_CYCLES, a write to STATUS with bit 8 at 0, or any access outside the map
     - Completes with ``apb_pslverr`` at 1 and changes nothing. A read returns 0.
   * - Write to STATUS with bit 8 at 1
     - Completes without error. It changes nothing in the base and ECO A revisions and clears SATURATION in the ECO B
       revision.
   * - Write of 1 to SATURATION in the cycle in which a flag would set it (ECO B)
     - The write wins and SATURATION reads 0. The flag is cleared if its saturation came before W + 3, as given under
       "Saturation status".
   * - Write of 1 to SATURATION while a clear is in progress (ECO B)
     - SATURATION is cleared again, and every saturation before that write is cleared.
   * - Saturation in a ``clk`` cycle in which the core sees the clear (ECO B)
     - The saturation sets its flag.
   * - Clear of SATURATION during a core reset (ECO B)
     - The handshake finishes, the flags stay clear, and SATURATION stays 0 until a later saturation.
   * - APB reset while a clear of SATURATION is in progress (ECO B)
     - As given under "Saturation status", section Resets.
   * - Stream beat offered in the first cycle after ``rst_n`` rises
     - Either refused or accepted correctly as beat 0 of a tile.
   * - APB access under way when ``presetn`` falls, or that starts during or just after an APB reset
     - Waits with ``apb_pready`` at 0 and completes at the fifth ``pclk`` edge after ``presetn`` rises. It completes
       as an access that starts after the reset would, so a COMMIT write that was waiting for COMMIT_BUSY completes
       without error. An access whose access cycle has begun when ``presetn`` falls also takes effect inside at the
       next ``pclk`` edge, whether the master holds it or lets it go. The reset undoes a SIM_TABLE or CONTROL write
       and drops the COMMIT's request, so only a write of 1 to STATUS bit 8 in the ECO B revision shows. It clears
       the core's saturation flags, as given under "Saturation status", section Resets.
   * - APB accesses while the core is in reset
     - Complete normally. CORE_BUSY reads 0 and COMMIT_BUSY as given above.
   * - Core reset during a burst
     - The burst stops within the reset and its remaining words are never sent.

APB transfers are serialized by the protocol, so two register accesses never meet. Both passes share the tree order
buffer and the winner buffer inside the block, and the phase rule is all that this sharing shows at the ports.


Resets
======

Each reset acts on its own domain. The minimum lengths and what each reset does inside are given in the resets section
of the specification.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - While ``rst_n`` is 0
     - After ``rst_n`` rises
   * - ``cost_ready``, ``luma_ready``
     - 0 at once, so no beat is accepted
     - 1 within 8 cycles, when the block can take a beat
   * - ``disp_valid``
     - 0 from the end of the minimum reset length at the latest
     - 0 until the first burst of a tile sent after the reset
   * - APB ports
     - unaffected, and registers keep their values, except that TREE_CYCLES still takes the value of a tree that
       finished before ``rst_n`` fell
     - unaffected

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - While ``presetn`` is 0
     - After ``presetn`` rises
   * - ``apb_pready``
     - 0 at once, so no access completes
     - 1 in access cycles from the fourth ``pclk`` edge after ``presetn`` rises
   * - ``apb_pslverr``, ``apb_prdata``
     - 0 from the second ``pclk`` edge after ``presetn`` falls
     - as given under "APB registers"
   * - stream ports
     - unaffected
     - unaffected

When both resets are applied, falling at the same instant or overlapping in either order, every register returns to
its reset value from any state, and both sides behave as above.
After a core reset both input streams restart at the first beat of a tile. The tile that was in flight is lost, and
any luma or costs that the source had sent for it must be sent again.


Scan
====

``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out`` serve manufacturing test only. They are 0 in functional use.
With ``scan_mode`` at 1 every clock gate is open, and the reset synchronizers are bypassed towards the units and the
ready outputs, though not towards the crossings between the clocks. The block's functional behaviour is then not
specified. In the RTL the scan outputs are tied to 0, and the chains are stitched during layout.
