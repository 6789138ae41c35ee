==========================================================
S12, T26 to T29: the top's hold buffers at their causes
==========================================================

Release 1.1's top (T25) met the hold-buffer target with little to spare:
4,888 hold buffers, 9.6% of its cell area. These runs remove the causes that
the record "S09 and T23: the release rebuild" (section Hold buffers by
endpoint) names, and give the top's signal nets a transition rule. None of
them is a release: they ran in a kept build folder, with 8 flow threads,
and no top run here reached sign-off. Figures marked
"single-corner" come from our own openroad run that reads the committed
mode SDC on one corner, as sign-off does, not from a sign-off run.

Runs
====

* S12: the slice's whole sign-off run, and its ``--release`` run, on S11's
  layout with the slice's files and contract as committed in d5e7965, after the slice's mode views were written again
  at the new slice boundary contract (``make handoff-slice-views``, into a
  scratch folder). The slice's layout and flow views are unchanged.
* T26: trials on a new top placement, from the floorplan on, with the SDC of
  d5e7965 (transition rule and port reference). Three tree attempts and one
  global route; the working scripts differed from d5e7965 as described
  below.
* T27: T26's placement with the tree, global route, detailed route and the
  ECO rounds of d5e7965 (``make`` of the ECO rounds with TOP_VARIANT set).
  The early port registers are on (35 ps).
* T28: T26's placement with the tree of 1bd2a1b, which also moves early
  clock gates to other nets of the register tree. Global route only: its
  detailed route was stopped to leave T27's ECO rounds the memory.
* T29: T26's placement with the tree of f5bb308, the early port registers
  off.

S12
===

::

  SIGNOFF PASS frm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``--release`` run ends with the same line. Figures equal S11's: setup
+24.0 ps at SS, hold +9.6 ps at FF, power 18.764 mW, 25,828 timed
endpoints. The sign-off run took 10 minutes with 4 cores, and the view
writing 6. In the func view at SS, the setup check of ``desc_data[116]``
moved from -47.0 and -40.3 ps (rise and fall) to -66.7 and -59.8 ps, where
the descriptor group's edge fell from 320 to 168 ps; its hold check is
unchanged.

What changed
============

* Transition rule. The top's SDC sets ``set_max_transition 168`` (ps, a
  fifth of the period) on the design, and the top's sign-off configuration
  holds it (``max_slew_ns = 0.168``). The flow's own 320 ps setting is gone.
* Slice boundary contract. Every data group ends at the rule, at every
  corner; the clock keeps T24's range. ``make slice-boundary`` fails when
  the contract's rule differs from the SDC's. With the new contract, T25's
  final top fails the check on 33 slice pins at SS (up to 319.6 ps at
  ``u_slice3/desc_data[116]``), which is what the rule now repairs.
* Port reference. OpenSTA keeps one reference register for each port and
  clock: a second ``set_input_delay -reference_pin`` for ``-min`` replaced
  the first for ``-max`` as well (tried on T25's final database). With both
  corners loaded, the SDC therefore takes the register that sign-off takes
  at the fast corner, where the ports' hold binds. On T25's extracted top,
  sign-off's registers were ``u_merge.capture_data[1][36]`` at SS and
  ``u_tenant0.write_total[29]`` at FF, and the first ECO round's own,
  ``scan_lockup_31_64``, sat 11.5 ps after the FF mean, since that round had
  read the SDC before the parasitics. The top's ECO rounds now read the SDC
  again on the extracted parasitics, and the global-route stage before each
  repair.
* Memory clocks. Each memory gets a feed buffer at the tree stage, on the
  register-tree net that clocks it nearest the registers launching into it,
  each tried in place. On T25 the memories sat at the die's top edge, 32 to
  104 ps after the FF mean.
* Hold waits for the extracted layout. The global-route stage repairs setup
  only. On T26's global-routed database the descriptor inputs had a median
  hold slack at FF of 35.6 ps on placement estimates and 22.0 ps on
  global-route estimates, each against the register nearest the mean; on
  T25 that stage had put in 1,305 of the 4,888 hold buffers.
* Hold recovery, the fifth ECO round, now takes out buffers on the ports'
  paths too, with no cap. Run once as a trial on T25's fourth-round
  database, it took out 647 buffers (29 kept after a trial), where T25's
  fifth round had taken 448.
* The tree stage repairs once more if hold misses its margin, and so does
  the first ECO round (ECO_HOLD_TRIES=2): on T26 the repair stopped at
  -66.7 ps with RSZ-0064, and a second repair in a new openroad run mended the
  254 endpoints left with 117 buffers.
* The sixth ECO round (the slices' ``scan_en`` drivers) is gone with the
  contract's 30 ps on ``scan_en``.
* Early port registers, tried and turned off (PORT_EARLY_PS = 0 since
  f5bb308): registers that only capture from inputs, with 60 ps of setup
  after the tree, were to sit up to 35 ps before the mean, through their
  clock gates.

T26: trials
===========

* First tree: each early register was to reach its band alone. The port
  register step moved single registers between leaf nets and lifted subtrees
  for eight rounds and left port registers up to 73 ps after the mean. Run
  stopped.
* Second tree: early targets at the clock gates. The gates of ``u_port0``
  and the decoder's packet gate reached -30.1 and -28.5 ps of the ungated
  registers (target -17.5), ``u_port1`` -13.1, and ``u_port2`` and
  ``u_port3`` stayed at +0.3 and -2.1, since a lift took off twice the
  lateness. The timing repair stopped at -66.7 ps of hold (RSZ-0064) with
  2,410 hold buffers.
* Lifts with buffers ahead of the gate for the rest put the gates up to
  107 ps late; taken back.
* Global route of the second tree (with the stage's hold repair, as then):
  4,076 hold buffers, 297.14 um2, 7.73% of 3,844 um2. By endpoint group, at
  FF on placement estimates: port inputs 2,364, shift 27, memory pins 645,
  slice boundary 616, others 424.

T27: the full top with early gates
==================================

=============================  ===========  =====================================
Stage                          Hold bufs    Note
=============================  ===========  =====================================
Tree (T25)                     3,230        6.74% of 3,494 um2
Tree (T27)                     2,834        5.70% of 3,627 um2
Global route (T25)             4,535        9.00% of 3,673 um2
Global route (T27)             2,833        5.50% of 3,754 um2, setup repair only
First ECO round (T25)          5,336        10.41%
First ECO round (T27)          3,843        7.30% of 3,838 um2
Fifth ECO round (T25)          4,888        9.62% of 3,704 um2
Fifth ECO round (T27)          3,608        6.88% of 3,823 um2
=============================  ===========  =====================================

Counts are ``hold`` instances and their area over the standard-cell area
(macros, fill, taps and decaps left out), read from each stage's database.

* Stage times: tree 12 min 27 s (two repairs), global route 7 min 34 s,
  detailed route 38 min 2 s, base from the global route to the end 49 min.
* First ECO round: 36 min 33 s, one detailed-route restart for DRT-1231 at
  ``u_port0.slice_data[81]/SE``. Its clock chain step found the 275 port
  registers below ``delaybuf_7_clk`` from +23.0 to +71.0 ps of the mean at
  SS and took out one buffer, the most that kept the earliest register
  within its limit. No memory feed was added. Hold was repaired twice (the
  first repair ended with RSZ-0064, the second mended 7 endpoints with one
  buffer); 2,274 nets were routed again. Extracted, the flow's report read
  setup -71.2 ps and hold +0.6 ps.
* A first start of the ECO rounds stopped at once: the trial's results
  folder lacked the placement's chain file, which was then copied in.
* Second ECO round: 21 min 57 s; 42 nets routed again; its repair estimated
  setup +1.3 ps. Extracted: setup -49.8 ps, hold -0.8 ps in the flow's
  report. Single-corner, func mode: setup -52.9 ps at SS (from
  ``desc1_data[123]`` to ``u_port1.error_data[55]``, 390 ps of wire and
  buffers where T25's worst path to that register had 307 ps and +33.3 ps
  of slack), hold +2.0 ps at FF, and the port registers from -23.7 to
  +51.7 ps of the SS mean (644.8 ps, T25: 616.1 ps), 33 of 928 over
  sign-off's 42 ps.

ECO rounds
----------

=====  =========  ==========================================  ==========================
Round  Time       What it fixed                               Extracted, in its own run
=====  =========  ==========================================  ==========================
1      36 min 33  clock chain (1 buffer), hold (1,010 bufs)   setup -43.0 before repair
2      21 min 57  slew 10 to 2, setup repair, 42 nets         setup -71.7 before repair
3      21 min 19  slew 4 to 2, 6 nets                         setup -52.9, hold +1.5
4      20 min 39  slew 2 to 0 (two drivers sized), 6 nets     setup -52.9, hold +1.5
5      20 min 31  hold recovery: 235 out, 21 kept, 211 nets   setup -52.9, hold +1.5
=====  =========  ==========================================  ==========================

Each round reads the SDC again on the extracted parasitics, so
from the third round on its setup figure matches our own single-corner
timing of the second round's top. Rounds 3 to 5 repair no
setup; T27's setup miss is therefore left at -52.9 ps.

``scripts/hold_buffers.tcl`` (the script of ``make hold-buffers-top``) on
T27's first-round database, with its SPEF, at FF:

===========================  =======  ========  =====  =====  =====  ======
Group                        Buffers  Area um2  Share  Skew   Slack  T25
===========================  =======  ========  =====  =====  =====  ======
port inputs                  2,434    177.44    4.61%  51.2   9.4    2,691
shift across lockup latches  35       2.55      0.07%  75.5   21.7   28
memory pins                  630      45.93     1.19%  21.7   12.3   1,253
slice boundary pins          504      36.74     0.96%  184.7  32.5   487
others                       240      17.50     0.45%  33.6   14.8   429
total                        3,843    280.15    7.29%                4,888
===========================  =======  ========  =====  =====  =====  ======

On T27's final top, after the recovery round, the same script counts port
inputs 2,424 (176.72 um2, 4.61%, skew 49.0 ps), shift 32, memory pins 613
(44.69 um2), slice boundary pins 315 (22.96 um2) and others 224 (16.33 um2):
3,608 buffers, 263.04 um2, 6.87% of 3,830.28 um2 by its count of cells. The
port inputs alone hold 4.61%: they limit the figure.

Skew and slack are medians in ps over the worst hold path through each
buffer, as in the T25 table of the record "S09 and T23: the release
rebuild" (whose column is T25's final top, after its fifth round). The
memory pins' buffers halved with the feeds, and the port paths keep a
median 9.4 ps of slack over their buffers where T25's kept 28.9. The port
registers, however, sat a median 51.2 ps after the reference, where T25's
sat 40.6: after routing, the 275 port registers below ``delaybuf_7_clk``,
``u_port2``'s among them, came out up to 71 ps late at SS, as port registers
under slices did on T09, and the chain step could not bring them back
(below). 225 of the
slice boundary group's buffers sit on paths that keep hold without them.

T27's final top, the fifth round's, in our own single-corner timing of the
func mode: setup -49.9 ps at SS, hold +1.8 ps at FF (+16.2 ps at SS), and
the port registers up to 51.5 ps after the SS mean, 32 of 928 over 42 ps.
Its 3,608 hold buffers are 6.88% of its cell area: the best figure of these
runs, above the 6% aimed at, and on a top that fails timing.

T27 is not releasable: its port window and its setup at SS fail. The
chain step's log shows one group of 275 port registers spread over 48 ps
below one delay chain, where the gate step had left ``u_port0``'s gate at
-30.1 ps and ``u_port2``'s at +0.3 ps; no number of buffers taken out of a
chain brings such a group into the window. The early port registers are
therefore off from f5bb308 on. The setup miss was not traced further. The global route without hold repair and the first ECO round's
repair on extracted parasitics left 3,843 hold buffers where T25 had 5,336
at the same point.

T28 and T29
===========

========  ===============  =========================================  ================
Run       Tree hold bufs   Port gates to ungated mean (ps, SS)        Global route
========  ===============  =========================================  ================
T27       2,834            -30.1, -13.1, +0.3, -2.1                   setup +2.1 ps
T28       2,589            -30.2, -2.3, -29.6, -32.6                  setup +0.1 ps
T29       3,206            -1.2, +9.9, +0.3, -2.1                     setup -3.8 ps
========  ===============  =========================================  ================

* Targets: -17.5 ps for the port gates on T27 and T28, 0 on T29.
* At the end of the global route, hold on the global routes' estimates read
  -36.8 ps on T28 and -167.1 ps on T29, since that stage no longer repairs
  it. On placement estimates T29's database keeps +5.0 ps at FF. The worst
  path of T29's global-route figure was not looked into; the first ECO round
  repairs hold on the extracted layout.
* With the early port registers off (T29), the tree stage left as many hold
  buffers as T25's (3,206 against 3,230, 6.40% of 3,655 um2). The early gates
  took 372 (T27) and 617 (T28) of them away, and T27 then failed the port
  window after routing. Keeping that gain within the window is the next
  attempt's question.
* T28's and T29's port register steps ended from -35.1 to +36.3 ps and from
  -23.6 to +24.4 ps of the mean on the tree's estimates.

What was not run
================

* On T27's second-round database ``make slice-boundary``'s script at SS
  (single run, not the make target) found every data pin within the rule,
  up to 143.4 ps (``u_slice0/scan_in``), and the ``clk`` pins of
  ``u_slice0`` and ``u_slice1`` at 24.0 and 38.7 ps, under the contract's
  floor of 45 ps. The clock's range, taken from T24's tree, must follow the
  new tree before release 1.2.
* ``make slice-boundary-fails`` on T27's second-round database (TOP_ECO=0)
  caught all four bad inputs: the contract with the descriptor group at
  20 ps (517 pins outside at SS), the slow view at the fast corner, the
  contract without ``scan_in``, and the contract whose rule is 150 ps.
* No top run here reached a sign-off run, ``make view-check-top`` or flat
  timing. The hold buffers by cause for T27 come from the committed script
  run by hand on its databases, not through ``make hold-buffers-top``; those
  for T26 from a trial copy of the script that reads no SPEF and estimates
  placement parasitics, which is not committed.
* T28's detailed route and ECO rounds, and T29's, were not run.
* ``make clock-levels`` (the clock spread by level) was not run on any new
  top, so the spread of the top's flops (122.6 ps at SS on T25) has no new
  figure here.
* The slice's mode views written at the new contract were not committed and
  are not a hand-off; release 1.2 writes them again.
