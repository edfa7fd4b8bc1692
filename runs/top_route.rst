==============
Top tree runs
==============

The top's tree stage runs on a top placement with the routed slice's views
of ``slice_route_2``, outside make (make would have rebuilt the slice
first). Figures are from the stage reports (``cts_tree.rpt`` before timing
repair, ``cts.rpt`` after it, ``clock_taps.rpt``); insertion is read at
every register's clock pin with the flow's M5 clock wire estimate.

Tree-builder trials on the top_place_6 placement
================================================

With the slice pins left on the clock net, the tree builder put them on a
macro tree and clocked them at 634 to 712 ps, and the top's flops at 838 to
1,342 ps (``top_place_6``). With the slice pins taken off the net, the
top's own flops came at 597 to 1,101 ps: the branch buffers that the tree
builder had put over the slices were moved by up to 108 um when they were
legalized, six repair buffers stood on the port net ahead of the root, and
four delay buffers at the root balanced the ungated registers against the
gated ones. A trunk of our own to the slice pins reached them at 506 to 508
ps on that placement, whose channels had no rows, so the trunk's buffers in
the channels were moved to the band edges.

top_cts_1: trunk and band taps
==============================

``flow/block_clock.tcl`` on the ``top_place_8`` placement: a trunk of BUFx24
from the port to the eight slice pins, 19 band taps and 40 feeds of their
own for the clock gates with more than 24 sinks, trees grown by the tree
builder from each tap and gate, and delay buffers in front of each tap to
the slice pins' mean plus the slice insertion (274 ps). Slow corner::

    block pins at 484.1 ps, block insertion 274.2 ps, target 760.6 ps
    clock clk, 9046 flops: slow corner insertion 693.0 to 835.9 ps (skew 142.9)
    clock clk, 8 macros: slow corner insertion 456.4 to 513.1 ps (skew 56.7)
    clock reg_clk, 93 flops: slow corner insertion 218.3 to 241.7 ps (skew 23.4)

The trunk is slow because its wires are: 100 to 150 um of M5-estimated wire
into a BUFx24's input cost about 65 ps a stage. The delay tuning overshot
several taps by up to 67 ps, because the first buffer in front of a tap
also takes over the drive of the tap's input and its step said little about
the next ones. Timing repair then inserted 8,611 hold buffers and ended at
setup -969.9 ps: the port-hold repair had put an HB1 delay cell at a
``scan_in`` port in front of a 75 fF wire to a slice pin (838 ps). Two
constraint faults showed here as well: the register clock's scan chain was
timed from ``clk`` (-448 ps, fixed in ``top_place_9``), and the stage's
``repair_clock_nets`` stops on a ``dont_touch`` trunk net (RSZ-3006), so
the top leaves it out.

top_cts_2: smaller trunk buffers, tuning that converges
=======================================================

On the ``top_place_9`` placement: trunk of BUFx16f, two buffers in front of
every tap to measure the step, then rounds that add or remove buffers, a
second tuning after legalization, and no port-hold delay cell in front of a
slice pin. Slow corner before timing repair::

    block pins at 459.0 ps, block insertion 274.2 ps, target 734.4 ps
    clock clk, 9046 flops: slow corner insertion 627.8 to 762.9 ps (skew 135.1), fast corner 383.4 to 479.2 ps (skew 95.8)
    clock clk, 8 macros: slow corner insertion 430.6 to 488.7 ps (skew 58.0), fast corner 287.1 to 334.3 ps (skew 47.2)
    slow corner: setup WNS -214.6 ps, TNS -93523.9 ps; hold WNS -82.8 ps, TNS -98181.1 ps
    fast corner: setup WNS 59.9 ps, TNS 0.0 ps; hold WNS -72.8 ps, TNS -171513.5 ps

============================  ==============  ==============
figure (slow corner)          top_cts_1       top_cts_2
============================  ==============  ==============
slice clock pins              456 to 513 ps   431 to 489 ps
top flops                     693 to 836 ps   628 to 763 ps
slice registers (pins plus    660 to 858 ps   635 to 834 ps
the view's 204 to 345 ps)
============================  ==============  ==============

The slice registers are later than the 595 ps limit from the port, by the
trunk's wires. The taps' means lie within 15 ps of each other (727.9 to
742.4 ps); the top's 135 ps of skew comes from behind a few taps, where
small clock gates and ungated flops share a tap (``tap_1``: 99 flops at
627.8 to 762.9 ps; the ingress queues' gates: 698 to 750 ps). The tuning
balances the slow corner only, and at the fast corner the delay buffers
shrink more than the trunk's wires, so the slices' registers come later
than the top's there: hold missed on 9,117 endpoints before repair.

The stage's timing repair then inserted 3,949 port-hold delay cells and
8,397 hold buffers, which met hold at both corners (+10.4 ps SS, +6.0 ps FF)
and left setup at -958.1 ps, on a ``scan_in`` path into a slice::

    scan_in[23] (in)                       1105.0
    port_hold_67624946/Y (HB1xp67)  837.1  2091.4   74.5 fF of wire to the slice pin
    g_slice[2].u_slice/scan_in[7]          2386.6   required 1428.5

Two faults show here. The port-hold repair treated a slice pin as a register
and put its delay cell at the port, in front of the wire across the slices;
it now leaves hardened blocks' pins alone. And the scan input's budget could
not be met at all: the slice's view asks for ``scan_in`` 157 ps before its
clock pin on the built tree, which leaves 40 ps of wire after 360 ps
outside. The functional mode now gives the scan inputs 50 ps outside
(specification, Timing budgets). ``top_cts_3`` below ran with 0 ps, which
sign-off's constraint check does not accept, since an input's latest
arrival must lie after the clock.

top_cts_3: the tree stage again with both fixes
===============================================

The same placement, tree and tuning as ``top_cts_2`` (the tree figures are
the same to the picosecond), with the port-hold repair kept off the slice
pins and the scan inputs at 0 ps outside (50 ps in the committed
constraints). Timing repair now needed 3,938
port-hold delay cells, in front of the ingress registers and the root's
entries behind ``cd*_ready``, and 635 hold buffers::

    slow corner: setup WNS -90.8 ps, TNS -51583.2 ps; hold WNS -4.3 ps, TNS -7.9 ps
    fast corner: setup WNS 82.2 ps, TNS 0.0 ps; hold WNS -20.3 ps, TNS -61.8 ps
    cells 60499, cell area 12242.9 um2, 6.1% SLVT

The worst setup groups after repair, from ``cts_groups.rpt``::

    -90.8     51  u_ingress.slice_data1[*] -> g_slice[*].u_slice/pd1_data[*]
    -81.9    174  cd0_ready -> u_egress.u_root.g_entry[*].stored[*]
    -70.6     29  g_slice[*].u_slice/cfg_rdata[*] -> u_fanout.response_rdata[*]
    -63.0      1  u_egress.u_root.even_granted[*] -> u_egress.g_middle[*]...u_icg

The broadcast into the slices and the slices' outputs into the top lose the
slice pins' spread (58 ps) and the difference between the top's registers
and the slices' registers behind one pin, and ``cd*_ready`` enters gated
entries whose gate is clocked ahead of them.

Global routing of top_cts_3
===========================

The global-route stage stopped in its pin access, before any routing::

    [ERROR DRT-0073] No access point for g_slice\[0\].u_slice/cd0_data[0] (rsc_slice).
    [ERROR DRT-0073] No access point for g_slice\[4\].u_slice/cd0_data[0] (rsc_slice).

The pin access stops at the first pin without access in each group of
identical instances (one group per orientation), and ``cd0_data[0]`` is
simply the first pin of the slice's LEF. No port pin of the slice had
access. We rebuilt the case in a small design with the tree stage's die,
tracks and slice positions and one pin on a net, and every pin we tried
failed on its own: ``cd0_data[0]``, ``cd0_data[53]``, ``cd0_data[100]``,
``cd1_data[5]``, ``pd0_data[0]``, ``scan_out[7]`` and ``clk``. Four earlier
trials on the tree-stage database had changed nothing (the two slices moved
by 0.432 um, the top cells within 4 um of the pin moved, vias allowed inside
M5 and M6 pins, the nearby supply shapes read), and neither had taking
``cd0_data[0]`` off its net, after which its neighbour ``cd0_data[100]``
was named.

The router reaches a pin of a block either with a wire one pitch long out
of the pin's outer edge or with a via up to the next layer, inside the
block. The abstract blocks M1 to M6 over the block's bounding box, and that
box takes in the 120 nm of the clock pin above the die (the pin is 0.24 um
tall and centred on the north edge). So every obstruction ends at 213.96 um
against the die's 213.84 um, the M5 and M3 obstructions cover the wire out
of each port pin, and the M6 and M4 obstructions take the vias. An M5 pin
gets access as soon as either its M5 obstruction (wire out) or the M6
obstruction (via up) is removed. Earlier trials that cut the obstructions
of the slice master inside the top database showed nothing, because
``odb::dbBox_destroy`` leaves a master's obstruction in place without a
message. The trials below edit the LEF text instead, and on the top
database the slices are swapped to the edited master. The table lists the
small design's trials.

======================================================  ================================  =====================
Abstract                                                Pins on nets                      Pin access
======================================================  ================================  =====================
as written (obstructions to 213.96 um)                  any one pin                       DRT-0073 on that pin
PIN blocks reordered, ``cd0_data[53]`` first            ``cd0_data[0]``, ``[53]``         DRT-0073 on ``[53]``
clock pin cut at the die edge, obstructions as written  ``cd0_data[0]``, ``pd0_data[0]``  DRT-0073
port pins 0.24 or 0.5 um long, obstructions as written  ``cd0_data[0]``, ``pd0_data[0]``  DRT-0073
obstructions cut to 213.85 to 213.90 um                 ``cd0_data[0]``, ``pd0_data[0]``  DRT-0073
only the M5 obstruction kept                            ``cd0_data[0]``                   access by a via to M6
M5 and M6 obstructions kept                             ``cd0_data[0]``                   DRT-0073
obstructions cut at the die edge                        every signal pin                  access
same, slices 0.27 to 0.81 um north or 0.432 um east     every signal pin                  access
same, port pins 0.096 to 0.24 um long                   ``cd0_data[0]``                   access
written without ``-bloat_occupied_layers``              every signal pin                  access
======================================================  ================================  =====================

``flow/views.tcl`` now cuts every obstruction rectangle back to the die
after ``write_abstract_lef``. On ``slice_route_2`` the slow corner's views
give the same LEF as before except 12 rectangles that end at 213.84 um; the
liberty and Verilog views are unchanged. The full pin access of the
``top_cts_3`` database with the slices on that LEF completes in 7 min 16 s
on 4 threads::

    #macroGenAp            = 8266
    #macroValidPlanarAp    = 8212
    #macroValidViaAp       = 4
    #macroNoAp             = 0

With the LEF as written it stops after 8 s with the two errors above.

The clock pin keeps its 120 nm above the die. It stands between two M5
tracks (at 67.584 um, with tracks at 67.548 and 67.596 um in slice
coordinates), and the router gives it no wire out of its edge, only a via
(4 via access points with the pin as written). Moved 120 nm down into the
die at the same place it has no access (DRT-0073 on ``clk``), and on a
track it has. A slice floorplan that puts the clock pin inside
the die must also put it on a track.

Every top stage holds the slice master that the scan stage read from the
LEF, so the top is rebuilt from the scan stage on with the new views
(``top_route_1`` below).

top_route_1: the top rebuilt with the cut abstract and a register trunk
=======================================================================

The top ran from synthesis through its tree stage with the committed flow
of ``e60d195``, on ``slice_route_2``'s views with the cut abstract (the
liberty views and GDS unchanged), on 7 threads. Two changes to the tree
came with it.

The probe of ``top_cts_3``'s database traced the path to the last slice
pin: seven ``BUFx16f`` stages, of which the trunk's centre buffer drove 18
inputs, the south hub 13 and the pair buffer 11, since the taps of the
top's registers hung on the nearest trunk buffer. With those side loads
taken off in a scratch copy, the eight slice pins came 412 to 414 ps after
the port on the M5 estimate (445 to 510 ps with them), 362 ps on M6 and 343
ps on M7. Smaller trunk buffers did no better (``BUFx12f`` 402 ps on M5,
``BUFx24`` 445 ps): the wire sets the delay. So the taps now hang on a
second trunk that leaves the root buffer beside the first one, and the
top's clock nets are routed on M6 and M7 and estimated on M6.

=============================  ================  =================
tree stage, SS                 top_cts_3         top_route_1
=============================  ================  =================
slice clock pins               431 to 489 ps     351.5 to 352.4 ps
tap target (pins + 274 ps)     about 742 ps      626.2 ps
top flops                      628 to 763 ps     518.1 to 648.8 ps
setup after repair             -90.8 ps          -168.9 ps
hold after repair, SS / FF     -4.3 / -20.3 ps   +1.2 / -12.2 ps
cells                          60,499            59,346
=============================  ================  =================

The slices' registers now come up to about 697 ps after the port (pins plus
the view's longest clock tree path of 345 ps), against 595 ps. The taps
meet their target within 8 ps on the mean, with 7 to 21 delay buffers each,
but tap_1 (99 flops) spreads from 518 to 648 ps, and the ingress registers
behind it are clocked 86 ps before the mean. Their inputs from ``pd*_data``
carry seven hold delay cells each (one from the resizer, six from the
delay-cell rounds) and miss setup by 168.9 ps, the worst group after
repair. Why hold repair wanted them there was not traced::

    -168.9     56  pd0_data[*] -> u_ingress.arrival[*][*]$_DFF_P_
    -165.2     36  pd1_data[*] -> u_ingress.arrival[*][*]$_DFF_P_
     -65.7     31  u_ingress.slice_data1[*]$_DFF_P_ -> g_slice[*].u_slice/pd1_data[*]
     -44.6    157  cd0_ready -> u_egress.u_root.g_entry[*].stored[*]$_DFF_P_

Placement on the rebuilt top: detailed placement WNS -11.9 ps, 45,743
cells, 62.0% utilization, 1.5% SLVT (53 min from scan insertion to
detailed placement, 20 min for the tree stage).

The global-route stage completed its pin access (8,266 access points, none
missing) and then did not converge. After 25 minutes it was still in the
router's extra passes (12 of 100), on about two of the seven threads, and
was stopped. A scratch run of the same settings with no extra passes and
``-allow_congestion`` shows how far off it is::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             4751450       1170343           24.63%            157 /  1 / 406229
    M3             5954002       1042864           17.52%            12 / 52 / 55782
    M4             4552353       1059250           23.27%            228 /  1 / 350708
    M5             4391092        459633           10.47%             8 / 19 / 21893
    M6             2816689        523129           18.57%            27 /  2 / 100147
    M7             2794514        118699            4.25%             1 / 16 / 6325
    Total         25260100       4373918           17.32%            433 / 91 / 941084

The demand is 17% of the resources, so the top is not short of wire as a
whole; the overflow sits in a few strips. The congestion report lists
20,000 cells (its limit). By their overflow, 61% lie within 15 um of the
slices' port edges (y = 92.3 um for the south row, 530.3 um for the north
row), mostly horizontal, 16% in the 10 um channel between the rows and 15
um either side, 19% over the slice rows and 4% elsewhere in the bands.
Each port edge carries 1,151 pins on 135 um, which all leave the slice
vertically (M3 and M5) and then turn along the band within a few gcells
of the edge, and over the slices only M7 is free. The same run with the clock
nets allowed down to M4 gives 937,289 (Max H 419), so routing the clock on
M6 and M7 is not the cause. A scratch run with 5 extra passes, stopped
after 26, disabled the non-default rules of some clock nets to relieve
congestion (GRT-0273) and did not finish.

The fix has to give the wires room where they leave the slices. One idea
was tried at global placement in a scratch copy of the floorplan script: a
hard placement blockage 10 um deep along each slice's port edge. Both
global placements were routed globally without extra passes and without
the detailed router's pin access (whose patterns for unlegalized cells
took over 20 minutes):

========================================  ============  ==============
global placement, one routing pass        as committed  10 um strips
========================================  ============  ==============
total overflow                            1,313,139     1,138,845
Max H / Max V                             190 / 28      161 / 26
share within 15 um of the port edges      55%           50%
share over the slice rows                 38%           42%
========================================  ============  ==============

The strips take 13% off, far from enough, so they stay out of the flow.
Other ideas, not tried: the slices' port pins on a longer edge than the
135 um north edge, wider bands, or a floorplan whose slices face each
other across a wider channel. Each of them means a new floorplan and
placement of the top, and the first a new slice layout. The top has no
routed database, GDS or sign-off run yet.

Which nets fill the port edges
==============================

Scratch runs on ``top_route_1``'s tree-stage database took chosen slice
pins off their nets and routed once globally, without extra passes and
without pin access (the committed router settings otherwise):

=========================================  ==========  ===========
pins taken off (all eight slices)          overflow    Max H / V
=========================================  ==========  ===========
none                                       942,723     421 / 96
``cd0_data``, ``cd1_data`` (3,136)         801,648     429 / 101
``pd0_data``, ``pd1_data`` (5,312)         438,544     72 / 20
both (8,448)                               277,343     73 / 21
every slice pin but ``clk`` (9,208)        270,808     66 / 21
=========================================  ==========  ===========

The broadcast makes the edge rows: each of its 664 bits enters the four
slices of a band at the same offset along their port edges, so the bit's
Steiner tree is a line along the edge, and every bit takes the same gcell
row. What stays with all slice pins off is led by the broadcast nets'
remaining trees (``broadcast_data1[*]`` head the congestion report): the
repair buffers that the placement had put over the slices were legalized
into the bands and channels, and their wires zig-zag across the slices.
With one buffer per broadcast slice pin inserted on the same database,
each 3 to 48 um into the band at a row chosen by the pin's place along the
edge, the single pass gave 627,349 (Max H 100), with the old buffer trees
still in place.

top_route_2: broadcast buffers fixed in the bands
=================================================

``flow/broadcast.tcl`` (new, top only, before global placement): one
``BUFx2`` per broadcast slice pin, on the band row 3 to 48 um from the port
edge that the pin's place along the edge selects (the k-th pin takes row k
modulo 167, the same in every slice), and one ``BUFx4f`` head per bit and
band 6 um west of the first slice column, on the same row as its taps. A
bit's run along a band then keeps to its own row, and its trunk from the
ingress to the two heads runs in the west band. The buffers are fixed for
global placement and released to legalization after it; as ``dont_touch``
they stopped repair_design (RSZ-3006, it cannot buffer in front of a
``dont_touch`` load). 5,312 taps and 1,328 heads. Same flow otherwise, on
``slice_route_4``'s views.

At global placement, one routing pass as above:

========================================  ============  ==============
global placement, one routing pass        top_route_1   top_route_2
========================================  ============  ==============
total overflow                            1,313,139     228,337
Max H / Max V                             190 / 28      39 / 21
share over the slices                     50%           74%
share within 5 um inside or 15 um         48%           16%
outside the port edges
========================================  ============  ==============

The shares count the overflow of the 20,000 gcells that the congestion
report lists (its limit), by a scratch script whose regions differ a little
from the table of ``top_route_1`` above. What is left lies mostly over the slices, on nets that the pattern routes
of a single pass draw across them (the clock net and a high-fanout net
among the first), which the router's extra passes move.

top_route_2 through the tree stage
----------------------------------

Placement and tree stage (8 threads; global placement 11 minutes, repair
25, detailed placement 7, tree 24):

=============================  ================  =================
figure                         top_route_1       top_route_2
=============================  ================  =================
repair, setup WNS (SS)         not kept          -7.5 ps
detailed placement WNS         -11.9 ps          -7.9 ps
cells at detailed placement    45,743            52,362
slice clock pins (SS)          351.5 to 352.4    363.8 to 364.7 ps
top flops (SS, tree stage)     518.1 to 648.8    273.4 to 628.9 ps
after repair: setup / hold FF  -168.9 / -12.2    -84.6 / +9.5 ps
cells after the tree stage     59,346            65,498
=============================  ================  =================

Global routing, one pass without pin access (placement stages) or with the
clock tree (tree stage):

=============================  ==============  =============
database                       top_route_1     top_route_2
=============================  ==============  =============
global placement               1,313,139       228,337
repair (unlegalized)           not run         349,122
detailed placement             not run         127,221
tree stage                     942,723         165,093
=============================  ==============  =============

At the tree stage the overflow no longer sits at the port edges: the
largest share is horizontal over the slices (pattern routes across them),
then a spot in the north band around the clock root (x 300 to 320 um, y
530 to 570 um), where the trunk, the register trunk and the tap and gate
feeds climb to M7, the only vertical clock layer there.

The taps of the tree stage meet their target (604 ps) within about 30 ps,
but the top's flops start at 273.4 ps: the clock gate of
``u_reset_sync.g_area_reset[1]`` hangs on a copy of the buffer
``clkbuf_block_tap_19_x_1`` (``clone_1_...``, the resizer's gate cloning),
which is fed from the register trunk ahead of the tap's delay chain, and
its two ``running`` registers reach every egress node's ``held`` bits. Hold
repair then put in 6,815 buffers (4,020 delay cells at the endpoints). The
tree stage's report before its timing repair shows the same 273.4 ps, so
the copy, or the early hang of the gate, predates that repair; where it
comes from was not traced.

The global-route stage with 100 congestion passes was stopped after 18
passes in 49 minutes, slowed by a scratch router of 3 threads that ran
beside it by mistake. FastRoute prints no overflow between passes. A
scratch run of 10 passes on 2 threads had not finished after 20 minutes:
at the end of each round of passes it turns off the non-default rules of
a few clock nets (GRT-0273) and starts the round again. The top's global
routing therefore takes 10 passes (``ROUTE_ITERATIONS``) and hands what is
left to the detailed router (``ROUTE_OVERFLOW``). With those settings the
stage ran 12 passes, took the rule off three clock nets and began the
round again, so it was stopped after 32 minutes, and the top's clock nets
now lose their non-default rule before global routing (``CLOCK_NDR = no``,
148 nets): double spacing on the top's M6 and M7 clock wires is not worth
a router that does not end.

With ``CLOCK_NDR = no`` the stage's 10 passes took 8 minutes (8 threads) and
left an overflow of 82,796, 58,000 of it on M2. What is left lies over the
slices near the east end of the centre channel (x 480 to 600 um, y 280 to
320 um), where the trunk's root merge node, the east band's broadcast heads
and the hold delay cells of the tree stage meet, and at the lane pins of the
west band. Ahead of the stage's repair, setup was -676.5 ps (SS), the slice
clock pins were clocked at 397 to 502 ps and the top's flops up to 707 ps:
the global-route estimate of the trunk is far slower than the tree stage's.
The stage was in its ``repair_design`` when the machine was restarted and the
build folder lost; top_route_2 has no detailed route. The release run of
``make signoff`` routes the top with the router's passes bounded to 8
(``DETAIL_ITERATIONS``), since no top has yet been routed in detail and its
run time on this overflow is not known.

Early registers behind a copied tap buffer
------------------------------------------

The release run of ``make signoff`` at ``0201482`` repeated the early clock
of top_route_2 (tree stage, SS: top flops at 273.4 to 628.9 ps). Its tree
database holds two copies of tap buffers, which the tree builder makes when
it splits a tap's sinks (``clone_1_clkbuf_block_tap_1_x_1`` and
``clone_1_clkbuf_block_tap_19_x_1``). Both hang on the register trunk, the
second on ``net30296`` beside ``clkbuf_block_register_north_1``, behind a
buffer that the clock-net repair put on the trunk, while the tap itself
sits behind its 23 delay buffers (``clknet_delay_tap_19_22``). The delay
tuning moved only the tap's own input behind each new delay buffer.

``flow/block_clock.tcl`` now moves each copy onto its tap's input net
before the tuning, so the copies go behind the delay buffers with their tap,
and counts the copies' registers in the tap's mean. A scratch run of the
tree stage's first part (to the tap trim, 2 threads, on the release run's
detailed placement) then had the copy behind the ninth and thirteenth delay
buffer, but tap_19's registers at 526.0 and 690.2 ps: the one flop of the
tap and the clock gate of ``u_reset_sync.g_area_reset[1]`` behind the copy
were tuned as one. Every clock gate now gets a feed of its own (54, from
40). In a second scratch run, the top's registers on ``clk`` came at 582.4
to 628.0 ps (SS, placement estimate), against 273.4 to 628.9 ps in the
release run's tree stage. The timing repair of the stage was not run in
either scratch run.

A third scratch run took the whole tree stage of ``b070b2a`` (4 threads) on
the same placement, against the release run's tree stage at ``0201482``
(stage reports, SS for setup and FF for hold):

================================  ================  ================
tree stage, after its repair      0201482 (release) b070b2a (scratch)
================================  ================  ================
top flops on clk, SS              273.4 to 628.9    582.4 to 628.0 ps
skew over those flops, SS         355.5 ps          45.6 ps
setup WNS / TNS, SS               -137.0 / -7.7 ns  -121.8 / -14.9 ns
hold WNS, FF                      +4.2 ps           +6.0 ps
hold buffers (RSZ-0032)           7,109             7,286
cells                             65,825            66,126
================================  ================  ================

The early gate was not what drives the hold repair: the count of hold
buffers stayed about the same, and 4,020 of the release run's are delay
cells at the input ports. Setup TNS doubled. The worst paths were not read,
so the cause is not known; a likely one is that the registers behind the
gate of ``u_reset_sync.g_area_reset[1]`` now launch at the taps' target
instead of 330 ps before it.

release_1 and top_route_3
-------------------------

In release_1 (``make signoff`` on a clean clone of ``0201482``) the top's
stages ran on 7 threads beside the slice's layout: global placement 23
minutes, the repair stage 45 (setup -2.7 ps), detailed placement (-1.3 ps,
52,358 cells) and the tree stage (figures above). Its global route left an
overflow of 134,288 after 10 passes, and its estimate put the slice clock
pins at 403.0 to 598.0 ps (368.9 to 369.9 ps at the tree stage) and setup at
-801.9 ps. The stage's ``repair_design`` then reported 70,472 nets to
repair and printed no further line in 40 minutes; the stage was stopped,
and the top goes to the detailed router unrepaired since
(``GLOBAL_ROUTE_REPAIR = no``).

top_route_3 took the top on from release_1's detailed placement at
``2537373`` (``f55430c`` from the global route on) in a checkout of its own
(7 threads), with the slice's early
views of release_1. Its tree stage gave the figures of the third scratch run
above, to the digit. Global routing (pin access and 10 passes, 40 minutes)
left::

    M2   69,208    M3   40,369    M4   11,731
    M5    5,958    M6    4,529    M7    2,544    total 134,339

with its estimate at setup -944.1 ps (SS), the top's clk registers at 580.1
to 835.0 ps and the slice pins at 401.0 to 524.0 ps. M2 and M3 carry four
fifths of it at a usage of 32 and 24%: the overflow is local, not a lack
of tracks over the die. Of the 26,552 overflow of the 20,000 gcells that the
congestion report lists (its limit), 21,256 lie on gcells with no capacity,
that is on routes drawn across the slices' obstructions, and the largest
share lies at x 450 to 600 um, y 250 to 350 um, the east end of the centre
channel where the trunk's root node and the east band's heads meet, as in
top_route_2 (scratch count in 50 um bins, not kept).

With its database written, the stage stopped on its skip of the repair::

    Error: global_route.tcl, 72 invoked "return" outside of a proc.

and make deleted the database. The skip now lies in an ``if`` around a
procedure (``f55430c``), and the stage was run again from the tree stage.

Where the overflow of top_route_3 came from
-------------------------------------------

The nets of the congestion report's hot spot, read in the tree-stage
database of top_route_3 (driver and loads with their places), were the
buses of the egress: the two middle merge nodes stood in the centre channel
(x 480 to 540 um, y 308 to 314 um), their inputs came from the leaves in the
north and south bands down and up the channel between the east columns (x
458 to 468 um), where repair had stacked its long-wire buffers, and their
outputs and the root's select cells ran east along the 10 um centre channel
to the root in the east band. The top has no horizontal layer over the
slices (M7 runs vertically; M6 and below are the slices'), so every such
wire that does not fit the channel's tracks is drawn across the slices'
obstructions.

The channels had no placement blockage, so global placement treated them as
free rows. ``3872cf8`` puts soft placement blockages over the four channels:
global placement keeps logic out of them, and the legalizer, which ignores
soft blockages, still places the clock trunk and repair buffers there.

Probes on the placement of ``3872cf8`` (own global route of the placed
database with the stage's layers and adjustment, no pin access, 10 passes
with overflow allowed, overflow summed from the congestion report):

========================================  ============  ====================
database                                  movable cells overflow (report sum)
                                          over the
                                          array or in
                                          its channels
========================================  ============  ====================
release_1, after global placement         4,257         not finished after 25
                                                        minutes, stopped
3872cf8, after global placement           138 (132 of   8,081, all on gcells
                                          them OA22)    over the slices
3872cf8, after detailed placement         109 OA22 and  10,037, 10,035 of it
                                          1,970 repair  horizontal, on gcells
                                          buffers       over the slices
========================================  ============  ====================

After global placement only the root's input selects (132 OA22 cells, whose
inputs come from both middle nodes and whose outputs go to the root) were
still over the slices, in the 10% of overflow that the placer leaves; the
legalizer put them into the centre channel. Repair buffers the long wires
from the middle nodes, now in the bands, to the root along straight lines
over the slices, and the legalizer moved those buffers to the nearest rows,
the channel between the east columns (1,183 buffers) and the east band; the
wire between a buffer on one side of a slice and the next on the other side
has no horizontal track, and those wires are the overflow of the last probe.

A trial fenced the root with its fan-in cone into the east band and each
middle node with its cone into the east end of its band (region groups of
824 registers and about 1,870 further cells each, 10 to 12% of their
fences). Global placement with the three groups stopped::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    Automatically adjusting to uniform density -0.0400.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

Each group's placer counted 18,603 to 18,749 um2 of fixed cells against a
fence of 4,480 to 5,290 um2. The fences are not committed; moving the fenced
cells into their fences after global placement, for the legalizer to keep
them there, is the next step, and it changes the stage scripts that the
slice shares.

release_2: the top with the channels blocked
---------------------------------------------

release_2 is ``make signoff`` on a clean clone of ``8088855`` (3872cf8 with
the typical corner added to the flat-timing check), whose ``build`` folder
was filled beforehand with a copy of release_1's. Stages whose inputs had
not changed were taken from there: the top's synthesis and scan stage, and
the slice up to its tree stage (the tree stage ran again, since
``flow/block_clock.tcl`` is one of its inputs, and wrote a database equal
to release_1's byte for byte, so the early views stayed). The slice went on
from its global route (``flow/global_route.tcl`` changed in ``f55430c``),
the top from its floorplan. Figures at SS unless named.

=========================  ===================================================
stage                      top, release_2
=========================  ===================================================
global placement           20 minutes on 7 threads; 138 movable cells left
                           over the array (release_1: 4,257)
repair                     setup +0.2 ps, 52,749 cells
detailed placement         setup -14.0 ps, TNS -0.09 ns, 52,836 cells
tree stage, tree           slice pins 368.8 to 369.9 ps, top ``clk``
                           registers 594.2 to 615.3 ps (skew 21.0 ps), FF
                           349.8 to 381.0 ps; setup -147.2 ps before repair
tree stage, after repair   setup -116.2 ps (TNS -5.59 ns), hold +14.7 ps SS
                           and +9.5 ps FF; 4,072 port-hold delay cells and
                           1,230 hold buffers; 66,648 cells, 6.1% SLVT
global route               overflow 54,012 after 10 passes (M2 28,186, M4
                           16,181, M3 4,207, M5 1,989, M7 1,985, M6 1,464);
                           estimate: setup -679.4 ps, ``clk`` registers 597.2
                           to 712.0 ps, slice pins 392.5 to 516.9 ps
=========================  ===================================================

The overflow fell from 134,339 (top_route_3) to 54,012. The congestion
report's largest shares, summed in 50 um bins:

- about 10,200 on horizontal edges over slices 3 and 7 (x 450 to 600 um,
  y 150 to 400 um), between the long-wire buffers in the channel between
  the east columns and those in the east band, as in the probe on the
  detailed placement above;
- about 8,000 at the west band beside the ingress (x 0 to 60 um, y 230 to
  380 um), 7,446 of it on vertical edges with capacity: the ingress queue's
  four entries, their gated clocks and the long-wire buffers of the lanes
  that run from there to the north and south bands share the 30 um band.

The worst setup of the estimate runs from the root's grants to the middle
nodes' entries (-679.4 ps, 494 endpoints), whose guides go round the
overflowed edges.

The top's detailed router (8 passes then) was stopped in its first pass, 24
minutes in, when it held 16 GB beside the slice's router (25 GB) with 5 GB
of the machine's 47 left; it had covered 30% of the die. ``4146c40`` bounds
the top to one pass, and the rest of ``scripts/signoff_all.sh`` for the top
was run by hand in the same clone at ``4ac0b26``, whose stage inputs equal
``8088855``'s except that bound: the slice's steps went on inside the
script's own background job.

The first pass of the detailed router (release_2 at ``4146c40``, 7 threads,
beside the slice's sign-off and checks) took 1 h 38 min and ended with
157,777 violations, peak 20.2 GB::

    Viol/Layer       M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl         0      0      0   4181      0   4697      0   3686      0   7728      0
    EOL            2840      0   1686      0    875      0    341      0     84      0     64
    Metal Spacing  1701      0   3281      0    904      0    417      0   2729      0    977
    Recheck        3262      0   2752      0   2180      0   1766      0    815      0    146
    Short         10145    494  12021    108   9173    288  11999    241  18222    540   7304
    eolKeepOut    14146      0   5480      0   6658      0   2298      0  10080      0   1140

(M1 and V1 left out: 323 and 1.) The count rose from 81,227 at 70% of the
pass to 146,843 at its end; where on the die the last workers lay was not
read. ``DETAIL_ITERATIONS = 1`` did not stop the router
after this pass: it ran its pass 1 as well, which with ``-droute_end_iter``
counts from 0. Pass 1 stood at 70% with 105,009 violations after 1 h 29 min
and was stopped at the landing, so the top has no routed database.

A probe of ``3251644`` (the merge nodes moved into the bands after global
placement, in a checkout of its own on 4 threads, from release_2's
floorplan) ran to detailed placement. The script moved the root's 424
movable registers and 1,291 cone cells (141 of them moved) into 605.1 to
633.3 um by 231.0 to 391.0 um, and each middle node's 824 registers and
2,685 cone cells (all moved) into the last 60 um of its band. Its repair
stage took 69 minutes beside the top's router and the CI dry run (setup
+0.1 ps), and detailed placement ended at -12.6 ps (TNS -0.11 ns) with
52,265 cells (release_2: -14.0 ps, 52,836 cells). Movable cells in the
channels, counted as in the table above:

==========================  =========  =================
channel                     release_2  probe of 3251644
==========================  =========  =================
between the rows            109 OA22,  100 buffers
                            207
                            buffers
between columns 1 and 2     198        198
between columns 2 and 3     382        382
between columns 3 and 4     1,183      192
==========================  =========  =================

(Channels with fewer than 41 cells of one master are left out of both
counts.) Its own global route (6 threads) had not finished after 20
minutes and was stopped at the landing, so its overflow is not known.

A probe of the moved merge nodes
--------------------------------

The global route of the probe of ``3251644`` above (own probe, 3 threads,
on its detailed placement) finished in 34 minutes with a congestion report
sum of 13,023, against 10,037 for the detailed placement of ``3872cf8``.
5,116 of it lay on gcells with no capacity (over the slices), against about
10,000; but 6,625 lay on the middle nodes' own boxes (x 550 to 600 um,
y 500 to 600 um, and 1,407 at y 50 to 100 um), whose cells filled 11% of
the 60 by 88 um box: a node's four two-lane inputs and its entries' selects
crowd the wires there. ``09fa638`` therefore widens each middle node's box
to the last 120 um of its band, runs the move in a session of its own after
the global-placement stage (``PLACE_MOVE_SCRIPT``, so that the slice's
stage stamp stays as it was), stops the cones at port and broadcast
buffers, and widens the west band to 45 um. A first try of the reworked
script moved no cone cell at all: it took every cell for a port cell,
through its supply pins on the ``VDD`` net, which has ports; only signal
nets count now.

release_3: the top through detailed routing, GDS and sign-off
-------------------------------------------------------------

release_3 is ``make signoff`` on a clean clone of ``86ac9c1`` with
``SLICE_THREADS=4 TOP_THREADS=11``, whose ``build`` folder was filled
beforehand with a copy of release_2's (without ``build/signoff``). The
stage inputs of ``86ac9c1`` equal those of ``4ac0b26``, at which release_2's
top had reached its global route, so the slice's layout step found
everything up to date (7 s) and the top went on from its detailed routing.
The slice's ``signoff run`` (2,233 s) and own checks (655 s) ran again
beside the top's router and gave release_2's figures.

The top's detailed router (11 threads, passes 0 and 1) took 2 h 48 min in
all: pin access 7 min 31 s, pass 0 1 h 20 min with 157,777 violations (the
count of release_2's pass 0 on 7 threads), pass 1 1 h 28 min with 70,363,
peak 22.9 GB::

    Viol/Layer       M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl         0      0      0      0   1558      0   1143      0    381      0   4928      0
    EOL               0   1216      0   1152      0    793      0    328      0     91      0     74
    Metal Spacing   248    656      0   2160      0    569      0    322      0    847      0    527
    Recheck          12    262      0    238      0    135      0     83      0     18      0      3
    Short             0   3961    275   4482     98   3300    112   2382     58  13461    414   2371
    eolKeepOut        0   5133      0   3726      0   5200      0   2054      0   4233      0   1359

(``detail_route.rpt`` counts 38,701 markers in the router's report file.)
The finish stage placed 4,604,735 filler cells in the top's bands and
channels.

The finish stage's report (``final.rpt``, SS, functional mode, on the
top's extracted wires and the slice's early views) read:

- 4,671,383 cells with the fillers (66,648 after the tree stage);
- setup WNS -988.2 ps, TNS -599.3 ns at SS; hold -35.0 ps at SS and
  -116.3 ps at FF. The detailed router left 70,363 violations, most of them
  shorts, so these figures rest on a wiring that is not yet legal and say
  little about the top's timing once it routes; the paths were not read;
- the top's ``clk`` registers at 543.4 to 679.2 ps (135.8 ps apart), the
  slice clock pins at 346.7 to 463.3 ps (SS).

The routed floorplan check (``check_floorplan``) passed on the routed
database, and the top's GDS step passed in 161 s: this is the first GDS of
the top. ``signoff run`` on the top (``build/signoff/rsc_top``) had by the
end of the session:

- gate-level simulation of the synthesized netlists: FAIL. The slice's
  assertion at ``rtl/slice_egress.sv`` line 250 fired in ``u_g_slice[4]``
  in the tests ``expiry_race`` and ``mix`` (seeds 1 and 2). The netlist was
  that of ``86ac9c1``, before the reset fix ``36cdbec`` below; whether the
  fix removes it has not been run;
- mutants: pass; placement: pass (2,845 s);
- the remaining checks and the verdict line had not been written when the
  session ended, and the own checks of the top (``rsc_top_checks``) had not
  started.

The session ended before the verdict, and the machine's build cache, which
held release_3's databases, reports and logs, did not survive it: nothing
of release_3 can be read again. The figures above were read from its logs
while it ran. So no ``signoff`` verdict of the top exists yet.

Two own checks run beside release_3
-----------------------------------

Both ran on copies of the scripts of ``main`` in a folder of their own.

- ``check_reset_x`` (four-state reset, Icarus) on the top's synthesized
  netlist of ``86ac9c1``: FAIL. ``pd0_ready``, ``pd1_ready``, ``cd0_valid``
  and ``cd1_valid`` stayed unknown after every reset: the reset
  synchronizer's copies in ``rtl/reset_sync.sv`` were clocked through gates
  that their own unknown state held shut. ``36cdbec`` opens those gates all
  through the reset. With it: pass, 5 of 5 resets (4 min 54 s).
- ``check_scan_shift`` on the top: Verilator refused the top's netlist
  ("Instance has the same name as variable", ``broadcast_head_15853``: the
  broadcast step named its buffers and their nets alike). ``6f4105b`` hands
  Verilator a copy in which such instances get the suffix ``_inst`` (6,638
  renamed); on release_2's globally routed top it passed 68 of 68 chains,
  115,998 flops, chains of 90 to 3,015 (10 min 54 s). ``7a2443f`` names the
  broadcast nets apart at the source (``broadcast_tap_net_``,
  ``broadcast_head_net_``), since the SPEF's nodes ``broadcast_tap_N:K`` were
  also read as pins (STA-1652) in the finish stage; tried on the broadcast
  step's database (6,640 buffers, 6,640 nets, none sharing a name), not yet
  through placement.

A probe of ``09fa638``
----------------------

The moved merge nodes of ``09fa638`` were tried to the tree stage (own
probe, 4 threads, on the slice's early views of release_2). The move took
the root's 424 registers and 1,288 cone cells (132 moved) and the middle
nodes' 824 registers with 2,685 cone cells each (2,885 and 2,911 moved),
5.6 to 6.4% of their boxes. Placement repair ended at -105.3 ps on one
endpoint, from ``u_reset_sync.u_core_sync.q`` to ``u_ingress.ready``
through nine long-wire buffers across the die (release_2: +0.2 ps); the
cause was not read. The probe's global route did not finish before the
session ended, and its folder was lost with the cache.

release_4: a clean run of ``7a2443f``, to the top's global route
-----------------------------------------------------------------

The machine's build cache was gone at the start of the next session, so
release_4 is ``make signoff`` on a clean clone of ``7a2443f`` with an empty
build folder (``SLICE_THREADS=6 TOP_THREADS=8``), started at 16:24. It
was still running at the landing, 3 h 12 min in; the figures below were
read from its stage reports then.

- The slice to its early views: 2,590 s on 14 threads. Its global route
  gave a verdict-loop slack of 20.0 ps against the period less 91 ps; its
  detailed router (6 threads, 22 to 25 GB) was in its second pass with
  20,728 violations at 30% when the landing came, so no slice sign-off of
  this commit exists.
- The top with ``09fa638`` and ``7a2443f``: the merge-node move took the same
  cells as the probe above (root 424 registers and 1,288 cone cells, 132
  moved; middle nodes 2,885 and 2,911 moved), so the broadcast net names
  change nothing in placement. Placement repair ended at -105.3 ps on one
  endpoint, detailed placement at -104.1 ps, 51,744 cells.
- The cause of that endpoint, read from the stage's paths and the
  placement: ``u_reset_sync.u_core_sync.q`` (321.6, 617.4 um) and
  ``u_reset_sync.core_held_n`` (367.6, 534.8 um) feed a NOR2 (``_35095_``)
  that global placement put at (622.1, 450.5 um), among the reset gates of
  the moved root (x about 622 um), whose inputs it shares; its path then
  runs 620 um back to ``u_ingress.ready`` at the west edge (2.3, 317.5 um)
  through long-wire buffers. The move does not take this cell (it lies
  outside every box); the root's gates on the same nets do, and pull it. A
  cone that leaves out cells whose nets also reach other units is the next
  step; not tried.
- Tree stage (SS, on the early views of this run's slice): the top's
  ``clk`` flops at 597.1 to 619.7 ps (skew 22.6 ps), the slice pins at 372.4
  to 373.5 ps, ``reg_clk`` 211.6 to 255.5 ps. After the stage's repair:
  setup -151.5 ps (TNS -8.06 ns), worst the input ``pd0_data[34]`` into
  ``u_ingress.arrival[0][34]`` and three more input lanes under -100 ps;
  hold +13.4 ps at SS and +3.8 ps at FF; 63,790 cells, 5.3% SLVT
  (release_2: -116.2 ps, +9.5 ps at FF, 66,648 cells).
- Global route: overflow **21,329** after its ten extra iterations (max
  28 horizontal and 19 vertical on one edge), against 54,012 in release_2;
  wire length 3,279,441 um. Where the rest lies was not read before the
  landing, nor whether the stage's repair after it ended.
