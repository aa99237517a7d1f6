.. =====================================================================
.. top_rebuild.rst
.. Both levels rebuilt from synthesis with the port mend
.. =====================================================================

=======================================================================
Run record: both levels rebuilt from synthesis (runs 79 to 87)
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
  and its repair stages, with the same flow (section 6); it had not reached
  GDS when this record was written.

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
  guarded endpoints in and 2 more; the repair's legalization moved 85
  cells. Its incremental global route then ended with congestion
  (GRT-0116), which stops the stage, before any congestion report was
  written. Where the congestion lies was not read. The stages after it did
  not run.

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

8 Not run
=========

B0's repair from its hold stage on, its sign-off, and the A0 top's
threshold-voltage swap stage and its DRC stage with the supply-column rule
in the flow were not run on this build.
Flat timing, the clock balance check, the scan shift simulation and the own
checks of the A0 top were not run on run 85's database. ``make handoff
REV=a0`` ran on it (with the flow of commit ``9b828ce`` and record edits
uncommitted, as its manifest says), and ``make handoff-check REV=a0``
passed on that hand-off: the top's abstract leaves the notch free and
states the L, and its shift views carry the scan arcs. B0 has no final
database, so its hand-off was not made.
