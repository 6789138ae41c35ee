===========================================================================
S13, S14 and T30: configuration writes, the TAP's update edge and the feeds
===========================================================================

Three faults were mended together, and both levels were laid out again:

* A configuration write racing traffic could give one descriptor two values
  of a register. The slice read ``DECAY``'s fields at three stages and the
  rate thresholds at two, each from a copy of ``cfg_params`` that it
  registered every cycle. The bench's ``config_race`` run, which races
  ``DECAY``, ``RATE_HI`` and ``RATE_LO`` writes against one flow on each of
  two ports on every edge around them, failed on that RTL with records that
  neither value gives at any single switch point (for example ``rate 000065``
  where one switch point gives ``00015d`` and the others ``0000f8``).
* The TAP wrote the MBIST start register and the instruction on the rising
  ``tck`` edge that leaves Update-DR and Update-IR. The bench's
  ``tap_update`` run failed on it: the ports closed at the 17th ``clk`` edge
  after the falling edge in Update-DR with ``tck`` at 20 ns and at the 41st
  at 60 ns, against 6, and reopened at the 281st and 304th after an abort,
  against 272. Both registers now change on the falling edge, and the run
  passes (closed by edge 5, reopened by edge 269).
* 112 of the top's 336 VDD feed points lay 0.575 um outside their pads. The
  sources now hold 224 VDD and 336 VSS points, on the M9 straps of each
  bump's net that lie wholly under its pad, and ``make power-sources-check``
  fails on the old file (112 points in no pad).

None of these runs is a release. They ran in a kept build folder from a
checkout of main, one stage or target at a time, with 8 flow threads.

Runs
====

* S13: the slice with every register field taken at the address stage and
  carried down the pipeline (c94e4ce). Global route failed.
* S14: the slice with only the ``DECAY`` fields carried, and the thresholds
  and enables read once at the event stage (b7728ca, with the ECO rule of
  0316da0), to GDS, its views and its whole sign-off run.
* T30: the top on S14's views, with release 1.1's flow, the falling-edge TAP
  and the new feed points, from synthesis into its routed base. Its detailed
  route was stopped at its 43rd iteration, to leave the machine to the
  release rebuild (below).

S13: the slice's global route
=============================

Carrying a copy of every register field from the address stage added 310
flip-flops to the slice (2,501 to 2,811) and 7.3% of cell area at placement.
Global route ended with 107 overflows (GRT-0116), 70 of them in the
south-west 10 um corner, where the configuration pins, the event FIFO and
the pipeline meet. The cells of the pipeline in the south-west 20 x 20 um
grew from 73 to 112 um2 at placement. On a placement of the same RTL at 4
threads the four 10 um bins at the corner were 77 to 85% full, against 64 to
70% on the slice of main before the change, and the flip-flops, cells and
area below come from those two placements.

=============================  ===========  ===========
Slice at placement             before       S13
=============================  ===========  ===========
flip-flops                     2,501        2,811
cells after synthesis          13,155       13,918
standard-cell area, um2        1,987        2,133
global-route overflow          \-           107
=============================  ===========  ===========

Only the ``DECAY`` fields are read at more than one stage, so S14 carries
them alone, and its synthesized netlist has 2,568 flip-flops against 2,499
before the change: 12 bits at the address stage, the period masks taken there, and
``period_shift`` into the read stage. The old rate travels in U2's result
to the event stage, which compares the old and the new rate with one reading
of each threshold. ``RTT`` stays read in U1 alone and ``CTRL`` at the event
stage. Every register therefore gives each descriptor one value, and the
bench's runs all pass at both levels, ``config_race`` and ``tap_update``
included. Writes to two different registers may reach a descriptor in
either order, which the interface allows.

S14: the slice
==============

Global route ended with no overflow. The ECO round's detailed route stopped
after ten minutes with DRT-1231 at ``u_pipeline/read_sequence_end[24]``'s
SE pin, on a net that the round had not touched. The slice's ECO rule had no
retry, unlike the top's rounds; with the rule of 0316da0 the route ran again
in a new openroad run from the repaired, unrouted slice and finished on its first
retry.

The whole sign-off run::

  SIGNOFF PASS frm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

This is the ``--record`` run, which wrote the figures below to
``runs/signoff.csv``. The run before it failed only ``record``, on the cell
area, the cell count and the timed endpoints, which moved by more than 2%.

=============================  ==========  ==========
Figure                         S11         S14
=============================  ==========  ==========
setup slack, ps                +24.0       +27.2
hold slack, ps                 +9.6        +10.0
synth_cells                    13,151      13,552
cell_area_um2                  2,117.91    2,172.26
timed_endpoints                25,828      26,466
power_mw                       18.764      18.696
wire_length_um                 124,629     124,411
=============================  ==========  ==========

``make floorplan-slice`` on the placement: 53.9% of the free core (S11:
52.6%, target 52%), SLVT 21.0%, 10 chains of 256 to 257 cells. The routed
slice is in ``pictures/frm_slice_s14.png``.

Times: the slice to its routed base took 40 minutes (01:26 to 02:06), of
which detailed route 27. The ECO round with its retry and the views took 19
minutes (02:10 to 02:29) once the rule was mended.

T30: the top's base
===================

Synthesis, floorplan and placement took 12 minutes (02:29 to 02:41), the
tree 4, and global route with its two repairs 21 (to 03:02). The TAP's
start register and instruction register map to flops clocked through an
inverter, as ``tdo``'s was already; the scan swap keeps them out of the
chains with the other ``tck`` flops (3,869 ``clk`` flops swapped, 206
kept).

====================================  ============  ============
Stage                                 Setup (ps)    Hold (ps)
====================================  ============  ============
tree, after the step's repair         -0.2          +4.9
global route, after the first repair  -11.1         -26.2
global route, after the second        -5.8          +4.3
====================================  ============  ============

The port registers sat from -21.7 to +23.6 ps of the mean clock arrival
after the tree, inside the flow's window of 25 ps. Global route ended with
no gcell over capacity.

Detailed route ran from 03:02 and was stopped at 04:46, in its 43rd
iteration. Its violations fell from 10,998 in the first iteration to 38 by
the 14th and 4 by the 40th, where they stayed. The last report (iteration
40) holds three M3 shorts between signal nets and VDD and one M3 spacing
marker at ``u_slice0``'s edge, all within 8 um of the die's south edge, at x
= 78.0 and 256.9 um, and earlier reports had more at x = 73.4 and 35.6 um.

The descriptor pins, 512 of the 522 pins on the south edge, stand 0.58 um
apart there, and the band within 8 um of that edge holds 3,735 of the top's
hold buffers. In a 16 um stretch of the band
cells fill up to 52% of it. In the 8 x 8 um square at the edge from x = 253
um the global-routed top holds 288 cells, 150 of them hold buffers and 106
of those in the bottom rows (y under 2.5 um). The top had 3,367 hold buffers
after the tree and 5,496 after global route, where T25 had 3,230 and 4,535.
Every short lies on an M7 strap: x = 256.9 and 73.4 um on VDD straps and
35.6 um on a VSS strap, 10.8 um apart for each net. Under each strap the grid
stacks vias from M2 to M7 at every rail of its net, with M3 to M6 pads about
0.5 um wide every 0.54 um, so M3 is closed along each strap. Release 1.1's
final top had no marker (T25); its base's markers are not on record. Why the
router cannot clear these few was not found. The ECO rounds route these nets again, and
the release rebuild below runs the same flow on the same inputs, so its
final top shows whether they are cleared.

Not run on T30: the ECO rounds, sign-off, our own checks on the top, the
top's IR drop on the new feed points and the hand-off.

Release 1.2 rebuild
===================

T30's base showed that a whole build at 8 threads would not fit the time
that a release has, so 96f5c20 pins the flow at 12 threads at both levels.
``make signoff`` started at 04:53:55 from a fresh clone of 96f5c20 into an
empty build folder, with an empty ``HOME`` and no ``-j``. A first start on
6396c38 at 8 threads, at 04:34, was stopped in the slice's detailed route for
this change. Its runs are S15 and T31. When this record was committed, at 06:21, it had
finished the slice (S15, to 05:46, with the same ECO retry and setup slack
as S14) and the top's global route (to 06:20, with the same figures as
T30's at the tree and at global route), and the top's detailed route had
begun. It went on in the same clone and build folder and was stopped in
that detailed route; the record "S15, T31 to T33: the release 1.2 rebuild
stopped, and the south band" gives the rest.
