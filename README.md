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

This is the test-chip revision, the layout from which the production ECO
starts. Since the whole runs at commit 29a5e70 it has a four-cycle level loop,
a 2.46:1 outline and a clock trunk within the clock transition limit
(`runs/test-chip-closure.rst`). The slice's whole sign-off run at commit
9503aab gave SIGNOFF PASS (28 checks), and its release run at the same commit
SIGNOFF PASS (29 checks). The top's whole run at commit c2c0dbd was
killed by the machine running out of memory after 9 minutes, later partial
runs were lost when the disk filled with build folders, and the top has
been judged since only by a partial run of 18 checks on the
same layout, which passed; so the design is not signed off at the top and the
top's release run has not been made. The RTL is frozen again at commit 6f3c400:
after it, an RTL change needs a reason from a report, a review or a failing
test, named in its commit message. The two RTL changes after the first freeze
(dc141c5) are the four-cycle level loop (165f5f1), for the requirements' level
step of 4 cycles, and the write buffer fix (6f3c400), for a lost tombstone
that the pipeline protocol model found.

| item | state |
|---|---|
| specification, review table, protocol models | written; both models pass (`make model`), brought to the four-cycle loop |
| RTL of both levels | complete and frozen at 6f3c400; 23,499 slice cells and about 46,100 top cells after synthesis |
| testbench | twelve runs, all passing at both levels; a level step of 4 cycles and a warm batch of 35 cycles |
| layout of both levels | routed, filled, GDS; slice 176.04 x 96.66 um, die 738.61 x 299.70 um |
| sign-off, slice | whole run at 9503aab: SIGNOFF PASS (28 checks); `--release` run at 9503aab: SIGNOFF PASS (29 checks, record among them) |
| sign-off, top | whole run not finished; partial run at 9503aab: 18 checks pass (bench, gatesim, coverage, mutants, equivalence, rtl, structure, crossings, placement, macros, grid, power, ir, corners, parasitics, slack, electrical, size); routing, drc, lvs, clocks, sdc, constrained, exceptions, levels and goals not run |
| project checks | scan shift, reset unknowns, flat timing and limits pass; skew misses the split between top registers and slices at SS by 0.7 ps (30.7 of 30; 40.3 ps across the hierarchy, of 100); clock transitions pass (worst 67.4 ps at SS) and the bench with probes inside the RTL passes (own checks at 9503aab on the same layout) |
| production revision | ECO scripts, configurations and checks; tried on this layout (e8d588a) with partial runs only: 584 instances changed in all, slice transition 103.4 ps, hold at 10 ps uncertainty +4.7 ps slice and +5.1 ps top (FF); no whole or release run |

Open:

- the top's whole sign-off run and its release run;
- the skew between the top's registers and the slices at SS, 30.7 ps against the plan's split of 30 ps (`signoff/pending`);
- the production revision's whole and release runs, the hand-off and release 1.0.

Weaknesses that no test at the ports reaches are listed in
[doc/design_review.rst](doc/design_review.rst) and
`runs/test-chip-closure.rst`. In the slice's whole run at 9503aab, two
mutants of the main draw and four of the control draw survive. The predictor
hash bit of the shared next-line fold trains and reads one relabelled entry
consistently, and the issue arbiter's reset value and its pointer on idle
cycles change only an issue order that the interface leaves free. An install
forced on for an entry allocated in the flush cycle cannot be reached at the
ports, since a flush follows the write arbiter's last leaf record. The merge
gate and bank 0's read enable held on only spend power; the project's own
simulation with probes inside the RTL (`make check-inside`) catches them and a
context's clock gate held open, since sign-off's bench may not look inside the
design. The victims run reaches the third victim rule at only some offsets and
the write-buffer sweep its superseding case at one, so the inside check fails
if either count is zero.

## Targets and results

The slice's figures come from its whole sign-off run at 9503aab, the
top's from the partial run at 9503aab (the same layout as c2c0dbd) and the
project's checks in the same clone (`runs/test-chip-closure.rst`).

| target | limit | ptw_slice | ptw |
|---|---|---|---|
| setup, func, SS, 35 ps uncertainty, 5% OCV | >= 0 | +95.2 ps | +91.6 ps |
| hold at SS, TT and FF, 5 ps uncertainty | >= 0 | +10.2 ps (FF) | +10.1 ps (FF) |
| setup in shift | >= 0 | +5.62 ns | +460.0 ps (the reset synchronizers' 1.25 ns bound) |
| flat timing across the hierarchy, setup / hold | >= 0 | | +44.8 ps (func SS) / +10.1 ps (FF), all 81,583 registers clocked |
| data transition | 160 ps | 145.7 ps | 108.4 ps |
| clock transition, every clock network pin at SS, TT, FF | 80 ps | 62.5 ps (SS), 54.1 (TT), 52.6 (FF) | 67.4 ps (SS), 59.5 (TT), 56.6 (FF) |
| clock slew at registers (typical) | 60 ps | 30.6 ps | not run (clocks check) |
| skew across the hierarchy | 100 ps | 26.8 ps inside a slice (40) | 40.3 ps (SS); 30.7 ps top to slice (30, missed); 13.4 ps between slice clock pins (30) |
| slice utilization, routed | 53% | 53.3% | |
| die area | 17,200 um2 slice, 222,000 um2 top | 17,016 um2 | 221,362 um2 |
| die aspect | 2.4 to 2.6 | | 2.465 |
| SLVT share of cells | 25% | 3.8% | 19.1% |
| hold buffers, share of cell area | 10% | 5.8% | 2.9% |
| scan chain length | 600 flops | 526 | 564 |
| static IR drop | 0.6% slice, 2.4% top | 0.42% | 0.69% VDD, 0.69% VSS |
| power at TT on the workload | | 31.3 mW | 260.9 mW |
| DRC and LVS | clean | pass | not run at this layout |
| resident level step | 4 cycles | 4 | 4 |
| warm batch of 32 four-level walks | 48 cycles | 35 | 35 |
| cells after synthesis | 1.5 x 44,000 slice, 1.5 x 92,000 top | 23,499 | 46,126 (46,091 own logic) |
| mutants caught, all / control | 85% / 70% | 93.3% / 80% | 93.3% / 95% |
| line and branch coverage | 90% | 100% / 100% | 100% / 100% |

The IR figures rest on typical-only SRAM views and the SRAMs' power on what
their views state, so both are estimates. The top's own figures for hold,
flat timing and skew include the slices.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks at both levels, synthesizes, floorplans and places the slice afresh
(failing on an unconstrained endpoint, an unmatched constraint, an illegal
macro or an open supply), proves that placed netlist equal to the slice's RTL,
holds it to the floorplan and scan targets, runs the early sign-off of both
levels, and runs the project's own checks that need no layout, each beside its
bad input, the production configurations' lock and design checks and the
production ECO's own checks on their bad inputs. On a clean clone with an
empty HOME it passed at commit 9503aab in 20 minutes, beside partial sign-off
runs.

| target | what it does |
|---|---|
| `make model` | the two protocol models (needs the Debian package rumur; outside CI) |
| `make signoff` | both levels from RTL to GDS, the sign-off runs and the project's own checks |
| `make final-slice views-slice`, `make final-top` | a level to GDS |
| `make own-checks` | scan shift, reset unknowns, flat timing, skew, limits and clock transitions on the final layouts and sign-off's extraction, and the bench with probes inside the RTL (about 8 minutes) |
| `make eco` | the production revision from the test-chip revision's final layouts |

`make signoff` run times, on a clean clone beside partial runs: both levels
from RTL to GDS 5 minutes (289 s at c2c0dbd), the slice's whole sign-off run
15 to 20 minutes (17 min 15 s at c2c0dbd), the top's about 2 h 30 min (2 h
24 min at 29a5e70; its constraint and clock audit runs over an hour on one
core), and the project's own checks about 8 minutes. The whole target
therefore takes about 3 hours. A whole run of the top at `-j 8` compiles
several simulations of the whole design at once and needs most of a 48 GB
machine: the run at c2c0dbd, beside other runs, was killed when memory ran
out.

`build/` holds every result and is never committed. Make it a link to a folder
with room; the top's runs need several GB. Layout results repeat exactly at
one thread count, and the flow pins it to six.

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS at every
  level signs the design off. Its configurations are `signoff/ptw_slice.toml`
  and `signoff/ptw.toml`, which include the locked limits, and for the
  production revision `signoff/ptw_slice_eco.toml` and `signoff/ptw_eco.toml`
  with their own limits files.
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
| `eco/` | the production ECO: one script per master and its make include |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, integration notes, review table, protocol models, checks |
| `tools/` | everything that names a particular tool |
| `tests/cases/` | bad inputs that show each of the project's checks fails |
