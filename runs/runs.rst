Runs
====

Each row is one run of the flow that decided something. WNS and TNS are setup
at the slow corner (SS, 0.63 V, 100 C) in ``func``, with ideal clocks before
the clock tree. Hold is the worst hold slack at the same corner. Area is the
standard-cell area of the level's own logic.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - `synthesis-walkers`_
     - ptw_slice
     - synthesis
     - 
     - 
     - 
     - not run
     - not run
     - 7,257 at six contexts
   * - `first-placement`_ (first RTL)
     - ptw_slice
     - placement
     - +82.3
     - 0
     - -6.5
     - not run
     - not run
     - 
   * - `first-placement`_ (first RTL)
     - ptw
     - placement
     - -159.5
     - -4,380
     - -3.4
     - not run
     - not run
     - 
   * - `first-placement`_ (later RTL)
     - ptw_slice
     - clock tree
     - +36.1
     - 0
     - +10.1
     - not run
     - not run
     - 8,581
   * - `first-placement`_ (later RTL)
     - ptw
     - placement
     - +100.8
     - 0
     - -3.4
     - not run
     - not run
     - 135,309 with the slices' outlines
   * - `slice-first-signoff`_
     - ptw_slice
     - GDS, whole sign-off run
     - +93.1
     - 0
     - +6.3 (FF)
     - 5 to 8 edges over the reserve
     - 0
     - 5,337
   * - `slice-hold-margin`_
     - ptw_slice
     - GDS, whole sign-off run
     - +26.9 (flow)
     - 0
     - -4.3 (FF) before, +10.6 (flow) after
     - 
     - 0
     - 
   * - `top-first-route`_ (run D)
     - ptw
     - GDS, partial sign-off run
     - +27.8
     - 0
     - +22.6 (SS)
     - 265 edges over the reserve, none short of tracks
     - 22
     - 16,646
   * - `slice-second-signoff`_
     - ptw_slice
     - GDS, whole sign-off run
     - +38.4
     - 0
     - +9.7
     - 
     - 0
     - 5,428
   * - `top-grid-and-first-whole-run`_ (rev4)
     - ptw
     - GDS, whole sign-off run stopped after mutants
     - +80.7 (flow)
     - 0
     - +10.4 (flow)
     - 296 edges over the reserve, none short of tracks
     - 0
     - 16,502
   * - `slice-utilization`_ (rev5)
     - ptw_slice
     - GDS
     - +24.8 (flow)
     - 0
     - +10.0 (flow)
     - 4 edges over the reserve
     - 0
     - 5,351
   * - `slice-utilization`_ (rev5)
     - ptw
     - GDS after the timing ECO
     - -3.6 before, +0.9 after the ECO (flow)
     - -3.6 before, 0 after
     - +6.0 (flow)
     - 210 edges over the reserve, none short of tracks
     - 0
     - 15,889

   * - `top-drc-predictor`_ (90707db)
     - ptw
     - GDS, whole sign-off run stopped after DRC
     - +0.9 (flow, after the ECO)
     - 0
     - +6.0 (flow)
     - 210 edges over the reserve, none short of tracks
     - 8 (sign-off DRC, M4.S.2)
     - 15,889
   * - `first-full-pass`_ (de4034a)
     - ptw_slice
     - GDS, whole sign-off run
     - +95.9
     - 0
     - +9.6 (FF)
     - 
     - 0
     - 5,375
   * - `first-full-pass`_ (de4034a)
     - ptw
     - GDS, whole sign-off run (routing, ir and clock checks unfinished)
     - +85.7
     - 0
     - +10.3 (FF)
     - 
     - 0 (sign-off DRC)
     - 16,841

   * - `top-clock-balance`_ (876692a)
     - ptw
     - GDS, whole sign-off run (routing, clock and constraint checks unfinished)
     - +59.8
     - 0
     - +10.1 (FF)
     - 
     - 0 (sign-off DRC)
     - 16,581
   * - `top-clock-balance`_ (41acd70)
     - ptw
     - GDS after the transition repair, sign-off slack and electrical only
     - +58.4
     - 0
     - +24.0 (SS)
     - 
     - not run
     - 
   * - `whole-runs-569cd92`_ (569cd92)
     - ptw_slice
     - GDS, whole sign-off run: SIGNOFF PASS
     - +95.9
     - 0
     - +9.6 (FF)
     - 
     - 0 (sign-off DRC)
     - 5,375
   * - `whole-runs-569cd92`_ (569cd92)
     - ptw
     - GDS, whole sign-off run: 28 checks pass, gatesim fails (assertion arming, fixed in d69d25b and 53c3966)
     - +58.4
     - 0
     - +10.1 (FF)
     - 
     - 0 (sign-off DRC)
     - 16,582
   * - `whole-runs-569cd92`_ (29a5e70)
     - ptw_slice
     - GDS, whole sign-off run: SIGNOFF PASS
     - +95.9
     - 0
     - +9.6 (FF)
     - 
     - 0 (sign-off DRC)
     - 5,375
   * - `whole-runs-569cd92`_ (29a5e70)
     - ptw
     - GDS, whole sign-off run: SIGNOFF PASS
     - +58.4
     - 0
     - +10.1 (FF)
     - 
     - 0 (sign-off DRC)
     - 16,582
   * - `test-chip-closure`_ (c2c0dbd, 9503aab)
     - ptw_slice
     - GDS, whole sign-off run and release run at 9503aab: SIGNOFF PASS
     - +95.2
     - 0
     - +10.2 (FF)
     - 1 edge over the reserve
     - 0 (sign-off DRC)
     - 5,556
   * - `test-chip-closure`_ (9503aab)
     - ptw
     - GDS, partial sign-off run: 18 checks pass; whole run killed when memory ran out
     - +91.6
     - 0
     - +10.1 (FF)
     - 214 edges over the reserve
     - 0 (router); sign-off DRC not run
     - 16,411
   * - `test-chip-release`_ (5e2760b, a963e73)
     - ptw_slice
     - GDS, whole run at 5e2760b and release run at a963e73: SIGNOFF PASS
     - +95.2
     - 0
     - +10.2 (FF)
     - 
     - 0 (sign-off DRC)
     - 5,556
   * - `test-chip-release`_ (a963e73, 55d88e0, 971feef)
     - ptw
     - GDS, slice branches trimmed; record run of eight checks passed; release run at 55d88e0: SIGNOFF FAIL on record alone (30 passed); release run at 971feef: SIGNOFF PASS (31)
     - +91.6
     - 0
     - +10.1 (FF)
     - 214 edges over the reserve
     - 0 (sign-off DRC and routing)
     - 16,411
   * - `test-chip-release`_ (a963e73, 2910192)
     - ptw_slice_eco
     - production ECO, whole run and release run: SIGNOFF PASS
     - +95.1
     - 0
     - +4.7 (FF, 10 ps uncertainty)
     - 
     - 0 (sign-off DRC)
     - 5,557
   * - `test-chip-release`_ (2910192)
     - ptw_eco
     - production ECO, partial run stopped after seven checks passed
     - 
     - 0
     - +5.1 (FF, 10 ps uncertainty)
     - 
     - not run
     - 16,411
   * - `test-chip-release`_ (971feef, 69fe155)
     - ptw_eco
     - production ECO; record run of eleven checks passed at 971feef; release run at 69fe155: SIGNOFF PASS (32)
     - +91.6
     - 0
     - +5.1 (FF, 10 ps uncertainty)
     - 
     - 0 (sign-off DRC and routing)
     - 16,411
   * - `retire-order-relayout`_ (26c9525)
     - ptw_slice
     - whole run at cd12eae: SIGNOFF PASS (29)
     - +73.6
     - 0
     - +5.9 (FF)
     - 2 edges (of 10)
     - 0 (sign-off DRC and routing)
     - 5,580
   * - `retire-order-relayout`_ (26c9525)
     - ptw
     - whole run: SIGNOFF PASS (30)
     - +48.5
     - 0
     - +11.6 (FF)
     - 248 edges (of 320)
     - 0 (sign-off DRC and routing)
     - 16,878
   * - `retire-order-relayout`_ (13d27c2)
     - ptw_slice_eco
     - production ECO; whole run: SIGNOFF PASS (30)
     - +73.6
     - 0
     - +2.6 (FF, 10 ps uncertainty)
     -
     - 0 (sign-off DRC and routing)
     - 5,581
   * - `retire-order-relayout`_ (13d27c2)
     - ptw_eco
     - production ECO; partial runs only, every check run passed; the audit run ended without a verdict when the disk filled, and an earlier one was killed when memory ran out
     - +48.5
     - 0
     - +6.6 (FF, 10 ps uncertainty)
     -
     - 0 (sign-off DRC and routing)
     - 16,878

   * - `production-top-signoff`_ (942b183)
     - ptw_slice_eco
     - production ECO; run with the release bars: SIGNOFF PASS (30), lock not applicable in that clone
     - +73.6
     - 0
     - +2.6 (FF, 10 ps uncertainty)
     -
     - 0 (sign-off DRC and routing)
     - 5,581
   * - `production-top-signoff`_ (942b183)
     - ptw_eco
     - production ECO; run with the release bars: SIGNOFF FAIL, 31 passed, record failed on figures of release 1.0's layout
     - +48.5
     - 0
     - +6.6 (FF, 10 ps uncertainty)
     -
     - 0 (sign-off DRC and routing)
     - 16,878
   * - `production-top-signoff`_ (f4fac01)
     - ptw_eco
     - production ECO; whole run: SIGNOFF PASS (31)
     - +48.5
     - 0
     - +6.6 (FF, 10 ps uncertainty)
     -
     - 0 (sign-off DRC and routing)
     - 16,878

.. _synthesis-walkers: synthesis-walkers.rst
.. _first-placement: first-placement.rst
.. _slice-first-signoff: slice-first-signoff.rst
.. _slice-hold-margin: slice-hold-margin.rst
.. _top-first-route: top-first-route.rst
.. _slice-second-signoff: slice-second-signoff.rst
.. _top-grid-and-first-whole-run: top-grid-and-first-whole-run.rst
.. _slice-utilization: slice-utilization.rst
.. _first-full-pass: first-full-pass.rst
.. _top-drc-predictor: top-drc-predictor.rst
.. _top-clock-balance: top-clock-balance.rst
.. _whole-runs-569cd92: whole-runs-569cd92.rst
.. _test-chip-closure: test-chip-closure.rst
.. _test-chip-release: test-chip-release.rst
.. _retire-order-relayout: retire-order-relayout.rst
.. _production-top-signoff: production-top-signoff.rst
