.. =====================================================================
.. top_rebuild.rst
.. Both levels rebuilt from synthesis with the port mend
.. =====================================================================

=======================================================================
Run record: both levels rebuilt from synthesis (runs 79 to 92)
=======================================================================

1 Runs
======

The key and update ports' ready mend (commit ``b2a949c``) changes the
top's netlist, and the whole-outline slice abstract (commit ``47cabe1``)
changes what the top is floorplanned with, so both levels of both
revisions were built again from synthesis with the flow of commit
``de9f4cb`` (the slice stages are those of ``719d4b1``; the slice's hold
stage script changed, but not for the slice). Every stage ran on an empty
build folder.

- Runs 79 (A0) and 80 (B0): the slices, synthesis to views and GDS, eight
  threads each, side by side.
- Runs 81 (A0) and 82 (B0): their full sign-off runs, ``signoff run
  signoff/cls_slice.toml -D rev=REV -j 4 --record``.
- Runs 83 (A0) and 84 (B0): the tops, synthesis through detailed route, on
  the slices of runs 79 and 80. A0 then went on into its repair stages
  (``make top-gds``), which had not finished when this record was written.
  B0's detailed route was killed by the machine's memory limit in its
  eighth pass (section 3), so run 84 stands at global route.
- Run 85 (A0): the top's repair stages from the DRC stage to GDS, on run
  83's database, with the flow of commit ``5ecc3a7``, whose last three
  stages (a setup repair after the hold stage, its extraction and a DRC
  stage after it) are new (section 5).
- Run 86 (A0): its full sign-off run, ``signoff run signoff/spurix_cls.toml
  -D rev=a0 -j 4 --record`` (section 7).
- Run 87 (B0): the top from run 84's global route through detailed route
  and its repair stages, with the same flow (section 6), up to its hold
  stage.
- Run 88 (A0): the top's stages from the DRC stage after the hold stage to
  GDS, on run 85's database, with the flow of commit ``1f0a864`` (section
  9).
- Runs 89 (A0) and 90 (B0): the tops' stages from the DRC stage after the
  hold stage (A0, on run 85's database) and from the hold stage (B0, on
  run 87's) to GDS, with the flow of commit ``c385bb2`` (B0's hold stage
  and setup stage after it with that of ``f9a4796``, whose files those
  stages read are the same) (section 9).
- Runs 91 (A0) and 92 (B0): their full sign-off runs, side by side, with
  ``-j 4 --record`` (section 10). Run 91 was stopped in its DRC check,
  once its slack check had read a hold miss at SS that the flow then
  repaired.
- Run 93 (A0): the threshold-voltage stage, the final stage and GDS again
  on run 89's DRC database, with the flow of commit ``2a55b24``, whose
  stage also repairs hold at SS (section 9).
- Run 94 (A0): its sign-off run, ``-j 8 --record``, stopped once its
  slack and lvs checks had read nothing failing under their pending rows
  (section 10).
- Run 95 (A0): the full sign-off run of the same database, ``-j 10
  --record``, with the A0 rows that nothing failed under taken out of
  ``signoff/pending`` (section 10).

2 Slices
========

Both slices came out as runs 69 and 70 did: the final stage read the same
slack on its own extraction, worst of SS and FF together.

========  ==================  ==================
Slice     Runs 69 / 70        Runs 79 / 80
========  ==================  ==================
A0        +4.0 / -5.7 ps      +4.0 / -5.7 ps
B0        -7.6 / +4.7 ps      -7.6 / +4.7 ps
========  ==================  ==================

The detailed router ended both slices at 0 markers (A0 in 61 minutes at a
peak of 14.0 GB, B0 in 74 minutes at 15.1 GB).

3 Tops to detailed route
========================

The tree stage held the registers' tree to leaf clusters of 10 sinks within
25 um. Its log shows that the builder applies them to the ungated
registers alone (``clk_regs``, 1,326 sinks, 134 clusters): below each of
the 27 clock gates it divides the sinks by its H-tree down to 15 a leaf and
clusters nothing, so the key ports' entries keep leaves of up to 14
registers. The comment in ``flow/spurix_cls/cts.tcl`` that ties the
cluster limits to the entry gates' slew is therefore wrong; it stays until
the tree stage next changes, since any change to that file builds both tops
again from their tree.

Slack in ps at SS (setup) and FF (hold) as each stage read it. The clock
slew is the worst at a top register's clock pin at TT on the placement
estimate, from a session of the TT views alone.

=================================  ===================  ===================
Figure                             A0 (run 83)          B0 (run 84)
=================================  ===================  ===================
Clock slew after the tree, TT      51.5 ps              45.9 ps
Trim: clk registers, SS / FF       -5.6 / +13.4 ps      -8.0 / +6.4 ps
Global route: setup / hold         0.0 / +11.3 ps       -8.1 / +5.3 ps
Global route overflow              0                    0
Detailed route markers             47 (45 minutes)      9 (61 minutes, run 87)
Detailed route peak memory         13.9 GB              32.3 GB (run 87)
=================================  ===================  ===================

A0's router ended its eight passes on guide tiles and peaked at 13.9 GB.
B0's left 46 markers after its seventh pass, and its eighth, on stubborn
tiles, grew to 28.1 GB resident beside A0's routed repair (16 GB), when
the kernel's out-of-memory killer stopped it. In run 87 it ran beside A0's
DRC stage (14 GB) on a machine with a 24 GB swap file: its pass on stubborn
tiles peaked at 32.3 GB, 1.4 GB of the two sessions went to swap, and it
ended at 9 markers. A top's detailed route needs about 33 GB in that pass.

4 Clock on the routed A0 top
============================

The routed clock trim (``make top-route-trim``) found the slices' port
registers 20.5 to 89.0 ps later than the top's at SS and 23.1 to 66.6 ps at
FF. Its first round brought the worst to 32.8 ps and its second read
34.0 ps, so it kept the first: 2.8 ps over the 30 ps that the clock balance
allows.

On the same extraction, the SS session of the skew stage read the clock
pins below key port 1's entry gates at up to 102.7 ps of slew, while their
leaf buffer's output read 29.9 ps. One such leaf net
(``clknet_4_2__leaf`` below ``g_port[1].u_key_port/g_entry[1]``) holds 14
registers within 5.1 x 12.2 um, 15.6 fF in all, with one resistance of
1,039.6 ohm in its extracted tree, so the wire and not the load count sets
the slew. That resistance was not traced to its layer. The skew stage now
splits such leaves (``LEAF_SPLIT_SLEW_PS``, commit ``de9f4cb``). Tried
alone on this routed top in a scratch folder it split 15 leaves (14 below
key port 1's gates, one in the registers' tree) and placed the twins; its
router was then killed by the machine's memory limit beside the other runs,
so the slews after the split were not read.

5 A0 repair stages
==================

The routed repair (``eco``) read setup -74.7 ps (TNS -2,347.1 ps) and hold
-32.6 ps on the trimmed top's extraction, repaired them to -0.2 ps (one
endpoint, ``g_slice[5].u_slice/up_data[6]``) and +7.7 ps on its estimate
with 12 buffers, 611 resized cells and 182 hold buffers, and routed the
1,096 nets it touched again to 7 markers. On that stage's extraction the
setup stage read -62.5 ps (TNS -655.7 ps) at SS and repaired it to +5.1 ps
before its router ran, touching 129 nets, and its router ended at 2
markers. Run 85 took it on from there. Slack in ps, setup at SS and hold at
FF, as each stage read it on the extraction of the stage before, and after
its repair on its estimate, before its router ran:

======================  =====================  ==================  ========
Stage                   Read                   After repair        Markers
======================  =====================  ==================  ========
DRC                     2 markers              5 cells moved       0
Skew                    clk port registers     15 leaves split     0
                        +48.2 ps late
Setup after skew        -35.2 (TNS -120.7)     +5.0                0
Hold (625 guarded)      -3.6 (TNS -13.8)       +8.4, 28 buffers    30
Setup after hold        -21.7 (TNS -27.6)      +5.0                5
DRC after hold          5 markers              5 nets routed       3
======================  =====================  ==================  ========

- The skew stage found 3 of the 1,466 clk port registers more than 45 ps
  after their mean at SS (worst +48.2 ps), moved their branch's buffer, and
  split the 15 leaves that section 4 names, each giving half its loads to a
  twin at their centroid. Its router ended at 0 markers.
- The hold stage's repair legalized the whole top around its 28 buffers
  and so moved 522 placed cells along the leg's east edge (x 43.8 to
  49.6 um). The nets of every cell that moved or changed, 877 in all, were
  routed again, and the router ended its eight passes at 30 markers. The
  stage's count of wires taken off read 0, as in the setup stages: a
  session that read the skew-setup database found every net wired after
  loading, its extraction and the incremental global route's start, so the
  repair itself takes the wires off the nets that it changes.
- The final stage then read setup -28.9 ps and hold +7.3 ps, worst of SS
  and FF together. A session of the SS views alone on its extraction read
  -21.7 ps at ``g_port[0].u_key_port/head_table[11]``, which the
  skew-setup stage's extraction had read at +6.6 ps (it was guarded): the
  hold repair had put a BUFx2 (``hold22312``, 39.6 ps at SS) on the
  ``key_data[117]`` path ahead of an earlier hold buffer (``hold18051``)
  that drives the port's head and table logic, 26.6 fF at 216.6 ps of slew.
  The guard holds each guarded endpoint's worst path at FF, and this path
  was not the worst there. A setup repair at SS alone after the hold stage
  (``top-hold-setup``, commit ``70c6f5d``) took it to +5.0 ps before
  routing; its router left 5 markers. A session of the SS views alone on
  the final extraction of that database read -1.3 ps at
  ``g_port[0].u_key_port/key_ready``.
- Its 5 markers were four M3 shorts to the rails at x 45.7 to 47.0 um and
  one M5 spacing marker between ``net15068`` and the notch's blockage at
  (54.432, 110.000) um, at the notch's upper edge, as in sign-off run 77.
  Each short lies on an M3 pad of a rail's via stack under the leg's M7
  VSS strap (x 45.628 to 46.172 um), between two hold buffers whose pins
  sit in the strap's column. A DRC stage after the setup repair
  (``top-hold-drc-fix``, commit ``5ecc3a7``) found each pin clear of its
  marker's own box, moved no cell, and routed the five nets again: three
  markers came back (the M5 marker and two of the shorts). The DRC script
  now widens a marker against a supply to the supply's upright strap above
  it, so that the pins leave the column (``DRC_FIX_POWER_COLUMN``, set for
  the DRC stage after the hold stage; section 5.1).
- The final stage read setup -10.8 ps and hold +5.8 ps, worst of SS and FF
  together; sign-off run 86 read this database (section 7).

5.1 Trials in a scratch folder
------------------------------

Both trials read the A0 database of the DRC stage after the hold stage,
which sign-off run 86 also read (as its final database), and wrote
elsewhere; neither result is in the build.

- The DRC script with the supply-column rule, on that stage's input and
  its 5 markers: the four shorts were widened to the strap's column
  (x 45.628 to 46.172 um), and 8 cells moved, 7 of them by 0.22 to
  0.38 um. The routed trial ran the rule's first version, which also
  counted the supplies' wires across the row, so the VDD marker was
  widened to x 0 to 47.5 um and one hold buffer (``hold18459``) moved
  3.6 um; the committed rule counts upright wires only, widens that marker
  to x 45.9 to 47.5 um and leaves that buffer in place (its moves were
  read, not routed). The router ended at 1 marker, the M5 spacing marker
  at the notch's edge, against 3 for the stage's earlier rule.
- The threshold-voltage swap stage, on that stage's output and the final
  stage's extraction, at SS: setup -1.3 ps before; one swap
  (``g_port[0].u_key_port/_1126_``, OA211x2 from L to SL) and +5.2 ps
  after, with all 27,275 nets still wired. ``repair_timing -sequence
  vt_swap`` made the same swap, but the global router's incremental mode
  that it needs took the wires off the cell's 5 nets, so the stage swaps
  with odb.

6 B0 from detailed route
========================

Run 87 ran B0's stages in the same order as A0's, with the same flow.

- Detailed route: 9 markers in 61 minutes (section 3).
- Routed clock trim: the first round read the slices' port registers up
  to 81.2 ps from the top's; the second round's swaps brought that to
  13.8 ps, which it kept, within the 30 ps that the balance allows.
- Routed repair: setup -78.4 ps (TNS -4,443.5 ps) and hold -5.7 ps read,
  +5.0 ps and +5.6 ps on its estimate after 4 slew buffers, 376 resized
  cells and 11 hold buffers; 679 nets routed again, 3 markers.
- Setup stage: its first attempt stopped with RSZ-0074 on ``net12039``,
  where the repair built the net's buffer tree from the incremental global
  route and found a route to one of the two pins in the driver's tile,
  although the net's guides cover that tile. The stage now runs again with
  such a net left out of the repair (``flow/eco.sh``, ``ECO_KEEP_NETS``,
  commit ``70c6f5d``): the second attempt read -44.2 ps (TNS -386.7 ps),
  repaired it to +5.1 ps before routing, routed 144 nets and left 3
  markers.
- DRC stage: 3 markers, two M3 shorts to VSS under the leg's M7 VSS strap
  at x 45.8 and 46.1 um and one to VDD in the crossbar at (148.43,
  131.47) um; one cell moved, 7 nets routed again, and the same 3 markers
  came back. These are the markers that the widened rule of section 5
  addresses; it is set for the DRC stage after the hold stage only.
- Skew stage: 15 of the 1,468 clk port registers more than 45 ps after
  their mean at SS (worst +66.8 ps); their branch's buffer lost one
  repeater and moved 32.6 um, and 9 leaves were split. 26 nets routed
  again, 2 markers.
- Setup after skew: -33.3 ps (TNS -535.1 ps) read, +5.1 ps before routing.

- Hold stage: 340 endpoints guarded (625 in A0); hold read -21.3 ps
  (TNS -298.0 ps) at FF, worst at ``g_port[3].u_key_port/credit[5]``,
  and was repaired to +8.0 ps with 7 buffers, then to +0.9 ps with the
  guarded endpoints in and 2 more; the repair's legalization placed 85
  cells. Its incremental global route then ended with congestion
  (GRT-0116), which stops the stage; the incremental route writes no
  congestion report. The stages after it did not run; section 9 gives the
  cause.

7 A0 sign-off
=============

Sign-off run 86 (``signoff run signoff/spurix_cls.toml -D rev=a0 -j 4
--record``) read run 85's final database: SIGNOFF FAIL, with
``runs/spurix_cls-a0-signoff.txt`` as its excerpt: 24 checks passed,
slack, lvs and routing open on their pending rows, and macros and clocks
failed only because nothing failed under their pending rows any more. The
run took 6,731 s to its DRC check (which passes), beside the B0 top's
stages and a CI run. Cell area 3,357.6 um2 (3,329.2 um2 in run 77), power
334.9 mW.

- Slack: setup -1.3 ps at SS in func, one of 7,247 endpoints
  (``key_valid[0]`` to ``g_port[0].u_key_port/key_ready``); hold +2.5 ps
  (SS corner, ``key_data[118]`` to
  ``g_port[0].u_key_port/g_entry[0].table_onehot[13]``) and +2.9 ps at FF.
- Routing and lvs: the two M3 shorts to VSS and the M5 spacing marker of
  section 5.
- Clocks pass: the port skew and the clock slew, which failed in run 77,
  are within their limits, so their pending row is gone.
- Macros pass: the whole-outline slice abstract is read as it should be, so
  the pending row for both tops is gone.

8 B0's hold stage
=================

The hold stage was run again in a scratch folder on the skew-setup
database, with congestion allowed at the end of its incremental global
route and the session stopped there. Against the skew-setup database, 85
cells were new, all buffers named ``hold*`` (the repair's own messages
count 7 and 2 inserted), no placed cell had moved, and 811 nets had no
wires, although the stage's count of nets whose pins changed read 169: 316
of them in the leg at x 40 to 50 um, y 20 to 30 um, and the guides of
several of those added up to two to four times their half-perimeter. So the repair took
the wires off many more nets than it changed, and their incremental global
route overflowed against the wires that stayed. The top's hold stage now
lets that route end with overflow and leaves the nets to the detailed
router (``ECO_ALLOW_CONGESTION``, commit ``f9a4796``), whose markers then
decide; A0's hold stage had routed 877 nets without overflow.

9 Repair to GDS with the new DRC rules
======================================

Run 88 ran A0's stages from the DRC stage after the hold stage on, with the
supply-column rule as section 5.1 left it (the pins, not the cells, leave
the column). The stage moved 8 cells and routed 5 nets again; its router
ended at 2 markers, the M5 marker at the notch's edge and one M3 short of
``net16473`` to VSS at (45.652, 30.763) um: ``hold20104`` and
``hold16493``, both moved until their pins cleared the strap's column,
still sat partly inside it, and their net's M3 wire crossed the column's
pad on the track beside the strap's edge. The threshold-voltage swap stage
read -1.3 ps and took it to +5.2 ps with one swap, and the final stage read
setup -3.6 ps and hold +5.8 ps, worst of SS and FF together. It was not
signed off.

A trial of the DRC stage on the M5 marker alone, with a strip of
obstruction on M5 along the notch's upper edge (commit ``f9a4796``), took
that marker away in its first pass, and ``net15068`` came back with the
same marker on M7 (VIA67's enclosure 0.069 um from the notch); that run was
stopped in its second pass. The rules of commit ``c385bb2`` put the strips
on the marker's layer and every layer above it, and move whole cells out
of a supply's column. Runs 89 and 90 ran with them, up to three passes:

=====================  ================================  ================================
Stage                  A0 (run 89)                       B0 (run 90)
=====================  ================================  ================================
Hold stage             as run 85                         -21.3 ps read (340 guarded),
                                                         +0.9 ps after 9 buffers; 169
                                                         nets changed, 3 markers
Setup after hold       as run 85 (5 markers)             -69.0 ps (TNS -441.2 ps) read,
                                                         +5.2 ps after 48 resized cells
                                                         (37 VT swaps); 87 nets, 2 markers
DRC pass 1             5 markers; strips on M5 to M9     2 markers (M3 shorts to VSS in
                       along x 50.0 to 69.6 um; 8 cells  the leg's column and to VDD in
                       moved, 25 placed, 51 nets; 3      the crossbar); 4 cells moved, 7
                       markers (M3 shorts of the nets    placed, 18 nets; 1 marker
                       of cells that legalization had
                       pushed into the column)
DRC pass 2             6 cells moved, 14 placed, 26      2 cells moved, 5 placed, 9
                       nets; 0 markers                   nets; 0 markers
Threshold-voltage      -3.6 ps read at SS; 3 swaps in    -12.6 ps (TNS -20.9 ps) read;
swaps                  two rounds; +5.1 ps               7 swaps; +5.1 ps
Final, SS and FF       setup -1.9 ps, hold +7.2 ps       setup -9.1 ps, hold +8.1 ps
together
=====================  ================================  ================================

Neither run needed its third pass. Sign-off run 91 then read A0's hold at
-1.4 ps at SS (section 10), which the flow's hold stage, timing FF alone,
does not see. The threshold-voltage stage of commit ``2a55b24`` repairs
hold at its own corner as well, by swaps to slower twins that keep the
setup margin at the swapped cell's output (``VT_HOLD_MARGIN``, 3 ps). In
run 93 it read the same -1.4 ps at
``g_port[0].u_key_port/g_entry[0].table_onehot[13]`` from
``key_data[118]``, whose data path held four SL buffers, and swapped
``hold18001`` from SL to L (+2.6 ps) and then to R (+9.8 ps), with 33.5 ps
of setup left at its output; setup stayed +5.1 ps. On B0 the same stage
read +21.0 ps of hold at SS, swapped nothing, and wrote a database
identical byte for byte to run 90's, so run 90's final database and
sign-off run 92 stand for that flow too. The final stage's figure loads SS and
FF together, which reads setup lower than a session of one corner (run 85
read -10.8 ps there, and sign-off -1.3 ps); the sign-off runs of section 10
time each corner alone.

10 Sign-off
===========

- Run 91 (A0, run 89's final database, ``-j 4 --record``): macros,
  clocks, lvs and routing clean (the last two failed only on their pending
  rows, under which nothing failed), setup met; hold missed at SS alone by
  1.4 ps in func and shift (``key_data[118]`` to
  ``g_port[0].u_key_port/g_entry[0].table_onehot[13]``), on the row of the
  earlier setup miss. It was stopped in its DRC check, once the flow
  answered that miss (section 9), so it recorded nothing.
- Run 92 (B0, run 90's final database, ``-j 4 --record``, 4,898 s beside
  run 91 and the hand-offs): SIGNOFF FAIL, with
  ``runs/spurix_cls-b0-signoff.txt`` as its excerpt. 25 checks passed,
  DRC among them; routing, lvs and slack failed only on their pending rows
  from run 78, under which nothing failed, and those rows were removed.
  Setup +5.1 ps, hold +1.8 ps, cell area 3,295.0 um2, power 333.8 mW.
  Clocks stays open: port skew 54.7 ps at SS (29 of 1,468 clk port
  registers over, worst ``g_port[3].u_key_port/credit[0]`` at 1.087 ns
  against a mean of 1.032 ns) and 49.4 ps at TT (3 over), against
  47.05 ps; the clock slew passes. The skew stage of run 87 had read 15
  registers over 45 ps at SS (worst +66.8 ps) and left those below key
  port 0's entry-0 gate as they were; the tree was not timed again after
  that stage, and the 29 registers were not traced further.
- Run 94 (A0, run 93's final database, ``-j 8``): stopped after its slack
  and lvs checks had failed only on their pending rows; the A0 rows for
  slack, lvs and routing, under which runs 91 and 94 found nothing failing,
  were removed.
- Run 95 (A0, the same database, ``-j 10 --record``, 2,559 s beside B0's
  checks and a CI run): SIGNOFF PASS, with
  ``runs/spurix_cls-a0-signoff.txt`` as its excerpt: 29 checks passed.
  Setup +5.1 ps at SS, hold +4.6 ps, cell area 3,357.6 um2, power
  334.9 mW, wire length 610,649 um.

On the final databases of runs 90 and 93 and the sign-off runs 92 and 95:

==============================  ==============================  ==============================
Check                           A0 (runs 93, 95)                B0 (runs 90, 92)
==============================  ==============================  ==============================
``make flat-timing``            func SS setup +5.3 ps; func     func SS: setup +5.1, hold
                                and shift SS hold -2.9 ps       +21.0 ps; func FF: hold -11.0
                                (slice 0's ``rs_tag[1]`` to     ps (``u_update_front/up_data[4]``
                                the top's                       to ``g_slice[0].u_slice/
                                ``received_result[1]``); func   up_data_q[4]``); shift SS
                                and shift FF hold -2.9 ps       passes; shift FF: hold -1.0 ps
                                (crossbar to slice 1's          (``u_crossbar/lk_key[176]`` to
                                ``lk_key_q[69]``)
                                                                ``g_slice[1].u_slice/
                                                                lk_key_q[68]``)
``make clock-balance``          SS worst -25.7 ps (slice 1);    SS worst -12.6 ps (slice 3), FF
                                FF fails, +32.5 ps (slice 1)    worst +14.9 ps (slice 1), within
                                against 30 ps                   30 ps
``make scan-sim``               10 of 10 chains shift           10 of 10 chains shift
``make check-own``              pass: SLVT 3.4%, channels       pass: SLVT 4.9%, channels
                                11.988 um, scan inputs, IR      11.988 um, scan inputs, IR split
                                split (top 1.21%, sum 1.64%)    (top 1.46%, sum 2.36%)
``make handoff-check``          pass (notch free, L stated,     pass
                                shift views with scan arcs)
==============================  ==============================  ==============================

The hand-offs' manifests name the flow commits ``2a55b24`` (A0) and
``c385bb2`` (B0) with record edits uncommitted.

11 Not run
==========

B0's port skew was not repaired: that needs its skew stage and every stage
after it to run again. The flat-timing hold misses at FF were not
repaired. Run 32 was made with the flow of commit ``30369a6``, on the slice
of run 28; its cell area is sign-off's figure for the top's own cells. Run
33 was made with the flow of commit ``e416bd4`` on four threads; its total
negative slack was not kept.
