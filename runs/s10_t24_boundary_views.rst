=====================================================
S10 and T24: the slice boundary and the min views
=====================================================

T24 is the sixth ECO round of commit ef75ce7, run on T23's final database
(the release rebuild of 169351a) with ``make top``, 8 flow threads, and a
whole sign-off run on its result. S10 is the slice's whole sign-off run again
on S09's layout, on commit c9b5290, whose slice mode files write the views
at the slice boundary contract. The views and the view check below were
written and run by the hand-off scripts of commit 6e254e9 on those two
layouts. Nothing here was built from an empty build folder; the release
rebuild that follows these commits has a record of its own.

What changed
============

* Top, sixth ECO round (ef75ce7). On T23 the slices' ``scan_en`` pins saw
  43.9, 120.2, 159.2 and 171.2 ps of transition at SS, at the ends of the
  south band's buffer chain. The round puts a ``BUFx4_ASAP7_75t_L`` beside
  each slice's ``scan_en`` pin by ``insert_buffer`` and repairs nothing
  else. It took about 25 minutes, rerouted 10 nets and left no routing
  marker; the round's ``repair_design`` inserted one buffer.
* Slice boundary contract (c9b5290). The slice's inputs, ``clk`` included,
  are given an edge range for each pin group and corner (the Gimbal-FRM
  specification, section Slice boundary). The slice's mode files, when the
  hand-off writes its mode views, set each group's input transition at the
  contract's ends in place of a ``BUFx2_ASAP7_75t_R``, and the views carry
  the insertion delay of a real ``clk`` edge. In every other use the files
  are what they were: ``write_sdc`` gives the same file byte for byte in the
  flow and in each sign-off mode, so the slice's flow and layout are
  unchanged. ``make slice-boundary`` measures every slice input pin of the
  final top at SS, TT and FF and fails on any edge outside the contract.
* Min views (64cfe11 to 6e254e9). Beside each max view the hand-off writes a
  min view with the early clock-to-output, timed at every load of the
  table's axis, and ``make view-check-top`` checks both.

Sign-off
========

::

  SIGNOFF PASS frm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN gimbal_frm (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults

S10's figures equal S09's: setup +24.0 ps at SS, hold +9.6 ps at FF, power
18.764 mW, IR drop 0.395%. T24's one open item is the die area, as on T23.

====================  ==============  ==============
Figure (sign-off)     T23             T24
====================  ==============  ==============
Setup at SS           +2.6 ps         +2.5 ps
Hold at FF            +1.2 ps         +1.2 ps
Placed cells          27,380          27,385
Hold buffers          4,888, 9.6%     4,888, 9.60%
IR drop, VSS and VDD  1.94%, 1.53%    1.94%, 1.53%
Port skew at SS       23.0 ps         23.0 ps
Mutants               27/30, 20/20    27/30, 20/20
Coverage              99.82%, 99.07%  99.82%, 99.07%
====================  ==============  ==============

The five new cells are the four slice drivers and the round's one repair
buffer. The ``record`` check of T24's run passes.

Our own checks on T24
=====================

* ``flat-timing``: ``func`` at SS setup +7.2 ps, at FF hold +0.9 ps, as on
  T23.
* ``scan-flush-final``: 40 of 40 chains shift as ordered. ``xcheck``,
  ``scan-paths-top`` and ``power-peak`` pass. ``floorplan-top`` misses the
  utilization as listed (16.8% at placement).
* ``slice-boundary`` at SS, TT and FF passes at every pin, with the 8
  ``cfg_port`` pins of the slices listed as tied. At SS:

  ============  ==========================  ==========================  =====================
  Group         Slowest edge, ps            Pin, instance               Contract at SS, ps
  ============  ==========================  ==========================  =====================
  clock         54.7, 75.3, 93.1, 59.6      ``clk``, slices 0 to 3      45 to 105
  descriptor    319.6                       ``desc_data[116]``, 3       8 to 320
  reset         276.1                       ``rst_n``                   8 to 305
  scan mode     283.3                       ``scan_mode``               8 to 315
  MBIST         252.8                       ``mbist_start``             8 to 280
  config        233.7                       ``cfg_params[7]``           8 to 260
  scan in       218.9                       ``scan_in``                 8 to 245
  event         188.1                       ``evt_ready``               8 to 210
  scan enable   15.1, 19.1, 23.2, 22.5      ``scan_en``, slices 0 to 3  8 to 30
  ============  ==========================  ==========================  =====================

  ``scan_en`` at FF read 7.5 to 13.5 ps and at TT up to 16.4 ps.
* ``slice-boundary-fails`` fails as it must: on T23's top (``scan_en``
  over 30 ps), on the slow view given at the fast corner (FLW-1111), and on
  a contract without the scan-in group (FLW-1113).

Views against flat timing
=========================

``make view-check-top`` on the views of T24 and S10 passes at SS and FF on
the functional views (68 rows each) and on the capture views (80 rows each).

* ``scan_en`` setup in the capture views: +4.9 ps against flat timing at SS
  and +2.1 ps at FF, where T23's views read -18.1 and -14.5 ps.
* Top outputs: late clock-to-output within 0.3 ps of flat timing, early
  1.0 to 0.3 ps below it.
* ``scan_out``: late up to 11.3 ps above flat timing at SS and 6.9 ps at FF,
  early 3.9 to 7.8 ps below at SS and 5.0 to 7.2 ps below at FF.

A first writing of the min views with a 1 ps guard at both levels put
``scan_out[0]``'s early figure 1.1 ps above flat timing, which the check
failed; the slice's early tables are now written 5 ps early and the top's
1 ps early. ``make view-check-top-fails`` caught every bad input, the min
view with its early tables lowered by 40 ps and the slow max view given as
the min view among them.

The model's own clock-to-output tables, which the writer's second step now
replaces, lay up to 22 ps below the late arrival at 92 fF at the top
(``rec_data[42]``) and up to 193 ps at the slice (``evt_valid``).
