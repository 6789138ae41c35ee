=====================================================================
S15, T31 to T33: the release 1.2 rebuild stopped, and the south band
=====================================================================

The release 1.2 rebuild of 96f5c20 (S15 and T31) was stopped in the top's
detailed route, which held its last few violations for over an hour as
T30's had. T32 and T33 are trials on T30's layout towards a top that
routes in the time a release has and keeps its hold buffers under their
target. None of these runs is a release, and no top here reached a
sign-off run.

Runs
====

* S15 and T31: ``make signoff`` from a fresh clone of 96f5c20 into an
  empty build folder, with an empty ``HOME``, 12 flow threads and no
  ``-j``, and ``signoff run --release`` on the slice (S15) in the same
  clone. Stopped by hand in the top's base detailed route.
* T32: T30's tree (``4_cts.odb``, the same file that T31's tree repeats)
  with a global-route stage that repairs setup alone, then the base's
  detailed route and the ECO rounds of release 1.1's flow, in the kept
  build folder at 12 threads.
* T33: T32's change and no cell under an M7 strap within the south band,
  from T30's floorplan on (its tap cells), in a worktree with a build
  folder of its own: to global route at 3 threads beside T32, and on at
  12 threads once T32 was stopped.

S15 and T31: the release 1.2 rebuild
====================================

``make signoff`` ran from 04:53:55 to 06:21, when it was stopped with the
machine, and again from 06:35:28 in the same clone and build folder, where
it went on from the top's detailed route, whose stage had not ended. It
was stopped by hand at 08:34:31.

* S15 repeats S14: the same ECO retry after DRT-1231 and the same sign-off
  figures. ``signoff run --release`` on the slice, from 06:36 to 06:52 at 3
  cores::

    SIGNOFF PASS frm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  Its figures equal those that ``runs/signoff.csv`` holds from S14 (setup
  +27.2 ps at SS, hold +10.0 ps at FF, 13,552 cells).
* T31 repeats T30 to its global route, with the same figures, at 12 threads
  where T30 had 8. Its detailed route reported the same violation counts
  as T30's in each of the 42 iterations that T30 finished, and went on:
  7 violations at its 28th iteration, 4 from its 33rd, 3 from its 43rd and
  2 at its 46th and 47th, after 1 hour 58 minutes, when it was stopped. The
  report of its 45th iteration holds a spacing marker on M3 at ``u_slice0``'s
  south edge (x = 77.9 um) and two M2 shorts under the VDD strap at
  x = 256.9 um, 3.0 and 4.2 um from the die's south edge.

At 2 to 5 minutes an iteration its 64 iterations would have ended near
09:40, and each ECO round routes the same band again. The whole build would not have
ended within the time that a release has, so it was stopped.

The markers' cause
==================

Every M7 strap carries a via stack from M2 to M7 at every rail of its net,
0.54 um apart, with M3 to M6 pads about 0.5 um wide across the strap, so
M3 and M5 are closed along it. A net whose cells stand in two rows under
one strap can only leave it on M2 or M4. On T30's and T31's global routes
net ``_09007_`` joins an ``AND2x2`` at y = 4.59 um and an ``AO21x1`` at
y = 3.51 um, both under the VDD strap at x = 256.6 to 257.2 um. Its M3
short to VDD there stands in T31's reports of the 5th to the 20th
iteration and in T32's (below) of the 20th to the 30th. Every report of
T31, to the 45th, has markers under that strap: 54 of 182 in the 5th, 8 of
15 in the 20th and 2 of 3 in the 45th.

The south band holds the descriptor pins (on M5, 0.58 um apart), the port
registers and their input and hold buffers. On T30's global route 3,735 of
the top's 5,496 hold buffers stood within 8 um of the south edge; in a
3 x 4.5 um box at the strap of x = 256.9 um stand 109 cells, 58 of them
``BUFx2_ASAP7_75t_R``.

T32: hold left to the extracted layout
======================================

T30's global-route stage put in 2,129 hold buffers (T25: 1,305): its first
repair started from a hold of -114.9 ps over 720 endpoints on the global
routes' estimates. ``scripts/hold_buffers.tcl`` on T30's global route, at
FF, with parasitics estimated from its global routes, gives the
port inputs 3,760 of the 5,496, with their registers a median 97.6 ps after
the reference register, against 2,691 and 40.6 ps on T23's final top.

T32 changes one thing (``flow/gimbal_frm/route_layers.tcl``): the two
repairs of the global-route stage mend setup alone, with
``repair_timing_helper -setup``. Hold is repaired after the tree, as
before, and in the first ECO round on the extracted parasitics.

========================================  ===========  ===========
Figure                                    T30          T32
========================================  ===========  ===========
hold buffers after the tree               3,367        3,367
global route, after the second repair     -5.8 / +4.3  +3.9 / -75.9
  (setup / hold, ps)
hold buffers after global route           5,496        3,367
  (share of cell area)                    (10.4%)      (6.7%)
detailed route of the base                stopped      0 after 31
                                                       iterations
base, extracted (setup / hold, ps)        \-           -25.2 / -78.7
first ECO round, after its repair         \-           +9.2 / +5.1
  (setup / hold, ps)
hold buffers after the first round's      \-           4,565 (8.8%)
  repair
========================================  ===========  ===========

T25 had 4,535 hold buffers after global route and 5,336 (10.41%) after its
first ECO round. T32's base route took 55 minutes (T23's: 37), with
its violations at 45 after 11 iterations, 3 from its 23rd to its 30th, and
none after its 31st.

The first ECO round started at 09:47. Its repair on the extracted layout
read hold -70.2 ps at first and +5.1 ps after it, with setup +9.2 ps, and
took 2,430 nets up for routing. Its detailed route stopped twice on
DRT-1231, at the SE pins of ``u_reset.close_history[1]`` (``net4819``,
09:52) and ``u_port3.slice_data[26]`` (``net4889``, 10:07), on nets that
the round had not touched; the round's rule took up their wires and routed
again each time, as it is meant to. The third route began at 3,913
violations and stood at 59 after its 7th and 8th iterations, about 5
minutes each, when T32 was stopped at 10:46. Where those 59 lay was not
read: the router writes its report only at the end. T32 reached no routed
ECO round.

T33: no cell under the band's straps
====================================

T33 adds to T32's change one trial script, sourced after the grid
(``POST_PDN_TCL``), that puts a placement blockage under each of the 65 M7
straps across the south band, from the core's south edge (y = 1.08 um) to
the slices' south edges (y = 7.632 um), one row at a time round the tap
cells that already stand there: 1,327 blockages. The script is not in the
tree, since the trial did not route better (below). T33 took T30's
synthesis and floorplan up to the tap cells and ran from the grid on, in a
worktree of f817100 with a build folder of its own.

* Placement and the tree: the port register step ended from -23.8 to
  +24.9 ps of the mean, inside its 25 ps window.
* Global route: setup +0.2 ps and hold -128.4 ps after the second repair
  (T32: +3.9 and -75.9), no overflow, 3,488 hold buffers (6.9%). Of the
  band's 6,314 cells, taps left out, none overlaps a blockage.
* Detailed route of the base: 64 iterations in 48 minutes at 12 threads.
  Its violations fell faster than T32's (56 after 6 iterations, against
  135), were 3 at the 10th and 1 from the 32nd on but for one report, and
  it ended with one: an M3 spacing marker between ``net5014`` and
  ``u_slice2`` at the slice's south edge (x = 251.8 um, y = 7.62 um). Its
  report of the 5th iteration holds 56 markers, 30 of them with VDD or
  VSS, most in the band under slice 0 (x = 51 to 80 um). From the 10th on
  its reports hold at most 6: M3 spacing to VSS in the channel at
  x = 180 um (y = 19 to 29 um), and from the 35th on only the last one.

* First ECO round, from 11:40: on the extracted base, 114 slew misses,
  setup -46.5 ps and hold -133.7 ps (T32: 28, -25.2 and -70.2); after its
  repair setup +5.2 and hold +5.0 ps, with 5,335 hold buffers (10.2% of
  cell area, T32: 4,565 and 8.8%) and 3,749 nets to route again (T32:
  2,430). Its detailed route stopped on DRT-1231 at the SE pin of
  ``u_link1.slice_cfg_params[30]`` at 11:58, and T33 was stopped there.

T32's base ends clean in 31 iterations and T33's does not, and T33's first
round needs more hold buffers than the target allows, so the blockages are
not part of the flow. Markers at the slices' south edges
were seen on T11 to T14 too, where a keep-out along those edges was not
tried.

What was not run
================

* No top with f817100's flow reached a routed ECO round, a sign-off run,
  our own checks, the IR check on the new feed points or the hand-off.
  Release 1.2 is not built.
* Where T32's first ECO round left its 59 violations was not read.
* Times for a release at 12 threads, from these runs: the slice with its
  views 52 minutes (S15), the top's synthesis to global route 34 minutes
  (T31), T32's base route 55 minutes, and its first ECO round an hour,
  with its two restarts, before it was stopped unfinished. Release 1.1's
  other five rounds took 21 to 24 minutes each at 8 threads, and its
  sign-off runs and our own checks 33.
