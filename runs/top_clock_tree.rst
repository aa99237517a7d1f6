.. =====================================================================
.. top_clock_tree.rst
.. Top clock trunk, matched slice branches and the registers' chain
.. =====================================================================

==================================================
Run record: top clock tree balanced to the slices
==================================================

1 Cause
=======

On the last routed top (sign-off run 53) the top's registers were clocked
well after the slices' registers, although the tree stage had balanced them
within 1 ps on its estimate. Read on sign-off's SS parasitics, the clock
reached the six slices' pins at very different times, and the top's
registers after all of them:

.. code-block:: text

   slice 0 clk pin 616.6    slice 3 clk pin 472.9
   slice 1 clk pin 515.7    slice 4 clk pin 499.0
   slice 2 clk pin 465.9    slice 5 clk pin 583.2
   top registers mean 902.6 (slice latency 286.4, so slice registers 752 to 903)
   delaybuf_0_clk_delay83..86: 90.5, 95.6, 92.9, 101.4 ps each (estimate 63.5)

Two causes were read from the clock paths:

- The builder reached the slices at three depths, and the clock-net repair
  then put two or three more repeaters on the outer slices' branches only
  (``wire12580`` to ``wire12588``). The tree's estimate already spread the
  pins over 122 ps; routing made it 151 ps.
- The delay chain ahead of the registers' tree drove wires 114 um long,
  which read 90 to 100 ps each on the routed wires against 64 ps estimated.
  The trunk's own repeaters, 45 um apart, read within 3% of the estimate.

The own clock-balance check (``make clock-balance``) reads the same build
flat: the top's port registers at 955.2 ps at SS, the slices' from 810.8 to
981.7 ps, so slice 2 is 144.5 ps early, and at FF slice 2 is 113.9 ps early.

2 Structure
===========

``flow/spurix_cls/cts.tcl`` now builds the slices' clock itself:

- The builder gets the top's registers and clock gates alone; its long nets
  are repaired before anything else is added.
- A port buffer and a trunk of BUFx12 stages, at most half a slice pitch
  apart, run north up the leg and east along the spine's top row to the
  centre of the slice clock pins.
- Six branches of five stages each, every stage a BUFx12 driving half a
  pitch of wire, reach the six pins. The inner branches turn back on
  themselves, so all six are the same cells and wires.
- The registers' tree hangs on the port buffer behind a chain of two kinds
  of element: stages like the trunk's and bare BUFx12 cells. The counts are
  chosen from their delays at SS and FF.

``flow/spurix_cls/clock_trim.tcl``, in the global-route stage, evens out the
branches by sizing their stages and closes the mean gap by adding or
removing bare elements and then sizing them, on global-route parasitics.

3 Study runs
============

All study runs used run 50's placed top (the 116.1 um slices) and the old
slice's route views, in scratch databases. The runs are listed below; gaps
are the slices' port registers less the top's registers, in ps.

====  ================================================  ==================  ==================
Run   Structure                                         Tree stage (est.)   Global route
====  ================================================  ==================  ==================
59    branches, registers' tree fed from the split      SS +13.2, FF -15.9  not run
      through five zigzag stages, 8-element chain on
      the slices' side
60    registers' tree on the trunk stage with the       SS +3.2, FF -2.1    clk SS -38.4,
      smallest gap, one-length chain                                        FF -41.7; pins
                                                                            680 to 715
61    registers' tree on the port buffer, 8 stages      SS -6.1, FF +16.3   clk SS -36.2,
      and 5 bare elements                                                   FF -12.0; pins
                                                                            637 to 677
62    run 61 trimmed on global routes                   n/a                 clk pins 578 to
                                                                            585; SS +0.2,
                                                                            FF +6.7
====  ================================================  ==================  ==================

What each run showed:

- Run 59: fed from the split, the builder's tree from the spine's centre to
  the registers in the leg took about 560 ps at SS, and the chain went to the
  slices' side. Its delay fell at FF less than the registers' tree's.
- Run 60: the trunk stage nearest the balance was far from the tree's root,
  and the root then hung on an unbuffered wire of 263 um. Legalization and
  global routing moved the gap by 40 to 120 ps.
- Run 61: the gap to close falls to 0.68 of its SS value at FF, and the two
  kinds of element reach only 0.60 and 0.64, so 16 ps are left at FF on the
  estimate.
- Run 62: on global routes the branches spread over 41 ps (the west
  branches later than the east ones), which the trim closed to 7 ps with 40
  stage resizes; the registers' side needed only sizing for ``clk`` and one
  more element for ``ring_clk``.

4 The A0 and B0 tops (runs 63 and 64)
=====================================

The tops of both revisions were placed with the clock gates and the new
slices' views, and their trees built and trimmed with the routed slices'
views. Table 4.1 gives the clock figures of ``clk`` (gaps are the slices'
port registers less the top's registers, in ps), and table 4.2 compares run
63 with the last build on the old tree.

=========================================  ===================  ===================
Step                                       A0 (run 63)          B0 (run 64)
=========================================  ===================  ===================
Tree stage, estimate                       SS -15.8, FF +24.8   SS -11.4, FF +16.0
Slice pins on global routes, before trim   506.6 to 563.6       521.6 to 582.9
Slice pins after trim                      565.7 to 568.9       not read
Gap on global routes, before trim          SS +35.6, FF +48.2   not read
Gap after trim (elements and sizes)        SS -16.1, FF +13.6   SS -8.6, FF +5.0
``ring_clk`` gap after trim                SS -3.0, FF +5.3     SS -4.7, FF -2.1
=========================================  ===================  ===================

=========================================  ===================  ===================
Figure                                     Run 42 (old tree)    Run 63 (new tree)
=========================================  ===================  ===================
Hold buffers, tree stage                   2,961                59
Hold buffers, global-route stage           68                   10
Setup at global route (SS)                 -38.3 ps             +1.6 ps
Hold at global route (FF)                  +7.8 ps              +9.1 ps
=========================================  ===================  ===================

The trim takes 52 stage resizes for ``clk`` in A0 and one more element
ahead of the registers' tree for each clock, at about 15 s a measurement.

Run 63 was then routed in detail (``make top-route``, eight threads, its
bound of 8 passes): 47 markers remain, 42 of them M3 shorts, most in the
leg (x 0 to 50 um, y 20 to 100 um) and in the spine at x 150 to 250 um.
Its extraction was read flat with the final A0 slice of sign-off run 65 by
``checks/clock_balance.tcl`` (the top's netlist written from the routed
database, the functional constraints of the repository):

.. code-block:: text

   Clock arrivals of port registers, clk, corner ss (ps)
   level                registers  clk pin     mean      min      max  slice - top
   top                       2468            1037.8    988.8   1066.3
   g_slice[0].u_slice         222    757.8   1065.6   1049.8   1076.3        +27.7
   g_slice[1].u_slice         222    729.8   1037.4   1021.7   1048.2         -0.4
   g_slice[2].u_slice         222    737.4   1042.6   1026.8   1053.3         +4.8
   g_slice[3].u_slice         222    756.2   1063.1   1047.3   1073.8        +25.3
   g_slice[4].u_slice         222    801.8   1108.1   1092.3   1118.9        +70.3
   g_slice[5].u_slice         222    778.3   1083.6   1067.8   1094.4        +45.8
   FAIL clock balance ss: g_slice[4].u_slice +70.3 ps, g_slice[5].u_slice +45.8 ps
   FAIL clock balance ff: g_slice[0] +38.4 ps, g_slice[3] +39.1 ps, g_slice[4] +43.2 ps

Against the last wide build (slices from -144.5 to +26.5 ps at SS and from
-113.9 to +12.7 ps at FF) the worst copy is half as far off, but the check
fails at both corners. The branches that the trim had evened out within
3 ps on global routes read 729.8 to 801.8 ps at the slice pins once routed
in detail: the east branches, which the trim slowed by smaller stages
because they were early on global routes, came out the latest. A stage's
delay depends on the metal that the router gives its wire (review finding
R25), and neither estimate knows that in advance. The balance must
therefore be trimmed on the extracted, routed top: resizing the branch
stages and the delay elements there and routing again only their nets.

5 Trim on the routed wires (run 68)
===================================

Run 68 is the stage ``make top-route-trim`` (flow of commit ``25721cc``)
run by hand on run 66's routed A0 top and its extraction, with run 65's
slice netlist and parasitics, in a scratch folder. It times the two levels
flat, one corner to a session, with the port registers of the clock-balance
check, and measures what a threshold-voltage swap of each branch stage
(LVT, RVT or SLVT) and of the delay elements ahead of the registers' tree
does to each copy's difference. A swap keeps the footprint and the pins, so
the wires and the extraction stand. The solver tries every flavour of each
branch's five stages and every count of elements of each flavour, and keeps
the choice with the smallest worst difference over both corners.

A swap to RVT slows a stage by 9 to 25 ps at SS and 2.5 to 8 ps at FF; one
to SLVT speeds it by 5 to 15 ps at SS and 1.2 to 4.7 ps at FF. Both move
SS three times as far as FF, so they can even out the copies at each
corner but hardly shift SS against FF. The first round predicted a worst
of 20.1 ps and measured 24.9 ps (the swaps do not add exactly); the second
round starts from the measured result::

   round  swaps  slices - top at SS (ps)       slices - top at FF (ps)
   0          0  -0.4 .. +70.3                 +18.1 .. +43.2
   1         39  -11.6 .. +3.3                 +11.9 .. +24.9
   2         25  -21.0 .. -3.3                 +7.1 .. +19.7

   trim: kept round2, worst 20.98 ps from the top's port registers at SS
   or FF, limit 30 ps

The result is within the 30 ps limit at both corners with 9 ps to spare.
What is left is the corners' split: the slices' port registers come 12 ps
earlier than the top's at SS on average and 15 ps later at FF, because the
top's chain of elements falls to 0.60 to 0.64 of its SS delay at FF where
the slices' branches and trees fall to 0.66 to 0.68 (section 3, and table 9.1 of
the specification). The sign-off
run of this top was not made: its repair stages run on the new slices.

6 The tops on the rebuilt slices (runs 73 and 74)
=================================================

Both tops were placed on the rebuilt slices' placed views, given their
trees and global routes on the routed slices' views, routed in detail and
trimmed on the routed wires with the final slices' netlists (flow of commit
``25721cc``). The A0 top's first detailed route was stopped by the kernel's
out-of-memory handler in its last iteration (28.8 GB resident, beside
B0's route), and was run again alone. Table 6.1 gives the stages.

=====================================  ====================  ====================
Figure                                 A0 top (run 73)       B0 top (run 74)
=====================================  ====================  ====================
Hold buffers, tree and global route    239 and 2             30 and 1
Setup, global route                    -0.1 ps               +0.2 ps
Hold, global route                     -56.2 ps              -11.7 ps
Router markers, detailed route         21                    10
Worst copy before the routed trim      +70.8 ps (SS)         -23.2 ps (FF)
Swaps kept                             34 (round 1)          35 (rounds 1, 2)
Worst copy after the routed trim       -8.2 ps (SS)          +9.9 ps (SS)
=====================================  ====================  ====================

The differences of each copy from the top's port registers after the trim,
in ps, are listed below (slices 0 to 5)::

   A0 SS   -3.7  -8.2  -3.0  -2.3  -6.1  -1.8
   A0 FF   +0.8  +5.3  +1.7  +0.6  +0.4  -5.9
   B0 SS   +3.0  +6.3  +8.7  +2.4  +8.3  +7.9
   B0 FF   -2.1  -9.7  -7.9  -6.4 -10.2  -8.2

In A0 the second round measured 11.3 ps against the first's 8.2 ps, so the
stage kept the first. The A0 top's global route left one hold miss of
56.2 ps at ``g_port[0].u_key_port/g_entry[0].key[119]``, behind
``key_data[119]``: its input delay counts from a key register that clocks
about 100 ps before this one, whose gate hangs on a leaf buffer across a
112 fF wire. The repair stages have not run on these tops.

7 Open
======

- The balance holds within 10 ps on both routed tops after the routed trim
  (section 6), but the repair, setup, hold and sign-off stages of both tops
  have not been run, and each of them can move it; the own clock-balance
  check must be run again on the signed-off tops.
- The A0 top's hold miss at global route (section 6) is left to the repair
  stages.
- The routed A0 top has 47 router markers before its repair stage.
- Only the port buffer is common to the top's registers and the slices, so
  on-chip variation counts on almost the whole clock path between them
  (design review R23).
