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
rings. It is built with 16 cost lanes and rated 8K30. The SoC instantiates
it twice.

![placed cells by unit](runs/r10_units.png)

The picture is run r10 (`runs/r10.rst`) after global routing: the placed
cells coloured by unit, the macros in grey. The warp (red) spreads over
the bank row and between the bank pairs, the reference store's registers
(cyan) sit in the bank channels, and the cost unit (green) and search
(purple) lie at the north, beside the template pair. `runs/r10_usage.png`
is the global-route usage map of the same run.

## Targets and results

Latest run: r13 (`runs/r13.rst`), flow of commit cf7ba5c with a density
limit of 45% over the warp. It routes with zero router violations in 19
iterations; after extraction of the finishing stage's database SS setup is
-86.4 ps and hold -63.2 ps at SS, -56.4 ps at FF (-148.3 ps setup with the
reserved M7 tracks filled). Its ECO stage then left 16,173 router
violations and SS setup -650.6 ps, so the ECO database is not usable and
the sign-off run on it (SIGNOFF FAIL) judges a broken layout. The table
below still gives r10's figures where r13 has none.

| target | limit | result | where measured |
| --- | --- | --- | --- |
| clock | 1.0 GHz, no negative slack at sign-off | not yet judged at 16 lanes: SS setup -68.9 ps on global-route parasitics after repair | r10 global routing |
| hold | no negative slack | not yet judged: -43.8 ps at SS, -77.1 ps at FF on global-route parasitics (repaired on placement estimates only) | r10 global routing |
| sustained cycles per worst-case 32x32 CU | at most 820 at 16 lanes (8K30) | 773; 463 at 32 lanes, not laid out (at most 512) | `signoff --only bench` at commit c112415; `make bench32` |
| turnaround, best update to next round's first cost beat | at most 16 cycles | at most 10 at 16 lanes, held by an RTL assertion in every bench run | same |
| coverage | 90% of lines and branches | 99.78% and 99.68% | `signoff --only coverage`, 16 lanes |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20; the survivor warp.sv:78 is equivalent (`make prove-mutants`) | `signoff --only mutants`, 16 lanes |
| synthesized cells | at most 1.5 times the specification's 100,000; about 71,000 at 16 lanes | 72,648 with the macros (9,724 flip-flops); 82,019 after global routing | r10 |
| outline | 3:2 at 54% starting utilization | core 257.472 x 170.100 um, die 261.792 x 174.420 um (aspect 1.5009), 54.03% | r10 floorplan check |
| SLVT share of cells | at most 28% | 1.71% after global routing | r10 |
| scan | 16 chains, every flop; a shift through every chain | 16 chains of 607 or 608, 9,724 of 9,724 flops; the shift simulation passes on the placed database and failed after r10's clock tree stage on a doubly driven `scan_out[8]`; the stage now renames that net, and run again it passes (r10, section Own checks) | r10, `make check-scan` |
| clock tree | skew 80 ps, insertion 450 ps at SS; clock-pin slew 60 ps at TT (specification) | not met on global routes: register arrivals 429.5 to 643.5 ps at SS (79 ps spread on placement estimates after gate balancing) | r10 |
| clock at port registers | signoff: within 5% of the period (50 ps) of the mean | -15.8 to +23.5 ps on placement estimates; not yet on extracted wires | r10 clock tree stage |
| hold cells on scan paths | at most 2% of cells (specification) | 1,881 of 81,909 (2.3%); 4,771 hold cells in all | r10 clock tree stage, `make report-hold-cells` |
| routing, DRC, LVS | clean | not routed to the end: the uncapped router of r10 was stopped at 802 violations after 12 iterations, all in the warp above the bank row; DRC and LVS not run at 16 lanes | r10 detailed routing |
| IR drop, power | drop at most 3% | not yet judged at 16 lanes (r07 at 32 lanes: 2.17%, 102 mW) | r07 |


## Status

`signoff` is the project's sign-off, and only its SIGNOFF PASS signs the
block off. The block is one level, so the flat timing of a hierarchy of
hardened blocks does not apply to it. Open items stand in
`signoff/pending` with their figures. The block is not signed off.

Closed:

- Specification, interface, review table (R1 to R10, S1 to S3 and the
  survivors, each with its test or run), reference model with its vectors
  and self-test, bank schedule model.
- The RTL at 16 lanes passes its testbench, coverage and mutants in CI;
  the 32-lane value passes the same testbench (`make bench32`, in CI).
  The one surviving mutant is shown equivalent on the warp's control logic
  by `make prove-mutants`, which does not cover the prediction datapath.
- The 16-lane flow has run to global routing with no overflow (r10): the
  clock gates' branches are balanced to within 11 ps of the mean on
  estimates (`flow/gate_balance.tcl`), the tree carries no non-default rule,
  and the horizontal layers keep 0.10 of their tracks in reserve.
- Hand-off scripts exist and ran on r07's database: `make views` (netlist,
  LEF with every reserved M7 track free, Liberty at SS and FF),
  `make loop-report`, `make check-free-tracks`, and the second extraction
  with every reserved M7 track filled (`make extract-m7 report-m7`).
- The project's own checks now include the clock tree budgets on
  extracted wires (`make check-clock-tree`) and the hold-cell count
  (`make report-hold-cells`); the clock tree check was seen to fail on
  three faulty copies of r07's routed database.

Open:

- Run r13's ECO stage (commit cf7ba5c) repaired the filled extraction to
  +0.0 ps setup and +5.0 ps hold, but its detailed routing, after giving
  new wires to 4,774 changed nets and 4,738 neighbouring nets and one
  retry on DRT-1231, ended with 16,173 violations, and the extracted ECO
  database reads SS setup -650.6 ps. The cause is not yet read. The
  whole sign-off run on that database failed; it is not recorded.

- Detailed routing of r10 (14 threads, no cap, about 17 GB) fell from
  61,743 violations after the first iteration to 802 after the twelfth,
  and was stopped there, since each iteration took 7 to 8 minutes and
  removed only a third of what was left. Every violation lay in the warp
  above the bank row between x 100 and 200 um, where the worst 20 um tile
  holds 13.6 signal pins a square micron against 6.6 over the core. Run
  r11 limits the density there (3.7 signal pins a square micron after
  placement) and routes globally with no overflow, but its setup on the
  global routes is -125.5 ps after repair against r10's -68.9 ps (the
  reference loader, now in the south-west corner, to bank a2), and its
  detailed routing has not run. Fill, GDS, the ECO stage and a sign-off
  run follow a converged route.
- No sign-off run has judged the 16-lane layout. The whole run of r07
  (32 lanes, SIGNOFF FAIL) is in `runs/r07.rst`; its record
  (`runs/signoff.csv`) was removed with the lane change, and the first
  16-lane `--record` run writes it again.
- The ECO stage (setup and hold on extracted wires at SS and FF in both
  modes, slew, capacitance, fanout, and a buffer at every switching port)
  is scripted and has not run on a routed 16-lane database.
- The clock tree misses its budgets on global routes: register arrivals
  429.5 to 643.5 ps at SS against 450 ps of insertion and 80 ps of skew.
  The placement estimate does not track the routed clock nets
  (Ubatuba-ATMR wire model), and the calibrated wire values are derived
  but not yet used by any stage.
- Hold cells on scan paths are 2.3% of cells against 2%.
- `make check-bad-inputs` on r10's databases: 9 passed, 3 failed. The
  three clock tree cases need a routed database with its SPEF, which no
  16-lane run has yet. The stuck scan enable case counted as failing on
  the compile error of the doubly driven `scan_out[8]`, since the harness
  takes any failure for the wanted one.
- CI took 894 s on a clean clone of commit 49b4b82 (6 passed, 0 failed),
  within the aim of 20 minutes.

RTL freeze: the RTL is frozen at commit 2e4f4d2, which sets `LANES` to
16. A later change needs a reason from a report, a review finding or a
failing test.


## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, checks that the committed vectors
equal the generator's, runs the bank schedule model, takes the flow from
synthesis through global placement with `signoff run --early` on the
placed database and the floorplan check, and runs
`signoff run signoff/atmr.toml --only lock,design,bench,coverage,mutants`
and the 32-lane testbench (`make bench32`). It ends with a line
`N passed, N failed`.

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
| `make bench32` | the testbench on the RTL at 32 lanes, held to 512 cycles; `bench32-bad` must fail |
| `make prove-mutants` | the equivalence proof of the surviving mutant (about 5 minutes, outside CI) |
| `make check-clock-tree`, `make report-hold-cells` | clock tree budgets on the extracted wires beside the database, and the hold-cell count |
| `make extract-m7 report-m7` | the second extraction with every reserved M7 track filled, and timing on both extractions |
| `make views loop-report` | hand-off netlist, LEF and Liberty at SS and FF from the ECO database, and the loop path report |
| `make check-free-tracks`, `make check-bad-lef` | the reserved M7 tracks in the hand-off LEF, and the check on faulty copies |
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
| `tests/cases/` | vectors written by `model/gen_cases.py`, the faulty inputs of the own checks, and the mutant proof (`formal/`) |
| `flow/` | constraints by mode and the Tcl flow, driven by make |
| `checks/` | the project's own checks of targets that `signoff` does not measure |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs, run records, report excerpts and the layout picture |
| `scripts/` | CI steps, the layout picture (`layout_picture.py`), the maps of cells by unit and of routing usage (`layout_maps.tcl`, `layout_maps.py`) and the map of the router's violations (`drc_map.py`) |
