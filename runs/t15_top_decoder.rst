=======================================================================
T15 to T22: the decoder's read in two cycles, and ECO rounds to sign-off
=======================================================================

T15 ran ``make top-base TOP_VARIANT=t15`` on commit 1cea7ad (the RTL of
98dfc7b), 8 flow threads, on S07's slice views, and then the ECO stage of
07e91b6 with ``make top TOP_VARIANT=t15``. T16 to T22 are later ECO rounds
on T15's ECO layout (below), and T22 is the top's current result. The
slice's layout is S07's; S08 is its whole sign-off run again, since the
slice's bench reads the top's RTL.

What changed
============

* RTL (98dfc7b). Every top run so far missed setup at SS in the decoder's
  read path. The packet's address selected the four ports' drop counters,
  which lie across the die, and fed the read multiplexer in the same cycle:
  T11's base read -125.2 ps from ``inject_data[84]`` (address bit 0) to
  ``response_data[9]``, and T14 -159.4 ps. The selected counter word now
  lands in a register of its own, ``drop_word``, in the cycle after the
  packet, and the decoder answers a cycle later. A register access is
  answered one cycle later than before; no requirement sets that latency.
  The bench passes, and fails when the answer does not wait for
  ``drop_word`` (a scratch copy of the RTL, 11 of 12 items). Coverage
  (99.8% of lines, 99.1% of branches) and mutants (27 of 30, 20 of 20, the
  same three survivors) are unchanged.
* Flow (1cea7ad). The clock gate balance stopped the tree step with "can't
  read ::gate_balance_master" the first time a gate sat early enough for
  buffers ahead of it (``u_decoder.u_register_gate.u_icg`` at -19.4 ps):
  the hook is sourced inside a procedure. The variable is global now.
* ECO (27a9412). A net whose pin lies over 10 um from its base guides takes
  a longer bridge where its bridged guides come out shorter than the
  incremental route's (FLW 1070). Run to the end of the incremental route on
  T11's base, it gave 7 nets a longer bridge, ``net12434`` 304.5 um where
  the incremental route had 441.2 um.
* ECO SDC (07e91b6). The memories' clock pins carry 18 ps of hold
  uncertainty at the repair, 10 ps over sign-off's, since the stage moves
  them behind feed buffers whose nets have no parasitics when it repairs.

The routed base (T15 base)
==========================

After the tree the port registers sat from -21.6 to +28.7 ps of the mean,
with 3,230 hold buffers (T11: 3,629). The final global route read setup
-18.5 ps and hold -12.3 ps (T11: -617.0 and -21.4 ps), and the second repair
+0.4 and +5.0 ps with no overflow. Detailed routing took 31 minutes (23.8 GB,
T11: 87 minutes, 27.4 GB) and left no marker.

The whole ``signoff run`` on T15's base (6 cores, 21 minutes) ended with
25 checks passing:

==========  ==================================================================
Check       T15 base
==========  ==================================================================
slack       setup -32.6 ps at SS, 7 endpoints, from ``u_decoder.inject_data[91]``
            (address bit 7) through the address decode to
            ``u_decoder.response_data[4]``; hold -12.6 ps at FF, 203 endpoints,
            ``desc0_data[2]`` to ``u_decoder.inject_data[2]``
clocks      clock-pin slew 63.6 ps at TT on 3 pins (60), ``_34568_/CLK``,
            on event memory 0's leaf net
electrical  23 pins over 0.32 ns at SS, worst 0.410 ns at ``_20567_/A``
levels      the slice's sign-off report predated the decoder change, which
            the slice's bench reads; S08 then ran it again
record      no row for the top in ``runs/signoff.csv``
==========  ==================================================================

The decoder's worst path is now its own address decode and read
multiplexer (747 ps of data path at SS), not the drop counters' wires.

The ECO stage (T15)
===================

The chain step took 1 buffer out of a chain; the clock repeater step found no
net to split, and three memories' clock pins went behind feed buffers. The
repair inserted 40 buffers for slew, resized 5 cells for setup and inserted
801 hold buffers (by instance count; T11's ECO 1,095), and its own timing
read setup +5.9 ps and hold +5.0 ps. 1,692 nets were routed again with no
overflow. Base guides went back on 845 touched nets and to 829 new nets; no
net needed a bridge over the limit, and 7 kept the incremental route's
guides. Detailed routing ended in one session with no marker, and the stage
took 28 minutes, GDS included.

The whole ``signoff run`` on T15's ECO layout (8 cores, 17 minutes) ended
SIGNOFF OPEN with 27 checks passing, clocks, routing, IR (1.94% on VSS,
1.53% on VDD), DRC, LVS and levels among them, and no check failing:

==========  ==================================================================
Check       T15
==========  ==================================================================
slack       setup -2.0 ps at SS in ``func`` and ``bist``, 3 endpoints, all
            from the input ``rec_ready`` to ``u_output.data[2][*]``; hold
            passes at every corner (+1.2 ps at FF)
electrical  1 pin over 0.32 ns at SS: ``u_link0.cfg_stage[2]$_DFF_P_/D``,
            0.353 ns
record      no row for the top in ``runs/signoff.csv``
==========  ==================================================================

Flat timing of T15 (``make flat-timing`` on its netlist, SPEF and sign-off
report), in ps, x across a slice's edge and v by the views:

========  ======  ======  =====  =======  ======  ======  ======
Mode      Corner  Setup   Hold   x setup  x hold  v setup v hold
========  ======  ======  =====  =======  ======  ======  ======
func      slow    +6.0    +11.8  +44.8    +41.9   -2.0    +15.1
shift     slow    +405.9  +16.5  +4416.0  +44.2   +405.9  +9.9
capture   slow    +405.9  +6.3   +4352.8  +41.9   +405.9  +9.9
func      fast    +107.1  +1.0   +327.0   +1.0    +111.3  +1.2
shift     fast    +607.7  +1.0   +4665.8  +1.0    +607.7  +1.2
capture   fast    +607.7  +1.0   +4619.1  +1.0    +607.7  +1.2
========  ======  ======  =====  =======  ======  ======  ======

``bist`` reads as ``func``. Flat setup at SS reads 8.0 ps better than the
views' -2.0 ps on a path that touches no slice (``rec_ready``); we did not
find why. Flat hold at FF is worst across a slice's edge, +1.0 ps.

Second rounds (T16 and T17)
===========================

The first round repairs on the base's parasitics and times the nets it makes
with wire load models (EST-0027), so its routed result reads other figures
than its repair did. A second round repairs the first round's routed,
extracted layout without the level's own edits, and takes the first round's
chain order.

* T16 repeated the first round's settings, with the ECO SDC's hold margins.
  It read setup -3.9 ps and hold -8.8 ps against those margins, inserted
  357 hold buffers and routed 729 nets again; detailed routing stopped once
  on DRT-1231 at ``u_merge.capture_data[3][9]``'s SI pin and routed clean in
  the second session. Sign-off (stopped after IR and clocks, without
  mutants and DRC) read setup -15.7 ps at SS on 16 endpoints
  (``desc0_valid`` to ``u_port0.error_data[57]``) and 2 slew pins. T16 was
  not kept.
* T17 (79a8c78) reads the flow's SDC and leaves hold alone
  (``ECO_REPAIR_HOLD=0``), since hold passed on T15. It inserted 7 buffers
  for slew, resized 8 cells, routed 19 nets again with no marker, and took
  18 minutes.

The whole ``signoff run`` on T17 (12 cores, 18 minutes) passes 27 checks,
clocks, routing, IR (1.94% on VSS, 1.53% on VDD), DRC, LVS, gate simulation
and levels among them. Setup passes at every corner and mode (+3.1 ps at
SS) and hold too (+1.2 ps at FF); ``slack`` fails only because its pending
row no longer matches a miss. Open are:

==========  ==================================================================
Check       T17
==========  ==================================================================
electrical  2 pins over 0.32 ns at SS: ``u_link0.cfg_stage[2]$_DFF_P_/D``
            0.369 ns and ``u_link3.mbist_fail[0]$_DFF_P_/D`` 0.325 ns, each
            at the end of a net of about 85 um that the second round's
            repair drove from a BUFx2 wire buffer (``wire11039``,
            ``wire11042``), timed with wire load models at the repair
record      no row for the top in ``runs/signoff.csv``
==========  ==================================================================

Third round (T18)
=================

T18 (39899ce) repairs slew alone on T17's extracted parasitics
(``ECO_REPAIR_SETUP=0``): 3 buffers in 6 nets, 6 nets routed again, no
marker. The whole ``signoff run`` on T18 (10 cores) passes 27 checks, as on
T17, with setup +3.1 ps at SS and hold +1.2 ps at FF, IR 1.94% (VSS) and
1.53% (VDD), and leaves the same two slew pins open (0.369 and 0.330 ns):
the repair did not change the net to ``u_link0.cfg_stage[2]``.

During T17's checks the slice's ECO stage ran again (its script had changed)
and stopped once, because the script was edited while it ran; it was run
again to its end. Its layout, written out as DEF, equals the one that S08
signed off, apart from the escaping of hierarchical names.

Fourth round and sign-off (T19)
===============================

The repair in each round reports EST-0027 and times every net by wire load
models, because a routed level has no estimated parasitics. It does not see
a long routed net as heavy, so the third round's slew repair left both pins
as they were:

::

  u_link0.cfg_stage[2]$_DFF_P_/D        320.00  368.93  -48.93 (VIOLATED)
  u_link3.mbist_fail[0]$_DFF_P_/D       320.00  329.57   -9.57 (VIOLATED)

Each sits behind a BUFx2 wire buffer on a routed net of 43.2 fF and 31.9 fF
of wire, with over 100 ps of hold slack and 300 ps of setup slack. The
fourth round (b8386c5) runs ``slew_drivers.tcl`` as its own edit, ahead of
its repair, on T18's extracted parasitics. It swaps the driver of each pin
over the limit for the smallest larger buffer of the same Vt whose slew at
that pin is within the flow's 10% margin, timed on the routed wire:

::

  [INFO FLW-1075] u_link0.cfg_stage[2]$_DFF_P_/D: wire11039 from BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L, slew 368.9 ps to 267.6 ps (limit 320.0 ps)
  [INFO FLW-1075] u_link3.mbist_fail[0]$_DFF_P_/D: wire11045 from BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L, slew 329.6 ps to 285.6 ps (limit 320.0 ps)

The round's repair then inserted 2 buffers in 4 nets on wire load models.
8 nets were routed again, and detailed routing ended with no marker; the
round took 21 minutes. Run on T18's report with its header patterns taken
out, the step stopped at FLW-1071 on the first line it did not know.

The whole ``signoff run --record`` on T19 (8 cores, 19 minutes) ends
**SIGNOFF PASS** with 29 checks passing:

==============  ==============================================================
Check           T19
==============  ==============================================================
slack           setup +3.1 ps at SS in ``func`` and ``bist`` (``rec_ready`` to
                ``u_output.data[2][11]``), hold +1.2 ps at FF
                (``u_merge.capture_data[2][41]`` to event memory 1's
                ``wdata_in[41]``); ``shift`` and ``capture`` +405.8 ps setup
electrical      worst slew 0.313 ns at SS (``_20776_/Y``), capacitance 10.1 fF
                against 23.0
clocks          port registers 23.1 ps from the mean at SS (42), 0 of 900
                over; clock-pin slew 34.8 ps at TT (60)
ir              1.94% on VSS at ``clock_macro_feed_2``, 1.53% on VDD
power           114.8 mW on the traffic run at TT
routing, drc,   pass; 0 of 28,995 signal nets open, no shorts, no net above
lvs             M7
==============  ==============================================================

Our own checks on T19
=====================

* Flat timing (``make flat-timing``), in ps, with x across a slice's edge
  and v by the views. Flat hold at FF is worst across a slice's edge,
  +1.0 ps, 0.2 ps under the views' figure.

  ========  ======  ======  =====  =======  ======  ======  ======
  Mode      Corner  Setup   Hold   x setup  x hold  v setup v hold
  ========  ======  ======  =====  =======  ======  ======  ======
  func      slow    +7.1    +9.7   +44.8    +41.9   +3.1    +16.9
  shift     slow    +405.8  +16.5  +4416.0  +44.3   +405.8  +11.6
  capture   slow    +405.8  +4.2   +4352.8  +41.9   +405.8  +11.6
  func      fast    +109.1  +1.0   +327.1   +1.0    +113.5  +1.2
  shift     fast    +607.6  +1.0   +4665.8  +1.0    +607.6  +1.2
  capture   fast    +607.6  +1.0   +4619.1  +1.0    +607.6  +1.2
  ========  ======  ======  =====  =======  ======  ======  ======

  ``bist`` reads as ``func``.
* Clock levels (``make clock-levels``), arrival at clock pins at SS: the
  top's flops 569.1 to 691.7 ps (mean 614.3), its memories 620.7 to
  708.7 ps, and the slices' flops 564.5 to 656.2 ps, each slice within
  42.2 ps. Across a slice's edge, capture less launch runs from -67.8 ps
  (slice 2 to the top) to +108.6 ps (slice 0 to the top).
* Scan flush on the final databases (``make scan-flush-final``): 10 of 10
  slice chains and 40 of 40 top chains shift as ordered, 13,857 scan flops
  on the chains. ``make scan-paths-top``: 40 scan inputs reach SI pins only,
  and 3,869 SE pins hang on ``scan_en``.
* Macro power (``make macro-power``): 6.53 mW per event memory and 3.35 mW
  per tenant memory from Liberty, over the required 1.6 and 1.8 mW, so
  nothing is added. ``make power-peak-top``: traffic 114.8 mW over 2,524.8
  ns against MBIST 113.7 mW, and the configured workload is the traffic run.
* Floorplan (``make floorplan-top`` on T15's placement, on its tree and on
  T19's routed database): the top's own utilization reads 16.8%, 18.8% and
  20.1% against 50%; SLVT 9.5% of cells on T19 (25%); channels 9.02, 9.02
  and 8.97 um; 40 chains of 345 to 347 cells with no clock-tree change
  without a lockup latch. Hold buffers hold 6.7% of the top's cell area
  after the tree (3,230) and 9.0% on the routed base (4,535), and **10.4%**
  after the first ECO round (5,336), against under 10%: a miss on T19.

Hold buffer recovery (T20 to T22)
=================================

The tree stage left 3,230 hold buffers, the routed base 4,535, and the first
ECO round added 801 with the ECO SDC's margins. Timed on T19's extracted
parasitics, 3,052 of them carry over 10 ps of hold slack beyond their own
delay. A fifth ECO round runs ``hold_recovery.tcl`` as its own edit. It
takes hold buffers out, most spare slack first, by moving each buffer's loads
onto its input net, and keeps a buffer whose loads would then fall under
10 ps of hold or 50 ps of setup slack. ``remove_buffers`` itself stopped the
incremental route (GRT-0703), so the loads move by odb, as in the clock chain
step.

* T20 took 900 buffers out (32 kept after a trial) and routed 722 nets again
  with no marker, and hold buffers fell to 8.8%. Sign-off (28 checks
  passing) failed hold at FF by 2.0 ps on 28 input paths, the worst
  ``desc2_data[80]`` to ``u_port2.slice_data[80]``, from which two buffers
  had been taken. The flow's two-corner session timed that input against a
  reference clock of 384.3 ps at FF, and sign-off, one corner at a time,
  against 373.5 ps, because the SDC's reference register for the ports
  (``at_mean_arrival``) is another with both corners loaded. The flow saw
  8.8 ps left where sign-off saw -2.0 ps.
* T21 kept the buffers between a data port and its first gate: 663 out, and
  hold buffers at 9.2%. Sign-off failed hold at FF by 0.4 ps on 4 input
  paths (``desc1_data[4]`` to ``u_port1.slice_data[4]``), through a buffer
  after the port's first gate that had been taken out. The run was stopped
  after IR, without mutants and DRC.
* T22 (de73964) keeps every buffer with a data port in its fan-in or
  fan-out:

  ::

    [INFO FLW-1077] 1018 hold buffers carry over 10.0 ps of hold slack beyond their own delay, and 2034 more on ports' paths stay
    [INFO FLW-1078] 448 hold buffers taken out, 27 kept after a trial; worst hold 1.2 ps, setup -0.6 ps

  The round's repair inserted 2 buffers in 5 nets on wire load models, 372
  nets were routed again, and detailed routing ended with no marker. The
  round took 24 minutes.

The whole ``signoff run --record`` on T22 (10 cores, 20 minutes) ends
**SIGNOFF PASS** with 29 checks passing, and its figures are the top's rows
in ``runs/signoff.csv``. Against T19, setup at SS reads +2.6 ps (T19 +3.1),
hold at FF +1.2 ps, port registers 23.0 ps from the mean, worst slew
0.313 ns, IR 1.94% (VSS) and 1.53% (VDD), 114.8 mW, and 28,549 signal nets
with none open.

.. image:: pictures/gimbal_frm_t22.png

Our own checks on T22
=====================

* ``make floorplan-top`` on T22: hold buffers hold **9.6%** of the top's cell
  area (4,888), under 10%; the top's own utilization reads 19.9% against
  50%, a miss; SLVT 9.7% of 27,380 cells; chains, channels, pins and macros
  as on T19.
* Flat timing, in ps, with x across a slice's edge and v by the views:

  ========  ======  ======  =====  =======  ======  ======  ======
  Mode      Corner  Setup   Hold   x setup  x hold  v setup v hold
  ========  ======  ======  =====  =======  ======  ======  ======
  func      slow    +7.2    +9.7   +44.8    +30.5   +2.6    +16.3
  shift     slow    +405.8  +16.4  +4416.0  +33.9   +405.8  +11.1
  capture   slow    +405.8  +4.2   +4352.8  +30.5   +405.8  +11.1
  func      fast    +108.9  +0.9   +327.1   +0.9    +113.5  +1.2
  shift     fast    +607.6  +0.9   +4665.8  +0.9    +607.6  +1.2
  capture   fast    +607.6  +0.9   +4619.1  +0.9    +607.6  +1.2
  ========  ======  ======  =====  =======  ======  ======  ======

  ``bist`` reads as ``func``. Flat hold at FF is worst across a slice's
  edge, +0.9 ps, 0.3 ps under the views' figure.
* Clock levels: the same as on T19 within 0.1 ps.
* Scan flush on the final databases: 10 of 10 slice chains and 40 of 40 top
  chains shift as ordered. ``make scan-paths-top``: 40 scan inputs reach SI
  pins only, and 3,869 SE pins hang on ``scan_en``.
* Macro power as on T19. ``make power-peak-top``: traffic 114.8 mW against
  MBIST 113.7 mW, and the configured workload is the traffic run.

``make handoff`` wrote the hand-off files from T22 and the slice's final
layout: GDS, LEF (677 top pins), Liberty at three corners, netlists, SPEF,
the four modes' SDC, pin lists and both levels' chain orders. The slice's
part ran without writing its views again, since they are the ones T15 was
built on. Not run on T20 to T22: the slice's sign-off, which S08 gives, and
the ``--seed`` draws of other mutants and DRC windows.

Failing checks by class
=======================

==========  ====  ====  ====  ====  ====  ====  ====  ====
Class       T15b  T15   T17   T18   T19   T20   T21   T22
==========  ====  ====  ====  ====  ====  ====  ====  ====
slack       14    2     0     0     0     4     4     0
clocks      4     0     0     0     0     0     0     0
electrical  4     4     4     4     0     0     0     0
levels      1     0     0     0     0     0     \-    0
record      1     1     1     1     0     0     \-    0
==========  ====  ====  ====  ====  ====  ====  ====  ====

Counts are sign-off's failing items (modes and corners), pending rows
aside. T21's run was stopped before levels and record.
