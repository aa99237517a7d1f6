.. =====================================================================
.. runs.rst
.. Table of flow runs and their figures
.. =====================================================================

==================
Spurix-CLS runs
==================

Each row is one run of the flow, with the stage it reached. Timing is at SS
(0.63 V, 100 C) with 5% OCV and 3% setup uncertainty. Before the clock tree
the clocks are ideal and the parasitics are placement estimates, so hold is
not judged there and the routing and DRC columns stay empty until a run is
routed. The runs are listed below.

===  ==========  ===  ================  ========  ========  ========  ========  =====  ==========  ==========================
No.  Level       Rev  Stage reached     WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Cell area   Record
===  ==========  ===  ================  ========  ========  ========  ========  =====  ==========  ==========================
1    cls_slice   a0   synthesis         n/a       n/a       n/a       n/a       n/a    4,656 um2   slice_synthesis.rst
                      (256 endpoints)
2    cls_slice   a0   synthesis         n/a       n/a       n/a       n/a       n/a    3,510 um2   slice_synthesis.rst
                      (128 endpoints)
3    cls_slice   a0   detailed place    +15.7     0.0       not run   0         not    3,985 um2   slice_placement.rst
                                                                                run
4    cls_slice   b0   detailed place    +16.4     0.0       not run   0         not    3,990 um2   slice_placement.rst
                                                                                run
5    spurix_cls  a0   detailed place    -265.5    -2,236.5  not run   0         not    2,779 um2   top_scratch_placement.rst
                      (scratch slice)                                           run
6    spurix_cls  a0   detailed place    +31.8     0.0       not run   0         not    3,008 um2   top_placement.rst
                      (slice views)                                             run
7    spurix_cls  b0   detailed place    +37.2     0.0       not run   0         not    3,013 um2   top_placement.rst
                      (slice views)                                             run
8    cls_slice   a0   clock tree        -14.7     -300.6    +1.1      n/a       n/a    n/a         slice_route.rst
9    cls_slice   a0   global route      -80.4     -897.6    n/a       0         n/a    n/a         slice_route.rst
                      (one repair)
10   cls_slice   a0   global route      -9.3      -10.5     -14.8     0         n/a    n/a         slice_route.rst
                      (two repairs)
11   cls_slice   a0   detailed route    +4.6      0.0       -24.6     0         4      n/a         slice_route.rst
                      (extracted)
12   cls_slice   a0   sign-off          -15.9     n/a       -13.7     0         4      4,352 um2   slice_route.rst
                      (final, fill)
13   spurix_cls  a0   clock tree        -98.5     -1,824.8  -0.7      n/a       n/a    n/a         top_clock.rst
                      (run 6)
14   spurix_cls  a0   global route      -121.1    -314.5    -36.2     0         n/a    n/a         top_route.rst
                      (scan inputs)
15   spurix_cls  a0   detailed route    n/a       n/a       n/a       0         16     n/a         top_route.rst
                      (9 passes)
16   cls_slice   a0   sign-off after    -31.9     n/a       -11.0     0         4      4,371 um2   slice_eco.rst
                      routed repair
17   spurix_cls  a0   sign-off          -122.3    n/a       -9.4      0         16     see run     top_route.rst
                      (final, fill)                                                    record
18   spurix_cls  a0   clock tree        -56.5     -1,773.5  -3.8      n/a       n/a    n/a         top_route.rst
                      (final views)
19   spurix_cls  a0   global route      n/a       n/a       n/a       n/a       n/a    n/a         top_route.rst
                      (stopped,
                      GRT-0232)
20   spurix_cls  a0   clock tree        -54.6     -1,401.1  +0.4      n/a       n/a    n/a         top_route.rst
                      (V6 pitch)
21   spurix_cls  a0   global route      -78.2     -311.4    -12.3     0         n/a    n/a         top_route.rst
                      (overflow
                      allowed)
22   spurix_cls  a0   sign-off          -43.1     n/a       -11.8     0         0      3,442 um2   top_route.rst
                      (final, fill)
23   cls_slice   a0   global route      +7.5      0.0       -33.7     0         n/a    n/a         slice_rework.rst
                      (rework)
24   cls_slice   b0   global route      n/a       n/a       n/a       15        n/a    n/a         slice_rework.rst
                      (stopped)
25   cls_slice   b0   global route      n/a       n/a       n/a       14        n/a    n/a         slice_rework.rst
                      (pocket caps)
26   cls_slice   b0   global route      +0.2      0.0       +4.7      0         n/a    n/a         slice_rework.rst
                      (band gap cap)
27   cls_slice   a0   detailed route    +10.2     0.0       -14.5     0         4      n/a         slice_rework.rst
                      (extracted)
28   cls_slice   a0   sign-off          +4.4      n/a       +7.5      0         4      4,393 um2   slice_rework.rst
                      (routed repair)
29   spurix_cls  a0   clock tree        -39.3     -1,277.0  -5.5      n/a       n/a    n/a         top_route.rst
                      (route views)
30   spurix_cls  a0   global route      -136.4    -3,413.2  +5.9      0         n/a    n/a         top_route.rst
                      (top repair)
31   spurix_cls  a0   sign-off          -182.1    n/a       passes    0         3      see run     top_route.rst
                      (final, fill)                                                    record
32   spurix_cls  a0   sign-off          -36.4     n/a       -2.6      0         1      3,388 um2   top_route.rst
                      (slew limit,
                      own GRT)
33   cls_slice   a0   global route      -7.7      not kept  -3.2      0         n/a    n/a         slice_rework.rst
                      (gapped stacks)
34   cls_slice   a0   detailed route    -19.1     -19.1     -8.4      0         0      n/a         slice_rework.rst
                      (rebuilt, eight
                      threads)
35   spurix_cls  a0   global route      -68.0     -692.8    +7.0      0         n/a    n/a         top_route.rst
                      (study, slice
                      GRT views)
36   spurix_cls  a0   global route      -30.8     -229.6    -0.8      0         n/a    n/a         top_route.rst
                      (two-corner
                      balance)
37   spurix_cls  a0   detailed route    -74.8     -1,106.9  -18.6     0         2      n/a         top_route.rst
                      (extracted)
38   spurix_cls  a0   global route      -38.3     -92.3     +7.8      0         n/a    n/a         top_route.rst
                      (study, hold
                      within setup)
39   cls_slice   a0   sign-off          +7.8      n/a       -4.4      0         0      4,398 um2   slice_rework.rst
                      (run 34,
                      routed repair)
40   cls_slice   a0   hold stage        n/a       n/a       +4.1      0         0      n/a         slice_rework.rst
                      (FF alone)
41   cls_slice   a0   sign-off          -3.7      n/a       +5.9      0         0      4,399 um2   slice_rework.rst
                      (run 40)
42   spurix_cls  a0   detailed route    -99.0     -3,568.9  -29.9     0         12     n/a         top_route.rst
                      (hold within
                      setup)
43   spurix_cls  a0   routed repair     not       not       not       0         3      n/a         top_route.rst
                      (run 42)          timed     timed     timed
44   cls_slice   a0   hold stage        +7.7      0.0       +3.2      0         0      n/a         slice_rework.rst
                      (setup guard)
45   cls_slice   a0   sign-off          +7.7      n/a       +3.2      0         0      4,399 um2   slice_rework.rst
                      (run 44)
46   cls_slice   a0   sign-off          +7.7      n/a       +3.2      0         0      4,399 um2   slice_rework.rst
                      (run 44, PASS)
47   spurix_cls  a0   routed repair     -18.6     -43.0     not       0         3      n/a         top_route.rst
                      (run 42, slice                        read
                      views of run 44)
48   spurix_cls  a0   setup stage       +1.8      0.0       +6.8      0         3      n/a         top_route.rst
                      (SS alone)
49   spurix_cls  a0   sign-off          +1.8      n/a       +6.8      0         3      3,461 um2   top_route.rst
                      (run 48)
50   spurix_cls  a0   sign-off          +3.5      n/a       +8.0      0         0      3,461 um2   top_route.rst
                      (cells moved
                      off via stacks)
51   spurix_cls  a0   clock branch      -2.3      -2.3      -4.7      0         0      n/a         top_route.rst
                      shortened
52   spurix_cls  a0   setup and hold    +5.4      0.0       +6.7      0         0      n/a         top_route.rst
                      stages
53   spurix_cls  a0   sign-off          +5.4      n/a       +6.7      0         0      3,462 um2   top_route.rst
54   cls_slice   b0   hold stage        +5.9      0.0       +6.3      0         0      n/a         slice_rework.rst
55   cls_slice   b0   sign-off          +5.3      n/a       +6.8      0         0      4,300 um2   slice_rework.rst
56   cls_slice   a0   global route      -16.1     -26.8     -77.0     0         not    n/a         slice_outline.rst
                      (110.7 um)                                                run
57   cls_slice   b0   global route      n/a       n/a       n/a       2         not    n/a         slice_outline.rst
                      (GRT-0116)                                                run
58   cls_slice   b0   global route      +0.1      0.0       -33.2     0         not    n/a         slice_outline.rst
                      (2 um keep-out)                                           run
59   spurix_cls  a0   tree study        +13.2/    n/a       n/a       n/a       not    n/a         top_clock_tree.rst
                      (run 50 placed)   -15.9                                   run
60   spurix_cls  a0   tree study        +3.2/     n/a       n/a       n/a       not    n/a         top_clock_tree.rst
                                        -2.1                                    run
61   spurix_cls  a0   tree study        -6.1/     n/a       n/a       n/a       not    n/a         top_clock_tree.rst
                                        +16.3                                   run
62   spurix_cls  a0   tree study,       +0.2/     n/a       n/a       n/a       not    n/a         top_clock_tree.rst
                      trimmed (GR)      +6.7                                    run
63   spurix_cls  a0   global route      +1.6      0.0       +9.1      0         not    2,672 um2   top_clock_tree.rst
                      (new tree,                                                run    (placed)
                      clock gates)
64   spurix_cls  b0   detailed place    +1.4      0.0       not run   0         not    2,659 um2   top_clock_tree.rst
                                                                                run
65   cls_slice   a0   sign-off          +0.5      n/a       +4.7      0         0      4,398 um2   slice_outline.rst
                      (run 56 final)
66   spurix_cls  a0   detailed route    not read  not read  not read  0         47     n/a         top_clock_tree.rst
                      (run 63)
67   cls_slice   b0   sign-off          +2.3      n/a       +5.3      0         0      4,357 um2   slice_outline.rst
                      (run 58 final)
68   spurix_cls  a0   routed clock      not read  not read  not read  n/a       n/a    n/a         top_clock_tree.rst
                      trim (run 66)
69   cls_slice   a0   final             +4.0      n/a       -5.7      0         0      4,302 um2   slice_outline.rst
70   cls_slice   b0   final             -7.6      n/a       +4.7      0         0      4,312 um2   slice_outline.rst
71   cls_slice   a0   sign-off          +1.0      n/a       +3.2      0         0      4,302 um2   slice_outline.rst
                      (run 69 final)
72   cls_slice   b0   sign-off          +0.9      n/a       +6.5      0         0      4,312 um2   slice_outline.rst
                      (run 70 final)
73   spurix_cls  a0   routed clock      -0.1      -0.1      -56.2     0         21     n/a         top_clock_tree.rst
                      trim
74   spurix_cls  b0   routed clock      +0.2      0.0       -11.7     0         10     n/a         top_clock_tree.rst
                      trim
75   spurix_cls  a0   final             -89.7     n/a       +1.7      0         2      3,329 um2   top_repair.rst
                      (of run 73)
76   spurix_cls  b0   final             -112.8    n/a       +3.8      0         1      3,325 um2   top_repair.rst
                      (of run 74)
77   spurix_cls  a0   sign-off          -85.1     -2,928.0  +1.7      0         2      3,329 um2   top_repair.rst
                      (run 75 final)
78   spurix_cls  b0   sign-off          -110.5    -2,799.0  +2.9      0         1      3,325 um2   top_repair.rst
                      (run 76 final)
79   cls_slice   a0   final             +4.0      n/a       -5.7      0         0      4,302 um2   top_rebuild.rst
80   cls_slice   b0   final             -7.6      n/a       +4.7      0         0      4,312 um2   top_rebuild.rst
81   cls_slice   a0   sign-off          +1.0      n/a       +3.2      0         0      4,302 um2   top_rebuild.rst
                      (run 79 final)
82   cls_slice   b0   sign-off          +0.9      n/a       +6.5      0         0      4,312 um2   top_rebuild.rst
                      (run 80 final)
83   spurix_cls  a0   detailed route    0.0       0.0       +11.3     0         47     n/a         top_rebuild.rst
84   spurix_cls  b0   global route      -8.1      -8.1      +5.3      0         n/a    n/a         top_rebuild.rst
                      (route killed)
85   spurix_cls  a0   final             -10.8     n/a       +5.8      0         3      3,358 um2   top_rebuild.rst
                      (of run 83)
86   spurix_cls  a0   sign-off          -1.3      -1.3      +2.5      0         3      3,358 um2   top_rebuild.rst
                      (run 85 final)
87   spurix_cls  b0   hold stage        +5.1      0.0       -21.3     n/a       2      n/a         top_rebuild.rst
                      (stopped)
88   spurix_cls  a0   final             -3.6      n/a       +5.8      0         2      n/a         top_rebuild.rst
                      (of run 85)
89   spurix_cls  a0   final             -1.9      n/a       +7.2      0         0      n/a         top_rebuild.rst
                      (of run 85)
90   spurix_cls  b0   final             -9.1      n/a       +8.1      n/a       0      3,295 um2   top_rebuild.rst
                      (of run 87)
91   spurix_cls  a0   sign-off          met       n/a       -1.4      0         0      n/a         top_rebuild.rst
                      (run 89 final,
                      stopped)
92   spurix_cls  b0   sign-off          +5.1      0.0       +1.8      0         0      3,295 um2   top_rebuild.rst
                      (run 90 final)
93   spurix_cls  a0   final             -1.9      n/a       +7.2      0         0      3,358 um2   top_rebuild.rst
                      (of run 89)
94   spurix_cls  a0   sign-off          met       n/a       met       0         n/a    n/a         top_rebuild.rst
                      (run 93 final,
                      stopped)
95   spurix_cls  a0   sign-off          +5.1      0.0       +4.6      0         0      3,358 um2   top_rebuild.rst
                      (run 93 final)
96   spurix_cls  a0   final             -1.8      n/a       +7.2      n/a       0      3,358 um2   top_close.rst
                      (balance and
                      close, run 93)
97   spurix_cls  b0   final             -9.0      n/a       +8.1      n/a       0      3,295 um2   top_close.rst
                      (balance and
                      close, run 90)
98   spurix_cls  a0   sign-off          +5.1      0.0       +2.3      0         0      3,358 um2   top_close.rst
                      (run 96 final)
99   spurix_cls  b0   sign-off          +2.7      0.0       +6.1      0         0      3,295 um2   top_close.rst
                      (run 97 final)
100  spurix_cls  b0   delay buffers     not read  n/a       n/a       n/a       0      n/a         top_close.rst
                      (trial, run 97's
                      balance)
101  spurix_cls  b0   final             -9.0      n/a       +8.2      n/a       0      3,299 um2   top_close.rst
                      (buffers and
                      close, run 97's
                      balance)
102  spurix_cls  b0   sign-off          +5.3      0.0       +6.0      0         0      3,299 um2   top_close.rst
                      (run 101 final)
103  spurix_cls  a0   close (verdict    +5.1      n/a       -5.3      n/a       n/a    3,358 um2   top_close.rst
                      failed, run 96's
                      balance)
104  spurix_cls  b0   close (stopped,   n/a       n/a       -0.5      n/a       n/a    3,299 um2   top_close.rst
                      run 101's
                      buffers)
105  spurix_cls  a0   final             -1.8      n/a       +7.2      n/a       0      3,358 um2   top_close.rst
                      (buffers and
                      close, run 96's
                      balance)
106  spurix_cls  b0   final             -9.0      n/a       +8.2      n/a       0      3,299 um2   top_close.rst
                      (buffers and
                      close, run 97's
                      balance)
107  spurix_cls  a0   sign-off          +5.1      0.0       +2.4      0         0      3,358 um2   top_close.rst
                      (run 105 final)
108  spurix_cls  b0   sign-off          +5.3      0.0       +6.0      0         0      3,299 um2   top_close.rst
                      (run 106 final)
===  ==========  ===  ================  ========  ========  ========  ========  =====  ==========  ==========================

Runs 1 to 4 were made at commit ``119cfa2`` of the flow, run 5 on the flow
as it stood before that commit, with invented slice views, and run 6 at
commit ``11f2963`` with the slice's own abstract. Run 7 was made after commit
``1ea6ad6``, runs 8 to 11 with the flow of commit ``7e9f9b8``, run 12 (the
slice's full sign-off run, timing from extracted parasitics) and run 13 with
that of commit ``a68f060``. Hold is the
worst hold slack at FF; the DRC column counts the detailed router's own
markers. The slack of run 11 was read after an extraction in the same
session, which never reached the timer (``slice_eco.rst``, section 4), so it
has no wire in it; run 12 is sign-off's, from SPEF. Runs 14 to 17 were made
with the flow of commits ``dcedbd4`` to ``665aa80``; run 12 was repeated on the
slice of commit ``665aa80`` and gave the same figures. Run 17's full
sign-off, drc included, was made on the build of commit ``20fcd77``, and runs
18 and 19 with the flow of commit ``4387da5``, runs 20 and 21 with that of
``2bee59f``, run 22 with that of ``88ac709`` (twelve routing threads); the hold of runs 18, 20 and 21 is the stage's worst over both
corners. The global-route setup
of run 14 is on scan inputs that the flow times at the core period.

Runs 23 to 28 were made with the flow of commits ``1fe99f1`` to ``cac7c0b``
(the slice rework, merged into main at ``436c086`` and ``454f31a``); run 25
capped only the strips under the buckets. Runs 29 to 31 were made with the
flow of commit ``3772c65``. The B0 slice's detailed route on run 26 reached
25 markers after its eighth pass (pass 7) and was stopped to keep the top's route
within the machine's memory. Hold in runs 28 and 31 is the worst over every
corner of the sign-off run.

Run 32 was made with the flow of commit ``30369a6``, on the slice of run 28;
its cell area is sign-off's figure for the top's own cells. Run 33 was made
with the flow of commit ``e416bd4`` on four threads; its total negative
slack was not kept.

Run 34 was made with the flow of commits ``1bb3645`` to ``e68378e``; its
slack is the repair stage's reading of the routed slice from its SPEF,
before repair. Runs 35 to 38 were made with the flow of commit ``57f936f``
(run 38 with both hold repairs held to setup, a study outside the flow).
Run 35's tree was balanced to the globally routed slice's views, the others
to the routed slice's. Run 37's slack was read on a copy of the routed top
whose six delay-chain nets were renamed apart from their cells and
extracted again (commit ``add7dec`` makes that name in the flow).
Run 39 is the full sign-off of run 34's final slice.

Runs 40 and 41 were made with the flow of commit ``150ed06`` on run 34's
routed slice: the routed repair was run again (its router's passes left
1,133, 717, 711, 6, 2, 2 and 0 markers), then the new hold stage; run 40's
hold is the stage's own reading at FF after its repair, and run 41 is the
full sign-off of its final slice. Runs 42 and 43 were made with the flow of
commit ``984ec2b`` (hold repair held to setup at the tree and global-route
stages): run 42's slack is the repair stage's reading of the routed top,
with the final slice views of run 40, before repair; the repair stage's
result (run 43) was not timed, and the top has not been signed off on it.

Runs 44 to 46 were made with the flow of commit ``122ba57`` on run 40's
repaired slice: the hold stage ran again with its setup guard, then the
final, GDS and view stages. Run 44's setup and hold are the readings of
sessions with one corner's views alone on the final slice's own extraction,
which equal sign-off's. Run 45 is its full sign-off, which failed only on
the pending row of the closed setup miss; run 46 is the same command after
that row was removed, and ends in SIGNOFF PASS.

Runs 47 to 49 were made with the flow of commit ``122ba57`` (run 49 with
the pending rows of that commit) on run 42's routed top and the final slice
views of run 44. Run 47's slack is the setup stage's reading with the SS views alone on its
own extraction (its hold at FF was not read); run 48's are readings of
sessions with one corner's views alone on its extraction; run 49 is the
full sign-off of run 48's final top.

Run 50 was made with the flow of commit ``69042ad``: run 48 through the
stage that moves the cells under the router's last markers
(``make top-drc-fix``), whose router's passes ended at 0 markers, then the
final and GDS stages and the full sign-off, which ends in SIGNOFF OPEN on
the port skew alone.

Runs 51 and 52 were made with the flow of commit ``5347fc8`` on run 50's
routed top: the stage that shortens the port registers' clock branch, then
the setup stage at SS and the hold stage at FF. Their slack is the reading
of sessions with one corner's views alone on each stage's own extraction
(setup at SS, hold at FF). Run 53 is the full sign-off of run 52's final
top, which ends in SIGNOFF PASS.

Runs 54 and 55 are the B0 slice, made with the slice stages of commit
``cfd61c7`` (those of ``122ba57``) from its floorplan to its views and GDS.
Run 54's setup is the setup guard's SS session on the repaired slice's
extraction, its hold the hold stage's FF session on the same; run 55 is the
full sign-off of its final slice, which ends in SIGNOFF PASS.

Runs 56 to 58 are the slices at the 110.7 um outline, made with the flow of
commit ``e76be4f`` and its successors up to ``b7cfd50`` (the slice stages
did not change between them), both revisions from one synthesis netlist.
Runs 59 to 62 are studies of the top's clock tree on run 50's placed top
with the old slice's views, in scratch databases: their WNS column holds
the gap between the slices' and the top's registers at SS and FF on the
estimate (run 62 on global routes), in ps. Runs 63 and 64 are the tops of
both revisions with the clock gates of commit ``64c9e5e``, placed on the
new slices' placed views; run 63's tree and global route use the routed A0
slice's views and the flow of commit ``b7cfd50``.

Runs 65 and 67 are the full sign-off runs of the final A0 and B0 slices of
runs 56 and 58 (A0 ends in SIGNOFF FAIL on port skew alone, B0 on the VDD
drop alone; both stand in ``signoff/pending``). Run 66 is run 63's top
routed in detail on the routed A0 slice's views, read for its markers and,
flat with run 65's slice, for the clock balance.

Run 68 is the routed clock trim of commit ``25721cc`` on run 66's routed
top and extraction with run 65's slice, in a scratch folder: the worst
difference between a slice copy's port registers and the top's went from
70.3 ps to 21.0 ps (SS and FF together).

Runs 69 and 70 are both slices rebuilt from their power grid stage with the
flow of commit ``719d4b1`` (rows off the grid blocked, chains ending on
ungated registers); their slack is the final stage's reading on its own
extraction, worst of SS and FF together. Runs 71 and 72 are their full
sign-off runs, both SIGNOFF PASS.

Runs 73 and 74 are the tops of both revisions on the slices of runs 69 and
70, from placement through detailed route and the routed clock trim, made
with the flow of commit ``25721cc``; their slack is that of the
global-route stage, and the DRC column counts the detailed router's
markers.

Runs 75 and 76 are those tops repaired to GDS (``make top-gds``) with the
flow of commit ``fece1f1``; their slack is the final stage's reading on its
own extraction, worst of SS and FF together, and the DRC column counts the
markers that the router left. Runs 77 and 78 are their full sign-off runs,
both SIGNOFF FAIL (``runs/top_repair.rst``); their TNS is the sum of the
setup misses that sign-off gives, and the DRC column the markers of its
routing check.

Runs 79 to 84 are both levels built again from synthesis on an empty build
folder with the flow of commit ``de9f4cb`` (the slice stages as at
``719d4b1``), after the ports' ready mend. Runs 79 and 80 read the final
stage's slack on its own extraction, worst of SS and FF together, and
equal runs 69 and 70; runs 81 and 82 are their full sign-off runs, both
SIGNOFF PASS with the figures of runs 71 and 72. The slack of runs 83 and
84 is that of the global-route stage, and run 83's DRC column counts its
detailed router's markers; run 84's detailed route was stopped by the
machine's memory limit (``runs/top_rebuild.rst``).

Run 85 is the A0 top's repair stages from the DRC stage to GDS on run 83's
database, with the flow of commit ``5ecc3a7``; its slack is the final
stage's reading on its own extraction, worst of SS and FF together, and
its DRC column the markers that the last router left. Run 86 is its full
sign-off run, SIGNOFF FAIL (setup on one endpoint, two shorts, one spacing
marker). Run 87 is the B0 top from run 84's global route through detailed
route and its repair stages, with the same flow, up to its hold stage,
which stopped when its incremental global route ended with congestion
(GRT-0116); its setup is the skew-setup stage's reading before routing,
its hold the hold stage's reading on that stage's extraction at FF, and
its DRC column the markers of the skew-setup stage's router.

Run 88 is the A0 top's stages from the DRC stage after the hold stage to
GDS on run 85's database, with the flow of commit ``1f0a864``. Runs 89
(A0, on run 85's database) and 90 (B0, from the hold stage on run 87's)
ran with the flow of commit ``c385bb2``, run 93 repeats A0's last stages
on run 89's DRC database with that of ``2a55b24``; their slack is the final
stage's reading, worst of SS and FF together, and their DRC column the
markers that the last router left. Run 90's hold stage let its incremental
global route end with overflow, so its overflow column is empty. Runs 91
and 94 were stopped before their DRC checks (run 91's hold column is its
miss at SS; its setup and run 94's slack met every limit), run 92 is B0's
full sign-off run (SIGNOFF FAIL on port skew) and run 95 A0's (SIGNOFF
PASS).

Runs 96 and 97 are the tops' balance and close stages, the final stage and
GDS on the threshold-voltage databases of runs 93 and 90, with the flow of
commits ``162334b`` (A0) and ``33ebcfe`` (B0); their slack is the final
stage's reading, worst of SS and FF together, and their stages route
nothing, so the overflow column is empty. Runs 98 and 99 are their full
sign-off runs, both SIGNOFF PASS. Run 100 is B0's delay-buffer stage tried
in a scratch folder; its DRC column counts its router's markers. Run 101 is B0's
delay-buffer stage (its router ended at 0 markers), the close stage, the
final stage and GDS on run 97's balance database, with the flow of commit
``2ffd72f``, and run 102 its full sign-off run, SIGNOFF PASS.

Runs 103 and 104 are close stages with the flat sessions on constraints
resolved as sign-off resolves them, with the flow of commit ``a03aa2c`` in
progress: run 103's slack is its verdict's (setup with the views at SS,
hold flat at SS), and run 104's hold the flat reading at FF in func mode
before any swap, where it was stopped. Runs 105 and 106 are the
delay-buffer stage (its router ended at 0 markers in both), the close
stage, the final stage and GDS, with the flow of commit ``a03aa2c``; their
slack is the final stage's reading, worst of SS and FF together. Runs 107
and 108 are their full sign-off runs, both SIGNOFF PASS.
