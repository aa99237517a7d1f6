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

![Routed top, A0, with its six slices, on the earlier 116.1 um slices (run 52)](runs/spurix_cls-a0-routed.png)

![Routed slice, B0](runs/cls_slice-b0-routed.png)

The specification is in `doc/plan.rst`, the ports, registers and cycle
behaviour in `doc/interface.rst`, the review findings in
`doc/design_review.rst` and the integration notes in `doc/integration.rst`.

## Status

The design is being closed again at the outline that the utilization
targets give: the slice is now 110.7 um wide (116.1 um before) and the top
736.1 um. The last full sign-off of all levels (A0 slice run 46, A0 top run
53, B0 slice run 55, all SIGNOFF PASS) was made on the earlier, wider
outline and its records stay in `runs/`; the builds on the new outline are
not all signed off yet.

On the new outline, made from a clean build folder with the flow of commit
`d7ab622` (slice stages unchanged since `e76be4f`):

- **A0 slice** (run 56, sign-off run 65, `runs/cls_slice-a0-signoff.txt`):
  SIGNOFF FAIL on one check, port skew at SS, which stands in
  `signoff/pending`: 60.9 ps against 47.05 ps on two separator registers
  behind a clock gate, at the ends of scan chains 7 and 8. Setup +0.5 ps,
  hold +4.7 ps, die 22,140 um2 (goal at most 22,150 um2), utilization
  46.1%, and every other check passes. The cure, chains that start and end
  only on ungated registers, rebuilds the slice from its stitch stage.
- **B0 slice** (run 58, sign-off run 67, `runs/cls_slice-b0-signoff.txt`):
  SIGNOFF FAIL on one check, the VDD drop, which stands in
  `signoff/pending`: 1.031% against 1% at a clock leaf buffer in the gap
  between the field and mapper bands. Setup +2.3 ps, hold +5.3 ps, its
  pins held to A0's layout (frozen pins, 0 changes), utilization 51.6%
  against 53% (pending: the strip of one twentieth leaves too little
  core), and every other check passes.
- **A0 top** (run 63): placed with the clock gates and the new slices'
  views, with the new clock tree (a trunk and six matched branches, trimmed
  on global routes) and globally routed: setup +1.6 ps and hold +9.1 ps on
  global-route parasitics, 69 hold buffers where the old tree needed 3,029.
  Routed in detail (run 66), it has 47 router markers, and the clock
  balance read flat on its extraction fails: the slice copies' port
  registers clock from 0.4 ps before to 70.3 ps after the top's at SS and
  from 18.1 to 43.2 ps after them at FF, because the branches that the trim
  had evened out on global routes came out 72 ps apart once routed in
  detail (`runs/top_clock_tree.rst`). Its repair and sign-off were not run.
- **B0 top** (run 64): placed, tree built and globally routed (setup
  -5.2 ps, hold +8.6 ps on global routes); not detail-routed.

Figures name their runs; `runs/runs.rst` lists every run and
`runs/signoff.csv` the recorded sign-off figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, slice A0 | WNS >= 0 at 941 ps | +0.5 ps | signoff, run 65 |
| Hold, slice A0 | >= 0 | +4.7 ps at FF | signoff, run 65 |
| Die area, slice A0 | <= 22,150 um2 | 22,140 um2 | signoff goals, run 65 |
| Clock port skew at SS, slice A0 | <= 47.05 ps | 60.9 ps, 2 of 239 over (pending) | signoff clocks, run 65 |
| Setup at SS, slice B0 | WNS >= 0 at 941 ps | +2.3 ps | signoff, run 67 |
| Hold, slice B0 | >= 0 | +5.3 ps at FF | signoff, run 67 |
| Static IR drop, slice A0 / B0 | <= 1.0% | passes / VDD 1.031% (pending) | signoff ir, runs 65, 67 |
| Setup at SS, top A0 | WNS >= 0 | +1.6 ps on global routes (sign-off not run) | run 63 |
| Setup at SS, top B0 | WNS >= 0 | -5.2 ps on global routes (sign-off not run) | run 64 |
| Lookups per cycle, four ports to four slices | >= 3.99 | 4.000 | bench `workload` |
| Key-to-result latency | <= 22 cycles | 19 | bench `workload` |
| Slice utilization A0 / B0 | 46% / 53% | 46.1% / 51.6% (pending) | `make check-own`, runs 56, 58 |
| SLVT share, slice A0 / slice B0 | <= 25% | 20.7% / 20.6% | `make check-own`, runs 56, 58 |
| Channels between slices | <= 12 um | 11.988 um (floorplan of run 63) | run 63 |
| Clock balance, top to each slice copy, SS / FF | within 30 ps | on global routes, means: -16.1 ps / +13.6 ps (A0), -8.6 / +5.0 ps (B0); routed A0: -0.4 to +70.3 ps / +18.1 to +43.2 ps, fails | runs 63, 64 |
| Hold buffers in the top, tree and global-route stages | fewer than on the old tree | 69 (old tree: 3,029) | runs 42, 63 |
| Clock gates in the top | the specification asks for clock gating | 27 ICGs, 1,378 of 2,884 flops | runs 63, 64 |
| Flat timing | WNS >= 0 | not run on the new outline (last: setup -47.3 ps at SS, runs 46 and 53) | pending |
| Cells, slice / top | estimate 25,000 / 14,000 | 25,812 / 14,646 at synthesis | runs 28, 63 |
| Bench coverage, lines / branches | >= 90% | 100% / 100% | signoff coverage, runs 65, 67 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 20 of 20 | signoff mutants, run 65 |
| Scan chains, final slices A0 / B0 | every chain shifts | 10 of 10 / 10 of 10 | `make scan-sim`, runs 56, 58 |

Closed: the specification, reference model and testbench (design, bench,
coverage and mutants pass at both levels, also with the top's clock
gates), the handover proof and the four-state reset check on the gated RTL,
the A0 slice at 46.1% through GDS, views and sign-off apart from its one
pending item, its own checks and scan shift simulation, the slice views'
input slew limit (120 ps, `max_transition` on every data pin), the hold
guard that now holds the slices' pins, slack on extracted wires in the
final stage, the repeater search by function in the skew stage, the marker
move derived from the marker in the DRC stage, and the own clock-balance
check (`make clock-balance`, seen to fail on the last wide build).

Open, with their causes in `signoff/pending`, `runs/` and the design
review (section 1.1): the A0 slice's port skew (scan chain ends on gated
registers; the stitch stage is mended, the slices not yet rebuilt from
it); the B0 slice's VDD drop; B0's utilization (52% against 53% with a strip of one
twentieth, specification section 7.1); the tops of both revisions after
global route (the A0 top's 47 router markers, repair, GDS and sign-off);
flat timing; the clock balance on the routed top, which needs a trim on
the extracted wires; the clock's corner split, since no delay
element falls as little from SS to FF as the gap does (specification,
section 9); on-chip variation on the uncommon clock path between the levels
(review finding R23); the reduction of the cell area that grows after
synthesis, which was not worked on.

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
    make top-gds REV=a0          # the top's tree, routing and GDS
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
    make clock-balance REV=a0                # top's and each slice copy's port registers, flat at SS and FF (test-clock-balance on bad inputs)
