Ubatuba-ATMR wire model
=======================

Before detailed routing the flow times ``atmr`` on estimated wires. Up to
the clock tree it estimates each net from its Steiner tree with one
resistance and capacitance per unit length (``set_wire_rc``), and on the
global routes it estimates each net from its routing guides with values
per layer (``set_layer_rc``). Repair on these estimates decides how much
slack the routed design keeps, so the estimates must agree with what
extraction gives after detailed routing. This document compares the two
on one layout, derives the calibrated values that ``flow/wire_model.tcl``
sets, and gives the margins that repair needs with them.

The global-routing stage sources ``flow/wire_model.tcl`` from run r12 on:
its timing and setup repair on the global routes use the calibrated layer
values, and its hold repair on placement estimates keeps the platform's
values. Runs r10 and r11 estimated with the platform's values. The fit
below is r07's (32 lanes); a 16-lane routed database is the data for the
next fit.

Every figure here comes from run r07: r03's globally routed database,
routed in detail and extracted with the platform's RC rules. Both
databases hold the same cells at the same places with the same nets, so
every net and path can be compared one to one. Timing is at the SS corner
with the functional constraints unless a figure says otherwise.

Estimate and extraction on r07
------------------------------

Timed with the platform's values, the global-route estimate was right on
average and wrong where it matters. Over all 30,616 register data pins
its setup slack was 1.2 ps below extraction, with a standard deviation of
17.4 ps. On the endpoints that fail after extraction it was optimistic.
The 200 worst endpoints after extraction, each timed along the same path
in both, compare as follows.

============================  ==========  ==============  ===============
mean over the paths, ps       extracted   estimate,       estimate,
                                          platform        calibrated
============================  ==========  ==============  ===============
slack                         -46.6       +49.0           +3.0
worst slack on these paths    -108.8      -14.9           -69.8
data path delay               925.8       832.0           877.3
wire delay                    158.0       116.5           132.0
wire share of the data path   17.0%       14.0%           15.0%
launch clock arrival          504.5       531.3           560.6
capture clock arrival         420.7       445.9           473.5
============================  ==========  ==============  ===============

Of the 200 paths, 189 run from ``u_warp.head_lane_pick`` to
``u_warp.sel_sample``. The estimate placed their clock
about 26 ps late at both ends, which cancels in the slack, and their data
paths 94 ps short, of which 42 ps is wire delay and the rest cell delay
that follows from the smaller loads and slews.

The nets explain the data paths. The table gives the sum of wire
capacitance and resistance over each group of nets, as the extraction
over the estimate with the platform's values and with the calibrated
ones. Length is that of the global routes.

==============================  =========  =========  =========  =========
nets                            C, before  C, after   R, before  R, after
==============================  =========  =========  =========  =========
all signal nets                 1.018      0.942      0.885      0.951
all clock nets                  1.042      0.925      0.856      0.878
on the 200 worst paths          1.192      1.063      1.009      1.019
signal, shorter than 5 um       0.667      0.670      0.699      0.812
signal, 5 to 20 um              1.000      0.951      0.912      1.001
signal, 20 to 50 um             0.975      0.898      0.881      0.929
signal, 50 to 100 um            1.125      1.017      1.006      1.024
signal, 100 um and longer       1.141      1.021      1.028      1.030
==============================  =========  =========  =========  =========

Three effects stand out:

- Short nets are too long on the global routes, which join routing
  cells rather than pins, so nets under 5 um carry 50% more capacitance
  than extraction finds. The global routes also put 446 mm on M2 where
  the detailed routes have 235 mm, and 239 mm on M4 where they have
  296 mm.
- Long nets are routed as planned. For signal nets over 20 um the
  detailed routes are 0.98 of the global routes' length, and for the nets
  of the 200 worst paths exactly as long. Detours do not explain their
  delay.
- Capacitance per unit length depends on the neighbours. Coupling makes
  up 59% of the extracted capacitance of signal nets and 63% on the 200
  worst paths, whose long nets carry 0.21 fF/um. Signal nets over 50 um
  carry 0.16 to 0.22 fF/um (10th to 90th percentile), and the upper
  levels of the clock tree, which run more alone, 0.15 fF/um (the ``clk``
  input net 0.09 fF/um). The platform's values lie near 0.17 fF/um.

Only 78 of the 401 long nets of the 200 worst paths end in the five
20 um tiles where the detailed router left most of its violations, and
they carry the same capacitance per unit length as the rest. The
router's leftovers are therefore not the cause.

Calibrated layer values
-----------------------

Because the estimate is linear in the layer values, the wire length that
it assigns to each net on each layer can be read back from it: time the
design with one layer at 1 fF/um and 1 kohm/um and the others near zero,
and the net's capacitance is its length on that layer. Seven such
estimates, and one with the vias alone, give every net's length per layer
and its via resistance. The capacitance and resistance that extraction
found for each net (coupling counted to ground, as the flow reads the
SPEF) are then fitted by least squares over all 137,902 signal and clock
nets:

.. code-block:: text

   C_extracted = sum over layers of  c_layer * length_layer
   R_extracted = sum over layers of  r_layer * length_layer  +  k * R_vias

The fit counts every femtofarad alike, so the long nets that set the
wire delay of critical paths weigh most. The same fit against the lengths
of the detailed routes gives what extraction charges per micron of real
wire, shown for comparison.

=====  ===============  ==============  =============  ==============
layer  platform         extraction per  detailed over  calibrated
       R, C             um of detailed  global length  R, C
                        route, R, C
=====  ===============  ==============  =============  ==============
M2     0.0462, 0.1845   0.0321, 0.1730  0.53           0.0377, 0.1562
M3     0.0363, 0.1540   0.0320, 0.1964  1.00           0.0430, 0.2076
M4     0.0203, 0.1894   0.0175, 0.2171  1.24           0.0247, 0.2205
M5     0.0193, 0.1716   0.0170, 0.2076  1.06           0.0215, 0.2029
M6     0.0119, 0.1761   0.0113, 0.1739  1.10           0.0106, 0.1683
M7     0.0125, 0.1470   0.0109, 0.1770  1.14           0.0131, 0.1729
vias   V1 to V3 0.0172  16.6 ohm a via  n/a            0.81 of the
       V4, V5 0.0118                                   platform's
       V6, V7 0.0082
=====  ===============  ==============  =============  ==============

Resistance is in kohm/um and capacitance in fF/um. M1 carries no global
routes and keeps the platform's value. The calibrated values hold only
for this flow's global router and its settings (layers M2 to M7, 25%
adjustment), since they absorb the router's change of layer and length.
A single factor on the platform's values, 1.112 on capacitance and 0.973
on resistance (vias included), does about as well: setup WNS -62.9 ps,
residual (defined below) +1.6 ps on average and +92.5 ps at most, clock
arrivals 48.1 ps late on average.

The clock nets alone give a different fit (M4 at 0.142 fF/um, M7 at
0.234 fF/um). OpenROAD applies one set of layer values to every net of the
global-route estimate, and timed with the clock fit the clock came out no
better (26.2 ps late on average, scatter 6.6 ps) while setup lost most of
the calibration's gain, so the flow carries the fit over all nets.

Placement estimates are fitted the same way against each net's Steiner
length. For signal nets this gives 0.0408 kohm/um and 0.227 fF/um, more
than any layer's value because the routed nets are 15% longer than their
Steiner trees. For clock nets it gives 0.0385 kohm/um and 0.208 fF/um,
which made the mean clock arrival 75 ps late, so the clock keeps the
platform's M5 values (0.0193 kohm/um, 0.1716 fF/um), with which the mean
arrival is 3 ps from extraction.

Results before and after
------------------------

Each estimate was timed on the r07 layout and compared with the
extraction, endpoint by endpoint. The residual is the estimate's slack
less the extracted slack, so a positive residual is optimism. It is taken
over the endpoints that matter: setup endpoints within 50 ps of failing
after extraction (1,617), hold endpoints within 20 ps (6,008).

=============================  ============  ============  =============  ===========  ============
SS, ps                         extracted     global,       global,        placement,   placement,
                                             platform      calibrated     flow         calibrated
=============================  ============  ============  =============  ===========  ============
setup WNS                      -108.8        -39.7         -104.6         -20.7        -168.6
setup TNS                      -11,596.7     -372.5        -11,201.2      -222.2       -48,109.8
failing setup endpoints        428           35            566            30           998
setup residual, mean           n/a           +29.0         -4.6           +79.4        -16.9
setup residual, 95th pct.      n/a           +104.7        +61.1          +172.3       +78.6
setup residual, greatest       n/a           +132.9        +104.6         +212.6       +115.0
greatest, sel_sample left out  n/a           +57.8         +35.4          +193.8       +114.5
hold WNS (SS, FF)              -78.8, -79.1  -94.6, -78.9  -109.4, -93.6  +11.4, +2.9  +23.2, -17.1
hold residual, mean            n/a           +0.8          -0.8           +9.8         +12.2
hold residual, 99th pct.       n/a           +15.6         +9.7           +64.7        +89.0
hold residual, greatest        n/a           +23.7         +26.0          +122.1       +151.1
=============================  ============  ============  =============  ===========  ============

On the global routes the calibration removes the bias: the estimate now
gives extraction's worst slack and total within 5%, and its residual on
the failing endpoints is centred near zero. What stays is the scatter of
the neighbours' coupling, about 34 ps (one standard deviation), and the
warp's select registers (``u_warp.sel_sample``, 481 of the 1,617
endpoints), whose bus nets carry 6% more capacitance than the calibrated
layers give them. The calibrated estimate is pessimistic elsewhere, by
13 ps on average over all endpoints, so repair on it inserts more than
the routed design needs.

Clock arrival
-------------

The table gives the late arrival at SS at all 14,620 registers (mean of
the estimate less extraction, and its standard deviation) and at a few
registers, in ps. The offset of the reference loader's 480 input
registers is their mean difference less that of all registers. These
registers sit behind
their clock gate in the south-west corner, and the warp's cache slots in
the centre. A cache slot is named by its entry, group and slot
(``u_warp.g_cache_entry[e].g_cache_group[g].g_cache_slot[s]``).

================================  =========  ========  ==========  ==========  ==========
register                          extracted  global,   global,     placement,  placement,
                                             platform  calibrated  flow        calibrated
================================  =========  ========  ==========  ==========  ==========
all registers, mean (difference)  485.8      +31.5     +57.6       -4.0        -3.4
all registers, deviation (std.)   n/a        6.1       8.2         14.0        14.0
``u_ref_loader.wr_data``, offset  n/a        +14.3     +19.0       -23.7       -25.2
``u_ref_loader.wr_data[178]``     587.5      629.9     668.5       503.5       502.6
``u_ref_loader.full[1]``          605.3      628.7     672.3       533.8       532.3
cache slot 0.0.7, ``stored[29]``  476.2      501.4     527.6       463.4       464.9
cache slot 2.1.10, ``stored[0]``  479.2      505.1     525.2       488.8       489.5
``u_warp.sel_sample[0][201]``     478.0      509.1     539.3       463.7       462.4
``u_search.round_start``          453.8      488.8     510.6       467.0       474.0
================================  =========  ========  ==========  ==========  ==========

The global-route estimate tracks the extracted clock: a common offset,
which cancels in every slack since the port budgets count from a register
too, and a scatter of 6 to 8 ps. It puts the reference loader 14 to
19 ps later against the mean than extraction does, because the leaf nets
of that corner are short and their global routes 20% too long.

Placement estimates do not track the clock at the reference loader, with
the platform's values or the calibrated ones. Its tree
(``u_ref_loader.row_clk``) is routed around the bank macros, and several
of its nets are two to three times their Steiner length
(``clknet_3_1__leaf_u_ref_loader.row_clk``: 51.5 um Steiner, 149 um
routed). Placement sees none of it and clocks these registers up to 80 ps
early against the mean. This is the shift that showed up as hold at the
``ref_data`` ports after routing. No value of ``set_wire_rc`` can repair
it, since the error lies in the length and not in the value per unit
length.

Repair margins
--------------

The residuals give the margins that repair needs on each estimate:

- Setup on the global routes, with the calibrated values: 40 ps covers
  every endpoint outside ``u_warp.sel_sample`` (greatest residual
  35.4 ps). The select registers need 105 ps. A margin of that size
  everywhere would cost area on the many endpoints where the estimate is
  already pessimistic, so they need their own margin. A setup clock
  uncertainty on their clock pins does this while repair runs: it
  replaces the clock's 30 ps there, so 95 ps with a 40 ps repair margin
  gives them 105 ps.
- Hold on the global routes: 25 ps, with either set of values (greatest
  residual 26.0 ps calibrated, 23.7 ps with the platform's).
- Hold on placement estimates: no margin short of about 150 ps covers the
  reference loader, so hold must be repaired again on global-route
  parasitics.

Using the values
----------------

``flow/wire_model.tcl`` sets the calibrated layer and via values and both
placement values. Source it after the platform's ``setRC.tcl``. It sets
absolute values, so sourcing it again changes nothing. A later
``set_wire_rc -clock -layer M5``, as the clock tree and routing stages
give now, would take the calibrated M5 values (0.0215 kohm/um,
0.2029 fF/um) instead of the platform's, and made the mean clock arrival
of the placement estimate 27 ps late on r07, so drop those lines when the
file is read.

Limits of the calibration
-------------------------

- The values are fitted to one layout and tested on the same layout. A
  new placement or clock tree changes the neighbours, and a new
  extraction should check the residuals again.
- Coupling is counted to ground at its full value, as the flow and
  ``read_spef`` do by default. Crosstalk on switching neighbours is not
  modelled in either estimate or extraction.
- Detailed routing of r07 stopped after five iterations with 1,558
  violations, 296 of them shorts, in a few tiles of the warp. The
  extracted capacitance there may change once routing converges, although
  most of the worst nets lie outside those tiles.
- A net's total resistance is compared, not the resistance to each sink.
- Short nets stay 50% too heavy after calibration, because the error lies
  in the global router's length.
- ``set_wire_rc -signal`` also sets the wire model of buffering in
  ``repair_design``, so the calibrated value changes where placement
  repair inserts buffers, not only the reported slack.
