Clock balance between the top's registers and the slices
========================================================

At commit de4034a the project's skew script read 38.2 ps at SS between a top
register (``u_dealer.walk_id[93]``, 531.7 ps) and the mean register arrival of
``u_slice7`` (569.9 ps), against the plan's share of 30 ps. The top's own
registers spread from 531.7 to 583.2 ps, and every slice's registers arrived
15 to 25 ps after the middle of the top registers that exchange data with it.

Where the difference came from
------------------------------

The top's clock, global-route and ECO stages judge a slice by its clock pin's
arrival plus the slice's insertion delay from its timing views. Probes of the
same layout, read flat (both netlists, each slice's parasitics read by path),
showed three things:

- The global-route estimate put the top's registers about 60 ps later than
  the routed top's extraction does (mean 606.0 against 544.2 ps at SS), and the
  slice clock pins only about 30 ps later. The balance there then padded the
  slice branches of three columns by one buffer each (24 ps at SS on the
  extraction), which the extraction did not call for.
- The views recorded the insertion delay at an ideal edge on the slice's clock
  pin: 191.4 ps at SS. Under the top's tree that pin sees a transition of
  about 50 ps, and the slice's registers then arrive at 197 to 198 ps, in flat
  timing on the flow's extraction and on sign-off's alike.
- The flow's own extraction and sign-off's differ by 1 to 3% in wire
  capacitance on the long clock nets. The clock trunk reads 6 ps later on
  sign-off's, which moves the top's registers and the slices alike.

Setting the platform's via resistances on the technology before the flow's
extraction was tried and changed nothing: the flow's SPEF came out the same to
the byte, so that change was dropped.

What changed (commit 876692a)
-----------------------------

- The slice's views stage records the insertion delay at an ideal edge and
  at 20, 40, 60, 80 and 120 ps on the clock pin (SS: 191.4, 197.0, 201.4,
  204.8, 207.7 and 212.2 ps). The top's stages read it at each slice pin's own
  transition. The slice's layout, Liberty and LEF are unchanged.
- The ECO stage compares each slice with the top registers that exchange data
  with it, on the routed top's extraction, and may take off or add buffers in
  front of a column's slice clock pins before the timing repair. On the old
  layout it took one buffer off the third column (routed again with no
  router violation). On the new one it found every column within 25 ps and
  changed nothing.

Figures
-------

The flow at commit 876692a, built on a clean clone, gave a top DEF equal to
the byte to that of the trial build, and a slice DEF, Liberty and LEF equal to
those of commit de4034a. With sign-off's extraction of the top (``signoff run
--only parasitics``) and of the unchanged slice, ``make own-checks`` at commit
646e452 passed every script in 5 minutes: scan shift (15 of 15 and 154 of 154
chains), reset unknowns, flat timing, skew and limits. The skew script gave:

.. code-block:: text

   clock skew: SS: pass across the hierarchy 49.7 ps (at most 100)
   clock skew: SS: pass inside a slice 23.6 ps (at most 40)
   clock skew: SS: pass between slice clock pins 5.3 ps (at most 30)
   clock skew: SS: pass between top registers and slices 23.9 ps (at most 30)
   clock skew: FF: pass between top registers and slices 22.4 ps (at most 30)
   PASS clock skew: skew SS 49.7 ps, FF 31.4 ps across the hierarchy, split within its budgets

Flat timing on the same inputs, now with every register clocked in both modes:

.. code-block:: text

   flat timing: mode   corner  setup WNS  setup TNS  hold WNS clocked registers  (ps)
   flat timing: func   SS           52.5        0.0      24.0    81207 of 81207
   flat timing: shift  SS          332.5        0.0      24.0    81207 of 81207
   flat timing: func   FF          296.6        0.0       9.6    81207 of 81207
   flat timing: shift  FF          719.4        0.0       9.6    81207 of 81207

Setup at SS fell from +72.9 to +52.5 ps in flat timing (+70.1 ps with the
same timer on the old layout), and from +78.5 to +63.1 ps in the flow's routed
extraction. The top's layout changed from the clock stage on. The worst path
now runs from the input ``rddata_valid`` (budgeted at 500 ps after the mean
register arrival) through thirteen buffers across the spine to the enable of
the read return's clock gate ``u_read_return.u_pin_gate``, whose clock pin
arrives at 337 ps, near the top of its branch. It was not traced on the old
layout.

Limits on the same layout: SLVT 19.6% of the top's cells, hold buffers 3.6%
of its cell area (6,922 buffers, 601.0 of 16,581.1 um2), longest chain 565.

These figures were read with the place-and-route tool as the timer of the
project's scripts (tools/README.rst). The old timer gave no clock in shift
mode to the 71,606 registers behind the clock gates, so the shift-mode flat
timing of every earlier record covers 9,601 of 81,207 register clock pins. On
the de4034a layout the new timer gives func SS +70.1 ps and shift SS +379.9 ps
of setup, and +9.6 ps of hold at FF in both modes, with every register
clocked.

Whole sign-off run of the top at commit 876692a
-----------------------------------------------

A whole run of the de4034a layout, on a clean clone at commit 4736d7e, was
started first and stopped after 42 minutes, once the balance above was ready.
By then it had passed size, structure, design, equiv, rtl, bench, coverage,
crossings, gatesim and mutants.

``signoff run signoff/ptw.toml -j 8`` on a clean clone at commit 876692a. The
first attempt stopped when the machine's disk filled: its DRC ended with a
write error on a window's GDS (errno 28), which says nothing of the layout.
Old build folders were removed, and the run was started again from the same
clone and build.

.. code-block:: text

   PASS  size, structure, design, rtl, equiv, bench, coverage, gatesim,
         placement, lvs, mutants, crossings, grid, drc, power, parasitics,
         slack, corners, macros
   PASS  ir           2 of 2 items passed, 13741 s
         (top's own static drop 0.29% on VDD, 0.26% on VSS, at TT)
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst wr_data[373] 0.1642 ns (at most 0.16)
         fail slew/shift/SS: 1 pins over; worst wr_data[373] 0.1642 ns (at most 0.16)

The run had not finished when these records were written, after more than 4
hours: its first constraint audit took over 80 minutes on one core, and the
second was running, with routing, clocks, sdc, constrained, exceptions and
record still to come.

Slack, from the run's reports: func SS setup +59.8 ps, hold +24.0 ps; FF
setup +302.9 ps, hold +10.1 ps; shift SS setup +339.8 ps.

The flow's own final report had shown the same port at 162.3 ps, and no stage
repaired transitions after detailed routing. Commit 41acd70 adds that repair
to the ECO stage, with a 5% margin: on this layout it resized 18 cells and
added 18 buffers on 17 nets, and routed 15 nets again with no router
violation. Sign-off's slack and electrical sessions on the repaired top
(``--only electrical,slack``, a partial run) read the worst data transition as
127.6 ps (``wr_data[208]``) and func SS setup +58.4 ps, hold +24.0 ps.
