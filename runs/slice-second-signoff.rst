Slice sign-off on the current RTL
=================================

The slice was rebuilt at commit 9f8542d (hold margin 12 ps, context index
codes defined, predictor trained on the child's slot line) in ``build/rev4``
and run through a whole sign-off run with ``--record``, which wrote
``runs/signoff.csv``. The run took 31 minutes.

.. code-block:: text

   SIGNOFF FAIL ptw_slice (not signed off): 25 passed; failed: mutants, gatesim
   PASS  slack        36 of 36   setup +38.4 ps, hold +9.7 ps
   PASS  bench        12 of 12   warm batch 38 cycles
   PASS  coverage, equiv, rtl, crossings, electrical, clocks, sdc, lvs, drc, routing, power, ir
   FAIL  gatesim      0 of 18    every run fails from the all-ones start
   FAIL  mutants      19 of 30 caught, 63% against 85; the control draw passed
   synth_cells=23004 cell_area_um2=5427.7 power_mw=31.362 ir_drop_pct=0.42
   clock skew 40.3 ps, clock slew 32.5 ps, port skew 22.8 ps, utilization 59.3%

The gatesim failures come from the bench, not the netlists: the random starts
pass, and the all-ones start fails at cycle 4 with a read tag "reused while
outstanding" and later with memory words of all ones. The channel model
judges requests before reset has acted, and the bench's memory image is not
cleared at start. With the models gated on the first reset and every table
cleared at start (commit 668fb7c), ``--only gatesim`` on the same layout
passes all 36 gate-level runs, synthesized and final, from three random
starts and from all ones.

The surviving mutants are in the bank's write-buffer drain and install
matching, the victim rotation, the root window compare, the outstanding
entries' send and install terms, the issue arbiter and one clock gate's test
enable. They need directed tests: a fill meeting a buffered write-back, a
root just past the window, and arbiter starts from every context.

The slice's skew inside the block, 40.3 ps, is just over the plan's 40 ps
share, which the skew across the hierarchy absorbs only if the top's two
shares stay under theirs.
