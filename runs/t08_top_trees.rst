==========================================
T08: the top's clock trees built for ports
==========================================

T08 ran from synthesis on the RTL of 053915c, whose functional reset outlasts
the slices', and on the flow of d33aa5b, with ``make top TOP_VARIANT=t08`` and
8 threads. Its placement is the first in which the port registers' clock
arrivals were read register by register, and the trials below ran the clock
tree stage alone on its placement (and on T07's), with 4 threads.

The tree
========

On T07's database after the tree, the register tree's arrivals at SS spread
from 609 ps (a quarter of the registers) to 712 ps (95%), and the worst hold
path ran 217 ps between two registers of one tree. Two faults of the stock
tree showed in the paths:

* Clock gates sit on the macro tree with the slices, and their own trees hang
  below them with some leaves on the gate and the rest one or two buffers
  lower. Behind ``u_port1``'s gate the registers spread from +4 to +90 ps of
  the mean arrival. The trunk buffer drove fifteen leaf buffers across 57 um
  of the south band.
* The register tree reaches the south band only by branches that run around
  or over the slices. The clock net repair buffers them after the tree is
  balanced (``wire5414``, a BUFx16f in channel 0-1 driving five leaves 120 um
  away), so the south band's ungated registers came 50 to 137 ps late.

Each change below was judged on the stage's own figures: the port registers'
distance from the mean arrival (sign-off's window is 42 ps), the hold buffers
that the repair after the tree inserts, and its slack.

=====  ==========  =====================================================  ===============  ============  ==============
Trial  Placement   Tree                                                   Port registers   Hold buffers  Setup / hold
=====  ==========  =====================================================  ===============  ============  ==============
T07    T07         stock                                                  -25.7..+85.6     3,782         +1.9 / +4.5
c1     T07         ``-balance_levels``                                    -22.5..+86.8     581           -2.3 / -80.5
c2     T07         and ``-distance_between_buffers 60``                   -29.9..+81.4     723           +0.8 / +5.0
c3     T07         c2, and late subtrees lifted one level a round         -28.7..+26.9     3,177         +2.4 / +5.0
T08a   T08         c3, chains' first flops counted as port registers      -26.6..+100.9    1,622         -0.2 / +4.8
c4a    T08         lifts through clock gates too                          -24.7..+88.4     2,114         -0.1 / +4.1
c4b    T08         each lift kept only if the worst register improves     -29.9..+89.5     \-            +1.3 / -4.0
c4c    T08         c4b, and every gate's tree built again as a fishbone   -28.4..+91.0     559           +1.3 / +4.8
T08    T08         c4c, and the south band's ungated registers as well    -28.8..+32.5     3,672         +0.4 / +4.8
c5     T08         T08, leaf nets only, window 25 ps (34d6fd5)            -22.7..+24.2     3,552         +1.0 / +4.8
=====  ==========  =====================================================  ===============  ============  ==============

* ``-balance_levels`` evened the levels across the gates and cut the hold
  buffers by a factor of five, but did not move the late port registers.
  ``-distance_between_buffers 60`` let the tree builder buffer long branches
  itself, and the repair after it met hold again.
* Lifting a late subtree onto the net one level up worked on T07's tree
  (c3), but on T08's the worst port register went from +91 to +167 ps in one
  round (c4a): a lift also lengthens the cell's input wire and loads the net
  that it joins. Kept only where it helps (c4b), one lift of 30 survived.
* Sign-off counted 930 port registers on T06 where our step counted 900; the
  30 are the first flops behind the ``scan_in`` ports, which sign-off holds to
  the window too. The step counts them since e0579c9.
* The fishbone puts one trunk buffer at the registers' centre and one leaf
  buffer for each twelve registers along the tree's longer side. Behind
  ``u_port1``'s gate the registers then sat at +15 to +37 ps. The south band's
  62 ungated registers get the same under each slice, driven from the net
  that clocks the port's gate. The remaining spread was within what the port
  register step's buffers repair.

Hold buffers rose from 559 to 3,672 with the south band's fishbones. The worst
hold endpoint before repair is a lockup latch ahead of a slice chain
(``scan_lockup_20_5``, -114.8 ps), and the buffers take 7.6% of the top's cell
area against the 10% limit. We did not trace further which paths take them.

The rest of the run
===================

Our floorplan check on the database after the tree: 40 chains of 344 to 346
cells, no clock-tree change without a lockup latch, SLVT 9.4% of 25,767
cells, utilization of the top's own region 19.0% against 50% (a miss).

Both global routes ended without overflow (use 22.0% on M2, 20.4% on M3,
18.0% on M4). The repair on the first global route met setup (+1.5 ps) and
held hold to -0.7 ps; after the global route of every net the flow read setup
-28.9 ps (``u_port3.drops``) and hold -35.9 ps. The hold misses are slice
outputs into the slice links' registers (``u_slice1/mbist_address`` to
``u_link1.mbist_address``, 672 ps of setup slack), where the last global
route moved the register tree's wires after the repair.

Detailed routing took 92 minutes (8 threads, 26 GB at its peak) and left 3
M3 spacing markers at the slices' south edges. The final report found every
supply shape connected, so the memories' own M7 straps mend T06's open event
memory, and read setup -64.5 ps and hold -58.9 ps.

Sign-off on the routed base
===========================

``signoff run`` on T08's routed base without DRC, into a folder of its own
(5 cores, 8 minutes):

==========================  ==============================================
Check                       Result
==========================  ==============================================
gatesim, equiv, rtl         pass (T06: fail)
grid, macros, power, lvs    pass (T06: fail or not traced)
crossings                   fail: ``u_reset.u_rst_sync.meta`` feeds
                            lockup latch ``scan_lockup_2_92`` on chain 2
routing                     fail: the router's 3 M3 markers
slack                       setup -79.7 ps at SS, hold -34.7 ps at FF,
                            -44.0 ps in shift
clocks                      port registers up to 46.8 ps from the mean at
                            SS (42), 119 of 900 over; clock-pin slew
                            92.8 ps at TT on 4 pins (60)
electrical                  128 pins over 0.32 ns at SS, worst 0.953 ns
ir                          7.0% on VSS at ``u_event_ram1.u_mem`` (2%)
levels                      no run of the slice found for this folder
==========================  ==============================================

* The port registers moved 14 ps further from the mean between the tree and
  the extracted layout, against the 12 ps that the step's 30 ps window left.
* The four slow clock pins sit on the branch net that crosses channel 0-1 to
  the south band, where the port register step had moved
  ``u_link1.mbist_fail[3]``. The step now takes leaf nets only.
* The worst slew is on the 80 um net from a lockup latch in channel 0-1 to
  ``u_slice0/scan_in[4]``, and on three leaves of the ``tck`` tree, whose
  registers spread across the die with the TAP's status shift register.
* The IR drop is worst at the event memories, which draw 6.53 mW each by their
  Liberty against the 1.6 mW of the requirement, and it reaches 3.9% at the
  cell rails of the north-west corner. The memory grid's M6 straps stand one
  pair every 8.64 um, and each rail's bumps stand 100 um apart in the
  checkerboard. Neither was changed in this run.
* The synchroniser stage sat alone between two lockup latches, as the only
  flop of its clock in its part of segment 2. The stitch step and the top's
  ECO stage now move such a stage behind the nearest flop of its own clock.

The ECO stage on this base read 132 slew violations, setup -78.0 ps and hold
-38.9 ps on the extracted parasitics, moved the synchroniser stage to chain 3
behind ``u_link0.mbist_fail[1]``, and repaired to setup +5.0 ps and hold
+5.0 ps with 506 hold buffers, leaving 69 slew violations by the extracted
wires of the nets it split. Its first detailed route stopped with DRT-1231 on
``u_decoder.inject_data[116]``'s SE pin, after which the stage took up every
wire and began to route again. That run was stopped, and the stage now takes
up only that net's wires first.

The MBIST run on the same base draws 38.4 mW against the traffic run's
39.7 mW, so the traffic run, which the configuration takes, is the top's peak
(``scripts/power_peak.py`` on both reports: POWER PEAK PASS).

Our own checks on the routed base
=================================

The scan flush of T08's routed base with the slice's final netlist shifts all
40 chains as ordered (13,824 scan flops). Its first run stopped in Icarus,
because both levels' databases are named ``6_final.odb`` and the script wrote
both netlists to one file; it now names them by level.

Flat timing (``make flat-timing``, both final netlists, in ps; x is across a
slice's edge, v is sign-off by the views):

========  ======  ======  ======  =======  ======  =======  ======
Mode      Corner  Setup   Hold    x setup  x hold  v setup  v hold
========  ======  ======  ======  =======  ======  =======  ======
func      slow    -85.7   -15.9   +26.4    -15.9   -79.7    -9.7
shift     slow    +54.3   -15.9   +4440.1  -15.9   +54.3    -9.7
func      fast    +115.3  -34.7   +312.8   -27.0   +125.1   -34.7
shift     fast    +418.7  -27.0   +4687.4  -27.0   +418.7   -44.0
========  ======  ======  ======  =======  ======  =======  ======

``make clock-levels`` at the slow corner: the top's 3,836 flops arrive from
568 to 768 ps (a spread of 200 ps), each slice's flops over 42 ps, and slice 2
48 ps after slices 0 and 1. At the fast corner the paths from slice 2 into the
top see the capture 55 ps before the launch on average, and the top's hold
misses at the slices' edges are those paths.

c5, the tree stage of 34d6fd5 on T08's placement, holds the port registers
within 25 ps of the mean, for the 14 ps that they moved by the extracted
layout. It has not been routed.

The ECO stage and the whole sign-off run
========================================

The stage's detailed route (``flow/scripts/eco.tcl`` of 74e26ce) ran 64
rounds in about 80 minutes with no DRT-1231 and left 5 M3 markers at the
slices' south edges. The final report found every supply shape connected and
read setup -39.5 ps and hold -112.3 ps.

The whole ``signoff run`` of T08 (10 cores, 15 minutes, DRC on 130 of 648
windows) ended SIGNOFF FAIL with 21 checks passing. Its three failures were
rows of ``signoff/pending`` under which nothing failed any more (crossings,
DRC and levels), which are removed. Open:

==========  ================================================  ===============
Check       T08                                               T08 base
==========  ================================================  ===============
slack       setup -39.5 ps at SS (decoder, 48 endpoints),     -79.7 / -44.0
            hold -112.3 ps at FF (slice 0 to its link)
clocks      port skew 44.2 ps at SS (42), 49 of 900 over;     46.8 ps, 119
            clock-pin slew 92.6 ps at TT on 5 pins (60)
electrical  37 pins over 0.32 ns at SS, worst 0.544 ns at     128 pins
            ``tck``'s leaves
ir          7.4% on VSS at ``u_event_ram1.u_mem`` (2%),        7.0%
            114.8 mW with the slices' own runs
routing     5 M3 markers from the router                      3
==========  ================================================  ===============

* The ECO's repair met setup and hold with its margins on the base's
  extracted parasitics, but its detailed route rerouted the clock branch from
  ``wire5522`` to five leaves in the west strip. At FF that stage to
  ``clkbuf_leaf_1_clk_regs`` went from 55.3 ps on the base to 194.1 ps, and
  the link 0 registers behind it miss hold by up to 112 ps. The stage keeps no
  clock net's wires fixed and sets no clock layers; that is the next change.
* The scan flush of T08's final netlist shifts all 40 chains as ordered
  (344 to 346 flops each); chain 3 now holds the reset synchroniser's first
  stage.
* Not changed in this run and still missed: the IR drop, the ``tck`` tree's
  slew, and the utilization of the top's own region (19.0%).

Flat timing of T08's final netlists, in ps:

========  ======  ======  =======  =======  =======  =======  =======
Mode      Corner  Setup   Hold     x setup  x hold   v setup  v hold
========  ======  ======  =======  =======  =======  =======  =======
func      slow    -39.2   -5.4     +28.1    -5.4     -39.5    +5.7
func      fast    +120.6  -117.2   +313.9   -117.2   +127.2   -112.3
shift     fast    +526.2  -117.2   +4678.1  -117.2   +526.2   -112.3
========  ======  ======  =======  =======  =======  =======  =======

Flat and by the views agree within 5 ps on the worst paths. The worst hold is
the path across slice 0's edge behind the lengthened clock branch.
