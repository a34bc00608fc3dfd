Whole sign-off runs of both levels at commit 569cd92
===================================================

Both levels were built from RTL to GDS on a clean clone at commit 569cd92
(``make final-slice views-slice``, then ``make final-top``: 1 min 6 s and
2 min 52 s on an otherwise idle machine). The slice's DEF, Liberty and LEF are
those of commit de4034a, and the top's layout is the one of
``top-clock-balance`` with the transition repair of commit 41acd70. The two
whole runs followed one after the other in the same clone, the slice's first,
so that the top's levels check could read it. Both ran with ``-j 8
--record``, and their figures are the rows of ``runs/signoff.csv``.

Slice
-----

.. code-block:: text

   SIGNOFF PASS ptw_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  slack        36 of 36   func SS setup +95.9 ps, hold +27.6 ps; FF hold +9.6 ps; shift SS setup +5.64 ns
   PASS  clocks       clock slew 29.2 ps of 60, port skew 15.7 ps of 62.5 (SS)
   PASS  bench        14 of 14, warm batch 38 cycles;  gatesim 22 of 22
   PASS  coverage     lines 99.6%, branches 99.0%;  mutants 90% / 80%
   PASS  ir           0.42% of 0.6% (estimate: typical-only SRAM views);  power 31.43 mW
   PASS  drc, lvs, routing, placement, grid, macros, equiv, rtl, crossings, structure, electrical

The run took 14 min 43 s, against 37 minutes for the same layout at de4034a
on a busier machine.

Top
---

.. code-block:: text

   SIGNOFF FAIL ptw (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  gatesim      11 of 22: the synthesized netlist passes every run from
                      seeds 1 to 3 and from ones; the final netlist fails every
                      run from seeds 1 and 3 (assertion in u_slice5's or u_slice1's
                      outstanding table or tags, 3 to 4 ns into the run)
   PASS  slack        36 of 36   func SS setup +58.4 ps (rddata_valid to the read
                      return's clock gate), hold +24.0 ps; FF hold +10.1 ps;
                      shift SS setup +338.3 ps (rst_n to its synchronizer)
   PASS  electrical   worst data slew 127.6 ps of 160 (wr_data[208], SS)
   PASS  clocks       clock slew 30.4 ps of 60 (TT); port skew 21.2 ps of 62.5 (SS)
   PASS  ir           static, 0.72% on VDD (5.0 mV, in u_slice7), 0.55% on VSS, of 2.4%
                      (estimate: the SRAMs' power is only what their views state)
   PASS  levels       ptw_slice: build/signoff/ptw_slice/report.json says PASS
   PASS  goals        warm batch 38 cycles (at most 48)
   PASS  drc 3 of 3 (436 of 2,176 windows), lvs, routing (0 violations,
         0 opens of 109,279 nets), placement, grid, macros, power (263.3 mW at TT, estimate)
   PASS  size, structure, design, equiv, rtl, bench (11 runs), coverage
         (99.5% / 99.2%), mutants (86.7% / 75%), crossings, corners,
         parasitics, sdc, constrained, exceptions

The run took 2 h 29 min. The audits of the constraints and the clocks ended
together at 8,000 s, and the router's check by strips came last at 8,956 s.

The gate-level failure
----------------------

Every failing run stopped 3 or 4 ns after time zero, before the pin's reset
had reached the logic. The reset passes two synchronizer flops and then a
registered copy for the top and one for each slice, and in gate-level
simulation each of these flops starts from a random value. From seeds 1 and 3
the slice's copy started low and the flops behind it high, so the slice saw
one cycle of reset and then a release, while the top's logic was still in its
random state and sent a fill. The slices' assertions were armed by the first
low ``rst_n`` they saw, so they judged that fill. The synthesized netlist has
the same flops, and its seeds happen to give other starting values.

Commit d69d25b arms each assertion after four consecutive cycles of reset,
which no random start of the three flops can give. Commit 53c3966 counts only
a known low, after CI's queue overflow case showed that an unknown ``rst_n``
in the four-state simulator kept the count unknown and the checks unarmed.
The assertions sit outside synthesis, so the netlists do not change. Partial
runs of the top's gate-level simulation (``--only lock,design,gatesim``) on the
same layout passed 24 of 24 at d69d25b with 53c3966's RTL, and again at
commit 29a5e70 with the present testbench.

Project checks
--------------

``make own-checks`` in the same clone, on the flow's final layouts and on the
two runs' netlists and extraction, passed in 1 min 34 s:

.. code-block:: text

   PASS scan shift: 15 of 15 chains at ptw_slice shift in exactly their length (longest 522 flops, 7830 flops)
   PASS scan shift: 154 of 154 chains at ptw shift in exactly their length (longest 565 flops, 81183 flops)
   PASS reset unknowns: 0 unknown samples of 30 control outputs in 70080, after both resets and after each alone
   flat timing: mode   corner  setup WNS  setup TNS  hold WNS clocked registers  (ps)
   flat timing: func   SS           56.1        0.0      24.0    81207 of 81207
   flat timing: shift  SS          336.1        0.0      24.0    81207 of 81207
   flat timing: func   FF          297.5        0.0       9.6    81207 of 81207
   flat timing: shift  FF          720.4        0.0       9.6    81207 of 81207
   clock skew: SS: pass across the hierarchy 49.7 ps (at most 100)
   clock skew: SS: pass inside a slice 23.6 ps (at most 40)
   clock skew: SS: pass between slice clock pins 5.3 ps (at most 30)
   clock skew: SS: pass between top registers and slices 23.9 ps (at most 30)
   PASS clock skew: skew SS 49.7 ps, FF 31.4 ps across the hierarchy, split within its budgets
   PASS design limits: utilization, SLVT share, hold-buffer area and scan chain length within their limits

The limits are the same as in ``top-clock-balance``: slice utilization 52.9%,
SLVT 1.6% of the slice's cells and 19.6% of the top's, hold buffers 5.2% and
3.6% of cell area, longest chains 522 and 565 flops.

Against the previous whole run
------------------------------

.. list-table::
   :header-rows: 1

   * - figure (top)
     - 876692a
     - 569cd92
   * - func SS setup
     - +59.8 ps
     - +58.4 ps
   * - FF hold
     - +10.1 ps
     - +10.1 ps
   * - worst data transition
     - 164.2 ps (fail)
     - 127.6 ps
   * - checks that passed
     - 20, six unfinished
     - 28, every check finished
   * - gatesim
     - 22 of 22
     - 11 of 22

Not run here: the release bars.

Whole runs again at commit 29a5e70
----------------------------------

The same clone was brought to commit 29a5e70, with the assertion fix and the
present testbench, and both levels were built again: the slice's and the
top's DEFs and the slice's Liberty and LEF came out the same to the byte.
The slice's whole run and then the top's followed, both with ``-j 8
--record``.

.. code-block:: text

   SIGNOFF PASS ptw_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ptw: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  gatesim      24 of 24 at each level
   PASS  mutants      slice 90% / 80%, top 100% / 100% (all / control)
   PASS  coverage     slice 100% / 99.5%, top 99.7% / 99.4% (lines / branches)

The slice's run took 19 min 20 s and the top's 2 h 24 min. Slack, electrical,
clocks, drc, lvs, routing, ir and power gave the figures of the 569cd92 runs
above. ``make own-checks`` in the same clone, on these runs' netlists and
extraction, passed with the same figures as at 569cd92.
