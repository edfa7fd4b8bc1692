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
