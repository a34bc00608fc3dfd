Production top sign-off and bench cases for the top's survivors
===============================================================

The layouts are those of the RTL frozen at 9f31005, unchanged since
``runs/retire-order-relayout.rst``: the committed hand-off views equal the
built ones byte for byte. The production top had passed every check in
partial runs but had no whole run, and four mutants survived at the top.

Release runs at 942b183
-----------------------

Both production configurations were run with the release bars, one after the
other at ``-j 12``, in clones of 942b183 whose ``build`` linked to the layouts
that ``make`` had built.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - time
   * - ptw_slice_eco
     - SIGNOFF PASS, 30 checks; lock not applicable
     - 20 min 41 s
   * - ptw_eco
     - SIGNOFF FAIL, 31 passed; failed: record
     - 2 h 29 min 11 s

The slice's clone stood where the locked limits could not be found, so its
lock check was not applicable; the top's clone was placed where they could,
and its lock check passed. The top's run failed only its record:

.. code-block:: text

   FAIL  record       16 of 18 items passed, 0 s
           fail cell_area_um2: 16878, recorded as 16411 (within 328)
           fail setup_slack_ns: 0.04847, recorded as 0.091575 (within 0.025)
   SIGNOFF FAIL ptw_eco (not signed off): 31 passed; failed: record; not applicable: antenna, faults

The record file still held the production top's cell area and setup slack of
release 1.0's layout. The partial run at 13d27c2 that held the placement and
slack checks with ``--record`` was stopped when the disk filled and wrote no
figures, and the later partial runs of those checks were made without
``--record``. Every other check of this run passed, among them clocks, sdc,
constrained, exceptions, power (261.6 mW), IR at the bumps, goals and levels,
which no run had judged at this state before.

Bench cases for the top's survivors
-----------------------------------

Four mutants had survived at the top. Three cases were added to the last
parts of existing runs, so the bench keeps its twelve runs:

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - case
   * - 1: bit 1 of the end status of a non-zero entry, slice 3, context 0
     - a NOT_NODE or WINDOW walk there ends DONE or EMPTY
     - ``errors``: in every slice, 32 walks ending NOT_NODE, WINDOW and EMPTY without a write, with ``cpl_ready`` held low until the records fill the way out
   * - 18: one bit of the completion queue's count left out of its valid
     - the queue looks empty while it holds exactly two records
     - the same case, whose held records stop at two in that queue
   * - 24: bit 0 of the predictor fold in slice 1, context 0
     - two lines whose indexes differ in that bit share an entry
     - ``prefetch``: in every slice and for each index bit, a trained root and an untrained child whose indexes differ in that bit; the child must prefetch nothing and the root its line
   * - 110: bit 4 of scheduler entry 7's age
     - that entry's age does not hold at 255, so its read loses the aged rank
     - ``limits``: with the age cap at 255, each entry in turn keeps one row-miss read past saturation while hits pass it; it must still leave first

Each case was run on a hand-made copy of the RTL with the mutation it
targets, and failed there (``BENCH FAIL`` in ``errors`` for 1 and 18,
``prefetch`` for 24, ``limits`` for 110); each passes on the frozen RTL. The
prefetch case also catches the slice's survivor of the same fold (bit 3
inverted in context 0), which had been explained as a consistent relabelling
of one entry. It is not one: a changed bit puts a child node on a root's
entry, so an untrained node prefetches the root's line. Sign-off's run
printed:

.. code-block:: text

   untrained child 3 of slice 0, at root 3's index with bit 3 flipped: line 0000000004440319 of root 3 read

The three runs grew from 7 to 8 us (``errors``), 7 to 14 us (``prefetch``)
and 8 to 20 us (``limits``) of simulated time, and sign-off's twelve runs
from 28 s to 30 to 37 s on a loaded machine.

Partial runs of lock, design, bench, coverage and mutants at -j 3 with this
bench:

.. list-table::
   :header-rows: 1

   * - configuration
     - mutants, all / control
     - survivors
   * - ptw
     - 100% / 100% (90.0% / 95% before)
     - none
   * - ptw_slice
     - 96.7% / 75% (93.3% / 75% before)
     - 12; control 91, 98, 104, 108, 109

The slice's remaining survivors are those explained in the README: the issue
arbiter's reset value and its pointer on idle cycles change only an issue
order that the interface leaves free, the install forced on in the flush
cycle cannot be reached at the ports, the merge gate and bank 0's read enable
held on only spend power (the probes inside the RTL catch them), and the write
buffer's second key compare cannot change a port.

Whole run of the production top at f4fac01
------------------------------------------

With the new bench committed, the production top was run whole with
``--record`` at f4fac01 (``-j 12``, in a clone of that commit):

.. code-block:: text

   PASS  power        4 of 4 items passed, 2874 s
   PASS  ir           2 of 2 items passed, 8885 s
   SIGNOFF PASS ptw_eco: 31 passed; not applicable: antenna, faults, record

It took 2 h 38 min 59 s. Mutants 100% / 100%, power 261.6 mW, static IR drop
1.47% (10.3 mV) at the bumps, setup +48.5 ps, hold at FF +6.6 ps at 10 ps of
uncertainty. The record file now holds its figures. Beside it, partial runs
at f4fac01 passed lock, design, bench, coverage, mutants and gate-level for
ptw_slice_eco (96.7% / 75%) and ptw_slice (96.7% / 75%), and gate-level for
ptw. CI's run on a clean clone with an empty HOME passed at f4fac01 in
21 min 20 s.

Not run at this state: ``--release`` runs of the test-chip configurations and
of the production top, ``make model`` and ``make signoff`` on a clean clone.
