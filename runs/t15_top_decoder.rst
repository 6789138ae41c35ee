=========================================================
T15 to T18: the decoder's read in two cycles, and ECO rounds
=========================================================

T15 ran ``make top-base TOP_VARIANT=t15`` on commit 1cea7ad (the RTL of
98dfc7b), 8 flow threads, on S07's slice views, and then the ECO stage of
07e91b6 with ``make top TOP_VARIANT=t15``. T16, T17 and T18 are
second and third ECO rounds on T15's ECO layout (below). The slice's layout is S07's; S08 is its
whole sign-off run again, since the slice's bench reads the top's RTL.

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
the repair did not change the net to ``u_link0.cfg_stage[2]``. T18 is the
top's current result; ``slack`` fails only on its pending row, which is
removed with this record.

Not run on T17 and T18: flat timing, clock levels, scan flush, scan paths,
macro power, power peak and the layout picture (the picture in the README
is T13's). During T17's checks the slice's ECO stage ran again (its script
had changed) and stopped once, because the script was edited while it ran;
it was run again to its end.

Failing checks by class
=======================

==========  ====  ====  ====  ====
Class       T15b  T15   T17   T18
==========  ====  ====  ====  ====
slack       14    2     0     0
clocks      4     0     0     0
electrical  4     4     4     4
levels      1     0     0     0
record      1     1     1     1
==========  ====  ====  ====  ====

Counts are sign-off's failing items (modes and corners), pending rows
aside.
