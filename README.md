# Arnstadt-RSC

Arnstadt-RSC is the receive segment coalescing engine of an 800 Gb/s NIC. It
takes two parsed TCP/IPv4 packet descriptors per cycle from the packet parser,
merges in-order segments of one flow into one coalesced host descriptor, and
hands two descriptors per cycle to the host descriptor writer. It is built in
ASAP7 for 1.1 GHz as eight hardened `rsc_slice` blocks (256 flow contexts in
16 register-file macros each) under `rsc_top`, which holds the ingress, the
egress merge tree, the register bridge and the configuration fan-out.

![routed slice, M4 to M6](doc/images/rsc_slice_routed.png)
![placed top](doc/images/rsc_top_placed.png)

The pictures are drawn by `flow/image.py` from the DEF of the routed slice
(release_1, layers M4 to M6) and of the placed top (release_2, detailed placement;
the channels hold long-wire buffers of repair and 109 of the root's select cells).

The function, pipeline, floorplan and budgets are in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and the findings of the plan's review
with the run that covers each in
[doc/design_review.rst](doc/design_review.rst). `runs/` keeps the table of
runs and a record of each run that decided something.

## Targets and results

Setup figures are at the slow corner (SS, 0.63 V, 100 C), with ideal clocks
up to detailed placement and propagated clocks after the tree. The register
files have only a typical view, so every figure that rests on them is an
estimate. Runs are described in [runs/runs.rst](runs/runs.rst); `signoff`
verdicts are in `runs/signoff.csv` and the run records.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slice, placed | 0.909 ns; trial target WNS about -45 ps at placement | WNS -27.0 ps, TNS -0.03 ns at detailed placement | slice_route_2 |
| core clock, slice, signed off | setup and hold met at every corner | `signoff run` in `make signoff`: setup -79.9 ps (98 endpoints, worst `u_verdict.s1_field_pick[4]` into `u_verdict.pre[44]`), hold -17.0 ps at FF (127 endpoints, worst `pd0_valid` into `u_input.lane0_valid`), without the repair stage on the extracted wires; slice_route_4, with it, had -79.0 ps and -8.5 ps (2 endpoints) | release_1 |
| verdict loop margin, slice | at least 91 ps (10% of the period) | 97.2 ps on the extracted wires after the repair stage | slice_route_4 |
| core clock, top logic, placed | 0.909 ns; trial target WNS about -45 ps at placement | WNS -14.0 ps, TNS -0.09 ns at detailed placement with the channels blocked (on the slice's early views, M5 wire estimate, ideal clocks, the slices' registers timed through the views' clock tree paths); release_1, without the blockages, had -1.3 ps | release_2 |
| clock tree, slice | insertion 250 ps planned, 350 ps limit, skew 80 ps | `check_clock_tree` at SS: insertion 337.7 ps, skew 123.4 ps over flops, register files and the input register's own tree (clocked ahead on purpose); tree stage report: flops 274.7 to 355.4 ps, register files 287.6 to 308.8 ps, input register 251.8 to 267.5 ps (SS, 5% late derate) | release_1 |
| clock tree, top | at most 595 ps from the top port to any register, 100 ps skew across the levels | tree stage at SS on the slice's early views: slice pins 368.8 to 369.9 ps, top flops on `clk` 594.2 to 615.3 ps (skew 21.0 ps; FF 349.8 to 381.0 ps), tuned to the pins plus the view's mean insertion of 235.4 ps; the slices' registers come after 595 ps by design of the trunk; not yet measured on a routed top | release_2 |
| throughput, one flow on both lanes | `desc_per_kcycle` at least 2000 | 2000 (slice and top benches) | bench `test=workload` |
| verdict latency without contention | `verdict_latency_cycles` at most 9 | 9 | top bench `test=workload` |
| slice size | 27,000 cells planned, 54,000 ceiling | 51,731 cells at synthesis, 71,077 routed | release_1 |
| top logic size | 16,000 cells planned, 32,000 ceiling | 31,234 cells at synthesis, 52,836 at detailed placement (with 6,640 broadcast buffers), 66,648 after the tree stage | release_2 |
| SLVT share | at most 35% of cells | slice 4.2% routed, top 6.1% after the tree stage | release_2 |
| slice floorplan | near 1.6:1, 45% starting utilization, M1 to M6 | 130.5 x 209.5 um (1.61), 45% at the floorplan, 57.8% routed, signals M2 to M6 | slice_route_2 |
| top floorplan | near square, routing to M7, channels at most 12 um | 635.5 x 622.1 um die, routing set to M7, 10 um channels with 6 um rows under soft placement blockages, 62.2% at detailed placement | release_2 |
| IR drop, DRC, LVS, slice | requirements' limits | pass in `signoff run` | release_1, release_2 |
| bench mutants | 26 of 30 and 14 of 20 caught | slice 27 of 30 and 20 of 20; top 30 of 30 and 20 of 20 | CI `signoff run --only mutants` |
| coverage | 90% of lines and branches | slice 100% and 99.5%, top 100% and 99.7% | `signoff run --only coverage` |

RTL freeze: the RTL of commit `35cdf58` is frozen. From there on an RTL
change needs a reason from a report, a review or a failing test, named in
its commit message. Coverage runs in CI from the freeze.

## Closed and open

Closed: the specification, interface and review table; the reference model
and the benches of both levels, with mutants and coverage above their bars;
the full RTL of both levels; the constraints of both levels and modes; the
flow of both levels from synthesis to GDS as make stages (scan stitching by
location, clock tree, global and detailed routing, fill, extraction, GDS,
the slice's hand-off views; the top's detailed routing has run its first
pass only, and its stages after it have not run), and `make signoff`, which builds both levels
and runs `signoff` and the own checks on each; the slice through
`signoff` within `make signoff` (SIGNOFF OPEN, misses below); the placement
of both levels at 0.909 ns within the trial target; CI.

`make signoff` ran from a clean clone of `0201482` (release_1) and of
`8088855` (release_2). release_1 built everything from the sources: the
slice went through layout, `signoff run` and its own checks; the top's
global route left an overflow of 134,288 and its repair did not end. For
release_2 the clone's `build` folder was first filled with a copy of
release_1's, so the stages whose inputs were unchanged were taken from
there (the slice to its tree stage, the top's synthesis). The slice went on
from its global route and gave release_1's sign-off and own-check figures
to the digit. The top, with soft placement blockages over its channels
(`3872cf8`), went on from its floorplan to global routing with an overflow
of 54,012; its detailed router's first pass then stood beside the slice's
router at 16 GB with 5 GB of the machine left and was stopped, and the top's
rest of `scripts/signoff_all.sh` ran by hand in the same clone with the
router bounded (`4146c40`). release_3 (`86ac9c1`, a clean clone whose build folder was filled from
release_2's) found the slice up to date, ran its sign-off and own checks
again with release_2's figures, and took the top from its detailed routing
(70,363 router violations after passes 0 and 1) through fill to the top's
first GDS. Its top `signoff run` had failed gate-level simulation and
passed mutants and placement when the session ended; the machine's build
cache, with release_3's databases and reports, was lost with it. So no
single `make signoff` has yet given a verdict of both levels, and no top
sign-off or top own check in a release exists (runs/top_route.rst,
release_3). release_4, a clean run of `7a2443f` with an empty build folder
(the build cache did not survive to the next session), was still running
at the landing: the slice in its detailed routing, the top in its global
route, whose overflow with the merge nodes moved into the bands is 21,329
(release_2: 54,012); after the tree stage the top's setup is -151.5 ps at
SS and hold +3.8 ps at FF (runs/top_route.rst, release_4).

Open:

- Slice sign-off misses (release_1 and release_2, SIGNOFF OPEN with 24 checks passed):
  setup -79.9 ps on 98 endpoints, hold -17.0 ps at FF on 127 endpoints
  (worst on the input bit `pd0_valid`), slew over 320 ps on 55 pins at SS,
  port skew 49.0 ps on one register (45.45 ps allowed) and clock slew 73.8
  ps at TT on its clock pin (60 ps allowed). The repair stage on the
  extracted wires is off by default, since it took 1 h 31 min on
  slice_route_4 and left setup no better; there it took hold to -8.5 ps and
  the slew misses to one pin (runs/slice_route.rst).
- Own checks on the routed slice (release_1 and release_2): scan shift passes through all
  8 chains (13,358 flops), the four-state reset leaves no control output
  unknown, the outline (135.2 x 213.8 um, aspect 1.58, 45.0% starting
  utilization) and the routed floorplan check pass; the clock-tree check
  fails on skew: 337.7 ps insertion and 123.4 ps skew at SS, 111.5 ps at
  TT and 105.8 ps at FF (80 ps allowed).
- The top has no sign-off verdict (release_3 above: GDS with 70,363 router
  violations; finish report setup -988.2 ps SS, hold -116.3 ps FF on that
  wiring; gate-level simulation failed on the netlist of `86ac9c1`). Its clock tree is of its own design
  (`flow/block_clock.tcl`, specification section Clock trees): a trunk
  from the `clk` port to the eight slice pins, and a second trunk beside it
  whose band taps and clock-gate feeds reach the top's registers, each
  delayed to the slice pins' mean plus the slice's insertion. At the tree
  stage of release_2 (SS, on the slice's early views) the slice pins are
  clocked at 368.8 to 369.9 ps and the top's `clk` registers at 594.2 to
  615.3 ps; after the stage's repair, setup is -116.2 ps (input lanes into
  the ingress, behind six delay cells that the port-hold repair put on the
  worst one; why hold needs so many there was not read) and hold +9.5
  ps at FF, with 4,072 port-hold delay cells and 1,230 hold buffers.
- The top's global route leaves an overflow of 54,012 (release_2): about
  10,000 on horizontal edges over the two east slices, between the long-wire
  buffers that the legalizer put into the channel between the east columns
  and those in the east band (the top has no horizontal layer over the
  slices), and about 8,000 on vertical edges in the west band beside the
  ingress. Moving the root and the middle merge nodes into the east band
  after global placement is written (`3251644`) but taken out again until a
  run has tried it through routing: a probe of it reached detailed
  placement at -12.6 ps with 192 buffers in the channel between the east
  columns where release_2 had 1,183, but its global route did not finish
  before the landing; a wider west band is the other step. The detailed
  router's first pass on that route ended with 157,777 violations after
  1 h 38 min on 7 threads. `DETAIL_ITERATIONS = 1` lets the router run its
  passes 0 and 1; the second stood at 70% (105,009 violations) after 1 h
  29 min and was stopped at the landing, so the top has no routed database.
- The slice's insertion in the early views comes from its tree stage, not
  from the routed slice, so the balance across the levels is not yet
  measured; no flat timing across the levels exists yet.
- The slice holds lane 1 back for any two operations of one bank at
  different rows, even when neither reads, so two flows that take turns in
  one bank run at 1000 descriptors per 1000 cycles where the read port
  allows 2000. The bench run `test=bank_rows` fails on it and is kept out of
  the sign-off list as a known miss (specification, Issue). Run it with
  the bench that `signoff run --only bench` builds:
  `build/.../bench/obj/bench +verilator+seed+1 +test=bank_rows +period_ns=0.909`.
- Mutant survivors: in the slice two counter top-byte carries (they need
  65,536 and 16 million events) and one bit of the verdict's full-after sum.
- Every miss is a row in `signoff/pending`.

## Tools and test command

The project needs these tools on the PATH, as the machine image provides
them: the sign-off command `signoff` (only its SIGNOFF PASS counts as signed
off), Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator, Icarus
Verilog, KLayout, GNU make, jq and Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

The test command, which `.ci/run` calls:

    make ci

It runs the benches, mutants and coverage of both levels through `signoff`, the flow of
`rsc_slice` through global placement with the flow's own checks, the
synthesis of `rsc_top`, `signoff run --early` on both levels, the floorplan
and scan check on the placed slice, the reset stage check of the top's
handshake outputs, and the self-test of the flow's and the sign-off scripts'
checks on their bad inputs in `tests/cases/`. On a clean clone on this
machine (commit 4707c19) it passed all 10 steps in 34 minutes, most of it
in the top's bench, mutants and coverage (8 minutes) and the slice's
stitching, repair and detailed placement for the floorplan check (15
minutes), against an aim of 20.

## Building

| target | what it does |
|---|---|
| `make slice-place` | `rsc_slice` from RTL to detailed placement, with the scan chains stitched after global placement, one database per stage under `build/rsc_slice/` |
| `make slice-route` | the slice on from detailed placement: clock tree, global and detailed routing, fill, parasitics and the routed floorplan and chain check, under `build/rsc_slice/final/`; `ROUTE_ECO=yes` adds the repair on the extracted wires with the rerouting of every signal net, which is off by default (`flow/rsc_slice.mk`: on slice_route_4 it took 1 h 31 min and left setup worse) |
| `make slice-gds` | the routed slice streamed to GDS by the platform's KLayout script |
| `make slice-views` | the routed slice's abstract LEF, timing views by corner, netlist and SPEF for the top's GDS, sign-off and checks |
| `make DESIGN=rsc_slice early_views` | the same abstract and timing views written from the slice's tree stage (placement wire estimate), on which the top is placed and routed (`BLOCK_VIEW_DIR` in `flow/rsc_top.mk`) |
| `make top-place` | `rsc_top` on the slice's early views, to detailed placement, with the broadcast buffers fixed in the bands before global placement (`flow/broadcast.tcl`) |
| `make top-route`, `make top-gds` | the same back end for `rsc_top`, with the detailed router bounded to its passes 0 and 1 (`DETAIL_ITERATIONS = 1` in `flow/rsc_top.mk`); the GDS takes the routed slice's GDS and stops unless its abstract equals the early one |
| `make check-selftest` | each of the flow's own checks on its bad input |
| `make DESIGN=<level> checks` | the own sign-off scripts on a level's final database (`flow/checks.mk`) |
| `make signoff` | both levels from the sources to GDS, `signoff run --record` on each and the own checks (`scripts/signoff_all.sh`), outputs under `build/signoff/`: the slice to its early views on 15 threads, then the slice's routing, sign-off and checks (8 threads) beside the top's layout (7), then the top's GDS, sign-off and checks |
| `make ci` | the continuous-integration sequence |

`build/` may be a link to a cache folder; every stage reruns when the
content of its inputs changes.
