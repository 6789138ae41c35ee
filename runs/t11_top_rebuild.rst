=====================================================
T11: the top rebuilt, and an ECO that keeps Vt swaps
=====================================================

T11 ran ``make top-base TOP_VARIANT=t11`` from an empty build folder on
commit ba55270, 8 flow threads, on the slice views of S07, and then the ECO
stage of 092e13b with ``make top TOP_VARIANT=t11``. The base's flow is that
of T10 (2339fbe), and the RTL is that of 053915c.

The routed base
===============

Every stage of T11's base repeats T10's, which took T09's stages up to the
tree. After the tree the port registers sat from -21.6 to +29.2 ps of the
mean with 3,629 hold buffers, the final global route read setup -617.0 ps
and hold -21.4 ps, and the second repair -0.4 and +3.7 ps with no overflow.
Detailed routing took 87 minutes (27.4 GB) and left no marker. The whole
run from synthesis to the routed base took 2 hours 4 minutes.

The whole ``signoff run`` on T11's base (6 cores, 24 minutes) ended
SIGNOFF OPEN with 26 checks passing, routing among them. What fails is what
``signoff/pending`` lists for T10's base, to the figure:

==========  ===============================================
Check       T11 base (the same as T10's)
==========  ===============================================
slack       setup -125.2 ps at SS (decoder, 107 endpoints),
            hold -24.1 ps at FF (slice 0 into its link,
            163 endpoints)
clocks      port skew 69.3 ps at SS (42), 273 of 900 over;
            clock-pin slew 68.6 ps at TT on 6 pins (60)
electrical  99 pins over 0.32 ns at SS, worst 0.4465 ns at
            ``clkbuf_leaf_241_clk_regs/A``
record      no row for the top in ``runs/signoff.csv``
==========  ===============================================

Since the base is T10's to the figure, our own checks of T10's base
(flat timing, clock levels, scan flush, power peak, macro power and scan
paths) were not run again on it.

What the ECO stage changes
==========================

T10's ECO took up the wires of every net with a changed pin, and a cell that
the repair only swaps to another Vt counts as changed by its master's name.
The decoder's ``place4606`` was such a swap, and the incremental global
route then laid its net as 590 um. ASAP7's Vt flavours of a cell have the
same size and pin shapes, so a swapped cell's wires stay valid. With
``ECO_KEEP_SWAPPED_WIRES=1``, which the top sets, the stage knows a master by
its size and pin shapes, and such nets keep their wires.

Two clock steps follow the chain step, on the routed top's extracted
parasitics:

* Each clock net with 150 um of wire or more whose loads see over 250 ps of
  slew gets a BUFx12 at the middle of its routed path to its farthest load,
  outside the macros. On T11 it took ``net5553``, the net round slice 0
  (301 um, 446.5 ps at its leaf buffers in the west strip), and two more:

  ::

     net5550: 215 um routed, worst load slew 276.8 ps; 1 of 2 loads behind clock_repeater_1
     net5553: 301 um routed, worst load slew 446.5 ps; 4 of 5 loads behind clock_repeater_2
     net5558: 206 um routed, worst load slew 319.2 ps; 1 of 1 loads behind clock_repeater_3

* An event memory's two clock pins load a leaf net with 50 fF. The six
  registers over the clock-pin slew limit share ``clknet_leaf_161_clk_regs``
  with event memory 0's pins. Where a register on a net with macro clock pins
  sees over 60 ps at SS, the macro pins move behind a buffer of their own:

  ::

     clknet_leaf_161_clk_regs: register clock pins up to 88.8 ps (_34649_/CLK); u_event_ram0.u_mem/wclk,
       u_event_ram0.u_mem/rclk behind clock_macro_feed_1
     clknet_leaf_164_clk_regs: register clock pins up to 78.9 ps (u_output.data[0][63]/CLK); u_event_ram1.u_mem/wclk,
       u_event_ram1.u_mem/rclk behind clock_macro_feed_2

The nets that these edits change were left without guides while the
incremental route started after them, so it now starts ahead of a level's
edits. A scratch run on the routed slice, with the repeater step's limits
lowered until it took three nets, routed every net with no marker. The same
step was tried on the routed slice with a repair on the global routes after
the incremental route, as the base's global route stage does. There the
global routes read setup +95.0 ps and hold -18.9 ps against +24.1 and
+10.0 ps extracted, and the repair stopped at RSZ-0074 (no tree from the
global routes for a net), so that repair is not in the stage.

The ECO stage
=============

The chain step took the same 5 buffers out of 4 chains as on T10. The repair
then inserted 44 buffers for slew, resized 132 cells for setup (90 of them
Vt swaps, which keep their wires now) and inserted 1,095 hold buffers. The
stage's own timing read setup +5.2 ps and hold +5.0 ps, with 41 slew
violations left on nets that had no parasitics. 2,132 nets were routed again (T10: 2,228), with no
overflow in the incremental route. Detailed routing stopped on DRT-1231 at
the scan enable pins of ``net4971`` and ``net4961``, as on T10, and the third
session left 3 markers. The stage took 64 minutes, GDS included.

Sign-off on the ECO layout
==========================

The whole ``signoff run`` on T11's ECO layout (6 cores):

==========  ===============================================  ==================
Check       T11 after the ECO stage                          T11 base
==========  ===============================================  ==================
clocks      passes: port skew and clock-pin slew at every    69.3 ps, 273 over;
            corner                                           68.6 ps on 6 pins
slack       setup -1,353 ps at SS (decoder, 202 endpoints),  -125.2 / -24.1 ps
            hold -0.9 ps at FF on 2 endpoints
            (``u_link1.cfg_stage[19]``)
electrical  145 pins over 0.32 ns at SS, worst 2.664 ns at   99 pins, 0.447 ns
            ``_20616_/A``, none of them a clock pin; 10
            pins over their capacitance limit
ir          2.48% on VSS at ``clock_macro_feed_1``           1.73% (passes)
routing     3 M3 spacing markers at slice 0's south edge     passes
==========  ===============================================  ==================

* The clock steps work. Port skew and clock-pin slew pass, no clock pin is
  over the slew limit, and slice 0's link registers no longer miss hold. Our
  clock level script reads the worst skew from slice 0 into the top at
  +182.4 ps at SS (T10 base: +250.2 ps).
* Setup is far worse, and Vt swaps are not the cause any more. The decoder
  net ``_03377_`` from ``u_decoder.inject_data[87]`` runs from the south band
  up channel 0-1, 61.9 um on the base. The repair resized one of its loads
  (``_25843_``, AND3x2 to AND3x4), so the net was taken up, and the
  incremental global route laid it as 497 um (260 guide boxes). It carries
  97.3 fF, and its slew of 2.5 ns sets the worst path and most of the slew
  misses. The base's guides keep it on M1 to M3 inside channel 0-1 (x from
  84.9 to 90.1 um). The incremental route's reach x = 178.4 and y = 163.0 um,
  through the north band and down channel 1-2, on M2 to M6. We have not read
  why it found no room in channel 0-1, where the base's route had some.
* The macro feed buffer of event memory 0 stands beside the memory's clock
  pins at the die's north edge, where the drop reads 2.48%. Placing it
  nearer its leaf driver was not tried.
* The ECO layout is not taken as the top's result while its setup is worse
  than the base's; both are listed in ``signoff/pending``.

Our own checks on the ECO layout: scan flush of the final netlists (SCAN
FLUSH PASS, 40 of 40 chains), scan paths (SCAN PATHS PASS, 3,836 SE pins on
``scan_en``) and clock levels ran. Flat timing (``make flat-timing
TOP_VARIANT=t11``), in ps, with x across a slice's edge and v by the views:

========  ======  =======  =====  =======  ======  =======  ======
Mode      Corner  Setup    Hold   x setup  x hold  v setup  v hold
========  ======  =======  =====  =======  ======  =======  ======
func      slow    -1352.8  +25.2  -10.8    +81.0   -1353.0  +29.8
shift     slow    +184.1   +10.3  +4480.4  +88.1   +184.1   +10.3
func      fast    -688.2   -10.2  +280.9   -10.2   -688.4   -0.9
shift     fast    +473.1   -0.1   +4722.5  +1.8    +473.1   -0.9
========  ======  =======  =====  =======  ======  =======  ======

``bist`` reads as ``func`` at each corner, and ``capture`` as ``shift``
except for its x setup (+4189.8 at SS, +4592.4 at FF) and its fast hold
(-10.2). Flat, the worst hold crosses a slice's edge and is 9.3 ps worse than
by the views. Power peak and macro power were not run on the ECO layout.
