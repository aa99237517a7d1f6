# Spurix-CLS

Spurix-CLS is the packet classifier of an 800G DPU. It takes up to four
120-bit keys per cycle, steers each to the lookup slice that holds its ACL
table, and returns a 29-bit result (tag, rule, action, hit) on the port that
sent the key, 19 cycles later. Six hardened slices (`cls_slice`, 11 SRAMs
each) sit side by side in a bar, and the top (`spurix_cls`) holds the key
ports, the table map and crossbar, the update and ring front ends and the
result return in the leg of an L-shaped outline. The design is built in
ASAP7 at a 941 ps core clock (1.0627 GHz) at SS, in two revisions, A0 and B0.

![Routed slice, A0, M3 to M6](runs/cls_slice-a0-routed.png)

![Routed top, A0, with its six slices, signed off (run 105, sign-off run 107)](runs/spurix_cls-a0-routed.png)

![Routed top, B0, with its six slices, signed off (run 106, sign-off run 108)](runs/spurix_cls-b0-routed.png)

![Routed slice, B0](runs/cls_slice-b0-routed.png)

The specification is in `doc/plan.rst`, the ports, registers and cycle
behaviour in `doc/interface.rst`, the review findings in
`doc/design_review.rst` and the integration notes in `doc/integration.rst`.

## Status

Both levels of both revisions were built from synthesis on the current RTL
(runs 79 to 90). The tops then took three stages on their routed databases
(`runs/top_close.rst`): the port registers' clock arrivals and the slices'
clock balance (`make top-balance`), delay buffers where hold across the
slices' boundary misses flat and no swap can mend it (`make
top-hold-buffer`), and setup and hold with the views and hold on the flat
netlist (`make top-close`). Every flat session of these stages times
against the constraints as sign-off resolves them, and shift mode through
the clock gates as sign-off times it. Both tops were signed off again with
`--record`: A0 in run 107 and B0 in run 108.

Figures below come from the flow of commit `a03aa2c` (tops, runs 105 and
106, their sign-off runs 107 and 108 and the checks on them) and of
`de9f4cb` (slices rebuilt from synthesis, runs 79 to 82, with the slice
stages of `719d4b1`):

- **A0 slice** (run 79, sign-off run 81, `runs/cls_slice-a0-signoff.txt`):
  SIGNOFF PASS, with the figures of runs 69 and 71, which this build
  repeats. Setup +1.0 ps at SS, hold +3.2 ps at FF, port skew 16.8 ps,
  worst drop 0.43%, die 22,140 um2 (goal at most 22,150 um2). Its own
  utilization check fails: 45.1% against 46% +/- 0.5 (pending).
- **B0 slice** (run 80, sign-off run 82, `runs/cls_slice-b0-signoff.txt`):
  SIGNOFF PASS, its pins held to A0's layout. Setup +0.9 ps, hold +6.5 ps,
  port skew 12.1 ps, worst drop 0.90%. Utilization 51.1% against 53%
  (pending: the strip of one twentieth leaves too little core).
- **A0 top** (run 105, sign-off run 107, `runs/spurix_cls-a0-signoff.txt`):
  SIGNOFF PASS, all 29 checks. Setup +5.1 ps at SS, hold +2.4 ps, port
  skew 41.6 ps at SS and clock slew 50.1 ps at TT within their limits,
  DRC, lvs and routing clean, cell area 3,358.0 um2 (with 5 delay buffers
  before `u_result_return`), power 335.0 mW. Flat timing passes in both
  modes at SS and FF (setup +5.5 ps, hold +2.9 ps at SS and +1.8 ps at
  FF), the clock balance passes (slice 1 at -27.0 ps at SS and +27.3 ps
  at FF, limit 30 ps), and the scan shift simulation (10 of 10 chains) and
  the own checks pass.
- **B0 top** (run 106, sign-off run 108, `runs/spurix_cls-b0-signoff.txt`):
  SIGNOFF PASS, all 29 checks. Setup +5.3 ps at SS, hold +6.0 ps, port
  skew 43.9 ps at SS and clock slew 48.9 ps at TT within their limits,
  DRC, lvs and routing clean, cell area 3,299.2 um2 (with 58 delay buffers
  before slice 0's update data and scan input and slice 1's `lk_key[68]`),
  power 333.8 mW. Flat timing passes in both modes at SS and FF (setup
  +5.3 ps, hold +21.1 ps at SS and +2.6 ps at FF), the clock balance
  passes (slice 1 at -13.0 ps at SS and +14.3 ps at FF), and the scan
  shift simulation (10 of 10 chains) and the own checks pass.

Figures name their runs; `runs/runs.rst` lists every run and
`runs/signoff.csv` the recorded sign-off figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, slice A0 / B0 | WNS >= 0 at 941 ps | +1.0 ps / +0.9 ps | signoff, runs 81, 82 (71, 72 the same) |
| Hold, slice A0 / B0 | >= 0 | +3.2 ps / +6.5 ps at FF | signoff, runs 81, 82 |
| Die area, slice A0 | <= 22,150 um2 | 22,140 um2 | signoff goals, run 81 |
| Clock port skew at SS, slice A0 / B0 | <= 47.05 ps | 16.8 ps / 12.1 ps | signoff clocks, runs 81, 82 |
| Static IR drop, slice A0 / B0 | <= 1.0% | 0.43% / 0.90% | signoff ir, runs 81, 82 |
| Setup at SS, top A0 / B0 | WNS >= 0 | +5.1 ps / +5.3 ps | signoff slack, runs 107, 108 |
| Hold, top A0 / B0 | >= 0 | +2.4 ps / +6.0 ps | signoff slack, runs 107, 108 |
| Clock port skew and clock slew, top A0 / B0 | <= 47.05 ps, <= 60 ps at TT | both pass in both (port skew at SS 41.6 ps / 43.9 ps, clock slew at TT 50.1 ps / 48.9 ps) | signoff clocks, runs 107, 108 |
| Lookups per cycle, four ports to four slices | >= 3.99 | 4.000 | bench `workload` |
| Key-to-result latency | <= 22 cycles | 19 | bench `workload` |
| Slice utilization A0 / B0 | 46% / 53% | 45.1% / 51.1% (both pending) | `make check-own`, runs 79, 80 |
| SLVT share, slice A0 / slice B0 | <= 25% | 21.0% / 21.0% | `make check-own`, runs 79, 80 |
| SLVT share, top A0 / B0 | <= 25% | 3.5% / 4.8% | `make check-own`, runs 105, 106 |
| Static IR drop split, top A0 / B0 | top <= 2.0%, slice and top <= 3.0% | top 1.21% / 1.44%, sum 1.64% / 2.35% | `make check-own`, on runs 107, 108 with 81, 82 |
| Channels between slices | <= 12 um | 11.988 um (floorplan of run 63) | run 63 |
| Clock balance, top to each slice copy, SS and FF | within 30 ps | A0 -27.0 ps at SS, +27.3 ps at FF; B0 -13.0 ps at SS, +14.3 ps at FF | `make clock-balance`, on runs 107, 108 |
| Clock gates in the top | the specification asks for clock gating | 27 ICGs, 1,378 of 2,884 flops | runs 63, 64 |
| Flat timing | WNS >= 0 | A0: setup +5.5 ps at SS, hold +2.9 ps at SS and +1.8 ps at FF; B0: setup +5.3 ps at SS, hold +21.1 ps at SS and +2.6 ps at FF; both modes | `make flat-timing`, on runs 107, 108 |
| Cells, slice / top | estimate 25,000 / 14,000 | 25,812 / 14,530 at synthesis | runs 79, 83 |
| Bench coverage, lines / branches | >= 90% | 100% / 100% | signoff coverage, runs 81, 82 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 20 of 20 | signoff mutants, run 81 |
| Scan chains, final slices A0 / B0, final tops A0 / B0 | every chain shifts | 10 of 10 / 10 of 10, 10 of 10 / 10 of 10 | `make scan-sim`, runs 79, 80, 105, 106 |

Closed: the specification, reference model and testbench (design, bench,
coverage and mutants pass at both levels, also with the top's clock gates
and the ports' ready mend, whose bench test `reset_ports` fails on the
earlier RTL), the handover proof and the four-state reset check on the
current RTL, both slices at the 110.7 um outline through GDS, views and
sign-off (rebuilt from synthesis and signed off again, runs 79 to 82),
their scan shift simulation, the slice views' input slew limit (120 ps,
`max_transition` on every data pin), the hold guard that holds the slices'
pins, slack on extracted wires in the final stage, the own clock-balance
check (`make clock-balance`), the clock trim on the routed wires and its
repeat after the last change to either tree (`make top-balance`), the slice
abstract as the tops read it, both tops' sign-off (runs 107 and 108,
SIGNOFF PASS), their flat timing in both modes at SS and FF and their clock
balance, the scan shift simulation and the own checks of both final tops,
and the tops' hand-offs (`make handoff`, passing `make handoff-check`: the
abstract leaves the notch free and states the L, and the shift views carry
the scan arcs).

Open, with their causes in `signoff/pending`, `runs/` and the design
review (section 1.1): the slices' utilization (A0 45.1%, B0 51.1%
against 53% with a strip of one twentieth, specification section 7.1); the
clock's corner split, since no delay element falls as little from SS to FF
as the gap does (specification, section 9), which leaves A0's balance at
-27.0 ps at SS and +27.3 ps at FF; on-chip variation on the
uncommon clock path between the levels (review finding R23), which the
port budgets pay in full because OpenSTA takes no clock reconvergence
pessimism off a reference pin's clock path (62.5 ps at FF on the A0 top);
the cell area that grows after synthesis, mostly hold buffers on shift
paths (`runs/slice_outline.rst`, section 4), which was not reduced; the
hold repair's legalization and the DRC stage's moves, which shift placed
cells around their buffers (522 on A0's top in its hold stage); and
release 1.0, which waits for the open items above, since a `--release`
run allows none.

Every change to a layout is a stage of this flow and runs on every build;
the tree holds no ECO script or metal patch kept apart from it.

### RTL freeze

The RTL and the SRAM models are frozen at commit `5b0ca3a`. A later change to
`rtl/` or `models/` needs a reason from a report, a review finding or a
failing test, named in its commit. Changes since the freeze:

- The eight-entry count arrays (`group_count_2` in `cls_mapper`,
  `group_count` in `cls_field_search`) are packed. Reason: the `rtl` check of
  the slice's sign-off run found 34 registers that differ from the RTL.
  Synthesis had inferred these arrays as memories and mapped each into two
  wide words, whose bit names no longer matched the RTL's entries. The
  function is unchanged; the bench, coverage and mutant runs, the four-state
  check and the handover proof passed again on the changed RTL.
- The top's wide enabled registers are clocked through `cls_clock_gate`,
  with the test pin on `test_mode` as in the slice: the key port and update
  buffer entries, `up_data` and the table map entries, 1,378 flops behind 27
  gates. The top had no clock gate before. Reason: the top's synthesis
  report (`runs/top_clock_gates.rst`) showed these registers clocked in every
  cycle and held through recirculating multiplexers. The synthesized top
  falls from 18,057 to 14,646 cells and from 2,248.6 to 1,966.6 um2 of cell
  area, with the flop count unchanged. The ports behave as before, and the
  bench, coverage and mutant runs at both levels, the four-state check and
  the handover proof passed again on the changed RTL. The groups left
  ungated, with their reasons, are in the specification, section 9.1.
- `key_ready` and `upd_ready` are also cleared from the reset pipeline's
  stage ahead of the ports' reset (`rst_ahead`, the copy sent to the
  slices), so they are low in the cycle that ends at the first edge at which
  the logic behind the ports is reset (A6, interface section 6.1). Reason:
  the bench test `reset_ports` failed, because every open port took a key,
  and the update port a beat, at A6 of each core reset, which the reset then
  lost. Release timing is unchanged. The bench, coverage and mutants of the
  top, the four-state check and the handover proof passed again on the
  changed RTL.

## Tools

The flow needs the installed `signoff` command, which is the project's
sign-off, OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog and KLayout, all with the ASAP7
platform of ORFS.

## Building and testing

The test command is `make ci` (run by `.ci/run`). It runs `signoff` on both
levels for lock, design, bench, coverage and mutants, the slice flow through
global placement and scan stitching with its constraint and floorplan checks,
the early sign-off run of each level, the handover proof (`make formal`) and
the four-state reset check (`make xprop`), each with its bad input, and the
clock balance check on its small cases (`make test-clock-balance`). The scan
shift simulation (`make scan-sim`) and the own checks are not run in CI.

`make signoff` rebuilds both levels from the sources to GDS and runs
`signoff` on each, slice first, then the scan shift simulation, the own
checks, the four-state check, flat timing and the clock balance. It takes
hours and runs outside CI.

Stages run by level and revision, each saving a database under
`build/LEVEL-REV/`:

    make slice-place REV=a0      # synthesis to detailed placement, reports, floorplan check
    make slice-gds REV=a0        # clock tree, routing, fill and GDS of the slice
    make slice-abstract REV=a0   # the slice's LEF and SS, FF and TT views from its final database
    make top-place REV=a0        # the top, with the placed slice's views
    make top-route-trim REV=a0   # the top's tree, routing, and the clock trimmed flat on its extraction
    make top-balance REV=a0      # port skew and the slices' clock balance, the last change to either tree
    make top-hold-buffer REV=a0  # delay buffers where hold across the slices' boundary misses flat
    make top-close REV=a0        # the top's last timing stage: setup and hold, views and flat, by swaps
    make top-gds REV=a0          # the top's repair, fill and GDS
    make handoff REV=a0          # hand-off views of both levels from their final databases
    make handoff-check REV=a0    # the top's abstract (notch free, L stated) and shift views of a hand-off
    make test-handoff-check REV=a0   # the hand-off check on its bad inputs, from the top's latest database
    make signoff REV=a0          # every level to GDS, then sign-off and the own checks
    make test-flow-check         # the floorplan check on a bad input
    make scan-sim LEVEL=cls_slice REV=a0   # shift through every chain of a level (or spurix_cls)
    make test-scan-sim           # the shift simulation on a slice with a broken chain

A stage reruns only when the content of its inputs changes. `build/` is
never committed.

## Own checks

The plan's targets that `signoff` does not measure are held by the checks in
`checks/`. Each reads a level's database (`ODB`, by default the final one once
it exists, else the placed one), prints its figure and ends in PASS or FAIL.
The IR split reads the `signoff` runs of both levels under `build/signoff/`.
The scan-input check is the proof behind the top's one false path (the
setup check from the scan inputs in functional mode): at each level the
scan inputs reach only SI pins and the slices' scan inputs, and scan_en
reaches every scan enable without inversion.

    make check-own LEVEL=cls_slice REV=a0    # slice utilization, SLVT share, scan inputs
    make check-own LEVEL=spurix_cls REV=a0   # top SLVT share, channels, IR drop split, scan inputs
    make test-check-own                      # each own check on its bad input
    make flat-timing REV=a0                  # top and slices timed flat from both sign-off runs (test-flat-timing on bad inputs)

The flat sessions read the kit's sequential views with the clock gate's
falling-arc condition removed, as sign-off reads them
(`flow/common/kit_mend.tcl`). With the kit's views as they are, shift
mode's `test_mode` at 1 lets no rising edge through the gates, and the flat
check fails on it (17,122 registers of the B0 top with no clock on their
active edge).
    make clock-balance REV=a0                # top's and each slice copy's port registers, flat at SS and FF (test-clock-balance on bad inputs)
