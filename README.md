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

The design is **not signed off**. Both levels are routed to GDS. The slice has
had whole sign-off runs; the top has had part of one. The RTL is not frozen yet.

| item | state |
|---|---|
| specification, review table, protocol models | written; both models pass (`make model`) |
| RTL of both levels | complete; 23,004 slice cells and 46,072 top cells after synthesis |
| testbench | nine runs, all pass in Verilator and in the four-state simulator |
| slice layout | routed, filled, GDS and timing views |
| top layout | routed, GDS with the slices merged; 22 router markers left on the power grid |
| sign-off, slice | whole run: 25 checks pass, mutants fail (63%); gatesim failed on the bench's all-ones start and passes with the corrected bench (`--only gatesim` on the same layout) |
| sign-off, top | slack, electrical and clocks in part; no whole run yet |
| RTL freeze | not declared |

Every known miss stands in `signoff/pending` with its figure and reason.

## Targets and results

Figures come from the runs named in the last column: `slice` is the slice's
whole sign-off run on its layout at commit 9f8542d
(`runs/slice-second-signoff.rst`), `top D` is the top's routed layout at
commit 4e5523e with its partial sign-off run (`runs/top-first-route.rst`), and
`bench` is the testbench at commit 6a8ac65.

| target | limit | ptw_slice | ptw | run |
|---|---|---|---|---|
| setup at SS, 35 ps uncertainty, 5% OCV | >= 0 | +38.4 ps | +27.8 ps (func) | slice, top D |
| hold at SS and FF, 5 ps uncertainty | >= 0 | +9.7 ps | +22.6 ps (func SS); FF not finished | slice, top D |
| setup in shift, 10 ns | >= 0 | met | 2 ports of the reg_clk chain miss by 3.4 ns | slice, top D |
| data transition | 160 ps | met | 140 ps worst | slice, top D |
| clock slew at registers (typical) | 60 ps | 32.5 ps | not measured | slice |
| skew across the hierarchy | 100 ps (40 in a slice) | 40.3 ps in the slice | 49.3 ps placed estimate, 32.0 top to slice against 30 | slice, own script |
| SLVT share of cells | 25% | 2.4% | 16.0% | slice flow, top D |
| hold buffers, share of cell area | 10% | 4.8% | 3.7% | first routed slice, top D |
| scan chain length | 600 flops | 520 | 520 | own script, placed |
| static IR drop | 0.6% slice, 2.4% top | 0.42% (estimate: typical-only SRAM views) | not run | slice |
| DRC and LVS | clean | pass | 22 router markers on VDD | slice, top D |
| warm batch of 32 four-level walks | 48 cycles | 38 | | bench (Verilator, through sign-off) |
| cells after synthesis | 1.5 x 44,000 slice, 1.5 x 34,000 top | 23,004 | 46,072 own | slice, top D |
| mutants caught | 85% | 63% (19 of 30) | not run | slice |

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's lock, design and bench checks at both levels,
synthesizes, floorplans and places the slice afresh (failing on an
unconstrained endpoint, an unmatched constraint, an illegal macro or an open
supply), proves that placed netlist equal to the slice's RTL, holds it to the
floorplan and scan targets, runs the early sign-off of both levels, and runs
the project's own checks that need no layout, each beside its bad input.

| target | what it does |
|---|---|
| `make model` | the two protocol models (needs the Debian package rumur; outside CI) |
| `make signoff` | both levels from RTL to GDS, the sign-off runs and the project's own checks |
| `make final-slice views-slice`, `make final-top` | a level to GDS |
| `make own-checks` | scan shift, reset unknowns, flat timing, skew and limits on the final layouts |

`build/` holds every result and is never committed. Make it a link to a folder
with room; the top's runs need several GB.

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS at every
  level signs the design off. Its configurations are `signoff/ptw_slice.toml`
  and `signoff/ptw.toml`, which include the locked limits.
- synthesis, place and route, simulation and equivalence tools, named with
  their versions and the step each runs in [tools/README.rst](tools/README.rst).
- OpenROAD and OpenSTA (pictures, checks, flat timing), Verilator, Yosys,
  KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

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
