Chilwa-PTW interface
====================

Chilwa-PTW walks radix trees held in the DRAM of one DDR5-6400 channel. You
name a batch of up to 32 walks with one command. For each walk the block
descends from the tree's root node to the leaf slot that the walk's page index
selects, replaces that slot with the walk's tombstone by a masked 64-bit write,
back-invalidates the written line in the host's caches and then returns a
completion record. A walk that cannot reach a valid leaf returns a record with
its reason and writes nothing. The block reads and writes memory through the
channel controller's ports on the north edge, and you configure it through the
register port on the west edge.

The trees are Xarrays of the Linux page cache (64-slot nodes), and the
workload is the batched reclaim walk of "MAC: Metadata Acceleration for
Sustainable Performance in Big-Data Systems with CXL DRAM" (sections 2 and
4.4).


Ports
-----

Every output comes from a register. The budget is the part of the clock period
that the logic outside the block uses: an input arrives at most that long after
the clock edge at the pin, and an output must be valid at the pin that long
before the next edge. In the ``shift`` mode every port has 4 ns and both clocks
run at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 10

   * - port
     - width
     - direction
     - clock
     - budget
   * - ``rddata_valid``
     - 1
     - in
     - ``clk``
     - 500 ps
   * - ``rddata_tag``
     - 8
     - in
     - ``clk``
     - 500 ps
   * - ``rddata_data``
     - 512
     - in
     - ``clk``
     - 500 ps
   * - ``wr_valid``
     - 1
     - out
     - ``clk``
     - 550 ps
   * - ``wr_ready``
     - 1
     - in
     - ``clk``
     - 550 ps
   * - ``wr_addr``
     - 34
     - out
     - ``clk``
     - 550 ps
   * - ``wr_mask``
     - 64
     - out
     - ``clk``
     - 550 ps
   * - ``wr_data``
     - 512
     - out
     - ``clk``
     - 550 ps
   * - ``clk``
     - 1
     - in
     -
     -
   * - ``rst_n``
     - 1
     - in
     - synchronized to ``clk``
     -
   * - ``bank_state``
     - 544
     - in
     - ``clk``
     - 625 ps
   * - ``rdreq_valid``
     - 1
     - out
     - ``clk``
     - 550 ps
   * - ``rdreq_ready``
     - 1
     - in
     - ``clk``
     - 550 ps
   * - ``rdreq_addr``
     - 34
     - out
     - ``clk``
     - 550 ps
   * - ``rdreq_tag``
     - 8
     - out
     - ``clk``
     - 550 ps
   * - ``bi_req_valid``
     - 1
     - out
     - ``clk``
     - 450 ps
   * - ``bi_req_ready``
     - 1
     - in
     - ``clk``
     - 450 ps
   * - ``bi_req_addr``
     - 34
     - out
     - ``clk``
     - 450 ps
   * - ``bi_req_tag``
     - 5
     - out
     - ``clk``
     - 450 ps
   * - ``bi_rsp_valid``
     - 1
     - in
     - ``clk``
     - 450 ps
   * - ``bi_rsp_tag``
     - 5
     - in
     - ``clk``
     - 450 ps
   * - ``cmd_valid``
     - 1
     - in
     - ``clk``
     - 600 ps
   * - ``cmd_ready``
     - 1
     - out
     - ``clk``
     - 600 ps
   * - ``cmd_data``
     - 128
     - in
     - ``clk``
     - 600 ps
   * - ``cpl_valid``
     - 1
     - out
     - ``clk``
     - 550 ps
   * - ``cpl_ready``
     - 1
     - in
     - ``clk``
     - 550 ps
   * - ``cpl_data``
     - 64
     - out
     - ``clk``
     - 550 ps
   * - ``reg_clk``
     - 1
     - in
     -
     -
   * - ``reg_rst_n``
     - 1
     - in
     - synchronized to ``reg_clk``
     -
   * - ``reg_req``
     - 1
     - in
     - ``reg_clk``
     - 4 ns
   * - ``reg_ack``
     - 1
     - out
     - ``reg_clk``
     - 4 ns
   * - ``reg_write``
     - 1
     - in
     - ``reg_clk``
     - 4 ns
   * - ``reg_addr``
     - 16
     - in
     - ``reg_clk``
     - 4 ns
   * - ``reg_wdata``
     - 32
     - in
     - ``reg_clk``
     - 4 ns
   * - ``reg_rdata``
     - 32
     - out
     - ``reg_clk``
     - 4 ns
   * - ``scan_en``
     - 1
     - in
     - ``clk`` (``shift``)
     - 4 ns
   * - ``test_mode``
     - 1
     - in
     - static
     -
   * - ``scan_in``
     - ``SCAN_CHAINS``
     - in
     - ``clk`` (``shift``)
     - 4 ns
   * - ``scan_out``
     - ``SCAN_CHAINS``
     - out
     - ``clk`` (``shift``)
     - 4 ns

``SCAN_CHAINS`` is ``8 * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS`` from
``ptw_pkg``. In the ``func`` mode ``scan_en`` and ``test_mode`` are 0.

Addresses on the ports are line addresses, bits [39:6] of a 40-bit device byte
address. Data buses are little endian: byte *i* of a line is
``data[8*i+7:8*i]`` and the 8-byte slot *s* is ``data[64*s+63:64*s]``.


Handshakes
----------

``cmd_*``, ``rdreq_*``, ``wr_*``, ``bi_req_*`` and ``cpl_*`` use valid and
ready. A transfer takes place in every cycle in which both are 1. Once the
sender raises valid, it keeps valid at 1 and the payload unchanged until the
transfer. The one exception is a reset of the sender's own domain, which
withdraws the request (see `Resets`_). The receiver may change ready in any
cycle, and the block never waits for ready before it raises valid.

``rddata_*``, ``bi_rsp_*`` and ``bank_state`` have no ready. The block takes
every ``rddata_valid`` and ``bi_rsp_valid`` cycle, and samples ``bank_state``
in every cycle.

The channel controller and the host must keep these rules:

* Each read accepted on ``rdreq_*`` is answered exactly once on ``rddata_*``
  with its tag, in any order and at least one cycle after acceptance.
* Each back-invalidate accepted on ``bi_req_*`` is answered exactly once on
  ``bi_rsp_*`` with its tag, in any order and at least one cycle after
  acceptance.
* A read returns every write to its line that ``wr_*`` accepted before
  ``rdreq_*`` accepted the read.

A response whose tag is not outstanding is ignored.


Commands
--------

A command on ``cmd_data`` names a batch whose walk arguments lie in consecutive
lines of device memory.

.. list-table::
   :header-rows: 1
   :widths: 12 50

   * - bits
     - field
   * - [33:0]
     - line address of the first argument line
   * - [38:34]
     - number of walks minus 1 (1 to 32 walks)
   * - [47:40]
     - batch id, returned in every completion record of the batch
   * - [48]
     - flush (see `Flush`_)
   * - others
     - reserved, ignored

A batch of *N* walks occupies ceil(*N*/2) argument lines, starting at the
first line address and counting up by one line. Walk *k* lies in line
floor(*k*/2), in bytes 32(*k* mod 2) to 32(*k* mod 2) + 31. When *N* is odd
the upper half of the last line is ignored.

.. list-table:: Walk argument, 32 bytes
   :header-rows: 1
   :widths: 12 14 50

   * - bytes
     - field
     - use
   * - 0 to 7
     - root
     - linear-map (virtual) address of the root node
   * - 8 to 15
     - index
     - page index, bits [35:0] used
   * - 16 to 23
     - tombstone
     - the 64-bit value written into the leaf slot
   * - 24 to 31
     - levels
     - bits [2:0] give the number of node levels (1 to 6), other bits ignored

``cmd_ready`` is 0 while the clk domain is in reset, while it drains after
``rst_n`` (see `Resets`_), while ``CONTROL.enable`` is 0 in the clk domain's
copy, and whenever the block cannot take a new command yet. Only one batch
fetches its argument lines at a time, and a batch starts its fetch only when
the invalidate tracker can reserve an entry for each of its walks. Several
batches can be walking at once.


Walks
-----

Each walk runs the following algorithm. ``mem64[a]`` is the little-endian
64-bit word at device byte address ``a``, and all comparisons are unsigned.

::

    if levels == 0 or levels > 6:
        status = LEVELS, level = 0, no memory access, end
    node = convert(root)
    if node is outside the window: status = WINDOW, level = 0, end
    for l in 0 .. levels-1:
        digit = index[6*(levels-1-l)+5 : 6*(levels-1-l)]
        slot  = (node + slot_offset + 8*digit) mod 2**40
        entry = mem64[slot]
        if l < levels-1:
            if entry == 0: status = EMPTY, level = l, end
            if entry[1:0] != 2'b10 or entry <= 4096: status = NOT_NODE, level = l, end
            node = convert(entry - 2)
            if node is outside the window: status = WINDOW, level = l, end
        else:
            if entry == 0: status = EMPTY, level = l, end
            if entry[1:0] == 2'b10 and entry > 4096: status = NOT_NODE, level = l, end
            mem64[slot] = tombstone, status = DONE, level = l

``convert(p)`` is the linear-map conversion ``d = p - BASE``, a 64-bit
subtraction. The pointer is inside the window when ``p >= BASE`` (the
subtraction does not borrow) and ``d < 64 * WINDOW``, where ``WINDOW`` is the
window size in lines. The node's device byte address is then ``d[39:0]``. The
window is checked on the root and on every node pointer, and not on slot
addresses, so a slot of a node that lies near the end of the window can be read
beyond it. Bits [2:0] of a slot address are ignored, and the block reads and
writes the aligned 8 bytes that contain it.

``slot_offset`` is the ``SLOT_OFFSET`` register, in bytes. Level 0 is the root
node, and a walk of *L* levels has its leaf slot at level *L* - 1.

.. list-table:: Walk status
   :header-rows: 1
   :widths: 6 14 50

   * - code
     - name
     - meaning
   * - 0
     - DONE
     - the leaf slot now holds the tombstone
   * - 1
     - EMPTY
     - a slot on the path, or the leaf slot, holds 0
   * - 2
     - NOT_NODE
     - a slot above the leaf does not hold a node pointer, or the leaf slot holds one
   * - 3
     - WINDOW
     - the root or a node pointer lies outside the window
   * - 4
     - LEVELS
     - the level count is 0, 7 or more

Each walk runs in one of eight slices. The slice is the 3-bit XOR fold of the
root pointer's bits [39:6]::

    slice = root[8:6] ^ root[11:9] ^ root[14:12] ^ ... ^ root[38:36] ^ {2'b00, root[39]}

All walks of one tree therefore run in the same slice. Each slice holds a line
cache of 64 lines (4 ways of 16 sets) that keeps its lines from batch to batch,
and a predictor that prefetches the child line that the last walk through a
slot used.


Memory traffic
--------------

Line reads
~~~~~~~~~~

Every read on ``rdreq_*`` carries one of two kinds of tag.

.. list-table::
   :header-rows: 1
   :widths: 14 50

   * - ``rdreq_tag``
     - read
   * - ``{1'b0, slice[2:0], entry[3:0]}``
     - a line for a slice, ``entry`` naming one of the slice's ``OUTSTANDING``
       outstanding-line entries (0 to 7)
   * - ``{1'b1, 3'b000, line[3:0]}``
     - argument line ``line`` (0 to 15) of the batch whose fetch is in progress

A slice reads a line only when the line is neither cached nor outstanding in
that slice. A walk that needs an outstanding line waits for that line's fill,
so one slice has at most one read of a line out at once. The exception is a
read issued before a flush, which does not count as outstanding after it (see
`Flush`_).

With ``CONTROL.prefetch`` set, a slice can also read the line that its
predictor names for the next level. The predicted line address is checked
against the window (``line < WINDOW``) before the request, and a prediction
outside the window is dropped. A prefetch is issued only for a line that is
neither cached nor outstanding. Which lines are prefetched depends on a hash
that the specification leaves to the implementation, so prefetches are not
part of the checked function beyond these rules and the rule that results never
depend on them. With ``CONTROL.prefetch`` clear, no prefetch is issued.

The bank scheduler picks one read per cycle from its candidates (slice demand
reads, slice prefetches and argument reads) using the DDR address map and the
registered ``bank_state``.

.. list-table::
   :header-rows: 1
   :widths: 16 30

   * - field
     - line address bits
   * - column
     - [6:0]
   * - bank
     - [11:7]
   * - row
     - [27:12]
   * - ignored by the map
     - [33:28]

``bank_state`` holds bank *b* in bits [17*b+16:17*b]. Bit 16 of that field is
1 when the bank has a row open, and bits [15:0] give the row. A candidate is an
open-row hit when its bank is open on its row. The pick order is: candidates
that have waited at least ``CONTROL.age_cap`` cycles, then open-row hits, then
demand and argument reads before prefetches, then the oldest. A read presented
on ``rdreq_*`` stays there until it is accepted, even if a better candidate
arrives. ``bank_state`` only orders reads, and any value is legal.

Masked writes
~~~~~~~~~~~~~

A DONE walk writes its tombstone with one transfer on ``wr_*``. For a slot at
device byte address ``a`` with ``s = a[5:3]``:

.. list-table::
   :header-rows: 1
   :widths: 12 50

   * - signal
     - value
   * - ``wr_addr``
     - ``a[39:6]``
   * - ``wr_mask``
     - bits [8*s+7:8*s] set, all others 0 (one bit per byte)
   * - ``wr_data``
     - tombstone in bits [64*s+63:64*s], all other bits 0

Every DONE walk makes exactly one write, and no other walk writes.

Back-invalidates
~~~~~~~~~~~~~~~~

After ``wr_*`` has accepted a walk's write, the block sends one back-invalidate
of the written line on ``bi_req_*``. ``bi_req_addr`` is the line address and
``bi_req_tag`` the invalidate tracker entry (0 to 31), so up to 32 are in
flight. The walk's completion record waits for the response with that tag on
``bi_rsp_*``.

Completion records
~~~~~~~~~~~~~~~~~~

Every walk returns exactly one record on ``cpl_data``. A DONE walk's record
leaves only after ``wr_*`` has accepted its write and ``bi_rsp_*`` has answered
its back-invalidate. Records of other statuses leave without either. Records
leave in any order, within a batch and across batches.

.. list-table::
   :header-rows: 1
   :widths: 12 50

   * - bits
     - field
   * - [7:0]
     - batch id
   * - [12:8]
     - walk number *k* within the batch
   * - [15:13]
     - status
   * - [18:16]
     - level at which the walk ended (the leaf level for DONE)
   * - [19]
     - last: 1 on the last record of its batch to leave, 0 on the others
   * - [53:20]
     - line address of the last slot read, 0 when no slot was read
   * - [56:54]
     - slot within that line (byte address bits [5:3]), 0 when no slot was read
   * - [63:57]
     - 0

LEVELS and a WINDOW status at the root read no slot.


Registers
---------

The register port runs on ``reg_clk`` and uses a four-phase handshake, with
every signal sampled on ``reg_clk``:

#. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
   stable, and keep them until you see ``reg_ack`` at 1.
#. The block raises ``reg_ack`` at least one cycle after it sees ``reg_req``.
   It may take longer, and it keeps ``reg_ack`` at 0 while the reg_clk domain
   is in reset. A write has taken effect by the cycle in which ``reg_ack``
   rises. For a read, ``reg_rdata`` is valid in every cycle in which
   ``reg_ack`` is 1.
#. You lower ``reg_req``, and the block lowers ``reg_ack`` after it sees
   ``reg_req`` at 0.
#. You raise ``reg_req`` again only after you have seen ``reg_ack`` at 0.

``reg_addr`` is a word index. Unlisted addresses read 0 and ignore writes.
Writes to read-only registers are ignored, and unlisted bits read 0. No read
has a side effect.

.. list-table::
   :header-rows: 1
   :widths: 8 14 6 12 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x50545701
     -
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0x00004001
     - [0] ``enable``, commands are accepted only when 1. [1] ``prefetch``,
       prefetches are issued only when 1. [15:8] ``age_cap`` in ``clk`` cycles
   * - 0x0002
     - ``BASE_LO``
     - RW
     - 0
     - linear-map base, bits [31:0]
   * - 0x0003
     - ``BASE_HI``
     - RW
     - 0
     - linear-map base, bits [63:32]
   * - 0x0004
     - ``WINDOW_LO``
     - RW
     - 0
     - window size in lines, bits [31:0]
   * - 0x0005
     - ``WINDOW_HI``
     - RW
     - 0
     - window size in lines, bits [33:32] in [1:0]
   * - 0x0006
     - ``SLOT_OFFSET``
     - RW
     - 0x00000028
     - slot offset in bytes, [11:3] used
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - [0] ``busy``, a batch is in flight. [1] ``config_pending``, a crossing
       to the clk domain is in progress. [2] ``draining`` after ``rst_n``
   * - 0x0009
     - ``WALKS``
     - RO
     - 0
     - completion records sent, wraps at 2\ :sup:`32`
   * - 0x000A
     - ``ERRORS``
     - RO
     - 0
     - completion records with a status other than DONE, wraps at 2\ :sup:`32`

``STATUS.busy`` is 1 from the acceptance of a command until the last record of
every accepted batch has left.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The clk domain works from its own copy of ``CONTROL``, ``BASE``, ``WINDOW`` and
``SLOT_OFFSET``. Every write to a configuration register, and the end of either
reset, starts a transfer of the whole set through a synchronized toggle handshake, and the clk
domain loads the set in one cycle. ``STATUS.config_pending`` is 1 until the
transfer of the latest values is complete.

Status crossing
~~~~~~~~~~~~~~~

``STATUS``, ``WALKS`` and ``ERRORS`` are snapshots of the clk domain, refreshed
continuously through the same kind of handshake. A snapshot shows the clk
domain as it was at most 10 ``reg_clk`` cycles before the read. The counters
count in the clk domain. While the clk domain is in reset the snapshot is not
refreshed.


Flush
-----

A command with the flush bit clears every slice's line cache and predictor
before the batch's walks start. The block waits until no walk of an earlier
batch is left in any slice, then clears, then deals the batch's walks. Records
and back-invalidates of earlier batches still in flight are not affected.

A line read that is outstanding at the flush is not installed when its data
returns, and no walk joins it. A walk of the flush batch that needs that line
sends a read of its own, so no walk uses data read before the flush.


Resets
------

``rst_n`` resets the ``clk`` domain, and ``reg_rst_n`` the ``reg_clk``
domain. Each is synchronized in its own domain by two flops, on assertion as
well as release, and all logic resets synchronously. A reset therefore reaches the
top's ports within three cycles of its pin falling, and releases them within
three cycles of its pin rising. Hold each reset low for at least four cycles of its clock, with
the clock running.

No port accepts a transfer while the logic behind it is in reset.
``cmd_ready`` is 0 and ``wr_valid``, ``rdreq_valid``, ``bi_req_valid`` and
``cpl_valid`` are 0 while the clk domain is in reset. ``reg_ack`` is 0 while
the reg_clk domain is in reset. ``rddata_*`` and ``bi_rsp_*`` that arrive
during reset are dropped.

The read-tag and invalidate-tag scoreboards record every tag that is
outstanding. A tag's bit is set only in the cycle in which its request is
accepted on the port, and cleared by its response. The scoreboards keep running
through ``rst_n`` alone, and only both resets together clear them.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
   * - walks and batches in flight
     - lost. No record, and writes and back-invalidates not yet accepted are
       withdrawn
     - keep running, with the configuration values that the clk domain holds
       at each step
   * - read and invalidate tags
     - stay outstanding. Their responses, during or after reset, are dropped
       and clear their bits
     - not affected
   * - ``cmd_ready``
     - 0 until the configuration has been reloaded and every scoreboard bit is
       clear. ``STATUS.draining`` is 1 meanwhile
     - not affected
   * - line caches, predictors, walker contexts
     - cleared
     - not affected
   * - registers
     - keep their values, and the port keeps working
     - return to their reset values, which then cross to the clk domain like a
       write
   * - ``WALKS``, ``ERRORS``
     - return to 0
     - read 0 until the first snapshot, then the clk domain's counts

With the reset values the window is empty, so every later conversion of a batch
in flight ends with WINDOW. When both resets are asserted together, as the clk
domain sees them, the scoreboards are cleared as well, and ``cmd_ready`` rises
once the configuration has been loaded.


Slice boundary
--------------

Each slice is a hardened partition with all its pins on the edge that faces the
top's spine. Every slice port is registered inside the slice next to its pin,
and every top-to-slice path starts and ends at a top register.

.. list-table::
   :header-rows: 1
   :widths: 18 10 30

   * - port
     - direction
     - content
   * - ``clk``, ``rst_n``
     - in
     - clock, and the synchronous reset from a top register
   * - ``walk_*``
     - in
     - ``valid``, ``ready`` (out), ``id[12:0]`` = {batch id, walk number},
       ``root[63:0]``, ``index[35:0]``, ``levels[2:0]``, ``tombstone[63:0]``
   * - ``fill_*``
     - in
     - ``valid``, ``tag[3:0]`` (outstanding-line entry), ``data[511:0]``
   * - ``rdreq_*``
     - out
     - ``valid``, ``ready`` (in), ``addr[33:0]``, ``tag[3:0]``, ``prefetch``
   * - ``leaf_*``
     - out
     - ``valid``, ``ready`` (in), ``id[12:0]``, ``status[2:0]``,
       ``level[2:0]``, ``addr[36:0]`` (slot byte address bits [39:3]),
       ``data[63:0]`` (tombstone)
   * - ``cfg_*``
     - in
     - ``base[63:0]``, ``window[33:0]``, ``slot_offset[8:0]`` (8-byte units),
       ``prefetch_en``, ``flush`` (one-cycle pulse)
   * - scan
     - in, out
     - ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``, each
       ``SLICE_SCAN_CHAINS`` wide

``walk_*``, ``rdreq_*`` and ``leaf_*`` use ready as advance notice, because
both sides register the handshake. Every cycle with valid at 1 is a transfer,
and the receiver always takes it. The sender may drive valid at 1 only in a
cycle that follows one in which its registered copy of ready was 1. The
receiver lowers ready while it still has room for ``SKID`` = 4 more records,
counting the records already on their way.

Every ``fill_valid`` cycle writes one line into the slice, which always takes
it. The top pulses ``cfg_flush`` only when the slice has no walk in flight.
The other ``cfg_*`` signals are quasi-static and change only while the block
is idle, under the rules of use below.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - two walks of one batch, or of two batches in flight, write one slot
     - order free. Each walk reads either the slot's earlier value or the other
       walk's tombstone, and takes its status from what it read. Each DONE walk
       writes once, and memory keeps the write that ``wr_*`` accepted last
   * - two walks write different slots of one line
     - both writes reach memory, in either order on ``wr_*``, and each walk gets
       its own back-invalidate
   * - two back-invalidates of one line in flight
     - allowed, with different tags. The responses may come in either order,
       and each releases only its own walk's record
   * - a fill and a step meet on one bank cycle, or the fill replaces the way
       a step is using
     - the fill goes first, and the step repeats and gets the same result
       later. A leaf step that has merged its tombstone does not repeat. If the
       fill replaces its way, only its write into the cache is dropped, and its
       memory write still goes out
   * - a step needs a line that is outstanding in its slice
     - the step waits for that line's fill, and no second read is sent
   * - a step needs a line in the cycle in which that line's fill arrives
     - the step takes the filled line as a hit
   * - a fill for a line that is already cached
     - the fill is dropped and the cached copy kept, because it can hold a
       newer tombstone
   * - a leaf write and the slot's next step in the same slice
     - the later step reads the tombstone
   * - a line is needed again while a write of that line is still on its way
       to ``wr_*``
     - order free. The read may overtake the write, so the refilled copy can
       hold that slot's earlier entry until the line is replaced or flushed.
       Only a later walk to that same slot can see it, and it then reads the
       earlier entry in place of the tombstone. Other slots of the line are
       unaffected, and memory keeps the tombstone
   * - a prefetch predicts a cached or outstanding line
     - no prefetch is issued
   * - a prefetch predicts a line outside the window
     - the prefetch is dropped
   * - a flush while lines are outstanding
     - their data is not installed when it returns, and the flush batch reads
       those lines again
   * - a command while the block drains after ``rst_n``, or while
       ``CONTROL.enable`` is 0
     - ``cmd_ready`` stays 0 and the command waits on ``cmd_*``
   * - a register access during ``reg_rst_n``
     - no acknowledge. After the reset ends, a ``reg_req`` at 1 is served as a
       new access, so a write acknowledged just before the reset can be
       performed again
   * - a register access during ``rst_n`` alone
     - served normally
   * - a configuration write while ``STATUS.busy`` is 1
     - outside the rules of use. Each walk step uses the old or the new value of
       each field, in an order left free
   * - leaf writes from several slices in one cycle
     - the write arbiter sends them on ``wr_*`` one per cycle, in round-robin
       order


Rules of use
------------

The results above hold only while you keep these rules.

* Before a command, the host writes back every modified line of the trees that
  the batch walks, and stores to none of them until the batch's last record
  has arrived. A modified copy held by the host would be written back by the
  back-invalidate and overwrite the tombstone. The reason is the same as the
  write-back before an offload in "MAC: Metadata Acceleration for Sustainable
  Performance in Big-Data Systems with CXL DRAM" (section 4.4).
* The line caches are not kept coherent with other writers. After the host or
  any other agent changes a tree line, set the flush bit in the next command.
* Two trees whose roots fold to different slices must not have slots in one
  line, because each slice updates only its own cached copy.
* Change the configuration only while ``STATUS.busy`` is 0, and wait for
  ``STATUS.config_pending`` to read 0 before the next command.
* Walks that write the same slot in different batches in flight complete in a
  free order. A later walk to a slot that an earlier batch wrote can read the
  slot's earlier entry until the next flush. If that matters, set the flush bit
  in the later command.
* At power-up, assert both resets together for at least 8 ``reg_clk`` cycles,
  so that the clk domain sees them together and clears the scoreboards.
* After ``rst_n`` alone, the walks of the batches in flight have no records.
  Their writes may have reached memory without a back-invalidate, so drop any
  cached copy of those trees' lines before you use them.
* Do not assert ``reg_rst_n`` alone while a batch is in flight.
