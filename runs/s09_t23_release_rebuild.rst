===========================================
S09 and T23: the release rebuild
===========================================

S09 and T23 ran ``make signoff`` once, from a fresh clone of commit 169351a
into an empty build folder, with an empty ``HOME``, 8 flow threads and no
``-j``. That is the slice from its RTL to GDS and its ECO stage, its views,
the top from its RTL to its routed base and its five ECO rounds, then
``signoff`` on both levels and our own checks. It started at 20:15 and
ended at 00:50, 4 hours 34 minutes in all. The release's hand-off and the
``--release`` runs followed on the same build folder.

T22, the top's signed-off layout until now, was the flow of 1cea7ad to its
routed base and ECO rounds from five later commits, and no one commit had
built it from nothing. The margins are thin (setup +2.6 ps, hold +1.2 ps,
hold buffers at 9.6% against under 10%, IR 1.94% against 2.0%), so a rebuild
a few picoseconds off would change the verdict.

Result
======

The rebuild repeats S07's slice and T22's top exactly.

* Every database of the slice up to its routed base is the same file, byte
  for byte, and its ECO stage's DEF, netlist and views are the same files
  too.
* The top's synthesis, floorplan, placement and tree are the same files as
  T15's. From global route on, the database files are not byte for byte the
  same, but the global route's log agrees line for line but for paths and
  times, and the detailed router reported the same violation counts in
  every iteration. The routed base's DEF and netlist, and those of each of
  the five ECO rounds, are the same files as T15's to T22's, and so are the
  chain files. The final SPEF differs only in its date line.

The sign-off runs that ``make signoff`` made end as follows.

::

  SIGNOFF PASS frm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  OPEN  goals        2 of 3 items passed, 0 s
  SIGNOFF OPEN gimbal_frm (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults

The top's one open item is its die area, 62,494 um2 against at most 49,400
(the outline goal that the limits now hold), which ``signoff/pending``
lists. ``lock`` reads N/A because the clean clone has no locked copy beside
it. CI compares the lock on every landing.

Each sign-off figure that ``runs/signoff.csv`` holds for the two levels was
compared with the rebuild's. All 20 of the top's and 17 of the slice's
agree, the slice's power within 0.05% (18.764 mW against 18.773 mW), and the
top's 127 figures equal T22's but for the RTL simulation's run time. The
``record`` check of both runs passes.

====================  ==============  ==============  ==============  ==============
Figure (sign-off)     S08             S09             T22             T23
====================  ==============  ==============  ==============  ==============
Setup at SS           +24.0 ps        +24.0 ps        +2.6 ps         +2.6 ps
Hold at FF            +9.6 ps         +9.6 ps         +1.2 ps         +1.2 ps
Power                 18.773 mW       18.764 mW       114.839 mW      114.839 mW
IR drop               0.395%          0.395%          1.94%           1.94%
Cells at synthesis    13,151          13,151          20,220          20,220
Cell area (um2)       2,117.9         2,117.9         3,710.9         3,710.9
Die area (um2)        9,608.9         9,608.9         62,494.1        62,494.1
Wire length           124,629 um      124,629 um      307,549 um      307,549 um
Verdict               PASS            PASS            PASS            OPEN, goals
====================  ==============  ==============  ==============  ==============

T22's PASS came before the outline goal joined the limits. The same layout
now misses that goal, so the verdict changed with the limits, not with the
layout.

Times on this machine, 8 flow threads, nothing else of the flow running
beside it:

* slice from RTL to its routed base, 36 minutes (detailed route 26), its ECO
  stage and views, 20 minutes, done at 21:11;
* top from synthesis to its routed base, 60 minutes (detailed route 37);
* five ECO rounds, 31, 22, 21, 22 and 22 minutes, done at 00:13;
* ``signoff`` on the slice (3 minutes) and the top (15 minutes) and our own
  checks, done at 00:50.

Our own checks
==============

``make signoff`` ends by running our own checks with ``make -k``. Every one
passes but ``floorplan-top``, which misses the top's utilization as listed,
so ``make signoff`` exits with an error.

* ``floorplan-slice`` and ``floorplan-top`` on the placements: the slice's
  utilization 52.6% (target 52%), the top's **16.8%** (target 50%, the
  miss). On the top's tree 18.8% and on its final layout 19.9%, with hold
  buffers at 6.7% and 9.6% of cell area (4,888) and SLVT at 9.7% of 27,380
  cells. The slice's final layout reads 57.4%, hold buffers 2.7%, SLVT
  21.6%. Channels 9.02, 9.02 and 8.97 um, 40 chains of 345 to 347 cells with
  no clock change without a lockup latch.
* ``floorplan-top-fails`` and ``floorplan-tree-fails`` catch a turned memory
  and a register on another clock gate.
* ``scan-flush-final``: 10 of 10 slice chains and 40 of 40 top chains shift
  as ordered on the final databases. ``scan-paths`` and ``scan-paths-top``:
  10 and 40 scan inputs reach SI pins only.
* ``xcheck``: every control output known 923 cycles from reset.
* ``flat-timing``, in ps, with x across a slice's edge and v by the views:

  ========  ======  ======  =====  =======  ======  =======  ======
  Mode      Corner  Setup   Hold   x setup  x hold  v setup  v hold
  ========  ======  ======  =====  =======  ======  =======  ======
  func      slow    +7.2    +9.7   +44.8    +30.5   +2.6     +16.3
  capture   slow    +405.8  +4.2   +4352.8  +30.5   +405.8   +11.1
  func      fast    +108.9  +0.9   +327.1   +0.9    +113.5   +1.2
  capture   fast    +607.6  +0.9   +4619.1  +0.9    +607.6   +1.2
  ========  ======  ======  =====  =======  ======  =======  ======

  ``bist`` reads as ``func``, and ``shift`` as on T22. In ``shift`` OpenSTA
  passes no clock edge through a clock gate whose ``SE`` is held at 1, so
  that row leaves the flops behind clock gates untimed, and ``capture``,
  with ``scan_en`` free, times the same shift paths at 10 ns.
* ``clock-levels``: the top's flops 569.1 to 691.7 ps at SS, each slice's
  within 42.2 ps, as on T22.
* ``macro-power`` and ``power-peak``: the traffic run is the peak at both
  levels, 18.764 mW against 16.578 mW for the slice's MBIST run and
  114.839 mW against 113.700 mW for the top's.

Release runs and hand-off
=========================

* ``signoff run signoff/frm_slice.toml --release`` on commit 169351a ends
  SIGNOFF PASS, 28 checks passing.
* ``signoff run signoff/gimbal_frm.toml --release`` on commit 311defd, the
  release's, ends ``SIGNOFF FAIL gimbal_frm (not signed off): 28 passed;
  failed: goals``, since the release bars allow no open item. It took 26
  minutes at 6 cores beside the other checks.
* ``make handoff`` on commit 311defd wrote the hand-off set in 6 minutes at
  4 threads, while sign-off was running, with ``-o top -o slice-views -o
  slice-eco`` so that it would not copy the final databases that sign-off
  was reading. After ``make signoff`` had ended, ``make -n handoff`` without
  those flags listed no stage of either flow, only the hand-off's own
  writers.
* ``make view-check-top`` on the hand-off: the functional views pass at SS
  and FF (68 rows each), and the capture views fail on ``scan_en`` setup,
  18.1 ps short of flat timing at SS and 14.5 ps at FF, as on T22's layout.
  It is listed in ``signoff/pending``, and the integration notes give the
  cause.
* ``make handoff-chains`` wrote the chain order: 40 chains of 345 to 347
  flops and 626 lockup latches.
* On the same build, ``make view-check-top-fails``,
  ``make handoff-chains-fails`` and ``make hold-buffers-top-fails`` each saw
  their check fail on every bad input they plant.

Hold buffers by endpoint
========================

``make hold-buffers-top`` times T23 at FF and puts each hold buffer, as the
floorplan check counts them, into the group of the endpoints it serves. A
buffer that fits several goes to the first in the table's order: a port's
0 ps minimum input delay fixes its path whatever else it feeds, and shift
paths exist only in test. Medians are over the worst hold path through each
buffer, in ps.

===========================  =======  ========  =====  =====  ====  =====  ======================================
Group                        Buffers  Area um2  Share  Skew   Hold  Slack  Cause
===========================  =======  ========  =====  =====  ====  =====  ======================================
port inputs                  2,691    196.17    5.29%  40.6   5.0   28.9   0 ps minimum input delay, port
                                                                           registers clocked after the reference
shift across lockup latches  28       2.04      0.06%  79.6   3.7   15.0   latches clocked after the launching
                                                                           flops
memory pins                  1,253    91.34     2.46%  32.8   50.0  13.9   50 ps hold at the memories' pins
slice boundary pins          487      35.50     0.96%  255.4  5.9   15.2   top registers clocked 255.4 ps after
                                                                           the slice pin, against 186.7 ps of
                                                                           clock-to-output
others                       429      31.27     0.84%  52.5   5.1   12.4   capture clock after launch
total                        4,888    356.34    9.60%                      of 3,710.87 um2 of cells
===========================  =======  ========  =====  =====  ====  =====  ======================================

Skew is the capture clock's latency less the launch clock's (for a port,
its reference register's), hold the library's hold time and slack the path's
hold slack.

* Port inputs hold more than half. The ports are timed from a reference
  register whose clock comes a median 40.6 ps before the port registers',
  and the external minimum delay is 0. Their paths keep a median 28.9 ps of
  hold slack, but the fifth ECO round keeps every buffer on a port's path,
  because with both corners loaded the flow times the ports against another
  reference than sign-off does at FF (10.8 ps apart on T20). Area recovery
  should start here, timed one corner at a time.
* The memories need 50 ps of hold at every corner from their typical-only
  models, and are clocked a median 32.8 ps after the launching flops.
* The slice group holds paths from a slice's outputs to the top's
  registers, which are clocked a median 255.4 ps after the slice's clock
  pin against 186.7 ps of clock-to-output.
* Others: 268 on paths inside the top ending at D pins, and 161 on shift
  paths between the top's own flops without a lockup latch.
* 123 buffers sit on paths that would keep hold at FF without any of their
  hold buffers (21 port, 24 memory, 11 slice, 67 others), an estimate that
  leaves load changes out.

What was not run
================

* ``signoff run --record`` was not run, so ``runs/signoff.csv`` keeps the
  figures of S07 and T22. The rebuild's equal them (above), and both
  ``record`` checks pass against them.
* ``make proof-armed`` reads only the RTL and was not run again here.
* The typical views of the top are not compared with flat timing, which has
  no typical corner.
