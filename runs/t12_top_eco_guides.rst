===================================================
T12 to T14: the top's ECO on the base's own guides
===================================================

T12, T13 and T14 are three runs of the top's ECO stage (``make top
TOP_VARIANT=t11``) on T11's routed base (flow of ba55270, RTL of 053915c),
8 flow threads each: T12 on commit 3cae174, T13 on 66a7ec3 and T14 on
46dbf66. The base did not change, so each stage starts from the same routed
top with setup -125.2 ps and hold -24.1 ps, and each repair made the same
edits: 44 buffers for slew, 1,095 hold buffers, 2,132 nets to route again,
and the stage's own timing +5.2 ps and +5.0 ps before routing.

Why the incremental route was replaced
======================================

On T11's ECO the incremental global route laid the decoder net ``_03377_``
as 497 um, where the base had 61.9 um, after the repair resized one of its
loads. A trial of the stage to the end of its incremental route (8 minutes),
with the guides of each touched net recorded before and after, showed that
this was not one net. The incremental route gave, among others:

==========================  ==========  ==============
Net                         Base (um)   Incremental
==========================  ==========  ==============
``net284``                  60.4        830.5
``net276``                  70.7        778.0
``net4605``                 73.0        702.8
``_03377_``                 73.0        594.5
``clknet_leaf_1_clk``       115.1       196.1
==========================  ==========  ==============

The last is the register-tree leaf that drives the clock pins of slices 2
and 3 (116.7 um routed on T11's ECO, 93.3 um on T13). Its longer route is a
part of T11's flat hold miss at slice 2's inputs: by the views, the capture
clock at ``u_slice2/clk`` less the reconvergence credit read 314.5 ps at FF
on T11's base and 341.0 ps on T11's ECO layout, for
``u_slice2/cfg_params[23]``. The incremental route
reported no overflow: it went round the channels, where the base's detailed
routes stand. We did not read why it counts them full.

So the stage now keeps the base's guides (``ECO_KEEP_BASE_GUIDES=1``, which
the top sets). Each touched net takes back the guides it had in the base,
and each pin that the repair moved out of them gets a bridge: a box from the
pin to the nearest guide, half a gcell wide each side, on every layer from
the one above the pin to the guide's. The three runs differ in the rest:

* T12: only nets that stood in the base, and bridges of at most 10 um.
* T13: a net that the repair made takes the base guides of the net that most
  of its pins stood on before the repair.
* T14: no limit on bridges; the incremental route's guides stand only where
  they are no longer than the bridged base guides.

T12 and T13
===========

T12 put base guides back on 979 touched nets, with 2,046 bridges, and left
5 nets and every net that the repair made on the incremental route's guides.
T13 gave 906 of those new nets the guides of their loads' base net (4,019
bridges in all) and left 8 nets on the incremental route's guides, whose
pins lay over 10 um from any base guide. In each, detailed routing stopped
on DRT-1231 at the scan enable nets ``net4971`` and ``net4961``, as on T11,
and the third session routed. T12 took 55 minutes and T13 72, GDS included.

Whole ``signoff run`` on each (6 cores):

==========  =======================  ========================  ========================
Check       T11 ECO                  T12                       T13
==========  =======================  ========================  ========================
setup, SS   -1,353 ps, 202           -645.3 ps, 165 endpoints  -239.8 ps, 148 endpoints
            endpoints                (``desc0_data[127]`` to   (``u_decoder.response_
                                     ``u_port0.drop_pending``) data[54]`` to
                                                               ``u_output.data[2][54]``)
hold, FF    -0.9 ps, 2 endpoints     -3.2 ps, 2 endpoints      -1.8 ps, 3 endpoints
                                     (``u_link1.cfg_stage      (``u_event_march.running``
                                     [19]``)                   to ``u_event_ram0`` wen_in)
slew, SS    145 pins, worst 2.664 ns 88 pins, worst 2.437 ns   32 pins, worst 0.790 ns
capacitance 10 pins                  3 pins                    passes
IR (VSS)    2.48% (fails)            1.81% (passes)            1.81% (passes)
routing     3 M3 markers             1 M3 marker (``net12775`` passes
                                     at slice 0's south edge)
==========  =======================  ========================  ========================

T12 and T13 pass 25 checks each; clocks, DRC, LVS and the rest pass as on
T11's ECO. In both, the IR row and (on T13) the routing row fail only
because their pending rows no longer match a miss.

* T12's worst path ran through ``wire12406``, a buffer of the repair whose
  new net (17 loads of ``net4172`` in channel 0-1) the incremental route laid
  as 442.9 um from the south band; this made T13's step.
* T13's worst path ran through ``wire12435``, whose new net ``net12434`` kept
  441.2 um of incremental guides, since a pin lay over 10 um from the
  289.6 um of guides of its loads' base net ``net4913``; this made T14's step.
* With the feed buffer halfway between its leaf driver and the memory's
  clock pins (169.7, 169.5 um), the worst VSS drop is 12.7 mV (1.81%) at the
  feed, against 17.4 mV beside the pins on T11's ECO.

A marker repair was tried on T12's routed layout: the nets of the route's
marker report (``net12775``) and of the ECO's retry list taken up, their
guides kept, and ``detailed_route`` run again in a session of its own
(4 threads). It began at 90 violations, was down to 1 after the 4th
iteration and still at 1 after the 43rd, 46 minutes in, when it was
stopped. It is not in the flow.

Hold across a slice's edge
==========================

T11's flat timing read hold at ``u_slice2/config_q[23]`` 24.9 ps worse than
the views read it at ``u_slice2/cfg_params[23]`` (-10.2 against +14.7 ps
at FF). Two causes were measured on the slice's fast view, written again
from S07's ECO layout with the committed view script and one change to the
SDC each:

========================================  ===============  ===============
View of ``cfg_params[23]``                hold, rise (ps)  hold, fall (ps)
========================================  ===============  ===============
as written for the top                    68.7             76.7
without the slice's derates               68.7             76.7
with 40 ps of transition at ``clk``       76.4             84.4
without driving cells on the inputs       73.3             81.1
========================================  ===============  ===============

``write_timing_model`` leaves the derates out, and takes the clock port's
edge as ideal, where the top's tree gives the slice clock pins 40.0, 101.4,
96.0 and 45.1 ps of transition at FF (slices 0 to 3, T11's ECO). Its check
values are single numbers, not tables. The ECO therefore reads
``constraints/gimbal_frm_eco.sdc``, which holds the slices' clock pins to
33 ps of hold uncertainty, 25 ps over sign-off's. On T11's ECO layout 65
slice inputs, all of slice 2, had less than 30 ps by the views. At the
repair, on the base's parasitics, this margin changed nothing: all three
runs inserted 1,095 hold buffers, as T11 did without it. The flat hold
across a slice's edge came back with the guides (T13: +6.3 ps at FF).

T13: our own checks
===================

Flat timing (``make flat-timing`` with T13's netlist, SPEF and sign-off
report), in ps, with x across a slice's edge and v by the views:

========  ======  ======  =====  =======  ======  ======  ======
Mode      Corner  Setup   Hold   x setup  x hold  v setup v hold
========  ======  ======  =====  =======  ======  ======  ======
func      slow    -239.8  +25.2  +47.4    +80.7   -239.8  +25.4
shift     slow    +166.5  +10.7  +4478.7  +85.4   +166.5  +10.7
capture   slow    +166.5  +10.7  +4205.1  +80.7   +166.5  +10.7
func      fast    +75.2   -1.8   +338.9   +6.3    +103.3  -1.8
shift     fast    +464.8  -1.8   +4721.8  +12.3   +464.8  -1.8
capture   fast    +464.8  -1.8   +4592.8  +6.3    +464.8  -1.8
========  ======  ======  =====  =======  ======  ======  ======

``bist`` reads as ``func``. Flat and by the views, the worst paths are the
same.

* Clock levels at SS: slices' flops 636.7 to 682.4 ps mean, the top's
  631.5 ps; across a slice's edge, capture less launch from -41.0 to
  +71.7 ps into the slices and from -101.1 to +222.2 ps out of them
  (T11's ECO: -39.7 to +92.7 and -124.3 to +182.4).
* Scan flush of the final netlists: SCAN FLUSH PASS, 10 of 10 chains in the
  slice and 40 of 40 at the top (13,824 scan flops). Scan paths: SCAN PATHS
  PASS, 3,836 SE pins on ``scan_en``.
* Macro power on T13's sign-off power table: 6.534 mW for each event
  memory and 3.345 mW for each tenant memory from Liberty, nothing added.
* Power peak was not run on the ECO layout.

T14
===

T14 kept the incremental route's guides wherever they were no longer than
the bridged base guides, with no limit on bridges. That put base guides back
on only 190 touched nets and gave them to 250 new ones; 1,453 nets kept the
incremental route's guides. Detailed routing stopped on DRT-1231 on the same
two nets, and the third session ended its 64 iterations with 5 markers, all
M3 spacing at slice 0's south edge (``net12759``, ``net12775``, ``net9883``).
The flow's final report read setup -159.4 ps and hold -4.3 ps. The whole
``signoff run`` on T14 (6 cores) passes 25 checks, IR among them (1.81%),
and reads:

==========  ==============================================
Check       T14
==========  ==============================================
setup, SS   -159.4 ps, 151 endpoints
            (``u_decoder.inject_data[89]`` to
            ``u_decoder.response_data[15]``)
hold, FF    -1.3 ps, 3 endpoints, at event memory 0's
            inputs as on T13
slew, SS    40 pins, worst 0.530 ns at ``clone12450/A``
routing     5 M3 spacing markers at slice 0's south edge
==========  ==============================================

T14 is 80 ps better in setup than T13 and 0.5 ps better in hold, and worse
in routing and slew. Its change was taken back because of the markers: a
layout with router markers is not a candidate for sign-off, and setup fails
on both.

The slice
=========

``make slice-eco`` ran again on S07's routed base with the ECO script of
46dbf66, whose changes since S07 are off for the slice. It wrote the same
DEF, netlist and filled database as S07's ECO stage, byte for byte. The SPEF
and GDS hashes differ; each carries the time it was written, and they were
not compared further. The slice's views were not written again.

Open
====

On T13, setup (-239.8 ps), hold (-1.8 ps) and slew (32 pins) remain, and
``signoff/pending`` lists them. What the next run needs:

* A route for the few nets whose pins stand over 10 um from their base
  guides. T14's rule for them gained 80 ps of setup but moved 1,453 nets
  back to the incremental route's guides and left 5 markers.
* Every ECO run here left or nearly left M3 spacing markers at slice 0's
  south edge, on hold buffers' nets in the south band (``net12759``,
  ``net12775``). A keep-out along the slices' south edges was not tried.
* The hold misses at event memory 0's inputs follow the moved feed buffer;
  the ECO's repair ran before the clock steps' nets had parasitics.
* The slice's views carry neither derates nor the clock port's transition;
  the margin in the ECO's SDC stands in for them.
