First placement of both levels
==============================

Both levels were synthesized, floorplanned, given scan flops, stitched by
location and placed with timing-driven global placement, repair and
legalization. Timing is at the slow corner with ideal clocks, 35 ps setup
uncertainty and 5% derates.

First RTL
---------

The slice met setup by 82 ps. The top missed by 160 ps with a TNS of 4.4 ns.
Its worst endpoints were:

.. code-block:: text

   scan_out[...]   -160 ps   slice 7's chain output, 700 um from its west-edge pin
   error_count[31] -88 ps    30 gates of ripple carry, 1,138 ps of logic
   fill_valid[6]   -71 ps    rddata_tag decoded through 12 gates, register 430 um away
   fill_data -> u_slice7 -15 ps  613 um of fill bus

The scan ports were given a zero outside delay in ``func``, because they carry
no functional data there and shift timing is checked in ``shift``. The other
three endpoints did not appear again in the later run, after the top's RTL
had been revised.

Later RTL
---------

.. list-table::
   :header-rows: 1

   * - level
     - cells after synthesis
     - flops
     - WNS (ps)
     - utilization
   * - ptw_slice (eight contexts)
     - 24,189
     - 8,124
     - +49.8 placed, +36.1 after the first clock tree
     - 53% at floorplan, 56% placed
   * - ptw, own logic
     - 40,697
     - 17,436
     - +100.8
     - 74% with the slices, spine rows 23%

The slice's worst path runs from the configuration base through the 64-bit
subtract to the next node address, about 18 stages. The top's worst path is
the bank pick, from a candidate's bank select to ``rdreq_addr``. A top run in
between missed by 19 ps where ``cpl_ready`` fed the counter enables straight
from the pin through 13 buffers.

The top's first clock tree stopped at the router's constraint check on 80
unread ``cmd_data`` bits, and the stock tree reached a clock slew of 580 ps and
needed 873 hold buffers. It is rebuilt as the planned spine trunk.

Not run: global routing, so there is no overflow figure, and no DRC.
