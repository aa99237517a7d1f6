.. =====================================================================
.. design_review.rst
.. Findings of the plan review and their fixes
.. =====================================================================

============================
Spurix-CLS design review
============================

1 Findings
==========

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. Findings R1 to
R15 come from that review, and R16 to R19 from a second review. Each fix is
now part of *Spurix-CLS specification* or of *Spurix-CLS interface*, and the
interface governs where the two differ.

The last column names the bench run (by its name in the testbench) or the
flow run that covers each finding, and says where it has not run. The bench
results are those of the signoff bench check at both levels, in which all
eleven runs pass.

The findings are listed below.

=====  ========================================  ========  ========================================  ==============================
No.    Failing case                              Severity  Fix                                       Covered by
=====  ========================================  ========  ========================================  ==============================
R1     Tables 0 and 6 both map to slice 0 after  serious   The table number is carried in            bench run ``tables`` (passes)
       reset. The same 5-tuple gets the same               ``lk_key[107:104]``. Each protocol entry
       rule in both tables, because the table              matches {table, protocol} with an any-
       number never reaches the slice.                     protocol bit, so tables sharing a slice
                                                           get separate protocol classes and final-
                                                           mapper rows.

R2     Software reads a counter and clears it    serious   The counters are ring-domain registers,   bench run ``ring`` (passes)
       in the next ring slot. Events counted               and a read and a clear act on the same
       between the core's last snapshot and the            register. The core hands over 8-bit
       clear, tens of cycles of keys, appear in            deltas by a four-phase handshake.
       neither reading.

R3     A core reset in mid-traffic zeroes the    serious   The receiver is reset by ``rst_n``. A     bench runs ``core_reset`` and
       credit counters while the receiver still            core reset sets each counter to           ``credits`` (pass)
       holds its 17 outstanding results as                 ``RESULT_CREDITS`` (32), and
       used. No credit returns, and the ports              ``res_credit`` is ignored during reset.
       deadlock.

R4     The top's copy of a reset is released     serious   All copies of a domain's reset are        bench runs ``core_reset`` and
       two edges before the slices' copies. An             released on one edge, and the top takes   ``ring_reset`` (pass)
       update header or ring word accepted in              its copy from the last pipeline stage.
       the first cycle after reset reaches a               The interface gives the cycles from pin
       slice still in reset and is lost or                 release to the first transfer.
       misframed.

R5     A clear is sent to the core by a toggle.  serious   No toggle crosses a reset boundary. The   bench runs ``ring_reset`` and
       After an odd number of clears, a ring               only crossing is a four-phase handshake   ``core_reset`` (pass)
       reset alone returns the toggle to 0 and             whose request and acknowledge reset to
       the core sees a false clear. A core                 idle on both sides.
       reset alone does the same on release.

R6     A core reset falls after two data beats   serious   ``upd_last`` marks the last beat of each  bench runs ``core_reset`` and
       of a four-beat command. The source                  command, and the update source is reset   ``malformed`` (pass)
       completes the command after release, the            with the core (R17).
       block decodes a data beat as a header,
       and a wrong row is written that survives
       resets.

R7     The mapper band had 6.1 um channels with  serious   The slice is 108 um wide, leaf A is       placement run of the slice,
       3 um escape blockages on both sides,                stacked on leaf B, and the channels are   local density per band and
       which left no rows for the descriptor               about 11 um. The mapper macros get 1 um   congestion (not run yet)
       registers, the count logic and the hold             of escape because their pins are sparse.
       buffers.

R8     A 64-bit masked population count and an   serious   Each mapper spends two cycles on the      placement run of the slice,
       11-bit add reach the next SRAM address              count and the add. The latency is 19      mapper paths at SS (not run
       in one cycle. This is about 875 ps of               cycles against 22, with three spare.      yet)
       logic against 863 ps available at SS,
       before wire and OCV.

R9     The field search centre channel holds     serious   The centre channel is 41.5 um wide, and   placement run of the slice and
       3,424 separator flops, 4,160 compared               no band may exceed 65% local density.     CI floorplan check (not run
       bits and the bucket hold buffers, which             Separator banks may be placed in the      yet)
       fill 70 to 94% of its free area.                    spine band and in the gap between the
                                                           bands.

R10    With VDD and VSS bumps alternating on     serious   Bumps of each rail are 50 um apart and    IR run of the top (not run
       one 50 um grid, bumps of one rail are 71            feed the strap points under each 16 um    yet)
       to 100 um apart. Scaled from the kit's              pad.
       figures, the top reads 3.4 to 3.8% with
       point sources, over its 2.0% share.

R11    At ``ENDPOINTS`` = 384 a slice has about  serious   Each slice has ten balanced chains,       scan shift simulation (10 of
       5,800 to 6,400 core flops, more than                chain 9 for the ring domain, with         10 chains shift, both slices
       seven chains of 800 can hold.                       lengths set from the synthesized count.   and both tops)

R12    The table map is reset to t mod 6, but    minor     The map is reset by a core reset, and a   bench runs ``tables`` and
       the plan also kept tables across a                  write of 6 or 7 is refused.               ``core_reset`` (pass)
       reset, and a map entry of 6 or 7 stalls
       a port for good.

R13    With the ICG test pin held at 1 by case   minor     The flow's SDC leaves ``scan_en`` and     sign-off shift mode hold at FF
       analysis, OpenSTA passes no clock                   ``test_mode`` free, and the sign-off      (passes at both levels); flat
       through the gate, and the flow leaves               modes set them. The flat sessions, which  timing check, whose test fails
       shift hold on gated registers                       time shift mode with them set, read the   it on the kit's views as they
       unrepaired.                                         clock gate's view with that arc's         are (17,122 registers with no
                                                           condition removed, as sign-off does.      rising clock edge, B0)

R14    A single key register that holds its key  minor     ``key_ready`` and ``upd_ready`` come      bench run ``contention``
       on a lost grant makes ``key_ready``                 from registers behind a two-entry         (passes), placement run of the
       depend on the same cycle's grant, about             buffer.                                   top (not run yet with the
       360 ps of logic in a 488 ps budget                                                            slice's own views)
       behind a late clock.

R15    About five hold buffers on each of the    minor     The outline estimate includes them, and   placement run of the slice,
       slice's 1,702 SRAM inputs add about                 the cell count is taken from synthesis.   cell area (not run yet)
       8,500 cells after synthesis.

R16    The plan reset the result credits to 32   serious   A core reset sets each counter to 32,     bench runs ``credits`` and
       in one place and to zero in another.                and the receiver sends no initial         ``core_reset`` (pass)
       Depending on the value taken, the ports             credits (interface, section 3.4).
       hang or overrun the receiver and lose
       results.

R17    After a core reset, beats were dropped    serious   The update source is reset by ``rst_n``,  bench run ``malformed``
       through the next ``upd_last``, which                so the first beat after a reset is a      (passes)
       discarded the first valid command. A                header. A malformed command ends at its
       command that ended early was dropped                own ``upd_last`` (interface, section
       through the next command's ``upd_last``,            4.1).
       which lost that valid command as well.

R18    A core reset alone could corrupt a        serious   The offered delta is held in a register   proof of the sender: a core
       32-bit ring counter, because the core               without reset. No new delta is offered    reset never moves an offered
       side changed the offered delta while the            until the request has been low for 32     delta, and the first request
       ring side was adding it.                            core cycles and the acknowledge is low    after it follows 32 quiet
                                                           (interface, section 6.2).                 cycles (make formal, passes,
                                                                                                     and fails on two bad copies);
                                                                                                     bench runs ``core_reset`` and
                                                                                                     ``ring`` (pass); crossings
                                                                                                     check for structure (not run
                                                                                                     yet). RTL simulation cannot
                                                                                                     show the metastable capture
                                                                                                     itself.

R19    A read followed by a clear lost the       serious   A clear subtracts the word's data, which  bench run ``ring`` (passes)
       events counted between them under                   is the value read, and a delta added at
       traffic.                                            the same edge is kept (interface,
                                                           section 5.2).

R20    A ring reset of more than about 60 core   minor     None in the design, since the deltas are  bench run ``ring_reset`` with
       cycles under full traffic loses top-node            8 bits wide by the plan. The interface    ``+ring_reset_cycles=40``
       counts, because each 8-bit delta wraps              states the limit (section 6.3), and       shows the loss (outside the
       while the ring side cannot take it.                 software clears the counters after a      stated limit, so not in the
                                                           ring reset in any case.                   regression)
=====  ========================================  ========  ========================================  ==============================

1.1 Review of the reworked outline and clock
--------------------------------------------

The outline, bands and clock structure were reworked for a 110.7 um slice, a
trunk with matched branches and the top's clock gates. A review that had
only the requirements and the reworked specification worked cases through
them by arithmetic and with small timing runs on the kit's libraries.
Findings R21 to R31 are listed below with what has been done about each.

=====  ========================================  ========  ========================================  ==============================
No.    Failing case                              Severity  Fix                                       Covered by
=====  ========================================  ========  ========================================  ==============================
R21    The top's port budgets seemed to ignore   minor     No fault in the constraints: every port   top sign-off, next top build
       about 850 ps of clock insertion at SS               budget counts from the top register       (not run on the new tree)
       (res_data leaving at 920 ps against 538             nearest the mean clock arrival (section
       ps).                                                10.2), as the sign-off port check does.
                                                           The insertion delay is stated in the
                                                           integration notes for the chip's clock
                                                           tree.

R22    Section 9 gave the delay chain no         serious   Section 9 states the target as the mean   tree study runs 59 to 62; A0
       complete target: the trunk was left out,            arrival at the slices' port registers,    top run 63 (tree stage not yet
       and the slice's FF latency, ring_clk and            trunk and branches included, at SS and    run)
       B0 were missing.                                    FF, for both clocks and each revision;
                                                           the tree stage measures it and the
                                                           global-route stage trims it.

R23    Only the port buffer is common to the     serious   Open. Planned: hang the registers' tree   not run; hold-buffer count to
       top's tree and the slices' branches, so             on the trunk as late as its balance       be read on the next top build
       5% OCV on about 800 ps of clock adds 80             allows, so that the trunk is common, and
       ps at SS; hold into slices 0 and 1 would            bound the hold buffers added at the
       need 40 to 50 ps on about 440 bits.                 boundary.

R24    The slices' port budgets are taken        minor     No fault: the slice's budgets also count  slice sign-off runs 46 and 55
       against an ideal clock, so an rs_*                  from its register nearest the mean
       output reached its pin 125 ps after the             arrival (section 10.1), and the slice's
       inside budget.                                      sign-off passes them on run 55.

R25    A stage's FF/SS ratio runs from 0.59 to   serious   The global-route stage trims the          run 62: branches 541 to 583 ps
       0.70 by metal layer, wider than the 0.60            branches by sizing their stages and       trimmed to 578 to 585 ps (GR);
       to 0.64 that the chain's two kinds                  closes the mean gap with whole and        run 66 routed: -0.4 to +70.3 ps
       cover, so routing can break the match.              resized bare elements on global-route     (SS); run 68, trimmed on the
                                                           parasitics; the routed top is trimmed     routed wires: -21.0 to +19.7 ps
                                                           again, flat on its extraction, by         over both corners; A0 run 96,
                                                           threshold-voltage swaps (make             balance stage: -26.8 ps at SS,
                                                           top-route-trim), and once more after      +27.3 ps at FF
                                                           the last change to either tree, with
                                                           trunk stages too and each swap measured
                                                           alone at both corners (make
                                                           top-balance); the own clock-balance
                                                           check judges the result.

R26    Gated registers lose their clock in       minor     Sign-off times registers behind a gate    slice sign-off shift mode,
       shift mode, where test_mode is held at 1            held open (its clock gates are proved as  runs 46 and 55; flat timing
       and OpenSTA passes no edge through the              enables). The flow's own sessions that    check in shift mode, sign-off
       ICG.                                                time shift mode (flat repair, flat        runs 107 and 108 (passes), and
                                                           timing, hand-off views) read the gate's   its test case on the kit's
                                                           view with the condition of its falling    views as they are (fails)
                                                           arc removed, as sign-off does; the flat
                                                           check fails when a register sees no
                                                           clock on its active edge.

R27    B0 reads 52.0% against 53% with a strip   moderate  Listed as open (section 7.1): 53% needs   own utilization check on the
       of one twentieth.                                   4,483 um2 of cells or an 11.4 um strip.   B0 build
                                                           Read as a maximum it would pass, but the
                                                           target is kept as the requirements state
                                                           it.

R28    The core is 739 rows (199.53 um), not     minor     Section 7.1 takes the core from the       own utilization check on run
       199.73 um, so A0 reads 46.1%; the site              rows; the width stays at 110.7 um, since  56
       is 0.054 um wide.                                   one more site breaks the locked 22,150
                                                           um2.

R29    The spine strip carries about 1,060 long  moderate  Judged on the top's global route          top global routes, runs 83
       horizontal wires on 1,312 M4 and M6                 (overflow): both revisions' end with no   and 84 (0 overflow)
       tracks (81%).                                       overflow. The strip height is set by the
                                                           notch and stays.

R30    The slice origin at y 146 um is 32 nm     minor     Ring pins are on M4 at two tracks (pin    top floorplan of run 63
       off the top's M4 grid, and the ring                 order files); the slices' y origin stays
       pins' layer is not stated.                          at 145.824 um, which the top's floorplan
                                                           places on the M5 and M4 grids.

R31    No transition limit was stated at the     serious   The slice views hold every data input to  slice views of runs 56 and 58;
       slice pins.                                         120 ps (max_transition), written for      flat timing, sign-off runs 107
                                                           that slew at setup and a sharp edge at    and 108 (pass)
                                                           hold; the top's repair and sign-off's
                                                           slew check enforce it. Being scalars,
                                                           the views read more hold than the flat
                                                           netlist on some boundary paths; the
                                                           close stage repairs hold flat (make
                                                           top-close).
=====  ========================================  ========  ========================================  ==============================


2 Cases found sound
===================

The following cases were worked through and showed no fault:

- four ports sending to four slices at one key per cycle each
- round-robin between two ports on one slice, with each port's results in
  order
- a key that meets the last beat of an update, which waits one cycle
- a lookup of a row just written, which sees the new row without a bypass
- the index and leaf widths (14-bit indices, 10-bit and 11-bit leaf
  addresses, 79-bit and 91-bit descriptors, 234-bit and 253-bit bucket rows)
- the macro area of 12,545 um2 and the reading of utilization
- one shared update bus, which keeps the worst cut of the spine (about 890
  wires) within its tracks
