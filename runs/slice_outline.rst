.. =====================================================================
.. slice_outline.rst
.. Slice rebuilt at the outline that 46% utilization gives
.. =====================================================================

==============================================
Run record: slice at 46% utilization, A0 and B0
==============================================

1 Cause
=======

The slice's width had been sized for 4,900 um2 of cells, and the routed A0
slice of the frozen netlist has 4,399 um2 (sign-off run 46), so it read
41.4% in A0 and 45.4% in B0 against 46% and 53%. The own utilization check
passed, because it treated the target as a ceiling. The width now comes
from the routed cell area (specification, section 7.1): 110.7 um where it
was 116.1 um, a die of 22,140 um2 against the locked goal of 22,150 um2.
The check is now two-sided, within half a point of the target.

Both revisions were built again from a clean build folder and from the
same synthesis netlist, side by side on eight threads each (runs 56 to 58).

2 Global route
==============

A0 (run 56) routed globally without overflow at first try. The mapper
channels are 11.82 um (13.62 um before) and the field band's centre channel
44.2 um (49.6 um).

B0's first global route (run 57) stopped in its last incremental pass:

.. code-block:: text

   violation type: Vertical congestion
       comment: capacity:15 usage:16 overflow:1
       bbox = (27.3600, 117.4200) - (27.9300, 117.9900) on Layer -
   [ERROR GRT-0116] Global routing finished with congestion.

Both gcells lie beside region leaf B's pins, at the east edge of mapper
channel A. B0 has no north strip, whose cells (49.7% of the strip in A0)
move into the channels: they held 49 to 54% of their area in B0 against 39
to 42% in A0, and 39% of the 2 um at the leaf's pin edge against 22%. In
B0 the mapper macros' pin-edge keep-out is now 2 um deep (1 um in A0), at
the same 25% density (``flow/cls_slice/floorplan_b0.tcl``). Run 58 then
routed globally without overflow.

Table 2.1 gives the global-route figures, timing at SS and hold at FF on
global-route parasitics.

======  ====  ==========  ==========  ========  ==========================
Run     Rev   Setup (ps)  Hold (ps)   Overflow  Note
======  ====  ==========  ==========  ========  ==========================
44      A0    +0.2        -13.1       0         116.1 um (earlier build)
56      A0    -16.1       -77.0       0         110.7 um
57      B0    n/a         n/a         2         stopped, GRT-0116
58      B0    +0.1        -33.2       0         2 um mapper keep-out
======  ====  ==========  ==========  ========  ==========================

A0's worst setup path at global route is ``scan_out[7]`` in functional mode
(-30.2 ps), from a gated separator register of ``u_dst_ip`` whose clock
arrives 120 ps after the ports' reference register, through 240 ps of
repeated wire to the south edge. Its worst hold is a scan input
(``u_dst_ip/g_separator[6].value[12]``, -77.0 ps at FF), launched from
``u_pair_a`` 135 ps earlier on the clock. Both come from the chain order
that the narrower placement gave, and are left to the routed repair.
