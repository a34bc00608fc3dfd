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

.. _synthesis-walkers: synthesis-walkers.rst
.. _first-placement: first-placement.rst
.. _slice-first-signoff: slice-first-signoff.rst
.. _slice-hold-margin: slice-hold-margin.rst
.. _top-first-route: top-first-route.rst
.. _slice-second-signoff: slice-second-signoff.rst
