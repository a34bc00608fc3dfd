Walker contexts from the first synthesis
========================================

The slice was synthesized at the slow corner with six, seven and eight walker
contexts, every other setting equal. The plan sets ``WALKERS`` to the value
whose slice cell count lies nearest 22,000.

.. list-table::
   :header-rows: 1

   * - WALKERS
     - cells
     - area (um2)
   * - 6
     - 22,628
     - 7,257
   * - 7
     - 23,611
     - 7,402
   * - 8
     - 24,189
     - 7,483

``WALKERS`` is therefore 6. At six contexts the slice has 7,790 flip-flops
and 108 clock gates. With 15% headroom and at most 600 flops a chain, that
needs ceil(1.15 x 7,790 / 600) = 15 scan chains, so ``SLICE_SCAN_CHAINS`` is
15.

The slice's own flops dominate its size: 64 tags of 31 bits, the request
queue, the contexts, the 512-bit fill pin and write-stage registers and the
256 predictor valid bits. Nothing was added or removed to reach the planned
size.
