Ubatuba-ATMR warp schedule
==========================

The warp evaluates a round of the search one block step at a time. In a
step each lane group loads a block cache from the reference store, then
predicts its template block once for every candidate of the round, one
candidate per cycle. The cost unit adds each candidate's partial SAD to
that candidate's accumulator, and the search takes the final SADs into the
running best after the last step. This document fixes when each of these
happens, so that you can predict the cycle count of any CU from its vectors
and its search path. It belongs to the Ubatuba-ATMR specification and uses
its terms. The load rules are those of the specification's section
"Reference store".

Block steps
-----------

With 32 lanes, lane group 0 takes above block s and lane group 1 takes left
block s in step s. A round has max(W/4, H/4) steps, and a group with no
block in a step has no load and contributes nothing to the cost. With 16
lanes the single group takes the above blocks in steps 0 to W/4-1 and then
the left blocks, so a round has W/4 + H/4 steps.

Every step evaluates all N candidates of the round in scan order. The
candidate list of each round type is given in the specification's section
"Search". Offsets below are relative to the round centre (cx, cy).

Cache loads
-----------

Job of a block
~~~~~~~~~~~~~~

The load of one block in one step is a job. For a block whose top-left
sample sits at (px, py) with vector (vx, vy):

.. code-block:: text

   X = 16 (rx + px) + vx + cx              Y = 16 (ry + py) + vy + cy
   xmin = (X + min ox) >> 4                ymin = (Y + min oy) >> 4
   xmax = (X + max ox) >> 4                ymax = (Y + max oy) >> 4
   k    = clamp(xmin >> 2, 0, 13)
   rlo  = clamp(ymin, 0, 63)               rhi = clamp(ymax + 4, 0, 63)

where min and max run over the round's candidates. The cache of the job
holds the union of the candidates' 5x5 footprints: footprint rows ymin to
ymax + 4 and columns xmin to xmin + 8, all taken from word k. Column i of
the cache is sample clamp(xmin + i, 0, 63) - 4k of the word.

The job has one read request for each distinct row r = rlo + p,
p = 0 to rhi - rlo, so a clamped row that several footprint rows share is
read once. Request p goes to bank (r + k + (r >> 3)) mod 4 at address
4r + (k >> 2). A job has at most nine requests, and at most three of them
go to one bank.

Candidate j of the round uses cache columns dx to dx + 4 and footprint
rows ymin + dy to ymin + dy + 4, with

.. code-block:: text

   dx = ((X + ox_j) >> 4) - xmin           fx = (X + ox_j) & 15
   dy = ((Y + oy_j) >> 4) - ymin           fy = (Y + oy_j) & 15

Footprint row y is served by request clamp(y, 0, 63) - rlo.

A job also decides the clamp bit of the result: the CU's clamp bit is set
when, for any job of any round, xmin < 0, xmax > 59, ymin < 0 or ymax > 59.
Every candidate of a round is evaluated, so this equals the footprint rule
of the specification.

Cache entries
~~~~~~~~~~~~~

Each lane group has three cache entries. Step s of a round uses entry
s mod 3, so loads can run up to two steps ahead of the step being
computed. All jobs of one step are created together.

An entry holds twelve rows of nine samples, three for each bank. The n-th
distinct row that a job reads from bank b goes to row 4n + b of the entry,
so every bank writes its own rows and the cache needs no write multiplexer.
When a job is created, each footprint row of the union is mapped to the
entry row that holds it, and a candidate selects its five rows through
that map.

Schedule rules
--------------

Cycle numbers below count clock cycles. A signal "in cycle c" is stable
between the edge that opens c and the edge that closes it. S is the
round-start cycle: the cycle after the best update of the previous round,
or, for the first round of a CU, the fourth cycle after the cycle in which
the search takes the CU's descriptor.

1. Job creation. The jobs of step 0 are created in cycle S. The jobs of
   step s (s >= 1) are created in the first cycle that is later than the
   creation of step s - 1 and, for s >= 3, later than the cycle in which
   the last candidate of step s - 3 issued.
2. Eligibility. A request of a job created in cycle c can be served from
   cycle c + 2.
3. Bank service. In every cycle each bank serves at most one request.
   Among the eligible requests to that bank that have not been served, it
   takes the one whose job belongs to the oldest step. Within that step
   it takes the lowest p, and at equal p it takes lane group 0 before lane
   group 1.
4. Read latency. A request served in cycle q reads the bank in cycle q,
   its word is in the store's read register in cycle q + 2 and in the
   cache from cycle q + 3. The row counts as present from q + 3.
5. Candidate issue. Candidates issue in order, step by step and in scan
   order within a step, at most one per cycle. Candidate j of step s
   issues in the first cycle, after the issue of the candidate before it,
   in which every footprint row of candidate j is present in the job of
   every lane group that has a block in step s. Candidate 0 of step s + 1
   may issue in the cycle after the last candidate of step s.
6. Pipeline. A candidate that issues in cycle i is selected from the
   cache in i, filtered horizontally in i + 1 and vertically in i + 2. Its
   predicted blocks are the cost beat of cycle i + 3, in which the cost
   unit forms the absolute differences and the first partial sums. The
   adder tree finishes in i + 4 and the accumulator adds the sum in i + 5.
   In the last step the final SAD is compared with the running best in
   i + 6.
7. Best update. The best update of a round is cycle i + 6 of the round's
   last candidate. The next round starts in the following cycle.

The warp prepares the controls of a candidate (cache slots, column and
phases) in the two cycles before it issues. This never delays an issue,
because the rows of a job are present no earlier than five cycles after its
creation.

In rule 3, "oldest step" means the lowest step number of the round. Jobs of
two different rounds never coexist, because a round starts only after the
best update of the round before it.

Priority makes candidate 0 of step 0 cheap: every round that follows a best
update has its candidate 0 at the top of the footprint union (d0 after a
move up or sideways, d3 or d4 after a move down, and the first point of
each cross), so its five rows are requests p = 0 to 4 of both groups and
are served first on every bank.

Turnaround
~~~~~~~~~~

The turnaround runs from the best update of a round (cycle t) to the first
cost beat of the next round, the cycle in which the predicted blocks of
candidate 0 of step 0 enter the cost unit. With 32 lanes, candidate 0
needs ten requests, at most four on one bank:

==========  ================================================================
cycle       event
==========  ================================================================
t           compare of the last candidate, best update
t + 1       round start S: the search's round registers hold the new round;
            jobs of step 0 are created
t + 2       the scheduler chooses the first requests
t + 3       first requests read the banks
t + 6       last request of candidate 0 (four on one bank)
t + 9       last row of candidate 0 present; candidate 0 issues
t + 12      first cost beat
==========  ================================================================

The turnaround is therefore 12 cycles when one bank holds four of
candidate 0's requests and 11 cycles otherwise. With 16 lanes candidate 0
needs five requests, at most two on a bank, and the turnaround is 10
cycles. An assertion in ``atmr`` checks that every round's first cost beat
comes at most 15 cycles after its round start, which holds the turnaround
to the specification's limit of 16 cycles.

CU start and end
~~~~~~~~~~~~~~~~

After the best update t of a CU's last round, the window and template
release pulses are high in t + 1, and the result register is loaded in
t + 1, or else at the edge at which the result that it holds transfers.
The release pulses come from a register and never wait for
``res_ready``, so a full result register holds back only the next CU's
start. The search can take the next CU in t + 2. The warp then derives the
subblock vectors of the new CU during three cycles, and the CU's first
round starts in t + 6. When the search is idle, it takes a CU in cycle
c + 2, where c is the cycle at whose closing edge the last of the CU's
command, window and template beats transfers. An unsupported CU loads
nothing. Its release pulse comes in the cycle after the search takes it,
and so does its result load when the result register is free, and the
search can take the next CU in the cycle after that.

Cycle budget
------------

The table gives, for a 32x32 CU with 32 lanes, the issue span of each round
type (the cycles from the issue of its first candidate to the issue of its
last, both included) and the cycles from the round's start to its best
update. The first candidate issues 7 or 8 cycles after the start (see
Turnaround) and the best update follows the last issue by 6 cycles, so a
round's best update comes 12 or 13 cycles more than its span after its
start. The figures are the largest that the bank schedule model
(``model/bank_schedule.py``) finds by applying the rules above to a
translation, the shear vy = -x/4 and the two fields named below, at every
row alignment modulo 32 and column alignment modulo 16 and at integer and
half-sample phases of the vector. The shears vy = x/4, vy = -x/2 and
vx = -y/4, a zoom of 1/8 and a rotation of 1/4 rad give nothing longer.

===================================  ==========  =====  ==========  ===========
round type                           candidates  steps  issue span  start to
                                                                    best update
===================================  ==========  =====  ==========  ===========
centre and diamond 1                 9           8      72          85
diamond after an axial move          5           8      47          60
diamond after a diagonal move        3           8      32          44
quarter-pel or sixteenth-pel cross   4           8      33          45
===================================  ==========  =====  ==========  ===========

Steps of the axial rounds last 5 cycles, or 6 where the above and left jobs
put six requests on one bank. A translation gives spans of 40 or 41 cycles
and the sheared field vy = -x/4 gives 42, with one or two steps of 6
cycles. A field whose above and left jobs put six requests on one bank in
every step gives 47. Two such fields are the one that takes every template
block of a 32x32 CU to one place in the window (CPMV1 - CPMV0 = (-512, 0)
and CPMV2 - CPMV0 = (0, -512), a zoom to a point) and the field of the
CPMVs (148, 1), (-234, -44) and (-96, -10). A diagonal round reads 14 rows
per step and its steps last 3 to 6 cycles.

The worst-case CU is a full 42-candidate search on a horizontal pan over
such a field, for example the CPMVs (148, 1), (-234, -44) and (-96, -10)
at rx = 26 and ry = 21:

======================================  ==========  ======
item                                    candidates  cycles
======================================  ==========  ======
centre and diamond 1                    9           85
diamond rounds 2 to 6, axial            25          5 x 60
quarter-pel and sixteenth-pel cross     8           2 x 45
round changes (best update to start)                7 x 1
CU change (best update to next start)               6
total per CU                            42          488
======================================  ==========  ======

Each round change costs one cycle here because its turnaround is already
counted in the cycles from a round start to its best update. Every round
of this CU is the longest found for its type, so over the fields searched
a CU takes at most 488 cycles in a sustained stream, against the
specification's target of 512.
The testbench's workload, pans over the field vy = -x/4, takes 463 cycles.
With 16 lanes a round has 16 steps, its rounds are limited by issue, and
every field searched gives 773 cycles.

Core signals
------------

These signals connect ``atmr_search``, ``atmr_warp`` and ``atmr_cost``. The
round registers of the search are loaded at the best update, so they
change together with ``round_start`` and hold for the whole round.

Search to warp and cost:

==========================  =====  ==============================================
signal                      bits   meaning
==========================  =====  ==============================================
``cu_start``                1      pulse: the CU registers hold a new CU
``cu_buf``                  1      window buffer of the CU
``cu_rel_x``, ``cu_rel_y``  15     ``desc_rel_x`` and ``desc_rel_y`` of the CU
``cu_log2w``, ``cu_log2h``  3      CU size
``cu_mv``                   108    CPMVs in the bit order of the result beat
``round_start``             1      pulse: the round registers hold a new round
``round_count``             4      candidates in the round, 1 to 9
``round_phase_x``           4      round centre x modulo 16 (its 1/16 phase)
``round_phase_y``           4      the same for y
``round_offset_x``          9x7    candidate j's offset from the centre, x, in
                                   bits 7j+6:7j
``round_offset_y``          9x7    the same for y
``round_min_x``             7      smallest x offset of the round
``round_min_y``             7      smallest y offset
``round_low_x``             10     centre plus smallest x offset
``round_high_x``            10     centre plus largest x offset
``round_low_y``             10     centre plus smallest y offset
``round_high_y``            10     centre plus largest y offset
==========================  =====  ==============================================

Warp to cost and search:

==========================  ========  ===========================================
signal                      bits      meaning
==========================  ========  ===========================================
``pred_valid``              1         a cost beat: the predicted blocks of one
                                      candidate
``pred_data``               LANES x   sample (row i, column c) of group g in
                            10        bits 10(16g+4i+c)+9 : 10(16g+4i+c)
``pred_group``              LANES/16  the group has a block in this step
``pred_first``              1         the beat belongs to step 0
``pred_last``               1         the beat belongs to the last step
``template_load``           2         load a template register from the above
                                      ring (bit 0) or the left ring (bit 1) read
                                      data in this cycle
``clamp_hit``               1         a job created in the cycle before left the
                                      window
==========================  ========  ===========================================

Cost to search:

==========================  =====  ==============================================
signal                      bits   meaning
==========================  =====  ==============================================
``sad_valid``               1      the final SAD of the round's next candidate,
                                   in scan order
``sad_value``               18     that SAD
==========================  =====  ==============================================
