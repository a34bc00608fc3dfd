# Chilwa-PTW

Chilwa-PTW is the radix page-table walk accelerator of one DDR5-6400 channel of
a CXL memory-expander controller. It takes batches of up to 32 walks over
Xarray-style radix trees, replaces each leaf slot with the walk's tombstone by a
masked 64-bit write, back-invalidates the line in the host's caches and returns
one completion record per walk. It runs on `clk` at 800 MHz and is built in
ASAP7 at the slow corner (SS, 0.63 V, 100 C). Eight hardened slices
(`ptw_slice`: six walker contexts, a 64-line cache in two 64x256 SRAMs and a
256x32 predictor each) stand in two rows about the top's spine (`ptw`).

![Routed top level, slices in two rows about the spine](doc/images/ptw_routed.png)

The specification is [doc/plan.rst](doc/plan.rst) (sizes, floorplan, clocking)
with [doc/interface.rst](doc/interface.rst) (ports, formats, registers and the
outcome wherever two requests meet). [doc/design_review.rst](doc/design_review.rst)
keeps the review findings and what covers each, and
[doc/protocol.rst](doc/protocol.rst) the two protocol models.

## Status

The design is **not signed off**. Both levels are routed to GDS and have had
whole sign-off runs. The RTL is frozen at commit dc141c5: after it, an RTL
change needs a reason from a report, a review or a failing test, named in its
commit message.

| item | state |
|---|---|
| specification, review table, protocol models | written; both models pass (`make model`) |
| RTL of both levels | complete and frozen at dc141c5; 23,004 slice cells and 46,072 top cells after synthesis |
| testbench | eleven runs, 27 s together in Verilator; all pass there and in the four-state simulator |
| layout of both levels | routed, filled, GDS; slice views for the top; an ECO stage on the routed layout that checks the top's clock balance against the slices and repairs transitions, loads and timing |
| sign-off, slice | whole run at de4034a, whose slice layout, Liberty and LEF are unchanged since: 26 checks pass; record failed only on the figures of the resized slice, since recorded |
| sign-off, top | whole run at 876692a: size, structure, design, rtl, equiv, bench, coverage, gatesim, placement, lvs, mutants, crossings, grid, drc, power, parasitics, slack, corners, macros and ir pass; electrical failed on one output port's transition (164.2 ps against 160), which the ECO stage repairs since commit 41acd70 (electrical and slack pass there in a partial run); routing, clocks, sdc, constrained, exceptions and record had not finished when this landed, after more than 4 hours |
| project checks | scan shift, reset unknowns, flat timing, skew and limits pass (commit 646e452 on the layout of 876692a, before the transition repair) |

Open (the first two stand with their figures and reasons in `signoff/pending`):

- a resident level step takes 5 cycles against the requirement's 4 (the warm
  batch still takes 38 cycles against 48);
- the top's own logic is 46,072 cells against the plan's 17,000;
- the top's whole run had not finished its routing, clock, constraint and
  record checks when this landed, and has not been repeated on the repaired
  layout of commit 41acd70;
- no run has yet applied the release bars.

The weaknesses that a test does not yet reach are listed in
[doc/design_review.rst](doc/design_review.rst) and `runs/first-full-pass.rst`:
three slice and four top mutants of the main draws survive (four and five of
the control draws), resets are applied at fixed phases only, and two slice
coverage points are unreached. The shift-mode flat timing of records before
`runs/top-clock-balance.rst` covers only the registers outside the clock
gates, since the timer used then gave the others no clock.

## Targets and results

The slice's figures come from its whole sign-off run at commit de4034a
(`runs/first-full-pass.rst`); its layout has not changed since. The top's come
from its whole sign-off run on a clean clone at commit 876692a, and the
project's own checks at commit 646e452 on sign-off's netlists and extraction of
that layout (`runs/top-clock-balance.rst`). The top's data transition is the
figure after the transition repair of commit 41acd70, from a partial sign-off
run. The warm-batch figure is the testbench's, through sign-off.

| target | limit | ptw_slice | ptw |
|---|---|---|---|
| setup, func, SS, 35 ps uncertainty, 5% OCV | >= 0 | +95.9 ps | +59.8 ps (+58.4 ps after the transition repair) |
| hold at SS, TT and FF, 5 ps uncertainty | >= 0 | +9.6 ps (FF) | +10.1 ps (FF) |
| setup in shift | >= 0 | +5.64 ns | +339.8 ps (the reset synchronizers' 1.25 ns bound) |
| flat timing across the hierarchy, setup / hold | >= 0 | | +52.5 ps (func SS) / +9.6 ps (FF), every register clocked |
| data transition | 160 ps | 144.1 ps | 164.2 ps at 876692a (one output port); 127.6 ps after the repair |
| clock slew at registers (typical) | 60 ps | 29.2 ps | not finished |
| skew across the hierarchy | 100 ps | 23.6 ps inside a slice (40) | 49.7 ps (SS); 23.9 ps top to slice (30); 5.3 ps between slice clock pins (30) |
| slice utilization, routed | 53% | 52.9% | |
| SLVT share of cells | 25% | 1.6% | 19.6% |
| hold buffers, share of cell area | 10% | 5.2% | 3.6% |
| scan chain length | 600 flops | 522 | 565 |
| static IR drop | 0.6% slice, 2.4% top | 0.42% (estimate: typical-only SRAM views) | 0.29% VDD, 0.26% VSS (the top's own drop, at TT) |
| power at TT on the workload | | 31.4 mW | pass (4 of 4) |
| DRC and LVS | clean | pass | pass |
| warm batch of 32 four-level walks | 48 cycles | 38 | |
| cells after synthesis | 1.5 x 44,000 slice, 1.5 x 34,000 top | 23,004 | 46,072 own (size passes) |
| mutants caught, all / control | 85% / 70% | 90% / 80% | 86.7% / 75% |
| line and branch coverage | 90% | 99.6% / 99.0% | pass |

The outlines are 160.38 x 104.76 um for the slice and 675.97 x 314.01 um for
the top. The top's own figures for hold, flat timing and skew include the
slices.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks at both levels, synthesizes, floorplans and places the slice afresh
(failing on an unconstrained endpoint, an unmatched constraint, an illegal
macro or an open supply), proves that placed netlist equal to the slice's RTL,
holds it to the floorplan and scan targets, runs the early sign-off of both
levels, and runs the project's own checks that need no layout, each beside its
bad input. On a clean clone with an empty HOME it passed at commits 3b985e3
(29 minutes) and c27be05 (25 minutes), beside a whole sign-off run of the top.

| target | what it does |
|---|---|
| `make model` | the two protocol models (needs the Debian package rumur; outside CI) |
| `make signoff` | both levels from RTL to GDS, the sign-off runs and the project's own checks |
| `make final-slice views-slice`, `make final-top` | a level to GDS |
| `make own-checks` | scan shift, reset unknowns, flat timing, skew and limits on the final layouts and sign-off's extraction (5 minutes) |

`make signoff` run times, on clean clones and beside other runs on the
machine: both levels from RTL to GDS take about 10 minutes at six threads
(9 min 45 s at commit 876692a), the slice's whole sign-off run 37 minutes (at
de4034a), the top's more than 4 hours (at 876692a, with eight cores; not finished: each
of its constraint audits runs over an hour on one core), and the project's own
checks 5 minutes. The whole target therefore takes more than 5 hours.

`build/` holds every result and is never committed. Make it a link to a folder
with room; the top's runs need several GB. Layout results repeat exactly at
one thread count, and the flow pins it to six.

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS at every
  level signs the design off. Its configurations are `signoff/ptw_slice.toml`
  and `signoff/ptw.toml`, which include the locked limits.
- synthesis, place and route, simulation and equivalence tools, named with
  their versions and the step each runs in [tools/README.rst](tools/README.rst).
  The place-and-route tool also times the project's flat timing and skew
  scripts.
- OpenROAD (pictures, the floorplan check), Verilator, Yosys, KLayout, and the
  ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `rtl/slice`, `rtl/top`, wrappers and models in `rtl/lib` |
| `tb/` | the self-checking top-level testbench and its reference model |
| `designs/` | the design files that sign-off reads |
| `model/` | the Murphi protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout flow: common steps, per-level setup, floorplan and clock files, stages |
| `scripts/` | the floorplan check and the project's own sign-off scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, integration notes, review table, protocol models, checks |
| `tools/` | everything that names a particular tool |
| `tests/cases/` | bad inputs that show each of the project's checks fails |
