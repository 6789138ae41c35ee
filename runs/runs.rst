====
Runs
====

One row for each run that decided something. Setup and hold are the worst
slack at SS and FF in the flow's SDC, or sign-off's where marked (so), or
that of our own openroad run on one corner with the mode's SDC (sc). Area is the
standard-cell area of the level's own cells.

====  =========  =======  ==============  ===========  ========  ==========  ========  ===  ========
Run   Level      Commit   Stage reached   Setup (ps)   TNS (ps)  Hold (ps)   Overflow  DRC  Area um2
====  =========  =======  ==============  ===========  ========  ==========  ========  ===  ========
S01   frm_slice  654596c  placement       +2.7         0         \-          0         \-   1,994
S02   frm_slice  9d02e26  GDS, sign-off   +16.5 (so)   0         +8.5 (so)   0         0    2,129
S03   frm_slice  9d02e26  GDS, sign-off   -20.7 (so)   -148      +7.8        0         0    \-
S04   frm_slice  968bb4e  GDS, sign-off   +1.5 (so)    0         +7.6 (so)   0         0    2,125
T01   top        654596c  placement       +0.2         0         \-          3,308     \-   3,118
T02   top        4cac00f  global route    -81.2        -1,882    +4.7        551       \-   3,437
S05   frm_slice  7389ceb  GDS, sign-off   +24.0 (so)   0         +9.6 (so)   0         0    2,118
T03   top        7389ceb  global route    +0.2         0         +4.7        317       \-   \-
T04   top        630f98b  global route    +0.1         0         -31.7       3         \-   \-
T05   top        630f98b  global route    +1.2         0         -3.9        21        \-   3,696
T06   top        0ce78c3  detailed route  -113.0       \-        -63.6       0         \-   3,728
T07   top        890eb23  global route    -69.8        \-        -62.9       0         \-   \-
S06   frm_slice  b066b4b  sign-off        +24.0 (so)   0         +9.6 (so)   0         0    2,118
T08b  top        d33aa5b  detailed route  -79.7 (so)   -2,471    -44.0 (so)  0         3    3,769
T08   top        74e26ce  GDS, sign-off   -39.5 (so)   -676      -112 (so)   0         5    3,812
T09b  top        e5d4791  GDS, sign-off   -534.5 (so)  -51,400   -51.8 (so)  0         2    3,782
T10b  top        2339fbe  GDS, sign-off   -125.2 (so)  -3,000    -24.1 (so)  0         0    3,882
T10   top        2339fbe  GDS, timing     -1,291 (so)  -177,000  -6.3 (so)   0         4    \-
S07   frm_slice  ba55270  GDS, sign-off   +24.0 (so)   0         +9.6 (so)   0         0    2,118
T11b  top        ba55270  GDS, sign-off   -125.2 (so)  -3,000    -24.1 (so)  0         0    3,882
T11   top        092e13b  GDS, sign-off   -1,353 (so)  -160,200  -0.9 (so)   0         3    3,968
T12   top        3cae174  GDS, sign-off   -645.3 (so)  -19,350   -3.2 (so)   0         1    3,968
T13   top        66a7ec3  GDS, sign-off   -239.8 (so)  -8,169    -1.8 (so)   0         0    3,968
T14   top        46dbf66  GDS, sign-off   -159.4 (so)  -9,427    -1.3 (so)   0         5    3,968
T15b  top        1cea7ad  GDS, sign-off   -32.6 (so)   \-        -12.6 (so)  0         0    3,680
T15   top        07e91b6  GDS, sign-off   -2.0 (so)    \-        +1.2 (so)   0         0    3,742
T17   top        79a8c78  GDS, sign-off   +3.1 (so)    0         +1.2 (so)   0         0    3,743
T18   top        39899ce  GDS, sign-off   +3.1 (so)    0         +1.2 (so)   0         0    3,743
S08   frm_slice  07e91b6  sign-off        +24.0 (so)   0         +9.6 (so)   0         0    2,118
T19   top        b8386c5  GDS, sign-off   +3.1 (so)    0         +1.2 (so)   0         0    3,743
T20   top        b8386c5  GDS, sign-off   +2.5 (so)    0         -2.0 (so)   0         0    3,678
T21   top        b8386c5  GDS, timing     +2.6 (so)    0         -0.4 (so)   0         0    \-
T22   top        de73964  GDS, sign-off   +2.6 (so)    0         +1.2 (so)   0         0    3,711
S09   frm_slice  169351a  GDS, sign-off   +24.0 (so)   0         +9.6 (so)   0         0    2,118
T23   top        169351a  GDS, sign-off   +2.6 (so)    0         +1.2 (so)   0         0    3,711
S10   frm_slice  c9b5290  sign-off        +24.0 (so)   0         +9.6 (so)   0         0    2,118
T24   top        ef75ce7  GDS, sign-off   +2.5 (so)    0         +1.2 (so)   0         0    \-
S11   frm_slice  c0051bf  GDS, sign-off   +24.0 (so)   0         +9.6 (so)   0         0    2,118
T25   top        c0051bf  GDS, sign-off   +2.5 (so)    0         +1.2 (so)   0         0    3,711
S12   frm_slice  d5e7965  sign-off        +24.0 (so)   0         +9.6 (so)   0         0    2,118
T26   top        d5e7965  global route    \-           \-        \-          0         \-   3,844
T27   top        d5e7965  GDS, 5th ECO    -49.9 (sc)   \-        +1.8 (sc)   0         \-   3,823
T28   top        1bd2a1b  global route    +0.1         \-        -36.8       0         \-   \-
T29   top        f5bb308  global route    -3.8         \-        -167.1      0         \-   3,793
S13   frm_slice  c94e4ce  global route    \-           \-        \-          107       \-   \-
S14   frm_slice  0316da0  GDS, sign-off   +27.2 (so)   0         +10.0 (so)  0         0    2,172
T30   top        0316da0  detailed route  -5.8         \-        +4.3        0         4    \-
S15   frm_slice  96f5c20  GDS, sign-off   +27.2 (so)   0         +10.0 (so)  0         0    2,172
T31   top        96f5c20  detailed route  -5.8         \-        +4.3        0         2    \-
T32   top        91884ca  3rd ECO round   +5.3 (so)    0         +4.2 (so)   0         0    \-
T33   top        f817100  detailed route  +0.2         \-        -128.4      0         1    \-
S16   frm_slice  712b535  GDS, sign-off   +27.2 (so)   0         +10.0 (so)  0         0    2,172
T34   top        712b535  1st ECO round   -32.1        \-        -118.7      0         1    \-
T34b  top        712b535  detailed route  \-           \-        \-          0         548  \-
====  =========  =======  ==============  ===========  ========  ==========  ========  ===  ========

(so) is sign-off's own figure on the extracted layout. S02 ran the flow of
9d02e26 before its change to the scan controls, and T01 ran on a stand-in of
the slice's views; their records say so. T03 to T06 give the flow's timing
on the global routes after repair (T06 after the last global route), and
T03's setup and hold are from after the tree; T04 ran the south band of
630f98b without its other changes; T05's and T06's areas are the top's cells
and taps after the tree. T06 ran the flow of e98ac22 with 9 um channels set
on the command line, which is the flow of 0ce78c3. Their record is "T03 to T06: the
top on the signed-off slice views", which also gives T07. S06 is sign-off
alone on S05's layout, with the view GDS whose via cells carry the slice's
name. T08b is T08's routed base before the ECO stage, timed by sign-off
without DRC, and T08 is the ECO stage of 74e26ce on it, with a whole sign-off
run; their DRC column counts the detailed router's markers (sign-off's DRC
passes on T08), and their area is sign-off's cell area. Its record is "T08: the top's clock trees built
for ports". T09b is T09's routed base on the flow of e5d4791, with a whole
sign-off run; T09's ECO stage had not ended when it was recorded, and its
TNS is sign-off's total at SS. Its record is "T09: the top's supply mesh and
clock gates". T10b is T10's routed base on the flow of 2339fbe, which took
T09's stages up to the tree, with a whole sign-off run; its record is "T10:
the top's repair on its final global route". T10 is its ECO stage, timed
by a partial sign-off run (slack, clocks, electrical, routing); port skew
passes there, and setup fails on a net that the stage's incremental route
laid as 590 um.
S07 and T11b are the slice and the top's base rebuilt from an empty build
folder on ba55270, with whole sign-off runs; both repeat S05 and T10b to the
figure. T11 is the ECO stage of 092e13b on T11b, with a whole sign-off run,
in which the clock checks pass and setup fails on a decoder net that the
stage's incremental route laid as 497 um. Their records are "S07: the slice
rebuilt from a clean build" and "T11: the top rebuilt, and an ECO that keeps
Vt swaps".
T12, T13 and T14 are ECO stages on T11b that keep the base's guides of the
nets they route again, each with a whole sign-off run. T13 is the top's
current result, and T14's change, which left 5 routing markers, was taken
back. Their record is "T12 to T14: the top's ECO on the base's own
guides".
T15b is the top's routed base on the decoder RTL of 98dfc7b, and T15 its
first ECO round; T17, T18 and T19 are its second, third and fourth rounds,
each with a whole sign-off run, and T19 ends SIGNOFF PASS. T20, T21 and T22
are fifth rounds on T19 that take spare hold buffers out; T20 and T21 ran
earlier forms of that step on b8386c5, which their record describes, and
T21's sign-off run was stopped after IR. T22 is the top's current result and
ends SIGNOFF PASS. S08 is the slice's whole sign-off run again on S07's
layout, since the slice's bench reads the top's RTL. Their record is "T15 to
T22: the decoder's read in two cycles, and ECO rounds to sign-off".
S09 and T23 are the release rebuild, one ``make signoff`` from an empty
build folder on 169351a. They repeat S07's and T22's layouts exactly, and
the top's run ends SIGNOFF OPEN on its outline goal alone. Their record is
"S09 and T23: the release rebuild".
S10 is the slice's whole sign-off run again on S09's layout, with the mode
files of c9b5290 that write the slice's views at the slice boundary contract.
T24 is the sixth ECO round of ef75ce7 on T23's final database, which drives
each slice's ``scan_en`` pin from a buffer of its own, with a whole sign-off
run. Neither was built from an empty build folder. Their record is "S10 and
T24: the slice boundary and the min views".
S11 and T25 are the release 1.1 rebuild, one ``make signoff`` and then
``make handoff`` from an empty build folder on c0051bf, with the release runs
of both levels on the same commit. The slice repeats S09's sign-off figures
and the top T24's, and the top's run ends SIGNOFF OPEN on its outline goal alone.
Their record is "S11 and T25: the release 1.1 rebuild".

S12 is the slice's whole sign-off run and its release run again on S11's
layout, after its mode views were written at the slice boundary contract of
d5e7965, whose data groups end at the top's transition rule. T26 to T29 are
the top's runs towards its hold buffers at their causes, on one new
placement from the floorplan of d5e7965, in a kept build folder. T27 took
its five ECO rounds' routed top to our own single-corner timing ("sc"), not
to a sign-off run, and failed setup at SS and the port window; T26, T28
and T29 stopped at global route, where hold waits for the ECO rounds. Their
record is "S12, T26 to T29: the top's hold buffers at their causes".

S13, S14 and T30 lay out both levels again with a configuration write that
gives each descriptor one value of every register, the TAP's start and
instruction registers on the falling ``tck`` edge, and the top's feed points
on whole straps only, in a kept build folder. S13 carried every register
field down the slice's pipeline and failed global route; S14 carries the
``DECAY`` fields only. Their record is "S13, S14 and T30: configuration
writes, the TAP's update edge and the feeds".

S15 and T31 are the release 1.2 rebuild of 96f5c20, from a fresh clone into
an empty build folder; S15 is the slice with its ``signoff run --release``,
and T31 was stopped in the top's base detailed route. T32 runs T30's tree
with the global-route stage of f817100, which leaves hold to the first ECO
round, and then the ECO rounds by hand, the second and third with the hold
and setup repair of 91884ca; its figures are sign-off's slack alone after the
third round (record "T32: the ECO rounds and the top's hold").
T33 adds a trial script that is not in the tree, placement blockages under
the M7 straps of the south band; its figures are those of its global route
and the marker that its base's detailed route left.
Their record is "S15, T31 to T33: the release 1.2 rebuild stopped, and the
south band". T32's routed base also served for IR checks with the grid laid
again, which found the top over its share of drop on the whole-strap feed
points and led to the nine-pair mesh and the row-end straps; their record
is "T32: IR drop at the pads and at the rows' ends". A round run by hand on T32's fifth
round with the slew step of 1692ec7, which puts a repeater at the middle of
each long net's routed path, passed sign-off's ``electrical`` and ``slack``;
T32's sixth round then failed our slice boundary check, and rounds run by
hand on it with the slew step held to the contract and hold repair passed
it and sign-off's ``electrical`` and ``slack``; flat timing of that top
failed, and a hold round with the slices' hold margins passed it (record
"T32: slew repeaters, the slice boundary and flat timing").

S16 and T34 are the release 1.2 rebuild of 712b535, from a fresh clone into
an empty build folder at 14 threads. S16 repeats S14's layout and figures,
and its ``signoff run --release`` ends SIGNOFF PASS. T34's figures are
those of its routed base in the flow's SDC, before the rounds' repair, and
the marker its base's detailed route left; it was stopped in its first ECO
round's detailed route. T34b is T34's global route with an M3 keep-out
under the slices' edges ahead of the detailed route, stopped at its 9th
iteration; its DRC column counts the router's violations there. Their
record is "S16 and T34: the release 1.2 rebuild of 712b535, to the first
ECO round".

Each run has a record of its own in this folder, titled by its run name.
