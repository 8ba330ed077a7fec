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

![placed cells by unit](runs/r18_units.png)

The picture is run r18 (`runs/r18.rst`) after global routing: the placed
cells coloured by unit, the macros in grey. The warp (red) spreads over
the bank row and between the bank pairs, the reference store's registers
(cyan) sit at the south ends of the bank channels, the reference loader
(blue) at the south-west, the cost unit (green) at the north-east and the
command unit (brown) and search (purple) at the north-west, either side
of the template pair; pink cells are the flow's repair buffers.
`runs/r18_usage.png` is the global-route usage map of the same run. Run
r19, the latest, keeps r18's placement and global routes
(`runs/r19_layout.png` is its final database).

## Targets and results

Latest whole sign-off run: run r19's Vt ECO database, built by `make
place` and `make backend` at commit a542760 from a clean checkout, then
`make route-clean` and `make backend` at commit c0d12aa on that build
(`runs/r19.rst`, `runs/r19_vt_signoff.txt`); `make place` and `make
backend` at c0d12aa run the same stages. The flow runs to detailed routing, whose 10
last violations the clean-up stage reroutes to none (commit c0d12aa),
fills the database and ends with the Vt ECO, which repairs it by Vt swaps
without moving a cell or a wire. r19's stages up to detailed routing are
r18's, built again at commit a542760 with the same figures. The run gives
SIGNOFF FAIL: slack, clocks and electrical are open, each failing item
under its row of `signoff/pending`; routing, drc and lvs pass their
items and failed only on the rows that r18's router violations had left
in `signoff/pending`, which are now gone; record fails, since
`runs/signoff.csv` gets its row only from a run that passes. The open
items are setup -4.5 ps at SS, hold at every corner, port skew, slew on
44 pins and 24 ports without a buffer. The hold ECO on r18's finishing
database, with a Vt ECO after it, was judged only by `signoff --only
slack,electrical,clocks` (`runs/r18_hold_signoff.txt`).

| target | limit | result | where measured |
| --- | --- | --- | --- |
| clock | 1.0 GHz, no negative slack at sign-off | not met: setup -4.5 ps at SS on 5 endpoints (`u_warp.sel_sample`), after the Vt ECO took it from -111.1 ps; -33.4 ps with the reserved M7 tracks filled (r19). r15's Vt ECO database passed every setup item (+0.2 ps; +0.8 ps on both extractions after a second Vt pass) | whole `signoff run` on r19 Vt ECO (`runs/r19_vt_signoff.txt`); Vt ECO stage report; `runs/r15.rst` |
| hold | no negative slack | not met: -24.9 ps at SS (13 endpoints), -33.7 ps at TT (55), -42.1 ps at FF (175, scan inputs of the warp's cache slot registers), both modes; -54.8 ps at FF with the M7 tracks filled (r19 Vt ECO). With the hold ECO before the Vt ECO on r18: SS and TT pass, -7.5 ps at FF on 2 endpoints, -9.2 ps filled, at SS setup -64.4 ps and 58 router violations | whole `signoff run` on r19 Vt ECO; `signoff --only slack,electrical,clocks` on r18 hold and Vt ECO (`runs/r18_hold_signoff.txt`) |
| sustained cycles per worst-case 32x32 CU | at most 820 at 16 lanes (8K30) | 773 on the RTL; 773 on r15's Vt ECO netlist, all 12 results equal to the model's; 774 from the bank schedule model; at 32 lanes, not laid out (at most 512): worst case 488 by the warp schedule's rules, 489 from the bank schedule model, and 463 for the workload on the RTL | `signoff --only bench`; `make gate-cycles` (Verilator, kit cell models); `make model-cycles`; `make schedule`; `make bench32` |
| turnaround, best update to next round's first cost beat | at most 16 cycles | at most 10 at 16 lanes, held by an RTL assertion in every bench run | `signoff --only bench` |
| coverage | 90% of lines and branches | 99.78% and 99.68% | `signoff --only coverage`, 16 lanes |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20; the survivor warp.sv:78 is equivalent (`make prove-mutants`) | `signoff --only mutants`, 16 lanes |
| synthesized cells | at most 1.5 times the specification's 100,000; about 71,000 at 16 lanes | 73,336 synthesized with the macros (9,710 flip-flops); 84,820 in r19's Vt ECO database, fillers and taps aside | whole `signoff run` on r19 Vt ECO; r19 stage reports |
| outline | 3:2 at 54% starting utilization | core 257.742 x 170.370 um, die 262.062 x 174.690 um (aspect 1.5002), 54.01%; 60.0% after the clock tree and repair | r18 floorplan report; floorplan check on r19 Vt ECO |
| SLVT share of cells | at most 28% | 4.34% after the Vt ECO | r19 Vt ECO, `make check-vt` |
| scan | 16 chains, every flop; a shift through every chain | 16 chains, 9,710 of 9,710 flops; trace and shift simulation pass | r19 Vt ECO, `make check-scan` |
| clock tree | skew 80 ps, insertion 450 ps at SS; clock-pin slew 60 ps at TT (specification) | not met: insertion 403.5 to 596.5 ps at SS over registers and macro clock pins (skew 193.0 ps); clock-pin slew up to 60.5 ps at TT at a template macro's clock pin, 0.5 ps over; `signoff`'s clock slew item passes | r19 Vt ECO, `make check-clock-tree`; whole `signoff run` |
| clock at port registers | signoff: within 5% of the period (50 ps) of the mean | not met: 81.3 ps at SS (`u_ref_loader.wr_data[152]`, 75 of 1,154 port registers over), 64.4 ps at TT, 58.0 ps at FF; with the hold ECO, which clocks late port flops through SLVT buffers: 53.3 ps at SS (6 over), 51.2 ps at TT, 51.6 ps at FF (1 over each) on r18 | whole `signoff run` on r19 Vt ECO; `runs/r18_hold_signoff.txt` |
| hold cells on scan paths | at most 2% of cells (specification) | not met where hold is: 1,826 of 86,104 cells (2.12%) with the hold ECO, 5,731 hold cells in all; 1,579 of 85,077 (1.86%) on r19's Vt ECO database, which misses hold by 42.1 ps at FF; r15: 2,735 (3.25%) | `make report-hold-cells` on r18's hold and Vt ECO database and on r19's Vt ECO database |
| routing, DRC, LVS | clean | met on r19's Vt ECO database: no router violation, routing's, drc's and lvs's items pass (drc on 98 of the die's 486 windows, row `drc_whole`); no M1 to M3 gap under 18 nm over the whole layout, which the flow's deck cannot see at short edges (row `drc_short_edges`). r18 had 10 router violations, 2 of them V4 spacings in drc and 2 shorts in lvs | whole `signoff run` on r19 Vt ECO; `signoff --only routing,lvs,drc` (`runs/r19_layout_signoff.txt`); `make check-metal-spacing` |
| IR drop, power | drop at most 3% | VDD 1.40%, VSS 1.29% with the grid of commit 47ccf37; 93.67 mW on the workload test at TT. r15's older grid: VSS 3.0009% | whole `signoff run` on r19 Vt ECO |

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
- The 16-lane layout routes to zero router violations with no cap (r13:
  19 iterations, 2,634 s, 18.7 GB at 14 threads), and its ECO stage
  repairs on the extraction with every reserved M7 track filled, then
  routes the whole design again to zero violations.
- On r13's ECO database `signoff run` passes routing, DRC on its sampled
  windows, LVS, antenna, grid, IR drop, power, size, structure,
  crossings, macros, corners, parasitics, equivalence with the synthesized
  netlist and gate-level simulation of both netlists; those rows left
  `signoff/pending`.
- Own checks on that database pass for the floorplan, four-state (RTL and
  gates), scan trace and shift, the SLVT share and loops.
- Cycles per worst-case 32x32 CU at 16 lanes: 773 on the RTL and 773 on
  r15's routed netlist after the Vt ECO (`make gate-cycles`, all 12
  results equal to the model's), 774 from the bank schedule model
  (`make model-cycles`); `make gate-cycles-bad` fails as it must.
- `signoff`'s rtl check passes on r16's routed database, the first
  layout of the synthesis that keeps register names (`runs/r16_rtl.txt`),
  and in the whole sign-off runs on r18's and r19's Vt ECO databases.
- Routing, DRC, LVS (r19): the clean-up stage (commit c0d12aa) gives the
  nets of r18's 10 router violations and of the cells that touch them new
  wires in one router session, with the access points that the routing
  stage stored, and reaches no violation in 8 iterations (1,290 s). On
  r19's Vt ECO database the whole sign-off run passes every item of
  routing, drc (on 98 of the die's 486 windows) and lvs; they failed only
  on the r18 rows left in `signoff/pending`, which are gone
  (`runs/r19_vt_signoff.txt`); with those rows out, `signoff --only
  routing,lvs,drc` passes all three (`runs/r19_layout_signoff.txt`). `make check-metal-spacing` finds no M1 to
  M3 gap under 18 nm over the whole layout; on r18's layout it fails on
  one, a 17 nm M3 gap of net14963 against a VDD via stack that
  `signoff`'s drc did not report.
- IR drop: the whole sign-off run on r19's Vt ECO database reads VDD
  1.40% and VSS 1.29% against 3%, with the power grid of commit 47ccf37,
  which stops on any via stack that pdngen leaves out; the row left
  `signoff/pending`.
- Own checks on r19's Vt ECO database (`make -k checks`) pass for the
  floorplan, four-state (RTL and gates), scan trace and shift, the SLVT
  share (4.34%), loops and metal spacing. `make check-bad-inputs` on it
  had every check fail on its faulty input (15 passed, 0 failed, 1,161 s;
  the clock tree cases read the finishing database, `8_final`). The loop
  check and the
  loop path report read the accumulator ring as nine registers
  `ring[entry][bit]` since commit 7500db4; before it the loop check
  expected the flat vector of older netlists and failed on r18's.
- CI runs in under 30 minutes: 309 s on a clean clone of commit be572ef
  (7 steps, the metal spacing cases among them), 501 s on 60b6fc8 and
  736 s on aaa65d1, at the lowest priority, the latter
  beside a 12-thread detailed routing run, 781 s on 7500db4 and 842 s on 16f667d beside layout stages,
  1,556 s on 8de9bc1
  beside a 12-thread detailed routing run, since the flow in CI places without the timing-driven iterations
  (`GPL_TIMING_DRIVEN=0`). What CI judges after placement (constraints,
  taps, floorplan) does not depend on them, and every layout run places
  timing-driven.
- Hand-off views (not yet written again from r19's database, whose wires
  differ from r18's in 120 nets): `make views` wrote the netlist, the LEF, Liberty at SS
  and FF and the constraints of each mode at SS, TT and FF from r18's Vt
  ECO database (`runs/r18.rst`, Rebuild, hand-off views and sign-off
  again). `make check-free-tracks` passes on that LEF (1,365 reserved M7
  tracks, none blocked) and `make check-bad-lef` gives 4 passed, 0
  failed. Each constraints file names the register that sign-off counts
  the port budgets from at its corner, sets the clock propagated and
  needs nothing from the build machine; in a plain OpenSTA session with
  the hand-off netlist and SPEF it gives the same port slacks as
  sign-off's own constraints of that mode and corner. `make loop-report`
  ran on the same netlist (accumulator +347.9 ps at SS). Of the second
  extraction with every reserved M7 track filled, `make extract-m7` last
  ran on r18's hold ECO database and `make report-m7` on r15's Vt ECO
  database; the Vt ECO stage reports both extractions itself.

Open (each with its row in `signoff/pending`):

- Setup (r19 Vt ECO): -4.5 ps at SS on 5 endpoints nominal, -33.4 ps with
  the reserved M7 tracks filled. The Vt ECO took it from -111.1 ps; the
  loss from global route to extraction sits on long multi-load nets that
  cross the crowded band (229 of the 239 failing D pins are
  `u_warp.sel_sample` registers), while the rest of the design reads
  13.5 ps better extracted (`runs/r18.rst`, Setup from global route to
  extraction). r15's Vt ECO database met setup (+0.2 ps).
- Hold (r19 Vt ECO): -24.9 ps at SS, -33.7 ps at TT, -42.1 ps at FF
  (175 endpoints, scan inputs of the warp's cache slot registers), and
  -54.8 ps at FF with the M7 tracks filled. The Vt ECO does not repair
  hold. The routed-database ECO (`make hold`, `flow/eco_hold.tcl`)
  buffers the data ports, splits long nets, clocks late port flops
  through SLVT buffers and puts delay cells at the hold endpoints. On
  r18's finishing database it placed 884 delay cells and 25 port buffers
  and gave 2,007 nets new wires; its routing reached 58 violations after
  7 iterations (run by hand with that cap, since the stage's 22 would
  have outlasted the session) and after a Vt ECO `signoff --only
  slack,electrical,clocks` reads hold passing at SS and TT, -7.5 ps at
  FF on 2 endpoints, port skew 53.3 ps at SS, but setup -64.4 ps at SS,
  on `sel_sample` paths through a buffer that its `repair_design` added
  in the crowded band (`runs/r18.rst`, Hold ECO on the routed database).
  On r15 its result also passed hold at SS and TT and lost setup
  (-101.6 ps).
- Electrical (r19 Vt ECO): slew over 320 ps on 44 pins at SS (worst
  453.9 ps), 24 `ref_data` ports meet logic with no buffer. With the hold
  ECO every port has its buffer, and 50 pins read over 320 ps at SS
  (worst 505.4 ps).
- Clocks: port skew 81.3 ps at SS, 64.4 ps at TT, 58.0 ps at FF against
  50 ps (r19 Vt ECO); 53.3, 51.2 and 51.6 ps with the hold ECO on r18.
- Clock tree (own check, r19 Vt ECO): insertion 403.5 to 596.5 ps at SS
  against 450 ps, skew 193.0 ps against 80 ps, clock-pin slew at TT
  60.5 ps against 60 ps at one template macro's clock pin. Four attempts
  are recorded in `runs/r16.rst` to `runs/r18.rst`: branch balancing and
  root feeds cut skew on placement estimates but not on global routes,
  and cost setup; routing every clock net again at global routing
  (commit 8e21b65) brought the stage report's skew on global routes from
  395.0 to 341.7 ps. The cache slot gates, each clocking 90 flops spread
  across the die, need about 220 ps below the gate, which sets a floor of
  about 430 ps mean insertion.
- Port skew (own check, 30 ps a stream, r19 Vt ECO at SS): ref 98.3,
  tpl 95.8, cmd 36.9, res 112.6, reset 33.8 ps.
- Hold cells on scan paths: 1.86% on r19's Vt ECO database, within 2%,
  on a database that still misses hold; 2.12% (1,826 of 86,104) once the
  hold ECO has met hold at SS and TT.
- Second extraction with the reserved M7 tracks filled (row `m7_fill`):
  see setup and hold above.
- Shift-mode constraints in OpenSTA with the kit's Liberty: the timer
  stops the clock at the warp's cache-slot gates while SE is held at 1,
  which sign-off times as passing it. A plain OpenSTA session with the
  hand-off shift files then times no port path at TT and FF, whose
  reference register is behind such a gate, and reads the shift port
  slacks 52.0 ps above sign-off's at SS (`runs/r18.rst`). The function
  mode is not affected.
- `signoff`'s drc checks a fifth of the die's 10 um windows by design
  (still so in `signoff` 1.6d); draws with `--seed 1`, `2` and `3` on
  r19 (each 98 windows, no judged marker, `runs/r19.rst`) stand in for
  the rest (row `drc_whole`, reason starting 'tool:'). The flow's deck has not run over the whole layout:
  on tiled copies of a stock layout its latch-up rule grew with the
  square of the device count, which at this size means over 8 hours and
  more memory than the build machine has.
- The flow's deck, which `signoff`'s drc runs, drops every M1 to M3 gap
  between an edge of 36 nm or more and a shorter one, at any size (row
  `drc_short_edges`, reason starting 'tool:'). `make check-metal-spacing`
  stands in over the whole layout for the least spacing of those rules,
  18 nm, and passes on r19; the 25 nm that rule S.2 gives such a gap is
  counted, not judged, since the kit's cells and the flow's stock gcd
  layout break it.
- Incremental detailed routing on this design stops on DRT-1231 (a pin
  without an access point) at `u_ref_loader.kept[12]/D`, a pin that no
  change touches, in every new router session since r18, with or without
  the router's own pin access step (r18 and r19 trials). The clean-up
  stage now gives the nets of the cells within 1 um of it new wires up
  front (`CLEAN_PIN_CELLS`); the ECO routing stages (`make hold`, `make
  eco`) still destroy the wires around such a pin after a stop and start
  a new session, each costing 10 to 30 minutes. The cause was not traced.

RTL freeze: the RTL is frozen at commit 2e4f4d2, which sets `LANES` to
16. A later change needs a reason from a report, a review finding or a
failing test.


## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, checks that the committed vectors
equal the generator's, runs the bank schedule model, takes the flow from
synthesis through global placement (without the placer's timing-driven
iterations) with `signoff run --early` on the placed database and the
floorplan check, and runs
`signoff run signoff/atmr.toml --only lock,design,bench,coverage,mutants`,
the 32-lane testbench (`make bench32`) and the metal spacing check on its
small clean and faulty layouts (`make check-spacing-cases`). It ends with
a line `N passed, N failed`.

| target | what it does |
| --- | --- |
| `make ci` | the checks above |
| `make bench` | the testbench on the RTL, judged by `signoff` |
| `make place` | synthesis, floorplan, power grid, scan, placement into `build/flow/` |
| `make backend` | clock tree, global and detailed routing, the routing clean-up, fill, the Vt ECO, the final GDS and shift-mode reports |
| `make route-clean` | the clean-up stage: router sessions (`CLEAN_SESSIONS`, default 1) that give the nets of each router violation, and of the cells that touch it, new wires with the access points that the routing stage stored; `CLEAN_SESSIONS=0` passes the routed database on with its violations listed. Its defaults took run r19 from 10 violations to none (`runs/r19.rst`); `make backend` runs it |
| `make vt vt-gds` | the Vt ECO on the final database (setup and slew repair by Vt swaps, no cell or wire moved), and its GDS; `make backend` builds it |
| `make hold` | the ECO on the final database: port buffers, long-net splits and `repair_design`, SLVT clock buffers above late port flops, delay cells at the endpoints under 8 ps of hold slack on both extractions, and detailed routing of only the nets that changed (`8_hold`; not part of `make backend`, see Status). Last run on run r18's finishing database at commit d1d3b62, its routing capped at 7 iterations by hand (`runs/r18.rst`) |
| `make eco eco-gds` | the buffering ECO on the final database, which routes the whole design again, and its GDS (not part of `make backend`). Last run on run r13's finishing database at commit b24bec6 (`runs/r13.rst`); its scripts have changed since and have not run again |
| `make signoff` | every result from a clean checkout: the flow to GDS, the whole `signoff run signoff/atmr.toml` and the project's own checks (`make checks`); it runs outside CI |
| `make checks` | the project's own checks of targets that `signoff` does not measure (`checks/README.rst`) |
| `make check-bad-inputs` | each own check on a faulty copy of the design, where it must fail |
| `make check-metal-spacing`, `make check-spacing-cases` | every M1 to M3 gap of the final GDS against 18 nm, whatever the edges' lengths (part of `make checks`), and the check on a small clean layout and its faulty copy (in CI) |
| `make bench32` | the testbench on the RTL at 32 lanes, held to 512 cycles; `bench32-bad` must fail |
| `make gate-cycles`, `make rtl-cycles`, `make model-cycles` | cycles per worst-case 32x32 CU from the workload test on a gate netlist (`GATE_NETLIST`, default the newest final netlist; Verilator with the kit's cell models, about 10 minutes to build), on the RTL, and from the bank schedule model; `gate-cycles-bad` must fail |
| `make prove-mutants` | the equivalence proof of the surviving mutant (about 5 minutes, outside CI) |
| `make check-clock-tree`, `make report-hold-cells` | clock tree budgets on the extracted wires beside the database, and the hold-cell count |
| `make extract-m7 report-m7` | the second extraction with every reserved M7 track filled, and timing on both extractions |
| `make views loop-report` | hand-off netlist, LEF, Liberty at SS and FF and constraints of each mode at SS, TT and FF from the Vt ECO's database, and the loop path report |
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
