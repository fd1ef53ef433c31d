# Zippeite-TOE congestion-control subsystem

The congestion-control subsystem of a TCP load-test ASIC turns parsed ACK
descriptors from two 400GbE receive ports into send allowances for 4,096
emulated client connections. It is built in ASAP7 at 937.5 MHz as one top
level, `cc_top`, holding a spine and eight placed copies of one hardened
slice, `cc_slice`, with six SRAMs a slice (48 in all). The behaviour follows
RFC 5681, RFC 6298 and RFC 6675 in fixed point.

![Placed slice: macros grey, units in colour, pins red](runs/slice_place_2.png)

The specification is `doc/spec.rst`, the ports, formats and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the
slice port budgets in `doc/budgets.rst` and the review findings with the tests
that cover them in `doc/design_review.rst`. The Python reference model is
`model/cc_model.py`.

## Targets and results

Each figure names the run that made it. Bench figures come from
`signoff run ... --only lock,design,bench,mutants` at the commit given.
Placement figures are at the SS corner with placement parasitics and ideal
clocks (records in `runs/`).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Slice rate (`bench_slice_ack_rate_mps`) | at least 468 M/s | 468.74 | cc_slice bench, workload | c525d9f |
| Slice port-to-port latency | at most 20 cycles | 16 | cc_slice bench, latency | c525d9f |
| Same-connection re-read | at most 16 cycles | 12 | cc_slice bench, reread | c525d9f |
| Top rate, both ports (`bench_ack_rate_mps`) | at least 1,190 M/s | 1,846.1 | cc_top bench, workload | 9e5c702 |
| Ingress pin to egress pin latency | at most 27 cycles | 22 | cc_top bench, latency | 9e5c702 |
| One row 3 slice alone (design review R2) | at least 468 M/s | 468.7 | cc_top bench, row3_rate | 9e5c702 |
| Mutants caught, slice (all / control) | 85% / 70% | 93.3% / 95% | cc_slice mutants | c525d9f |
| Mutants caught, top (all / control) | 85% / 70% | 93.3% / 80% | cc_top mutants | 9e5c702 |
| Slice cells | planned 26,000 | 35,780 synthesised | slice_place_2 | c525d9f |
| Slice setup at placement, SS | no worse than -53 ps | -41.8 ps | slice_place_2 | c525d9f |
| Slice SLVT share | at most 32% | 2.9% | slice_place_2 | c525d9f |
| Slice utilisation | 53% at the start | 51.8% (core 140.6 x 175.2 um) | slice_place_2 | c525d9f |
| Top cells, own logic | planned 17,000 | 36,478 synthesised | top_station | 54d2497 |
| Top setup at placement, SS | no worse than -53 ps | -1.0 ps | top_station | 54d2497 |
| Top hold at placement, SS / FF | not negative | +31.0 / +10.1 ps | top_station | 54d2497 |
| Top SLVT share | at most 32% | 0.5% | top_station | 54d2497 |
| Row stations beside their rows | floorplan check | 6,396 passed, 0 failed | top_station | 54d2497 |

## Test command

    make test

`make test` is what CI runs (`.ci/run`, which also reports the count of
passed steps). It runs the reference-model tests (pytest), the four-state
reset check (Icarus on the Yosys-elaborated RTL, `scripts/xcheck.sh`),
`signoff run --only lock,design,bench,mutants` on both levels, the slice flow
through global placement with its checks (`make ci-slice`: unconstrained
endpoints, SDC names that match nothing, macro legality, open supplies, and
the floorplan and scan targets in `scripts/check_floorplan.py`), and
`signoff run --early` on the placed slice and on the synthesised top.

The project needs the tools installed on this machine: the `signoff`
command, which is the project's sign-off, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, Python 3 with pytest, and the ASAP7 platform in
`$FLOW_HOME`. Only SIGNOFF PASS from a whole `signoff run` counts as signed
off.

The flow is driven by make, one stage a target, each stage rerunning when
the content of its inputs changes: `make report` places the slice
(`build/cc_slice/`), `make top` places the top (`build/cc_top/`, from the
slice's views). `build/` is a working folder and is not committed.

## Status

Both levels are placed at full size (eight slices, 48 SRAMs) and meet setup
at the slow corner with placement parasitics. Nothing is signed off: no
whole `signoff run` has been made, because no layout is routed yet.

Closed so far:

- Specification, interfaces, integration notes, review table, reference model.
- RTL of every unit of both levels, with the slice and top testbenches passing
  `signoff run --only lock,design,bench,mutants`.
- Placement of the slice (`runs/slice_place_2.rst`) and of the top
  (`runs/cc_top/top_station.rst`) within 5% of the period, with every row
  station beside its row.

Open:

- The slice synthesises to 35,780 cells and the top to 36,478, against the
  planned 26,000 and 17,000 (within the sign-off size limits). The slice core
  is 140.6 um wide against the planned 120 um.
- Timing-driven global placement of the top stops with RSZ-2008 and is off.
- Clock trees, routing, GDS, views for hand-off, flat timing and the full
  `signoff run` of each level are not done yet.
- Mutants that survive the draw while the bars pass: in the slice, a divider
  candidate-sum bit (`cc_divider.sv:102`), a lost-bound scan count bit
  (`cc_scoreboard.sv:166`) and the output queue's write pointer bit 1
  (`cc_output.sv:56`); at the top, `wb_valid` stuck at 1 in the context write
  data and one clause of the ingress hold, which the top bench's author found
  unobservable at the outputs, and four in the control draw. None has a better
  test yet.
