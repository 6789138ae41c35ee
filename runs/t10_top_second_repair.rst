=================================================
T10: the top's repair on its final global route
=================================================

T10 ran the top on the flow of 2339fbe with ``make top-base TOP_VARIANT=t10``
on the RTL of 053915c and the slice views of S05. Its stages up to the clock
tree are T09's: their inputs did not change between e5d4791 and 2339fbe, so
T09's results up to ``4_cts`` were copied into T10's folders, and the flow
began at global routing. ``make top TOP_VARIANT=t10`` from a clean build
makes the same stages again.

.. image:: pictures/gimbal_frm_t10.png
   :alt: T10's routed base: four slices in a row, the six memories upright along the north edge, under the M8 and M9 supply mesh

Global route
============

The first global route and its repair repeated T09's (setup +0.4 ps after the
repair). The final global route of every net repeated T09's too: no overflow,
and setup -617.0 ps and hold -21.4 ps on its parasitics. The repair then ran
again on the final routes, and only the nets that it changed were routed
again:

=================================  ====================================
Step                               Result
=================================  ====================================
design repair                      90 slew violations, 122 buffers in
                                   90 nets, 4 cells resized
incremental route                  0 gcells over capacity
timing repair                      64 setup endpoints; 9 buffers, 72
                                   cells resized, 2 buffers removed;
                                   6 hold buffers
incremental route                  0 gcells over capacity
after the second repair            setup -0.4 ps, hold +3.7 ps
=================================  ====================================

The stage took 23 minutes, 18 of them in our hook.

Detailed route
==============

Detailed routing took 77.5 minutes on 8 threads (27.4 GB at its peak) and
ended with no violation (T09: 2 M3 markers after 55 minutes). The final
report read setup -125.2 ps and hold -24.1 ps.

Sign-off on the routed base
===========================

The whole ``signoff run`` on T10's routed base (6 cores, 27 minutes) ended
SIGNOFF FAIL with 25 checks passing. ``routing`` fails only because nothing
fails under its pending row any more: the row is removed.

==========  ===============================================  ==================
Check       T10 base                                         T09 base
==========  ===============================================  ==================
slack       setup -125.2 ps at SS (decoder, 107 endpoints,   -534.5 / -51.8 ps
            -3.0 ns in all), hold -24.1 ps at FF (slice 0
            into its link, 163 endpoints)
clocks      port skew 69.3 ps at SS (42), 273 of 900 over;   67.0 ps, 273 over;
            clock-pin slew 68.6 ps at TT on 6 pins (60)      73.4 ps on 6 pins
electrical  99 pins over 0.32 ns at SS, worst 0.447 ns at    187 pins, 1.412 ns
            ``clkbuf_leaf_241_clk_regs/A``
routing     no marker: passes                                2 M3 markers
record      no row for the top in ``runs/signoff.csv``       same
==========  ===============================================  ==================

Passing: gate simulation, both equivalence checks, RTL, crossings, the grid,
the macros, power (114.9 mW), IR, LVS, DRC, levels, sdc, constrained,
exceptions, mutants, coverage and the rest.

* The decode net is repaired: the worst setup path still runs from
  ``u_decoder.inject_data`` into ``response_data``, 125.2 ps short.
* The worst slew is at the inputs of the four register-tree leaf buffers in
  the west strip, on the leaf net ``net5553`` that runs from channel 0-1 round
  slice 0 (301 um on T09). The repair does not touch clock nets, so only the
  tree stage can split it; T10 kept T09's tree.
* Port skew is T09's, since T10 kept T09's tree: the port registers under
  slices 2 and 3 are late by up to 69.3 ps.

Our own checks on the routed base
=================================

* Flat timing (``make flat-timing TOP_VARIANT=t10 TOP_ECO=0``), in ps, with x
  across a slice's edge and v by the views:

  ========  ======  ======  =====  =======  ======  =======  ======
  Mode      Corner  Setup   Hold   x setup  x hold  v setup  v hold
  ========  ======  ======  =====  =======  ======  =======  ======
  func      slow    -124.9  +25.2  +45.9    +80.5   -125.2   +23.0
  shift     slow    +391.5  +10.7  +4478.5  +81.9   +391.5   +10.7
  func      fast    +98.7   -28.7  +337.0   -28.7   +123.0   -24.1
  shift     fast    +570.2  -28.7  +4721.7  -28.7   +570.2   -24.1
  ========  ======  ======  =====  =======  ======  =======  ======

  ``bist`` reads as ``func`` and ``capture`` as ``shift`` at each corner
  except capture's slow x setup (+4211.8). The worst hold crosses a slice's
  edge, 4.6 ps worse flat than by the views.
* Clock levels (``make clock-levels``), capture less launch across a slice's
  edge: from slice 0 into the top up to +250.2 ps at SS and +199.2 ps at FF
  (T09 base: +270.8 and +217.7 ps), from slice 2 into the top down to
  -98.2 ps at SS.
* Scan flush of the final netlists: SCAN FLUSH PASS, 40 of 40 top chains and
  13,824 scan flops on the chains.
* Power peak: the traffic run draws 114.9 mW and the MBIST run 113.7 mW, both
  with the slices' own runs, so the traffic run stays the workload (POWER PEAK
  PASS).
* Macro power: 6.53 mW per event memory and 3.35 mW per tenant memory by
  Liberty, above the requirement's 1.6 and 1.8 mW, so nothing is added.
* Scan paths: each ``scan_in`` reaches only SI pins, and all 3,836 SE pins
  hang on ``scan_en`` (SCAN PATHS PASS).

The ECO stage
=============

T10's ECO stage (``make top TOP_VARIANT=t10`` on 2339fbe) first took 5 delay buffers out of 4 clock chains, on the flow's
extracted parasitics: 2 and then 1 above ``u_link0.cfg_stage[2]``, and 1 and
then 1 above ``u_port2.slice_data[106]``, whose 281 port registers sat from
+30.7 to +72.0 ps of the mean at SS. The step then read the port registers
from -37.5 to +36.2 ps, with the changed nets left without parasitics. The
repair that followed inserted 44 buffers for slew and 1,014 hold buffers and
read setup +5.3 ps and hold +5.0 ps; 2,228 nets were routed again, without
overflow in the incremental global route.

Detailed routing stopped twice on DRT-1231, each time at a scan enable pin of
a register that the stage had not touched (``u_output.g_entry[0].above_valid``
on ``net4971``, the same pin as on T09, and ``u_merge.capture_data[1][43]``
on ``net4961``). Each stop listed the net, and the level's rule routed again
in a new session from the repaired, unrouted database. The third session
began with 6,921 violations (the base's own routing: 10,187), converged, and
left 4 after 64 iterations in 52 minutes.

``signoff run --only slack,clocks,electrical,routing,parasitics,corners`` on
the ECO stage's layout (a partial run, so no sign-off):

==========  ===============================================  ==================
Check       T10 after the ECO stage                          T10 base
==========  ===============================================  ==================
clocks      port skew passes: 32.9 ps at SS, 30.0 at TT,     69.3 ps, 273 over;
            28.0 at FF, none of 900 over; clock-pin slew     68.6 ps on 6 pins
            68.6 ps at TT on 5 pins
slack       setup -1,291.1 ps at SS (204 endpoints, -177 ns  -125.2 / -24.1 ps
            in all); hold -6.3 ps at FF on 1 endpoint
            (``u_link1.cfg_stage[19]``)
electrical  148 pins over 0.32 ns at SS, worst 2.678 ns      99 pins, 0.447 ns
routing     4 M6 shorts at slice 0's edges                   passes
==========  ===============================================  ==================

* The chain step works: port skew passes at every corner.
* Hold is nearly met: slice 0's link registers no longer miss.
* Setup is far worse, and not because of the step. ``place4606`` in the
  decoder, whose cell the repair swapped to SLVT, drives ``net4605``: 68.7 um
  on the base, 589.6 um after the stage, with 873 ps on the wire at SS. The
  repaired, unrouted database already holds 387 guide boxes for that net, so
  the stage's incremental global route laid the detour, as the base's final
  global route did on T09. The ECO stage has no repair on its own
  incremental route yet; the base's global route stage now has one.
* The ECO layout is not taken as the top's result: the sign-off figures
  elsewhere are T10's base.
