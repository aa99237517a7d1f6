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
of the same database:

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
