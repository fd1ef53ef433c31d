# Zippeite-TOE congestion-control subsystem

The congestion-control subsystem of a TCP load-test ASIC turns parsed ACK
descriptors from two 400GbE receive ports into send allowances for 4,096
emulated client connections. It is built in ASAP7 at 937.5 MHz as one top
level, `cc_top`, holding a spine and eight placed copies of one hardened
slice, `cc_slice`, with six SRAMs a slice (48 in all). The behaviour follows
RFC 5681, RFC 6298 and RFC 6675 in fixed point.

![Routed slice: macros grey, units in colour, pins red](runs/slice_route_3.png)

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
| Top cells, own logic | planned 17,000 | 35,863 synthesised | top_route_1 | 719a8c1 |
| Top setup after the clock tree, SS | not negative | -178.6 ps (placement parasitics) | top_route_1 | 719a8c1 |
| Top hold after the clock tree, SS | not negative | -67.5 ps (placement parasitics) | top_route_1 | 719a8c1 |
| Top global routing overflow | none | 420,045 (stopped) | top_route_1 | 719a8c1 |
| Clock spread at the eight slices | at most 30 ps | 109.4 ps SS / 153.5 ps FF | top_route_1, `make targets` | 719a8c1 |
| Top sign-off | SIGNOFF PASS | not run: no routed top | top_route_1 | 719a8c1 |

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

The slice has been taken through its clock tree, routing and GDS, and its
`signoff run` has been made in full. The top, with its eight slices and 48
SRAMs, has been taken through placement and its clock tree; its routing does
not converge yet. Nothing is signed off.

The slice (run `slice_route_2`) meets setup and hold in both modes at every
corner, routes with no marker and passes 28 sign-off checks. Its run is
SIGNOFF OPEN, with `rtl` on the pending list: the proof against the RTL pairs
the wrong bits of the entry arrays in `cc_issue`, while the proof against the
synthesised netlist and the benches on the final netlist pass
(`runs/slice_route_2.rst`).

The top (run `top_route_1`) stops at global routing. With the routed
slice's abstract every layer up to M6 is blocked over the slices, and the
router left 420,045 of overflow, nearly all within 40 um of the spine
(`runs/cc_top/top_route_1.rst`). A trial with the CUGR router also failed
to converge in detailed routing. Its placed tree reaches the slices up to
153.5 ps apart against the 30 ps of the specification, and setup after the
tree is -178.6 ps at SS.

### RTL freeze

The RTL is frozen at commit 48c9188, the last RTL change (the top's
timestamp subtraction and egress merge, asked for by the placed top's worst
paths in `runs/cc_top/scan_fix.rst`). From here an RTL change needs a reason
from a report, a review or a failing test. The slice outline derived at the
53% starting utilisation of the specification, with the synthesis of that
commit, is a core of 142.78 x 175.23 um (25,019 um2) inside a die of
144.94 x 177.39 um (25,710 um2), figures of the sign-off run of
`slice_route_2`.

### Open

Each miss stands in `signoff/pending` with its figure.

- The slice's `rtl` check, as above.
- The top's routing (a wider spine or spine buses kept on M5 and M7), its
  clock tree against the slice views, its timing, and its whole `signoff run`
  with the bump feed points of design review R7.
- Flat timing (`make flat-timing`) and the one rebudget of the slice ports
  that follows from it have not been run: they need the top's sign-off
  outputs, which do not exist while the top is not routed.
- `make signoff` has not been run from a clean checkout; its steps were run
  one by one in the runs named above.
- Sizes are over plan: the slice synthesises to 37,778 cells (planned 26,000)
  and the top to 35,863 (planned 17,000), within the sign-off size limits.
- Timing-driven global placement of the top stops with RSZ-2008 and is off.
- The specification gives no limit for the insertion delay at the slice
  ports; `make targets` reports it only.
- Surviving mutants with an argument instead of a test are listed in
  `tests/README.rst` (two a level).
