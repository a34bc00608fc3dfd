Release runs of both revisions
==============================

These runs follow ``runs/test-chip-closure.rst``. The RTL stays frozen at
6f3c400; the changes since that record are the top's clock trim (5e2760b),
the hand-off views (ace9361) and the empty pending list (a963e73).

Top to slice skew
-----------------

The project's skew check on the partial run at 9503aab put a leaf-queue
register of the first column 30.7 ps from the mean register arrival of
``u_slice4`` at SS, against the plan's split of 30 ps. The flow's ECO stage
balances each column's slice branch in whole ``BUFx12f`` buffers of 23.5 ps at
SS. On the routed top's own extraction it read column 0's window of top
registers as 536.3 to 573.1 ps for ``u_slice4`` and 535.1 to 558.2 ps for
``u_slice0``, with both slices' registers at 547.0 ps: no whole buffer brings
both slices nearer the middle, so the stage left the branch as it was.

Commit 5e2760b adds a trim after the balance. Each column's branch buffers
are swapped one at a time, from the tap's end or from the pins' end, to the
regular threshold (later) or to the super-low one (earlier), each step read
on the timer at SS and FF, and the set with the least worst distance at SS
is kept when it gains more than 1 ps and leaves FF within 25 ps. The three
flavours of ``BUFx12f`` differ only in their threshold layers, so no cell
moves and no wire is routed again. The stage's log of the rebuilt top:

.. code-block:: text

   eco clock: column 0 trimmed by 1 buffers to R: worst 26.2 to 19.9 ps at SS, 14.6 to 16.9 ps at FF
   eco clock: column 1 trimmed by 2 buffers to R: worst 26.4 to 17.3 ps at SS, 13.5 to 11.6 ps at FF
   eco clock: column 2 trimmed by 4 buffers to SL: worst 21.2 to 11.6 ps at SS, 19.1 to 16.5 ps at FF
   eco clock: column 3 trimmed by 0 buffers to none: worst 17.1 to 17.1 ps at SS, 11.5 to 11.5 ps at FF
   eco: trimmed setup 83.8 ps, hold 10.1 ps

The rest of the stage is unchanged (the transition repair moves 392 cells, as
before), and the flow's final report gives setup +40.5 ps and hold +10.1 ps.
The top's DEF is 149746f0 (md5); the slice's is unchanged (559737d9).

On sign-off's extraction of the rebuilt top (a partial run of parasitics,
slack and electrical at ace9361) with the slice's from its whole run,
``make check-skew`` gives:

.. code-block:: text

   clock skew: SS: top registers against u_slice4's mean register arrival: 22.8 ps at g_column[0].g_row[1].u_leaf_queue.g_entry[3].data[60]$_DFF_P_
   clock skew: SS: pass between top registers and slices 22.8 ps (at most 30)
   clock skew: FF: pass between top registers and slices 17.1 ps (at most 30)
   PASS clock skew: skew SS 40.3 ps, FF 29.2 ps across the hierarchy, split within its budgets

The flow's extraction reads the split about 3 ps smaller than the check
(19.9 against 22.8 ps), as it did before the trim (26.2 against 30.7 ps).

Hand-off views
--------------

Commit ace9361 adds ``make handoff-views``: the slice's abstract and timing
model at each corner, each level's constraints of each mode as the timer
reads them on the final layout, and the production ECO's change lists, for
both revisions. They are committed under ``handoff/`` and listed under
``[[rebuilt]]`` in each configuration. Writing the constraints twice gave the
same files, and the slice's views equal those of the previous build. The
timing views come from ``flow/stages/views.tcl``, which loads one corner a
session, so the fast view carries the fast corner's clock-to-output times.

Slice runs
----------

Each run was made from a clean clone with the flow's results copied in, at
``-j 8``, one whole run at a time.

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - commit
     - verdict
     - time
   * - ``ptw_slice``
     - whole, ``--record``
     - 5e2760b
     - SIGNOFF PASS, 28 checks
     - 18 min 22 s
   * - ``ptw_slice``
     - ``--release``
     - a963e73
     - SIGNOFF PASS, 30 checks (rebuilt 6 of 6, record)
     - 22 min 48 s
   * - ``ptw_slice_eco``
     - whole, ``--record``
     - a963e73
     - SIGNOFF PASS, 30 checks (frozen 6 of 6, rebuilt 7 of 7)
     - 22 min 41 s
   * - ``ptw_slice_eco``
     - ``--release``
     - 2910192
     - SIGNOFF PASS, 31 checks
     - 18 min 6 s

The slice's figures at 5e2760b equal those recorded at 9503aab, since the
slice did not change, so the record was not rewritten. The release runs
compare their figures with ``runs/signoff.csv``, so the record can't be
written by a release run; each release followed a whole run with
``--record``.

.. code-block:: text

   SIGNOFF PASS ptw_slice: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS ptw_slice_eco: 31 passed; not applicable: antenna, levels, faults

The production limits on the test-chip slice (``signoff/ptw_slice_eco.toml
-D layout=build --only slack,electrical`` at 2910192) fail on transition and
pass hold:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         slew/func/SS fail 120 pins over; worst rebuffer4922/A 0.1457 ns (at most 0.11)
   PASS  slack        36 of 36 items passed (hold SS +13.9 ps, TT +11.4 ps, FF +5.2 ps)

.. list-table:: The slice before and after the production ECO, from the
   release runs
   :header-rows: 1

   * - figure
     - test-chip (5 ps hold uncertainty)
     - test-chip at 10 ps
     - production (10 ps)
   * - hold SS / TT / FF
     - +18.9 / +16.4 / +10.2 ps
     - +13.9 / +11.4 / +5.2 ps
     - +13.9 / +11.4 / +4.7 ps
   * - data transition SS / TT / FF
     - 145.7 / 97.0 / 81.7 ps
     - 145.7 / 97.0 / 81.7 ps
     - 103.4 / 84.0 / 74.9 ps
   * - setup, func SS
     - +95.2 ps
     -
     - +95.1 ps
   * - cell area
     - 5,555.9 um2
     -
     - 5,557.0 um2

The slice's ECO changed 61 of its 33,888 instances: 13 buffers added, 7
resized and 41 threshold swaps, with the largest move 1.91 um
(``make check-eco-compare``).

In both slice configurations the control draw of mutants catches 15 of 20
(75%, at least 70). Survivor 91, the write buffer's key compare inverted, is
the second entry's copy: the same inversion on the first entry fails the
bench at the ports in the writeback and victims runs. The second entry is
filled only by a deferred write-back while the first entry is valid, and
while any entry is valid no walk is issued, so no leaf writes back while the
second entry holds a write and its compare never decides anything. In a
scratch run, a formal model of the bank under the slice's issue rules proved
that no write-back meets a valid second entry and that the bank with this
mutant equals the real one at every output, and a count over all twelve
bench runs found no such cycle; the same model without the issue rule fails,
as it must. The mutant stays a listed survivor, equivalent at the ports.

Top runs
--------

The top's rows in ``runs/signoff.csv`` were from 29a5e70's layout, and a
release run compares its figures with them and can't rewrite them. A partial
run of the eight checks that give the record's figures, with ``--record``, at
a963e73 on the 2.46:1 layout passed all eight in 130 min:

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  bench        16 of 16 items passed (level step 4, warm batch 35 cycles)
   PASS  power        4 of 4 items passed (260.9 mW at TT on the workload)
   PASS  placement    4 of 4 items passed
   PASS  slack        36 of 36 items passed (setup +91.6 ps, hold +10.1 ps at FF)
   PASS  exceptions   3 of 3 items passed (16 exceptions, 772 endpoints)
   PASS  constrained  19 of 19 items passed (90,418 endpoints)
   PASS  routing      6 of 6 items passed (0 violations, 0 opens of 111,117 nets)

This is the first routing check on this layout. The sign-off check's first
tiling found markers in each strip (28, 23 and 58 in the first three) and
none were left after its second, as in the slice's runs. The flow's own
checker reads five metal-spacing faults of 3 nm between top wires on M3 and
the slices' edges, which sign-off's check does not report; they are listed
below.

The production top's partial run at 2910192 (size, frozen, placement, bench,
power, slack, electrical, routing, constrained and exceptions, ``--record``)
ran beside it. Sign-off's runner took one timing audit of the top at a time
with the two runs side by side, so that each audit waited for the other
run's, and the production run was stopped after 58 minutes, with size,
frozen, bench, placement, power, electrical and slack passed, so that the
test-chip top's release run could have the machine. Its hold reports give
+19.2 ps at SS, +9.6 ps at TT and +5.1 ps at FF with 10 ps of uncertainty,
and the worst data transition is 108.4 ps of 110 at SS on ``rebuffer30205/A``.

Project checks
--------------

``make own-checks`` on the test-chip revision (sign-off's extraction of the
top from the partial run at ace9361 and of the slice from its release run)
passed every check in 3 min:

.. code-block:: text

   PASS scan shift: 15 of 15 chains at ptw_slice shift in exactly their length (longest 526 flops, 7877 flops)
   PASS scan shift: 154 of 154 chains at ptw shift in exactly their length (longest 564 flops, 81559 flops)
   PASS reset unknowns: 0 unknown samples of 30 control outputs in 70080, after both resets and after each alone
   PASS flat timing: worst setup 48.8 ps, worst hold 10.1 ps over 4 corners and modes
   PASS clock skew: skew SS 40.3 ps, FF 29.2 ps across the hierarchy, split within its budgets
   PASS design limits: utilization, SLVT share, hold-buffer area and scan chain length within their limits
   PASS clock transitions: every clock network pin within 80 ps, worst ptw SS 67.4 ps, ptw_slice SS 62.5 ps

``make own-checks-eco`` on the production revision (the production top's
extraction from its partial run, the production slice's from its release
run), in 3 min 46 s:

.. code-block:: text

   flat timing: mode   corner  setup WNS  setup TNS  hold WNS clocked registers  (ps)
   flat timing: func   SS           45.5        0.0      14.0    81583 of 81583
   flat timing: func   TT          255.2        0.0       9.6    81583 of 81583
   flat timing: func   FF          324.1        0.0       5.1    81583 of 81583
   PASS eco compare: changes, moves, SRAMs, supply wiring, SLVT share and hold buffers within the ECO's limits
   PASS eco equivalence: ptw_slice production netlist equals the test-chip netlist, 7985 registers paired, 177 outputs and 573 box pins compared
   PASS eco equivalence: ptw production netlist equals the test-chip netlist, 19127 registers paired, 947 outputs and 6624 box pins compared

Scan shift, skew, limits and clock transitions pass there with the same
figures as the test-chip revision's, since the ECO keeps the clock tree and
the chains. Sign-off's equiv and rtl checks prove the production slice's
netlist equal to the RTL in its release run; the production top's netlist
equals the test-chip top's by the proof above, and the test-chip top's
release run holds that one to the RTL.

Weaknesses
----------

- The flow's own checker finds five 3 nm spacing faults on M3 between top
  wires and the slices' edges (``net49984`` to ``net49995``, rerouted by the
  ECO stage), which neither the router's last pass nor sign-off's check
  reports.
- The GDS writer stamps the time into each file, so a rebuilt GDS has another
  checksum with the same layout.
- Sign-off's runner at the top took its timing audits one at a time, about
  an hour each, when a second run shared the machine at a963e73. At 971feef
  the test-chip top's release run with a partial run beside it took 2 h
  11 min, less than the 2 h 29 min of the release run at 55d88e0, so the
  cost of a second run is not settled by these two runs.

Top release run
---------------

The test-chip top's release run at 55d88e0 (``-j 8``, the machine to itself)
took 2 h 29 min and passed every check but the record's comparison:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3280 s
   PASS  lvs          7 of 7 items passed, 3565 s
   PASS  slack        36 of 36 items passed (setup +91.6 ps; hold SS +24.2, TT +14.6, FF +10.1 ps)
   PASS  clocks       16 of 16 items passed (clock slew 26.1 ps, latency 553.4 ps at SS)
   PASS  routing      6 of 6 items passed
   FAIL  record       16 of 17 items passed
         fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
   SIGNOFF FAIL ptw (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults

The aspect ratio is a goal figure, which only the goals check gives, and the
partial run that renewed the record had left that check out. A partial run
of placement, bench and goals with ``--record`` at 55d88e0 then wrote
``die_aspect`` 2.4645 (the other figures it gives were unchanged). The
release run is to be made again on the same layout; every other figure that
it compares already matches the record.

Second top release run
~~~~~~~~~~~~~~~~~~~~~~

The release run was made again at 971feef on the same layout (top DEF
149746f0, slice DEF 559737d9, the GDS files judged by the first), ``-j 8``,
with the production top's record run beside it. Between 55d88e0 and 971feef
only the record and the documentation changed. It passed every check in
2 h 11 min:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 2271 s
   PASS  slack        36 of 36 items passed, 3155 s
   PASS  drc          3 of 3 items passed, 3227 s
   PASS  clocks       16 of 16 items passed, 7111 s
   PASS  ir           2 of 2 items passed, 7405 s
   PASS  routing      6 of 6 items passed, 7864 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ptw: 31 passed; not applicable: frozen, antenna, faults

Its figures equal those of the first release run: setup +91.6 ps at SS, hold
+24.2 / +14.6 / +10.1 ps at SS / TT / FF, data transition 108.4 / 94.4 /
90.8 ps, clock slew 26.1 ps at TT, port skew of ``clk`` 14.5 ps at SS, IR
drop 0.69%, die aspect 2.4645.

Production top
--------------

The production top's record was written by a partial run at 971feef of the
checks that give its figures, goals included, with ``--record`` (``-j 6``, in
1 h 51 min beside the test-chip top's release run). All eleven passed:

.. code-block:: text

   PASS  size         2 of 2 items passed, 60 s
   PASS  placement    4 of 4 items passed, 216 s
   PASS  bench        16 of 16 items passed, 300 s
   PASS  frozen       6 of 6 items passed, 393 s
   PASS  power        4 of 4 items passed, 1122 s
   PASS  electrical   13 of 13 items passed, 2444 s
   PASS  slack        36 of 36 items passed, 2446 s
   PASS  exceptions   3 of 3 items passed, 6110 s
   PASS  constrained  19 of 19 items passed, 6110 s
   PASS  routing      6 of 6 items passed, 6634 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_warm_batch_cycles=35 bench_level_step_cycles=4 synth_cells=46126
       die_area_um2=2.2136e+05 core_area_um2=73356 cell_area_um2=16411 wire_length_um=2.1079e+06
       power_mw=260.87 period_ns=1.25 setup_slack_ns=0.091575 hold_slack_ns=0.005079
       timed_endpoints=90418 exceptions=16 excepted_endpoints=772 max_delays_ns=1.25
       die_aspect=2.4645
   SIGNOFF PARTIAL ptw_eco (not signed off): 11 passed; not applicable: record; not run: lock, design, coverage, mutants, gatesim, equiv, rtl, structure, crossings, macros, grid, antenna, ir, drc, lvs, corners, parasitics, clocks, sdc, rebuilt, levels, faults

Its release run was then made at 69fe155, the commit that adds those rows,
on the same layouts (production top DEF 8b2c6469, production slice DEF
59e49b01, the test-chip top DEF 149746f0 as the frozen start), ``-j 8``, the
machine to itself. It passed every check in 2 h 20 min 44 s:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 383 s
   PASS  lvs          7 of 7 items passed, 1582 s
   PASS  drc          3 of 3 items passed, 2886 s
   PASS  slack        36 of 36 items passed, 3445 s
   PASS  clocks       16 of 16 items passed, 7694 s
   PASS  ir           2 of 2 items passed, 8106 s
   PASS  routing      6 of 6 items passed, 8428 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ptw_eco: 32 passed; not applicable: antenna, faults

Its reports, with 10 ps of hold uncertainty and the 110 ps transition bar:

.. code-block:: text

   setup/func/SS  0.091575 ns, u_scheduler.g_entry[2].bank_select[20] to u_scheduler.rdreq_addr[10]
   hold/func/SS   0.019195 ns, u_read_return.fill_data[109] to u_read_return.fill_data[108]/SI
   hold/func/TT   0.009623 ns, u_reg_bridge.cfg_base[26] to u_reg_bridge.cfg_base[21]/SI
   hold/func/FF   0.005079 ns, u_reg_bridge.cfg_base[26] to u_reg_bridge.cfg_base[21]/SI
   slew/func/SS   0 pins over; worst rebuffer30205/A 0.1084 ns (at most 0.11)
   slew/func/TT   0 pins over; worst wr_data[496] 0.09442 ns (at most 0.11)
   slew/func/FF   0 pins over; worst wr_data[496] 0.09084 ns (at most 0.11)
   routing        0 violations; 0 of 111122 signal nets open
   lvs            0 shorts; 0 of 111124 nets open
   ir             0.687 % VDD, 0.693 % VSS (at most 2.4)

The production top has no whole run without ``--release``: its record run
gave the figures and the release run is the whole set of checks with the
release bars.

The four release runs
---------------------

.. list-table::
   :header-rows: 1

   * - configuration
     - commit
     - verdict
     - time
   * - ``ptw_slice``
     - a963e73
     - SIGNOFF PASS, 30 checks
     - 22 min 48 s
   * - ``ptw``
     - 971feef
     - SIGNOFF PASS, 31 checks
     - 2 h 11 min 25 s
   * - ``ptw_slice_eco``
     - 2910192
     - SIGNOFF PASS, 31 checks
     - 18 min 6 s
   * - ``ptw_eco``
     - 69fe155
     - SIGNOFF PASS, 32 checks
     - 2 h 20 min 44 s

Between a963e73 and 69fe155 no RTL, constraint, flow stage, configuration,
hand-off view or ECO script changed: ``git diff --stat a963e73 69fe155 --
rtl constraints flow designs signoff eco handoff tb scripts`` lists only
``eco/eco.mk``, whose change adds the ``own-checks-eco`` target, and the
record and the project's check targets changed outside those folders. The
four runs judge one state of the design. The two top release runs read
these files (md5, first 8 digits), the same as in the build from which the
hand-off's checksums come:

.. code-block:: text

   test-chip   ptw.def 149746f0  ptw.gds 77ff8890  ptw_slice.def 559737d9  ptw_slice.gds f9e4135b
   production  ptw.def 8b2c6469  ptw.gds 5c7a0f9d  ptw_slice.def 59e49b01  ptw_slice.gds 0c1cfeb5
