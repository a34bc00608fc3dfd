Chilwa-PTW release 1.0
======================

Release 1.0 is the tag ``v1.0``, on the commit that adds these notes. That
commit differs from 69fe155, the commit of the last release run, only in
documentation: the notes, the README, the hand-off notes and the run records.
It delivers ``ptw``, the radix page-table walk accelerator of one DDR5-6400 channel, in two revisions
of one RTL (frozen at 6f3c400), each with its hardened slice ``ptw_slice``:

- the test-chip revision, the closed layout held to the specification's own
  bars (hold at 5 ps of uncertainty, at most 160 ps of data transition);
- the production revision, an ECO on the test-chip revision's final
  databases with the margins from test-chip correlation (hold at 10 ps of
  uncertainty at SS, TT and FF, at most 110 ps of data transition).

Both have the same pins, outline, SRAMs and their places, power grid and clock
tree. The hand-off notes (``doc/handoff.rst``) describe each file, the
integration of the block and the figures of both revisions.


Sign-off
--------

Each configuration passed ``signoff run --release``, the release bars, with
nothing on the pending list. Each run was made in a clone of the commit
named, at ``-j 8``, with the layouts that ``make`` had built from committed
files copied into its build folder. Each release run followed a run with
``--record`` that wrote its figures, as ``runs/test-chip-release.rst``
records.

.. list-table::
   :header-rows: 1

   * - configuration
     - revision and level
     - commit
     - verdict
     - time
   * - ``signoff/ptw_slice.toml``
     - test-chip slice
     - a963e73
     - SIGNOFF PASS, 30 checks
     - 22 min 48 s
   * - ``signoff/ptw.toml``
     - test-chip top
     - 971feef
     - SIGNOFF PASS, 31 checks
     - 2 h 11 min
   * - ``signoff/ptw_slice_eco.toml``
     - production slice
     - 2910192
     - SIGNOFF PASS, 31 checks
     - 18 min 6 s
   * - ``signoff/ptw_eco.toml``
     - production top
     - 69fe155
     - SIGNOFF PASS, 32 checks
     - 2 h 21 min

From a963e73 to 69fe155 only the record of figures, the run records and the
project's own check targets changed, so the four runs judge one design and
one set of layouts.

.. list-table:: Main figures, from the release runs
   :header-rows: 1

   * - figure
     - test-chip slice
     - test-chip top
     - production slice
     - production top
   * - setup, func SS
     - +95.2 ps
     - +91.6 ps
     - +95.1 ps
     - +91.6 ps
   * - hold SS / TT / FF
     - +18.9 / +16.4 / +10.2 ps at 5 ps
     - +24.2 / +14.6 / +10.1 ps at 5 ps
     - +13.9 / +11.4 / +4.7 ps at 10 ps
     - +19.2 / +9.6 / +5.1 ps at 10 ps
   * - data transition, SS
     - 145.7 ps of 160
     - 108.4 ps of 160
     - 103.4 ps of 110
     - 108.4 ps of 110

The production ECO changes 61 of the slice's 33,888 instances and 96 of the
top's 108,202, 584 in all with the slice counted eight times, and moves no
cell more than 1.91 um.

The runs, their excerpts and the project's own checks on the same layouts are
recorded in ``runs/test-chip-release.rst``.


Rebuilding it
-------------

From a checkout of ``v1.0``, with the tools that the README and
``tools/README.rst`` name and ``build/`` linked to a folder with about 40 GB
free:

.. code-block:: sh

   make final-slice views-slice final-top   # the test-chip revision, RTL to GDS
   make eco                                  # the production revision from it
   make handoff                              # every hand-off file with SHA256SUMS
   make signoff                              # both revisions, their views, the four sign-off runs and the own checks

The layout flow pins its thread count, so its databases repeat exactly; the
GDS files carry the time of writing in their header and so differ in their
checksums from the ones listed in the hand-off notes.


What it does not include
------------------------

- No layouts, netlists or extraction are committed: ``make handoff`` builds
  them, and the hand-off notes give the checksums of the built files that the
  release runs judged.
- The SRAMs are the kit's ``fakeram7_64x256`` and ``fakeram7_256x32`` with
  the project's own behavioural models. Their timing views are typical only,
  so the IR drop and the SRAMs' power are estimates.
- The kit has no LVS deck: sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device, and checks no slice's inside at the top.
- Scan chains and test modes are built and their shift is checked; no test
  patterns are delivered.
- No silicon result exists for either revision.
- ``make signoff`` has not been timed whole on a clean clone.
- The open items and listed weaknesses of the hand-off notes.
