.. =====================================================================
.. top_close.rst
.. The tops' balance and close stages: port skew, clock balance, flat hold
.. =====================================================================

=======================================================================
Run record: the tops' balance and close stages (runs 96 to 108)
=======================================================================

1 Runs
======

Three misses stood on the tops after the rebuild (``runs/top_rebuild.rst``):
B0's port skew (sign-off run 92: 54.7 ps at SS against 47.05 ps, 29 of
1,468 port registers over), A0's clock balance at FF (slice 1's port
registers 32.5 ps after the top's, against 30 ps), and flat timing's hold
across the slices' boundary (A0 -2.9 ps at SS and FF, B0 -11.0 ps at FF).
Each is a matter of clock arrival or of a few picoseconds of data delay, so
all three are repaired by threshold-voltage swaps on the routed databases
of runs 93 (A0) and 90 (B0): a swap keeps the cell's footprint and pins, so
no wire changes and the extraction of the DRC stage stands. Two stages come
between the threshold-voltage stage and the final stage:

- the balance stage (``make top-balance``, ``flow/spurix_cls/balance.sh``),
  the last change to either clock tree: port skew, then the slices' clock
  balance (section 2);
- the close stage (``make top-close``, ``flow/spurix_cls/close.sh``): setup
  and hold at SS with the slices' views, hold on the flat netlist, and a
  verdict of the project's flat timing and clock balance checks, the views'
  slack and the port registers' band on its result (section 3).

The runs:

- Runs 96 (A0) and 97 (B0): the balance stage, the close stage, the final
  stage and GDS, on the threshold-voltage databases of runs 93 and 90,
  with the flow of commits ``162334b`` (A0) and ``33ebcfe`` (B0, whose
  close stage runs with a wider setup guard and one listed miss); A0's
  stages carry the stamps of ``33ebcfe`` too, whose changes leave A0's
  run as it was (sections 2 to 4).
- Runs 98 (A0) and 99 (B0): their full sign-off runs, ``signoff run
  signoff/spurix_cls.toml -D rev=REV -j 10 --record`` (section 5).
- Run 100 (B0): delay buffers in front of slice 0's inputs on run 97's
  balance database, a trial in a scratch folder with the scripts of
  ``33ebcfe`` (section 6).
- Run 101 (B0): the same as a stage of the flow (``make
  top-hold-buffer``), its extraction, the close stage on its database, the
  final stage and GDS, with the flow of commit ``2ffd72f``; run 102 is its full
  sign-off run (section 6).
- Runs 103 to 108: the flat sessions on constraints resolved as sign-off
  resolves them, delay buffers in both revisions, and sign-off of both
  tops again (section 9).

2 The balance stage
===================

2.1 Port skew
-------------

Sign-off holds each register on a port path within 5% of the period
(47.05 ps) of the clock's mean arrival, at every corner. The mean is that
of all of clk's registers that are not macros (2,704 in the top), each at
the midpoint of its early and late arrival; the port registers are those
that capture from a data input or launch to a data output, scan ports
included. A session of the SS views alone on B0's threshold-voltage
database read the mean at 1,032.1 ps and the port registers from -49.4 to
+54.7 ps, 29 of them outside the band: sign-off run 92's figures, to the
register. They lie on both sides: the key ports' credit and ready
registers under ``clkbuf_4_0__f_clk_regs`` (+54.7 ps) and ``g_port[0]``'s
entry-0 key registers under their entry gate's tree (-49.4 ps).

``flow/spurix_cls/port_skew_swap.tcl`` takes the register furthest out,
tries each buffer on its clock path up to the first clock gate for its
faster twin (a late register) or slower twin (an early one), and keeps the
swap that most lowers the worst excess over all port registers, down to the
band less 3 ps. On B0 five swaps (``clkbuf_4_0__f_clk_regs`` and
``clkbuf_leaf_7_clk_regs`` to SL, two of the entry gates' second-level
buffers to R, ``wire15650`` to SL) took the port registers to -44.0 to
+42.6 ps. A0 read -39.5 to +41.4 ps (sign-off run 95: 41.4 ps) and took no
swap.

2.2 Clock balance
-----------------

The routed clock trim of A0 (run 83) kept its first round at 32.8 ps, and
the skew stage then changed the top's register tree. The trim, run again
in the balance stage on A0's threshold-voltage database, read 32.52 ps,
kept a round at 32.36 ps (its choice was predicted at 29.2 ps) and read
34.24 ps on its second: its swaps' effects, measured one position at a
time across all slices and added up, do not add exactly.

Each swap moves a side's arrival at SS 2.2 to 3.6 times as far as at FF,
and slice 1 stood at -18.8 ps at SS and +32.4 ps at FF, so the swaps that
mend FF spend SS. The balance stage therefore measures, after the trim,
what each swap does alone from the present netlist, at SS and at FF in
sessions of their own (``flow/spurix_cls/balance_swap.tcl``): every
flavour of each of the eight trunk stages (``clk_trunk1`` to ``7`` and
``clk_split``, which every slice's clock passes and the top's registers'
does not), of each slice's five branch stages, and of one delay element
of each present flavour. ``flow/spurix_cls/balance_choose.py`` then takes
the one to three swaps of different stages whose measured effects, added,
give the smallest worst difference, and the next round measures their
result. On A0 (run 96):

=====  ====================================================  =============
Round  Swaps                                                 Worst (ps)
=====  ====================================================  =============
trim   (kept round 1 of the routed trim)                     32.37
1      ``clk_registers_delay11``, ``clk_slice0_stage1``,     28.12
       ``clk_trunk2`` to R
2      ``clk_registers_delay1``, ``clk_trunk6`` to SL        27.42
3      ``clk_registers_delay10``, ``clk_slice0_stage1``,     27.20
       ``clk_trunk7`` to SL
=====  ====================================================  =============

The third round's measure found no swap that lowers 27.20 ps (slice 1 at
-27.2 ps at SS and +27.2 ps at FF), and each round's prediction equalled the
next round's measure to 0.01 ps. B0's trim kept 14.26 ps, within the
stage's target of 26 ps, and the stage took no further swap.

3 The close stage
=================

3.1 Flat hold
-------------

The views' hold checks are scalars, written for one clock edge and one
input slew, and on some paths into and out of the slices they read more
hold than the flat netlist does. ``flow/spurix_cls/flat_repair.tcl`` times
both levels flat from their netlists and extractions, in one session a
corner and mode (func at SS, func at FF, shift at FF, shift at SS, each on
the netlist that the one before left), and repairs each endpoint under
3 ps by swaps, in this order:

1. the top's cells on the worst hold path, from the startpoint on, for
   their slower twins, and the launching register last;
2. the clock buffers ahead of the launching register (up to three, below
   its clock gate), for their slower twins, which launch it later;
3. the clock buffers ahead of the capturing register, for their faster
   twins, which capture it earlier.

A swap stays if the endpoint gains and a setup guard holds: setup at SS in
func mode of at least 10 ps, read in the SS func session itself and
elsewhere from the table that session writes, less twice the hold gained
(a stage's delay grows about twice as much at SS as at FF). A clock swap
also keeps hold at the inputs of the registers that it moves (launch) or
where they launch to (capture) above the margin or where it was.

On B0 the path from ``u_update_front/up_data[4]`` into slice 0 has an R
inverter and an R hold buffer on the top's side: with its SL register
swapped to R it read -1.7 ps at FF, and the register's leaf buffer
(``clkbuf_3_3__f_u_update_front/data_clk``, 11 registers) to R took it to
+1.0 ps. On A0 the balance stage clocks the top's registers later at SS,
and the path from ``g_slice[0].u_slice/rs_tag[1]`` to
``u_result_return/received_result[1]`` read -11.1 ps at SS, with one R hold
buffer on the top's side; three capture buffers to SL
(``clkbuf_leaf_49_clk_regs``, ``clkbuf_4_4__f_clk_regs`` and
``clkbuf_3_2_0_clk_regs``) took it to +5.2 ps, with setup at their
registers' inputs at 16.8 ps or more.

3.2 The stage's results
-----------------------

A0's close stage (run 96): the views' repair at SS swapped 46 cells, the
flat hold repair 24 (7 at SS, 17 at FF, none in shift mode), the restore
none, and the views' repair once more 2. B0's (run 97), with its wider
guard (``TOP_CLOSE_GUARD_b0``): 11 swaps at SS with the views, the flat
repair at FF, 12 swaps given back for setup into slice 5, and 24 more with
the views. The verdicts, on the flow's own extraction:

==============================  ==============================  ==============================
Item                            A0 (run 96)                     B0 (run 97)
==============================  ==============================  ==============================
Flat timing, func, SS           setup +5.5 ps, hold +2.8 ps     setup +18.2 ps, hold +13.8 ps
Flat timing, func, FF           hold +1.4 ps                    hold -5.1 ps (listed miss)
Flat timing, shift, SS / FF     hold +2.8 ps / +1.4 ps          hold +26.7 ps / +3.2 ps
Clock balance, SS / FF          -26.8 ps / +27.3 ps             -13.1 ps / +14.2 ps
Views, SS                       setup +5.1 ps, hold +12.7 ps    setup +2.7 ps, hold +21.0 ps
Views, FF                       hold +2.3 ps                    hold +6.1 ps
Port registers at SS            -39.1 to +41.8 ps               -44.0 to +42.6 ps
==============================  ==============================  ==============================

B0's miss at FF lies on its update data into slice 0: each bit reaches all
six slices from one register and one inverter of ``u_update_front``, the
cells on slice 0's own branch are at R already, and the shared cells carry
the paths into slice 5, which are B0's setup-critical ones at SS. With A0's
guard the repair took those cells to -2.6 ps of setup into slice 5 with
the views (``u_update_front/up_data[21]``), and gave flat hold -4.3 ps at
FF; with B0's it leaves -5.1 ps. The close stage lists it
(``flow/spurix_cls/close_misses_b0.txt``) and ends.

3.3 Checks seen failing
-----------------------

The close stage's verdict runs the project's flat timing and clock balance
checks, whose tests are in the Makefile, and two checks of its own, each
seen failing once on a database that misses:

- ``flow/spurix_cls/close_views.tcl`` on A0's DRC-stage database of run 89
  (``hold_drc_fix.odb``) at SS: ``FAIL close views ss: setup -3.6 ps, hold
  -1.4 ps``, exit status 1; the threshold-voltage stage then repaired
  both.
- ``flow/spurix_cls/port_skew_swap.tcl`` with ``PORT_SKEW_CHECK=1`` on B0's
  threshold-voltage database of run 90: ``FAIL port skew ss: 29 port
  registers outside``, -49.4 to +54.7 ps, exit status 1; on A0's of run 93
  it passes at -39.5 to +41.4 ps.

4 Final stage and GDS
=====================

The final stage and the GDS ran on each close stage's database. The final
stage's reading on its own extraction, with both corners in one session,
was setup -1.8 ps and hold +7.2 ps on A0 (run 96) and setup -9.0 ps and
hold +8.1 ps on B0 (run 97); with both corners loaded, the slices' views
read the slow corner's arrival, and sign-off times each corner alone
(section 5). Cell area is unchanged by the swaps: 3,357.6 um2 (A0) and
3,295.0 um2 (B0).

5 Sign-off
==========

====================  ================================  ================================
Check                 A0 (run 98, on run 96)            B0 (run 99, on run 97)
====================  ================================  ================================
Verdict               SIGNOFF PASS, 29 checks           SIGNOFF PASS, 29 checks
Setup at SS           +5.1 ps                           +2.7 ps
Hold                  +2.3 ps                           +6.1 ps
Clocks                16 of 16 items                    16 of 16 items (port skew was
                                                        54.7 ps at SS on run 92)
DRC, lvs, routing     pass                              pass
Cell area, power      3,357.6 um2, 335.0 mW             3,295.0 um2, 333.8 mW
====================  ================================  ================================

The ``spurix_cls-b0:clocks`` row was taken out of ``signoff/pending``
before run 99.

6 Delay buffers in front of slice 0's inputs (B0)
=================================================

B0's listed miss needs delay on slice 0's own branch of the update data,
which no swap gives. ``flow/spurix_cls/hold_buffer.sh`` lists the slice
inputs whose worst endpoint reads under 0 ps of hold at FF flat
(``hold_buffer_list.tcl``), puts in front of each as many BUFx2 at R as
its shortfall to 3 ps needs at 9 ps each, places them at the pin with
every other cell locked and routes the nets whose pins changed
(``hold_buffer.tcl`` with ``flow/common/eco_reroute.tcl``), and then takes
up the router's markers as the DRC stage after the hold stage does.

On B0's balance database it listed 42 inputs: 41 of slice 0's ``up_data``
(-11.0 ps to -0.3 ps) and ``g_slice[1].u_slice/lk_key[68]`` (-0.4 ps), for
57 buffers. Run 100, a trial in a scratch folder, and the stage itself in
run 101 (``make top-hold-buffer``, four threads) each touched 101 nets and
took the wires off 42; the router's first pass ended at 74 markers, its
later passes at 56, 55, 3, 3 and 0, in 41 and 37 minutes. With no marker
left, the DRC pass handed the database on as it was.

The close stage on the buffered database (run 101) then swapped 11 cells
with the views at SS, 23 for flat hold at FF and 3 with the views once
more, and gave nothing back. Its verdict passed every item: flat timing
setup +14.9 ps and hold +10.6 ps at SS, hold +3.1 ps at FF in both modes;
clock balance -13.0 ps at SS and +14.3 ps at FF; the views' setup +5.3 ps
at SS and hold +6.0 ps at FF; port registers -43.9 to +42.7 ps. The final
stage read setup -9.0 ps and hold +8.2 ps on its own extraction, with both
corners in one session.

Sign-off run 102 on run 101 (``-j 13 --record``): SIGNOFF PASS, all 29 checks; setup +5.3 ps
at SS, hold +6.0 ps, port skew 43.9 ps at SS and 41.4 ps at TT, clock
slew 48.9 ps at TT, DRC, lvs and routing clean, cell area 3,299.2 um2
(4.2 um2 of it the 57 buffers), power 333.8 mW
(``runs/spurix_cls-b0-signoff.txt``). This is B0's signed-off database;
run 97 and its sign-off run 99 stand as the record of the swaps alone.


7 Checks on the final tops
==========================

==============================  ==============================  ==============================
Check                           A0 (runs 96, 98)                B0 (runs 101, 102)
==============================  ==============================  ==============================
``make flat-timing``            pass: setup +5.5 ps at SS;      fails at FF in func mode:
                                hold +2.8 ps at SS, +1.9 ps     hold -0.5 ps (scan_in[2] to
                                at FF, both modes               slice 0's u_event_sender/
                                                                delta[10], SI); setup +5.3 ps
                                                                and hold +21.1 ps at SS; shift
                                                                hold +3.2 ps at FF
``make clock-balance``          pass: -26.8 ps at SS, +27.3     pass: -13.0 ps at SS, +14.3
                                ps at FF (slice 1 both)         ps at FF (slice 1 both)
``make scan-sim``               10 of 10 chains shift           10 of 10 chains shift
``make check-own``              pass: SLVT 3.5%, channels       pass: SLVT 4.8%, channels
                                11.988 um, scan inputs, IR      11.988 um, scan inputs, IR
                                split (top 1.21%, sum 1.64%)    split (top 1.44%, sum 2.35%)
``make handoff-check``          pass                            pass
==============================  ==============================  ==============================

B0's flat timing misses at FF in func mode on one path, from the port
``scan_in[2]`` through the top's input buffer to slice 0's scan input and
``u_event_sender/delta[10]``'s SI, which holds its hold check in func mode
(only its setup check is taken out). The close stage's flat sessions read
that path at +3.1 ps or more. They read the source constraints, whose
port budgets take a register nearest the mean clock arrival as reference,
and in a flat session that mean counts the slices' registers too; the
check reads sign-off's effective constraints, whose reference is
``g_port[1].u_key_port/g_entry[1].key[55]``. The flat timing check
itself (``checks/flat_timing.tcl``), given the source constraints
(``SDC=constraints/spurix_cls_func.sdc``) on sign-off run 102's netlists
and extractions, reads hold +3.1 ps at FF and passes: the miss comes from
how the constraints are resolved, not from the extraction. The mend is
for the close stage to time flat against constraints resolved as
sign-off resolves them, with the views of the top alone.

On run 97's database, before the buffers (sign-off run 99), B0's flat
timing failed at FF in func mode (hold -5.1 ps into slice 0's up_data),
and passed otherwise (setup +5.3 ps and hold +21.0 ps at SS, hold +3.2 ps
at FF in shift mode); its clock balance (-13.1 ps at SS, +14.2 ps at FF),
scan shift simulation (10 of 10) and own checks (SLVT 4.8%, IR split top
1.44%, sum 2.35%) passed.

The hand-offs' manifests name the flow commits ``33ebcfe`` (A0) and
``2ffd72f`` (B0) with record edits uncommitted.

8 Not run
=========

A0 does not run the delay-buffer stage: its flat hold closes by swaps, and
no stage lists A0's slice inputs. Run 100's timing was not read; its
database was not used further. The hand-off made from run 97 (before the
buffers) was made again from run 101, and only the latter was checked. No
``--release`` run was made. The slices were not built or signed off again:
runs 79 to 82 stand.


9 Constraints as sign-off resolves them (runs 103 to 108)
==========================================================

9.1 Cause
---------

B0's last miss (hold -0.5 ps at FF in func mode, from ``scan_in[2]`` to
slice 0's ``u_event_sender/delta[10]`` SI, sign-off run 102) came from the
constraints, not the layout. The source SDC takes every port budget from
the register nearest the mean clock arrival (``at_mean_arrival``). Sign-off
reads it with the slices' views, so the mean counts the top's registers
alone, while the close stage's flat sessions read it with every slice
register in the session and chose another reference. The flat check reads
sign-off's effective SDC and saw the port path 3.6 ps worse than the close
stage did.

``flow/spurix_cls/effective_sdc.tcl`` loads the top as sign-off does (one
corner, the slices' views, the routed extraction with its own divider) and
writes what the timer holds after reading the source SDC. On sign-off run
102's database and extraction its func files at SS and FF are identical to
sign-off's. Its shift files were not, which showed a second fault:

============================  ==================================  ============
Session (B0, run 102, FF,     Registers with no clock on their    Worst hold
shift mode, flat)             active edge                         flat
============================  ==================================  ============
Kit views as they are         17,122 of 28,198                    +3.2 ps
Clock gate's arc mended       0                                   -0.5 ps
============================  ==================================  ============

The kit's clock gate has a falling-only arc from CLK to GCLK with the
condition ``(ENA) + (!ENA * SE)``. With ``test_mode`` held at 1, OpenSTA
takes the condition as met and drops the default arcs, so the registers
behind the 27 gates of the top and 108 of each slice saw a falling edge
alone. Sign-off times with copies of the views in which that condition is
removed; ``flow/common/kit_mend.tcl`` writes the same copies (byte for
byte) from the kit's files, and every flow session that times shift mode
with the test pins held (the flat sessions, the effective-constraint
session and the hand-off views) now reads them. Func mode, with SE low and
ENA free, times the same with either view: the clock balance check on
sign-off run 102 read -13.0 ps at SS and +14.3 ps at FF with both.
With the mended views, the session's shift files at FF on run 102 are
identical to sign-off's as well. ``checks/clock_edges.tcl`` now fails the
flat timing check when a register
sees no clock on its active edge, and ``make test-flat-timing`` runs the
check on the kit's views as they are, where it fails with 17,122 registers.

9.2 Runs
--------

Run 103 (A0) was the close stage on run 96's balance database with the
effective constraints. Its verdict failed flat hold at SS by 5.3 ps in both
modes (``u_result_return/received_result[1]`` from slice 0's
``rs_tag[1]``). The capture clock swaps that had mended it in run 96 were
refused, since on sign-off's constraints they leave 2.6 ps of setup at
``g_port[1].u_key_port/head_table[13]`` against the 10 ps guard (the
repair now logs each refused clock swap with the pin that set its guard).
Run 104 (B0), the close stage on run 101's buffered database, was stopped
after its FF session in func mode: the ``scan_in[2]`` path read -0.5 ps
before any swap and had nothing on the top's side to swap.

Both need delay at the slices' boundary, so the delay-buffer stage now
runs in both revisions. It lists the pins from four flat sessions (func and
shift, SS and FF) on effective constraints, and lists a top register's data
input when its worst path starts inside a slice, and a slice input reached
from a top port under 3 ps (``PORT_BELOW_PS``), since such a path has no
register on the top's side and its budget moves with the reference
register (``scan_in[2]`` read +1.2 ps on B0's balance database). Run 105
(A0) and run 106 (B0) are the delay-buffer stage, its extraction, the close
stage, the final stage and GDS on runs 96's and 97's balance databases,
with the flow of commit ``a03aa2c``. Three earlier starts of B0's buffer
stage were stopped within minutes while the list's rules were changed.

==================================  ==============================  ==============================
Item                                A0 (run 105)                    B0 (run 106)
==================================  ==============================  ==============================
Pins given buffers                  5 (``received_result[1]``,      43 (slice 0's ``up_data`` and
                                    ``[13]``, ``[15]``, ``[19]``,   ``scan_in[2]``, slice 1's
                                    ``[20]``), 5 buffers            ``lk_key[68]``), 58 buffers
Router markers after the stage      0                               0
Swaps: views SS, flat, views SS     46, 4, 0                        11, 18, 3
Flat timing, SS (func and shift)    setup +5.5 ps, hold +2.9 ps     setup +5.3 ps, hold +21.1 ps
Flat timing, FF (func and shift)    hold +1.8 ps                    hold +2.6 ps
Clock balance, SS / FF              -27.0 ps / +27.3 ps             -13.0 ps / +14.3 ps
Views, SS                           setup +5.1 ps, hold +10.2 ps    setup +5.3 ps, hold +21.1 ps
Views, FF                           hold +2.4 ps                    hold +6.0 ps
Port registers at SS                -40.7 to +41.6 ps               -43.9 to +42.7 ps
==================================  ==============================  ==============================

9.3 Sign-off and checks
-----------------------

Runs 107 (A0, on run 105) and 108 (B0, on run 106) are the full sign-off
runs, ``signoff run signoff/spurix_cls.toml -D rev=REV -j 7 --record``,
side by side.

==============================  ==============================  ==============================
Check                           A0 (runs 105, 107)              B0 (runs 106, 108)
==============================  ==============================  ==============================
Sign-off                        SIGNOFF PASS, 29 checks         SIGNOFF PASS, 29 checks
Setup at SS, hold               +5.1 ps, +2.4 ps                +5.3 ps, +6.0 ps
Port skew, clock slew at TT     41.6 ps, 50.1 ps                43.9 ps, 48.9 ps
Cell area, power                3,358.0 um2, 335.0 mW           3,299.2 um2, 333.8 mW
``make flat-timing``            pass: setup +5.5 ps at SS;      pass: setup +5.3 ps at SS;
                                hold +2.9 ps at SS, +1.8 ps     hold +21.1 ps at SS, +2.6 ps
                                at FF, both modes               at FF, both modes
``make clock-balance``          pass: -27.0 ps at SS, +27.3     pass: -13.0 ps at SS, +14.3
                                ps at FF (slice 1 both)         ps at FF (slice 1 both)
``make scan-sim``               10 of 10 chains shift           10 of 10 chains shift
``make check-own``              pass: SLVT 3.5%, channels       pass: SLVT 4.8%, channels
                                11.988 um, scan inputs, IR      11.988 um, scan inputs, IR
                                split (top 1.21%, sum 1.64%)    split (top 1.44%, sum 2.35%)
``make handoff-check``          pass                            pass
==============================  ==============================  ==============================

The flat timing row is taken out of ``signoff/pending``: nothing under it
fails. The hand-offs were made again from runs 105 and 106 with the
mended views, which changes their shift-mode views and constraints.

9.4 Not run
-----------

No ``--release`` run was made. The slices were not built or signed off
again: runs 79 to 82 stand. ``make test-flat-timing`` ran on B0's builds
(each case fails as it must, the new one with 17,122 registers) and not on
A0's; ``make test-check-own`` and ``make test-scan-sim`` were not run
again. The delay-buffer stage's lists at SS
count 18 ps a buffer, an estimate from the R buffer on A0's
``received_result[1]`` path (38.9 ps at SS with its wire), not a
measurement of the buffers placed.
