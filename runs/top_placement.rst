===================
Top placement runs
===================

The top is placed by ``make top-place`` with the placed slice's abstract
(LEF) and its timing views, written one corner per session from the placed,
pre-clock-tree slice. Timing is the slow corner with ideal clocks.

top_place_1: broadcast into the slices
======================================

With the first slice views, timing repair ended at WNS -1,342 ps and TNS
-4,778 ns (``repair.rpt``)::

    setup WNS -1341.8 ps, TNS -4777899.0 ps (slow corner, func)

The worst group was the broadcast register in ``top_ingress`` to the
``pd*_data`` pins of all eight slices (1,571 endpoints), then the
configuration registers of ``config_fanout`` to the slices' ``cfg_*`` pins.
The slice then asked for its inputs 550 ps after the clock and put the
broadcast straight into its queue selects. Detailed placement then stopped
with DPL-0036: repair buffers had been put over the slices, far from any
row.

The fix was on the slice side: an input register at the slice's port edge,
so the top has 700 ps for the broadcast. The top's legalization may now move
repair buffers further, and timing repair works on the worst 20% of the
failing endpoints.

top_place_2: slice views with the input register
================================================

The top logic was synthesized again with the RTL of commit ``133e27d`` and
placed with the views of ``slice_place_3``: 31,136 cells of top logic and
8,729 flip-flops, a core of 629.424 x 617.760 um (die 633.744 x 622.080 um)
and 10 um channels. Global placement ended at 61.1% utilization with 41,265
cells (``global_place.rpt``)::

    core area 388833.0 um2, utilization 61.1% (cells and macros over core)
    cells 41265, flip-flops 8729, cell area 6868.4 um2, macro area 230577.7 um2

After ``repair_design`` the worst path was still the broadcast into the
farthest slice (``repair.log``, first line of ``repair_timing``)::

    0* | ... | -2147.543 | -1056488.8 | -6196917.0 | 10257 | g_slice\[7\].u_slice/pd0_data[163]

``repair_timing`` had made no reported progress after 16 minutes and the run
was stopped there, so the top has no detailed placement and no
``check_floorplan`` result yet. The slice views explain part of the miss:
each ``pd*_data`` pin loads 19 to 35 fF, because the slice's input
flip-flops are not held at the pins, so one broadcast register drives about
280 fF of pins plus 600 um of wire. The next run holds the slice's input
register at its pins, duplicates the broadcast register for each band, and
reads the paths again at global placement before repairing.

top_place_3: transition limit on the slice pins, lane pins in the middle
========================================================================

The slice views of ``slice_place_4`` hold the input register at the pins,
so each ``pd*_data`` pin now loads one flip-flop and a port buffer. The top
logic of commit ``38ec7f7`` was placed with them. A first repair still left
the broadcast and the configuration nets into the slices unbuffered, with
one inverter driving eight slice pins through 600 um of wire
(``repair_paths.rpt``)::

     8  281.3   58.8   34.7   98.7 ^ _35134_/Y (INVx8_ASAP7_75t_SL)
              5692.0 1900.7 1999.4 ^ g_slice[3].u_slice/pd1_data[127] (rsc_slice)

The slice views carry no transition limit on their pins, so ``repair_design``
saw no violation on these nets. The top constraints now set the cells' own
320 ps limit on the whole design. The lane pins also keep to the middle
200 um of the west and east edges, so the ingress and the root node stand
halfway between the two bands they serve, and the port registers (1,106)
are fixed beside their pins as in the slice.

After repair and detailed placement (``detail_place.rpt``)::

    cells 55592, flip-flops 8729, cell area 10979.4 um2, macro area 231316.7 um2
    flavours: LVT 41372, RVT 13053, SLVT 1167 (2.1% SLVT)
    setup WNS -481.1 ps, TNS -834402.6 ps (slow corner, func)

     slack ps   ends  from -> to
       -481.1   1504  u_egress.g_middle[*].u_node.held[*]$_DFF_P_ -> u_egress.g_middle[*].u_node.g_entry[*].stored[*]$_DFF_P_
       -479.0     20  u_ingress.arrived[*]$_DFF_P_ -> u_fanout.accepted_total[*]$_DFF_P_
       -463.7      7  u_ingress.queued[*]$_DFF_P_ -> u_ingress.slice_valid0[*]$_DFF_P_
       -416.3      5  u_reset_sync.slice_rst_n$_DFF_P_ -> g_slice[*].u_slice/rst_n
       -406.1     37  u_fanout.cfg_addr[*]$_DFF_P_ -> g_slice[*].u_slice/cfg_addr[*]
       -337.3    796  cd0_ready -> u_egress.u_root.g_entry[*].stored[*]$_DFF_P_

The broadcast into the slices now ends within 15 ps of its budget. What is
left is in the top's own logic: the merge nodes' queue control drives 199-bit
selects on four entries through several levels, the ingress's arrival flags
feed the accepted count and the credit arithmetic of all eight slices in one
cycle, and one register drives the configuration and the reset of all eight
slices. These need RTL changes, not repair. ``check_floorplan`` passed
(utilization 62.1%, SLVT 2.1%, 8 slices in R0 and MX, 1,768 pins on their
sides, signals M2 to M7).

============================  ==============  ==============
figure                        top_place_2     top_place_3
============================  ==============  ==============
stage reached                 global place    detailed place
WNS after repair              -2,148 ps       -417 ps
WNS at detailed placement     not reached     -481 ps
cells placed                  41,265 (GP)     55,592
SLVT share                    0.0%            2.1%
============================  ==============  ==============

Not measured here: hold, clock insertion, routing. The slice views are
from a placed slice without a clock tree, and the register files have only
a typical view, so these figures are estimates.

top_place_4: top RTL restructure, chains stitched, repair on the legal placement
================================================================================

The top RTL was reworked against the paths of ``top_place_3``: every slice
has its own copy of the configuration bus and of its reset behind clock
gates, the merge nodes register their entry selects for zero, one and two
departures so that ``out_ready`` only picks one of them, the ingress forms
its credit results ahead of the send decision, and the accepted and
delivered counts are added a cycle after they arrive. Synthesis gave 31,234
cells. The scan chains are now stitched after global placement, so repair
sees their wires.

Repair ended at WNS -73.7 ps, but detailed placement took it to -147 ps
even with two rounds of repair on the legal placement (``detail_place.log``)::

    detail_place: round 1, setup WNS -83.9 ps
    detail_place: round 2, setup WNS -89.8 ps
    setup WNS -147.0 ps, TNS -27276.8 ps (slow corner, func)

Each legalization undid the repair: the first one started the next round at
a TNS of -132 ns. We legalized the repaired database once more in a scratch
session and measured how far each cell moved. 9,615 cells stood over the
slices before legalization, where the top has no rows, and 2,663 of them
moved by more than 50 um, up to 110 um::

    cells over macros before legalization: 9615
    moved more than 20 um: 5428, of them over a macro before: 5276
    by prefix: u_egress 1 wire 5259 load_slew 164 rebuffer 4

Nearly all of them are the buffers that ``repair_design`` strings along long
nets against the 320 ps transition limit. Over a slice they can only go to
the band or channel at its edge, which piles a chain up at both ends and
leaves the wire between unbuffered.

top_place_5: long nets estimated on M5
======================================

The flow estimates every signal wire with the platform's average layer
values (0.032 ohm and 0.173 fF per um). The top's nets that cross a slice
are hundreds of microns long and are routed on M4 to M7, whose resistance is
0.012 to 0.020 ohm per um. With that average, ``repair_design`` needed a
buffer every 25 um or so. The top now estimates its signal wires on M5
(``SIGNAL_WIRE_LAYER``) and runs one repair round after legalization. This
run started from the global placement and the stitched chains of
``top_place_4``; in the flow the setting applies from global placement on.

============================  ==============  ==============  ==============
figure                        top_place_3     top_place_4     top_place_5
============================  ==============  ==============  ==============
top RTL                       38ec7f7         restructured    restructured
signal wire estimate          average         average         M5
buffers from repair_design    not counted     13,927          fewer, see cells
WNS after repair              -417 ps         -73.7 ps        -0.7 ps
WNS at detailed placement     -481 ps         -147.0 ps       +2.2 ps
TNS at detailed placement     -834 ns         -27.3 ns        0
cells placed                  55,592          49,339          44,164
============================  ==============  ==============  ==============

Read with the platform's average wire values instead, the top_place_5
placement has WNS -209 ps (TNS -118 ns), led by the broadcast into the
slices (-209 ps, 336 ends), the root grants into the middle nodes' entries
(-182 ps) and the middle nodes' held bits into the root grants (-165 ps).
Which estimate is nearer is decided by the routed wires, not here.

top_place_6: the committed top flow with the routed slice's views
==================================================================

The top flow of commit ``be046ba`` from synthesis to detailed placement,
run outside make with the views of the routed slice of ``slice_route_2``
(make would have rebuilt the slice first), 4 threads. Those views carry
the slice's clock tree: its timing model gives the clock pin a tree path of
204 to 345 ps, where the placed slice's views of the earlier runs had none
that meant anything. The top's own registers still have ideal clocks at
this stage, so every path across the slice boundary carries the slice's
insertion against the top (``repair.log``, ``detail_place.log``)::

    repair:        setup WNS -220.3 ps, TNS -5579.7 ps (slow corner, func)
    detail_place:  round 1, setup WNS -227.1 ps
                   setup WNS -227.1 ps, TNS -7884.4 ps (slow corner, func)

Read with the platform's average wire values after repair, the paths across
the boundary lead: the slices' ``scan_out`` into the top's ``scan_out``
ports (-504 ps, 32 ends), the slices' ``cd0_valid`` into the leaf nodes
(-72 ps) and ``pd_credit`` into the ingress credits (-70 ps), beside the top's
own paths of ``top_place_5`` (bridge to the bus copies -165 ps, middle-node
held bits into the root grants -147 ps, root grants into the middle nodes'
entries -134 ps). The ideal-clock stages of the top need the slices'
insertion in their clock model (a clock latency on the top's own registers
that the tree will then have to meet) before their figures compare with
``top_place_5``.

The tree stage then ran on this placement without the crash of the earlier
scratch run, whose placement held the placed slice's abstract. Its figures
before timing repair (``cts_tree.rpt``)::

    slow corner: setup WNS -621.6 ps, TNS -491595.1 ps; hold WNS -403.9 ps, TNS -377421.3 ps
    clock clk, 9046 flops: slow corner insertion 837.6 to 1342.4 ps (skew 504.9), ...
    clock clk, 8 macros: slow corner insertion 634.2 to 712.3 ps (skew 78.1), ...
    clock reg_clk, 93 flops: slow corner insertion 228.8 to 281.1 ps (skew 52.3), ...

The tree builder reached the slices' clock pins at 634 to 712 ps and then
delayed the top's own flops towards the slices' flops behind those pins
(255 delay buffers), against 595 ps from the clock port to any register.
The top needs a tree of its own design from the north edge to the eight
slice pins, with the top's registers hung at the depth that matches the
slices' insertion. Timing repair, routing and sign-off of this run had not
finished when this record was written.

top_place_7: port buffers at their pins
=======================================

The committed top flow from global placement on, with the routed slice's
views, run outside make (make would have rebuilt the slice first), 6 threads.
Read with the M5 estimate, the detailed placement of ``top_place_6`` had
two kinds of unbuffered wire. The output ports saw transitions of up to
2.9 ns, because global placement had pulled the port buffers and the tie
cells of the tied-off descriptor bits towards their logic, and
``repair_design`` does not buffer the wire from a buffer to its port::

    cd0_data[237]   320.00 2926.27 -2606.27 (VIOLATED)
    scan_out[39]    output10508/Y (BUFx16f) 102 fF, 434 ps of wire to the north edge

The repair rounds of the detailed placement had also strung six buffers on
the ``clk`` port net, 125 ps ahead of the later tree. The flow now moves
every buffer on a port net, and the tie cell behind it, to the core edge
beside its pin after global placement (``PORT_BUFFERS_AT_PINS``), and every
``repair_design`` leaves the clock nets to the tree builder.

================================  ==============  ==============
figure                            top_place_6     top_place_7
================================  ==============  ==============
WNS after repair                  -220.3 ps       -59.6 ps
WNS at detailed placement         -227.1 ps       -111.5 ps
TNS at detailed placement         -7.9 ns         -3.3 ns
cells                             44,164          44,739
================================  ==============  ==============

The remaining misses were the southern slices' ``scan_out`` into the top's
``scan_out`` ports (-111.5 ps, 29 ends) and the root grants into the middle
nodes' entries (-46.2 ps, 86 ends). The scan wires cross the slice array,
and their repair buffers, put over the slices, were moved by legalization
into the bands: one 530 um wire kept two buffers at its ends.

top_place_8: rows in the channels
=================================

The floorplan cut rows narrower than 14 um, so the 10 um channels between
the slices had no rows, and no buffer could stand in them. With
``ROW_MIN_WIDTH`` at 4 um the channels keep their 6 um rows, and
``tapcell`` gives each of them taps (1,406 taps in the middle channel of
the north row). Floorplan to detailed placement, 6 threads.

================================  ==============  ==============
figure                            top_place_7     top_place_8
================================  ==============  ==============
WNS after repair                  -59.6 ps        -67.2 ps
WNS at detailed placement         -111.5 ps       -65.7 ps
TNS at detailed placement         -3.3 ns         -0.79 ns
cells                             44,739          44,429
SLVT share                        not read        1.9%
================================  ==============  ==============

Only scan paths were left: ``scan_out`` of the southern slices (-65.7 ps,
20 ends) and ``scan_in`` into the southern slices (-38.5 ps, 4 ends), the
latter with one 530 um wire of 270 ps and 816 ps transition at the slice
pin that ``repair_design`` had not split. ``check_floorplan`` passed on this
placement (61.9% utilization, 1.9% SLVT, pins, halos, chains).

top_place_9: long wires and the scan ports' clocks
==================================================

Two fixes, from the scan stitching of ``top_place_8`` on, 6 threads:

- ``repair_design`` gets ``-max_wire_length 200`` at the top
  (``MAX_WIRE_LENGTH``), since it judges a net's transition at the driver.
- The scan ports counted against ``clk`` even where the chain is the
  register clock's. On the built tree that path read -448 ps, because an
  input delay with a reference pin carries that register's clock arrival
  while the crossing's ``set_max_delay -ignore_clock_latency`` drops the
  capture clock's. Scan stitching now gives the clock domains the free scan
  ports in the order of their names, so ``scan_in[67]`` and
  ``scan_out[67]`` are the register clock's, and the constraints say so.

The detailed placement ended at WNS -65.7 ps and TNS -0.63 ns, all of it on
20 ``scan_out`` ends of the southern slices::

    g_slice[5].u_slice/scan_out[7]   243.7 ps after the clock at the slice pin
    four BUFx16f along 560 um        188.6 ps, output buffer 104.2 ps
    data arrival 537.7 ps, required 472.0 ps (410 ps outside)

Scan data moves only in the shift mode, at 5 ns, so the functional mode now
bounds the scan outputs with 300 ps outside instead of the parser side's
410 ps (specification, Timing budgets). Read again with that budget, the
same database meets timing at the slow corner with ideal clocks::

    setup WNS 0.9 ps, TNS 0.0 ps (slow corner, func)
    cells 45739, flip-flops 9139, cell area 10567.9 um2, 1.8% SLVT, 62.0% utilization

The flow itself ran this placement with the 410 ps budget; the figure above
is the detailed-placement database timed with the committed constraints in
a session of its own. Hold, clock insertion and routing are not measured at
this stage.
