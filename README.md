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

Both levels pass sign-off: whole runs on a clean clone at commit 29a5e70 gave
SIGNOFF PASS for `ptw_slice` and for `ptw`, and the project's own checks pass
on that layout. The design still misses two requirements that sign-off does
not judge (below and in `signoff/pending`), and no run has applied the release
bars, so it is not released. The RTL is frozen at commit dc141c5: after it, an
RTL change needs a reason from a report, a review or a failing test, named in
its commit message. The only RTL changes since are d69d25b and 53c3966, which
arm the assertions after four known cycles of reset, for the top's gate-level
runs that failed at commit 569cd92 (`runs/whole-runs-569cd92.rst`). They touch
no synthesized logic, and the layout is the same to the byte.

| item | state |
|---|---|
| specification, review table, protocol models | written; both models pass (`make model`) |
| RTL of both levels | complete and frozen at dc141c5; 23,004 slice cells and 46,091 top cells in sign-off's count |
| testbench | twelve runs; sign-off's RTL simulation of them takes 17.8 s at the slice and 17.1 s at the top (whole runs at 29a5e70), and all pass |
| layout of both levels | routed, filled, GDS; slice views for the top; an ECO stage on the routed layout that checks the top's clock balance against the slices and repairs transitions, loads and timing |
| sign-off, slice | whole run at 29a5e70 (the layout, Liberty and LEF of de4034a): SIGNOFF PASS, 27 checks; also at 569cd92 |
| sign-off, top | whole run at 29a5e70: SIGNOFF PASS, 29 checks, levels and goals among them, in 2 h 24 min; at 569cd92 gatesim had failed on assertion arming |
| project checks | scan shift, reset unknowns, flat timing, skew and limits pass (29a5e70, on that run's netlists and extraction) |

Open (the first two stand with their figures and reasons in `signoff/pending`):

- a resident level step takes 5 cycles against the requirement's 4 (the warm
  batch still takes 38 cycles against 48);
- the top's own logic is 46,091 cells against the plan's 17,000;
- no run has yet applied the release bars.

The weaknesses that a test does not yet reach are listed in
[doc/design_review.rst](doc/design_review.rst) and
`runs/whole-runs-569cd92.rst`. Every top mutant of both draws is caught. In
the slice, three mutants of the main draw and four of the control draw
survive, and by reasoning on the RTL none of them shows at the ports. The predictor's hash bit
relabels its entries consistently, the issue arbiter's reset value and its
pointer on idle cycles change only an issue order that the interface leaves
free, an install forced on for an entry allocated in the flush cycle is a case
that the interface leaves free, and a context's clock gate, the merge gate and
bank 0's read enable held on only spend power. One slice branch (the last
`else` of the bank's buffer entry, whose clock gate opens exactly on the
branches above it) and two case defaults of the top are not reached, and no
exclusion is written for them. The limits run reaches the invalidate
tracker's holes only because the design takes the lowest free entry, which the
interface does not state, and the victims run reaches the third victim rule at
only some offsets, so a change of pipeline timing could lose it without a
failure.

## Targets and results

The figures come from the whole sign-off runs at commit 29a5e70 and the
project's checks in the same clone (`runs/whole-runs-569cd92.rst`). The
layout is that of commit 569cd92, whose runs gave the same timing, electrical
and layout figures. The warm-batch figure is the testbench's, through
sign-off.

| target | limit | ptw_slice | ptw |
|---|---|---|---|
| setup, func, SS, 35 ps uncertainty, 5% OCV | >= 0 | +95.9 ps | +58.4 ps |
| hold at SS, TT and FF, 5 ps uncertainty | >= 0 | +9.6 ps (FF) | +10.1 ps (FF) |
| setup in shift | >= 0 | +5.64 ns | +338.3 ps (the reset synchronizers' 1.25 ns bound) |
| flat timing across the hierarchy, setup / hold | >= 0 | | +56.1 ps (func SS) / +9.6 ps (FF), every register clocked |
| data transition | 160 ps | 144.1 ps | 127.6 ps |
| clock slew at registers (typical) | 60 ps | 29.2 ps | 30.4 ps |
| skew across the hierarchy | 100 ps | 23.6 ps inside a slice (40) | 49.7 ps (SS); 23.9 ps top to slice (30); 5.3 ps between slice clock pins (30) |
| slice utilization, routed | 53% | 52.9% | |
| SLVT share of cells | 25% | 1.6% | 19.6% |
| hold buffers, share of cell area | 10% | 5.2% | 3.6% |
| scan chain length | 600 flops | 522 | 565 |
| static IR drop | 0.6% slice, 2.4% top | 0.42% (estimate: typical-only SRAM views) | 0.72% VDD, 0.55% VSS (estimate, as for the slice) |
| power at TT on the workload | | 31.4 mW | 263.3 mW (estimate: the SRAMs' power is only what their views state) |
| DRC and LVS | clean | pass | pass |
| warm batch of 32 four-level walks | 48 cycles | 38 | 38 |
| cells after synthesis | 1.5 x 44,000 slice, 1.5 x 34,000 top | 23,004 | 46,091 own (size passes) |
| mutants caught, all / control | 85% / 70% | 90% / 80% | 100% / 100% |
| line and branch coverage | 90% | 100% / 99.5% | 99.7% / 99.4% |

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
bad input. On a clean clone with an empty HOME it passed at commits c27be05
(25 minutes, beside a whole sign-off run of the top) and 29a5e70 (15 minutes,
beside partial runs).

| target | what it does |
|---|---|
| `make model` | the two protocol models (needs the Debian package rumur; outside CI) |
| `make signoff` | both levels from RTL to GDS, the sign-off runs and the project's own checks |
| `make final-slice views-slice`, `make final-top` | a level to GDS |
| `make own-checks` | scan shift, reset unknowns, flat timing, skew and limits on the final layouts and sign-off's extraction (5 minutes) |

`make signoff` run times, on a clean clone beside partial runs: both levels
from RTL to GDS 4 minutes (1 min 6 s and 2 min 52 s at 569cd92), the slice's
whole sign-off run 15 to 20 minutes, the top's about 2 h 30 min (2 h 24 min at
29a5e70; its constraint and clock audit runs over an hour on one core), and
the project's own checks 1 min 30 s. The whole target therefore takes about
2 h 55 min.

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
