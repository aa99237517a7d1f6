.. =====================================================================
.. slice_rework.rst
.. Slice rebuilt with packed count arrays, SRAM clock buffers and
.. port budgets chosen on estimated wires
.. =====================================================================

=============================================
Run record: slice rework, A0 and B0
=============================================

1 Why
=====

The slice's sign-off run (run 12) left four kinds of miss that the flow,
not the design, had caused:

- rtl: 34 registers differed from the RTL. Synthesis inferred the
  eight-entry count arrays (``group_count_2`` in ``cls_mapper``,
  ``group_count`` in the port searches) as memories and mapped each into two
  wide words (``group_count_2[0][0..15]`` and ``[1][0..15]`` for eight
  entries of 4 bits), so the bit names no longer matched the RTL's entries.
  The seven-entry arrays of the address searches kept their names. A trial
  synthesis of ``cls_mapper`` alone with the array packed left it as plain
  registers named ``group_count_2``.
- clock slew: one leaf buffer (BUFx8) drove 8 registers and two SRAM clock
  pins up to 78 um away, 76.4 ps at TT against 60 ps.
- setup into ``lk_key_q``: the tree and global-route stages read the
  constraints before any wire was estimated, so the ports' reference
  register was chosen without wires and the lookup inputs got hold buffers
  that sign-off found 29.9 ps too many at FF.
- the last setup and hold misses: no repair had run on the extracted,
  routed slice in the chain.

2 Changes
=========

- RTL: both arrays packed (the bench, coverage, mutants, the four-state
  check and the handover proof pass on it).
- Tree stage: each SRAM's clock pin gets a buffer of the leaf driver's kind
  beside that driver, fed from the leaf's parent net. The constraints are
  read again after the wires are estimated.
- Global-route stage: the constraints are read again after the global
  routes are estimated.
- The final database comes from the repair stage on the routed slice, with
  clock wires left alone and the route bounded to 12 passes.

3 Results so far
================

A0, tree stage: the SRAMs went onto buffers of their own 0.9 to 8.0 um from
their leaf drivers; 3,126 hold buffers (2,969 before); setup -19.4 ps and
hold -14.3 ps after legalization (-14.7 and +1.1 before).

A0, global route (against run 10, the stage's figures):

.. code-block:: text

   worst slack max 7.5     (run 10: -9.3)
   worst slack min -33.7   (run 10: -14.8)
   tns max 0.0             (run 10: -10.5)

The setup gain is the port budgets' (the worst setup endpoints are now
internal, ``lk_key_q[79]`` at +10.0 ps). The hold misses are eight scan
inputs of ``u_dst_ip/g_separator[*]``, behind a clock gate whose leaf
(``clkbuf_leaf_5_clk``) takes 124 ps at FF: their capture clock arrives
89 ps after the launching register's. They are left to the repair stage on
the routed slice. Detailed routing had started when this record was
written.

B0, global route: the first global route overflowed (15 tracks: M4 4, M5 8,
M6 3) in one column of gcells at x 32.5 um, y 1 to 7 um, between the source
address bucket's pin edge (x 33.25 um) and the slice's south edge, on the
bucket's read-data nets and the south-edge port nets (``up_data_q``,
``ring_in``). The A0 slice, 10 um taller with the same macro places, routed
there. The stage stopped (GRT-0116); the cure, a blockage or other pin places
in that corner, is not yet tried.

4 A0: repair on the routed slice and sign-off
=============================================

The routed slice was extracted and repaired in the chain (``make
slice-eco``, clock wires left alone, 12 router passes at most). Its own
report before the repair, on the extracted wires:

.. code-block:: text

   eco: state before
   worst slack max 10.2
   worst slack min -14.5
   tns max 0.0
   u_protocol/_0895_/A      320.00  433.02 -113.02 (VIOLATED)

The repair inserted 20 buffers on 24 slew nets and 316 hold buffers
(674 nets touched, 336 wires taken off). The router's passes went 1,673,
765, 739, 16, then 4 markers from the fourth pass on; the stage took 1 h
50 min on four threads.

The views of the routed and of the final slice agree within 0.6 ps on the
clock latency (clk at SS 286.0 and 286.6 ps, at FF 182.2 and 182.6 ps), so
the top's tree is now built to the routed slice's views (``TOP_TREE_FROM=route``).

Sign-off (``signoff run signoff/cls_slice.toml -D rev=a0 -j 6 --record``,
excerpt in ``cls_slice-a0-signoff.txt``) ends in SIGNOFF FAIL:

.. code-block:: text

   FAIL  slack     fail pending/setup/*: nothing fails under the pending row
   FAIL  rtl       fail pending/registers: nothing fails under the pending row
   FAIL  clocks    fail port_skew/func/SS/clk: 0.050302 ns (at most 0.04705) ... 2 of 240
                   fail slew/func/TT: 128.53 ps (at most 60) ... 40 of 4208 pins over
   OPEN  electrical  fail slew/func/SS: 8 pins over; worst u_protocol/_0895_/A 0.431 ns
   OPEN  routing   fail rules/Metal_Spacing/M4: 4

Closed by the rework: setup (+4.4 ps at SS, was -15.9), hold (+7.5 ps, was
-13.7 at FF), the rtl register and macro comparisons, and the SRAM clock
pins' slew. The slack and rtl failures are the pending rows of the closed
misses, removed after the run.

Left open, with their causes (rows in ``signoff/pending``):

- slew: one net, ``u_protocol/net4500``, a BUFx5 at (52, 74) um driving
  40 fF of wire to four loads about 100 um north. The repair listed it at
  433 ps and left it at 431 ps. ``repair_design`` on the final slice with
  its SPEF read (and with placement estimates beneath it) reports two slew
  violations and changes nothing; why is not yet read.
- clock slew at TT: the gated separator registers of ``u_dst_ip`` are
  reached through up to 36.9 ps of leaf wire from their BUFx12 drivers
  (``clkbuf_2_2__f_u_dst_ip/g_separator[0].value_clk`` drives 8 registers);
  the tree's gated branches are not held to a wire length.
- clock port skew: two port registers on a gated branch arrive 50.3 ps
  before the port registers' mean.
- M4 spacing: each marker sits on the lowest pin (bit 0) of an SRAM stacked
  on another, 24 nm above the line where the two abut (y 53.832 and
  145.512 um); the wire on that pin meets the lower macro's M4. A gap
  between stacked macros needs a new floorplan and a new slice run.

5 B0: the pinched strips
========================

With the strips under the buckets capped at 20% cell density
(``flow/cls_slice/floorplan_b0.tcl``; 11% of the west strip is filled, was
41%), the south-west corner routed, and the global route overflowed by 14
tracks at the next pinch up (M2 2, M4 4, M5 6, M6 2), at x 30.8 to 34.2 um
and 83.8 um, y 99.8 to 103.7 um:

.. code-block:: text

   bbox = (32.4900, 101.4600) - (33.0600, 102.0300)   capacity:18 usage:20 overflow:2
   bbox = (32.4900, 102.6000) - (33.0600, 103.1700)   capacity:22 usage:24 overflow:2
   bbox = (83.7900, 103.1700) - (84.3600, 103.7400)   capacity:6 usage:7 overflow:1

That is the 2.9 um strip between the top of the bucket stacks (y 100.608)
and the mapper band (y 103.488), where the mapper's macros overhang the
field channel (region leaf B from x 30.34 um against the bucket's 33.25,
rule leaf 0 to 85.76 against 82.85), so that the routes between the field
channel and the mapper's channels A and B pass through it. With that strip
capped at 20% as well, the global route ends with no overflow:

.. code-block:: text

   Total          1497573        527169           35.20%             0 /  0 /  0
   worst slack max 0.2
   worst slack min 4.7
   tns max 0.0

The A0 plan is unchanged (its floorplan stage's inputs and command are the
same). The B0 slice's detailed route was started on this global route.

6 A0: gapped stacks, centred leaf buffers, a last slew repair
=============================================================

Three changes answer the open items of run 28 (flow of commit ``e416bd4``,
judged at global route on four threads as run 33):

- The upper SRAM of each stack now stands one M4 pitch (48 nm) above the
  lower one (``flow/cls_slice/floorplan.tcl``), so the wire on its lowest pin
  no longer meets the lower macro's M4. The B0 blockages follow the new
  stack tops.
- The tree stage moves each gated leaf buffer to the centroid of the
  registers that it drives, and splits a group wider than 20 um between
  copies of the buffer (``flow/cls_slice/cts.tcl``). The macro tree is
  clustered at 10 sinks within 50 um.
- The global-route stage repairs slew once more on the final global routes
  (``::flow_grt_slew_margin``, 20% on the slice). The one net of run 28
  (``u_protocol/net4500``) had been sized by a repair on the routed
  database, which runs without estimated parasitics (EST-0027) and so
  sized on an empty wire estimate; such a net has to be mended while the
  global routes are still estimated.

At global route, against run 23 (the same stage before the changes):

.. code-block:: text

   clock slew at TT, gated branches   146.8 -> 15.5 ps
   clock port skew at SS              fails -> passes (+30.3 ps of room)
   slew violators                     65 -> 0
   setup (worst)                      +7.5 -> -7.7 ps  (clock-gate enables in u_dst_ip,
                                                        g_separator[14] and [5])
   hold (worst)                       -33.7 -> -3.2 ps
   overflow                           0

The SRAM clock pins of ``u_pair_a`` and ``u_pair_b`` still read about 71
and 64 ps at TT on estimated wires, against 60; sign-off reads the routed
ones. The slice was rebuilt on these changes as run 34.

7 A0 rebuilt on the fixes (run 34)
==================================

The slice was rebuilt from synthesis on the flow of commits ``1bb3645`` to
``e68378e``, now on eight threads. Synthesis to the tree took 5 minutes. The
tree stage ended at -20.4 ps of setup (TNS -710.8 ps) on placement
estimates, and the global-route stage at +0.2 ps of setup and -13.1 ps of
hold in its own timer, with no overflow. Detailed routing took 51 minutes on
eight threads and ended with no marker (10,803 after its first pass).

The repair on the routed database started at -19.1 ps of setup (one
endpoint) and -8.4 ps of hold, and stopped in its router's second pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_src_ip/g_separator\[3\].value\[20\]$_DFF_P_/D does not have access point

Neither that register nor any cell within 3 um of it had been changed or
moved by the repair, and its D net kept its wires: the pin's access is
blocked by the wires that the other nets keep. Three cures were tried:

- The nets of every cell within 1 um of a changed cell (3,234 nets in all,
  2,822 wires taken off) were routed again as well. The first pass then
  left 7,748 markers, and the router stopped on the same pin.
- On the error, the pin's net lost its wires and ``detailed_route`` ran
  again in the same session. It did run, but stayed at 735 markers from its
  seventh pass to its twelfth, so the second route in one session is not to
  be trusted.
- The stage now runs each attempt as a session of its own
  (``flow/eco.sh``): the pin that stopped one attempt has its net routed
  again, with the repaired nets, in the next.

Run as a session of its own with that pin's net routed again
(``ECO_RIPUP_PINS``, as ``flow/eco.sh`` gives it to a second attempt), the
repair's router took 35 minutes on eight threads, and its passes left
1,202, 723, 711, 6, 2, 2 and 0 markers. In the same-session attempt, the
router's congestion report had been written under a name of random bytes,
one more sign that the router's state after the error is not sound.

Sign-off of run 34 (``signoff run signoff/cls_slice.toml -D rev=a0 -j 13
--record``, excerpt in ``cls_slice-a0-signoff.txt``, run 39 in the table)
ends in SIGNOFF FAIL on one miss:

.. code-block:: text

   fail hold/func/FF: -0.004437 ns (at least 0), up_data[16] to up_data_q[16]$_DFF_P_/D;
        4 of 10223 endpoints miss, by 0.008553 ns in all      (shift mode the same)

Closed: slew (was 8 pins up to 431 ps), clock slew at TT (27.0 ps, was
128.5), clock port skew (32.8 ps against 47.05, was 50.3) and the M4
markers at the stacked SRAMs (the router leaves none). Setup is +7.8 ps,
the VDD drop 0.56%, and drc, lvs, rtl, equiv and gatesim pass. The run's
four other failures say that nothing fails under the pending rows of those
misses; the rows are removed. The hold miss is on inputs of the update bus,
whose repair on the routed database left them short of its 12 ps margin.

Hold at FF alone (runs 40 and 41)
=================================

Why the routed repair missed the hold of run 39: the constraints count the
ports' budgets from the register whose clock arrives nearest the mean
(``at_mean_arrival``). With both corners loaded, the repair chose one
register for both; sign-off times each corner in a run of its own and
chooses at each. On run 34's final slice the flow's two-corner session took
a register whose clock arrives at 193.8 ps at FF, sign-off's FF run one at
180.1 ps, so the flow read +9.2 ps of hold on up_data[16] to up_data_q[16]
where sign-off read -4.4 ps. A session with the FF views alone, its
constraints read again on the extracted wires, read -4.4 ps and TNS -8.6 ps,
as sign-off does.

The flow now has a hold stage after the routed repair
(``flow/common/hold_eco.tcl``, ``make slice-hold``): the FF views alone,
hold repaired with a 4 ps margin, and only the touched nets routed again,
with the place-and-route of the repair stage (``flow/common/eco_reroute.tcl``).
Run 40: 12 endpoints, 12 hold buffers, worst hold +4.1 ps in the stage's own
reading; its router's passes left 339, 340, 1, 1 and 0 markers.

Sign-off of run 40's final slice (run 41, ``signoff run signoff/cls_slice.toml
-D rev=a0 -j 7 --record``, excerpt in ``cls_slice-a0-signoff.txt``) ends in
SIGNOFF FAIL on slack alone:

.. code-block:: text

   fail setup/func/SS: -0.003654 ns (at least 0), up_data[18] to up_data_q[18]$_DFF_P_/D;
        1 of 10223 endpoints miss, by 0.003654 ns in all
   fail pending/hold/*: nothing fails under the pending row cls_slice:slack:hold/*: remove the row

Hold is +5.9 ps, and every other check passes, clocks and routing included.
The setup miss is the hold stage's own: the path from up_data[18] runs
through six BUFx2, and the sixth (``hold10898``, 30 ps at SS) came from the
hold stage, which does not time setup at SS. The next step is a hold stage
that keeps the SS setup, checked in a session of the SS views before its
buffers are kept. The hold row is removed from ``signoff/pending`` and a setup
row stands in its place.

Hold stage with a setup guard (runs 44 to 46)
=============================================

The hold stage now knows which endpoints a buffer would break at SS. A
stage before it (``flow/common/setup_guard.tcl``, ``make slice-hold-guard``)
loads the SS views alone, reads the repaired slice's extraction and the
constraints again, and lists every endpoint with under 35 ps of setup
slack (a BUFx2 costs about 30 ps at SS): 190 endpoints, mostly lk_key_q and
up_data_q inputs, with up_data_q[18] at +25.5 ps. The hold stage then
repairs twice in its FF session: first with its 4 ps margin and the listed
endpoints out of the repair (a hold false path for that session only), then
without margin on every endpoint, so that a listed endpoint gets a buffer
only where it misses hold outright.

Run 44: the first repair found 8 endpoints and inserted 8 buffers; the
second found no violation, and the worst hold in the stage was +1.4 ps
(lk_key_q[7], listed at +31.6 ps of SS setup). The router's passes ended at
0 markers. Sessions with one corner's views alone on the final slice and its
own extraction read setup +7.7 ps at SS and hold +3.2 ps at FF. The final
stage's own slack lines (-34.7 and -13.5 ps) are placement estimates of a
routed database and are not used.

Sign-off (``signoff run signoff/cls_slice.toml -D rev=a0 -j 6 --record``):
run 45 read setup +7.7 ps and hold +3.2 ps, as the one-corner sessions did,
and failed only with

.. code-block:: text

   fail pending/setup/*: nothing fails under the pending row cls_slice:slack:setup/*: remove the row

The row was removed, with the top's row that waited on the slice
(``spurix_cls:levels:cls_slice``), and the same command (run 46, excerpt in
``cls_slice-a0-signoff.txt``) ends in ``SIGNOFF PASS cls_slice-a0``: 27
checks pass, none fails. The scan shift simulation of the final netlist
(``make scan-sim LEVEL=cls_slice``) shifts 10 of 10 chains, and the own
checks (``make check-own LEVEL=cls_slice``) read utilization 41.4%, SLVT
20.1% and pass the scan-input proof.

B0 routed, repaired and signed off (runs 54 and 55)
===================================================

The B0 slice was built from the frozen netlist by ``make slice-abstract
REV=b0`` and ``make slice-gds REV=b0`` (run 54), with the slice stages of
commit ``cfd61c7``, which are those of ``122ba57``: the B0 floorplan with
its capped strips (section 5) through placement, tree and global route (no
overflow; setup 0.0 ps, hold -10.8 ps there, left to the later repairs),
then the detailed route, whose passes left 10977, 1884, 1336, 50, 23, 16,
11, 11, 7, 7, 7, 7, 6, 6, 20, 8, 4 and 0 markers (58 minutes on eight
threads, peak 13.8 GB).

The routed repair read setup +3.3 ps and hold -2.6 ps before repair; it
inserted 3 buffers on 2 slew violations, resized 8 cells for 8 setup
endpoints (7 to a faster threshold) and inserted 270 hold buffers on 321
endpoints. Its first router attempt stopped with DRT-1231 on
``u_src_port/g_separator[3].value[0]$_DFF_P_/D``, as A0's had on a sibling
register; the second (``flow/eco.sh``) routed 564 touched nets, its passes
leaving 1168, 741, 738, 19, 2, 1, 1 and 0 markers. The setup guard's SS
session read +5.9 ps and listed 195 endpoints; the hold stage's FF session
read +6.3 ps before repair and found nothing to repair in either pass, and
its router, with no net touched, still took four passes (357, 357, 357, 0
markers, 36 minutes).

Sign-off (run 55, ``signoff run signoff/cls_slice.toml -D rev=b0 -j 13
--record``, 8 minutes; excerpt in ``cls_slice-b0-signoff.txt``) ends in
``SIGNOFF PASS cls_slice-b0``: 27 checks pass, with setup +5.3 ps at SS and
hold +6.8 ps at FF. The scan shift simulation of the final netlist (``make
scan-sim LEVEL=cls_slice REV=b0``) shifts 10 of 10 chains, and the own
checks (``make check-own LEVEL=cls_slice REV=b0``) read utilization 45.4%
(B0 limit 53%), SLVT 20.9% and pass the scan-input proof. The B0 top has
not been built on these views.
