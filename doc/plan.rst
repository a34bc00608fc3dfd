Chilwa-PTW plan
===============

Chilwa-PTW is the radix page-table walk accelerator of one DDR5-6400 channel in
a CXL memory-expander controller, and each controller holds four of them. It
takes batches of up to 32 walks, replaces each walk's leaf slot with a
tombstone, back-invalidates the written line and returns a completion record.
It runs on ``clk``, the channel controller's 1:4 clock at 800 MHz, and is built
in ASAP7 and signed off at SS (0.63 V, 100 C). What the block does at its ports
is specified in the interface specification (``doc/interface.rst``).


Levels
------

.. list-table::
   :header-rows: 1
   :widths: 10 12 18 18 24

   * - level
     - module
     - instances
     - cells (estimate)
     - SRAMs
   * - top
     - ``ptw``
     - 1
     - 17,000 of its own
     - none
   * - slice
     - ``ptw_slice``
     - ``u_slice0`` to ``u_slice7``
     - 22,000 each
     - two ``fakeram7_64x256``, one ``fakeram7_256x32``

The slice is a hardened partition, routed on M1 to M6 and placed eight times.
The top routes signals on M1 to M7, and M8 and M9 carry its power. That makes
about 193,000 placed cells and 24 SRAMs. The slice parameter ``WALKERS``
(walker contexts, 8 planned, 6 to 12 accepted) is set once after the first
synthesis, to the value whose slice cell count lies nearest 22,000.


Top units
---------

The top's own logic lies in a horizontal spine between the two rows of slices.
Its units stand from west to east in the order of the data flow.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - work
   * - register file
     - the ``reg_clk`` domain: registers, the configuration and status
       crossings and both reset synchronizers
   * - read return
     - registers ``rddata_*`` and sends each line by its tag to the argument
       parser or onto the fill bus
   * - argument parser and dealer
     - splits each argument line into two walks and sends each walk to the
       slice given by the XOR fold of its root. It keeps up with one argument
       line per cycle
   * - write arbiter
     - takes the leaf records of the eight slices in round-robin order and
       builds the masked write on ``wr_*``
   * - bank scheduler
     - holds the read candidates with bank and row decoded on entry, and picks
       one per cycle against the registered ``bank_state`` into the registered
       ``rdreq_*``
   * - invalidate tracker
     - 32 entries. Issues each back-invalidate once ``wr_*`` has accepted the
       write, and releases the walk's record on the response
   * - command and completion
     - ``cmd_*`` intake, argument-line fetch and ``cpl_*`` records

The bank pick takes one cycle from registered candidates to the registered
request. Its per-candidate bank-state select, row compare, priority and request
multiplexer form the top's deepest path, so the decode and the age count are
done when a candidate enters the queue.


Slice pipeline
--------------

A slice holds ``WALKERS`` walker contexts. Each context holds its walk's node
address, remaining index digits, level, tombstone and id, and one context
issues a level step per cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - 1
     - slot address from node, slot offset and digit. Tag compare against the
       set's four ways (tags in flops), outstanding-line match, and compare
       against the line in the fill register
   * - 2
     - read of one 64x256 half-line bank, chosen by address bit 5
   * - 3
     - 64-bit slot select from the 256-bit half line
   * - 4
     - slot decode, 64-bit subtract of the linear-map base, window check, and
       the next node address back to the context

A step on a resident line therefore returns the next node address within 4
cycles, subtract included. A miss takes one of ``OUTSTANDING`` = 8
outstanding-line entries and sends a demand read, and later walks that need the
same line join that entry. A fill writes both half-line banks of its victim way
in one cycle and wakes the joined contexts. A line that matches the fill
register in stage 1 is taken as a hit one cycle later, so a walk never joins an
entry on the edge that frees it.

Each half-line bank is a single-port SRAM without a write mask. Because
``rddata_*`` has no ready, a fill always takes both banks and never waits. A
step whose bank cycle meets a fill, or whose way is the fill's victim, goes back
to stage 1. The victim is a way that no step in stages 1 to 4 holds, where
there is one.

At the leaf the slice merges the tombstone into the half line read in stage 2.
From that merge on, the leaf step never repeats. The merged half line waits in a
write buffer, with room for every leaf step in flight, until the bank is free,
and later steps on that half line read it from the buffer. The slice then sends
one leaf record (slot address, tombstone, walk id, status) to the top. A walk
that ends without a write sends only its status.

The predictor (``fakeram7_256x32``) is indexed by a hash of the node's line
address and level and names the child line that the last walk through that slot
used. An entry holds the low 32 bits of the child's line address, and the upper
two bits come from the parent's own line address, so a prediction reaches 2\
:sup:`32` lines (256 GB) around the parent. The 256 valid bits are flops beside
the SRAM, cleared by reset and by a flush.


Throughput
----------

A warm batch of 32 four-level walks, four to each slice, must complete within
48 cycles of its last argument line. The count runs from the cycle in which
``rddata_*`` accepts the last argument line to the cycle in which ``wr_*``
accepts the last leaf write, with back-invalidates left out. The testbench's
workload run reports it as ``FIGURE warm_batch_cycles N``.

The last walk of the batch takes about 23 cycles from its argument line to its
write, with every line resident and ``wr_ready`` at 1.

.. list-table::
   :header-rows: 1
   :widths: 60 10

   * - step
     - cycles
   * - read return to the dealer's register for the slice
     - 2
   * - dealer register to the slice's walk register
     - 1
   * - context load
     - 1
   * - four level steps of 4 cycles
     - 16
   * - leaf record into the slice's leaf register
     - 1
   * - slice leaf register to the column register in the spine
     - 1
   * - write arbiter to the ``wr_*`` register
     - 1
   * - total
     - 23

The write port is the other bound. With the 16 argument lines back to back, the
first walks' writes are ready about 8 cycles after the last line, and 32 writes
leave one per cycle, so the last leaves near cycle 39. When the four walks of
one slice arrive within two cycles, their contexts share the slice's one step
per cycle and the last of them can slip by up to 3 cycles. The estimate is
therefore about 42 cycles against 48. It rests on the pipeline as planned and is
replaced by the figure from the workload run.


Floorplan
---------

The outline is a rectangle of 680 x 260 um (2.6:1). Two rows of four slices
face the spine. The north row is mirrored (MX), so every slice has its pins on
the edge toward the spine.

::

    north edge:  rddata | wr | clk | bank_state | rdreq bi cmd cpl
    +--------+--------+--------+--------+
    |   S0   |   S1   |   S2   |   S3   |   north row, MX
    +--------+--------+--------+--------+
    | read return, dealer | write arbiter | bank scheduler | tracker, cmd, cpl |
    +--------+--------+--------+--------+
    |   S4   |   S5   |   S6   |   S7   |   south row, R0
    +--------+--------+--------+--------+
    west edge: register port, reg_clk, reg_rst_n and scan, within the spine

Slice outline
~~~~~~~~~~~~~

The slice area is its cell area plus its SRAM area at 53% utilization:

::

    area = (cells + 2 x 33.25 x 46.8 + 8.36 x 42.0) / 0.53
         = (4,000 + 3,463) / 0.53 = 14,080 um2

The cell area of about 4,000 um\ :sup:`2` is a first estimate, and the first
synthesis replaces it. The slice is 160 x 88 um. Its long edge faces the spine
to give room to its pins, and its height takes the 46.8 um SRAM strip on the
far edge with 41 um left for the logic toward the spine. The two half-line
banks sit in the far corners, bank 0 mirrored so that both pin edges face the
slice's centre, with the predictor between them on the far edge. The fill
registers and the leaf and request queues run along the spine edge, and the
contexts, tags and outstanding-line entries fill the middle.

The slice has about 1,000 pins: 517 on ``fill_*``, 182 on ``walk_*``, 122 on
``leaf_*``, 109 on ``cfg_*``, 41 on ``rdreq_*``, the clock, the reset and the
scan ports. Along its 160 um spine edge that is 6.2 pins per um, or one pin for
every 3.3 M5 tracks.

Spine height
~~~~~~~~~~~~

The busiest cut across the spine carries about 1,420 wires: the fill bus
(520), two walk-dispatch buses (360), two leaf buses (220), two request buses
(90), the configuration (130) and about 100 others. Each column merges the leaf
and request buses of its two slices in the spine. These wires run east to west
on the horizontal layers M4 and M6. From the pitches of the ASAP7 technology
LEF (M4 48 nm, M6 64 nm):

::

    1 / 0.048 + 1 / 0.064 = 20.8 + 15.6 = 36.4 tracks per um

At half of these tracks, the spine carries 18.2 wires per um of height, so the
1,420 wires need 78 um, and the spine starts at 80 um. The global-route
congestion map refines it.

Die outline
~~~~~~~~~~~

The width is four slices, three channels of 10 um (at most 12 um allowed) and
5 um at each end: 4 x 160 + 3 x 10 + 2 x 5 = 680 um. The height is two slices,
the spine and 2 um at each edge: 2 x 88 + 80 + 2 x 2 = 260 um.

Pins
~~~~

The north edge holds 1,966 pins in the channel controller's order, and every
group sits above the unit that it serves. ``clk`` enters on the die's centre
line, so the 1,133 pins of ``rddata_*`` and ``wr_*`` share the west half at
0.30 um each, which is 4.7 M7 tracks per pin. The north pins reach the spine on
M7 straight down over the north row, about 130 um from the pin to the spine's
centre line.

The west edge holds the register port, ``reg_clk``, ``reg_rst_n``, ``scan_en``,
``test_mode`` and two pins per scan chain, within the spine's height. With the
current chain counts that is 87 + 2 x 104 = 295 pins in 80 um, one per 0.27 um.


Port budgets
------------

Every slice port is registered inside the slice next to its pin, and every
top-to-slice path starts and ends at a top register. Each boundary path is
therefore one cycle, split between the two levels as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 12

   * - part of the 1.25 ns cycle
     - ps
   * - setup uncertainty, counted at each level
     - 35
   * - skew between the top's registers and the slices
     - 30
   * - slice share, pin to register or register to pin
     - 485
   * - top share, launch register and spine route
     - 700

The slice is constrained with an input and output delay of 700 ps on every
port but the clock, measured from the mean clock arrival at the slice's
registers. Both budgets then count register to register, as the top's tree
balances its registers against the slice's insertion delay. The slice share
covers a register's setup or clock-to-output time, the route from the pin to a
register placed beside it, and room for about five hold buffers at the port.
The slice keeps more than the minimum because its port registers sit in a band
along the spine edge, not all at their pins. For hold, the slice takes a minimum
input and output delay of 0, and the top's boundary hold is checked flat.

The longest boundary path is the fill bus. It leaves one register at the
spine's west end and reaches the fill registers of S3 and S7, about 670 um
along the spine and 40 um across it, in the next cycle. The top's 700 ps then
allows 100 ps per 100 um of route, launch included, about twice what a
buffered M4 or M5 route takes at the slow corner. If the placed route is
slower, a second fill stage is added in the spine's middle, which halves the
distance and adds one cycle to every fill. The other slice ports have their top
registers in the spine beside their own column.

Inside the top, a north port has the cycle less its budget and the setup
uncertainty, as listed in the integration notes, for a route of about 130 um.
``bank_state`` has the least.


Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 12 28 30 20

   * - clock
     - period
     - drives
     - enters at
   * - ``clk``
     - 1.25 ns in ``func``, 10 ns in ``shift``
     - everything but the register file
     - north edge, on the centre line
   * - ``reg_clk``
     - 10 ns
     - the register file, asynchronous to ``clk``
     - west edge, within the spine

``clk`` drops down the channel between S1 and S2 to the spine's centre. A
balanced trunk along the spine feeds four column taps, and each tap serves the
clock pins of the column's two slices and the top registers nearby. The top's
tree balances its own registers against each slice's insertion delay, taken
from the slice's timing views. SRAM clock pins join the register tree.
``reg_clk`` runs from its west pin to the register file at the spine's west
end.

The skew limit of 100 ps across the hierarchy is shared out along the widest
path. The fill register exchanges data with registers in all eight slices, so
its spread adds the skew inside a slice, the skew between slice clock pins and
the skew between the top's registers and the slices.

.. list-table::
   :header-rows: 1
   :widths: 60 10

   * - share
     - ps
   * - inside a slice
     - 40
   * - between slice clock pins
     - 30
   * - between the top's registers and the slices
     - 30

Skew is measured as the spread of clock arrival at registers that exchange
data, at each corner. The tree builder neither balances gated branches below
fixed tap nets nor puts hardened blocks on the register tree. After the tree,
the flow therefore measures the gated groups and the slice registers flat and
pads the early branches on their leaf nets until the shares above hold.

Clock gates (an ICG wrapper whose test enable is ``scan_en``) cover every
context, outstanding-line entry, pipeline stage with a valid bit, the argument
buffer, and the entries of the candidate queue and the invalidate tracker.


Resets
------

``rst_n`` and ``reg_rst_n`` are synchronized by two flops in their own domain,
in the register file, on assertion as well as release. All logic resets
synchronously from the synchronized reset, because the ASAP7 scan flops have
no asynchronous reset and a scoreboard must never see a request half taken.
The top hands the clk-domain reset to each slice from a register of its own, so
the slice has one clock and no crossing. While the slice reset is asserted,
every clock gate in the slice is open, so gated contexts and entries are
cleared too.

The read-tag and invalidate-tag scoreboards keep running through ``rst_n``
alone. They are cleared only by their responses, or when the clk domain sees
both resets together through its synchronized copy of ``reg_rst_n``. A tag's
bit is set only in the cycle in which its request is accepted. What each reset
does alone is specified in the interface specification.


Power
-----

The slice grid has M1 and M2 rails and M5 and M6 straps, with its supply pins
on M6. The top uses the same grid in the spine, then M8 and M9 straps over the
whole die, joined to the slices' M6 pins through M7. The top is fed at the
chip's bumps on M9, about 50 um apart for each rail, each given to sign-off as
its pad footprint on the M9 straps.

The SRAMs draw 9 mW per 64x256 and 4 mW per 256x32, 22 mW a slice. Over a strip
of one slice's width and the banks' 46.8 um height that is about 2.9 W/mm\
:sup:`2`, and the bank pairs that face each other across a channel draw more.
M8 and M9 straps are densest over these strips, and a top IR estimate at the
floorplan, with these SRAM currents, confirms the grid before placement.

The static IR limit of 3% per rail is shared out between the levels, because a
cell in a slice sees the top's drop plus the slice's own.

.. list-table::
   :header-rows: 1
   :widths: 30 10 50

   * - level
     - share
     - path
   * - slice
     - 0.6%
     - from the slice's M6 pins through its straps and rails. The top lands on
       these pins over the whole slice, so the drop spans one strap pitch
   * - top
     - 2.4%
     - from the bumps, 50 um apart, through M9, M8 and M7 to the slices' M6
       pins, carrying every slice's current sideways over the SRAM strips

The top takes the larger share because its path is long and carries the SRAM
strips' current, which an early point-fed estimate put at about 2.6% from the
SRAMs alone.
A split of 0.8% in the slice and 2.2% at the top was also proposed, and it is
not adopted because the locked limits in ``signoff/ptw_slice.limits.toml`` and
``signoff/ptw.limits.toml`` fix 0.6% and 2.4%.


Scan
----

Every flop is on a scan chain of at most 600 flops. The chain count of each
level is set at the first synthesis with 15% headroom:

::

    chains = ceil(1.15 x flops / 600)

Until then ``ptw_pkg`` holds placeholders, ``SLICE_SCAN_CHAINS`` = 12 and
``TOP_SCAN_CHAINS`` = 8, which cover up to 6,260 flops in a slice and 4,173 at
the top. These are estimates. Each slice chain and each top chain has its own
top-level ``scan_in`` and ``scan_out`` bit, so the top has
8 x 12 + 8 = 104 of each. The flops of the ``reg_clk`` domain form chains of
their own, so no chain crosses between the clocks. A chain of 600 flops shifts
in 6 us at 100 MHz. In ``shift``, ``scan_en`` and ``test_mode`` are 1 and both
clocks run at 100 MHz. At each level, SLVT cells are at most 25% of cells, and
hold buffers at most 10% of cell area.


Protocol models
---------------

The line cache, the outstanding-line entries, the leaf writes and the
invalidate tracker together keep an ordering protocol with the channel
controller and the host. Two small models check it for ownership, data, order
and deadlock: one of the messages, and one of the slice pipeline cycle by cycle
with its tables and the stalls and bypasses stated above. The protocol models
document (``doc/protocol.rst``) gives their scope, what they leave out and
what they found, and ``make model`` runs them outside CI.


Margins for the production ECO
------------------------------

The production ECO keeps the SRAMs, pins, power grid and clock tree. It may add
buffers and resize or swap the Vt of at most 4% of the instances of each
master, and it moves no cell more than 5 um. It must reach a hold uncertainty of
10 ps and a maximum data transition of 110 ps, while the setup, SLVT and
hold-buffer limits still hold. The test-chip revision leaves room for it.

.. list-table::
   :header-rows: 1
   :widths: 34 16 22 28

   * - quantity
     - limit
     - test-chip revision
     - left for the ECO
   * - resized or swapped instances, slice
     - 4%
     -
     - about 880 (of 22,000, estimate)
   * - resized or swapped instances, top
     - 4%
     -
     - about 680 (of 17,000, estimate)
   * - SLVT cells
     - 25%
     - at most 21%
     - 4%, enough for every allowed swap to go to SLVT
   * - hold-buffer area
     - 10%
     - at most 5%
     - 5%

Hold fixes cluster beside the bank pick and the slice's level-step loop. Keep
the local density there low and leave free sites spread over both levels, so
that every cell has room for a buffer within 5 um. One ECO script per master
covers all eight slices. The slice budgets above are the same for all eight
instances, so the slice ECO is judged against the worst of the eight boundary
contexts taken from the flat top.
