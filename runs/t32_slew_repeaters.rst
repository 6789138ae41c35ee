===================================================
T32: slew repeaters on the routes round the slices
===================================================

T32's fifth ECO round left 7 pins over sign-off's slew limit of 0.32 ns at
SS, each behind a long routed wire that no driver size mends (record "T32:
the ECO rounds and the top's hold"). This record is a round run by hand on
that fifth round, in the kept build folder, with the fourth round's settings
and the slew step of commit 1692ec7 (variant ``base_eco6r``). Its sign-off
figures come from ``signoff run --only electrical,slack`` on a copy of the
top's configuration that names the round's database; it is not a sign-off
run.

Where the long wires run
========================

The seven nets, read from the fifth round's database with its own SPEF
(routed length and slew at SS):

=========  ==================  =======================================  ======  ========
Net        Driver              Pins over the limit                      Routed  Slew, SS
=========  ==================  =======================================  ======  ========
net10794   wire10795 BUFx2     ``u_link3.mbist_fail[1]$_DFF_P_/D``      209.3   0.430
net5011    load_slew5012       ``wire5010/A``                           218.6   0.362
           BUFx16f
net9291    wire9292 BUFx16f    ``place4624/A``, ``_24911_/B``           274.2   0.340
net5050    wire5051 BUFx6f     ``wire5050/A``                           203.9   0.339
net5338    wire5339 BUFx16f    ``wire5338/A``                           191.3   0.335
net3956    place3957 BUFx5     ``u_port3.drop_pending$_SDFF_PP0_/D``    214.3   0.329
=========  ==================  =======================================  ======  ========

Routed lengths are in um from the driver to the farthest pin over the
limit, and slews in ns.

The slices block M1 to M6, so a top net crosses a slice only on M7, which
runs north-south. A net from one channel to the next goes round the slice
through the south or the north band: net10794 runs 209 um for the 94 um
between its driver at x = 265.5 um and its load at x = 181.0 um, with
28 um on M2 and 41 um on M3. A buffer halfway between the pins stands on
the slice, which is why the earlier trial's buffers were moved up to 40 um
into the channels, next to their drivers.

The round
=========

The slew step now takes, for each net that no size mends, the middle of
its routed path from the driver to its farthest pin over the limit, where
the path runs outside every macro within a sixth of the path's length of
its middle, and otherwise the middle moved off the macro to its nearest
side. The loads whose routed path passes the middle move behind a BUFx4f of
the driver's threshold voltage. The round ran from 18:38 to 19:05 at 8
threads:

* It put 6 repeaters, all on their routes: four in the south band (for
  example ``slew_repeater_0`` at 220.12, 7.33 um on net10794), one in the
  north band and one in channel 1-2 (``slew_repeater_5`` at 183.82,
  59.44 um on net3956, the port path).
* Its repair read no slew or capacitance violation, setup -4.1 ps and hold
  +1.8 ps on wire load models for the new nets; 16 nets were routed again,
  no gcell was over capacity, and the detailed route ended with no
  violation.
* The flow's final report listed no pin over the slew limit, and setup
  -4.12 ps (it read -4.44 ps on the fifth round; its setup figure for the
  port path reads 9 to 12 ps below sign-off's).

Sign-off on the round
=====================

``signoff run --only electrical,slack`` (``-j 4``), 19:06 to 19:09:

* ``electrical`` passed 25 of 25 items. The worst slew is 0.3182 ns at SS
  (``wire5187/A``, against 0.32), 0.3067 ns at TT and 0.3042 ns at FF; the
  worst capacitance 14.22 fF against 23.04.
* ``slack`` passed 84 of 84 items: setup +5.3 ps at SS (``rec_ready`` to
  ``u_output.data[0][7]``) and hold +4.2 ps at FF (``desc3_data[125]`` to
  ``u_port3.slice_data[125]``), as on the third round.

The worst slew left, 0.318 ns, lies 2 ps under the limit and was not over
it in the flow's report, so the step does not act on it. The other checks
were not run on this round. The step is in the tree from commit 1692ec7,
the commit of the release 1.2 rebuild.
