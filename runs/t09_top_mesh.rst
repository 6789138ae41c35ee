==========================================
T09: the top's supply mesh and clock gates
==========================================

T09 ran the top on the flow of e5d4791 with ``make top TOP_VARIANT=t09`` and
8 threads, on the RTL of 053915c and the slice views of S05. Neither the RTL
nor the synthesis settings changed since T08, so T09 took T08's synthesis
results and started at the floorplan. It reached its routed base, which the
whole ``signoff run`` judged. Its first ECO stage stopped (see below), and the
second had not ended when this record was written.

The supply mesh
===============

T08's drop of 7.4% sat at the event memories, with the slices' supply pins at
3.4 to 3.9% and the north-west cell rails at 3.9%. Each bump's current left
the pad through one 1.6 um M9 strap, at 0.25 ohm/um, and spread over 25 um
and more before it met an M8 strap. M8 and M9 carry nothing else, so they can
be a full mesh.

We judged the grid on T08's placement with the instance powers of T08's
sign-off run (114.8 mW) and feed points spread over each bump's pad, by a
static solve in OpenROAD (a scratch script, not kept in the repository):

======================================================  ======  ======  ===========
Grid                                                    VSS     VDD     Worst at
======================================================  ======  ======  ===========
T08: one VDD and VSS pair under each bump row, column   7.12%   \-      event memory
eight pairs to a bump pitch on M8 and M9                1.55%   1.51%   event memory
and the M7 straps at half their pitch                   1.50%   1.27%   event memory
and the memories' M7 straps 0.544 um wide               1.49%   1.51%   event memory
======================================================  ======  ======  ===========

The second row went into the flow. Its straps are 1.6 um wide, 3.125 um apart,
with a VDD strap centred under each bump column and row, and each pad covers
two or three straps of its own net (336 feed points a net instead of 112).
Halving the M7 pitch would take M7 tracks from the top's routing for little.

The clock tree stage
====================

Three changes went into the stage after T08:

* The scan ports had no port buffer, because the flow buffers ports before
  the chains are stitched. Sign-off's ``electrical`` listed 25 of them. The
  stitch now buffers all 80, and the item passes.
* ``tck``'s tree hung leaves from both sides of a slice on one net (T08's
  ``net5524``: four leaves in channel 1-2, three in channel 2-3, the driver
  north of them), whose far inputs saw 0.544 ns of slew. Each group of two or
  more loads standing 30 um from the rest of its net gets a buffer of its own:
  three on T09.
* The fishbones of the clock gates' trees have other delays than the trees
  that the tree builder balanced. On T08's tree the gates' registers sat from
  -24 to +48 ps of the ungated registers' mean, and the decoder's packet gate
  (+31 ps) launched T08's setup miss. Each gate now moves up the tree, or gets
  buffers ahead of its clock pin, until it sits within 12 ps of that mean.

============================  ===================  ======================
After the tree                T08                  T09
============================  ===================  ======================
Gates from the ungated mean   -24 .. +48 ps        -12 .. +14 ps
Port registers                -28.8 .. +32.5 ps    -21.6 .. +29.2 ps
                              (window 30)          (window 25)
Hold buffers                  3,672                3,629
Setup / hold                  +0.4 / +4.8 ps       +4.4 / +4.5 ps
============================  ===================  ======================

A first version of the gate step moved each late gate one buffer up a round.
On T08's tree it overshot (``u_port1``'s gate from +39 to -99 ps) and
dragged the mean of all registers with it; it was dropped for the version
above before T09's tree was built.

Our floorplan check after the tree: 40 chains of 344 to 346 cells, no clock
change without a lockup latch, SLVT 9.3% of 25,846 cells, hold buffers 7.5% of
cell area, utilization of the top's own region 19.1% (a miss, as on T08).

Routing
=======

Both global routes ended without overflow. After the global route of every
net the flow read setup -617.0 ps and hold -21.4 ps. The setup path runs from
``u_decoder.inject_data[88]`` through ``place4217``, a BUFx3 driving a 77 fF
net to ten decode gates, into ``response_data``. T08's stage report showed
the same net at -233.8 ps. Detailed routing took 55 minutes (8 threads, 29.6 GB at its peak) and left 2
M3 markers at slice 0's south edge (T08: 3 on its base). The final report read
setup -534.5 ps and hold -51.8 ps.

Sign-off on the routed base
===========================

The whole ``signoff run`` on T09's routed base (7 cores, 18 minutes) ended
SIGNOFF FAIL with 24 checks passing. The one failure is the pending row of
``ir``, under which nothing fails any more: the row is removed.

==========  ===============================================  ==================
Check       T09 base                                         T08 (after ECO)
==========  ===============================================  ==================
ir          pass: 1.74% on VSS at ``wire5554``, 1.73% on     7.4% (fail)
            VDD, at 114.9 mW with the slices' own runs
electrical  187 pins over 0.32 ns at SS, worst 1.412 ns on   37 pins, 0.544 ns
            the decode net; ``port_buffers`` passes          at ``tck``'s leaves
slack       setup -534.5 ps at SS (decoder, 222 endpoints),  -39.5 / -112.3 ps
            hold -51.8 ps at FF (slice 0 into its link)
clocks      port skew 67.0 ps at SS (42), 273 of 900 over;   44.2 ps, 49 over;
            clock-pin slew 73.4 ps at TT on 6 pins (60)      92.6 ps on 5 pins
routing     2 M3 markers from the router                     5
record      no row for the top in ``runs/signoff.csv``       same
==========  ===============================================  ==================

Passing: gate simulation, both equivalence checks, RTL, crossings, the grid,
the macros, power, LVS, DRC, levels, sdc, constrained, exceptions and the rest.

* IR now meets the top's 2% share. The worst points are clock buffers in
  channel 0-1, and the event memories no longer lead.
* The port registers sat within 29.2 ps of the mean after the tree and reach
  67.0 ps on the extracted layout (T08: from 32.5 to 46.8 ps on its base). We
  have not traced which wires moved them.
* The slack and slew figures are those of a base without its ECO stage. On
  T08 the stage took setup from -79.7 to -39.5 ps and slew from 128 pins to
  37.

The ECO stage
=============

The first ECO stage of T09 spent 100 minutes in setup repair, 625 of its 925
moves at -13.0 ps, and then stopped in the incremental global route with
GRT-0232 (congestion), because the stage now reads the level's own layer
adjustments (since fac6849). The stage now stops the setup repair after 300
moves and lets the incremental route keep overflow, which it counts, for
detailed routing to resolve.

The second stage repaired to setup -22.0 ps and hold +5.0 ps (335 hold
buffers), rerouted 1,584 nets without overflow, and then stopped in detailed
routing with DRT-1231. Its message named no pin, so the stage took up every
wire and began to route the whole top again. It had not ended when this
record was written, and the session's stop ended it.

A third stage, which read the pin of a DRT-1231 stop from its log, stopped on
``u_output.g_entry[0].above_valid/SE`` (``net4971``) and then on
``u_port0.slice_data[103]/SE`` (``net5011``), took up each net's wires and
routed again in the same session. Its third routing began with 17,012
violations and stood at about 4,500 after 22 iterations; it was stopped. The
stage now routes again in a new session after such a stop (record T10).

Our own checks on the routed base
=================================

* Flat timing (``make flat-timing`` once the slice's ECO results were back),
  in ps, with x across a slice's edge and v by the views:

  ========  ======  ======  =====  =======  ======  =======  ======
  Mode      Corner  Setup   Hold   x setup  x hold  v setup  v hold
  ========  ======  ======  =====  =======  ======  =======  ======
  func      slow    -534.2  +23.5  +38.2    +63.0   -534.5   +16.1
  shift     slow    +333.0  +0.1   +4464.1  +63.0   +333.0   +0.1
  func      fast    -119.6  -57.0  +334.5   -57.0   -119.9   -51.8
  shift     fast    +511.3  -57.0  +4708.1  -57.0   +511.3   -51.8
  ========  ======  ======  =====  =======  ======  =======  ======

  The worst hold crosses a slice's edge, 5.2 ps worse flat than by the views.
* Power peak: the traffic run draws 114.9 mW and the MBIST run 113.7 mW, both
  with the slices' own runs, so the traffic run stays the workload (POWER PEAK
  PASS).
* Macro power: 6.53 mW per event memory and 3.35 mW per tenant memory by
  Liberty, above the requirement's 1.6 and 1.8 mW, so nothing is added.
* Scan paths: each ``scan_in`` reaches only SI pins, now through its port
  buffer, and every SE pin hangs on ``scan_en`` (SCAN PATHS PASS).

What moved the port registers
=============================

Timed again from T09's databases (SS, the port registers in 22 um bins along
the south band), the registers under slices 2 and 3 sat from -18.9 to +9.6 ps
of the mean clock arrival after the tree, from +19.7 to +56.9 ps on the
global route stage's database routed again with the flow's settings, and from
+25.7 to +67.0 ps extracted. Their clock comes from ``clkbuf_1_1__f_clk`` in channel 1-2
(182 um, 78 um) to ``wire5553`` in the south band under slice 2 (228 um,
6 um): 118 um apart, routed as 241 um, of which 127 um on M7, since a top net
can cross a slice only on M7 and on the third of M6 that the slice leaves.
That wire took 65.5 ps extracted, against 22.3 ps in the tree stage's
estimate. The root's own wires from ``clk`` to the centre grew the same way
(14.9 and 18.4 ps estimated, 46.4 and 51.5 ps extracted), but they are
common to every register.

The same cause gives the worst hold. Slice 0's link registers hang on a leaf
net of the register tree driven from channel 0-1 (``wire5554``), routed as
301 um round slice 0 to the west strip; at FF the link registers are clocked
up to 0.41 ns after slice 0's clock pin. Fourteen hold buffers on the path
were not enough (-51.8 ps).

The tree stage's estimate cannot see these detours, and the global route can:
from T10 on, the repair runs once more on the final global route. The port
register step run there as well, on T09's final global route, put buffers
ahead of 37 early groups but kept none of its 7 lifts of late subtrees, so the
late side stayed at 74.8 ps, and the repair after it stopped on EST-0104; it
is not in the flow.

Clock levels and scan flush
===========================

Run on the routed base after this record was first written
(``make scan-flush-final clock-levels TOP_VARIANT=t09 TOP_ECO=0``):

* Scan flush of the final netlists: SCAN FLUSH PASS, 10 of 10 slice chains and
  40 of 40 top chains shift as ordered.
* Clock levels at SS: the top's flops from 596.6 to 882.9 ps (mean 641.2),
  the slices' flops from 605.6 ps (slice 0) to 705.2 ps (slice 2), 42.1 ps
  within a slice. Across a slice's edge, capture less launch, the worst is
  +270.8 ps from slice 0 into the top (the link registers above) and -95.8 ps
  from slice 2 into the top. At FF: +217.7 and -88.1 ps.

Not run on T09
==============

* Clock levels and the scan flush were first held back: their ``make``
  targets depend on the slice's ECO stage, which reran when the ECO script
  changed and emptied the slice's ECO results while they read them. The
  slice's ECO stage was run again and repeated S05's (105 nets rerouted,
  setup +23.8 ps and hold +10.0 ps in the flow). The ECO script was edited
  while that stage and T09's second stage ran. The slice's stage wrote its
  database and then stopped on ``invalid command name "stroy"``, a piece of a
  line of the edited script, so the running session read the script after
  it had started. The slice's report and GDS were made from that database.
  Both checks have since run (above).
