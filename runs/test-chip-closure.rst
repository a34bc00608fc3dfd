Closure runs of the test-chip revision
======================================

The test-chip revision changed in four ways after the whole runs at commit
29a5e70: a resident level step of four cycles (165f5f1), the write buffer fix
that the pipeline model called for (6f3c400), the 2.46:1 outline (bb10741 and
0bbaaf0) and a stem buffer in the clock trunk (2e73292). The RTL is frozen
again at 6f3c400.

Level loop
----------

A throwaway slice simulation before the change gave 24 cycles for a warm
four-level walk alone and 29 for a five-level one, and the bench's
``level_step_cycles`` printed 5 on the RTL of commit 93c4674. With the issue
cycle folded into stage 1 the same walks take 20 and 24 cycles, and the bench
prints 4 at both levels. The warm batch fell from 38 to 35 cycles. The slice
has 23,499 cells after synthesis in sign-off's count (23,004 before); at
``WALKERS`` = 7 it would have 24,721, so 6 stays the value nearest 22,000.

Outline and spine
-----------------

The slice is 3,260 sites wide, and its height follows from its cell area at
53% routed: 96.66 um with the four-cycle loop's cells. With the spine at
100 um the top's global routing left 354 gcell edges over the reserve, nearly
all below the third column's north slice, where that slice's pins and the
``bank_state`` pins fan out into the spine, against the router's allowance of
320, and the global-route stage stopped. Two builds side by side from the same
placed slice tried 102 and 104 um:

.. list-table::
   :header-rows: 1

   * - spine
     - edges over the reserve
     - die (um)
     - die area (um2)
     - flow setup / hold (ps)
     - router DRC
   * - 100 um
     - 354 (stage stops)
     - 738.61 x 297.81
     - 219,964
     -
     -
   * - 102 um
     - 214
     - 738.61 x 299.70
     - 221,362
     - +40.4 / +10.1
     - 0
   * - 104 um
     - 107
     - 738.61 x 301.86
     - 222,957 (over the goal of 222,000)
     - +62.1 / +10.4
     - 0

The spine is 102 um, which gives an aspect of 2.465. No edge at either height
overflows the tracks themselves. ``doc/images/ptw_congestion.png`` and
``ptw_congestion_spine100.png`` show the two maps.

Clock trunk
-----------

The root buffer of the top's trunk drove the 44 um drop and both 85 um arms,
and the trunk half buffers' inputs saw 98 to 107 ps against the clock limit
of 80 ps, which sign-off's clock slew (register pins at the typical corner)
does not see. A stem buffer on the trunk line now takes both arms. On the
layout of 29a5e70 with sign-off's extraction the halves' inputs fell from
104.6 / 107.0 ps to 64.6 / 59.7 ps at SS, and the worst top clock pin to
70.8 ps. On this layout the project's clock transition check gives
67.4 ps at SS, 59.5 at TT and 56.6 at FF at the top
(``clk_trunk_west/A``), and 62.5, 54.1 and 52.6 ps in the slices.

Slice
-----

The first whole run of the slice, on a clean clone at commit c2c0dbd with
``-j 8 --record``, took 17 min 15 s:

.. code-block:: text

   SIGNOFF FAIL ptw_slice (not signed off): 27 passed; failed: mutants
   FAIL  mutants      control: 65 % (at least 70), 13 of 20 caught
                      survivors 91 (write buffer's same-key compare inverted),
                      94 and 97 (a context's predictor index and parent bits
                      not updated at a level step), 103 (issue arbiter), 104
                      (install in the flush cycle), 108 (merge gate)
   PASS  slack        func SS setup +95.2 ps (base[6] to node_limit[63]);
                      hold SS +18.9 ps, TT +16.4 ps, FF +10.2 ps (scan_in[9]
                      to a tag flop's scan input); shift SS +5.62 ns
   PASS  electrical   worst data slew 145.7 ps of 160 (rebuffer4922/A, SS)
   PASS  ir           0.42% on VDD and VSS of 0.6% (estimate)
   PASS  power        31.26 mW at TT on the workload (estimate)
   PASS  placement    utilization 53.3%
   PASS  gatesim 24 of 24, bench, coverage (100% / 100%), drc, lvs, routing,
         equiv, rtl, crossings, structure, clocks, sdc, constrained, goals

The four-cycle loop had added survivors to the control draw, and the write
buffer fix one more (91). Commit 9503aab adds a bench case built from the
pipeline model's counterexample, a test of each context's predictions and a
test of a high tag bit; a partial run of the slice's mutants then caught 28 of
30 and 15 of 20 (93.3% / 75%).

The same clone was brought to 9503aab, whose commits after c2c0dbd change
only the testbench, and the slice's whole run followed with ``-j 6
--record``, in 21 min 45 s beside a partial run of the top:

.. code-block:: text

   SIGNOFF PASS ptw_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  mutants      all 93.3% (28 of 30), control 80% (16 of 20); survivors 10 (a
                      hash bit of the shared next-line fold), 13 and 103 (issue
                      arbiter), 104 (install in the flush cycle), 108 and 109
                      (merge gate, bank 0's chip enable); 91 set aside by rule
   PASS  coverage     lines 100% (552), branches 100% (214)
   PASS  gatesim      24 of 24;  bench 15 of 15, level step 4, warm batch 35
   PASS  goals        die area 17,016 um2 (at most 17,200)

Slack, electrical, clocks, ir, power, drc and lvs gave the figures of the run
at c2c0dbd, since the layout is the same: clock slew 30.6 ps of 60 at TT,
port skew 12.1 ps of 62.5 at SS.

A first attempt at this run had stopped on the mutants check's baseline run,
whose log ended in the middle of a line: the disk had filled with build
folders of this session. After room was made, the run above passed.

Then ``signoff run signoff/ptw_slice.toml --release -j 6`` in the same clone
took 21 min 27 s:

.. code-block:: text

   SIGNOFF PASS ptw_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 figures within 2% of runs/signoff.csv

Top
---

The top's whole run at c2c0dbd started after the slice's and was killed after
544 s, with exit status 137: the kernel ended the sign-off process when memory
ran out, while the run compiled its simulations beside CI and other partial
runs. No check had failed by then. With too little of the session left for a
whole run of about 2.5 hours, a partial run at 9503aab (the same layout) took
the checks that end within about 75 minutes, at ``-j 4``:

.. code-block:: text

   SIGNOFF PARTIAL ptw (not signed off): 18 passed, in 63 min
   PASS  slack        func SS setup +91.6 ps (a bank-select register of the
                      scheduler to rdreq_addr[10]); hold SS +24.2 ps, TT +14.6 ps,
                      FF +10.1 ps; shift SS +460.0 ps (rst_n to its synchronizer)
   PASS  electrical   worst data slew 108.4 ps of 160 (rebuffer30205/A, SS)
   PASS  ir           0.69% on VDD and VSS of 2.4% (estimate)
   PASS  power        260.9 mW at TT on the workload (estimate)
   PASS  mutants      all 93.3% (28 of 30), control 95% (19 of 20)
   PASS  coverage     lines 100% (1,277), branches 100% (499), two exclusions
   PASS  gatesim 24 of 24, bench 16 of 16 (level step 4, warm batch 35),
         size (46,126 cells), equiv, rtl, structure, crossings, placement,
         macros, grid, corners, parasitics

The first partial run at 9503aab, started at the same time as the slice's
first attempt, stopped with tracebacks when the disk filled; the run above
was made after room was made.

Not run at the top on this layout: routing (the router's check by strips),
lvs, clocks, sdc, constrained and exceptions, which ended between 2.2 and
2.4 hours into the last whole run, and levels and goals, which need the whole
run.

Project checks
--------------

``make own-checks`` in the same clone, with the top's extraction from the
partial run (``SIGNOFF_TOP_OUT=build/so-top-partial``):

.. code-block:: text

   PASS scan shift: 15 of 15 chains (longest 526) and 154 of 154 (longest 564)
   PASS reset unknowns: 0 unknown samples of 30 control outputs in 70080
   flat timing: func   SS  setup  44.8  hold 19.0   81583 of 81583 registers clocked
   flat timing: shift  SS  setup 454.6  hold 19.0
   flat timing: func   FF  setup 327.2  hold 10.1
   flat timing: shift  FF  setup 776.6  hold 10.1
   clock skew: SS: pass across the hierarchy 40.3 ps (at most 100)
   clock skew: SS: pass inside a slice 26.8 ps (at most 40)
   clock skew: SS: pass between slice clock pins 13.4 ps (at most 30)
   clock skew: SS: MISS between top registers and slices 30.7 ps (at most 30)
   FAIL clock skew: skew SS 40.3 ps, FF 29.3 ps
   PASS clock transitions: every clock network pin within 80 ps
   PASS design limits: slice 53.3%, SLVT 3.8% / 19.1%, hold buffers 5.8% / 2.9%
   PASS inside: every run, and every bad input fails

The skew miss is at a leaf queue register of the first column
(``g_column[0].g_row[1].u_leaf_queue.g_entry[3].data[60]``), 30.7 ps from
u_slice4's mean register arrival. The slices' clock pins now arrive 4 to 9 ps
later than before the stem buffer, and the top's leaf-queue registers were
not padded to follow. It stands in ``signoff/pending`` and is the next fix,
in the clock balance step.

Against the whole runs at 29a5e70
---------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 29a5e70
     - this layout
   * - die
     - 675.97 x 314.01 um, 2.15:1
     - 738.61 x 299.70 um, 2.465:1
   * - level step / warm batch
     - 5 / 38 cycles
     - 4 / 35 cycles
   * - slice func SS setup / FF hold
     - +95.9 / +9.6 ps
     - +95.2 / +10.2 ps
   * - top func SS setup / FF hold
     - +58.4 / +10.1 ps
     - +91.6 / +10.1 ps
   * - data transition, slice / top
     - 144.1 / 127.6 ps
     - 145.7 / 108.4 ps
   * - worst clock network pin (SS)
     - 107.0 ps (trunk half input)
     - 67.4 ps
   * - flat timing func SS setup
     - +56.1 ps
     - +44.8 ps
   * - skew, top registers to slices (SS)
     - 23.9 ps
     - 30.7 ps (miss)
   * - IR top
     - 0.72% / 0.55%
     - 0.69% / 0.69%

The slice's rows of ``runs/signoff.csv`` are those of the whole run at
9503aab. The top's rows are still those of the whole run at 29a5e70, since no
whole run of the top has been recorded on this layout.
