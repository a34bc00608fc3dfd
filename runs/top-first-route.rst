First route of the top
======================

The top was taken from its spine clock tree to a routed, filled database and
GDS with the slices merged in, over five runs at commits 61de6fe to 4e5523e.

Before these runs the top's global route overflowed by 2,683 edges with an 80
um spine, and by 13 with a 100 um spine and an abstract that blocked every
layer over the slices. That abstract also covered the slices' pins, so the
router found no access to 8,040 of them. The fill bus missed setup by 101.5 ps
over about 600 um, and ``rddata_tag`` to the per-slice fill valids by 47 ps.
The RTL then gained a pin register on ``rddata_*`` and the fill bus's second
stage in the spine's middle.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - A, B
     - placement regions on the column queues and merges
     - placement at -401 ps: the leaf pick detoured 1,010 um over 300 um.
       Regions dropped
   * - C
     - regions on the queues only, scan restitched
     - clock aim 759 ps, 101,380 tracks of overflow with cells piled at the
       region edges. Regions removed
   * - D
     - density 0.35; M2 to M5 blocked over the slices with a strip open along
       each pin edge; clock gates over 32 registers split into 444 copies;
       scan restitched leaf by leaf after the tree; slices balanced again on
       global-route wires; M6 and M7 reserve 0.10
     - 265 edges over the 25% reserve and none short of tracks; setup -0.3 ps
       at global route, +30.9 ps extracted; hold +8.9 ps; 7,218 hold buffers,
       3.7% of cell area; 22 router markers on VDD
   * - E
     - a density screen under S2's pin edge
     - placement failed: taps sat under the blockage. Reverted

Run D is the current layout. The router closed every signal net. Its 22
markers (20 V6 cut spacing, 2 M6 spacing) lie on VDD where the channels' M6
straps reach over the neighbouring slices to meet M7 straps and clash with the
slices' M6 obstructions. The floorplan's grid needs that fix. The overflow
allowance of global routing was raised from 20 to 320 edges to let detailed
routing take the 265 edges over the reserve; none lacked tracks.

Clock arrival after extraction: top registers 525 to 584 ps at SS (mean 551)
and 324 to 368 ps at FF. The slices came out 20 to 27 ps early on global-route
wires, and five delay buffers brought them within 12 ps of the top's mean. The
balance costs 3,774 delay buffers.

A sign-off run of slack, electrical and clocks on run D (before the scan
ports' functional budget changed) finished three of six corners:

.. code-block:: text

   func  SS   setup +27.8 ps   hold +22.6 ps
   func  TT                    hold +14.4 ps
   shift SS   2 violations     hold +22.6 ps
       scan_in[120]  -> u_reg_file.address[6]   -3.389 ns
       u_reg_file.write_data[3] -> scan_out[120] -2.993 ns
   electrical: worst data slew 140 ps of 160

The shift misses come from the shift SDC, which times every scan port against
``clk``; the ``reg_clk`` chain's ports then fall under the 1.25 ns bound
between the clocks. They stand in ``signoff/pending``. Not run: func FF,
shift TT and FF, and the rest of the whole run.
