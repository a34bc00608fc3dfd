First routed slice and its first whole sign-off run
===================================================

The slice was taken from placement through its clock tree, global and
detailed routing on M2 to M6, fill and GDS, at commit 0fd74ff, in
``build/rev2``. Its flow figures at the slow corner, extracted:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS
     - +75.3 ps / 0
   * - worst hold (SS and FF repaired together)
     - +7.4 ps
   * - cells, of which hold buffers
     - 31,979, 3,159 (4.8% of cell area)
   * - SLVT share
     - 2.0%
   * - utilization
     - 59% of 160.38 x 93.42 um
   * - router violations
     - 0

Three earlier runs decided the clock tree and the routing layers. The first
tree spread by 51 ps, because bank 1's clock pin hung on a leaf 27 um away
and arrived at 242 ps; each SRAM now gets a leaf buffer of its own, and the
spread fell to 31 ps. The first global route overflowed by 387 tracks, almost
all on M6 over the predictor, the only horizontal layer crossing it; the M6
reserve was cut to 0 and 5 to 8 edges over the reserve were left to detailed
routing. A sign-off run on that layout failed electrical with 167 pins over
160 ps on the ``scan_en`` tree, which case analysis hid from repair, and six
ports without a buffer; the global-route stage now frees ``scan_en`` and
``test_mode`` around the repair, and placement buffers the ports.

The whole sign-off run (``signoff run signoff/ptw_slice.toml -D
build=build/rev2``, 28 minutes) ended SIGNOFF FAIL with 20 checks passed:

.. code-block:: text

   PASS  slack        36 of 36   setup +93.1 ps, hold +6.3 ps
   PASS  clocks       10 of 10
   PASS  electrical   13 of 13
   PASS  equiv, rtl, crossings, lvs, drc, routing, placement, grid, macros, power, ir
   FAIL  design       flow/ptw_slice/config.mk named but absent
   FAIL  structure    unread inputs fill_tag[3], test_mode
   FAIL  sdc          no [[timing.port]] gives the slice's budgets
   FAIL  bench        run test=prefetch: no prefetch read seen
   FAIL  gatesim      the bench judged a back-invalidate at cycle 1 of a random start
   ERROR coverage, mutants   need every bench run to pass
   ERROR record       runs/signoff.csv has no row yet
   power_mw=31.437 setup_slack_ns=0.093077 hold_slack_ns=0.006279

The design file now names the flow's setup file, the configuration lists the
two reserved inputs with their reasons and gives the slice's port budgets
(700 ps), and the bench judges no transfer before the first reset has acted.
The prefetch miss is in the RTL and stays listed until it is fixed.
Power and IR rest on the SRAMs' typical-only views and the specification's
SRAM power figures, so they are estimates.
