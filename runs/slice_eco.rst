.. =====================================================================
.. slice_eco.rst
.. Repair on the routed slice, A0
.. =====================================================================

=======================================
Run record: repair on the routed slice
=======================================

1 Why the first repair stage failed
===================================

The first repair stage extracted the routed slice, repaired it, took the
wires off the nets that the repair touched, routed them globally and ran the
detailed router. The router's first pass reported 591,904 markers. Two probes
on the routed database found the cause, each with the detailed router
stopped after its first pass (``-droute_end_iter 1``):

========================================  ===============================
Probe                                     Markers at 30% of the first pass
========================================  ===============================
routed database read, router run at once  270
the same, after ``extract_parasitics``    629,964
========================================  ===============================

A third probe showed that an incremental global route started and ended on
the loaded database leaves every net's guides as they were (331 sampled nets,
none changed), so the guides were not the cause. The extractor rewrites the
nets' wires into its own order, and the router then misreads them. The
extraction now runs in a session of its own (``flow/common/extract.tcl``),
which writes SPEF, and the repair session reads that SPEF once for each
corner. Read once, it reached only the first corner.

2 Timing seen by the repair
===========================

Two differences against sign-off were found and removed before the repair
ran:

- The technology LEF gives the cuts no resistance. The extraction now sets
  each cut's resistance from the kit's RC file (17.2 ohm for V1 to V3, down
  to 6.3 ohm for V8) before it runs.
- The port budgets count from the register whose clock arrives nearest the
  mean, and the load script chose that register before any wire was
  annotated. On the routed slice the lookup input ``lk_key[78]`` then showed
  +1.8 ps of setup slack, against -15.9 ps at sign-off. Read again after the
  SPEF, the constraints chose their reference on the extracted wires and the
  same path showed -14.7 ps.

With both, the repair session started from the figures of the sign-off run
of the same database (its parasitics read from SPEF):

=====================  ===================  ======================
Figure                 Repair session       Sign-off (run 12)
=====================  ===================  ======================
Setup at SS            -14.7 ps             -15.9 ps
Hold at FF             -13.7 ps             -13.7 ps
Slew                   20 pins, 516.3 ps    20 pins, 516.3 ps
=====================  ===================  ======================

The same cause stands in the global-route and tree stages, which read the
constraints before their parasitics are estimated. It is the likely reason
for the hold buffers on the lookup inputs, whose hold slack at FF is now
+29.9 ps with four of them in series. Those stages are unchanged here, since
a change would redo the slice's routing.

3 The repair run
================

The stage then ran on the routed slice with margins of 5 ps for setup,
12 ps for hold and 10% for slew, and with the clock nets' long wires buffered
first (``repair_clock_nets -max_wire_length 45``):

.. code-block:: text

   [INFO RSZ-0048] Inserted 35 buffers in 27 nets.
   [INFO RSZ-0038] Inserted 21 buffers in 25 nets.
   [INFO RSZ-0051] Resized 82 instances: 1 up, 0 up match, 0 down, 81 VT
   [INFO RSZ-0032] Inserted 195 hold buffers.
   eco: 652 nets touched, 399 wires taken off

With the other cells locked, legalization moved only 332 cells. The detailed
router kept every other wire, but each of its passes still took as long as
on the whole slice: 1 h 43 min on eight threads, from 2,494 markers after the
first pass to the same 4 as before after the 64th. The extraction in a
session of its own took 3 minutes.

Sign-off on the result (final database with fill, GDS, the recorded run of
that database) came out worse in setup:

======================  ====================  ============================
Figure                  Before (run 12)       After the repair
======================  ====================  ============================
Setup at SS             -15.9 ps, 46 ends     -31.9 ps, 173 ends
Hold                    -13.7 ps at FF        -11.3 ps at SS, 40 ends at FF
Slew                    20 pins, 516 ps       4 pins, 443 ps
Clock slew at TT        76.4 ps, 16 pins      75.9 ps, 22 pins
Clock skew              86 ps                 184 ps
Router markers          4                     4
======================  ====================  ============================

The clock repair caused it. Its buffers changed the clock arrivals after
the timing repair had been judged on the old tree, and the repair read the
new clock nets without parasitics (``EST-0027 no estimated parasitics.
Using wire load models``). The mean clock arrival of the slice's views fell
from 337.4 to 238.3 ps at SS, so a top balanced to the earlier views would
also be 95 ps out. The clock slew it was meant to cure stayed, because the
slow leaf is the one that drives two SRAM clock pins (``clknet_leaf_18``,
a BUFx8 with 78 um to the farther SRAM), and no wire on it was over the
bound.

The slice's final database is therefore built from the routed database
again, and the repair stage stays out of the chain with the clock repair
turned off (``ECO_CLOCK_WIRE=0``) until a run shows it closing. The slow
leaf needs its SRAM clock pins on a buffer of their own.

4 Extraction that never reached the timer
=========================================

The slice's views from the final database then gave a mean clock arrival of
183.2 ps at SS, against 337.4 ps for the views of the globally routed slice.
A probe on the final database printed the same mean before and after
``extract_parasitics`` in one session, with and without the cut
resistances; written to SPEF and read back, the same extraction gave
280.1 ps:

.. code-block:: text

   before extraction: mean clk 183.15528245432037
   after extraction (cut): mean clk 183.15528245432037
   after read_spef (cut): mean clk 280.0590961451147

So in-session extraction does not reach the timer, and every figure that the
flow took that way had no wire on it: the views of the final slice, and the
"extracted" slack of run 11 in ``runs.rst`` (+4.6 ps setup, -24.6 ps hold).
The extraction now always writes SPEF and reads it back for each corner
(``extract_routed`` in ``flow/common/parasitics.tcl``). The final views now
give 280.1 ps at SS and 176.5 ps at FF; the top's tree was balanced to
337.4 and 229.1 ps, the views of the globally routed slice, whose wires are
estimated from placement. The top's registers are therefore about 55 ps
late against the final slice's registers.
