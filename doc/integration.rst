.. =====================================================================
.. integration.rst
.. Spurix-CLS notes for chip integration
.. =====================================================================

==================================
Spurix-CLS integration notes
==================================

1 Outline
=========

Spurix-CLS is delivered as one hard block with an L-shaped outline. The six
lookup slices sit side by side in a bar along the north, and the top's logic
sits in a leg at the west end of the bar. The notch east of the leg is
blocked on every layer inside the block and is left to the DPU's packet
pipeline. The outline of each revision is given below, with the origin at the
south-west corner of the bounding box.

==========  ==================  =================================
Revision    Bounding box (um)   Notch (um)
==========  ==================  =================================
A0          736.1 x 346         x 50 to 736.1, y 0 to 110
B0          736.1 x 336         x 50 to 736.1, y 0 to 110
==========  ==================  =================================

The internal regions are given in *Spurix-CLS specification*, section 7.3.

2 Pins
======

All signal pins are on the two edges of the leg, as listed below. The port
list is given in *Spurix-CLS interface*, section 2.1. Exact pin positions and
layers are in the pin order files of the hand-off.

============================  ======================  ==========================
Interface                     Edge                    Faces
============================  ======================  ==========================
Keys, results                 leg east, x 50          packet pipeline (notch)
Updates, ring                 leg west, x 0           west of the block
Clocks, resets, test          leg west, x 0           west of the block
============================  ======================  ==========================

Both leg edges run from y 0 to 110 um. The block's port timing assumes a
BUFx4_ASAP7_75t_R driver and a 5 fF load on each pin, and the budgets outside
the block are those of *Spurix-CLS specification*, section 10.2.
``key_ready`` and ``upd_ready`` are register outputs. Results have no
back-pressure and are paced by the credits of section 3.4 of the interface.

3 Clocks and resets
===================

The block has two clocks, which are asynchronous to each other.

==============  ==========  ==================================================
Pin             Period      Use
==============  ==========  ==================================================
``clk``         941 ps      keys, results, updates, lookups
``ring_clk``    4.0 ns      counter ring
==============  ==========  ==================================================

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins.
Each is synchronized inside the block and
reaches the top and all six slices on the same edge. A reset pulse must last
at least two edges of its clock. The cycles from release to the first
accepted transfer are given in section 6.1 of the interface, and no port
accepts a transfer before then.

The result receiver and the update source must be reset by ``rst_n``. The
receiver comes out of reset with 32 free entries and sends no initial
credits, and the first beat that the update source sends after a reset must
be a header. A receiver or source on another reset would lose results or
misframe commands after a core reset alone.

4 Test
======

The block is full scan with ten chains, from ``scan_in[k]`` to
``scan_out[k]``. Chain 9 holds the ring-domain flops. The chip sets the modes
as follows.

=======  ===========  =============  ===================================
Mode     ``scan_en``  ``test_mode``  Clocks
=======  ===========  =============  ===================================
func     0            0              ``clk`` 941 ps, ``ring_clk`` 4.0 ns
shift    1            1              both at 10 ns
=======  ===========  =============  ===================================

In shift mode the block leaves 30% of the 10 ns period to the outside at
each port.

In func mode the block's constraints take the setup check off two links of
the core chains, from ``scan_in[0]`` to ``scan_in[8]`` into slice 0 and
from slice 5's scan outputs back to the top's own segment: with
``scan_en`` low no flop takes its scan input, so no data crosses them at
the core clock. Their hold check stays, and shift mode times them in full.
A chip-level func-mode analysis that holds ``scan_en`` at 0 may do the same
for the paths from its own scan sources into ``scan_in``.

5 Power
=======

The block is fed from bumps, with the bumps of each rail 50 um apart. Each
bump sits on a 16 um pad over the strap crossings that it feeds. The top's
supply straps are on M7 to M9, and M8 and M9 carry no signals. Signals are
routed up to M7. The static IR drop inside the block is held within 3% per
rail, with each SRAM counted at 1.2 mW.

6 B0 revision
=============

In B0 the inline crypto engine north of the bar gains a lane and takes a
10 um strip along the bar's north edge. The block's north edge moves down by
that strip, and the notch and the leg are unchanged. Each B0 slice is
re-closed from the same frozen netlist. The pins keep their position and
layer, so the block's connections are the same in both revisions. Both
revisions ship.

7 Hand-off
==========

The Makefile builds the hand-off from a clean checkout. It contains the items
below, for A0 and for B0.

=============================  ==============================================
Item                           Contents
=============================  ==============================================
Databases                      ``cls_slice`` and ``spurix_cls``, routed
GDS                            ``cls_slice`` and ``spurix_cls``
Slice abstract                 LEF and Liberty of ``cls_slice``
Pin orders                     pin order files of both levels
Netlists                       ``cls_slice`` and ``spurix_cls``
Parasitics                     SPEF of both levels
Constraints                    SDC of both levels, ``func`` and ``shift``
Reports                        timing and static IR drop of both levels
=============================  ==============================================

The README states which levels have signed off.
