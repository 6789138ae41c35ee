=================================================
S11 and T25: the release 1.1 rebuild
=================================================

S11 and T25 ran ``make signoff`` once, from a fresh clone of commit c0051bf
into an empty build folder, with an empty ``HOME``, 8 flow threads and no
``-j``, and then ``make handoff`` on the same build folder, with no ``-o``.
``signoff run --release`` ran at both levels on the same clone of c0051bf.
Release 1.1 is that commit.

What changed since release 1.0
==============================

Release 1.0 (commit 311defd) handed off views that chip timing could not
close hold on, and capture views that gave ``scan_en`` too short a setup.

* The top's sixth ECO round (ef75ce7) drives each slice's ``scan_en`` pin
  from a ``BUFx4_ASAP7_75t_L`` of its own beside the pin.
* The slice boundary contract (c9b5290, the Gimbal-FRM specification,
  section Slice boundary) gives each group of slice inputs, ``clk``
  included, an edge range at each corner. The slice's mode views are written
  at its ends, and ``make slice-boundary``, part of ``make signoff``, fails
  the final top on any slice pin outside it.
* Every max view of both levels has a min view beside it, with the early
  clock-to-output timed at every load of the table (64cfe11 to 6e254e9).
  ``make view-check-top`` checks the min views too, and the integration
  notes name the setup and the hold file of each mode and corner.
* ``view_check_top`` left ``signoff/pending`` (c0051bf).

The RTL, the bench and its vectors, the slice's flow and the top's flow up
to its fifth ECO round are those of release 1.0. The slice's mode files
changed only where the hand-off writes views: ``write_sdc`` gives the same
file, byte for byte, in the flow and in each sign-off mode.

Times
=====

On this machine, 8 flow threads, with the two levels' release and record
runs beside the later parts of the build:

* ``make signoff``: 08:21:14 to 13:12:46, 4 hours 51 minutes 32 seconds.
  The slice to its routed base took 31 minutes, its ECO stage and views 15;
  the top to its routed base 62 minutes; its six ECO rounds 30, 24, 22, 23,
  22 and 21 minutes, done at 12:39; ``signoff`` on both levels and our own
  checks 33 minutes. It exits with an error because ``floorplan-top`` misses
  the top's utilization, as listed; no other target failed.
* ``make handoff``: 13:16:41 to 13:32:00, 15 minutes 19 seconds. It ran no
  stage of either flow but the stock flow's GDS merge of each level's routed
  base (4 seconds for the slice), which it redoes whenever it is asked for
  the level, and which no hand-off file reads. Its ``top`` prerequisite
  copied the final database and GDS again to ``build/gimbal_frm/``, the
  same bytes (``cmp``), while the top's two runs below were in their DRC;
  both runs' DRC passed.
* ``signoff run --release``: the slice from 09:24 to 09:35 at 4 cores, once
  its views were written, and the top from 12:55 to 13:24 at 4 cores, once
  its sixth ECO round had ended.

Sign-off
========

``make signoff``'s own runs::

  SIGNOFF PASS frm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN gimbal_frm (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults

The release runs on commit c0051bf::

  SIGNOFF PASS frm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL gimbal_frm (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, faults

The top's one failing item is its die area, 62,494 um2 against at most
49,400, which ``signoff/pending`` lists and the release bars allow no open
item for. ``lock`` reads N/A because the clean clone has no locked copy
beside it; CI compares the lock on every landing. The ``record`` check
passed in ``make signoff``'s runs and in the release runs. Since the figures moved (below), ``signoff run
--record`` ran at both levels on the same build (slice 09:39 to 09:50, top
12:55 to 13:24, 4 cores each) and ``runs/signoff.csv`` holds their figures.

Every figure that ``runs/signoff.csv`` holds, before (release 1.0's file,
runs S08 and T22, which S09 and T23 repeated) and after (S11 and T25):

=====================================  ==========  ==========  ==========  ==========
Figure                                 S08, S09    S11         T22, T23    T25
=====================================  ==========  ==========  ==========  ==========
bench_events_per_cycle                 0.404       0.404       0.404       0.404
bench_mbist_done_ns                    12,924.3    12,924.3    12,924.3    12,924.3
bench_mbist_start_ns                   10,604.3    10,604.3    10,604.3    10,604.3
bench_port_mpps_min                    595.238     595.238     595.238     595.238
bench_record_latency_cycles            12          12          12          12
cell_area_um2                          2,117.91    2,117.91    3,710.87    3,711.35
core_area_um2                          9,393.91    9,393.91    61,352.3    61,352.3
die_area_um2                           9,608.88    9,608.88    62,494.1    62,494.1
excepted_endpoints                     0           0           9,670       9,670
exceptions                             5           5           16          16
hold_slack_ns                          0.009627    0.009627    0.001168    0.001168
max_delays_ns                          \-          \-          8.84        8.84
period_ns                              0.84        0.84        0.84        0.84
power_mw                               18.7732     18.7636     114.839     114.84
setup_slack_ns                         0.024016    0.024016    0.00257     0.002533
synth_cells                            13,151      13,151      20,220      20,220
timed_endpoints                        25,828      25,828      33,883      33,883
wire_length_um                         124,629     124,629     307,549     307,563
=====================================  ==========  ==========  ==========  ==========

The slice's power moved between S08 and S09 already, in release 1.0's
rebuild, and S11 repeats S09's 18.764 mW. The top's cell area, setup slack
and wire length moved with the sixth ECO round's five cells and ten
rerouted nets. T25 equals T24, the same round run on T23's database, in
every sign-off figure that T24's record gives.

Our own checks
==============

``make signoff`` ends with our own checks (``make -k``):

* ``floorplan-slice`` and ``floorplan-top`` on the placements: slice 52.6%
  (target 52%), top **16.8%** (target 50%, the listed miss). The same check
  on the top's tree reads 18.8% with hold buffers at 6.7% (3,230), and on
  its final layout 19.9%, hold buffers 9.6% of cell area (4,888), SLVT 9.7%
  of 27,385 cells; the slice's final layout 57.4%, hold buffers 2.7% (790),
  SLVT 21.6% of 14,559. Channels 9.02, 9.02 and 8.97 um; 40 chains of 345
  to 347 cells with no clock change without a lockup latch.
* ``floorplan-top-fails`` and ``floorplan-tree-fails`` catch a turned memory
  and a register on another clock gate.
* ``scan-flush-final``: 10 of 10 slice chains and 40 of 40 top chains shift
  as ordered on the final databases. ``scan-paths`` and ``scan-paths-top``:
  10 and 40 scan inputs reach SI pins only. ``xcheck``: every control
  output known 923 cycles from reset.
* ``flat-timing``, in ps, with x across a slice's edge and v by the views:

  ========  ======  ======  =====  =======  ======  =======  ======
  Mode      Corner  Setup   Hold   x setup  x hold  v setup  v hold
  ========  ======  ======  =====  =======  ======  =======  ======
  func      slow    +7.2    +9.7   +44.6    +30.5   +2.5     +16.3
  capture   slow    +405.7  +4.2   +4352.8  +30.5   +405.7   +11.1
  func      fast    +109.1  +0.9   +326.9   +0.9    +113.4   +1.2
  capture   fast    +607.6  +0.9   +4619.1  +0.9    +607.6   +1.2
  ========  ======  ======  =====  =======  ======  =======  ======

  ``bist`` reads as ``func``. Against T23, ``func``'s flat setup at SS
  (+7.2) and every hold figure are unchanged, and the other setup figures
  moved by 0.2 ps at most.
* ``clock-levels``, ``macro-power`` and ``power-peak`` pass: the traffic run
  is the peak at both levels, 18.764 mW against 16.578 mW for the slice's
  MBIST run and 114.840 mW against 113.701 mW for the top's.
* ``slice-boundary`` passes at SS, TT and FF, with the 8 ``cfg_port`` pins
  listed as tied, and ``slice-boundary-fails`` catches T25's fifth-round top
  (``scan_en`` over 30 ps at four pins), the slow view given at the fast
  corner and a contract without the scan-in group.

The slice boundary
==================

``make slice-boundary`` measured every input pin of the four slice
instances of the final top. ``t25_slice_boundary.txt`` in this folder holds
its lines for each corner, instance and pin group, with the slowest pin of
each. The slowest edge of each group, in ps, with the pin and instance of
the SS figure, and at FF the slowest edge and its instance:

============  ==================================  ============  =============  ============  =============
Group         Slowest pin, instance               SS            Contract, SS   FF            Contract, FF
============  ==================================  ============  =============  ============  =============
clock         ``clk``, slices 0 to 3              54.7, 75.3,   45 to 105      37.4, 62.8,   30 to 95
                                                  93.1, 59.6                   83.4, 43.7
descriptor    ``desc_data[116]``, ``u_slice3``    319.6         8 to 320       150.1, 3      4 to 165
reset         ``rst_n``, ``u_slice3``             276.3         8 to 305       219.3, 3      4 to 245
scan mode     ``scan_mode``, ``u_slice3``         283.5         8 to 315       185.8, 3      4 to 205
MBIST         ``mbist_start``, ``u_slice3``       252.8         8 to 280       172.9, 3      4 to 195
config        ``cfg_params[7]``, ``u_slice3``     227.9         8 to 260       170.9, 3      4 to 195
scan in       ``scan_in[4]``, ``u_slice0``        218.9         8 to 245       130.1, 1      4 to 145
event         ``evt_ready``, ``u_slice1``         188.1         8 to 210       109.1, 0      4 to 120
scan enable   ``scan_en``, slices 0 to 3          15.1, 19.1,   8 to 30        7.5, 10.1,    4 to 15
                                                  23.2, 22.5                   13.5, 12.9
============  ==================================  ============  =============  ============  =============

On T23, release 1.0's top, the slices' ``scan_en`` pins saw 43.9, 120.2,
159.2 and 171.2 ps at SS.

The record of T24, the same sixth round on T23's database, gives 276.1,
283.3 and 233.7 ps for the reset, scan mode and config groups at SS, where
T25 reads 276.3, 283.5 and 227.9 ps; its other boundary figures equal
T25's. T24's build folder no longer exists, so the cause of the difference
was not looked into. Both lie within the contract.

Views against flat timing
=========================

``make view-check-top`` on the hand-off of this build, 13:32 to 13:36 at 4
threads, passes all four: 68 rows in each functional view and 80 in each
capture view, at SS and FF. ``t25_view_check/`` in this folder holds every
row, as the check wrote them. Release 1.0's capture views failed it on
``scan_en`` setup and its views had no early clock-to-output. In ps, the
difference is the view less flat timing:

==========================  ======  ======================  =========  =========  =========================
Ports                       Corner  Check                   T23 (1.0)  T25 (1.1)  Bounds
==========================  ======  ======================  =========  =========  =========================
inputs but ``scan_en``      SS      setup and hold          \-         -1.0 to    within 10
                                                                       +0.4
inputs but ``scan_en``      FF      setup and hold          \-         -0.5 to    within 10
                                                                       +0.3
``scan_en``, capture        SS      setup                   -18.1      +4.9       within 10
``scan_en``, capture        FF      setup                   -14.5      +2.1       within 10
top outputs                 SS, FF  clock-to-output         \-         -0.0 to    -10 to +25
                                                                       +0.3
top outputs                 SS, FF  early clock-to-output   none       -1.0 to    -25 to 0
                                                                       -0.3
``scan_out[0]``, capture    SS      clock-to-output         \-         +11.3      -10 to +25
``scan_out[0]``, capture    FF      clock-to-output         \-         +6.9       -10 to +25
``scan_out``, capture       SS      early clock-to-output   none       -3.9 to    -25 to 0
                                                                       -7.8
``scan_out``, capture       FF      early clock-to-output   none       -5.0 to    -25 to 0
                                                                       -7.2
==========================  ======  ======================  =========  =========  =========================

Top outputs are ``desc0_ready``, ``desc3_ready``, ``rec_valid``,
``rec_data[0]``, ``rec_data[63]`` and ``tdo``; ``scan_out`` is
``scan_out[0]`` and ``scan_out[39]``. Release 1.0's record gives the T23
column's two figures; elsewhere release 1.0's views were within the
bounds that the check then had, which held no early clock-to-output. Every figure of T25 equals T24's in the record "S10 and T24: the
slice boundary and the min views". The typical views are not compared, as
our flat timing has no typical corner.

``make view-check-top-fails`` on the same hand-off, 13:36 to 13:39, ends
"the slow view as the fast one, renamed or not, the edited view, the max
view as the min view, renamed or not, and the lowered min view were
caught": the check failed on each of its six bad inputs. The max view given
as the min view, renamed, failed on 12 of 68 rows, every early
clock-to-output of the top outputs lying above flat timing.

The hand-off
============

``build/handoff/`` holds the files that the integration notes list: the
GDS, LEF, netlist, SPEF, pin and chain files of both levels, the mode files
of the top, and for each of ``func`` and ``capture`` at each corner a max
view and a min view of the top and of the slice, and the slice's views of
its flow SDC. The writer's logs name the ports without arcs in each mode and
say how far its own clock-to-output tables lay from the late arrival: up to
22.3 ps below it at 92 fF at the top (``rec_data[42]``, FF) and up to
193.4 ps at the slice (``evt_valid``, FF).
