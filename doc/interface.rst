Ubatuba-ATMR interface
======================

This document lists what you see at the ports of ``atmr``: the pins, the
packets on each stream, the configuration registers, the result beat, and
the outcome wherever two requests meet on one address or resource. The
rules behind the numbers (prediction, search, rounding) are in the
Ubatuba-ATMR specification, sections "Prediction and cost" and "Search".

Ports
-----

Every signal is synchronous to the rising edge of ``clk``.

==============  =====  =========  ==============================================
port            width  direction  function
==============  =====  =========  ==============================================
``clk``         1      in         compute clock, 1.0 GHz in function, 100 MHz in
                                  scan shift
``rst_n``       1      in         synchronous reset, active low
``cmd_valid``   1      in         command beat offered
``cmd_ready``   1      out        command beat taken (from a register)
``cmd_data``    64     in         command beat
``ref_valid``   1      in         reference beat offered
``ref_ready``   1      out        reference beat taken (from a register)
``ref_data``    128    in         twelve 10-bit reference samples
``tpl_valid``   1      in         template beat offered
``tpl_ready``   1      out        template beat taken (from a register)
``tpl_data``    160    in         one 4x4 template block
``res_valid``   1      out        result beat offered (from a register)
``res_ready``   1      in         result beat taken
``res_data``    128    out        result beat (from a register)
``scan_en``     1      in         scan enable; 0 in function
``scan_in``     16     in         scan chain inputs
``scan_out``    16     out        scan chain outputs
==============  =====  =========  ==============================================

The timing budgets of the ports, counted from the mean clock arrival at
the block's registers, are:

=======================  ============  ============
ports                    input delay   output delay
=======================  ============  ============
``ref_*``                500 ps        500 ps
``tpl_*``                350 ps        350 ps
``cmd_*``                450 ps        450 ps
``res_*``                400 ps        400 ps
``rst_n``, ``scan_*``    500 ps        500 ps
every port, scan shift   4.0 ns        4.0 ns
=======================  ============  ============

A stream's budget applies to both of its directions, so ``cmd_ready``,
``ref_ready`` and ``tpl_ready`` are held to their streams' output delay and
``res_ready`` to the result stream's input delay. Each port is driven by a
BUFx4 and loaded with 5 fF for timing.

Streams
-------

A beat transfers on a rising edge where valid and ready are both high.
Valid, once high, holds with its data until the beat transfers. The block
keeps to this on ``res_valid`` and expects it on the three inputs. The
block's ready outputs may fall without a transfer.

Command stream
~~~~~~~~~~~~~~

======================  =====  ================================================
packet                  beats  content
======================  =====  ================================================
CONFIG                  1      bit 63 = 0; search settings
CU                      3      bit 63 = 1 in beat 0; size, position, window
                               base, then the three CPMVs in beats 1 and 2
======================  =====  ================================================

CONFIG beat:

=========  ================================  ===========
bits       field                             after reset
=========  ================================  ===========
2:0        diamond rounds (7 is taken as 6)  6
3          quarter-pel cross enabled         1
4          sixteenth-pel cross enabled       1
62:5       ignored
63         0
=========  ================================  ===========

CU packet:

======  =======  ==============================================================
beat    bits     field
======  =======  ==============================================================
0       63       1
0       62:60    ``log2w``, 3 to 5 supported
0       59:57    ``log2h``, 3 to 5 supported
0       56:44    ``cu_x``, unsigned picture column of the CU's top-left sample
0       43:31    ``cu_y``, unsigned picture row
0       30:17    ``win_x``, two's complement picture column of the window
0       16:3     ``win_y``, two's complement picture row of the window
0       2:0      ignored
1       17:0     ``mv0x``
1       35:18    ``mv0y``
1       53:36    ``mv1x``
1       63:54    ignored
2       17:0     ``mv1y``
2       35:18    ``mv2x``
2       53:36    ``mv2y``
2       63:54    ignored
======  =======  ==============================================================

CPMV components are 18-bit two's complement in 1/16 sample.

Reference stream
~~~~~~~~~~~~~~~~

A window is 64 rows, sent top to bottom, of six beats each (384 beats).

=========  =================  ====================================
beat m     columns            valid samples
=========  =================  ====================================
0 to 4     12m to 12m+11      0 to 11
5          60 to 63           0 to 3 (samples 4 to 11 ignored)
=========  =================  ====================================

Sample s of a beat is ``ref_data[10s+9:10s]``, 10-bit unsigned. Bits
127:120 are ignored.

Template stream
~~~~~~~~~~~~~~~

One beat is one 4x4 block, sample (row i, column j) in
``tpl_data[10(4i+j)+9:10(4i+j)]``. For a CU of W x H the beats are W/4 above
blocks, left to right, then H/4 left blocks, top to bottom. An unsupported
CU has no template beats.

Result stream
~~~~~~~~~~~~~

=========  ===================================================
bits       field
=========  ===================================================
17:0       refined ``mv0x``, saturated to 18 bits
35:18      refined ``mv0y``
53:36      refined ``mv1x``
71:54      refined ``mv1y``
89:72      refined ``mv2x``
107:90     refined ``mv2y``
125:108    SAD of the best candidate
126        unsupported size
127        clamped: some evaluated candidate read outside the window
=========  ===================================================

An unsupported CU returns its CPMVs unchanged, a SAD of 0, bit 126 set and
bit 127 clear.

Ordering
--------

The n-th CU packet, the n-th window and the n-th template set (counting
only supported CUs for templates) belong together, and results leave in
command order. Nothing else ties the three input streams to one another.

=============================================  =========================================================
situation                                      outcome
=============================================  =========================================================
template beat before its CU packet             ``tpl_ready`` stays low until the CU packet is accepted
template beat after the last beat of a CU's    ``tpl_ready`` is low for the cycle after that last beat,
template set                                   even when the next CU's size is already in the size FIFO
eight CU packets before any window or          all eight are accepted; the ninth waits until the
template beat                                  search takes a descriptor and the templates of a CU
                                               arrive
window before its CU packet                    accepted; up to two windows are held
CONFIG between CU packets                      applies to the CUs after it, never to those before it,
                                               whether they are queued or running
CONFIG while the descriptor FIFO is full       accepted, since CONFIG takes no FIFO entry
unsupported CU packet                          takes one window and no template blocks; its result
                                               keeps its place in the result order
=============================================  =========================================================

Shared resources
----------------

Several requests meet inside the block. Their outcome never changes a
result: it changes only when a beat is taken or a result leaves.

=============================================  =========================================================
resource and requests                          outcome
=============================================  =========================================================
descriptor FIFO full (eight CUs)               ``cmd_ready`` low before the beat that would complete a
                                               ninth CU packet; a CONFIG beat is still taken
size FIFO full (eight supported CUs whose      ``cmd_ready`` low likewise
templates have not all arrived)
both window buffers hold unfinished windows    ``ref_ready`` low until the search finishes the older
                                               window's CU
window buffer: loader write and warp read      never the same buffer: the loader fills only a buffer
                                               that the search has released
reference bank: reads of the two lane groups   one read per bank and cycle; the load scheduler of the
in one cycle                                   warp decides the order, which only moves cycle counts
template ring full (64 blocks)                 ``tpl_ready`` low until a CU's search ends and releases
                                               its blocks
template macro: write of a new beat and read   the read goes first; the write waits in a two-slot
by the search in one cycle                     write queue, and ``tpl_ready`` falls while both slots
                                               are full
result register full and ``res_ready`` low     ``res_valid`` and ``res_data`` hold; the search goes on
                                               with the next CU and stops when that CU's result is
                                               ready
=============================================  =========================================================

Reset
-----

``rst_n`` is registered once inside the block. Take E0 as the edge that
first samples ``rst_n`` low and E2 as the first edge that samples it high
again.

==================================  ==============================================================
time                                what you see
==================================  ==============================================================
at E0                               a beat with valid and ready high transfers; an input beat is
                                    then discarded, a result beat counts as delivered
after E0 until after E3             ``cmd_ready``, ``ref_ready``, ``tpl_ready`` and ``res_valid``
                                    low
E1 to E2                            the control state is reset: FIFOs, window buffers and template
                                    rings empty, CONFIG back to its reset values
after E3                            ready outputs rise where there is room
E4                                  the first beat after reset can transfer
==================================  ==============================================================

SRAM contents are not reset. ``res_data`` is not reset and has no meaning
while ``res_valid`` is low.

Scan
----

In function ``scan_en`` is 0. With ``scan_en`` at 1 every flip-flop is part
of one of 16 chains from ``scan_in[i]`` to ``scan_out[i]``, and the clock
gates pass the clock. ASAP7's scan flip-flop has an inverting output, so a
chain may invert the shifted pattern; the chain order and inversion come
with the netlist.
