Ubatuba-ATMR specification
==========================

Ubatuba-ATMR (``atmr``) refines the three control-point motion vectors
(CPMVs) of an affine merge coding unit (CU) by template matching on the
decoder side. For each CU it predicts the above and left templates from a
64x64 luma reference window with the CU's own affine motion field, compares
the prediction with the reconstructed templates, and searches one common
offset for all three CPMVs. The offset with the lowest sum of absolute
differences (SAD) is added to the CPMVs and returned with its cost.

The block has one clock (``clk``, rising edge, 1.0 GHz), one synchronous
active-low reset (``rst_n``) and four valid/ready streams. It is built in
ASAP7 as one level, and the SoC instantiates it twice, once per decoder
core. The ports, packets and results are tabulated in the interface
document (Ubatuba-ATMR interface, all sections). This document gives every
rule that the reference model, the RTL and the testbench share, then the
microarchitecture, the cycle budget and the physical plan.

Results must match the reference model (``model/atmr_model.py``) bit for bit.
Where this text and the model disagree, the text is right and the model is
fixed.

Normal operation
----------------

You configure the search with a CONFIG packet on the command stream, or
leave the reset settings in place (six diamond rounds, both cross rounds
on). You then send, for each CU, a three-beat CU packet on the command
stream, the CU's 64x64 reference window on the reference stream and its
above and left template blocks on the template stream. The n-th window and
the n-th template set belong to the n-th CU packet. The block returns one
result beat per CU packet, in command order.

The three input streams are independent. Each can run ahead of the others
within the buffering given under `Buffering and flow control`_.

Stream protocol
~~~~~~~~~~~~~~~

Every stream uses the usual valid/ready rule. A beat transfers on a rising
edge of ``clk`` where valid and ready are both high. Once valid is raised,
it stays high with its data unchanged until the beat transfers. Ready may
rise and fall at any time. The block never makes its own valid depend on
its ready input, and its ready outputs do not depend combinationally on
any input: every ready output and ``res_valid`` is driven by a register.

Command packets
---------------

A command packet is either one CONFIG beat or a CU packet of three beats.
Bit 63 of the first beat of a packet selects the kind. The parser counts
beats, so the second and third beats of a CU packet carry no kind bit.

CONFIG beat (bit 63 = 0):

============  ==========================================================
bits          field
============  ==========================================================
2:0           diamond rounds, 0 to 6; the value 7 is taken as 6
3             quarter-pel cross round enabled
4             sixteenth-pel cross round enabled
62:5          ignored
============  ==========================================================

After reset the settings are six diamond rounds with both cross rounds
enabled. CONFIG applies to every CU packet that follows it on the command
stream and to none that precede it. The parser copies the settings into
each CU descriptor when it accepts the CU packet, and the search reads only
the descriptor, so a CONFIG packet never changes a CU that is already
queued or running.

CU packet, beat 0 (bit 63 = 1):

============  ==========================================================
bits          field
============  ==========================================================
62:60         log2 of the CU width, ``log2w``
59:57         log2 of the CU height, ``log2h``
56:44         CU column ``cu_x`` in the picture, unsigned
43:31         CU row ``cu_y`` in the picture, unsigned
30:17         window column ``win_x`` in the picture, two's complement
16:3          window row ``win_y`` in the picture, two's complement
2:0           ignored
============  ==========================================================

CU packet, beat 1 and beat 2:

======  ==================  ==================
bits    beat 1              beat 2
======  ==================  ==================
17:0    ``mv0x``            ``mv1y``
35:18   ``mv0y``            ``mv2x``
53:36   ``mv1x``            ``mv2y``
63:54   ignored             ignored
======  ==================  ==================

Each CPMV component is 18-bit two's complement in 1/16 luma sample.
CPMV0 belongs to the top-left corner of the CU, CPMV1 to the top-right and
CPMV2 to the bottom-left.

Supported sizes are ``log2w`` and ``log2h`` from 3 to 5 (8 to 32 samples a
side, 8x32 and 32x8 included). A CU packet with any other size is
unsupported. It consumes one reference window and no template blocks, and
returns a result with the unsupported bit set, its CPMVs unchanged, a SAD
of zero and the clamp bit clear.

Reference window
----------------

A window is 64 rows of 64 luma samples whose top-left sample sits at
(``win_x``, ``win_y``) in the picture. Samples are 10-bit unsigned. Rows
arrive top to bottom, each as six beats of twelve samples. Beat m of a row
carries columns 12m to 12m+11, sample s in ``ref_data[10s+9:10s]``. The
last beat of a row (m = 5) carries four valid samples, columns 60 to 63,
in samples 0 to 3, and its other samples are ignored, as are bits 127:120
of every beat. A window is therefore 384 beats.

Template blocks
---------------

A template beat carries one 4x4 block of reconstructed samples. Sample
(row i, column j) of the block lies in ``tpl_data[10(4i+j)+9 : 10(4i+j)]``.
A CU of width W = 2^log2w and height H = 2^log2h sends W/4 above blocks and
then H/4 left blocks:

* above block a (a = 0 to W/4-1) covers CU-relative columns 4a to 4a+3 of
  rows -4 to -1,
* left block b (b = 0 to H/4-1) covers CU-relative columns -4 to -1 of rows
  4b to 4b+3.

Above blocks go from left to right and left blocks from top to bottom.
Template beats carry no tag, so the template loader takes each CU's size
from the command stream. A template beat is accepted only once the CU
packet that it belongs to has been accepted.

Result beat
-----------

============  ==========================================================
bits          field
============  ==========================================================
17:0          refined ``mv0x``
35:18         refined ``mv0y``
53:36         refined ``mv1x``
71:54         refined ``mv1y``
89:72         refined ``mv2x``
107:90        refined ``mv2y``
125:108       SAD of the best candidate, unsigned
126           unsupported size
127           clamped: the search read a sample outside the window
============  ==========================================================

The largest SAD is 16 blocks x 16 samples x 1023 = 261,888, which fits in
18 bits, so the SAD never saturates.

Prediction and cost
-------------------

All arithmetic in this section is on unbounded integers. ``>>`` is an
arithmetic shift right (floor division by a power of two), and ``&`` takes
the low bits of the two's complement value.

Subblock vectors
~~~~~~~~~~~~~~~~

The six-parameter affine model gives the vector of a 4x4 subblock at its
centre (xc, yc), in samples relative to the CU's top-left corner:

.. code-block:: text

   dHorX = (mv1x - mv0x) << (7 - log2w)      dVerX = (mv1y - mv0y) << (7 - log2w)
   dHorY = (mv2x - mv0x) << (7 - log2h)      dVerY = (mv2y - mv0y) << (7 - log2h)

   vx = clip18(((mv0x << 7) + dHorX * xc + dHorY * yc + 64) >> 7)
   vy = clip18(((mv0y << 7) + dVerX * xc + dVerY * yc + 64) >> 7)

where clip18 limits a value to -131072 .. 131071. The rounding adds 64
before the shift, so halves round up.

Above block a takes the vector of the subblock below it, at
(xc, yc) = (4a+2, 2). Left block b takes the vector of the subblock to its
right, at (xc, yc) = (2, 4b+2). Both templates of a CU therefore need
W/4 + H/4 vectors, and the subblock at (2, 2) serves above block 0 and
left block 0.

Sample positions
~~~~~~~~~~~~~~~~

A candidate is an offset (ox, oy) in 1/16 sample, added to every subblock
vector of the CU. Because the affine model is linear, adding the offset to
the three CPMVs gives the same subblock vectors, except where clip18 acts;
this specification adds it after clip18.

The predicted template sample at CU-relative position (px, py), inside a
block whose vector is (vx, vy), is taken from the window at

.. code-block:: text

   rx = cu_x - win_x                     ry = cu_y - win_y
   X  = 16 * (rx + px) + vx + ox         Y  = 16 * (ry + py) + vy + oy
   xi = X >> 4    fx = X & 15            yi = Y >> 4    fy = Y & 15

Clamping and the bilinear filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every reference coordinate is clamped to the window, c(v) = min(max(v, 0),
63), which replicates the window's edge samples. With S(x, y) the window
sample in column x and row y:

.. code-block:: text

   A = S(c(xi), c(yi))        B = S(c(xi + 1), c(yi))
   C = S(c(xi), c(yi + 1))    D = S(c(xi + 1), c(yi + 1))

   P = (A (16 - fx)(16 - fy) + B fx (16 - fy) + C (16 - fx) fy + D fx fy + 128) >> 8

P is 10-bit. The same value results from filtering horizontally first,
h0 = 16A + (B - A) fx and h1 = 16C + (D - C) fx, then
P = (16 h0 + (h1 - h0) fy + 128) >> 8, because no rounding happens between
the two passes. The RTL uses that form.

A block's 16 samples share one vector, so they read the 5x5 footprint whose
top-left corner is (xi0, yi0), the integer position of the block's top-left
sample. The clamp bit of the result is set when, for any candidate that the
search evaluated, any block's footprint has xi0 < 0, xi0 + 4 > 63, yi0 < 0
or yi0 + 4 > 63. The bit counts footprint columns and rows whose filter
weight is zero, because the hardware fetches the whole footprint.

SAD
~~~

The cost of a candidate is the sum, over every sample of all W/4 above
blocks and all H/4 left blocks, of abs(P - T), where T is the template
sample at the same position.

Search
------

All offsets are in 1/16 sample. A round evaluates a list of candidates in
a fixed order, its scan order. The running best is the first candidate
evaluated (the centre of the first round that runs), and each later
candidate replaces it only if its SAD is strictly lower. Ties therefore go
to the candidate evaluated earlier: an earlier round, or an earlier place
in the scan order of the same round.

The settings come from the CU's descriptor: R diamond rounds (0 to 6),
and the enables of the quarter-pel and sixteenth-pel cross rounds.

Diamond rounds
~~~~~~~~~~~~~~

The diamond is the eight integer points at a city-block distance of two
samples from its centre, in raster order (rows top to bottom, then columns
left to right). In 1/16 sample:

.. code-block:: text

   d0 (0, -32)   d1 (-16, -16)   d2 (16, -16)   d3 (-32, 0)
   d4 (32, 0)    d5 (-16, 16)    d6 (16, 16)    d7 (0, 32)

With R >= 1, round 1 evaluates the centre (0, 0) and then d0 to d7, nine
candidates. Round k + 1 runs only if k < R and the best after round k lies
at one of the diamond points of round k's centre. Its centre is that best
point c' = c + d, and it evaluates the points c' + d_i, in the order of i,
that are neither c nor a point c + d_j. After an axial move (d4 and the
like) that leaves five candidates, and after a diagonal move three:

=============  =================================================
move d         new points, relative to the new centre, in order
=============  =================================================
(0, -32)       d0 d1 d2 d3 d4
(-16, -16)     d0 d1 d3
(16, -16)      d0 d2 d4
(-32, 0)       d0 d1 d3 d5 d7
(32, 0)        d0 d2 d4 d6 d7
(-16, 16)      d3 d5 d7
(16, 16)       d4 d6 d7
(0, 32)        d3 d4 d5 d6 d7
=============  =================================================

A diamond round in which the best stays at the centre ends the diamond
phase early.

The rule looks back one round only. A point that an older round evaluated
can come up again (a move d4 and then d0 brings back d0 of round 1), and it
is then evaluated again and counted as a candidate. Its SAD is the same, so
under the strict less-than rule it never changes the best.

Cross rounds
~~~~~~~~~~~~

After the diamond phase, a quarter-pel cross round, if enabled, evaluates
(0, -4), (-4, 0), (4, 0), (0, 4) around the best so far. A sixteenth-pel
cross round, if enabled, then evaluates (0, -1), (-1, 0), (1, 0), (0, 1)
around the best after that.

The centre is evaluated by the first round that runs, and by no other:

* R >= 1: the centre leads diamond round 1 (9 candidates),
* R = 0 with the quarter cross enabled: the centre leads the quarter cross
  (5 candidates),
* R = 0, quarter cross disabled, sixteenth cross enabled: the centre leads
  the sixteenth cross (5 candidates),
* R = 0 with both crosses disabled: one round with the centre alone.

So every result carries the real cost of the offset that it reports.

Candidate counts
~~~~~~~~~~~~~~~~

A full search evaluates 1 + 8 + 5 x 5 + 4 + 4 = 42 candidates: the centre,
diamond round 1, five more diamond rounds after axial moves, and both cross
rounds. This is the largest count, and the workload of the throughput
target. The offset can reach 6 x 2 samples plus 5/16 in each axis.

Refined vectors
~~~~~~~~~~~~~~~

With (bx, by) the best offset, the result carries sat18(mv_ix + bx) and
sat18(mv_iy + by) for i = 0, 1, 2, where sat18 saturates to -131072 ..
131071.

Buffering and flow control
--------------------------

* The command port holds up to eight CU descriptors, and the template
  loader holds up to eight CU sizes. Eight CU packets, with any number of
  CONFIG packets among them, are always accepted before any window or
  template beat arrives. Beyond eight, ``cmd_ready`` waits for the search
  to take a descriptor and for the template loader to finish a CU's
  templates, so you must then supply the three input streams independently
  of one another. An unsupported CU takes a descriptor but no size entry.
* The reference store double-buffers the window. The loader fills one
  buffer while the search reads the other, so the reference stream can run
  one window ahead of the search. ``ref_ready`` is low while both buffers
  hold windows that the search has not finished.
* Each template ring holds 64 blocks, eight 32x32 CUs. ``tpl_ready`` is low
  while the loader has no CU size for the next beat or the ring that the
  beat goes to is full, and for one cycle after the last beat of each CU's
  template set. A CU's blocks are released when its search ends.
* The result stream holds one finished result. While ``res_ready`` is low,
  the search goes on with the next CU and stops when it has a second
  result to hand over.
* A CU's search starts when its descriptor, its whole window and all of its
  template blocks are in the block, and no earlier CU is still being
  searched.

Reset
-----

``rst_n`` is synchronous to ``clk`` and active low. It is registered once
at the top, and that register resets all control state synchronously.
Let E0 be the rising edge at which ``rst_n`` is first sampled low:

* The D inputs of every ready register and of ``res_valid`` are gated by
  the ``rst_n`` port itself, so those outputs are low from just after E0.
* A beat that transfers at E0 (valid and ready both high before E0) is
  accepted and then discarded: the control state that it reached is cleared
  at E1, one edge later. A result that transfers at E0 has been delivered.
* From E1 the control state is held in reset: every FIFO, buffer and ring
  is empty, the configuration returns to its reset values, and the search
  is idle.

Let E2 be the first edge at which ``rst_n`` is sampled high again. The
registered reset is still low before E2, so the control state is reset at
E2 for the last time and runs from E3. The ready outputs rise just after E3
(where there is room), and the first beat can transfer at E4. A reset of
one cycle, in which E2 is E1, is legal and has the same effect. SRAM contents
are never reset, and no output depends on them until they are written
again.

The path from ``rst_n`` to the ready and ``res_valid`` registers is a
port-to-register path within the 0.5 ns reset port budget. A path from
``rst_n`` straight to an output would spend the whole period on two port
budgets, which is why the outputs fall after E0 and not at it.

Microarchitecture
-----------------

========================  ============================================================
module                    content
========================  ============================================================
``atmr``                  top: reset register, unit instances, scan ports
``atmr_cmd``              packet parser, CONFIG registers, descriptor FIFO, size FIFO
``atmr_ref_loader``       row assembly of overlapped words, fill sequencer, window flags
``atmr_ref_store``        eight ``atmr_sram_256x128``, buffer-select mux and read
                          register per bank pair
``atmr_tpl_loader``       two ``atmr_sram_64x256`` used as 64-block rings, write register,
                          read registers
``atmr_warp``             subblock vectors, block caches, load scheduler, gather,
                          bilinear interpolators
``atmr_cost``             absolute differences, adder tree, SAD accumulators
``atmr_search``           round sequencer, candidate tables, compare-and-select, result
                          register
``atmr_sram_256x128``     wrapper of ``fakeram_256x128``
``atmr_sram_64x256``      wrapper of ``fakeram7_64x256``
``atmr_clock_gate``       wrapper of the ICG cell (``ICGx1_ASAP7_75t_L``), test enable on
                          ``scan_en``
========================  ============================================================

The parameter ``LANES`` of ``atmr`` sets the cost-lane count. With 32 lanes
the warp and the cost unit have two lane groups of 16 interpolators: group 0
computes the above blocks and group 1 the left blocks, one block each per
block step. With 16 lanes one group computes the above blocks and then the
left blocks, so a round takes W/4 + H/4 block steps in place of
max(W/4, H/4).

Lane count and size
~~~~~~~~~~~~~~~~~~~

The first synthesis of the full RTL (commit b10b027, ``flow/synth.tcl``,
ASAP7 LVT cells mapped for delay at the SS corner) gave:

======  =========  ==========================  ===========================
LANES   cells      standard-cell area (um2)    worst-case cycles per CU
======  =========  ==========================  ===========================
32      108,021    13,099                      488 (schedule), 489 (model)
16      70,994     8,465                       773 (RTL), 774 (model)
======  =========  ==========================  ===========================

At 32 lanes the cycle count is the worst case of the Ubatuba-ATMR warp
schedule (section Cycle budget), and the testbench's workload takes 463
cycles on the RTL.

Both are above the plan's estimate of about 50,000 cells. The warp takes
about 83,000 cells at 32 lanes: each lane group has 20 horizontal and 16
vertical filter units and a gather from three cache entries, and the design
holds about 14,200 flip-flops, each with the output inverter that the
inverting scan-compatible flip-flop brings.

The block is built with ``LANES`` = 16, the accepted lane count nearest the
planned size. The statement of work rates 16 lanes at 8K30, with about 820
cycles per worst-case 32x32 CU, and that is the cycle limit that the
testbench holds the 16-lane RTL to. The 32-lane layout took 47.6 GB of the
48 GB machine to route and was not laid out to the end. The planned size
is therefore corrected to the 16-lane synthesis, about 71,000 cells (72,648
with the ten macros, 9,724 flip-flops, in the synthesis of the commit that
sets 16). ``LANES`` = 32 stays a supported value that is not laid out. Its
RTL is run through the same testbench, which must count at most 512 cycles
(8K60) there.

Reset register
~~~~~~~~~~~~~~

``atmr`` registers ``rst_n`` once (``rst_reg_n``) and hands it to every
unit as the synchronous reset of its control state. The raw port also goes
to the units that own a ready output or ``res_valid``, which AND it into
the D input of that register.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

All signals are active high and sampled on the rising edge of ``clk``.
"Latency 2" means that data requested in cycle t is valid in cycle t+2,
from a read register.

Descriptor, ``atmr_cmd`` to ``atmr_search`` (valid/ready):

=========================  =====  ==============================================
signal                     bits   meaning
=========================  =====  ==============================================
``desc_valid``             1      a descriptor is offered
``desc_ready``             1      the search takes it
``desc_rel_x``             15     ``cu_x - win_x``, two's complement
``desc_rel_y``             15     ``cu_y - win_y``, two's complement
``desc_log2w``             3      as received
``desc_log2h``             3      as received
``desc_unsupported``       1      size outside 3 to 5 on either axis
``desc_mv``                108    CPMVs in the bit order of the result beat
``desc_rounds``            3      diamond rounds, 0 to 6 (7 already mapped to 6)
``desc_quarter``           1      quarter-pel cross enabled
``desc_sixteenth``         1      sixteenth-pel cross enabled
=========================  =====  ==============================================

CU size, ``atmr_cmd`` to ``atmr_tpl_loader`` (valid/ready), pushed only for
supported CUs:

=====================  =====  ==========================================
signal                 bits   meaning
=====================  =====  ==========================================
``size_valid``         1      a size is offered
``size_ready``         1      the template loader takes it
``size_above``         4      above blocks of the CU, W/4 (2, 4 or 8)
``size_left``          4      left blocks of the CU, H/4 (2, 4 or 8)
=====================  =====  ==========================================

Both FIFOs are eight deep. The parser accepts the last beat of a CU packet
only when the descriptor FIFO, and for a supported CU the size FIFO, has
room.

Window write, ``atmr_ref_loader`` to ``atmr_ref_store``:

=============  =====  ============================================
signal         bits   meaning
=============  =====  ============================================
``wr_buf``     1      buffer written (0 = A, 1 = B)
``wr_en``      4      write enable per bank
``wr_addr``    4x8    word address per bank
``wr_data``    4x120  twelve samples per bank, sample s in 10s+9:10s
=============  =====  ============================================

Window hand-over, ``atmr_ref_loader`` and ``atmr_search``:

===================  =====  ===================================================
signal               bits   meaning
===================  =====  ===================================================
``win_avail``        1      buffer ``win_buf`` holds a whole window
``win_buf``          1      the buffer that the next CU reads
``win_release``      1      pulse from the search: the CU is done with
                            ``win_buf``; the loader may refill it
===================  =====  ===================================================

Window read, ``atmr_warp`` to ``atmr_ref_store``, latency 2:

=============  =====  ============================================
signal         bits   meaning
=============  =====  ============================================
``rd_buf``     1      buffer read
``rd_en``      4      read enable per bank
``rd_addr``    4x8    word address per bank
``rd_data``    4x120  twelve samples per bank, from the read register
=============  =====  ============================================

The loader and the warp never address the same buffer in one cycle,
because the loader fills only a buffer that the search has released.

Template blocks, ``atmr_tpl_loader`` to the warp and the search:

=====================  =====  ===================================================
signal                 bits   meaning
=====================  =====  ===================================================
``above_count``        7      above blocks stored and not released, 0 to 64
``left_count``         7      left blocks stored and not released
``above_base``         6      ring index of the oldest stored above block
``left_base``          6      ring index of the oldest stored left block
``above_rd_en``        1      read request, latency 2
``above_rd_index``     6      ring index to read
``above_rd_data``      160    the block, from the read register
``left_rd_*``                 the same for the left ring
``tpl_release``        1      pulse from the search at the end of a CU
``release_above``      4      above blocks released (W/4 of the CU)
``release_left``       4      left blocks released (H/4 of the CU)
=====================  =====  ===================================================

Each template macro has a single port. A read always wins, and a pending
write waits in the loader's two-slot write queue for a free cycle. Reads
come once per block step and ring. In a round of three or more candidates
they are at least three cycles apart, so a write slips by at most two
cycles. In a round of one candidate they can come on three consecutive
cycles, and ``tpl_ready`` can then stay low for three cycles. A CU's size
leaves the size FIFO when the CU's last template beat is accepted.

Reference store
~~~~~~~~~~~~~~~

Each buffer keeps its window as overlapped row words. Word k of row r
(k = 0 to 13) holds columns 4k to 4k+11, so any span of up to nine columns
lies in one word. A window has 14 x 64 = 896 words, 224 in each of the four
banks of a buffer.

.. code-block:: text

   bank    = (r + k + (r >> 3)) mod 4
   address = 4 r + (k >> 2)

For a fixed row the bank takes four different values over four consecutive
words, so the address is unique within the bank.

The loader keeps the last eight samples of the row. Beat m of a row
completes words 3m-2, 3m-1 and 3m that exist (one word for m = 0 and for
m = 5, three otherwise), which lie in three different banks, so the loader
writes one beat per cycle and the reference stream runs at full rate.

A block footprint whose first column is x (after the offset, before
clamping) is read from word k = clamp(x >> 2, 0, 13), and its column i
(0 to 8) is sample clamp(x + i, 0, 63) - 4k of that word, which always lies
in 0 to 11. A footprint row y + j is read from row clamp(y + j, 0, 63).
Clamped reads therefore never reach a word that does not exist.

Warp schedule
~~~~~~~~~~~~~

The load scheduler, the block-step timing, the turnaround and the cycle
budget of a CU are given in the Ubatuba-ATMR warp schedule document, which
is part of this specification.

Clocking, reset and test
------------------------

``clk`` is the only clock. Clock gates (``atmr_clock_gate``) switch the
block caches, the interpolator and cost pipelines outside rounds, the
loaders' registers and the configuration registers. Each gate's test
enable is ``scan_en``, so every gated register shifts in scan mode.

The flow replaces every flip-flop with a scan flip-flop (ASAP7 SDFH, whose
output inverts) after the floorplan, and stitches 16 chains by placement
after global placement. The mode ``shift`` times the chains at 10 ns with
``scan_en`` at 1. The mode ``func`` holds ``scan_en`` at 0.

The block has no clock-domain crossing and no synchronizer. ``rst_n`` is
synchronous to ``clk`` and is timed as a port like the streams.

Physical plan
-------------

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The outline is a 3:2 rectangle (width to height) whose core holds the
standard cells and the ten macros at 54% utilization, taken from the
synthesized netlist at 16 lanes (run r16, the netlist that runs r17 and
r18 lay out). The macros take 14,348 um2: eight fakeram_256x128 of
16.72 x 84.0 um and two fakeram7_64x256 of 33.25 x 46.8 um.

=============================  ==========================================
item                           value
=============================  ==========================================
standard-cell area              9,367.8 um2 (16-lane synthesis)
macro area                     14,348.0 um2
core area at 54%               43,918.2 um2 needed
core                           257.742 x 170.370 um (43,911.5 um2)
die                            262.062 x 174.690 um (45,780 um2), aspect 1.5002
starting utilization           54.01%
=============================  ==========================================

The core sides are rounded to the placement grid, and the die adds a
margin of 2.16 um on each side for the pins. The plan's estimate of
246 x 164 um assumed 7,500 um2 of cells, and the synthesis replaces it.
The 32-lane netlist (15,278.6 um2 of cells) gave a core of 287.982 x
190.620 um by the same derivation (``flow/floorplan.tcl``).

Floorplan
~~~~~~~~~

=========================  ======================================================
region                     content
=========================  ======================================================
south edge                 four bank pairs in a row from about 30 um east of the
                           west edge; bank k of buffer A is mirrored to face bank
                           k of buffer B across a channel of about 16 um that
                           holds that pair's address, write and read registers
south-west corner          reference loader, beside the ``ref_`` pins
centre                     warp: block caches, gather and interpolators
north edge, centre-east    the two template macros as a facing pair, one
                           mirrored, across a channel of about 16 um with their
                           read and write registers
centre-east                cost unit at the south end of the template channel,
                           search controller beside it
north-west                 command port beside the ``cmd_`` pins; ``tpl_`` pins
                           on the north edge above the template loader
east edge                  ``res_`` pins and the result register
=========================  ======================================================

Every macro has its pins on one vertical edge on M4, so macros are
mirrored to face their logic and none is rotated.

Clock tree
~~~~~~~~~~

The tree is built from LVT buffers from the ``clk`` pin on the north edge.
The SRAM clock pins hang on leaves of the ungated register tree, and each
clock gate is moved to the tree net whose arrival puts its branch on the
mean arrival of all flip-flops (``flow/gate_balance.tcl``). The tree must
meet these budgets on extracted wires, with nominal delays and no OCV
derate (``make check-clock-tree``):

==============================================  ===========  ======
figure                                          limit        corner
==============================================  ===========  ======
skew over every flip-flop and macro clock pin   80 ps        SS
insertion delay from ``clk`` to each such pin   450 ps       SS
port register arrival from the mean arrival     50 ps        SS
clock-pin slew, rising and falling              60 ps        TT
hold-fixing cells on scan paths                 2% of cells  all
==============================================  ===========  ======

A port register takes its D input from an input port through logic, or
drives an output port through logic, and counts with its stream (``ref``,
``tpl``, ``cmd``, ``res`` and ``rst_n``). The 50 ps band is 5% of the
period. Hold-fixing cells are counted by ``make report-hold-cells``; the
scan chains are stitched by location and then ordered along the clock
tree within windows, so that consecutive flops share most of their clock
path and shift paths need few of them.

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M7. Every third M7 track (a 0.192 um period of the
0.064 um pitch) is left free for the SoC's buses over the block, by routing
obstructions on those tracks. M8 and M9 carry only the power grid, and the
M9 straps are the block's supply pins. No supply shape covers a reserved
M7 track: the via stacks from M6 to M8 use single-track M7 pads on tracks
that are not reserved, and the M5 straps sit on the 0.192 um period. The
hand-off LEF is written without bloating M7, so that it shows the
reserved tracks free.

The SoC fills the reserved tracks with switching buses. Setup and hold are
therefore also closed on a second extraction of the routed database in
which every reserved M7 track carries a grounded wire, with the timing
views built from the worse of the two extractions. In that extraction the
coupling capacitance to each reserved-track wire counts twice, which allows
for a bus that switches opposite to the victim net.

Power
~~~~~

The grid has M1 and M2 rails, M5 and M6 straps (also over the macros,
whose supply pins are on M4) and M8 and M9 straps. The static IR drop stays
within 3% of the supply on each rail, with 5 mW for each fakeram_256x128
and 3 mW for each fakeram7_64x256 added to the cells' power from the
workload run.

Checks that the project writes
------------------------------

``signoff`` judges the block. These targets are not measured by it and have
scripts of the project's own (``checks/`` and ``flow/check_floorplan.tcl``).
Each is run once on a faulty copy of the design, on which it must fail
(``make check-bad-inputs``):

* aspect ratio and starting utilization of the outline, keep-outs, pin
  sides, macro orientation, routing layers, and the free M7 tracks with
  supply shapes counted,
* the four-state simulation in which no control output is unknown after
  reset, on the RTL and on a netlist,
* the scan shift simulation, which pushes a pattern through all 16 chains
  of a netlist and checks it at ``scan_out``,
* the SLVT share of the standard cells, at most 28%,
* the SAD accumulator and the best-SAD register, which close register to
  register in one cycle, traced in the netlist,
* the skew and insertion delay of the clock at the port registers of each
  stream,
* the turnaround assertion, in the RTL, in every bench run,
* the schedule model (``model/bank_schedule.py``) and the reference
  model's self-test.

RTL freeze
----------

The RTL is frozen at the commit that sets ``LANES`` to 16, whose reason is
the size and routing of the 32-lane layout (see "Lane count and size").
The files that ``design.json`` lists are those of that commit, and the
README gives its hash. The first full pass was made at 32 lanes on the
earlier freeze, commit 20ee84c. A later change to the RTL needs a reason
from a report, a review finding or a failing test, named in its commit.
