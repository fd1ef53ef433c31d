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
| Top cells, own logic | planned 17,000 | 35,855 synthesised | top_route_3 sign-off | 9d5e5c9 |
| Top global routing overflow | none | 0 | top_route_3 | 9d5e5c9 |
| Top detailed routing | no marker | 0 after 7 passes (25 min), 0 after each ECO round | top_route_3 | 9d5e5c9, 159099d |
| Top setup, extracted, SS | not negative | -66.1 ps (-79.4 ps after the first ECO) | top_route_3 sign-off | 159099d |
| Top hold, every mode and corner | not negative | -1.1 ps at FF on one endpoint (met after the first ECO) | top_route_3 sign-off | 159099d |
| Top DRC and LVS | no class beyond a stock block's | pass, pass (drc 61 min) | top_route_3 sign-off | 159099d |
| Top slew | Liberty's 0.32 ns | 5 pins over, worst 0.367 ns (283 after the first ECO) | top_route_3 sign-off | 159099d |
| Top clock-pin slew at TT | at most 60 ps | 142.7 ps on 2 fabric_clk pins | top_route_3 sign-off | 159099d |
| Top IR drop, VDD / VSS | at most 2% each | 2.03% / pass | top_route_3 sign-off | 159099d |
| Top power, TT workload | recorded | 369.6 mW | top_route_3 sign-off | 159099d |
| Clock spread at the eight slices | at most 30 ps | 41.6 ps SS / 40.1 ps FF (32.8 / 33.9 after the first ECO) | top_route_3, `make target-clock-ports` on sign-off's parasitics | 159099d |
| Flat timing, both levels | no violation | func setup -67.8 ps at SS, hold -1.15 ps at FF | top_route_3, `make flat-timing` | 0ada56a |
| Top SLVT share | at most 32% | 2.17% | top_route_3, `make targets` | 9d5e5c9 |
| Top row channels | at most 10 um | 4.05 um | top_route_3, `make targets` | 9d5e5c9 |
| Top pin window | all pins south, at the spine | 115.8 um, all south | top_route_3, `make targets` | 9d5e5c9 |
| Top scan shift | every chain | 16 chains, 70,777 flops, pass | top_route_3, `make scan-top` | 9d5e5c9, 159099d |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 25 passed; open: ir, slack, clocks, electrical | top_route_3 sign-off | 159099d |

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
corner, and `make top` takes the top through routing and two routed ECO
rounds to GDS (`build/cc_top/`). `make signoff`
does all of that from a clean checkout and then runs `signoff run` on both
levels and the project's own checks: the target checks (`make targets`), the
scan shift simulation (`make scan`) and flat timing (`make flat-timing`). It
takes hours and runs outside CI. `build/` is a working folder and is not
committed.

## Status

The slice is signed off. The top is built by the committed flow to GDS with
no router marker (run `top_route_3`), and its whole `signoff run
signoff/cc_top.toml` lists the misses that remain.

The slice (run `slice_route_3`) meets setup and hold in both modes at every
corner, routes with no marker, and its whole `signoff run
signoff/cc_slice.toml` gave SIGNOFF PASS with 29 checks passed
(`runs/slice_route_3.rst`).

The top (`runs/cc_top/top_route_3.rst`) routes in 7 detailed passes now
that its 704 pins are spread over a 120 um window. A routed ECO stage
(`flow/top/7_eco.tcl`, two rounds) balances the slice clock pins and repairs
slew, setup and hold on extracted parasitics. The whole sign-off run after
the first version of that stage gave SIGNOFF FAIL with 24 checks passed:
`drc`, `lvs`, `equiv`, `rtl`, `gatesim` and hold everywhere passed, and
setup (-79.4 ps), slew (283 pins), the TT clock slew on 2 fabric_clk pins,
the VDD drop (2.03%) and 15 unlisted scan crossings failed. The second
version of the stage and the crossing entry followed from those reports.
The whole sign-off run on the final layout gave SIGNOFF OPEN with 25 checks
passed: every miss left is on the pending list (setup -66.1 ps, hold
-1.1 ps at FF on one endpoint, 5 slew pins, the TT clock slew on 2 pins and
the VDD drop of 2.03%).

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

- Top setup: `upd*_ready` into the egress credit and queue counters, and the
  ingress inputs through the hold buffers that the tree stage put ahead of
  early pin registers (-63.5 ps after ECO round 2). The egress unit sits
  beside row 1 (y 249.5 um) while its ready inputs come from the pins; a
  placement region near the pins is the next change.
- Hold buffers: the tree stage inserts about 14,800, mostly on scan hops
  between gated branches of the egress queues that the tree leaves up to
  108 ps apart at FF after balancing them at SS. Ordering each chain by
  clock branch is the next change.
- Slew on row-3 station nets into the slices (5 pins, 0.367 ns against
  0.32 ns): the slice view's pin capacitance leaves out the slice's own
  wire, so the flow sees less load than the flat sign-off.
- Clock slew at TT on 2 `fabric_clk` pins (133.8 to 143.0 ps against 60 ps):
  a flop and a leaf buffer hang on one trunk net 130 um long.
- VDD drop 2.03% against 2% at the power pins of `u_slice4`. Wider M8 and
  M9 straps need a rerun from the grid stage.
- Clock spread at the slices: 32.8 to 40.6 ps against 30 ps. The ECO
  balances at SS; each delay buffer adds about 20 ps at SS and 12 ps at FF.
- The one rebudget of the slice ports, from the flat timing of the final
  top.
- `make signoff` has not been run from a clean checkout; its steps were run
  one by one in the runs named above. The recorded top ran its stages on
  three commits (`runs/cc_top/top_route_3.rst`, section 1), so a clean
  rebuild differs in its placement repair and tree stage.
- The functional-mode exceptions on the scan ports rest on the case analysis
  of `scan_en`; no proof or bench assertion was written for them.
- Sizes are over plan: the slice synthesises to 37,868 cells (planned 26,000)
  and the top to 35,855 (planned 17,000), within the sign-off size limits.
- Timing-driven global placement of the top stops with RSZ-2008 and is off.
- The specification gives no limit for the insertion delay at the slice
  ports; `make targets` reports it only.
- Surviving mutants with an argument instead of a test are listed in
  `tests/README.rst` (two a level).
