.. =====================================================================
.. slice_outline.rst
.. Slice rebuilt at the outline that 46% utilization gives
.. =====================================================================

===============================================
Run record: slice at 46% utilization, A0 and B0
===============================================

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

3 Routed, repaired and signed off
=================================

Both slices went on through detailed routing (0 markers each), the routed
repair, the setup guard and the hold stage at FF, and both routers'
repairs ended at 0 markers (B0's repair needed ``flow/eco.sh``'s second
attempt after a DRT-1231 stop). The routed repair of A0 inserted 996 hold
buffers, most on the scan paths that the new chain order gave. Table 3.1
gives the figures of the full sign-off runs and of the own checks on the
same builds.

=======================  =====================  =====================
Figure                   A0 (runs 56, 65)       B0 (runs 58, 67)
=======================  =====================  =====================
Setup at SS              +0.5 ps                +2.3 ps
Hold at FF               +4.7 ps                +5.3 ps
Die area                 22,140 um2             21,033 um2
Cell area                4,397.9 um2            4,357.3 um2
Utilization (own check)  46.1%, passes          51.6%, fails (53%)
SLVT share               20.7%                  20.6%
Scan shift simulation    10 of 10 chains        10 of 10 chains
Frozen pins (B0 to A0)   n/a                    0 changes
Verdict                  FAIL: clocks           FAIL: ir
=======================  =====================  =====================

The two misses stand in ``signoff/pending``:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.060901 ns (at most 0.04705),
        u_dst_ip/g_separator[6].value[2]$_DFF_P_/CLK at 0.4255, mean 0.3646;
        2 of 239 port registers over
   fail drop/VDD: 1.0306 % (at most 1), 7.21 mV at clkbuf_leaf_0_clk (43.254, 103.14)

- A0's port skew: the two registers are separator 6's ``value[2]``, which
  drives ``scan_out[7]``, and ``value[3]``, which takes ``scan_in[8]``.
  Both sit behind the separator's clock gate, 61 ps after the ports' mean
  arrival, and count as port registers through the scan ports. The scan
  stitch had cut chains 7 and 8 between them, because it orders flops by
  place alone. The stitch stage now starts and ends every chain on an
  ungated register (``flow/common/scan_stitch.tcl``); on A0's placement it
  moved an end of chains 2, 3, 5, 6, 7 and 8. The slices were not rebuilt
  from that stage in this session.
- B0's VDD drop: the worst cell is a clock leaf buffer in the 2.8 um gap
  between the field and mapper bands, under the final descriptor's south
  edge. The earlier B0 (run 55, 45.4% utilization) passed; the grid there
  was not changed.

Only the pins are held to A0's layout in B0's configuration. With the
logic held too, the frozen check found 4,006 registers whose cell or an
input differs, because B0's own placement and repairs give other scan
chains, buffers and sizes.

4 Rebuilt from the grid and the stitch
======================================

Both slices were rebuilt from their power grid stage (runs 69 and 70, flow
of commit ``719d4b1``). The grid now blocks every stretch of row whose rails
lie farther than one M5 pitch (2.7 um) from a via: the core grid stops at
each macro's halo, and the last row below or above a macro kept a rail
that only reached a via where no macro stood over it. The pdn log lists 12
stretches (72.9 um2) in both revisions, among them the row at y 102.87 to
103.14 um under the mapper band, where run 67's worst cell sat 15 um from
the nearest via. The stitch stage's rule of ungated chain ends came with
the rebuild. Table 4.1 gives the new figures beside the old.

=======================  ==================  ==================  ==================  ==================
Figure                   A0 (runs 56, 65)    A0 (runs 69, 71)    B0 (runs 58, 67)    B0 (runs 70, 72)
=======================  ==================  ==================  ==================  ==================
Setup at SS              +0.5 ps             +1.0 ps             +2.3 ps             +0.9 ps
Hold at FF               +4.7 ps             +3.2 ps             +5.3 ps             +6.5 ps
Port skew at SS          60.9 ps, fails      16.8 ps             not read            12.1 ps
Static IR drop (worst)   passes              0.43%               1.031%, fails       0.90%
Cell area                4,397.9 um2         4,301.6 um2         4,357.3 um2         4,311.9 um2
Hold buffers             3,519               2,964               not read            2,889
Utilization (own check)  46.1%               45.1%, fails        51.6%, fails        51.1%, fails
SLVT share               20.7%               21.0%               20.6%               21.0%
Verdict                  FAIL: clocks        SIGNOFF PASS        FAIL: ir            SIGNOFF PASS
=======================  ==================  ==================  ==================  ==================

Both removed rows of ``signoff/pending`` were found empty by the first
runs of the rebuilt slices (the command asked for their removal), and the
slices were signed off again with the rows gone.

A0's cell area fell by 96 um2, 43 um2 of it in hold buffers, so its
utilization left the 46% band by 0.4 point, and it now stands in
``signoff/pending`` with B0's. Of the hold buffers' chains, 1,227 in A0 and 1,113 in
B0 end at the scan input (SI) of a flop, against about 150 at a D pin: the
shift paths between neighbouring flops that sit under different clock
gates or leaves need them. A stitch
that keeps each chain within one gate's group as far as it can would save
most of them; it was not written. At 4,302 um2, 46% needs a core about
1 um narrower, which would move the slice pitch and the top's outline, and
was not done.

5 Not done
==========

The growth of cell area after synthesis (3,510 um2 synthesized, 4,302 um2
routed in A0's run 69) was studied (section 4) but not reduced.
