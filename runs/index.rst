.. ============================================================================
.. index.rst  Table of implementation runs
.. ============================================================================

==================
Lovosice-CE Runs
==================

1. Table of Runs
================

Each run is listed below with the stage that it reached. Timing is at the slow
corner (1.08 V, 125 C) with 5% OCV and the specification's uncertainties.
Placement-stage timing uses ideal clocks. A dash means the stage was not
reached. The commit is the one whose RTL and scripts the run used.

====  ==========  ===========  ================  ========  =======  ========  ========  =====  ==============  ======================
No.   Level       Commit       Stage reached     WNS ns    TNS ns   Hold ns   Overflow  DRC    Cell area um2   Record
====  ==========  ===========  ================  ========  =======  ========  ========  =====  ==============  ======================
1     tracker     ca0941f      synthesis         --        --       --        --        --     600,982         ``synthesis_mul_count``
2     tracker     ca0941f      global placement  -0.200    -0.915   --        --        --     600,982         ``placement_first``
3     tracker     ca0941f      placement         +0.251    0.000    --        --        --     --              ``placement_first``
4     top         ca0941f      placement         +0.058    0.000    --        --        --     163,527         ``placement_first``
5     tracker     1bca566      GDS, extracted    -0.038    -0.040   +0.038    0         0      909,637         ``tracker_route_first``
6     top         1bca566      clock tree        -2.119    -299.2   +0.077    --        --     --              ``top_clock_first``
7     top         1bca566      global route      -2.119    -299.2   +0.077    no end    --     --              ``top_clock_first``
8     top         1bca566      global route      -1.514    --       --        0         --     --              ``top_spine_width``
9     tracker     1f12277      sign-off, full    -0.445    --       +0.022    0         0      662,190         ``tracker_signoff_first``
10    tracker     c4245c8      sign-off, full    +0.051    0.000    +0.046    0         0      662,258         ``tracker_eco_max_rc``
11    top         c4245c8      sign-off, full    -1.825    -1.825   +0.062    0         5      295,437         ``top_signoff_first``
12    tracker     4bd7be8      sign-off, PASS    +0.051    0.000    +0.046    0         0      662,258         ``tracker_signoff_pass``
13    top         c33bac1      sign-off, PASS    +0.144    0.000    +0.071    0         0      295,813         ``top_signoff_pass``
14    top         c33bac1*     global route      -0.330    -50.51   +0.270    0         --     --              ``top_signoff_pass``
15    tracker     d625413      global route      +0.009    0.000    +0.080    0         --     --              ``closure_scan_en_rc``
16    both        d625413      flat timing       +0.051    0.000    +0.046    --        --     --              ``closure_scan_en_rc``
17    both        d625413      synthesis         --        --       --        --        --     --              ``closure_scan_en_rc``
18    tracker     e922dc7      sign-off, full    +0.059    0.000    +0.054    0         0      667,230         ``clean_signoff_first``
18    top         e922dc7      sign-off, full    -0.185    -0.330   +0.070    0         6      296,550         ``clean_signoff_first``
19    top         b032bf5      global route      -0.351    -0.700   +0.080    0         --     --              ``clean_signoff_first``
20    top         fee87e2      GDS, extracted    +0.113    0.000    +0.079    0         --     --              ``clean_signoff_first``
21    tracker     fee87e2      sign-off, full    -0.013    -0.013   +0.054    0         0      667,247         ``clean_signoff_second``
21    top         fee87e2      sign-off, full    +0.170    0.000    +0.070    0         0      295,790         ``clean_signoff_second``
22    tracker     fee87e2*     detailed route    -0.486    -12.19   +0.025    0         --     --              ``clean_signoff_second``
23    tracker     fee87e2*     ECO, 3 rounds     -0.021    --       +0.038    0         --     --              ``clean_signoff_second``
24    tracker     fee87e2*     ECO, 0.12 ns      +0.036    0.000    +0.038    0         --     --              ``clean_signoff_second``
25    top         fee87e2*     ECO, split        +0.244    --       +0.067    0         --     --              ``antenna_split``
26    top         fee87e2*     ECO, split        +0.238    --       +0.067    0         --     --              ``antenna_split``
27    top         fee87e2*     sign-off, part    +0.233    0.000    +0.067    0         --     --              ``antenna_split``
28    top         fee87e2*     ECO, extracted    +0.233    0.000    +0.067    0         0      --              ``antenna_split``
29    tracker     f0c5604      sign-off, full    +0.036    0.000    +0.054    0         0      667,251         ``antenna_split``
30    tracker     5bf9f05      sign-off, PASS    +0.036    0.000    +0.054    0         0      667,251         ``clean_signoff_third``
30    top         5bf9f05      sign-off, PASS    +0.053    0.000    +0.082    0         0      295,965         ``clean_signoff_third``
31    top         5bf9f05*     sign-off, part    +0.134    0.000    +0.082    0         0      295,970         ``clean_signoff_third``
32    tracker     a8bbff6      sign-off, PASS    +0.036    0.000    +0.054    0         0      667,251         ``clean_signoff_fourth``
32    top         a8bbff6      global route      --        --       --        --        --     --              ``clean_signoff_fourth``
33    tracker     e2577f0      sign-off, PASS    +0.036    0.000    +0.054    0         0      667,251         ``clean_signoff_fourth``
33    top         e2577f0      sign-off, PASS    +0.134    0.000    +0.082    0         0      295,970         ``clean_signoff_fourth``
34*   tracker     e1d0b84      ECO round         +0.120    0.000    +0.038    --        0      --              ``recovery_timing``
35*   tracker     e1d0b84      placement         -2.969    -899.5   --        --        --     569,125         ``recovery_synthesis``
36*   tracker     e1d0b84      placement         -1.191    -101.6   --        --        --     575,779         ``recovery_synthesis``
37*   tracker     e1d0b84      synthesis         --        --       --        --        --     500,496         ``recovery_synthesis``
38*   tracker     e1d0b84      placement         -0.309    -2.883   --        --        --     587,719         ``recovery_synthesis``
39*   tracker     e1d0b84      placement         +0.108    0.000    --        --        --     598,273         ``recovery_synthesis``
40*   tracker     e1d0b84      clock tree        +0.044    0.000    +0.077    --        --     640,640         ``recovery_clock``
41*   tracker     e1d0b84      clock tree        +0.070    0.000    +0.077    --        --     664,686         ``recovery_clock``
42    tracker     2f5ca99      global route      +0.049    0.000    +0.050    0         --     632,878         ``recovery_timing``
44*   tracker     2f5ca99      clock tree        +0.101    0.000    +0.080    --        --     631,270         ``recovery_clock``
45*   tracker     2f5ca99      clock tree        +0.110    0.000    +0.081    --        --     643,140         ``recovery_clock``
43    tracker     b9383b6      sign-off, FAIL    +0.130    0.000    +0.064    0         0      641,170         ``clean_signoff_sixth``
46    tracker     6b1cf03      sign-off, FAIL    +0.158    0.000    +0.050    0         --     641,278         ``clean_signoff_sixth``
47    tracker     7b6f280      sign-off, PASS    +0.147    0.000    +0.049    0         0      666,518         ``clean_signoff_sixth``
47    top         7b6f280      sign-off, FAIL    +0.138    0.000    +0.089    0         0      293,855         ``clean_signoff_sixth``
48*   top         729c12f      sign-off, FAIL    +0.148    0.000    +0.077    0         0      293,443         ``clean_signoff_sixth``
49    tracker     e7cb3e9      sign-off, PASS    +0.192    0.000    +0.056    0         0      669,425         ``clean_signoff_seventh``
49    top         e7cb3e9      sign-off, PASS    +0.129    0.000    +0.077    0         0      292,680         ``clean_signoff_seventh``
50    tracker     a7e6049      sign-off, PASS    +0.192    0.000    +0.070    0         0      669,490         ``clean_signoff_seventh``
50    top         a7e6049      sign-off, PASS    +0.256    0.000    +0.092    0         0      292,621         ``clean_signoff_seventh``
51*   tracker     a7e6049      sign-off, PASS    +0.135    0.000    +0.076    0         0      654,948         ``clean_signoff_seventh``
52*   tracker     a7e6049      sign-off, PASS    +0.162    0.000    +0.063    0         0      642,965         ``clean_signoff_seventh``
53    tracker     b0c47f7      sign-off, PASS    +0.173    0.000    +0.071    0         0      642,980         ``clean_signoff_eighth``
53    top         b0c47f7      sign-off, PASS    +0.186    0.000    +0.089    0         0      293,004         ``clean_signoff_eighth``
54    top ECO     ea3d4fc      sign-off, PASS    +0.186    0.000    +0.089    0         0      293,004         ``eco_carrier_m``
55    tracker     dc67f98      sign-off, FAIL    +0.134    0.000    +0.071    0         0      680,050         ``clean_signoff_ninth``
56    tracker     3e2da5a      sign-off, FAIL    +0.134    0.000    +0.062    0         0      710,392         ``clean_signoff_ninth``
56    top         3e2da5a      sign-off, FAIL    +0.128    0.000    +0.091    0         0      290,465         ``clean_signoff_ninth``
57    tracker     3d5ba03      sign-off, PASS    +0.132    0.000    +0.062    0         0      710,441         ``clean_signoff_ninth``
57    top         3d5ba03      sign-off, PASS    +0.270    0.000    +0.091    0         0      291,779         ``clean_signoff_ninth``
58*   tracker     16837f8      clock tree        +0.122    0.000    +0.080    --        --     --              ``clean_signoff_tenth``
59*   tracker     16837f8      clock tree        +0.038    0.000    +0.079    --        --     --              ``clean_signoff_tenth``
60*   tracker     16837f8      clock tree        +0.040    0.000    +0.079    --        --     --              ``clean_signoff_tenth``
61*   tracker     16837f8      clock tree        +0.028    0.000    +0.081    --        --     --              ``clean_signoff_tenth``
62*   tracker     16837f8      clock tree        +0.101    0.000    +0.080    --        --     --              ``clean_signoff_tenth``
63*   tracker     16837f8      clock tree        +0.126    0.000    +0.080    --        --     --              ``clean_signoff_tenth``
64    tracker     db1e413      sign-off, PASS    +0.167    0.000    +0.065    0         0      709,498         ``clean_signoff_tenth``
64    top         db1e413      sign-off, PASS    +0.113    0.000    +0.091    0         0      291,859         ``clean_signoff_tenth``
65*   tracker     dc96da4      ECO, extracted    +0.150    --       +0.063    --        --     --              ``clean_signoff_tenth``
65*   top         dc96da4      ECO, extracted    +0.187    0.000    +0.091    --        --     --              ``clean_signoff_tenth``
66*   top         dc96da4      ECO, extracted    +0.178    0.000    +0.092    --        --     --              ``clean_signoff_tenth``
67    tracker     dc96da4      sign-off, PASS    +0.150    0.000    +0.065    0         0      709,470         ``clean_signoff_tenth``
67    top         dc96da4      sign-off, FAIL    +0.308    0.000    +0.079    0         57     293,436         ``clean_signoff_tenth``
68    tracker     bb16400      sign-off, PASS    +0.139    0.000    +0.070    0         0      701,563         ``clean_signoff_eleventh``
68    top         bb16400      sign-off, PASS    +0.173    0.000    +0.091    0         0      290,407         ``clean_signoff_eleventh``
69    tracker     08d88c5      sign-off, PASS    +0.139    0.000    +0.070    0         0      701,563         ``antenna_diodes``
69    top         08d88c5      GDS               --        --       --        0         --     290,407         ``antenna_diodes``
70    tracker     5709c67      sign-off, PASS    +0.179    0.000    +0.075    0         0      709,265         ``antenna_diodes``
70    top         5709c67      GDS               --        --       --        0         --     --              ``antenna_diodes``
71    tracker     9923949      sign-off, PASS    +0.179    0.000    +0.075    0         0      709,265         ``antenna_diodes``
71    top         9923949      sign-off, PASS    +0.225    0.000    +0.089    0         0      292,485         ``antenna_diodes``
72    top         a65ea43      detailed route    --        --       --        0         --     --              ``antenna_diodes``
73    tracker     8bd4b37      sign-off, PASS    +0.179    0.000    +0.075    0         0      709,265         ``clean_signoff_twelfth``
73    top         8bd4b37      sign-off, PASS    +0.225    0.000    +0.089    0         0      292,485         ``clean_signoff_twelfth``
====  ==========  ===========  ================  ========  =======  ========  ========  =====  ==============  ======================

Run 14 (marked with an asterisk) used commit c33bac1 with the ``scan_en`` pin moved to the
north edge and timed against ``core_clk``. That change was stopped in detailed
route and taken back.

The hand-off views of run 21 and their read-back are recorded in
``handoff_read``. Run 22 (marked with an asterisk) used commit fee87e2 with a 0.1 ns setup
margin before routing in the tracker, and run 23 repeated run 21's tracker
ECO with a third round. Neither change was kept. Run 24 repeated that
ECO with a setup margin of 0.12 ns, which was kept. Runs 25 to 28
(marked with an asterisk) started from run 21's routed top with the
antenna split and the ECO's handling of rule nets of commit ef5b8d0.
Run 29 built the tracker alone from a fresh clone of commit f0c5604 and
ran its sign-off. Run 30 was the third clean ``make signoff``. Run 31 (marked
with an asterisk) repeated run 30's top ECO with a setup margin of 0.15 ns,
which was kept, and its top was given the whole sign-off in a scratch
clone with run 30's tracker. Run 32, the fourth clean ``make signoff``, was
stopped in the top's route stage. Run 33, the fifth, passed sign-off at
both levels and every own check; it is the build of release 1.0. Its release bars and hand-off views, read back,
are recorded in ``release_1_0``. Runs 34 to 41 (marked with an asterisk)
judged the area and power recovery of release 1.1 on the flow of commit
e1d0b84 with the changes that their records give: run 34 replayed run 33's second ECO round
by sizing alone, runs 35 to 39 mapped the tracker in five ways and placed
it, and runs 40 and 41 built the tree of run 33's placed tracker with
smaller buffers. Run 42, a clean ``make signoff`` of commit 2f5ca99, was
stopped in the tracker's route stage, because its global-routed tracker
kept 480 pins over the data transition limit and 0.670 ns of skew. Runs
44 and 45 (marked with an asterisk) built the tree of run 42's placed
tracker again with a finer SRAM delay cell. Run 43 was a clean ``make
signoff`` of commit b9383b6, stopped in the top's route stage. Runs 46 and
47 were clean ``make signoff`` runs side by side, run 46 stopped after its
tracker's sign-off. Run 48 (marked with an asterisk) rebuilt only the top,
with commit 729c12f, on run 47's tracker in a scratch copy of run 47's
build. Runs 49 and 50 were clean ``make signoff`` runs side by side, both
of which passed sign-off at both levels and every own check; run 50 is the
build of release 1.1, and its release bars and hand-off views, read back,
are recorded in ``release_1_1``. Runs 51 and 52 (marked with an asterisk)
each built and signed off the tracker alone from a fresh clone of commit
a7e6049 with the smaller tree buffers that their record gives; run 52's
went into the flow with commit 9aac1a9. Run 53, a clean ``make signoff``
of commit b0c47f7, passed sign-off at both levels and every own check; it
is the build of release 1.2, and its release bars and hand-off views,
read back, are recorded in ``release_1_2``. Run 54 made the metal-only
ECO of CARRIER_CONFIG.M on run 53's routed top and signed it off. Run 55
built the tracker of release 1.3's first arithmetic alone from a fresh
clone, as a trial of its timing. Runs 56 and 57 were clean ``make
signoff`` runs of release 1.3; run 57, whose clone took commit f1a0425's
reset description before the top's sign-off, passed sign-off at both
levels and every own check and is the build of release 1.3
(``clean_signoff_ninth``); its release bars and hand-off views, read back,
are recorded in ``release_1_3``. Runs 58 to 63 (marked with an asterisk)
built the tree of run 57's placed tracker in the six ways that their
record gives. Run 64, a clean ``make signoff`` of commit db1e413, passed
sign-off at both levels and every own check and is the build of release
1.4 (``clean_signoff_tenth``); its release bars and hand-off views, read
back, are recorded in ``release_1_4``. Run 65 repeated the ECO stage of
both levels of run 64 with the ECO of commit dc96da4 (the top's row is its
second try, at a margin of 0.20 ns), run 66 built run 64's top again from
its placement with a setup margin before routing, and run 67, a clean
``make signoff`` of commit dc96da4, failed the top's sign-off. Run 68, a
clean ``make signoff`` of commit bb16400 with release 1.5's tracker RTL,
passed sign-off at both levels and every own check and is the build of
release 1.5 (``clean_signoff_eleventh``); its release bars and hand-off
views, read back, are recorded in ``release_1_5``. Run 69 built commit
08d88c5 (release 1.5's layouts) on a new machine; its top, whose sign-off
was not run, failed the stricter antenna reading. Run 70 built the flow
with antenna diodes at the block edges (its tracker's row is after the
ECO fix of commit 5709c67, which gave the same database); its top ended
the ECO over the slew limit. Run 71 built the top again with commit
9923949 on run 70's tracker and passed sign-off at both levels
(``antenna_diodes``). Run 72 built that top again with commit a65ea43 and
ended with the session during its detailed route. Run 73, a clean ``make
signoff`` of commit 8bd4b37, passed sign-off at both levels and every own
check, the stricter antenna reading included, and is the build of release
1.6 (``clean_signoff_twelfth``); its release bars and hand-off views, read
back, are recorded in ``release_1_6``. The cell areas of runs 42 to 71 include the spare
cells. Runs 18 and 21
were clean ``make signoff`` runs from an empty build folder. Runs 19 and 20 built the top on the tracker views of run 18, to judge the
top's repair settings ahead of the next clean build. Run 16 timed the layouts of runs 12 and 13 again, flat and by sign-off's
timing groups, with the constraints of commit d625413. Run 17 was the first
clean ``make signoff`` and stopped at the tracker's placement picture.

2. Pictures
===========

The pictures are drawn by ``scripts/layout_image.py`` (``make images-trk``
and ``make images-top``) and ``scripts/congestion_map.py`` (``make
images-congestion``). ``rls_tracker_place.png`` and ``lovosice_place.png``
show the placed levels of run 73. ``rls_tracker_route.png`` shows the
routed tracker of run 73 and ``lovosice_route.png`` the routed top of run 73,
whose global-route congestion, estimated from the router's guides, is
``lovosice_congestion.png``. The tracker shows the south row of three SRAMs
and the north row of two with the logic band between them. The top shows
the four trackers around the spine.
