# Zippeite-TOE congestion-control subsystem

The congestion-control subsystem of a TCP load-test ASIC turns parsed ACK
descriptors from two 400GbE receive ports into send allowances for 4,096
emulated client connections. It is built in ASAP7 at 937.5 MHz as one top
level, `cc_top`, holding a spine and eight placed copies of one hardened
slice, `cc_slice`, with six SRAMs a slice (48 in all). The behaviour follows
RFC 5681, RFC 6298 and RFC 6675 in fixed point.

![Routed slice of run slice_route_5: macros grey, units in colour, pins red](runs/slice_route_5.png)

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
layout of run `slice_route_5` (extracted parasitics, propagated clocks,
every mode at SS, TT and FF), built on the port budgets of the one
rebudget. Records are in `runs/`.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Slice rate (`bench_slice_ack_rate_mps`) | at least 468 M/s | 468.74 | cc_slice bench, workload | 4353ec2 |
| Slice port-to-port latency | at most 20 cycles | 16 | cc_slice bench, latency | 4353ec2 |
| Same-connection re-read | at most 16 cycles | 12 | cc_slice bench, reread | 4353ec2 |
| Top rate, both ports (`bench_ack_rate_mps`) | at least 1,190 M/s | 1,846.1 | cc_top bench, workload | 0a4d6d8 |
| Ingress pin to egress pin latency | at most 27 cycles | 22 | cc_top bench, latency | 0a4d6d8 |
| One row 3 slice alone (design review R2) | at least 468 M/s | 468.7 | cc_top bench, row3_rate | 0a4d6d8 |
| Mutants caught, slice (all / control) | 85% / 70% | 96.7% / 95% | cc_slice mutants | 4353ec2 |
| Mutants caught, top (all / control) | 85% / 70% | 93.3% / 100% | cc_top mutants | 0a4d6d8 |
| Coverage, slice (lines / branches) | 90% / 90% | 100% / 98.8% | cc_slice coverage | 68343c9 |
| Coverage, top (lines / branches) | 90% / 90% | 99.9% / 98.9% | cc_top coverage | 0a4d6d8 |
| Slice cells | planned 26,000 | 37,868 synthesised | slice_route_5 | c6a38d1 |
| Slice setup, all modes and corners | not negative | +12.4 ps | slice_route_5 sign-off | c6a38d1 |
| Slice hold, all modes and corners | not negative | +12.0 ps | slice_route_5 sign-off | c6a38d1 |
| Slice router markers | none | 0 | slice_route_5 sign-off | c6a38d1 |
| Slice power, TT workload | recorded | 42.9 mW | slice_route_5 sign-off | c6a38d1 |
| Slice clock-pin slew at TT | at most 60 ps | pass (81.6 ps on 16 pins before c6a38d1) | slice_route_5 sign-off | c6a38d1 |
| Slice port budgets | rebudgeted once from flat timing | done, `doc/budgets.rst` section 5 | flat timing of top_route_3 | a32a1ab |
| Slice SLVT share | at most 32% | 0.56% | slice_route_5, `make target-slvt-slice` | c6a38d1 |
| Slice utilisation at the start | 53% | 51.5% (core 142.8 x 175.2 um) | slice_route_5, `make target-utilisation` | c6a38d1 |
| Slice clock slew (SRAM clock pin) | recorded | 129.9 ps | slice_route_5, `make target-clock-slew-slice` | c6a38d1 |
| Slice scan shift | every chain | 8 chains, 7,573 flops, pass | slice_route_5, `make scan-slice` | c6a38d1 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed | slice_route_5 sign-off | c6a38d1 |
| Top cells, own logic | planned 17,000 | 35,855 synthesised | top_route_3 sign-off | 9d5e5c9 |
| Top global routing overflow | none | 0 | top_route_3 | 9d5e5c9 |
| Top detailed routing | no marker | 0 after 7 passes (25 min), 0 after each ECO round | top_route_3 | 9d5e5c9, 159099d |
| Top setup, extracted, SS | not negative | -66.1 ps (-79.4 ps after the first ECO) | top_route_3 sign-off | 159099d |
| Top hold, every mode and corner | not negative | -1.1 ps at FF on one endpoint (met after the first ECO) | top_route_3 sign-off | 159099d |
| Top DRC and LVS | no class beyond a stock block's | pass, pass (drc 61 min) | top_route_3 sign-off | 159099d |
| Top slew | Liberty's 0.32 ns | 5 pins over, worst 0.367 ns (283 after the first ECO) | top_route_3 sign-off | 159099d |
| Top clock-pin slew at TT | at most 60 ps | 142.7 ps on 2 fabric_clk pins | top_route_3 sign-off | 159099d |
| Top IR drop, VDD / VSS | at most 2% each | 2.03% / pass (1.29% / 1.32% with the straps widened to 2.0 um, `signoff run --only ir` on an edited copy of that layout) | top_route_3 sign-off | 159099d |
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

The slice is signed off on the port budgets of its one rebudget. The top is
built by the committed flow to GDS with no router marker (run
`top_route_3`), and its whole `signoff run signoff/cc_top.toml` lists the
misses that remain. `make signoff` from a clean checkout (run `top_route_4`)
has not yet come through: it stops in the top's routed ECO stage.

The slice port budgets were rebudgeted once, from the flat timing of
`top_route_3`'s final layout (`doc/budgets.rst`, section 5, generated by
`scripts/slice_budgets.py`, which also writes the budgets that sign-off
checks the slice SDC against). The slice built on them (run
`slice_route_5`) meets setup (+12.4 ps) and hold (+12.0 ps) in both modes at
every corner, routes with no marker, and its whole `signoff run
signoff/cc_slice.toml` gave SIGNOFF PASS with 28 checks passed
(`runs/slice_route_5.rst`). The first slice on those budgets
(`slice_route_4`, clean checkout of fa4a47b) failed `sdc`, since sign-off
still read the starting budgets, and `clocks` (82.2 ps at TT on 17 pins);
both are fixed (656d700, c6a38d1).

The top (`runs/cc_top/top_route_3.rst`) gave SIGNOFF OPEN with 25 checks
passed on its final layout; every miss left is on the pending list (setup
-66.1 ps, hold -1.1 ps at FF on one endpoint, 5 slew pins, the TT clock slew
on 2 pins and the VDD drop of 2.03%). The flow has since changed for each of
them, judged on `top_route_3`'s saved databases but not yet in a signed-off
top (`runs/cc_top/top_route_4.rst`, section 1):

- M8 and M9 straps at 2.0 um: VDD drop 1.29% and VSS 1.32% in `signoff run
  --only ir` on that layout with its straps widened;
- the ECO stage delays the clock of registers that miss setup, upsizes
  drivers over 60% of the slew limit on extracted parasitics and buffers
  register clock pins over 60 ps at SS: a round 2 trial took setup from
  -60.6 to -29.8 ps and left no slew or clock-pin miss.

The clean-checkout run `top_route_4` (201f985) routed the top with no
overflow and no marker after 8 passes, at -106.5 ps before the ECO stage,
and then stopped twice in the ECO's detailed routing on DRT-1231 (no access
point for the SE pin of `u_ingress/pin_desc[211]`), the second time with the
padded legalisation of c2f6d6b. So no top sign-off, target check, scan
simulation or flat timing came from it.

### RTL freeze

The RTL was frozen at commit 48c9188 (the top's timestamp subtraction and
egress merge, asked for by the placed top's worst paths in
`runs/cc_top/scan_fix.rst`). From there an RTL change needs a reason from a
report, a review or a failing test. One has been made since: 0a4d6d8 gates
the core chains' `scan_out` pins by `scan_en`, because the functional-mode
false path to those pins had no proof or bench assertion behind it; the
slice RTL is unchanged. The RTL now stands at 0a4d6d8. The slice outline derived at the
53% starting utilisation of the specification, with the synthesis of that
commit, is a core of 142.78 x 175.23 um (25,019 um2) inside a die of
144.94 x 177.39 um (25,710 um2), figures of the sign-off run of
`slice_route_2`. This outline is fixed in the slice flow (`frozen_core_width`
in `flow/slice/settings.tcl`); the width derived from later synthesis is
only reported. The top built on it is 358.56 x 767.61 um.

### Open

Each sign-off miss stands in `signoff/pending` with its figure; the top's
are those of `top_route_3`.

- The ECO stage of the clean-checkout top stops on DRT-1231 at
  `u_ingress/pin_desc[211]/SE` (`runs/cc_top/top_route_4.rst`, section 3).
  Until it passes, `make signoff` does not reach the top's sign-off, and the
  flow's changes for setup, slew, clock-pin slew and IR drop stand on trials
  only.
- Top setup: -66.1 ps in sign-off of `top_route_3`. The routed top of
  `top_route_4` is at -106.5 ps before the ECO; its placement repair and
  tree stage no longer work on the `scan_in` paths, and the egress unit
  still sits beside row 1 (y 249.5 um) while its ready inputs come from the
  pins.
- Hold buffers: the tree stage inserts about 14,800, mostly on scan hops
  between gated branches of the egress queues that the tree leaves up to
  108 ps apart at FF. Ordering each chain by clock branch is the next change.
- Slew on row-3 station nets into the slices, TT clock slew on 2
  `fabric_clk` pins and the VDD drop: fixed in the flow, measured only on
  trials.
- Clock spread at the slices: 32.8 to 41.6 ps against 30 ps after
  `top_route_3`'s ECO rounds, and 44.7 ps at SS before the ECO of
  `top_route_4`. The ECO balances at SS; each delay buffer adds about 20 ps
  at SS and 12 ps at FF.
- Flat timing of the rebudgeted slice with a routed top has not been run.
- The `scan_in` setup exception is backed by the top bench (an LFSR on
  `scan_in` in functional mode) and the planted fault
  `tests/faults/scan_in_leak.patch`. The core chains' `scan_out` pins are
  gated by `scan_en`, so functional mode needs no exception on them; the
  top bench fails if one is not 0 there, and the planted fault
  `tests/faults/scan_out_nand.patch` shows it failing. RTL simulation ties
  the slice chains low, so it cannot see a pin left ungated; in the layout
  the scan shift check's trace wants each core chain to pass an AND gate
  with `scan_en` on its other input (failure case
  `tests/cases/scan/top_ungated_scan_out.case`).
- Sizes are over plan: the slice synthesises to 37,868 cells (planned 26,000)
  and the top to 35,855 (planned 17,000), within the sign-off size limits.
- Timing-driven global placement of the top stops with RSZ-2008 and is off.
- The specification gives no limit for the insertion delay at the slice
  ports; `make targets` reports it only.
- Surviving mutants with an argument instead of a test are listed in
  `tests/README.rst` (two a level).
