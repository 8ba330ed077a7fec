Ubatuba-ATMR integration notes
==============================

Ubatuba-ATMR (``atmr``) refines the control-point motion vectors of affine
merge CUs for the video decoder. It is one hard block in ASAP7 with one
clock (``clk``, 1.0 GHz), one synchronous reset (``rst_n``), three input
streams (commands, reference samples, templates), one result stream and 16
scan chains. The SoC carries two instances, one per decoder core. Both are
the same views, and each has its own clock, reset, streams and scan ports.
Nothing in one instance depends on the other.

This release is built with 16 cost lanes and rated 8K30. It is not signed
off. Its layout figures come from run r18's Vt ECO database and the whole
sign-off run on it, and are estimates wherever they rest on the SRAMs'
typical view. The repository's read-me (Ubatuba-ATMR, sections Targets and
results and Status) gives the latest figure of every target and every open
item. Figures of the earlier 32-lane layout (run r07) are marked as such
and do not describe this block.

Hand-off views
--------------

==========================  =========================================  ==========================================
view                        file                                       made by
==========================  =========================================  ==========================================
layout                      ``atmr.gds``                               ``make vt vt-gds``, copied by
                                                                       ``make views``
abstract                    ``atmr.lef``                               ``make views`` (``flow/views.tcl``)
netlist with scan chains    ``atmr.v``                                 ``make views`` (``flow/views.tcl``)
timing models, SS and FF    ``atmr_ss.lib``, ``atmr_ff.lib``           ``make views`` (``flow/views_model.tcl``)
parasitics                  ``atmr.spef``, or ``atmr_ss.spef`` and     ``make views``
                            ``atmr_ff.spef``
constraints, each mode at    ``atmr_func_ss.sdc`` and the like, six     ``make views`` (``flow/views_sdc.tcl``)
SS, TT and FF               files (``atmr_MODE_CORNER.sdc``)
reference model             ``model/atmr_model.py``                    the repository
testbench                   ``tb/atmr_tb.sv``, run by ``make bench``    the repository
==========================  =========================================  ==========================================

``make views`` writes the views into ``build/views`` with a ``SHA256SUMS``
list, from the database of the Vt ECO (``9_vt``), the flow's last stage,
and stops when that database is missing. The repository's read-me
(Ubatuba-ATMR, section Status) states the database that the current views
were written from. The views that ``make views`` wrote from run r07's
database are of the 32-lane layout and must not be used for this block.

The timing models are of the functional mode. Each corner's model is
written with that corner's libraries alone, with the block's clock tree
propagated, and without the SDC's port driving cells or derates, because
your timing counts your drivers and applies your derates. The SS
corner is the kit's SS libraries (0.63 V, 100 C) and FF the kit's FF
libraries (0.77 V, 0 C), as ``flow/corner_libs.tcl`` reads them. The SRAM
macros have one typical view (0.7 V, 25 C) that serves both corners, and
any path through an SRAM rests on an estimate. No model of the scan shift
mode is written, and its budgets stand in ``atmr_shift_ss.sdc`` and the
like.

The constraints are the flow's (``flow/atmr_func.sdc`` and
``flow/atmr_shift.sdc``) as sign-off reads them at each corner, with the
clock propagated and the port budgets counted from one named register.
Sign-off counts them from the mean clock arrival over the block's
registers, and at each corner takes the register whose arrival is
nearest that mean as the reference (``-reference_pin``). ``make views``
finds that register in a session on the final database with that
corner's libraries and extraction, with the clock passing every clock
gate as sign-off times it, and writes its name into the file. The files
read in any timer with the hand-off netlist and parasitics and need
nothing from the build machine. Use each file at its own corner. The two
modes name the same register at a corner, because the tree's arrivals do
not depend on the mode.

In the GDS that the flow streams, the ten SRAM macros stay empty cells
(run r07, section Finishing and GDS).

Block and placement
-------------------

==========================  =======================================  ==========================================
figure                      value                                    source
==========================  =======================================  ==========================================
die                         262.062 x 174.690 um, aspect 1.5002      Ubatuba-ATMR specification, Outline and
                                                                     utilization (runs r16 to r18)
core                        257.742 x 170.370 um, 2.16 um margin     same
signal layers               M2 to M7                                 Ubatuba-ATMR specification, Routing layers
supply layers               M8 and M9, pins on M9                    same
flip-flops, clock gates     9,710 and 88                             run r16, Placement (flip-flops), and run
                                                                     r10, Synthesis and floorplan (the clock
                                                                     gates that the RTL instantiates)
==========================  =======================================  ==========================================

The eight reference SRAMs stand in a row along the south edge, and the two
template SRAMs at the north edge, centre-east (Ubatuba-ATMR specification,
Floorplan). In the LEF each layer that the block occupies is one
obstruction over the whole block, except M7, whose reserved tracks are open
(see `Reserved M7 tracks`_).

The documents fix the block's pin sides and grid, not the orientation of
an instance in the SoC. Only R0 (DEF ``N``) has been built, checked and
timed. ASAP7 routes M7 and M9 vertically, and the reserved tracks and the
supply straps run north to south. The other orientations compare as
follows:

==================  ===============================  ===============================  ==========================
orientation         pins                             M7 tracks and M9 straps          use
==================  ===============================  ===============================  ==========================
R0 (``N``)          ``ref_`` and ``scan_in`` west,   reserved tracks at 0.016 +       as built and checked
                    ``res_`` and ``scan_out`` east,  0.192 k um from the west edge
                    the rest north, none south
MX (``FS``)         north pins on the south edge,    same x positions as R0           safe, not checked
                    west and east kept
MY (``FN``)         west and east exchanged          tracks at 0.080 + 0.192 k um     only with your tracks and
                                                     from the west edge, each strap   straps at the mirrored
                                                     pair in reverse order            positions, not checked
R180 (``S``)        north pins south, west and east  as MY                            as MY
                    exchanged
R90, R270, mirrors  ..                               tracks and straps across the     not usable
                                                     preferred direction
==================  ===============================  ===============================  ==========================

The block's M7 tracks are the kit's grid (0.016 um offset, 0.064 um
pitch). If your M7 grid is the same, place the instance's west edge on a
multiple of 0.064 um, and the block's tracks fall on yours in each of the
four upright orientations.

Ports
-----

Every signal is synchronous to the rising edge of ``clk``. The packets and
fields of each stream are in the Ubatuba-ATMR interface, section Streams.

==============  ======  =========  =====  =====  ===================
port            stream  direction  width  edge   max delay, func
==============  ======  =========  =====  =====  ===================
``cmd_valid``   cmd     in         1      north  450 ps input
``cmd_ready``   cmd     out        1      north  450 ps output
``cmd_data``    cmd     in         64     north  450 ps input
``ref_valid``   ref     in         1      west   500 ps input
``ref_ready``   ref     out        1      west   500 ps output
``ref_data``    ref     in         128    west   500 ps input
``tpl_valid``   tpl     in         1      north  350 ps input
``tpl_ready``   tpl     out        1      north  350 ps output
``tpl_data``    tpl     in         160    north  350 ps input
``res_valid``   res     out        1      east   400 ps output
``res_ready``   res     in         1      east   400 ps input
``res_data``    res     out        128    east   400 ps output
``scan_en``     scan    in         1      north  500 ps input
``scan_in``     scan    in         16     west   500 ps input
``scan_out``    scan    out        16     east   500 ps output
``clk``         clock   in         1      north  ..
``rst_n``       reset   in         1      north  500 ps input
==============  ======  =========  =====  =====  ===================

An input delay is the share of the period that your logic takes before the
pin, and an output delay the share that it takes after the pin. A stream's
budget holds in both directions, which gives the ready outputs and
``res_ready`` their stream's figure. The minimum delays are 0 ps. Each
input is driven by a ``BUFx4_ASAP7_75t_R`` (pin Y) and each output loaded
with 5 fF, and the budgets count from the mean clock arrival at the
block's registers (``flow/atmr_func.sdc`` and Ubatuba-ATMR interface,
Ports). Buffer a larger load close to the output pins to stay within the
timing that the block was closed with. In scan shift each port has 4.0 ns in both
directions (``flow/atmr_shift.sdc``).

The pins stand in bit order on M4 on the west and east edges and on M5 on
the north edge. ``flow/floorplan.tcl`` gives them these stretches on the
die of runs r16 to r18, counted from its south-west corner, and the LEF
gives each pin's place:

=================================  =====  =======================
pins                               edge   stretch, um
=================================  =====  =======================
``ref_*``                          west   y 2.16 to 86.16
``scan_in*``                       west   y 86.16 to 172.53
``res_*``                          east   y 86.16 to 172.53
``scan_out*``                      east   y 2.16 to 86.16
``cmd_*``                          north  x 2.16 to 66.60
``scan_en``, ``clk``, ``rst_n``    north  x 66.60 to 115.45
``tpl_*``                          north  x 115.45 to 198.17
=================================  =====  =======================

Streams and flow control
------------------------

Every stream follows the usual valid/ready rule. The block's ready outputs,
``res_valid`` and ``res_data`` come from registers, and no ready output
depends combinationally on an input (Ubatuba-ATMR specification, Stream
protocol). A ready output may fall without a transfer.

The n-th CU packet, the n-th window and the n-th template set belong
together, counting only supported CUs for templates, and results leave in
command order. Eight CU packets, with any number of CONFIG packets among
them, are always accepted before any window or template beat arrives.
Beyond eight, ``cmd_ready`` waits for the search to take a descriptor and
for the template loader to finish a CU's templates. You must therefore
supply the three input streams independently of one another, and no source
may hold its stream back until another stream moves (Ubatuba-ATMR
specification, Buffering and flow control).

The block holds up to two windows and up to 64 template blocks per ring
(eight 32x32 CUs). ``tpl_ready`` stays low for a template beat until its CU
packet is accepted. The result stream holds one finished result, and the
search stops when a second result waits for ``res_ready``. The outcome of
every meeting of requests is tabulated in the Ubatuba-ATMR interface,
sections Ordering and Shared resources.

Clock
-----

``clk`` is the only clock: 1000 ps in function and 10000 ps (100 MHz) in
scan shift. It enters on the north edge and drives the 9,710 flip-flops,
the 88 clock gates and the ten SRAM clock pins. The block has no
clock-domain crossing and no synchronizer.

===========================================  ===========================  ==========================================
figure                                       value                        source
===========================================  ===========================  ==========================================
clock uncertainty, setup and hold            30 ps and 8 ps, both modes   ``flow/atmr_func.sdc``,
                                                                          ``flow/atmr_shift.sdc``
derates on cells and nets, early and late    0.95 and 1.05                same
derates on the SRAM cells                    0.90 and 1.10                same (typical view alone)
register clock arrival at SS, late:          423.7, 498.7, 585.2 ps       run r18, Detailed routing (extracted
least, mean, greatest                                                     parasitics, clock network unchanged by
                                                                          the Vt ECO)
insertion delay and skew at SS, limits       450 ps and 80 ps             Ubatuba-ATMR specification, Clock tree
===========================================  ===========================  ==========================================

Use the mean arrival as the insertion delay of the block's ``clk`` pin when
you balance your clock tree, so that the block's registers are clocked with
yours. The port budgets count from the same mean. The timing models
contain the block's tree in their arcs, and you must not add it again in
static timing.

The tree of run r18 misses the specification's limits on insertion delay
and skew (the repository's read-me, Ubatuba-ATMR, section Targets and
results). No FF arrival figure of the 16-lane tree is recorded. The final insertion
delay and skew at SS and FF come from the signed-off database, which does
not exist yet.

Reset
-----

``rst_n`` is active low, synchronous to ``clk``, and timed as a port with a
500 ps budget. The block has no reset synchronizer, so you must assert and
release ``rst_n`` synchronously to the instance's ``clk``. Let E0 be the
edge that first samples ``rst_n`` low and E2 the first edge that samples
it high again (Ubatuba-ATMR interface, Reset):

==================================  ==============================================================
time                                what you see
==================================  ==============================================================
at E0                               a beat with valid and ready high transfers, then an input beat
                                    is discarded and a result beat counts as delivered
from just after E0 to after E3      ``cmd_ready``, ``ref_ready``, ``tpl_ready`` and ``res_valid``
                                    low
E1 to E2                            control state in reset: FIFOs, window buffers and template
                                    rings empty, CONFIG back to six diamond rounds and both cross
                                    rounds on
just after E3                       ready outputs rise where there is room
E4                                  the first beat after reset can transfer
==================================  ==============================================================

A reset of one cycle is legal and has the same effect. After a reset the
block holds nothing, and you restart each stream at the start of a
packet, a window and a template set. SRAM contents and ``res_data`` are
not reset.

Scan
----

With ``scan_en`` at 1 every flip-flop shifts in one of 16 chains from
``scan_in[i]`` to ``scan_out[i]``, and the clock gates pass the clock. In
function ``scan_en`` must be 0, which ``flow/atmr_func.sdc`` holds by case
analysis. ``flow/atmr_shift.sdc`` times the shift at 100 MHz with
``scan_en`` at 1.

============================  ====================================  ==========================================
figure                        value                                 source
============================  ====================================  ==========================================
chains                        16                                    Ubatuba-ATMR interface, Scan
flops per chain               606 in chains 0 and 8, 607 in the     ``flow/scan_chains.tcl``, which splits
                              other fourteen                        the 9,710 flops in order
flops in all                  9,710                                 run r18's Vt ECO database, scan trace
                                                                    (``make check-scan``)
shift clock                   10000 ps (100 MHz)                    ``flow/atmr_shift.sdc``
port budget in shift          4.0 ns in and out, every port         same
============================  ====================================  ==========================================

The chains are stitched in bands from south to north and run from the
west edge to the east edge, and each is then ordered by clock arrival
within its band. ASAP7's scan flip-flop has an inverting output, so a chain
may invert the shifted pattern. The chain order and inversion come with
the netlist.

Note that neither mode times a change of ``scan_en``, because ``func``
holds it at 0 and ``shift`` at 1. Sign-off times every clock gate as
passing the clock in shift, and its whole run on run r18's Vt ECO
database reports shift-mode hold at the registers behind the gates, for
example ``u_warp.g_cache_entry[2].g_cache_group[0].g_cache_slot[4].stored[22]``.
OpenSTA with the kit's Liberty does not pass the clock through the
warp's cache-slot gates while SE is held at 1, so a session of OpenSTA
or OpenROAD with the shift constraints leaves their registers untimed.
At TT and FF the shift files' reference register is one of them, and
such a session then times no port path in shift mode; at SS it reads the
port slacks 52 ps higher than sign-off (run r18's record, Hand-off
views). Time shift mode in a timer that passes the clock through a gate
whose SE is held at 1. The shift simulation through every chain passes
on the same database.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and no other supply
pin. The pins are the M9 straps of the grid (``flow/pdn.tcl``): a VDD and
a VSS strap, each 0.8 um wide and 0.8 um apart, every 21.6 um, the first
pair starting 5.0 um inside the west core edge. The straps run north to south over
the core, and the LEF gives each one's place. Your grid joins the block on
these straps.

==============================  ==================  ==========================================
figure                          value               source
==============================  ==================  ==========================================
static IR drop limit, per rail  3% of the supply    Ubatuba-ATMR specification, Power
power on the workload, TT       93.67 mW            whole sign-off run on run r18's Vt ECO
                                                    database (SRAMs by their typical
                                                    Liberty, estimate)
static drop, VDD                1.40%               same
static drop, VSS                1.29%               same
==============================  ==================  ==========================================

The static drop adds 5 mW for each of the eight reference SRAMs and 3 mW
for each template SRAM to the cells' power (Ubatuba-ATMR specification,
Power). The block's drop is counted from its M9 pins, so it adds to the
drop of your grid up to those pins, and your budget must leave room for
it.

Reserved M7 tracks
------------------

Every third M7 track is left free for your buses over the block. The
reserved tracks have a period of 0.192 um and lie at 0.016 + 0.192 k um
from the west die edge, k = 0 to 1,364 on the die of runs r16 to r18
(1,365 tracks, counted from its width of 262.062 um). Each is obstructed
over the whole die height in the block's database, which keeps the
block's router off it, and no supply shape covers one (Ubatuba-ATMR
specification, Routing layers). The LEF is written without bloating M7.
It obstructs M7 only between the reserved tracks and leaves room for a
minimum-width wire on each of them. Your signals cross the block on those
tracks, because the other M7 tracks carry the block's wires.

``make check-free-tracks`` checks the LEF. It found all 1,523 reserved
tracks of run r07's abstract (32 lanes) free (Ubatuba-ATMR design review,
case R10). The repository's read-me (Ubatuba-ATMR, section Status) states
the abstract that it last ran on.

Your buses couple into the block's M7 wires. For that reason setup and
hold are also closed on a second extraction of the routed database in
which every reserved track carries a grounded wire and the coupling to it
counts twice, which allows for a bus that switches opposite to the block's
net. ``make extract-m7`` writes that extraction and ``make report-m7``
times both modes at SS and FF on it and on the nominal one. The timing
views are to be built from the worse of the two (Ubatuba-ATMR
specification, Routing layers), and ``make views`` takes each corner's
extraction from ``VIEWS_SPEF_SS`` and ``VIEWS_SPEF_FF``. On run r07 (32 lanes) the filled extraction took SS
setup from -108.8 to -134.0 ps and FF hold from -79.1 to -87.0 ps
(Ubatuba-ATMR design review, case S2). The repository's read-me
(Ubatuba-ATMR, section Targets and results) gives the latest 16-lane
figures on both extractions.

Lane count and throughput
-------------------------

The parameter ``LANES`` of ``atmr`` sets the number of cost lanes. The
block is built and laid out at 16, the default value.

=====  ============================  =====  ======  =========================
LANES  cycles per worst-case 32x32   limit  rating  layout
       CU
=====  ============================  =====  ======  =========================
16     773                           820    8K30    this block (run r18)
32     488                           512    8K60    not laid out, no views
=====  ============================  =====  ======  =========================

At 16 lanes the cycle count is the testbench's sustained workload on the
RTL, a full 42-candidate search on a 32x32 CU. At 32 lanes it is the worst
case of the Ubatuba-ATMR warp schedule (section Cycle budget), and the
same workload takes 463 cycles on the RTL (Ubatuba-ATMR design review,
case R2, and Ubatuba-ATMR specification, Lane count and size). At 16 lanes
the same workload on run r15's routed netlist after the Vt ECO also takes 773
cycles, with all 12 results equal to the reference model's
(``make gate-cycles``, Verilator with the kit's cell models), and the
bank schedule model gives 774 (``make model-cycles``). 32 stays a
legal parameter value whose RTL passes the same testbench, but it has no
layout, timing or views, and choosing it means a new layout of the block.

Open items
----------

The block is not signed off. The repository's read-me (Ubatuba-ATMR,
sections Targets and results and Status) gives the latest whole sign-off
run, the figure of every target and every open item, and
``signoff/pending`` lists the open items with their figures.
