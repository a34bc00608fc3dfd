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

The design has two revisions. The test-chip revision is the closed layout,
held to the specification's own bars. The production revision is an ECO on
its final databases with the margins from test-chip correlation: hold at
10 ps of uncertainty and at most 110 ps of data transition. The RTL is frozen
at commit 9f31005, which mends two faults of the RTL of release 1.0: a slice's
leaf records now leave in the order in which their walks ended, so two writes
of one slot leave in the order of their merges, and every aged read takes one
rank in the bank pick. Both revisions were laid out again from that RTL. The
hand-off of both revisions, with the integration notes, is described in
[doc/handoff.rst](doc/handoff.rst). The runs of this state are recorded in
`runs/retire-order-relayout.rst` and `runs/production-top-signoff.rst`.

| item | state |
|---|---|
| specification, review table, protocol models | written; both models pass (`make model`, last run before the RTL change) |
| RTL of both levels | complete and frozen at 9f31005; 24,033 slice cells and 46,226 top cells after synthesis (sign-off's count) |
| testbench | twelve runs at both levels, all passing; resets of the minimum length held to the reset reach, `reg_clk` sliding against `clk`, the two-walk slot race, the aged pick at saturation, held records without a write and the predictor's neighbouring indexes |
| test-chip layout | slice 176.04 x 96.66 um, die 738.61 x 299.70 um, rebuilt from RTL at eight threads |
| test-chip sign-off, slice | whole run with `--record` at cd12eae: SIGNOFF PASS (29 checks); partial run of the bench, coverage, mutants, gate-level, power and IR checks at 13d27c2: all passed; bench, coverage, mutants (96.7% / 75%) and gate-level with the bench of f4fac01: all passed |
| test-chip sign-off, top | whole run with `--record` at 26c9525: SIGNOFF PASS (30 checks, 2 h 37 min); partial run of the bench, coverage, mutants, gate-level, power, IR, rebuilt and goals checks with the final bench and the bump feed at 13d27c2: bench, coverage, mutants, gate-level, power, IR (1.47% at the bumps) and rebuilt passed; goals could not judge the die area and aspect, which the run left out; bench, coverage, mutants (100% / 100%) and gate-level with the bench of f4fac01: all passed |
| production layout | ECO on the test-chip databases: 37 of 34,099 slice instances and 24 of 110,926 top instances changed, 320 in all with the slice counted eight times; no cell moved |
| production sign-off, slice | whole run with `--record` at 13d27c2: SIGNOFF PASS (30 checks, frozen among them); run with the release bars at 942b183: SIGNOFF PASS (30 checks, lock not applicable in that clone); bench, coverage, mutants and gate-level with the bench of f4fac01: all passed |
| production sign-off, top | whole run with `--record` at f4fac01: SIGNOFF PASS (31 checks, 2 h 39 min); a run with the release bars at 942b183 passed every check but the record, which held figures of release 1.0's layout |
| project checks, test-chip | all pass (`make own-checks`): scan shift, reset unknowns, flat timing, skew and its split, limits, clock transitions and the probes inside the RTL |
| project checks, production | all pass (`make own-checks-eco`, on the partial run's extraction of the top): flat timing at 10 ps of hold uncertainty, skew, limits, clock transitions, scan shift, the revision-pair comparison and the equivalence of each production netlist with the test-chip one |
| hand-off | views, constraints and change lists of both revisions, the top's abstract and timing models among them, committed under `handoff/` and held to the built ones by sign-off's rebuilt check; `make handoff` builds the rest |
| release 1.0 | tagged `v1.0` on the RTL of 6f3c400, with its release notes in [doc/release.rst](doc/release.rst); the state above has had no `--release` runs |

Open:

- `--release` runs of the four configurations at this state, and a release
  after 1.0;
- `make signoff` on a clean clone, timed;
- the weaknesses below and in the run records.

Weaknesses that no test at the ports reaches are listed in
[doc/design_review.rst](doc/design_review.rst) and in the run records. In
the slice's runs, one mutant of the main draw and five of the control draw
survive; at the top none does. The issue arbiter's reset value and its
pointer on idle cycles change only an issue order that the interface leaves
free. An install forced on for an entry allocated in the flush cycle cannot be
reached at the ports, since a flush follows the write arbiter's last leaf
record. The merge gate and bank 0's read enable held on only spend power; the
project's own simulation with probes inside the RTL (`make check-inside`)
catches them and a context's clock gate held open, since sign-off's bench may
not look inside the design. The write buffer's key compare of its second entry
(mutant 91) cannot change a port: the second entry is only filled while the
first holds a write, and no leaf writes back until the buffer is empty, which
a scratch proof over the bank and a count over all twelve bench runs showed. The victims run
reaches the third victim rule at only some offsets and the write-buffer sweep
its superseding case at one, so the inside check fails if either count is
zero. The buffer's second entry is used only in the victims run.

Weaknesses of this state:

- A fill may replace a line that the fill before it installed while the walk
  it woke has not yet reached stage 2, so that walk reads the line again. The
  victim order allows it and no run bounds how often it can repeat. The
  prefetch run prints such re-reads, and its strict case with six lines in
  six sets was seen to fail only with all six lines put in one set.
- At the ports a reversed pair of writes of one slot shows only when one
  tombstone is a zero or node-shaped, and the random slot races caught the
  round-robin retire in about 8 of 40 seeds; the directed race is the
  dependable check. Races across two batches in flight are not modelled.
- A seed gives different stimulus in the project's simulator and in
  sign-off's, since the test tasks draw from one shared stream. The random
  runs catch a held completion queue in the first and not in the second;
  the `errors` run's held-record case catches it in both.
- The write-order and reset-reach failure messages build their format from a
  concatenation, which sign-off's simulator prints as numbers. Those runs
  still fail there, but the text that `make check-order-fails` looks for
  appears only in the project's simulator.
- The twelve runs take 30 to 37 s in sign-off's simulator on a loaded
  machine, close to the 40 s past which sign-off notes that gate-level and
  mutant runs slow down.
- The bench holds each reset's reach but not the ports between a reset's pin
  rising and the logic leaving reset, and it does not judge pulses shorter
  than the reach.
- The top's abstract shows the metal of other nets inside the 0.2 um cut
  around each pin, but not its own net's stub there. Its timing models carry
  the `func` constraints only.

## Targets and results

Test-chip revision. The figures come from the whole runs at cd12eae (slice)
and 26c9525 (top), the top's IR from its partial run at 13d27c2, and the
flat timing, skew and clock transitions from the project's checks on the
same extraction (`runs/retire-order-relayout.rst`).

| target | limit | ptw_slice | ptw |
|---|---|---|---|
| setup, func, SS, 35 ps uncertainty, 5% OCV | >= 0 | +73.6 ps | +48.5 ps |
| hold at SS / TT / FF, 5 ps uncertainty | >= 0 | +13.1 / +9.4 / +5.9 ps | +27.4 / +17.6 / +11.6 ps |
| setup in shift | >= 0 | +5.59 ns | +343.4 ps (the reset synchronizers' 1.25 ns bound) |
| flat timing across the hierarchy, setup / hold | >= 0 | | +47.7 ps (func SS) / +6.0 ps (FF), all 81,823 registers clocked |
| data transition, SS / TT / FF | 160 ps | 121.9 / 83.8 / 65.3 ps | 113.0 / 105.1 / 101.2 ps |
| clock transition, every clock network pin | 80 ps | 64.9 ps (SS) | 70.0 ps (SS) |
| clock slew at registers (typical) | 60 ps | 28.0 ps | 29.3 ps |
| skew | 100 ps across the hierarchy | 31.4 ps inside a slice (40) | 33.4 ps (SS); 25.1 ps top to slice (30); 6.1 ps between slice clock pins (30) |
| slice utilization, routed | 53% | 53.5% | |
| die area | 17,200 um2 slice, 222,000 um2 top | 17,016 um2 | 221,362 um2 |
| die aspect | 2.4 to 2.6 | | 2.465 |
| SLVT share of cells | 25% | 1.7% | 18.3% |
| hold buffers, share of cell area | 10% | 5.1% | 3.7% |
| scan chain length | 600 flops | 528 | 565 |
| static IR drop | 0.6% slice, 2.4% top (fed at its bumps) | 0.42% | 1.47% (0.69% with every M9 strap held) |
| power at TT on the workload | | 31.3 mW | 261.6 mW |
| DRC and LVS | clean | pass | pass |
| resident level step | 4 cycles | 4 | 4 |
| warm batch of 32 four-level walks | 48 cycles | 35 | 35 |
| cells after synthesis | 1.5 x 44,000 slice, 1.5 x 92,000 top | 24,033 | 46,226 |
| mutants caught, all / control | 85% / 70% | 96.7% / 75% | 100% / 100% |
| line and branch coverage | 90% | 100% / 100% | 100% / 100% |

Production revision: the same bars but hold at 10 ps of uncertainty and at
most 110 ps of data transition. The slice's figures come from its whole run
at 13d27c2, the top's from its whole run at f4fac01, and the flat timing
from the project's checks on sign-off's extraction of the same layouts.

| target | limit | ptw_slice | ptw |
|---|---|---|---|
| setup, func, SS | >= 0 | +73.6 ps | +48.5 ps; +47.7 ps in flat timing across the hierarchy |
| hold at SS / TT / FF, 10 ps uncertainty | >= 0 | +12.2 / +8.3 / +2.6 ps | +22.4 / +12.6 / +6.6 ps; +4.2 ps in flat timing |
| data transition, SS / TT / FF | 110 ps | 102.4 / 72.3 / 64.6 ps | 106.5 / 101.7 / 99.3 ps |
| instances changed by the ECO | 4% of each master | 37 of 34,099 (0.11%) | 24 of 110,926 (0.02%) |
| largest move | 5 um | 0 um | 0 um |
| SLVT share / hold buffers | 25% / 10% | 1.8% / 5.07% | 18.3% / 3.72% |
| static IR drop | 0.6% slice, 2.4% top | 0.42% | 1.47% at the bumps |
| DRC and LVS | clean | pass | pass |
| mutants caught, all / control | 85% / 70% | 96.7% / 75% | 100% / 100% |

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
empty HOME it passed at commit f4fac01 in 21 min 20 s.

| target | what it does |
|---|---|
| `make model` | the two protocol models (needs the Debian package rumur; outside CI) |
| `make signoff` | both revisions from RTL to GDS, their hand-off views, the four sign-off runs and the project's own checks of both revisions |
| `make final-slice views-slice`, `make final-top views-top` | the test-chip revision's levels to GDS, each with its abstract and timing models |
| `make eco` | the production revision from the test-chip revision's final layouts (about 5 minutes) |
| `make handoff-views`, `make handoff` | the committed hand-off views, and every hand-off file with its checksums, under `build/handoff` |
| `make own-checks` | scan shift, reset unknowns, flat timing, skew, limits and clock transitions on the test-chip layouts and sign-off's extraction, and the bench with probes inside the RTL (about 3 to 8 minutes) |
| `make own-checks-eco` | the same layout checks on the production revision, flat timing with its margins, the revision-pair comparison and the netlist equivalence of the two revisions |

`make signoff` has not been run whole on a clean clone since it came to cover
both revisions. From its parts: the test-chip revision from RTL to GDS about
5 minutes at eight threads on an idle machine, the views and the ECO about 10,
each slice's whole sign-off run 18 to 23 minutes, each top's 2 h 10 min to
2 h 40 min (its timing audits take about 40 minutes each on one core, one
after the other), and the own checks about 10 minutes, so about 5 h 30 min in
all, since the target runs the four configurations one after the other. The
test-chip top's whole run at 26c9525 took 2 h 37 min at `-j 8` with partial
runs of the production top beside it. Three top runs side by side with a
flow build ran the machine out of memory (47 GB) and one of them was killed.

`build/` holds every result and is never committed. Make it a link to a folder
with room; the top's runs need several GB. Layout results repeat exactly at
one thread count, and the flow pins it to eight.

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
| `handoff/` | the hand-off views, constraints and change lists of both revisions, generated by `make handoff-views` |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, integration notes, review table, protocol models, checks, hand-off and release notes |
| `tools/` | everything that names a particular tool |
| `tests/cases/` | bad inputs that show each of the project's checks fails |
