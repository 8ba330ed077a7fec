Ubatuba-ATMR design review
==========================

The plan was reviewed before design work began, by reading the
requirements and the plan and working concrete cases through them. A
second reading of the plan added the cases S1 to S3. This table keeps each
fault that held for the plan, its fix and the test or run that covers it,
with that test's state. The mutants that survived the bench are kept in
the same table. The tests named here are the bench runs (``+test=NAME`` of
``atmr_tb``), the model's own checks under ``model/``, the flow's checks
under ``flow/`` and ``checks/``, and the make targets given by name.

A bench run is stated as passing when it passed in both of these runs:

* at 16 lanes, ``make function`` (``signoff run signoff/atmr.toml --only
  lock,design,bench,coverage,mutants``) on the RTL of commit 2e4f4d2 with
  the testbench of commit c112415, where all 12 bench runs passed, the
  workload took 773 cycles, coverage reached 99.78% of lines and 99.68% of
  branches, and 29 of 30 mutants were caught (20 of 20 in control),
* at 32 lanes, ``make bench32``, where all 12 bench runs passed and the
  workload took 463 cycles.

Severity: *function* breaks a result, *target* misses a target of the
specification, *floorplan* or *integration* blocks the layout or its use
in the SoC, and *bench* is a mutant that the testbench does not catch.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - test or run, and its state
   * - R1
     - A block step as long as the round's candidate count cannot hold its
       cache load: after a diagonal move, 14 row reads in 3 cycles on four
       banks; after an x move, above and left loads put six reads on one
       bank in a 5-cycle step, at every step for a sheared field.
     - function
     - A step lasts until its load is done; loads run ahead of the step
       being computed; the bank map (r + k + (r >> 3)) mod 4 and the load
       scheduler are specified, and a schedule model gives the longest
       step of every round type over all alignments.
     - ``model/bank_schedule.py`` in CI, within budget (worst CU 489
       cycles, on a pan over a field that puts six requests on one bank in
       every step, and 774 with ``--lanes 16``); bench runs ``schedule``
       and ``workload`` against the model's results, passing
   * - R2
     - The cycle budget left out the compare tail and the bank stalls; a
       horizontal round takes about 43 cycles, not 40, and a 16-cycle
       turnaround brings the total near 500.
     - target
     - Budget redone with the scheduler's step lengths and tails; the
       turnaround is designed for 12 cycles under a 16-cycle limit held by
       an assertion in the RTL.
     - bench run ``workload`` (``FIGURE cu_cycles``) on a horizontal pan
       over a sheared field, passing with 773 cycles at 16 lanes (limit
       820) and 463 at 32 lanes (limit 512). 463 is the workload's figure,
       not the 32-lane worst case, which is 488 cycles (Ubatuba-ATMR warp
       schedule, Cycle budget). ``make bench32-bad`` holds the
       workload to 400 cycles and fails, as it must. The turnaround
       assertion holds in all 12 runs. Copies of the RTL with its bound
       lowered, which are not kept, put the turnaround at 10 cycles or
       fewer at 16 lanes and 12 at 32 lanes.
   * - R3
     - A 32x32 search reaches 61 to 62 columns and a steep zoom 65 or
       more, so reads would need row 64 or words -1 and 14, which no bank
       holds.
     - function
     - Every coordinate is clamped to 0..63 (edge replication); the cache
       loader reads the edge word; the result reports clamping.
     - bench run ``edges`` (each side, steep zoom, clamp bit set and
       clear), passing
   * - R4
     - A CONFIG behind queued CUs changed them.
     - function
     - The parser copies the settings into each descriptor; the search
       reads only the descriptor.
     - bench run ``config``, passing
   * - R5
     - With zero diamond rounds the centre was never costed, and with both
       crosses off no SAD existed.
     - function
     - The centre is candidate 0 of the first round that runs, or of a
       round of its own.
     - bench run ``config`` (R = 0 with each cross setting), passing;
       model self-test, 17 passed and 0 failed
   * - R6
     - Template beats carry no tag, so a loader that waited for templates
       before commands could deadlock, and an unsupported size would shift
       later windows and templates.
     - function
     - The parser passes each supported CU's size to the template loader;
       ``tpl_ready`` waits for it; an unsupported CU takes one window and
       no templates.
     - bench runs ``order`` and ``sizes``, passing
   * - R7
     - Holding the ready outputs low in the cycle where ``rst_n`` falls
       needs a port-to-port path that spends the whole period.
     - target
     - Reset acts from a registered copy of ``rst_n``; the ready and
       ``res_valid`` registers take the raw port in their D input (S1).
     - bench run ``reset``, passing
   * - R8
     - The template macros' pins are all on their west edge, so unrotated
       macros on the north edge cannot face the cost unit.
     - floorplan
     - The two template macros face each other across a channel, one
       mirrored; the cost unit sits at the channel's south end.
     - ``flow/check_floorplan`` (orientation, pin edges), passing on the
       final database of run r07 (32 lanes) and the placed database of
       run r10 (16 lanes). The template-to-cost paths have no timing report
       of their own.
   * - R9
     - Power via stacks from M6 to M8 land on M7 pads that cover reserved
       tracks.
     - target
     - Single-track M7 pads on tracks that are not reserved; M5 straps on
       the 0.192 um period.
     - ``flow/check_floorplan`` (free M7 tracks, supply shapes counted),
       passing on the final database of r07 and the placed database of
       r10. In r07's whole sign-off run the grid check found nothing and
       the static drop was 2.17% (VSS).
   * - R10
     - The stock abstract blocks all of M7 in the hand-off LEF.
     - integration
     - The hand-off LEF is written without bloating M7.
     - ``make check-free-tracks`` passes on r07's hand-off abstract, with
       all 1,523 reserved tracks free. ``make check-bad-lef`` gives 4
       passed and 0 failed: the check passes on that abstract and fails on
       a copy with an M7 obstruction, on a copy with an M7 pin shape and
       on the stock abstract. On the 16-lane abstract of run r18's Vt ECO
       database it passes with all 1,365 reserved tracks free, and
       ``make check-bad-lef`` gives 4 passed and 0 failed.
   * - S1
     - With ready outputs cleared from the registered reset, ready stays
       high between E0 and E1; a source that restarts on reset has beat 0
       taken at E1 while the loader is in reset, and every later window
       shifts by twelve samples.
     - function
     - The D inputs of the ready and ``res_valid`` registers are gated by
       the ``rst_n`` port, so they fall right after E0; a beat that
       transfers at E0 is discarded.
     - bench run ``reset`` (ready low after E0, no transfer at E1,
       following traffic correct), passing
   * - S2
     - Timing is signed off with the reserved M7 tracks empty, but the SoC
       runs buses on them; a long M7 net beside one gains coupling that no
       extraction of the block contains.
     - target
     - A second extraction of the routed database with every reserved
       track filled and the coupling to the fill counted twice. Timing
       must close on both, with the timing views from the worse.
     - ``make extract-m7 report-m7`` (``flow/m7_fill.mk``). On r07 (32
       lanes) SS setup went from -108.8 ps to -134.0 ps and FF hold from
       -79.1 ps to -87.0 ps, so timing closes on neither. It has not run
       on a 16-lane database.
   * - S3
     - The promise that commands never wait for templates cannot hold with
       finite FIFOs: a core that queues a whole coding-tree block of CU
       packets before any template hangs.
     - function
     - Eight CU packets are always accepted before any window or template
       beat; beyond that you supply the streams independently. Both FIFOs
       are eight deep.
     - bench run ``order`` (eight or more CU packets first), passing
   * - warp 78
     - A mutant of ``rtl/atmr_warp.sv`` line 78 survives the 16-lane bench.
       It inverts bit 1 of the constant -32 in ``block_position`` (clamp
       at -30) in the logic of ``g_place[4].stored_y``.
     - bench
     - None in the design, because the mutant is equivalent in the warp's
       control logic. The search keeps ``round_low_y`` and
       ``round_high_y`` within -320 to 318. Under that range a miter of
       the original and the mutant keeps the 13 control outputs and 270
       control registers equal, for either side of ``stored_y``.
     - ``make prove-mutants`` (``tb/formal.mk``, outside CI, 292 s) as
       expected in all five proofs. The range is proven by induction, and
       a bound of 100 fails at step 7. Both sides are proven by induction
       (121 s and 107 s). Without the range a counterexample appears at
       step 7, so the proof is not vacuous. The prediction datapath is
       not in the miter, because a miter with it was still undecided after
       60 minutes. Its text is the same in both copies and its inputs are
       ``rd_data`` and registers proven equal, which is an argument and
       not a proof. The copies turn every clock gate into an enable, and
       the proofs start from all registers at zero.
   * - warp 524, 1085
     - Two mutants of the 32-lane draw (RTL 20ee84c, lines 524 and 1085)
       swap the lane-group index and survive the 32-lane bench.
     - bench
     - None in the design. The 16-lane build has one lane group, so these
       mutants do not exist in the 16-lane draw.
     - Not covered at 32 lanes. Applied to copies of the RTL, both pass
       ``make bench32``. Mutant 1085 appears equivalent by argument and by
       simulation, without a proof. Mutant 524 is open and shows only
       when a cache row arrives out of order, which no bench run makes.
   * - warp 647
     - The second draw (seed 2) leaves a mutant of ``rtl/atmr_warp.sv``
       line 647. In bank 1's term for entry 2 it holds bit 8 of the OR's
       left operand at 0, so when entry 2's row 8 is read on bank 0 while
       bank 1 also picks entry 2, the row stays pending and is read again.
     - bench
     - None in the design. The mutant appears equivalent at the ports, by
       argument and by simulation, without a proof. The second read
       fetches the same word into the same cache slot, comes before entry
       2's step issues, and delays only a younger job that has at least
       four cycles to spare.
     - Not covered, and listed as a weakness. Applied to a copy of the
       RTL (not kept), the mutant passes all 12 bench runs at 773 cycles.
       A simulation that watched the warp saw 0 to 15 extra reads a run,
       with every candidate issued in the same cycle as on the RTL, in the
       12 runs and in 600 CUs generated from the reference model. No bench
       run can catch it, since the bench sees only the ports and mutants
       are applied without RTL assertions; an equivalence proof like that
       of warp 78 is the test that remains. A wider mutant that never
       marks row 8 as served fails bench run ``workload`` (1,196 cycles).
       The same draw's survivors in ``rtl/atmr_search.sv`` lines 382 and
       468 are caught by bench run ``moves``.

Known weaknesses
----------------

These were found by runs and are listed, not fixed, until a test or a
change of the design answers them.

* The bench does not catch mutant 647 of the second draw, which appears
  equivalent at the ports without a proof (row warp 647), and at 32 lanes
  mutants 524 and 1085 of RTL 20ee84c (row warp 524, 1085). Each needs a
  better test or a proof, and the design stays as it is. Mutant 78 is
  equivalent in the control logic only (row warp 78).
* Only bench run ``workload`` holds the cycle count. A mutant that delays
  candidates in runs ``schedule``, ``moves`` or ``sizes`` and not in the
  workload passes them.
* At 16 lanes no bench run takes the branch of ``rtl/atmr_cost.sv`` lines
  84 to 85, which clears a lane's difference when its lane group is not
  served (313 of 314 branches and 916 of 918 lines in the 16-lane
  ``make function`` run).
* Port registers are clocked far from the mean arrival that the port
  budgets count from: in runs r03 and r07 the ref stream's registers
  spread over 83.4 ps at SS, and after routing (r07) ``ref_data`` misses
  hold into ``u_ref_loader.wr_data`` by 73 ps at SS. The clock tree stage
  now moves them towards the mean (r06: 65.9 ps), not yet routed.
* The scan chains of r03 and r07 were stitched by location before the
  clock tree, which cost about 10,600 hold buffers. The clock tree stage
  now orders them by window; in r13 hold cells on scan paths were 2,229 of
  84,302 cells after global routing (2.6%, against the specification's
  2%).
* The warp's cache slots were the densest place for the router (r07, r10).
  A density limit of 45% over the warp (r13) let the router converge to
  zero violations in 19 iterations; the densest tiles now lie west and
  east of the limited area.
