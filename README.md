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

![Routed top, A0, with its six slices](runs/spurix_cls-a0-routed.png)

![Routed slice, B0](runs/cls_slice-b0-routed.png)

The specification is in `doc/plan.rst`, the ports, registers and cycle
behaviour in `doc/interface.rst`, the review findings in
`doc/design_review.rst` and the integration notes in `doc/integration.rst`.

## Status

Both levels of A0 are **signed off** by the `signoff` command (SIGNOFF
PASS); the design as a whole is not yet, because flat timing across the
hierarchy fails and the B0 top is not built; the B0 slice is signed off
too. Both levels of A0 have been routed
to GDS by `make`, the top last on the flow of commit `5347fc8` (runs 51 and
52). The A0 slice (run 44: run 34's routed slice through a hold stage at FF
alone that leaves the endpoints short of setup at SS without margin) ends
its full `signoff` run (run 46, `runs/cls_slice-a0-signoff.txt`) in
**SIGNOFF PASS**: setup +7.7 ps at SS, hold +3.2 ps at FF. The A0 top (run
52: run 50's routed top, whose key-port registers' clock branch lost the two
repeaters of the clock-net repair and its tree buffer moved to its leaves,
then a setup stage at SS alone and a hold stage at FF alone) ends its full
`signoff` run (run 53, `runs/spurix_cls-a0-signoff.txt`) in **SIGNOFF
PASS**: setup +5.4 ps at SS, hold +6.7 ps at FF, port skew 42.6 ps at SS
against 47.05 ps, and every other check passes. Flat timing across the
hierarchy fails on setup at SS alone (-47.3 ps; hold +2.9 ps at FF, and
shift passes): the slice views' checks are single values for a sharp edge
at the pin, while the top drives many slice pins with slow slews (267 ps
at the worst path's pin) (`runs/top_route.rst`, section 18). It has a row
in `signoff/pending`. The
B0 slice (run 54, from its own floorplan through the same stages) ends its
full `signoff` run (run 55, `runs/cls_slice-b0-signoff.txt`) in **SIGNOFF
PASS**: setup +5.3 ps at SS, hold +6.8 ps at FF. The B0 top was placed on
an earlier flow (run 7) and has not been built on these views. The RTL is
frozen at commit `5b0ca3a` (see below).

Sign-off figures come from the slice's run 46 with the flow of commit
`122ba57`, the top's run 53 with that of `5347fc8` and the B0 slice's run
55 with the slice stages of `cfd61c7` (all recorded in
`runs/signoff.csv`; each level's own checks and scan simulation on the same
build), flat timing from sign-off runs 46 and 53, placement and routing figures from the runs
named in `runs/runs.rst`, and bench figures from the bench of commit
`5d98ab2`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, slice A0 | WNS >= 0 at 941 ps | +7.7 ps | signoff, run 46 |
| Hold, slice A0 | >= 0 | +3.2 ps at FF | signoff, run 46 |
| Setup at SS, top A0 | WNS >= 0 | +5.4 ps | signoff, run 53 |
| Hold, top A0 | >= 0 | +6.7 ps at FF | signoff, run 53 |
| Setup at SS, slice B0 | WNS >= 0 at 941 ps | +5.3 ps | signoff, run 55 |
| Hold, slice B0 | >= 0 | +6.8 ps at FF | signoff, run 55 |
| Setup at SS, top B0 | WNS >= 0 | +37.2 ps placed, ideal clocks (not built since) | run 7 |
| Lookups per cycle, four ports to four slices | >= 3.99 | 4.000 | bench `workload` |
| Key-to-result latency | <= 22 cycles | 19 | bench `workload` |
| Slice utilization A0 / B0 | 46% / 53% | 41.4% / 45.4% routed (cells over core less macros) | `make check-own`, runs 44, 54 |
| SLVT share, slice A0 / top A0 / slice B0 | <= 25% | 20.1% / 2.2% / 20.9% routed | `make check-own`, runs 44, 52, 54 |
| Channels between slices | <= 12 um | 11.964 um | `make check-own`, run 52 |
| Static IR drop, slice / top | 1.0% / 2.0% | passes / passes | signoff ir, runs 46, 53 |
| IR drop, slice and top together | 3.0% | VDD 1.90%, VSS 1.64% (slice 0.56%, top 1.34%) | `make check-own LEVEL=spurix_cls`, runs 46, 53 |
| Clock slew at TT, slice / top | <= 60 ps | passes / 38.6 ps | signoff clocks, runs 46, 53 |
| Clock port skew at SS, slice / top | <= 47.05 ps | passes / 42.6 ps (0 of 1463 over) | signoff clocks, runs 46, 53 |
| Slew, slice / top | <= 320 ps | passes / passes | signoff electrical, runs 46, 53 |
| DRC and LVS, slice | clean | drc 0 (stock markers aside), lvs pass | signoff, run 46 |
| DRC and LVS, top | clean | drc 0 (stock markers aside), lvs pass | signoff, run 53 |
| Router markers, slice / top | 0 | 0 / 0 | runs 46, 53 |
| Flat timing, func at SS / func at FF and shift | WNS >= 0 | setup -47.3 ps, hold +23.7 ps / pass (hold +2.9 ps at FF) | `make flat-timing`, runs 46, 53 |
| Clock balance, top to each slice copy, SS / FF | within 30 ps | -144.5 to +26.5 ps / -113.9 to +12.7 ps, fails | `make clock-balance`, runs 46, 53 |
| Cells, slice / top | estimate 25,000 / 14,000 | 25,812 / 18,051 at synthesis | runs 28, 31 |
| Bench coverage, lines / branches | >= 90% | 100% / 100% | signoff coverage |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 20 of 20 at both levels | signoff mutants |
| Scan chains, final netlists of slice and top (A0), slice (B0) | every chain shifts | 10 of 10 at each | `make scan-sim`, runs 44, 52, 54 |

Closed: the specification, reference model and testbench (design, bench,
coverage and mutants pass at both levels), placement of both levels in both
revisions, clock trees, routing, fill and GDS of both levels in A0; the full
sign-off of both levels of A0 (SIGNOFF PASS, slice run 46 and top run 53);
the B0 slice's tree, routing, repair, GDS, views and full sign-off (SIGNOFF
PASS, run 55);
the handover proof, the four-state reset check, the scan shift simulation
of both levels' final netlists (10 of 10 chains, runs 44 and 52, and the B0
slice's, run 54), the own
utilization, SLVT, channel and IR-split checks, and the scan-input proof
behind the top's functional false paths.

Open: the item in `signoff/pending`, flat timing's setup at SS. The slice
views' setup and hold checks hold for a sharp edge at the pin, and the top
drives 445 of the 1494 slice input pins with over 100 ps of slew at SS. The
cure, a slew limit on the slice pins in the top's repair with the SS view
written for it, changes the inputs of the top's tree and routing stages,
and was not made in this build. The top's registers are also out of balance
with the slices' on the routed top, where the tree stage's estimate had
balanced them within 1 ps (the delay chain's elements read 90 to 100 ps
each at SS on their routed wires). Timed flat, the slice copies' port
registers clock between 144.5 ps before and 26.5 ps after the top's at SS,
because the clock reaches the six slice pins between 510.9 and 669.5 ps;
the paths between the levels carry it within their slack. The
B0 top's placement on the B0 slice's views, tree, routing and sign-off are
still to come. The port registers' skew is
measured by the `signoff` command's clocks check, so no own script repeats
it.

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
