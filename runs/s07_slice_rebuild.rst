=========================================
S07: the slice rebuilt from a clean build
=========================================

S07 ran ``make slice-views`` from an empty build folder on commit ba55270,
8 flow threads, and then ``signoff run signoff/frm_slice.toml -j 6``. The
slice's flow and RTL are those of S05. Its ECO stage read the ECO script as
it was being changed for the top (commit 8bde079). The slice passes no edits
and no Vt swap setting to that script, so its path through it is the same as
before. To check this, the committed script was run again on S07's routed
base, and it wrote a layout whose DEF is the same as S07's, line for line.

Synthesis took 25 s, placement 2.5 min, the clock tree 1 min, global route
2 min and detailed route 26 min. The ECO stage routed 105 nets again, as in
S05.

Result
======

``SIGNOFF PASS frm_slice``: 28 checks pass, and ``record`` finds the run's
figures within 2% of those that S05 wrote to ``runs/signoff.csv``.

====================  ==========  ==========
Figure (sign-off)     S05         S07
====================  ==========  ==========
Setup at SS           +24.0 ps    +24.0 ps
Hold at FF            +9.6 ps     +9.6 ps
Power                 18.773 mW   18.771 mW
Cells at synthesis    13,151      13,151
Cell area (um2)       2,117.9     2,117.9
Wire length           124,629 um  124,629 um
====================  ==========  ==========

The slice views that the top reads (``build/frm_slice/views``) were written
from S07's layout, one corner to a session.
