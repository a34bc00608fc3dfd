Chilwa-PTW hand-off notes
=========================

``ptw`` is delivered in two revisions of one design. Both have the same RTL
(frozen at 9f31005), pins, SRAMs and their places, power grid and clock tree,
so a chip floorplan takes either one without change.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - revision
     - what it is
     - how it is built
   * - test-chip
     - the closed layout, held to the specification's own bars: hold at
       5 ps of uncertainty and at most 160 ps of data transition
     - ``make final-slice views-slice final-top views-top``, from the RTL;
       signed off by ``signoff/ptw_slice.toml`` and ``signoff/ptw.toml``
   * - production
     - an ECO on the test-chip revision's final databases with the margins
       from test-chip correlation: hold at 10 ps of uncertainty at SS, TT and
       FF, and at most 110 ps of data transition; every other bar as for the
       test chip
     - ``make eco``, from the test-chip revision's final databases; signed
       off by ``signoff/ptw_slice_eco.toml`` and ``signoff/ptw_eco.toml``

The commit that builds each revision and the runs that sign it off are in
`Figures`_ below and in ``runs/test-chip-release.rst``.


Files
-----

``make handoff-views`` writes the small views and ``make handoff`` everything,
under ``build/handoff/REVISION/``. The views are also committed under
``handoff/REVISION/``, and sign-off's ``rebuilt`` check holds each committed
file equal to the one just built. Each begins with a line that names the
script that made it.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - file
     - committed
     - contents
   * - ``ptw_slice.lef``
     - yes
     - abstract of the routed slice: pins, obstructions on M1 to M6, supply
       pins on M6
   * - ``ptw_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - yes
     - timing model of the routed slice at SS, TT and FF, each written in a
       session that loads only its own corner, from constraints without the
       port driver
   * - ``ptw.lef``
     - yes
     - abstract of the routed top: the signal pins on M7 and M4, obstructions
       on M1 to M9 kept 0.2 um clear of every signal pin on its layer except
       over the metal of other nets, supply pins on M9
   * - ``ptw_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - yes
     - timing model of the routed top at SS, TT and FF, written as the
       slice's are, over the slices' own models of the same corner. It takes
       the ``func`` constraints, so ``scan_en`` and ``test_mode`` have no arcs
       and the resets have no hold check
   * - ``ptw_func.sdc``, ``ptw_shift.sdc``, ``ptw_slice_func.sdc``,
       ``ptw_slice_shift.sdc``
     - yes
     - each level's constraints of each mode as the timer reads them on the
       final layout, with the port budgets as numbers; the production
       revision's include its 10 ps hold uncertainty
   * - ``ptw_slice_eco_changes.tsv``, ``ptw_eco_changes.tsv``
     - production only
     - the ECO's change list of each master, a line a cell, tab-separated:
       step, instance, change (added, resized, vt_swapped or moved), master
       before and after, place before and after in um, and for an added cell
       the place where the repair put it before legalization
   * - ``layout/ptw.odb``, ``layout/ptw_slice.odb``
     - no
     - final databases
   * - ``layout/ptw.gds``, ``layout/ptw_slice.gds``
     - no
     - GDS; the top's holds the slice's eight times. The SRAM cells are empty,
       as the kit's abstracts allow
   * - ``layout/ptw.v``, ``layout/ptw_slice.v``
     - no
     - final netlists without taps and fill
   * - ``layout/ptw_SS.spef`` and the same for TT and FF, for each level
     - no
     - the flow's extraction of each level. The kit has one set of extraction
       rules, so the three files of a level are one extraction under each
       corner's name
   * - ``SHA256SUMS``
     - no
     - checksums of every file above

The checksums of the built files, from the builds that the sign-off runs
judged, are in `Checksums`_.


Integration
-----------

The ports, registers and rules of use are in the interface specification
(``doc/interface.rst``) and the integration notes (``doc/integration.rst``);
this section gives what the chip's integration needs from the layout.

Outline and pins
  The die is 738.61 x 299.70 um (221,362 um2). The 1,966 pins of the channel
  side are on M7 along the north edge, in the channel controller's order:
  ``rddata_*``, ``wr_*``, ``clk`` and ``rst_n`` on the centre line,
  ``bank_state``, ``rdreq_*``, ``bi_*``, ``cmd_*``, ``cpl_*``. The 395 pins of
  the register bus and test are on M4 along the west edge, within the 102 um of
  the spine: ``reg_clk``, ``reg_rst_n``, the register port, ``scan_en``,
  ``test_mode``, ``scan_in`` and ``scan_out``. The east and south edges have
  no pins. Exact places and layers are those of the revision's ``ptw.lef``.

Port budgets
  The budget is the part of the 1.25 ns ``clk`` cycle that your logic uses
  outside the block, counted from the mean clock arrival at the block's
  registers: ``cmd_*`` 600 ps, ``rdreq_*`` 550 ps, ``rddata_*`` 500 ps,
  ``wr_*`` 550 ps, ``bank_state`` 625 ps, ``bi_*`` 450 ps, ``cpl_*`` 550 ps,
  and 4 ns of the 10 ns ``reg_clk`` cycle on the register port. In ``shift``
  every port has 4 ns. Every output comes from a register. Timing at the
  ports assumes a ``BUFx4_ASAP7_75t_R`` on each input and 5 fF on each output.

Clocks
  ``clk`` (800 MHz in ``func``, 100 MHz in ``shift``) enters on the north
  edge's centre line and ``reg_clk`` (100 MHz) on the west edge; they are
  asynchronous and the block crosses between them itself. The clock
  transition at the pins must stay within 80 ps. The insertion delay of
  ``clk`` to the registers is about 550 ps at SS and 340 ps at FF: the
  top's registers arrive at 528.8 to 573.3 ps (mean 545.8) at SS and 318.9 to
  348.4 ps at FF in the flow's final report, and the slices' registers at
  550.7 to 562.5 ps at SS and 339.2 to 346.6 ps at FF on sign-off's
  extraction (``make check-skew``). ``reg_clk`` reaches its 395 registers at
  about 145 ps at SS and 94 ps at FF. The port budgets count from the mean
  arrival, so a chip clock tree that meets the pin at the edge needs no
  other allowance. The test-chip figures apply to both revisions, since the
  ECO keeps the clock tree.

Power
  The supply pins are the VDD and VSS straps on M9, 1.6 um wide with one of
  each rail in every 20 um, which run the block's full height. Connect them at
  the chip's bumps on M9, placed as sign-off takes them. Each rail has a bump
  every 50 um in both directions, the first VDD bump at (25, 20) um and the
  first VSS bump at (50, 45) um from the block's origin, and each bump is a 16
  um pad footprint on the nearest M9 strap of its rail
  (``signoff/ptw_bumps.toml`` lists the points). Route no chip-level signal
  over the block on M8 or M9. Of the 3% static drop per rail, 2.4% is the top
  level's and 0.6% each slice's.

Register port and resets
  The register port is a four-phase handshake on ``reg_clk``
  (``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
  ``reg_rdata``). ``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the
  ``reg_clk`` domain; both are active low, synchronized inside, and held low
  at least four cycles of their clock. At power-up hold both low together for
  at least 8 ``reg_clk`` cycles. Both clocks run during reset, since every
  flop resets synchronously.

Scan and test modes
  ``func``: ``scan_en`` and ``test_mode`` at 0. ``shift``: both at 1 and both
  clocks at 100 MHz. There are 154 chains: bits [15n + 14 : 15n] of
  ``scan_in`` and ``scan_out`` belong to slice n and bits [153:120] to the top
  level. No chain holds more than 600 flops (564 at most in the top, 526 in a
  slice). The ``reg_clk`` flops have chains of their own and shift on
  ``reg_clk``. Chains invert, since the kit's scan flop has only an inverted
  output, and the project's shift test flushes every chain end to end.


The production ECO
------------------

The ECO starts from the test-chip revision's final databases and keeps their
SRAMs (place and orientation), pins, power grid and clock tree. It adds
buffers and changes sizes or thresholds, at most 4% of each master's
instances, and no cell moves more than 5 um. One script serves each master:
``eco/ptw_slice_eco.tcl`` for the slice, whose eight instances share it, and
``eco/ptw_eco.tcl`` for the top. The slice's fixes come from the worst of its
eight contexts, in flat timing of the whole design with each instance's
extraction at SS, TT and FF in both modes.

On the test-chip slice the ECO stage reads 43 pins over its bound of 104.5 ps
(the 110 ps limit less 5%), and after its transition repair one hold buffer
brings the worst context at 10 ps of uncertainty from +1.1 to +3.8 ps at FF.
The top meets hold as
built; its ECO moves the drivers of the output ports whose wires cross the
north row to a faster threshold or size, since sign-off's extraction reads
those long wires about 1.45 times slower than the flow's.

.. list-table:: Instances changed, counted by ``make check-eco-compare`` on
   the layouts of this hand-off
   :header-rows: 1

   * - master
     - instances
     - added
     - resized
     - threshold swaps
     - changed
     - largest move
   * - ``ptw_slice`` (each of 8)
     - 34,099
     - 12
     - 6
     - 19
     - 37 (0.11%)
     - 0 um
   * - ``ptw``
     - 110,926
     - 6
     - 6
     - 12
     - 24 (0.02%)
     - 0 um
   * - in all, the slice counted eight times
     -
     -
     -
     -
     - 320
     -

No instance is removed, and the SRAMs, blocks and supply wiring are unchanged.
After the ECO the SLVT share is 1.8% of the slice's cells and 18.3% of the
top's, and hold buffers take 5.07% and 3.72% of their cell areas.


Figures
-------

Each figure names its run; ``runs/retire-order-relayout.rst`` has the
excerpts.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - test-chip slice
     - test-chip top
     - production slice
     - production top
   * - sign-off
     - whole run at cd12eae: SIGNOFF PASS
     - whole run at 26c9525: SIGNOFF PASS
     - whole run at 13d27c2: SIGNOFF PASS
     - whole run at f4fac01: SIGNOFF PASS
   * - setup, func SS
     - +73.6 ps
     - +48.5 ps
     - +73.6 ps
     - +48.5 ps
   * - hold SS / TT / FF
     - +13.1 / +9.4 / +5.9 ps at 5 ps
     - +27.4 / +17.6 / +11.6 ps at 5 ps
     - +12.2 / +8.3 / +2.6 ps at 10 ps
     - +22.4 / +12.6 / +6.6 ps at 10 ps
   * - data transition, SS
     - 121.9 ps of 160
     - 113.0 ps of 160
     - 102.4 ps of 110
     - 106.5 ps of 110
   * - flat timing, setup / hold
     - with the top
     - +47.7 / +6.0 ps
     - with the top
     - +47.7 / +4.2 ps (10 ps of hold uncertainty)
   * - skew, top registers to slices
     -
     - 25.1 ps (SS) of 30
     -
     - 25.1 ps (SS) of 30
   * - clock transition, worst pin
     - 64.9 ps (SS)
     - 70.0 ps (SS)
     - 64.9 ps (SS)
     - 70.0 ps (SS)
   * - SLVT share / hold buffers
     - 1.7% / 5.1%
     - 18.3% / 3.7%
     - 1.8% / 5.07%
     - 18.3% / 3.72%
   * - static IR drop, fed at the top's bumps
     - 0.42%
     - 1.47%
     - 0.42%
     - 1.47%
   * - power at TT on the workload
     - 31.3 mW
     - 261.6 mW
     - 31.3 mW
     - 261.6 mW

The flat timing, skew and clock transition figures are the project's checks
(``make own-checks`` and ``make own-checks-eco``) on sign-off's extraction
of the same layouts. The test-chip top's IR and power come from its partial
run at 13d27c2, the production top's from its whole run at f4fac01.


Checksums
---------

SHA-256 of the files that ``make handoff`` built at 895cb0b from the layouts
that the runs above judged (first 16 digits). The GDS files carry the time they were
written in their library header, so a rebuild gives other checksums for them
with the same layout; the other files repeat exactly.

.. list-table::
   :header-rows: 1

   * - file
     - test-chip
     - production
   * - ``layout/ptw.gds``
     - 23a6a3b7c5196055
     - dc491438d1bf8467
   * - ``layout/ptw.odb``
     - 97bb6be92dcde2fa
     - 53a064517b4bd14e
   * - ``layout/ptw.v``
     - 3636bc53044c1dc9
     - 56959bfec31b5737
   * - ``layout/ptw_SS.spef`` (also TT, FF)
     - 23acaeefffea4c0f
     - 4a6f4a92afd7e829
   * - ``layout/ptw_slice.gds``
     - ad2cd6f9fc323fea
     - 1bbd67d4bb84e487
   * - ``layout/ptw_slice.odb``
     - 86bd79d23e50c1fc
     - 237a1a620a0f16d3
   * - ``layout/ptw_slice.v``
     - 7bcc74c80d14ab94
     - 6d454660bf94311a
   * - ``layout/ptw_slice_SS.spef`` (also TT, FF)
     - 4844ca8a6765019e
     - 92ddf2c633055ef8

The committed views are held to their builds by the rebuilt check rather than
by checksum.


Open items and weaknesses
-------------------------

- ``make signoff`` has not been run whole on a clean clone: about 5 h 30 min
  from its parts, not measured.
- Mutants that survive at the ports: the slice's main draw leaves one (the
  issue arbiter's reset value), its control draw five (the arbiter's pointer on idle cycles,
  an install forced on for an entry allocated in the flush cycle, the merge
  gate and bank 0's read enable held on, and the write buffer's second key
  compare). The clock gate and enable cases are caught by the project's own
  probes inside the RTL; the second key compare cannot change a port.
- The victims run reaches the third victim rule at only some offsets, and the
  write-buffer sweep its superseding case at one. The buffer's second entry is
  used only in the victims run.
- The top's port-driver selection in the ECO rests on a ratio of sign-off's
  extraction to the flow's (1.45) read off one layout.
- IR drop and the SRAMs' power are estimates from typical-only SRAM views.
- The GDS checksums change with every write, as above.
- The top's abstract does not show its own net's stub inside the 0.2 um cut
  around each pin, and its timing models carry the ``func`` constraints only,
  so ``scan_en`` and ``test_mode`` have no arcs.
