=======================================================================
S16 and T34: the release 1.2 rebuild of 712b535, to the first ECO round
=======================================================================

S16 and T34 are ``make signoff`` from a fresh clone of 712b535 into an
empty build folder, with an empty ``HOME``, 14 flow threads and no ``-j``,
on a machine whose earlier build folders were gone. 712b535 runs the flow
of 5af7cf6 at 14 threads where 5af7cf6 ran at 12. ``make signoff`` started
at 06:16:13. The slice finished with its views, and its
``signoff run --release`` ends SIGNOFF PASS. The top finished its routed
base and was in its first ECO round when it was stopped. Release 1.2 is not
built, and no top of this flow has had a sign-off run.

S16: the slice
==============

* Synthesis to the routed base took 34 minutes (06:16 to 06:50), of which
  detailed route 20, ending with no violation.
* The ECO stage (06:50 to 07:05) stopped at DRT-1231 on
  ``u_pipeline/read_sequence_end[24]``'s SE pin, as S14's and S15's did, and
  finished on its first retry. The views were written by 07:06.
* ``signoff run --release`` in the same clone, 07:09:58 to 07:33:33 at 2
  cores, beside the top's flow::

    SIGNOFF PASS frm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  Its ``record`` check passed on all 19 figures, and every figure equals
  S14's to the last digit: setup +27.2 ps at SS, hold +10.0 ps at FF,
  13,552 cells at synthesis, 2,172.26 um2 of cells, 124,411 um of wire,
  18.696 mW and an IR drop of 0.374%. The contract's lower clock floor
  (25 ps at SS, where S14 was signed off at 45) moved no figure.

T34: the top's base
===================

=============================  ==========  ====================================
Stage                          Ended       Notes
=============================  ==========  ====================================
synthesis                      07:07       on S16's views
floorplan                      07:08:44
placement                      07:14:26
clock tree                     07:19:03    3,367 hold buffers, as on T30's tree
global route                   07:31:00    setup repaired alone
detailed route                 08:23:36    54 iterations, 1 marker left
base report and GDS            08:27:34
=============================  ==========  ====================================

The base's detailed route took 52 minutes, against T32's 55 at 12 threads.
Its violations fell from 13,202 at the first iteration to 16 by the 14th
and 1 from the 32nd, where they stayed. The base's own timing in the flow's
SDC, before the rounds' repair, read setup -32.1 ps and hold -118.7 ps.

The marker it left, from ``5_route_drc.rpt``::

  violation type: Metal Spacing
  	srcs: inst:u_slice0 net:net9169
  	bbox = (54.6120, 7.6190) - (54.6300, 7.6320) on Layer M3

Under each slice the south band's rows end at y = 6.48 um, 1.152 um short
of the slice's edge at y = 7.632 um, and M2 runs in that strip, its top
track at y = 7.605 um. The slice's abstract obstructs M3 over its whole
outline. An M2 wire on that track keeps the 18 nm spacing to the slice's
M2 obstruction, but a via from it to M3 does not: net9169, from
``wire9170`` in the band to loads in channel 0-1, climbs on M3 at
x = 54.621 um from y = 6.780 to 7.605 um and takes a ``VIA23`` onto that
track, and the via's M3 landing ends 13 nm under the slice's M3
obstruction. Each of the router's reports, written after every fifth
iteration to the 61st, holds one such marker on net9169, moved along
the edge (x = 84.6, 79.6, 77.5 and 74.7 um in the reports numbered 10,
20, 25 and 30), while the other markers of those reports, M3 shorts to VDD and VSS
under the M7 straps of the band, were cleared. T31's base and T33's left the same kind of marker at the
slices' south edges (``u_slice0`` at x = 77.9 um, ``u_slice2`` at
x = 251.8 um).

T34: the first ECO round
========================

The round began at 08:27. Its edits and repair, on the base's extracted
parasitics:

* The clock steps took 6 delay buffers out of the port registers' chains,
  leaving the port registers from -22.2 to +34.8 ps of the mean arrival at
  SS, put 2 repeaters on clock nets of 269 and 273 um and 2 macro clock
  feeds beside the event memories.
* The slices' hold margins came out at 17.1, 16.7, 31.0 and 26.0 ps, for
  ``clk`` edges of 32.4, 31.1, 82.2 and 64.4 ps at the four slice pins.
* The repair found 777 endpoints with hold misses and inserted 163 hold
  buffers, reading setup +11.4 ps and hold +5.0 ps with wire load models on
  the new nets. 2,043 nets were routed again, with no gcell over capacity.

The detailed route stopped at 08:32 at DRT-1231 on
``u_reset.close_history[1]/SE``, as each of T32's first three rounds did,
and the round's make rule routed again in a new openroad run from 08:33.
That route's violations fell from 3,758 at the first iteration to 29 at the
12th, 3 at the 31st and 2 from the 34th on. From then on each stubborn-tile
iteration took about 14.5 minutes on about 5 threads, where the others took
seconds.

The route was stopped by hand at 11:02, in its 53rd iteration, with 2
violations, when it had run 2 hours 29 minutes; at that rate its 64
iterations would have ended near noon, and each later round routes the
same band again. ``make signoff`` was stopped with it.

T34b: an M3 keep-out under the slices
======================================

T34b tried the case's removal on T34's global route. A hook ahead of the
detailed route (``flow/gimbal_frm/slice_edge_keepout.tcl``, in the tree and
not in the flow) obstructs M3 in the rowless strip between each slice and
its nearest rows, south (y = 6.48 to 7.632 um) and north (y = 127.782 to
128.79 um): 8 obstructions. The detailed route ran from 11:02 at 14
threads in a flow variant of its own in the same build folder, and was
stopped at 11:41, in its 9th iteration:

==============  =========  =========
Iteration       T34        T34b
==============  =========  =========
1st             13,202     14,441
2nd             3,337      4,445
5th             128        763
9th             56         548
==============  =========  =========

Its report after the 6th iteration holds 670 markers, 599 of them shorts,
with 455 on M3 within 8 um of the die's south edge and 117 on M3 in the
north strips. The global route's guides still cross the strips, and the
obstruction of the strips' whole height takes the M3 that those guides
use. A keep-out that only covers the M3 landing of the top track's vias,
and that the global route sees, was not tried.

Times
=====

At 14 threads, the slice with its views took 50 minutes and the top to its
routed base 81 minutes (07:06 to 08:27). T32's first round at 12 threads
took about 75 minutes with its retries; T34's had run 2 hours 35 minutes
when it was stopped.

What was not run
================

* The top's second to seventh ECO rounds, its sign-off run, our own checks
  on the top, the IR check on the committed feed points and the hand-off.
* Where the first round's last 2 violations lay was not read: its route
  writes a report only at its end.
