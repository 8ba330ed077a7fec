# Ubatuba-ATMR

Ubatuba-ATMR (`atmr`) is the affine template-matching refinement unit of a
TV SoC's video decoder. For each affine merge coding unit it predicts the
above and left templates from a 64x64 reference window with the CU's own
affine field, compares them with the reconstructed templates, and searches
one common offset for the three control-point motion vectors: up to six
integer diamond rounds, then a quarter-pel and a sixteenth-pel cross round.
It returns the refined vectors with their SAD. The block is one clock
domain at 1.0 GHz in ASAP7, with eight fakeram_256x128 macros for the
double-buffered window and two fakeram7_64x256 macros for the template
rings. The SoC instantiates it twice.

![layout](runs/layout.png)

The picture is the final stage of run r07 (`runs/r07.rst`), filled and
routed: the ten macros along the south and north edges and the cells and
wires between them.

## Targets and results

Figures come from the runs in `runs/runs.rst`. The RTL of every run since
r02 is commit 20ee84c, at which it is frozen (see "RTL freeze"). The whole
sign-off run of r07 judged r03's globally routed database (flow of commit
43ff0e5), routed in detail by the router of commit aa6d043 capped at five
iterations, filled and streamed; its bench, coverage and mutant figures are
the RTL's at 20ee84c.

| target | limit | result | where measured |
| --- | --- | --- | --- |
| clock | 1.0 GHz, no negative slack at sign-off | not met: SS setup -108.8 ps (429 endpoints, in the warp); the ECO stage has not run | r07 sign-off, slack |
| hold | no negative slack | not met: -73.3 ps at SS, -71.4 ps at FF, ref_data into the reference loader in both modes | r07 sign-off, slack |
| sustained cycles per worst-case 32x32 CU | at most 512 | 463 | r07 sign-off, bench |
| turnaround, best update to next round's first cost beat | at most 16 cycles | at most 12, held by an RTL assertion in every bench run | same |
| coverage | 90% of lines and branches | 100% and 100% | r07 sign-off, coverage |
| mutants | 85% of 30, 70% of 20 in control | passed; three warp survivors listed | r07 sign-off, mutants |
| synthesized cells | at most 1.5 times the specification's 100,000; 50,000 planned | 119,999 (14,620 flip-flops); 137,037 after routing | r03 synthesis, r07 |
| outline | 3:2 at 54% starting utilization | core 287.982 x 190.620 um, die 292.302 x 194.940 um (aspect 1.4994), 53.97% | r07 floorplan check |
| SLVT share of cells | at most 28% | 0.53% | r07, `make check-vt` |
| scan | 16 chains, every flop | 16 chains, 14,620 of 14,620 flops; shift simulation passes on the final database | r07, `make check-scan` |
| clock at port registers | signoff: within 5% of the period or 30 ps of the mean | ref registers spread 83.4 ps at SS (own check); balanced to 65.9 ps in r06, not yet routed | r07, r06, `make check-port-skew` |
| routing, DRC, LVS | clean | 1,558 router violations left by the capped router; 125 shorts in LVS; 70 DRC markers in 9 rules | r07 sign-off |
| IR drop, power | drop at most 3% | 2.17% worst (VSS), 1.82% (VDD) at 102 mW on the workload, static | r07 sign-off, ir and power |


## Status

`signoff` is the project's sign-off, and only its SIGNOFF PASS signs the
block off. The block is one level, so the flat timing of a hierarchy of
hardened blocks does not apply to it. Open items stand in
`signoff/pending` with their figures.

Closed:

- Specification, interface, review table (R1 to R10, S1 to S3), reference
  model with its vectors and self-test, bank schedule model.
- The whole RTL at full size (`LANES` = 32) passes its testbench on the
  model's vectors; coverage and mutants run in CI.
- The flow has run from synthesis to GDS (r07), and a whole
  `signoff run signoff/atmr.toml --record` has run on the result in both
  modes at the SS, TT and FF corners (4,330 s with 12 cores): SIGNOFF
  FAIL, with its figures recorded in `runs/signoff.csv`. Its checks of the final netlist
  (gatesim, equiv, rtl, structure, crossings) and of placement, macros,
  grid, antennas, corners and parasitics found nothing; they were reported
  failed only because their old pending rows found nothing to cover, and
  those rows are gone.
- The project's own checks pass on r07's final database except the clock
  at the port registers: outline and floorplan, four-state run after reset
  (RTL and final netlist), scan shift, SLVT share, single-cycle loops; each
  fails on its faulty input (`make check-bad-inputs`).

Open:

- Detailed routing was capped at five iterations (`ROUTE_ITERS=4`) so that
  the pass ended in the session: 91,149, 31,631, 28,782, 4,537 and 1,558
  violations, 2 h 47 min with 14 threads and a 46.5 GB peak. Nearly all of
  the 1,558 lie in a few tiles of the warp's cache slots, which LVS (125 shorts) and DRC
  also show. The next route runs to convergence.
- Timing after routing: SS setup -108.8 ps in the warp; hold -73 ps, the
  reference loader's input registers clocked about 80 ps after the mean;
  940 pins over the slew limit; 41 ref_data ports without a buffer. The
  ECO stage, which repairs all of these on the routed database, has not
  run yet.
- The clock tree stage now balances the port registers (`flow/port_clock.tcl`)
  and orders the scan chains by window (`flow/scan_order.tcl`): at the tree
  (r06, r08) port spread fell from 83.4 to 65.9 ps for ref, and hold cells
  from about 10,600 to about 4,600. Neither has been routed; global routing
  of both r06 and r09 needed more extra iterations than r03 and was stopped.
- Placement at a target density of 0.50 (r09) filled the core but lost
  134 ps of placed setup; the default stays at 0.60.
- The cell count is 2.7 times the plan's 50,000 after routing, within the
  1.5 times ceiling of the specification's 100,000 on the synthesized
  netlist.
- The second extraction with the reserved M7 tracks filled (review case
  S2) is specified but not built.
- Three mutants survive (`rtl/atmr_warp.sv` lines 78, 524 and 1085); they
  are listed in the design review table as weaknesses of the bench.
- CI takes about 33 minutes against an aim of 20 (a clean-clone run of
  commit aa6d043: 1,982 s), most of it timing-driven global placement.

RTL freeze: the RTL is frozen at commit 20ee84c, the files that
`design.json` lists. A later change needs a reason from a report, a review
finding or a failing test.


## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, checks that the committed vectors
equal the generator's, runs the bank schedule model, takes the flow from
synthesis through global placement with `signoff run --early` on the
placed database and the floorplan check, and runs
`signoff run signoff/atmr.toml --only lock,design,bench,coverage,mutants`.
It ends with a line `N passed, N failed`.

| target | what it does |
| --- | --- |
| `make ci` | the checks above |
| `make bench` | the testbench on the RTL, judged by `signoff` |
| `make place` | synthesis, floorplan, power grid, scan, placement into `build/flow/` |
| `make backend` | clock tree, global and detailed routing, fill, the final GDS and shift-mode reports |
| `make eco eco-gds` | the ECO stage on the final database, and its GDS |
| `make signoff` | every result from a clean checkout: the flow to GDS, the whole `signoff run signoff/atmr.toml` and the project's own checks (`make checks`); it runs outside CI |
| `make checks` | the project's own checks of targets that `signoff` does not measure (`checks/README.rst`) |
| `make check-bad-inputs` | each own check on a faulty copy of the design, where it must fail |
| `make model-test`, `make cases`, `make schedule` | model self-test, vector generation, schedule model |

Required tools, all installed on the build machine and none fetched by the
flow: `signoff` (the project's sign-off command), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module,
OpenROAD-flow-scripts with its asap7 platform at `$FLOW_HOME`, Python 3.11
or later, GNU make and jq. Builds go to `build/`, which is never committed.

## Layout of the repository

| folder | content |
| --- | --- |
| `doc/` | specification, interface, warp schedule, design review table |
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation model of the fakeram7_64x256 macro |
| `model/` | reference model, vector generator, bank schedule model |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | vectors written by `model/gen_cases.py`, and the faulty inputs of the own checks |
| `flow/` | constraints by mode and the Tcl flow, driven by make |
| `checks/` | the project's own checks of targets that `signoff` does not measure |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs, run records, report excerpts and the layout picture |
| `scripts/` | CI steps, the layout picture (`layout_picture.py`) and the map of the router's violations (`drc_map.py`) |
