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

The picture is the clock tree stage of run r03 (`runs/r03.rst`): the ten
macros along the south and north edges, the M5 to M9 grid, and the cells.

## Targets and results

Figures come from the runs in `runs/runs.rst`. The RTL of every run since
r02 is commit 20ee84c, at which it is frozen (see "RTL freeze"); the flow
of r03 is that of commit 43ff0e5, and the bench, coverage and mutant
figures come from `signoff run signoff/atmr.toml --only lock,design,bench,coverage,mutants` on that commit.

| target | limit | result | where measured |
| --- | --- | --- | --- |
| clock | 1.0 GHz, no negative slack at sign-off | not yet signed off; SS setup WNS -47.7 ps placed, -2.3 ps after the clock tree (estimated wires), -39.7 ps on global routes after repair | r03: `reports/place.rpt`, `6_cts_func.rpt`, `7_route_repair_func.rpt` |
| placed timing of the trial netlist | SS WNS no worse than -50 ps | -47.7 ps, TNS -2,002 ps | r03 placement (r02: -47.7 ps, TNS -1,805 ps) |
| hold | no negative slack | -94.6 ps at SS, -78.9 ps at FF on global routes | r03 global routing |
| sustained cycles per worst-case 32x32 CU | at most 512 | 463 | the workload run of the bench, commit 43ff0e5 |
| turnaround, best update to next round's first cost beat | at most 16 cycles | at most 12, held by an RTL assertion in every bench run | same run |
| coverage | 90% of lines and branches | 100% and 100% | same run |
| mutants | 85% of 30, 70% of 20 in control | 90% (27 of 30), 100% (20 of 20) | same run |
| synthesized cells | at most 1.5 times the specification's 100,000; 50,000 planned | 119,999 (14,620 flip-flops) | r03 synthesis |
| outline | 3:2 at 54% starting utilization | core 287.982 x 190.620 um, die 292.302 x 194.940 um (aspect 1.4994), 53.97% | r03 floorplan check |
| SLVT share of cells | at most 28% | 0.53% | r03 global routing, `make check-vt` |
| scan | 16 chains, every flop | 16 chains, 14,620 of 14,620 flops; shift simulation passes on the placed and globally routed databases | r03, `make check-scan` |
| clock at port registers | signoff: within 5% of the period or 30 ps of the mean | ref registers spread 83.4 ps at SS; `u_ref_loader.wr_data` 183 ps after the mean on global routes | r03, `make check-port-skew` |
| routing, DRC, LVS, IR drop, power | clean; drop at most 3% | not reached: detailed routing did not finish | r03 |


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
- The trial netlist is placed on the designed floorplan with SS setup
  within 5% of the period (r02, repeated by r03).
- Flow stages from synthesis to GDS and the ECO stage exist as scripts;
  synthesis through global routing has run (r03).
- The project's own checks exist, and each fails on its faulty input
  (`make check-bad-inputs`): outline and floorplan, four-state run after
  reset (RTL and synthesized netlist), scan shift, SLVT share, the
  single-cycle loops, and the clock at the port registers.

Open:

- Detailed routing of r03 did not finish: its first iteration ended with
  78,429 violations in 30 minutes and 47.8 GB, and the second rose past
  91,000. Nothing after it has run: fill, final netlist, GDS, the ECO
  stage, the shift-mode reports, and the whole `signoff run`. Every check
  that reads the final database is pending for that reason.
- Hold: the clock tree's arrivals move by up to 100 ps between placement
  estimates and global routes, and hold repaired on the first misses by
  up to 95 ps on the second; it has to be repaired on extracted wires.
- Clock at the port registers: the ref, tpl, res and reset registers
  spread over 42 to 83 ps (own check, bar 30 ps), which signoff's clocks
  check will also fail.
- About 10,600 hold buffers at the clock tree stage, most on scan paths,
  because the chains are stitched by location before the tree exists. Run
  r04 ordered the chains by clock arrival: hold endpoints fell from 10,834
  to 2,735 and hold was met, but setup fell to -122.1 ps from the long
  links and the chain ends, so that order is off by default.
- The cell count is 2.4 times the plan's 50,000, within the 1.5 times
  ceiling of the specification's 100,000.
- The second extraction with the reserved M7 tracks filled (review case
  S2) is specified but not built.
- Three mutants survive (`rtl/atmr_warp.sv` lines 78, 524 and 1085); they
  are listed in the design review table as weaknesses of the bench.
- CI takes about 30 minutes against an aim of 20 (a clean-clone run of
  commit 43ff0e5: 1,586 s of it to global placement, 164 s of sign-off on
  the bench), most of it timing-driven global placement.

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
