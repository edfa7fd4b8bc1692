======================
Slice placement runs
======================

The slice is placed at 0.909 ns by ``make slice-place``: floorplan from the
synthesized area at 45% starting utilization, power grid, taps, timing-driven
global placement, ``repair_design`` and ``repair_timing``, detailed
placement. Timing is taken at the slow corner with ideal clocks (no clock
tree yet), scan flip-flops in place, clock gates, 5% OCV and 27 ps of setup
uncertainty.

slice_place_1: the first verdict
================================

The first placed run of the reworked verdict, before the ingress, egress and
configuration changes, ended repair at WNS -791 ps and TNS -1,542 ns
(``repair.rpt``)::

    setup WNS -791.0 ps, TNS -1541824.8 ps (slow corner, func)

The worst groups ran from the S1 operation registers into the S2
precompute registers of ``merge_verdict``, from ``pd0_valid`` into the queue
entries (2,644 endpoints), and from ``cd1_ready`` into the egress output
registers. The ports drove wide selects straight from the pins at a 550 ps
budget.

slice_place_2: precompute in S2, flags in S3
============================================

S2 now compares each lane with the settled sources (scoreboard ages 2 to 4
and the read data) and with every state the advance ahead can leave, S3
picks flags and decides, the queue has one data select per even and odd
entry, and the egress computes its next state for each number of
descriptors taken. Detailed placement reached WNS -248 ps::

    setup WNS -248.3 ps, TNS -565707.2 ps (slow corner, func)

The remaining groups were the input port paths (``pd0_valid`` into 2,076
queue entries at -275 ps, ``cd1_ready`` into the egress at -327 ps in the run
before) and the S1 to S2 precompute at -250 ps to -300 ps.

slice_place_3: input register and budgets by interface
======================================================

The broadcast now enters an input register at the port edge (one more
cycle, a verdict leaves at edge 9, the queue grows to ten entries), and the
port budgets are set per interface from where each signal comes from in the
top (broadcast 700 ps, egress ready 250 ps, configuration and reset 400 ps).

Synthesis gave 51,866 cells and 13,260 flip-flops; the floorplan made a
core of 130.464 x 209.520 um. Detailed placement reached WNS -170 ps with
TNS down to -1.8 ns (``detail_place.rpt``, ``detail_place_groups.rpt``)::

    cells 70586, flip-flops 13260, cell area 10342.1 um2, macro area 4494.3 um2
    flavours: LVT 67529, RVT 1656, SLVT 1401 (2.0% SLVT)
    setup WNS -169.8 ps, TNS -1808.4 ps (slow corner, func)

     slack ps   ends  from -> to
       -169.8      2  rst_n -> u_timer.visit_age[*]$_DFF_P_
       -164.0      1  rst_n -> u_timer.visit_valid$_DFF_P_
       -128.2      1  u_verdict.s1_key_pick[*]$_DFF_P_ -> u_verdict.pre[*]$_DFF_P_
        -60.3     32  pd0_data[*] -> u_input.lane0_data[*]$_DFF_P_
        -59.9     15  pd1_data[*] -> u_input.lane1_data[*]$_DFF_P_
        -51.4      1  g_bank[*].u_bank.g_macro[*].u_sram.u_macro/rdata_out[*] -> u_verdict.pre[*]$_DFF_P_

Every other path group is within 5 ps. The port paths are gone apart from
the broadcast into the input register, whose flip-flops are not yet held
next to the pins. The timer's next-index lookup takes the reset straight
into a 256-to-1 select, the key select of S1 into the S2 precompute is
still one level too deep, and the read data of the macros reaches the S2
registers across the core. ``check_floorplan`` passed on this database
(utilization 54.3%, SLVT 2.0%, 16 macros in R0 and MY facing their
channels, 1,160 pins on the north edge on M3 and M5, signals M2 to M6,
13,260 scan flip-flops).

Open after this run: WNS is 125 ps short of the target of about -45 ps, and
the verdict loop has not yet shown its 91 ps of margin. The next changes are
a local reset register for the timer's lookup, input flip-flops held at the
pins, and one more S1 to S2 split of the key select.

slice_place_4: port registers at the pins and the loop margin in repair
=======================================================================

The RTL was reworked along the three paths above. The timer now keeps its
own copies of the context valid bits and stamps and looks its next index up
a cycle ahead from the write-back, so the reset no longer enters the
256-to-1 select. The S1 picks are split by bank, so the key select into the
S2 precompute is one level shallower, and the merged lengths are added at
every source and picked after, which takes the pick out of the carry chain
of the verdict loop. The flow got two changes. The flip-flops on port nets
are fixed on the rows under their pins before global placement
(``flow/port_registers.tcl``), and repair sees the verdict loop against the
period less 91 ps (``flow/loop.tcl``), a limit that lives only in the
placement and repair sessions.

Synthesis gave 51,672 cells and 13,300 flip-flops. Global placement fixed
1,093 port registers, at most 10.1 um from their pins. Repair ended at
WNS -0.6 ps with the loop at +3.7 ps against its shorter limit. Detailed
placement first stopped on overlaps (DPL-0005, 760 cells): repair had
resized fixed port registers into their neighbours and into tap cells. The
detailed placement stage now hands them back to the legalizer, which moved
them by at most 20.5 um. After that (``detail_place.rpt``)::

    cells 70657, flip-flops 13300, cell area 10364.8 um2, macro area 4494.3 um2
    flavours: LVT 68124, RVT 1637, SLVT 896 (1.3% SLVT)
    setup WNS -4.7 ps, TNS -20.9 ps (slow corner, func)
    verdict loop slack 92.7 ps against the period, 91 ps wanted

     slack ps   ends  from -> to
         -4.7      4  u_update.lane1_writes[*]$_DFF_P_ -> g_bank[*].u_bank.g_macro[*].u_sram.u_macro/wdata_in[*]
         -4.3      1  u_verdict.s1_op[*]$_DFF_P_ -> u_verdict.pre[*]$_DFF_P_
         -2.0      1  u_ingress.g_entry[*].stored[*]$_DFF_P_ -> u_flush.waited[*]$_DFF_P_

``check_floorplan`` passed (utilization 54.2%, SLVT 1.3%).

============================  ==============  ==============
figure                        slice_place_3   slice_place_4
============================  ==============  ==============
WNS                           -169.8 ps       -4.7 ps
TNS                           -1,808 ps       -20.9 ps
verdict loop slack            not reported    92.7 ps
cells placed                  70,586          70,657
SLVT share                    2.0%            1.3%
============================  ==============  ==============

Not measured here: hold, clock insertion and anything after the clock tree.
The register files' view is typical only, so these figures are estimates.

slice_place_5: the second review's fixes
========================================

The same flow on the RTL of commit ``429cbf1``, which changes the expiry
drop rule in ``merge_verdict`` and adds an egress assertion (not
synthesized). Detailed placement (``detail_place.rpt``)::

    cells 70653, flip-flops 13310, cell area 10366.5 um2, macro area 4494.3 um2
    flavours: LVT 68011, RVT 1558, SLVT 1084 (1.5% SLVT)
    setup WNS -25.8 ps, TNS -176.3 ps (slow corner, func)
    verdict loop slack 92.9 ps against the period, 91 ps wanted

     slack ps   ends  from -> to
        -25.8      9  cd0_ready -> u_egress.cd1_data[*]$_DFF_P_
         -6.0     11  u_update.lane1_writes[*]$_DFF_P_ -> g_bank[*].u_bank.g_macro[*].u_sram.u_macro/wdata_in[*]
         -5.9      1  u_verdict.s1_order_pick[*]$_DFF_P_ -> u_verdict.pre[*]$_DFF_P_

The ten new flip-flops of the drop rule cost nothing on the loop. The worst
path is now the writer's ready into the output register of lane 1, which is
held at its pin (250 ps budget on ``cd*_ready``). ``check_floorplan`` passed.
