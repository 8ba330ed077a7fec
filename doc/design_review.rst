Ubatuba-ATMR design review
==========================

The plan was reviewed before design work began, by reading the
requirements and the plan and working concrete cases through them. A
second reading of the plan added the cases S1 to S3. This table keeps each
fault that held for the plan, its fix and the test or run that covers it.
The tests named here are the bench runs (``+test=NAME`` of ``atmr_tb``),
the model's own checks under ``model/`` and the flow's checks under
``flow/``.

Severity: *function* breaks a result, *target* misses a target of the
specification, *floorplan* or *integration* blocks the layout or its use
in the SoC.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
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
     - ``model/bank_schedule.py`` in CI; bench runs ``schedule`` and
       ``workload`` against the model's results
   * - R2
     - The cycle budget left out the compare tail and the bank stalls; a
       horizontal round takes about 43 cycles, not 40, and a 16-cycle
       turnaround brings the total near 500.
     - target
     - Budget redone with the scheduler's step lengths and tails; the
       turnaround is designed for 12 cycles under a 16-cycle limit held by
       an assertion in the RTL.
     - bench run ``workload`` (``FIGURE cu_cycles``) on a horizontal pan
       over a sheared field; the turnaround assertion in every run
   * - R3
     - A 32x32 search reaches 61 to 62 columns and a steep zoom 65 or
       more, so reads would need row 64 or words -1 and 14, which no bank
       holds.
     - function
     - Every coordinate is clamped to 0..63 (edge replication); the cache
       loader reads the edge word; the result reports clamping.
     - bench run ``edges`` (each side, steep zoom, clamp bit set and clear)
   * - R4
     - A CONFIG behind queued CUs changed them.
     - function
     - The parser copies the settings into each descriptor; the search
       reads only the descriptor.
     - bench run ``config``
   * - R5
     - With zero diamond rounds the centre was never costed, and with both
       crosses off no SAD existed.
     - function
     - The centre is candidate 0 of the first round that runs, or of a
       round of its own.
     - bench run ``config`` (R = 0 with each cross setting); model
       self-test
   * - R6
     - Template beats carry no tag, so a loader that waited for templates
       before commands could deadlock, and an unsupported size would shift
       later windows and templates.
     - function
     - The parser passes each supported CU's size to the template loader;
       ``tpl_ready`` waits for it; an unsupported CU takes one window and
       no templates.
     - bench runs ``order`` and ``sizes``
   * - R7
     - Holding the ready outputs low in the cycle where ``rst_n`` falls
       needs a port-to-port path that spends the whole period.
     - target
     - Reset acts from a registered copy of ``rst_n``; the ready and
       ``res_valid`` registers take the raw port in their D input (S1).
     - bench run ``reset``
   * - R8
     - The template macros' pins are all on their west edge, so unrotated
       macros on the north edge cannot face the cost unit.
     - floorplan
     - The two template macros face each other across a channel, one
       mirrored; the cost unit sits at the channel's south end.
     - ``flow/check_floorplan`` (orientation, pin edges); placed timing of
       the template-to-cost paths
   * - R9
     - Power via stacks from M6 to M8 land on M7 pads that cover reserved
       tracks.
     - target
     - Single-track M7 pads on tracks that are not reserved; M5 straps on
       the 0.192 um period.
     - ``flow/check_floorplan`` (free M7 tracks, supply shapes counted)
   * - R10
     - The stock abstract blocks all of M7 in the hand-off LEF.
     - integration
     - The hand-off LEF is written without bloating M7.
     - free-track check on the hand-off LEF, once that LEF is written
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
       following traffic correct)
   * - S2
     - Timing is signed off with the reserved M7 tracks empty, but the SoC
       runs buses on them; a long M7 net beside one gains coupling that no
       extraction of the block contains.
     - target
     - Not built yet: routing comes after this stage. The specification
       asks for a second extraction with every reserved track filled and
       for timing closed on both, with the timing views from the worse.
     - open; planned for the routed database
   * - S3
     - The promise that commands never wait for templates cannot hold with
       finite FIFOs: a core that queues a whole coding-tree block of CU
       packets before any template hangs.
     - function
     - Eight CU packets are always accepted before any window or template
       beat; beyond that you supply the streams independently. Both FIFOs
       are eight deep.
     - bench run ``order`` (eight or more CU packets first)

Known weaknesses
----------------

These were found by runs and are listed, not fixed, until a test or a
change of the design answers them.

* Three mutants of the warp survive the bench
  (``signoff run signoff/atmr.toml --only mutants``, RTL 20ee84c): a
  constant bit in ``stored_row`` (``rtl/atmr_warp.sv`` line 524), in
  ``head_lane_start`` (line 1085) and in the ``limited`` clamp value
  (line 78). The first changes only when a row is fetched, not what it
  holds; the other two need a test that reaches those values. Each needs a
  better test; the design stays as it is.
* Port registers are clocked far from the mean arrival that the port
  budgets count from: in runs r03 and r07 the ref stream's registers
  spread over 83.4 ps at SS, and after routing (r07) ``ref_data`` misses
  hold into ``u_ref_loader.wr_data`` by 73 ps at SS. The clock tree stage
  now moves them towards the mean (r06: 65.9 ps), not yet routed.
* The scan chains of r03 and r07 are stitched by location before the clock
  tree, which cost about 10,600 hold buffers, most on scan paths. The
  clock tree stage now orders them by window (r06, r08: about 4,600 hold
  cells), not yet routed.
* The warp's cache slots are the densest place for the router: most of the 1,558
  violations left after five router iterations in r07 lie in a few 20 um
  tiles there.