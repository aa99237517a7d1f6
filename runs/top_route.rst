.. =====================================================================
.. top_route.rst
.. Top global and detailed routing, A0
.. =====================================================================

=======================================
Run record: top routing, A0
=======================================

1 Global routing
================

The tree of run 6 (``top_clock.rst``) was built again from the placed top
with the same flow and gave the same figures (setup -98.5 ps, hold -0.7 ps,
TNS -1,824.8 ps). Global routing then ran to the end in 40 minutes, with no
overflow after its extra iterations (M4 at 26.5% of its tracks, the busiest
layer; 687,392 um of wire).

========================================  ==========  =========
Step                                      Setup (ps)  Hold (ps)
========================================  ==========  =========
first setup repair (277 endpoints)        -173.9 to   n/a
                                          -139.4
hold repair (541 endpoints, 798 buffers,  n/a         -40.4 to
about 30 minutes on one thread)                       margin
second setup repair (91 endpoints)        -141.2 to   n/a
                                          -121.1
end of stage                              -121.1      -36.2
========================================  ==========  =========

The three endpoints left in setup are scan inputs of the crossbar's key
registers (the worst ``u_crossbar/lk_key[611]/SI``), which the flow times at
the core period because it leaves ``scan_en`` free; sign-off holds
``scan_en`` at 0 in the functional mode and times shift at 10 ns. The hold
figure at the end is that of the cells that the second repair and its
legalization moved, and was left to sign-off.

2 Detailed routing
==================

The first detailed route ran its passes as below and was stopped in its
ninth pass, because its last markers did not move and each pass then took
five minutes on one thread:

====  ==========  =======
Pass  Markers     Minutes
====  ==========  =======
0     12,833      23.1
1     1,916       28.0
2     1,299       10.5
3     109         5.5
4     54          2.4
5     35          4.7
6     28          5.2
7     28          5.2
====  ==========  =======

The report of pass 5 names 28 metal-spacing markers: 13 against the slices'
obstructions (on two nets at slice pins), 12 against the supply grid (scan
enable tree nets and two ring clock delay nets) and 3 between signal nets.
The stage now ends after the 8th pass (``flow/spurix_cls/detail_route.tcl``)
and leaves the rest to the report and to sign-off's routing check.

The route was then run again from the same global route with the bound of
eight passes, on eight threads. Its passes repeated the first run's figures
to pass 7 (12,833, 1,916, 1,299, 109, 54, 35, 28, 28 markers). The router
still ran one more pass, its first on stubborn tiles, which took 23 minutes
and 28 GB and left 16 markers. The whole route took 1 h 42 min.

3 Final database
================

The tree's balance buffers and their nets had been given the same names
(``delaybuf_0_clk_delay1``), so the first final netlist could not be read:

.. code-block:: text

   ERROR: Cannot add cell `\delaybuf_0_clk_delay1' because a signal with the
   same name was already created

The final stage now opens the top through ``flow/spurix_cls/load_final.tcl``,
which gives each such net the suffix ``_net`` (25 nets), before fill and the
views are written.

4 Sign-off
==========

The full ``signoff`` run of the top (both modes, SS, TT and FF, patience 3)
ran on the final database of commit ``665aa80``. Its failing items:

.. code-block:: text

   fail setup/func/SS: -0.1223 ns (at least 0), u_update_front/up_data[23]$_DFFE_PP_/QN
        to g_slice[5].u_slice/up_data[23]; 144 of 7238 endpoints miss
   fail hold/func/SS: -0.057119 ns (at least 0), g_slice[1].u_slice/rs_rule[10]
        to u_result_return/received_result[51]$_DFF_P_/D; 49 of 7236 endpoints miss
   fail hold/func/FF: -0.009415 ns (at least 0); 17 of 7236 endpoints miss
   fail slew/func/SS: 100 pins over; worst u_result_return/received_result[161]$_DFF_P_/D 0.7753 ns
   fail drop/VSS: 8.5319 % (at most 2), 59.7 mV at wire12801 (326.808, 144.72)
   fail rules/Metal_Spacing/M3: 2, M5: 11, M6: 2

The top's tree was balanced to the slice's views from global routing, with a
mean clock arrival of 337.4 ps at SS. The final slice's views give 280.1 ps,
so the slices' registers launch and capture about 55 ps earlier than the
balance allowed for: setup misses into the slices and hold misses out of
them. The next tree takes the final views (``TOP_TREE_FROM=final``), now
that the slice is routed, and the repair stage on the routed top is then
run. The slew misses are long nets that no repair has seen since global
routing. The VSS drop was not read further in this run.

Clock skew and slew at the top, rtl, equiv, crossings, lvs, grid, power and
the scan shift simulation of the final netlist (10 of 10 chains) pass.

5 Full sign-off run and the causes behind it
============================================

The same final database (the build of commit ``20fcd77``, whose top flow is
that of ``665aa80``) was signed off in full in a checkout of that commit with
a copy of its build, and recorded (``runs/signoff.csv``). The verdict was
SIGNOFF FAIL. Beside the items above, drc reported in 105 minutes on 539 of
the die's 2,695 windows:

.. code-block:: text

   fail rule/M5.AUX.3: 8 of 'M5 may not bend' at (251.28, 145.24) in spurix_cls ...
   fail rule/M6.S.1: 4 of 'Min. vertical spacing between M6 : 32nm' at (78.30, 110.13) ...
   fail rule/V6.S.1-2-3: 41769 of 'Min. spacing between V6 : 45nm' at (229.30, 133.38) ...
   fail cls_slice: no run of its own has judged this GDS; see 'signoff help levels'

The copy of the build held no sign-off run of the slice, which is why
levels failed; run alone with the slice's run beside it, levels read OPEN.
The IR split (``make check-own LEVEL=spurix_cls``) then read VSS 8.54%
(0.19% in the slice, 8.35% at the top) against 3%, and VDD 1.94%.

Causes, read from the run's files:

- The VSS drop lies along one row, the last one below the slices
  (y 144.72 um, 2,501 of its pins over 10 mV, x 57 to 615 um). The grid
  stage's halo of 1.08 um round the slices had dropped 61 of the 72 M2-to-M7
  via stacks on that row's VSS rail, so the row was fed along its thin rails.
  A halo of 0.54 um keeps all 72 (counted on a trial grid), and the VDD rail
  below it keeps its 72 as before.
- The V6 markers lie in the same via stacks across the leg and the spine:
  pdngen packed the V6 cuts 34 nm apart. With a cut pitch of 78 nm on the
  M2-to-M7 connection each stack has seven V6 cuts 46 nm apart.
- The M5 and M6 markers are the router's own, left when it stopped.

6 Rebuild with the final slice views
====================================

The tree was built again from the final slice's views, with the halo
change. Its balance loop ended at (``flow/spurix_cls/cts.tcl``):

.. code-block:: text

   balance clk at ss: slice pins 519.9 ps, slice registers 800.0 ps, top registers 816.6 ps
   balance clk at ff: slice pins 334.9 ps, slice registers 511.4 ps, top registers 485.5 ps
   [INFO RSZ-0032] Inserted 3543 hold buffers.
   worst slack max -56.5
   worst slack min -3.8

against -98.5 ps and 4,329 hold buffers on the global-route views. The
global-route stage then stopped in its second setup repair:

.. code-block:: text

   [INFO RSZ-0032] Inserted 1609 hold buffers.
   worst slack max -186.2
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: global_route.tcl, 40 GRT-0232

The repair reroutes each net that it changes, and the reroute found three
gcells with an overflow of one track (``congestion.rpt``), in the row below
the slices' south-edge pins at x 403, 531 and 659 um. The top's global-route
stage now opens the database through ``flow/spurix_cls/load_grt.tcl``, which
lets every global route of the stage end with overflow, and its last
congestion report says whether any is left for the detailed router. The
grid's V6 pitch went into the same rebuild.

7 Rebuild with the V6 pitch and the overflow allowed
====================================================

The grid stage's V6 pitch moved every later stage, so the top was built
again from the grid. The tree's balance loop ended with the top's
registers 24.9 ps after the slices' at SS and 20.7 ps before them at FF:

.. code-block:: text

   balance clk at ss: slice pins 508.6 ps, slice registers 788.7 ps, top registers 813.6 ps
   balance clk at ff: slice pins 327.3 ps, slice registers 503.8 ps, top registers 483.1 ps
   [INFO RSZ-0032] Inserted 3315 hold buffers.
   worst slack max -54.6
   worst slack min 0.4

The global-route stage ran through without overflow in any of its routes
(no congestion report was written after its repairs) and inserted 699 hold
buffers, against 1,609 in the stopped run:

.. code-block:: text

   worst slack max -78.2
   worst slack min -12.3
   tns max -311.4

against -121.1, -36.2 and -314.5 ps in run 14. It left 18 pins over the
slew limit, up to 590 ps, all on scan inputs of ``u_result_return`` and
``u_crossbar`` and on ``received_result`` inputs: long nets that the last
setup repair unbuffered. Detailed routing was started from this database.

8 Detailed route and full sign-off of the rebuild
=================================================

The detailed route on twelve threads took 65 minutes and ended with no
marker after its eighth pass (29, 20, 20, 20 and 0 in the last passes).
Fill, GDS and extraction followed. The full ``signoff`` run (both modes, SS,
TT and FF, drc included, 62 minutes) ended in SIGNOFF FAIL
(``runs/spurix_cls-a0-signoff.txt``, recorded in ``runs/signoff.csv``):

.. code-block:: text

   fail setup/func/SS: -0.043135 ns (at least 0), g_slice[5].u_slice/rs_port[1]
        to u_result_return/received_port[11]$_DFF_P_/D; 98 of 7238 endpoints miss
   fail hold/func/SS: -0.017316 ns, key_valid[0] to g_port[0].u_key_port/key_taken; 1 endpoint
   fail hold/func/FF: -0.011808 ns, scan_in[6] to g_slice[0].u_slice/scan_in[6]; 5 endpoints
   fail slew/func/SS: 87 pins over; worst u_result_return/received_result[160]$_DFF_P_/D 0.8353 ns
   fail port_skew/func/SS/clk: 0.048302 ns (at most 0.04705); 24 of 1464 port registers over
   fail drop/VDD: 2.3316 % (at most 2), 16.3 mV at u_crossbar/place8579 (49.626, 54.81)

Against run 17: setup from -122.3 to -43.1 ps, hold at SS from -57.1 to
-17.3 ps, the VSS drop from 8.35% to under 2%, drc from 41,781 judged
markers to none, and the router's markers from 16 to 0. The VDD drop rose
from 1.75% to 2.33%, at the leg's east edge: the 78 nm cut pitch applies to
the whole M2-to-M7 stack, so each stack's lower vias fell from 15 cuts to 7
as well. The port skew is new. The run also failed on the pending rows of
run 17's routing, drc and VSS misses, which this layout no longer has; those
rows were removed afterwards. Flat timing on this run's netlists and SPEF
(``make flat-timing``) read setup -108.7 ps and hold -27.2 ps in the
functional mode at SS, and hold -20.9 ps at FF. The scan shift simulation
of the final netlist passed on all ten chains.

9 Rebuild on the reworked slice
===============================

The top was rebuilt from synthesis on the reworked slice (flow of commit
``3772c65``): the tree balanced to the routed slice's views
(``TOP_TREE_FROM=route``, whose clock latency is within 0.6 ps of the final
slice's), the grid's V6 cuts split alone, and a last slew and hold repair
at the end of the global-route stage (``flow/spurix_cls/global_route.tcl``,
20% slew margin, 15 ps hold margin).

Tree stage: the top's registers are balanced 22.3 ps after the slices' at
SS and 21.3 ps before them at FF (838.0 against 815.7 ps, 499.5 against
520.8 ps); 3,788 hold buffers; setup -39.3 ps, hold -5.5 ps on placement
estimates.

Global route: no overflow. The shared stage's two setup repairs removed 174
and 71 buffers, and its hold repair (10 ps margin) inserted 1,602:

.. code-block:: text

   worst slack max -281.7      (after the hold repair)
   worst slack max -175.7      (after the second setup repair)
   top: last repair on the global routes
   [INFO RSZ-0034] Found 81 slew violations.
   [INFO RSZ-0038] Inserted 100 buffers in 78 nets.
   [INFO RSZ-0032] Inserted 781 hold buffers.
   worst slack max -136.4
   worst slack min 5.9
   tns max -3413.2

Detailed routing was started on this state, though setup was far from met,
so that the session's one routing slot gave a sign-off reading of the new
slice and grid: on eight threads it took 1 h 47 min and ended with 3
markers (14,865, 2,307, 1,601, 70, 17, 17, 3, 3, 3). Its peak of 29.2 GB
beside the B0 slice's route (16.7 GB) left 2 GB of the machine's 47 GB, and
the B0 route was stopped to keep the top's.

The top's repair on its routed database (``make top-eco``), tried once on
the earlier build on eight threads, stopped in its router's second pass:

.. code-block:: text

   [ERROR DRT-1231] Pin g_port\[0\].u_key_port/entry_table\[12\]$_DFFE_PP_/SI does not have access point

It stays out of the chain.

10 Sign-off of the rebuild
==========================

Full run (``signoff run signoff/spurix_cls.toml -D rev=a0 -j 13 --record``,
excerpt in ``spurix_cls-a0-signoff.txt``):

.. code-block:: text

   fail setup/func/SS: -0.18209 ns (at least 0), u_update_front/up_data[41]$_DFFE_PP_/QN
        to g_slice[4].u_slice/up_data[41]; 179 of 7238 endpoints miss
   fail slew/func/SS: 50 pins over; worst u_result_return/received_result[146]$_DFF_P_/D 0.4655 ns
   fail drop/VDD: 2.33 % (at most 2), 16.3 mV at u_crossbar/place8696 (49.68, 56.43)
   fail rules/Metal_Spacing/M3: 3 (VSS and scan_en_tree_0_10_net, _15_, _211_)

Closed against run 22: hold (passes in both modes at every corner) and the
clock port skew (passes). Slew fell from 87 pins up to 835 ps to 50 pins up
to 466 ps.

Worse: setup, -182.1 ps against -43.1 ps. The worst path (FF report of the
same path, the SS one has the same shape):

.. code-block:: text

   u_update_front/up_data[41]$_DFFE_PP_/QN     0.5675
   u_update_front/hold17725 ... hold16063      six BUFx2, 0.0817 ns at FF
   u_update_front/_1187_/Y (INVx4)             0.6563
   place8956/Y (BUFx10, fanout 5, 128.6 fF)    0.7305
   g_slice[4].u_slice/up_data[41]              1.1942  (slew 1.3959 ns, wire 0.4637 ns)

Each update bit leaves the leg on one net to five slices with no repeater:
the slice's input pins carry no slew limit, so no slew repair sees these
nets; this build's setup repairs removed 245 buffers, and in run 22 these
paths were within -43.1 ps. Which removed buffers sat on these nets is not
yet read. The hold repair then put its buffers ahead of the net's
split, so the far slices pay for the near ones' hold. The next change is
to keep the setup repairs from removing buffers on the top
(``-skip_buffer_removal``) and to bound the spine nets' length in the slew
repair, judged at global route.

The VDD drop read 2.33% again, with V2 to V4 back to 15, 10 and 9 cuts a
stack, so those cuts were not its cause (``signoff/pending``).

11 Slew limit on every pin, and a global-route stage of the top's own
=====================================================================

Run 31's update bits reached the far slices at up to 1.40 ns of slew, and
no repair saw it: the slice's timing view takes its input checks at one
slew and its pins carry no slew limit, and the shared global-route stage's
setup repairs had removed 245 of the spine's buffers. Two changes (flow of
commit ``30369a6``, run 32):

- Both top SDCs set ``set_max_transition 320`` on the design, the kit's
  cell limit, so that every pin, the slices' too, is held to it.
- The top's global-route stage is its own (``flow/spurix_cls/global_route.tcl``):
  ``repair_design -max_wire_length 150`` with a 20% slew and capacitance
  margin, ``repair_timing -setup -skip_buffer_removal``, hold with a 15 ps
  margin, then routed again and repaired once more.

The stage's own timer read -57.4 ps of setup on global routes (run 30:
-136.4 ps). Detailed routing on eight threads took 1 h 27 min, at a peak of
20.6 GB, and its passes left 13,207, 2,383, 1,920, 132, 41, 20, 20, 1 and 1
markers. On the routed database the flow's timer read -38.6 ps at SS.

Sign-off (``signoff run signoff/spurix_cls.toml -D rev=a0 -j 13 --record``,
excerpt in ``spurix_cls-a0-signoff.txt``):

.. code-block:: text

   fail setup/func/SS: -0.036362 ns, u_update_front/up_data[38]$_DFFE_PP_/QN
        to g_slice[5].u_slice/up_data[38]; 47 of 7238 endpoints miss
   fail port_skew/func/SS/clk: 0.047157 ns (at most 0.04705),
        g_port[0].u_key_port/entry_key[120]$_DFFE_PP_/CLK at 0.8657, mean 0.8186
   fail drop/VDD: 2.1493 % (at most 2), 15 mV at g_port[0].u_key_port/place9233 (49.626, 70.47)
   fail rules/Metal_Spacing/M3: 1, VSS and scan_en_tree_0_20_net at 13.365 85.884 um

Closed against run 31: drc (the split V6 cuts were reverted) and the 3 M3
markers but one. Setup rose from -182.1 to -36.4 ps and slew from 50 pins
up to 466 ps to 32 pins up to 370 ps, on nets in the key ports. Newly open:
hold, -2.6 ps at FF in both modes on one endpoint, ``scan_in[6]`` into slice
0, and the clock port skew, 0.11 ps over on 4 of 1,464 port registers.

The scan inputs into slice 0 are the cause of the hold miss and of the worst
setup on global routes (``scan_in[0]``, -43.7 ps): the top gives the test
inputs 425 ps outside, slice 0's view asks for its own input check, and
the wire between has about 45 ps, into which the hold repair put five
buffers. In functional operation scan_en is low and no register takes a
scan input, so the top's functional constraints now take the setup check
off these paths, with its proof (``checks/scan_inputs.tcl``), and keep the
hold check; the shift mode times them in full.

The VDD drop sits at the leg's east edge: its last VDD M7 strap of the
10.8 um pitch stands at x 40.5 um, and the buffers along x 49.6 draw through
9.5 um of M1 and M2 rail. One more VDD strap at x 47.2 um read 0.81% in the
grid's own drop analysis of this build, and is now in the grid.

12 A two-corner clock balance
=============================

The top's registers were balanced to the slices' registers by BUFx2 cells
ahead of the registers' root, closing the mean of the SS and FF gaps. A
buffer's delay at FF is about 0.55 of that at SS; the slices' registers sit
behind the pins' wire branch and the slice's own tree, and arrive at FF at
about 0.65 of SS, so the top's registers ended 22 ps late at SS and 21 ps
early at FF. The first cost setup on every path from the top into a slice
(the update bus among them), the second asked for hold buffers on the same
paths.

The tree stage now puts a chain of BUFx12 cells ahead of the root, each
driving a wire to the next, standing alternately at the root and at a point
the same distance away (north to the middle of the spine, then east), so
that part of every element's delay is wire, which falls less at FF. For
each even count near the first estimate the wire length is bisected until
the mean gap closes, and the count that leaves the smaller worst gap is
kept (``flow/spurix_cls/cts.tcl``). On the routed slice's views (run 36,
flow of commit ``57f936f``):

.. code-block:: text

   balance clk: 2 elements 210.9 um apart leave 8.4 ps at SS and -11.4 at FF
   balance clk: 4 elements 113.7 um apart leave 0.7 ps at SS and -1.0 at FF
   balance clk: 6 elements 70.3 um apart leave -6.6 ps at SS and 5.2 at FF
   balance clk: kept 4 elements 113.7 um apart, 0.7 ps left at SS and -1.0 at FF
   balance ring_clk: kept 2 elements 75.0 um apart, -3.5 ps left at SS and 6.5 at FF

The same stage on the globally routed slice's views (run 35, a study) gave
-125.2 ps of setup and 4,235 hold buffers with the BUFx2 chain, and -19.5 ps
and 3,465 with the new one. On the routed slice's views the tree stage ends
at -2.7 ps of setup (TNS -4.3 ps) and -5.8 ps of hold, with 2,962 hold
buffers (run 29: -39.3 ps, 3,788).

The functional constraints also take the setup check off the chain link
back from slice 5's scan outputs to the top's own segment in the leg, which
missed by up to 106 ps on global routes in run 35, with the same proof as
the scan inputs (``checks/scan_inputs.tcl`` now also traces each slice's
scan outputs).

Global route (run 36): no overflow; setup -30.8 ps, TNS -229.6 ps, hold
-0.8 ps in the stage's own timer (run 32: -57.4 ps). The stage now lists
every failing endpoint (``reports/grt_setup_endpoints.txt``): 13 of the 15
are the update bus into slices 4 and 5, and 2 are update inputs into the
beat buffer. The worst path, read again in a session of its own on a fresh
global route:

.. code-block:: text

   u_update_front/up_data[15]$_DFFE_PP_/QN     1050.2
   u_update_front/hold14930/Y (BUFx2)          1089.2   39.0 ps, ahead of the split
   u_update_front/_1161_/Y (INVx4, fanout 3)   1103.4
   nine repeaters to slice 4                   1627.1
   g_slice[4].u_slice/up_data[15]              1634.3   required 1608.0

The hold buffer ahead of the net's split serves slice 0, whose pin asks for
148 ps of hold at FF, and costs the far slices 39 ps at SS: the hold repairs
run with ``-allow_setup_violations``. That flag is the next change to judge.

13 Detailed route of run 36, and what it shows
==============================================

Detailed routing of run 36 on eight threads took 58 minutes (peak 24.6 GB)
and its passes left 13,466, 2,414, 2,047, 146, 52, 22, 22, 2 and 2 markers
(run 37). Read from its SPEF, the routed top first gave -183.1 ps of setup
and -201.3 ps of hold. That reading was wrong: the six nets of the delay
chains carried the names of their driving cells, and the timer read no wire
on them from SPEF:

.. code-block:: text

   Net delaybuf_0_clk_delay83
    Wire capacitance: 0.00          (the SPEF holds 33.4 fF for it)
   Found 6 partially unannotated drivers.

Renamed apart from their cells in a copy of the database and extracted
again, the nets read 33.4 fF and every driver was annotated. The tree stage
now names them so (commit ``add7dec``). On that copy the routed top reads:

.. code-block:: text

   worst slack max -74.8     tns max -1106.9     worst slack min -18.6
   58 failing endpoints: 52 from u_update_front/up_data[*], 3 key inputs,
   2 update inputs, 1 key-port register

The worst path shows the three causes that the global route showed, larger
on the routed wires:

.. code-block:: text

   u_update_front/up_data[47]$_DFFE_PP_/CLK     982.3   (mean of the top's registers at global route: 876.8)
   u_update_front/up_data[47]$_DFFE_PP_/QN     1048.0
   u_update_front/hold15037/Y (BUFx2)          1086.9   ahead of the split
   five repeaters, BUFx3 to BUFx6f             1609.3   75 to 116 ps a stage
   g_slice[4].u_slice/up_data[47]              1614.2   slack -74.8

- The update bus's launch registers are clocked about 100 ps after the mean
  of the top's registers: the register tree's skew in the leg, which the
  port skew check does not hold, since these registers are no port's.
- A hold buffer ahead of each bit's split serves slice 0, whose pin asks
  for about 150 ps of hold at FF, and costs the far slices 39 ps at SS.
- The repeaters on the spine are small for their 100 um stages.

The repair stage on the routed top was not run in this session.

Study (run 38): the same tree and global-route stages with both hold
repairs held to setup (no ``-allow_setup_violations``). The tree stage gave
the same result (2,961 hold buffers, -2.7 ps), so the buffer ahead of the
split is placed there while setup still allows it. At global route: -38.3 ps
of setup but TNS -92.3 ps (run 36: -229.6 ps), 6 failing endpoints (15),
all on the update bus, and +7.8 ps of hold (-0.8 ps).

14 Hold within setup, routed (runs 42 and 43)
=============================================

With hold repair held to setup in the flow (commit ``984ec2b``), the tree
stage gave -2.7 ps and 2,961 hold buffers and global route -38.3 ps, TNS
-92.3 ps and hold +7.8 ps, as in study run 38. The detailed route took 51
minutes on eight threads and stopped at its bound of 8 passes with 12
markers: 8 M5 spacing markers of one net (``net12302``) against the slices'
obstructions along y = 110.0 um, from x 57 to 91 um, and 4 on M3 between
signal nets and the VSS or VDD rails (two of them scan-enable tree nets).
Read by the repair stage on the extracted wires with the final slice views
of run 40, before repair: -99.0 ps of setup, TNS -3,568.9 ps and -29.9 ps of
hold, worse than run 37's -74.8 ps, -1,106.9 ps and -18.6 ps. That reading's
paths were not studied in this session.

The repair stage (run 43) found 188 hold endpoints, inserted 385 hold
buffers, touched 1,159 nets and routed them in 23 minutes; its passes ended
at 3 markers. Its result was not timed, and the top's final database and
sign-off were not run on it.

15 Repair with the final slice views, setup at SS alone (runs 47 to 49)
========================================================================

The slice's final views changed with its hold stage (run 44), so the top's
routed repair ran again on run 42's routed top (run 47). Before repair it
read -99.0 ps of setup, TNS -3,458.9 ps and -29.9 ps of hold; it resized
489 cells for setup, found 189 hold endpoints and inserted 386 hold
buffers. Its first router attempt stopped with DRT-1231 on
``u_crossbar/lk_key[404]$_DFF_P_/D``; the second (``flow/eco.sh``) routed
1,154 touched nets to 3 markers.

A session with the SS views alone on the repaired top's own extraction then
read -18.6 ps of setup and TNS -43.0 ps (22 endpoints, all on the update
bus into slices 4 and 5), where the repair had ended within its 5 ps margin:
the repair times both corners in one session on estimated wires for the
nets it touched, and its hold buffers came after its setup repair. The
worst path runs from ``u_update_front/up_data[4]`` through four hold
buffers ahead of the bit's split (98 ps at SS) and eight repeaters to
slice 4. The new setup stage (``flow/common/setup_eco.tcl``, ``make
top-setup``, run 48) repairs setup in such a session and routes again only
what it touched. Buffer removal is left out of it: in a trial it crashed the
repair (signal 11 in ``Resizer::stitchTrees`` under ``UnbufferMove``). It
resized 39 cells (19 larger, 20 to a faster threshold) and routed 71 nets;
the router's passes ended at the same 3 markers. One-corner sessions on its
extraction read setup +1.8 ps at SS and hold +6.8 ps at FF.

Sign-off of run 48's final top (run 49, ``signoff run signoff/spurix_cls.toml
-D rev=a0 -j 13 --record``, 64 minutes) read setup +1.8 ps and hold +6.8 ps,
as the one-corner sessions did, and closed slew, the VDD drop and the scan
input's hold: their pending rows failed as stale. drc and levels pass. Its
other failures:

.. code-block:: text

   fail unlisted/func: 9 crossings with no [[crossing]] entry: scan_in[8] (asynchronous)
        to g_slice[0].u_slice.scan_in[8] (clk)
   fail shorts: 1 shorts: VSS to g_port[1].u_key_port/_0917_ on M3 at 45.765 95.040 um
   fail rules/Metal_Spacing/M3: 2: VSS and scan_en_tree_0_133_net at 99.873 119.904 um,
        VSS and scan_en_tree_0_193_net at 110.889 133.944 um
   fail port_skew/func/SS/clk: 0.067344 ns (at most 0.04705), g_port[0].u_key_port/entry_key[136]
        at 0.9755, mean 0.9081; 93 of 1463 port registers over      (TT: 52.4 ps, 37 over)

- Crossings: the functional constraints take the setup check off the core
  scan inputs, which makes them asynchronous inputs to the command. They
  reach only deselected scan inputs in that mode (the scan-input proof), so
  they are listed as a static crossing with that reason; the check alone
  (``--only crossings``, own out folder) then passes.
- The short and the two spacing markers are the repair's last 3 markers:
  each lies where a signal's M3 wire passes a VSS via stack under an M7
  strap, at a pin under the strap. Routed again alone from fresh global
  routes, the three nets came back with the same markers. The new stage
  ``flow/common/drc_fix.tcl`` (``make top-drc-fix``) moves each cell with a
  pin of a marker's net within 0.6 um of the marker 1.5 um along its row,
  away from it, legalizes those cells alone and routes again their nets: 5
  cells and 17 nets here.
- Port skew: in a session of the SS views alone the key ports' 960
  entry_key registers' clock arrivals spread over 100 ps, and the late ones
  hang under two wire repeaters (``wire12592``, ``wire12591``) that the
  clock-net repair put ahead of their leaf buffer in the leg. Not repaired
  in this build.

Flat timing (``make flat-timing``, on sign-off runs 46 and 49) fails: func
at SS setup -52.9 ps and hold -52.2 ps, at FF hold -57.6 ps, shift hold
-36.2 and -42.3 ps. The setup miss, ``u_update_front/up_data[3]`` to
``g_slice[5].u_slice/up_data_q[3]``, launches at 1008 ps and captures at
828 ps: on the routed top the top's registers are clocked about 180 ps
after the slices' registers at SS, where the tree stage's estimate had
balanced them within 1 ps (795.2 against 795.9 ps). The delay chain's
elements, 113.7 um apart, read 90 to 100 ps each at SS on the routed wires.
The hold misses are inputs (``upd_data[44]`` to
``u_update_front/entry_data[44]``), whose budgets the flat session counts
from a slice register, 141 ps ahead of the top's registers at FF, while the
top's sign-off counts from one of the top's own. Both follow from that
imbalance, which sign-off with the slice's views does not show as a miss;
the chain is to be balanced on the routed top next.

16 Cells off the via stacks, sign-off open on port skew alone (run 50)
======================================================================

The marker stage moved 5 cells 1.5 um along their rows; legalized, they
stand 0.5 to 2.2 um from where they were (the two scan registers
``u_update_front/holdoff[0]`` and ``[1]`` changed rows with each other).
It took the wires off 17 nets, the marker nets, the moved cells' other nets
and two clock leaf nets among them, and the stage took 28 minutes on eight
threads; its router's passes ended at 0 markers. Full
sign-off (run 50, ``signoff run signoff/spurix_cls.toml -D rev=a0 -j 13
--record``, 63 minutes, excerpt in ``spurix_cls-a0-signoff.txt``):

.. code-block:: text

   SIGNOFF OPEN spurix_cls-a0 (not signed off): 28 passed; open: clocks
   fail port_skew/func/SS/clk: 0.067484 ns (at most 0.04705), 93 of 1463 port registers over
   fail port_skew/func/TT/clk: 0.05253 ns (at most 0.04705), 37 of 1463 port registers over

Setup is +3.5 ps at SS and hold +8.0 ps at FF (run 49: +1.8 and +6.8 ps);
routing, lvs, drc, crossings, IR drop and every other check pass. The own
checks on the same build (``make check-own LEVEL=spurix_cls``) pass: SLVT
2.2%, channels 11.964 um, the scan-input proof, and the IR split (slice
0.56%, top 1.34%, VDD 1.90% and VSS 1.65% in sum against 3%), so the
``ir_shares`` row goes. The scan shift simulation of the final netlist
shifts 10 of 10 chains.

Flat timing on sign-off runs 46 and 50 (``make flat-timing``) still fails,
on the same paths as on run 49: func at SS setup -51.2 ps and hold
-50.7 ps, at FF hold -56.5 ps, shift hold -34.9 ps at SS and -41.2 ps at FF.

17 Port registers' clock branch shortened (runs 51 to 53)
=========================================================

Run 50's one open check was the port skew. A session of the SS views alone
on the extraction of its routed top (``make top-drc-fix-spef``) lists the
same registers as sign-off: 1463 port registers of ``clk``, mean arrival
966.2 ps, worst +67.5 ps. All 93 registers more than 45 ps late hang under
one tree buffer, ``clkbuf_5_1__f_clk_regs``, which the tree builder placed
at (24.8, 109.9) um, 22 um west of its parent and 40 um north of its
leaves (x about 46 um, y 8 to 68 um), and under two repeaters that the
clock-net repair then put on the way down (``wire12592``, a BUFx6f, and
``wire12591``, a BUFx12f): 53 ps of two stages and their detour that no
other branch has. The next-latest registers (+35 to +40 ps) sit under
``clkbuf_5_10__f_clk_regs`` and two repeaters of the same repair.

The new stage (``flow/spurix_cls/skew_fix.tcl``, ``make top-skew``, run 51)
finds the port registers more than 45 ps after their clock's mean, walks up
from their leaf buffers through the repair's repeaters to the tree buffer,
takes the repeaters out, connects their loads to the tree buffer, moves it
to the centre of its loads and gives it a BUFx16f for the longer net:

.. code-block:: text

   skew_fix: clk: 1463 port registers, mean arrival 966.2 ps, worst +67.5 ps, 93 later than 45.0 ps
   skew_fix: clkbuf_5_1__f_clk_regs: 2 repeaters taken out, 14 loads now, moved from
             (24.840, 109.890) to (46.012, 46.922) um as BUFx16f_ASAP7_75t_L
   eco: 4 nets touched, 2 wires taken off

Its router's passes left 101, 73, 64, 11, 11 and 0 markers (about 30
minutes on eight threads). Sessions of one corner's views alone on its
extraction then read the port registers from -29.7 to +43.3 ps of their
mean at SS and from -22.7 to +30.9 ps at FF, against 47.05 ps. The branch's
registers now capture about 50 ps earlier, which cost setup at SS on the
key inputs into them (``key_data[10]`` to
``g_port[0].u_key_port/entry_key[10]``, -2.3 ps; the input path runs
through twelve hold buffers) and hold at FF on the scan inputs that they
feed (-4.7 ps, TNS -26.2 ps, 11 endpoints).

Run 52 repairs both, each in a session of one corner's views, as for the
slice: the setup stage (``make top-skew-setup``) swapped 3 cells to a
faster threshold (+5.3 ps); the setup guard listed 410 endpoints with under
35 ps of setup slack at SS, of which the 82 slice pins are left out
(``make top-hold-guard-top``), because the hold stage finds a guarded
endpoint by an escaped name pattern, which matches no bus pin of a slice
instance; the hold stage then inserted 11 buffers (-4.7 to +6.8 ps), the
guarded endpoints holding 15.0 ps or more, and its router's passes ended at
0 markers after 26 minutes. On the extraction of its result the SS session
reads setup +5.4 ps and the port registers within -29.7 to +43.3 ps, and the
FF session hold +6.7 ps.

The port skew's pending row was taken out before the full sign-off of run
52's final top (run 53, ``signoff run signoff/spurix_cls.toml -D rev=a0 -j 13
--record``, 64 minutes on a machine shared with the B0 slice's repair;
excerpt in ``spurix_cls-a0-signoff.txt``), which ends in SIGNOFF PASS:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1123 s
   pass port_skew/func/SS/clk: 0.042621 ns (at most 0.04705), u_update_front/entry_data[60]$_DFFE_PP_/CLK
        at 0.9452, mean 0.9026; 0 of 1463 port registers over      (TT 34.5 ps, FF 30.6 ps)
   figures: ... setup_slack_ns=0.005369 hold_slack_ns=0.006667 ...
   SIGNOFF PASS spurix_cls-a0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The latest port registers are now those under ``clkbuf_5_10__f_clk_regs``
(the update front's entry registers), 4.4 ps inside the limit at SS: the
stage's 45 ps threshold left that branch, and its two repeaters, as they
were. The own checks on the same build (``make check-own LEVEL=spurix_cls``)
pass: SLVT 2.2%, channels 11.964 um, the scan-input proof, and the IR split
(VDD 1.90%, VSS 1.64% against 3%). The scan shift simulation of the final
netlist (``make scan-sim LEVEL=spurix_cls``) shifts 10 of 10 chains.

18 Flat timing against the slice views (sign-off runs 46 and 53)
================================================================

Flat timing on sign-off runs 46 and 53 (``make flat-timing``, with the check
of commit ``8042a35``) reads func at SS setup -47.3 ps and hold -47.2 ps, at
FF hold -55.9 ps, and in shift hold -32.4 ps at SS and -41.0 ps at FF. Section 15 put the setup miss down to the
top's registers being clocked late against the slices'; the same path timed
with the slice views, in a session of the SS views alone on run 50's
extraction, shows that this is not the whole cause, since the views see the
same late launch and still pass:

.. code-block:: text

   path u_update_front/up_data[3] -> g_slice[5].u_slice up_data[3] (-> up_data_q[3])
                                    views (SS)        flat (SS)
   launch clock at the register     1007.6 ps         1007.6 ps
   data at the slice pin            1595.6 ps         1595.6 ps
   slice clock pin                  1489.4 ps         1489.4 ps
   pin to register D                in the check      183.6 ps
   slice pin to register clock      in the check      281.2 ps
   check at the pin                 +141.0 ps         +76.3 ps (from the two lines above, less 21.3 ps of setup)
   slack                            +13.5 ps          -47.3 ps

The slice's views (``flow/cls_slice/timing_model.tcl``) are written with
the ports undriven, and their setup and hold checks are single values, not
tables of the pin's slew: they hold for a sharp edge at the pin. A session
of the slice alone puts 122 ps between up_data[3] and the register's D pin
there, where the flat session reads 183.6 ps: the top drives that pin over
87 ps of wire, its slew at the pin is 267 ps at SS, and the slice's first
cell (``hold10893``) then takes 78 ps instead of 26 ps. On run 50's routed
top, 445 of the 1494 slice input pins see more than 100 ps of slew at SS
and 181 more than 150 ps; the top's slew limit (320 ps) allows it.

The hold misses are input paths (``key_data[25]`` to
``g_port[0].u_key_port/entry_key[25]`` at FF, ``key_valid[0]`` to
``key_taken`` at SS). The constraints count the input budgets from the
register nearest the mean clock arrival; in the flat session that is a
slice register (``g_slice[1].u_slice/u_pair_a/default_4[1]``, 509 ps at FF),
162 ps ahead of the capturing top register, because the top's tree clocks
its own registers about 180 ps after the slices' at SS (section 15), while
sign-off of the top counts from one of the top's own registers.

The second cause lies in the check, not in the design: the top's port
budgets are defined at the top's own port registers, as sign-off counts
them. The check (``checks/flat_timing.tcl``) now reads the constraints that
the top's sign-off run resolved for each mode and corner, its effective SDC,
in that run's command units (ns, fF, kohm), so that the budgets count from
the same register as sign-off's (``g_port[1].u_key_port/entry_table[15]``);
``make test-flat-timing`` has a case without that file, which fails. On the
same netlists and SPEFs (sign-off runs 46 and 53) it reads:

.. code-block:: text

   FAIL flat timing func ss: setup -47.3 ps, hold 23.7 ps
   PASS flat timing func ff: setup 162.2 ps, hold 2.9 ps
   PASS flat timing shift ss: setup 233.4 ps, hold 23.7 ps
   PASS flat timing shift ff: setup 565.1 ps, hold 2.9 ps

So the one flat miss left is the setup into slice 5 at SS, from the views'
blindness to the pins' slew. It is not repaired in this build. The cure
changes inputs of the top's tree and routing stages and so the whole routed
top: a slew limit on the slice input pins in the top's repair, with the
slice's SS view written for that slew. The top's registers still run about
180 ps behind the slices' at SS; the paths between the levels carry that
within their slack (slice to top at SS +121 ps at least on run 50), and
balancing the delay chain on routed wires would share it out.
