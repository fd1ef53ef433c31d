# Zippeite-TOE congestion-control subsystem

The congestion-control subsystem of a TCP load-test ASIC turns parsed ACK
descriptors from two 400GbE receive ports into send allowances for 4,096
emulated client connections. It is built in ASAP7 at 937.5 MHz as one top
level, `cc_top`, holding a spine and eight placed copies of one hardened
slice, `cc_slice`, with six SRAMs a slice (48 in all). The behaviour follows
RFC 5681, RFC 6298 and RFC 6675 in fixed point.

![Routed slice: macros grey, units in colour, pins red](runs/slice_route_3.png)

![Routed top of run top_spine60: slices light grey, fill dark grey, units in colour](runs/cc_top/top_spine60.png)

The specification is `doc/spec.rst`, the ports, formats and registers are in
`doc/interface.rst`, the integration notes in `doc/integration.rst`, the
slice port budgets in `doc/budgets.rst` and the review findings with the tests
that cover them in `doc/design_review.rst`. The Python reference model is
`model/cc_model.py`.

## Targets and results

Each figure names the run that made it. Bench and mutant figures come from
`signoff run ... --only lock,design,bench,coverage,mutants`; slice layout
figures come from the whole `signoff run signoff/cc_slice.toml` on the
layout of run `slice_route_3` (extracted parasitics, propagated clocks,
every mode at SS, TT and FF). Records are in `runs/`.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Slice rate (`bench_slice_ack_rate_mps`) | at least 468 M/s | 468.74 | cc_slice bench, workload | 4353ec2 |
| Slice port-to-port latency | at most 20 cycles | 16 | cc_slice bench, latency | 4353ec2 |
| Same-connection re-read | at most 16 cycles | 12 | cc_slice bench, reread | 4353ec2 |
| Top rate, both ports (`bench_ack_rate_mps`) | at least 1,190 M/s | 1,846.1 | cc_top bench, workload | 48c9188 |
| Ingress pin to egress pin latency | at most 27 cycles | 22 | cc_top bench, latency | 48c9188 |
| One row 3 slice alone (design review R2) | at least 468 M/s | 468.7 | cc_top bench, row3_rate | 48c9188 |
| Mutants caught, slice (all / control) | 85% / 70% | 96.7% / 95% | cc_slice mutants | 4353ec2 |
| Mutants caught, top (all / control) | 85% / 70% | 93.3% / 100% | cc_top mutants | 48c9188 |
| Coverage, slice (lines / branches) | 90% / 90% | 100% / 98.8% | cc_slice coverage | 68343c9 |
| Coverage, top (lines / branches) | 90% / 90% | 99.9% / 98.9% | cc_top coverage | 68343c9 |
| Slice cells | planned 26,000 | 37,868 synthesised | slice_route_3 | c4f789d |
| Slice setup, all modes and corners | not negative | +10.0 ps | slice_route_3 sign-off | c4f789d |
| Slice hold, all modes and corners | not negative | +10.0 ps | slice_route_3 sign-off | c4f789d |
| Slice router markers | none | 0 | slice_route_3 sign-off | c4f789d |
| Slice power, TT workload | recorded | 42.9 mW | slice_route_3 sign-off | c4f789d |
| Slice SLVT share | at most 32% | 0.49% | slice_route_3, `make targets` | a274a96 |
| Slice utilisation at the start | 53% | 51.5% (core 142.8 x 175.2 um) | slice_route_3, `make targets` | a274a96 |
| Slice clock slew | recorded | 129.9 ps | slice_route_3, `make targets` | a274a96 |
| Slice scan shift | every chain | 8 chains, 7,573 flops, pass | slice_route_3, `make scan-slice` | a274a96 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | slice_route_3 sign-off | a274a96 |
| Top cells, own logic | planned 17,000 | 35,863 synthesised | top_route_2 | c4f789d |
| Top global routing overflow | none | 0 (60 um spine) | top_route_2 | c4f789d |
| Top detailed routing | no marker | 2,272 at pass 35 (300 at pass 34), still running at landing | top_route_2 | c4f789d |
| Top setup, extracted, SS | not negative | -141.0 ps | top_spine60 sign-off preview | c4f789d, scratch |
| Top hold, extracted, SS / FF | not negative | -47.1 / -63.7 ps | top_spine60 sign-off preview | c4f789d, scratch |
| Clock spread at the eight slices | at most 30 ps | 54.6 ps SS / 60.4 ps FF | top_spine60, `make target-clock-ports` on its extracted SPEF | c4f789d, scratch |
| Top sign-off | SIGNOFF PASS | not run on a recorded top; preview on top_spine60 lists the misses | top_spine60 | c4f789d, scratch |

## Test command

    make test

`make test` is what CI runs (`.ci/run`, which also reports the count of
passed steps). It runs the reference-model tests (pytest), the four-state
reset check (Icarus on the Yosys-elaborated RTL, `scripts/xcheck.sh`),
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the
bad inputs of the flat timing script (`make flat-test`), the slice flow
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
the content of its inputs changes. `make slice` takes the slice to GDS
(`build/cc_slice/`), `make top-views` writes its LEF and one Liberty view a
corner, and `make top` takes the top to GDS (`build/cc_top/`). `make signoff`
does all of that from a clean checkout and then runs `signoff run` on both
levels and the project's own checks: the target checks (`make targets`), the
scan shift simulation (`make scan`) and flat timing (`make flat-timing`). It
takes hours and runs outside CI. `build/` is a working folder and is not
committed.

## Status

The slice is signed off. The top, with its eight slices and 48 SRAMs, routes
with a 60 um spine, and a sign-off preview of a routed top lists its misses;
no routed top of the committed flow exists yet.

The slice (run `slice_route_3`) meets setup and hold in both modes at every
corner, routes with no marker, and its whole `signoff run
signoff/cc_slice.toml` gave SIGNOFF PASS with 29 checks passed
(`runs/slice_route_3.rst`). Synthesis now keeps one word per element in the
register arrays of `cc_issue`, which the `rtl` check needed.

The top's spine was widened from 30 to 60 um after run `top_route_1` left
420,045 of global-route overflow (specification, section 9.5). Two runs
followed:

- `top_spine60`, a scratch run on the content of commit c4f789d with an
  earlier pin-balance routine, routed with no marker after 35 detailed passes
  (`runs/cc_top/top_spine60.rst`). A sign-off preview on its layout, with a
  copy of `signoff/cc_top.toml` whose files point at it, failed slack
  (setup -141.0 ps, hold -63.7 ps), electrical (a shared tie net at 0.9 ns
  slew), clocks, ir, equiv and rtl (15 slice scan inputs rewired by scan
  stitching) and gatesim, and passed drc on the 555 windows it drew. Those
  items stand in `signoff/pending` with their figures.
- `top_route_2`, `make top` with the committed flow on commit c4f789d and the
  views of `slice_route_3`, had no global-route overflow. Its detailed
  routing stood at 2,272 violations at its 35th pass (300 at the 34th) at
  landing. Those of the 20th pass all lay in one 20 x 20 um box at the pin
  window, where the input buffers and their hold buffers crowd
  (`runs/cc_top/top_route_2.rst`).

### RTL freeze

The RTL is frozen at commit 48c9188, the last RTL change (the top's
timestamp subtraction and egress merge, asked for by the placed top's worst
paths in `runs/cc_top/scan_fix.rst`). From here an RTL change needs a reason
from a report, a review or a failing test. The slice outline derived at the
53% starting utilisation of the specification, with the synthesis of that
commit, is a core of 142.78 x 175.23 um (25,019 um2) inside a die of
144.94 x 177.39 um (25,710 um2), figures of the sign-off run of
`slice_route_2`. This outline is fixed in the slice flow (`frozen_core_width`
in `flow/slice/settings.tcl`); the width derived from later synthesis is
only reported. The top built on it is 358.56 x 767.61 um.

### Open

Each miss stands in `signoff/pending` with its figure.

- A routed top from the committed flow, its GDS and its whole `signoff run
  signoff/cc_top.toml`. The pin window of 60 um crowds the input and hold
  buffers, so detailed routing of `top_route_2` converges slowly.
- Two fixes from the preview are in the placement stage but have not been
  through a routed run: every constant load gets its own tie cell, and the
  top flops follow the slice chains so that each slice `scan_in` pin keeps
  its RTL driver (`make scan-top` passes on a scratch placement with them:
  16 chains, 70,777 flops).
- The top's timing: setup misses on the egress credit and queue counters
  and on the row stations' descriptor registers, hold misses on scan hops
  into the egress queues' gated branches and on the inputs of the slices.
- The clock tree reaches the slices 54.6 ps (SS) and 60.4 ps (FF) apart once
  routed, against 30 ps. The pins are balanced on estimated parasitics, which
  put them 22 ps apart.
- The top's power grid: 3.7% of VDD drop against 2%, and one VSS feed point
  written by the grid stage lies on no VSS wire.
- The top's gate simulation stops at 1 ns on the slice's RTL assertion in
  `cc_issue` (read outside a read cycle): the slice model starts from a
  random state before the top's reset pipeline reaches it.
- Flat timing (`make flat-timing`) was run only on the preview's outputs, and
  the one rebudget of the slice ports waits for a recorded top.
- `make signoff` has not been run from a clean checkout; its steps were run
  one by one in the runs named above.
- Sizes are over plan: the slice synthesises to 37,868 cells (planned 26,000)
  and the top to 35,863 (planned 17,000), within the sign-off size limits.
- Timing-driven global placement of the top stops with RSZ-2008 and is off.
- The specification gives no limit for the insertion delay at the slice
  ports; `make targets` reports it only.
- Surviving mutants with an argument instead of a test are listed in
  `tests/README.rst` (two a level).
