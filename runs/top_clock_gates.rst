.. =====================================================================
.. top_clock_gates.rst
.. Top synthesis with the top's own clock gates
.. =====================================================================

===============================
Run record: top clock gates
===============================

The top had no clock gate. Its wide buffer, map and update registers held
through recirculating multiplexers and were clocked in every cycle. The RTL
now clocks them through ``cls_clock_gate`` (*Spurix-CLS specification*,
section 9.1), and this run measures the change. Both netlists were
synthesized by ``make top-synth`` on the A0 placed slice views of the frozen
slice, and timed by ``make top-synth-timing``, which runs OpenSTA at SS with
ideal clocks and no wire. The synthesis report gave the totals below, which
include the six slices.

.. code-block:: text

   spurix_cls: 18057 standard cells after synthesis      (no gates)
   spurix_cls: 14646 standard cells after synthesis      (27 gates)

The table below compares the two netlists. The cell area leaves the slices
out.

==========================  ===========  ===========
Figure                      No gates     27 gates
==========================  ===========  ===========
Cells, slices apart         18,051       14,640
Cell area (um2)             2,248.6      1,966.6
Flip-flops                  2,884        2,884
Clock gates                 0            27
Flops behind a gate         0            1,378
``cls_key_port`` cells      1,516        794
``cls_update_front`` cells  1,226        837
``cls_crossbar`` cells      6,974        6,658
Worst setup slack (ps)      207.0        189.6
==========================  ===========  ===========

The flop count is unchanged, so no register was lost. The worst setup path
is in both netlists the key port's grant into ``head_table``, which the gates
do not touch. The timing report gives each gate's enable check, of which the
latest is a table map entry.

.. code-block:: text

   u_crossbar/g_map[4].u_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)  853.2  387.3  465.9 (MET)
   u_update_front/g_entry[1].u_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)  851.7  215.4  636.3 (MET)
   g_port[0].u_key_port/g_entry[0].u_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)  853.5  154.6  698.9 (MET)

A trial synthesis also gated the key ports' ``head_table``, the update
head and the command registers, to read their enables (section 9.1 of the
specification). Those gates were not kept.

The bench, coverage and mutants pass at both levels on the gated RTL, and so
do the four-state check and the handover proof. Not checked are the top's
placement, clock tree and sign-off with the gates. The tree stage
(``flow/spurix_cls/cts.tcl``) and the port skew stage
(``flow/spurix_cls/skew_fix.tcl``) were written for a top without gates and
have not run on this netlist, and the enable slack above does not yet
include the gates' earlier clock.
