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
| RTL of both levels | complete; 22,622 slice cells and 46,072 top cells after synthesis |
| testbench | nine runs, all pass in Verilator and in the four-state simulator |
| slice layout | routed, filled, GDS and timing views |
| top layout | routed, GDS with the slices merged; 22 router markers left on the power grid |
| sign-off, slice | whole runs; the open items are listed in `signoff/pending` |
| sign-off, top | slack, electrical and clocks in part; no whole run yet |
| RTL freeze | not declared |

Every known miss stands in `signoff/pending` with its figure and reason.

## Targets and results

Figures come from the runs named in the last column: `rev2` is the slice at
commit 0fd74ff (whole sign-off run, `runs/slice-first-signoff.rst`), `top D`
is the top's routed run at commit 4e5523e with its partial sign-off run, and
`bench` is the testbench at commit 6a8ac65.

| target | limit | ptw_slice | ptw | run |
|---|---|---|---|---|
| setup at SS, 35 ps uncertainty, 5% OCV | >= 0 | +93.1 ps | +27.8 ps (func) | rev2, top D |
| hold at SS and FF, 5 ps | >= 0 | +6.3 ps (FF) | +22.6 ps (func SS); FF not finished | rev2, top D |
| setup in shift, 10 ns | >= 0 | +5.6 ns | 2 ports of the reg_clk chain miss by 3.4 ns | rev2, top D |
| hold in shift | >= 0 | +18.5 ps (SS) | +22.6 ps (SS) | rev2, top D |
| data transition | 160 ps | pass | 140 ps worst | rev2, top D |
| clock slew at registers (typical) | 60 ps | 29.8 ps | not measured | rev2 |
| skew across the hierarchy | 100 ps | 27.3 ps inside a slice | 49.3 ps placed estimate, 32.0 top to slice against 30 | rev2, own script |
| SLVT share of cells | 25% | 2.0% | 16.0% | rev2, top D |
| hold buffers, share of cell area | 10% | 4.8% | 3.7% | rev2, top D |
| scan chain length | 600 flops | 520 | 520 | own script, placed |
| static IR drop | 0.6% slice, 2.4% top | 0.42% | not run | rev2 |
| DRC and LVS | clean | pass | 22 router markers on VDD | rev2, top D |
| warm batch of 32 four-level walks | 48 cycles | 38 to 39 | | bench (four-state simulator, seeds 1 to 3) |
| cells after synthesis | 1.5 x 44,000 slice, 1.5 x 34,000 top | 22,622 | 46,072 own | rev2, top D |

The slice's later run at commit 9fbf996 found 8 fill pin registers 4.3 ps
short of hold at FF after routing; the slice's hold margin is now 12 ps, and
the run on that layout is the next record.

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
