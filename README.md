# Zippeite-TOE congestion-control subsystem

The congestion-control subsystem of a TCP load-test ASIC turns parsed ACK
descriptors from two 400GbE receive ports into send allowances for 4,096
emulated client connections. It is built in ASAP7 at 937.5 MHz as one top
level, `cc_top`, holding a spine and eight placed copies of one hardened
slice, `cc_slice`, with six SRAMs a slice (48 in all). The behaviour follows
RFC 5681, RFC 6298 and RFC 6675 in fixed point.

The slice and the top of run `top_route_8` are shown below with their placed
cells coloured by unit (`make unit-pictures`). Tree, hold and repair cells
are grey, and fill, taps and routing are left out.

![Slice of run top_route_8, cells by unit](runs/top_route_8_slice_units.png)

![Top of run top_route_8, cells by unit, slices as outlines](runs/cc_top/top_route_8_units.png)

The specification, *Zippeite-TOE congestion-control subsystem*
(`doc/spec.rst`), gives the behaviour, floorplan and budgets. The ports,
formats and registers are in *Zippeite-TOE congestion-control interfaces*
(`doc/interface.rst`), the integration notes in *Zippeite-TOE
congestion-control integration notes* (`doc/integration.rst`), the slice port
budgets in *cc_slice port budgets* (`doc/budgets.rst`) and the review findings
with the tests that cover them in *Zippeite-TOE congestion-control design
review* (`doc/design_review.rst`). The Python reference model is
`model/cc_model.py`. Run records are in `runs/`.

## Targets and results

Each figure names the run that made it. Run `top_route_8` is `make signoff`
from a clean checkout of b0285b7 (run record top_route_8): the sign-off of
each level (extracted parasitics, propagated clocks, every mode at SS, TT
and FF), the target checks on sign-off's parasitics, the scan shift
simulation and flat timing. Rows that name `top_route_13` give the
sign-off, target checks, scan simulation and flat timing of that run's final
database: `make signoff` of 8bffab6 from the tree stage, on the slice
stages of `top_route_8` and the top's placement stages of `top_route_12`
(run record top_route_13), so no clean checkout; 8bffab6 to 5b50207 differ
in comments and records only. Rows that name `eco3_margin_1` give the
sign-off and flat timing of round 3 of the flow of 72ab499 run by hand on
`top_route_13`'s round-2 database (run record eco3_margin_1). The CI trial
is `.ci/run` on a clean clone of 25efd0d with an empty HOME.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Slice rate (`bench_slice_ack_rate_mps`) | at least 468 M/s | 468.74 | top_route_8, slice sign-off | b0285b7 |
| Slice port-to-port latency | at most 20 cycles | 16 | top_route_8, slice sign-off | b0285b7 |
| Same-connection re-read | at most 16 cycles | 12 | top_route_8, slice sign-off | b0285b7 |
| Top rate, both ports (`bench_ack_rate_mps`) | at least 1,190 M/s | 1,846.1 | top_route_8, top sign-off | b0285b7 |
| Ingress pin to egress pin latency | at most 27 cycles | 22 | top_route_8, top sign-off | b0285b7 |
| One row 3 slice alone (design review R2) | at least 468 M/s | 468.7 | top_route_8, top sign-off | b0285b7 |
| Mutants caught, slice (all / control) | 85% / 70% | 96.7% / 95% | top_route_8, slice sign-off | b0285b7 |
| Mutants caught, top (all / control) | 85% / 70% | 93.3% / 100%; top_route_8: 93.3% / 100% | `signoff run --only lock,design,bench,coverage,mutants` on the RTL of 6ec3501 with the bench of 97dd807; top_route_8, top sign-off | 97dd807; b0285b7 |
| Coverage, slice (lines / branches) | 90% / 90% | 100% / 98.8% | top_route_8, slice sign-off | b0285b7 |
| Coverage, top (lines / branches) | 90% / 90% | 99.9% / 98.9% | top_route_8, top sign-off | b0285b7 |
| Slice cells | planned 26,000 | 37,868 synthesised, 47,312 routed | top_route_8, `make unit-cells` | b0285b7 |
| Slice die | at most 25,711 um2 (frozen outline) | 25,710 um2, 144.94 x 177.39 um | top_route_8, slice sign-off | b0285b7 |
| Slice setup / hold, all modes and corners | not negative | +12.4 ps / +12.0 ps | top_route_8, slice sign-off | b0285b7 |
| Slice router markers | none | 0 | top_route_8, slice sign-off | b0285b7 |
| Slice power, TT workload | recorded | 42.92 mW | top_route_8, slice sign-off | b0285b7 |
| Slice SLVT share | at most 32% | 0.56% | top_route_8, `make targets-signoff` | b0285b7 |
| Slice utilisation at the start | 53% | 51.51% | top_route_8, `make targets-signoff` | b0285b7 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed; `--release` SIGNOFF PASS, 28 passed | top_route_8 | b0285b7 |
| Slice scan shift | every chain | 8 chains, 7,573 flops, SCAN PASS (Verilator and Icarus) | top_route_8, `make scan` | b0285b7 |
| Top cells, own logic | planned 17,000 | 36,253 synthesised, 53,426 routed | top_route_8, `make unit-cells` | b0285b7 |
| Top hold cells | well under 2,000 | 7,618 routed (6,950 before the ECO); top_route_8: 7,419 (6,512) | top_route_13, `make hold-loads`; top_route_8 | 8bffab6; b0285b7 |
| Top global routing overflow | none | 0 | top_route_8 | b0285b7 |
| Top detailed routing | no marker | 0 after 7 passes, 0 after each ECO round, no DRT-1231 | top_route_8 | b0285b7 |
| Top setup before the ECO, SS | within about 20 ps | -34.2 ps (flow's figure); top_route_8: -33.2 ps | top_route_13; top_route_8 | 8bffab6 (chained run); b0285b7 |
| Top setup, extracted, every mode and corner | not negative | 0.0 ps at func/SS (`u_slice0/scan_out[3]` to `scan_lockup_0_1`); top_route_8: -15.2 ps, 15 endpoints | top_route_13, top sign-off; top_route_8 | 8bffab6 (chained run); b0285b7 |
| Top hold, every mode and corner | not negative | +10.0 ps at FF, +11.2 ps at SS; top_route_13: +7.9 ps at FF (into `u_slice4/cfg_mss[6]`) | eco3_margin_1, top sign-off; top_route_13 | 72ab499 (round 3 by hand); 8bffab6 (chained run) |
| Top slew | Liberty's 0.32 ns | pass | top_route_13, top sign-off | 8bffab6 (chained run) |
| Top port skew of `core_clk` | at most 53.3 ps | 24.6 ps SS, 21.5 ps TT, 20.7 ps FF; top_route_8: 67.9 ps SS | top_route_13, top sign-off; top_route_8 | 8bffab6 (chained run); b0285b7 |
| Top DRC and LVS | no class beyond a stock block's | pass (0 judged, 249,670 markers in 16 rules that stock blocks break too, 555 of 2,772 windows), pass | top_route_13, top sign-off | 8bffab6 (chained run) |
| Top IR drop, VDD / VSS | at most 2% each | 1.844% / 1.388% | top_route_13, top sign-off | 8bffab6 (chained run) |
| Top power, TT workload | recorded | 370.6 mW | top_route_13, top sign-off | 8bffab6 (chained run) |
| Clock spread at the eight slices | at most 30 ps | 23.5 ps at SS, insertion 887.6 ps; top_route_8: 30.2 ps | top_route_13, `make targets-signoff`; top_route_8 | 8bffab6 (chained run); b0285b7 |
| Flat timing, both levels | no violation | met in func and shift at SS and FF: setup 0.0 ps at func/SS, hold +6.13 ps at FF; top_route_13: hold -4.50 ps at FF (into `u_slice5/u_issue.port_desc[68]`); top-port paths, reported apart: -56.02 ps at SS | eco3_margin_1, `make flat-timing`'s sessions; top_route_13 | 72ab499 (round 3 by hand); 8bffab6 (chained run) |
| Top SLVT share | at most 32% | 3.64% | top_route_13, `make targets-signoff` | 8bffab6 (chained run) |
| Top row channels | at most 10 um | 4.05 um | top_route_13, `make targets-signoff` | 8bffab6 (chained run) |
| Top pin window | all pins south, at the spine | 115.8 um, all south | top_route_13, `make targets-signoff` | 8bffab6 (chained run) |
| Top scan shift | every chain | 16 chains, 70,995 flops, SCAN PASS (Verilator) | top_route_13, `make scan` | 8bffab6 (chained run) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed; top_route_13: SIGNOFF PASS, 29 passed; top_route_8: SIGNOFF FAIL, 26 passed | eco3_margin_1; top_route_13; top_route_8 | 72ab499 (round 3 by hand); 8bffab6 (chained run); b0285b7 |
| `make test` | passes | 7 passed, 0 failed, 24m04s | CI trial | 25efd0d |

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

## Flow

The flow is driven by make, one stage a target, each stage rerunning when
the content of its inputs changes. `make slice` takes the slice to GDS
(`build/cc_slice/`), `make top-views` writes its LEF and one Liberty view a
corner, and `make top` takes the top through routing and three routed ECO
rounds to GDS (`build/cc_top/`). `make signoff` does all of that from a
clean checkout and runs `signoff run` on both levels and the project's own
checks: the target checks on the parasitics that sign-off extracted (`make
targets-signoff`; alone, `make targets` estimates them from the placement),
the scan shift simulation (`make scan`) and flat timing (`make
flat-timing`). The slice's sign-off runs beside the top flow and the scan
simulation beside the top's sign-off. It runs outside CI. Run `top_route_8` took 379 minutes, of which the top's sign-off took 137 (its `drc` check 133). `build/` is a working folder and is not
committed. Each ECO round routes only the nets it changed, and a round
that stops on DRT-1231 is routed again with the wires around the named pin
destroyed (flow notes, section 10).

Flat timing (`make flat-timing`) links every slice's netlist and SPEF into
the top's and times both modes at SS and FF. The paths between top ports
and top registers are reported apart and do not judge it: flat, the SDC
counts the port delays from the mean clock arrival of every register, the
slices' included, where the top's sign-off times the same cells and
parasitics against the top's own registers. Every other path, those
through the slice ports included, is judged.

Other targets read the databases that a run leaves in `build/`, and each
has a case that must fail on a bad input:

| Target | Writes | Bad input |
|---|---|---|
| `make views` | hand-off views (below) | `make views-check-bad` |
| `make unit-cells` | cells and area by unit, synthesised, placed and routed | `make unit-cells-check-bad` |
| `make unit-pictures` | die pictures with the cells coloured by unit | `make unit-pictures-bad` |
| `make integration-figures` | clock insertion by corner, pin map, chains | `make integration-bad` |
| `make flat-ports` | each slice port's flat slacks beside the rebudget | a missing result folder |
| `make hold-loads` | top hold cells at each stage, by what they feed | a missing database |

## Hand-off views

`make views` writes the hand-off views of both levels into `build/views/`
from the databases that `make signoff` leaves in `build/`, and `make
views-check` checks them. For the slice they are the GDS, the abstract LEF,
a Liberty timing abstract at SS, TT and FF (each written in a session of its
own, from the slice SDC without a driving cell on the clock), the netlist,
the SPEF of each corner, the SDC of each mode (`func`, `shift`) and the
port budgets. For the top they are the GDS with all eight slices, the
netlist, the SPEF of each corner and the SDC of each mode.
`build/views/MANIFEST` gives each view's size and sha256. The check
compares the views with the manifest, checks the top GDS, and loads each
level's netlist, Liberty, SPEF and SDC in OpenSTA at SS, failing on any
error, unlinked cell or loaded net without parasitics. `make
views-check-bad` shows it failing on a missing SPEF. Built from the
databases of run `top_route_8`, the views came to 19 files and 773,265,950
bytes, and the check passed. How chip integration uses them is in the
integration notes.

## Status

The design is not signed off: no one clean-checkout `make signoff` has
passed every step. What stands (runs table in `runs/README.rst` and the
records named):

- The slice is signed off. Its whole sign-off gave SIGNOFF PASS with 28
  checks passed in every run since `top_route_8`, from clean checkouts in
  `top_route_8` (b0285b7) and `top_route_14` (5b50207), and `signoff run
  --release` passed on both (28 passed; the project's own `flat_timing`
  row in `signoff/pending` does not hold a release back).
- `top_route_13`: the layout built by `make signoff` of 8bffab6 from the
  tree stage (slice of `top_route_8`, placement of `top_route_12`). Its top
  sign-off gave **SIGNOFF PASS, 29 passed** (setup 0.0 ps, hold +7.9 ps at
  FF, port skew 24.6 ps at SS, IR drop 1.844% / 1.388%); `make
  targets-signoff` and `make scan` passed. Flat timing missed hold by 4.50
  ps at FF into `u_slice5`, a path that the top reads 12.5 ps better on the
  slice's FF view, since the flow kept no hold margin at the slice pins
  after the tree stage (record top_route_13, sections 4 and 5).
- 72ab499 repairs hold at the slice pins with 10 ps more margin in the tree
  stage and every ECO round, with the setup uncertainty kept on those pins.
  `eco3_margin_1` ran round 3 of it on `top_route_13`'s round-2 database:
  **SIGNOFF PASS, 30 passed** (setup 0.0 ps, hold +10.0 ps at FF), flat
  timing met in both modes at SS and FF (FF hold +6.13 ps), every target
  and the scan simulation passed (record eco3_margin_1). That layout meets every check, but
  no single commit builds it.
- `top_route_14`, `make signoff` from a clean checkout of 5b50207, built
  the slice (SIGNOFF PASS, `--release` PASS) and routed the top (-32.6 ps
  of setup before the ECO); a retry of ECO round 1 was killed for memory
  while four runs shared the machine, and the run was stopped (record
  top_route_14). Its slice differed from `top_route_8`'s by one mirrored
  flop from the tree stage on: 2034018 moves the mirroring to the start of
  the next stage, and the slice then built the same databases in three
  builds through global routing and in two through the GDS (record
  slice_mirror_1, run `top_route_15`).
- `top_route_15`, `make signoff` from a clean checkout of d2bbb9a (the flow
  of 72ab499 and 2034018), started at 14:43. The top routed at -32.6 ps
  before the ECO, its three rounds routed with no DRT-1231 stop, and its
  final report read setup -0.7 ps at SS (TNS -1.4 ps) on four input-pin
  registers of `u_ingress` and hold +10.0 ps at FF. Its top sign-off failed
  `slack` on those four endpoints (setup -0.73 ps at func/SS, 4 of 23,485
  endpoints), with every check that had finished by 17:23 passing and
  `drc`, `mutants` and `record` still running; `make scan` passed on both
  levels, and flat timing on a separate extraction of its final database
  met both modes at SS and FF (FF hold +7.26 ps) (record top_route_15).

The following stay open:

- A clean-checkout `make signoff` that passes every step: `top_route_15`
  (d2bbb9a) misses only setup, by 0.73 ps at SS on four input-pin
  registers; then the release.
- Hold cells (`make hold-loads`, record top_route_13, section 6): 7,419
  in the routed top of `top_route_8`, 7,618 in `top_route_13` and 7,765 in
  `eco3_margin_1`; of `top_route_13`'s, 6,950 came from placement and the
  tree stage and 668 from the three ECO rounds, 2,883 sit on the budgeted
  input pins, 1,543 on scan inputs and 934 into the row station registers
  behind the slices. The goal of well under 2,000 is not met. The tree
  stage's RSZ-0032 lines (1,761 and 4,143 in `top_route_8` and
  `top_route_13`) count fewer than the cells it adds (5,320 and 5,739). On
  the input pins the SDC's input delays count from a reference register
  whose clock path gets no reconvergence credit, so the 5% derate on both
  clock paths is made up with delay on each pin (run record top_grt).
- The routed top reads -32 to -34 ps of setup before the ECO
  (`top_route_8`, `top_route_13`, `top_route_14`), beyond the goal of about
  20 ps; the ECO closes it.
- The ECO rounds time the budgeted ports against a reference register
  picked before their clock edits, 40 ps off in round 1 of `top_route_13`,
  and the input pins' hold window is only about 20 to 25 ps wide (record
  top_route_10, sections 4 and 5).
- The route of the changed nets alone stops on DRT-1231 at kept egress
  flops in most rounds (three times in `top_route_13`, once in
  `top_route_14`), and each retry starts the router again.
- Flat timing reports the paths between top ports and top registers apart
  (setup -56.02 ps at SS in `eco3_margin_1`), because it counts their input
  delays from the mean clock arrival of every register, the slices'
  included, where the top's sign-off counts them from the top's own
  registers and passes them.
- Repeatability: the slice now repeats (above); the top stages of b0285b7
  built twice gave equal DEF through detailed routing, with databases that
  differ in 64 to 66 bytes of one table from detailed placement on (run
  record top_route_8, section 5). The top's ECO rounds were not built
  twice.
- Run time: `top_route_8` took 379 minutes. A top sign-off took 102
  minutes at 6 jobs and 85 at 7 (`drc` 100 and 83 minutes of it) in this
  session's runs.
- The VDD bumps of the east edge column share feed points with their
  neighbours in `signoff/cc_top_power.toml` (112 distinct VDD pads against
  128 for VSS), written so by `flow/top/3_pdn.tcl`.
- The egress bench run `egress_stall` (design review C7) is listed as an
  extra bench, since the design file holds the twelve runs that sign-off
  allows. Sign-off runs it in the coverage and mutant checks and not in the
  bench check, and does not count it at a release.
- The `scan_in` setup exception is backed by the top bench (an LFSR on
  `scan_in` in functional mode) and the planted fault
  `tests/faults/scan_in_leak.patch`. The core chains' `scan_out` pins are
  gated by `scan_en`, and the top bench fails if one is not 0 in functional
  mode (planted fault `tests/faults/scan_out_nand.patch`).
- Sizes are over plan: the slice synthesises to 37,868 cells (planned
  26,000) and the top to 36,134 (planned 17,000), within the sign-off size
  limits.
- Timing-driven global placement of the top stops with RSZ-2008 and is off.
- The specification gives no limit for the insertion delay at the slice
  ports. `make targets` reports it only (887.6 ps at SS in `top_route_13`).
- Surviving mutants with an argument instead of a test are listed in
  *Zippeite-TOE congestion-control tests* (`tests/README.rst`), section 2.

### RTL freeze

The RTL was frozen at commit 48c9188. From there an RTL change needs a
reason from a report, a review or a failing test. Three have been made
since, and the slice RTL is unchanged. 0a4d6d8 gates the core chains' `scan_out`
pins by `scan_en`, because the functional-mode false path to those pins had
no proof or bench assertion behind it. 88b3211 gives each egress stream a
two-entry output buffer whose write side does not read `upd*_ready`,
because the top's sign-off of `top_route_6` missed setup by 18.4 ps on
`upd0_ready` into the 192-bit output-data select (design review C7).
6ec3501 takes `ack*_valid` into a pin register with no logic ahead and lets
`ack*_ready` count every high cycle as an acceptance, because the sign-off
of `eco3_trial_4`'s database missed setup by 0.62 ps and hold by 2.14 ps on
`u_ingress/ready[0]` behind `ack0_valid` (design review C8); the bench rows
gave 1,846.1 M/s, 22 cycles and 468.7 M/s on it, as before (`signoff run
--only lock,design,bench` at 6ec3501). The
slice outline is fixed at a core of 142.78 x 175.23 um inside a die of
144.94 x 177.39 um (`frozen_core_width` in `flow/slice/settings.tcl`), and
the top built on it is 358.56 x 767.61 um (the specification, section 9).

## Release 1.0

Release 1.0 has not been made. No commit is a release candidate: the one
layout that meets every check (`eco3_margin_1`) is built by no single
commit, and the clean-checkout run of the flow that should build it
(`top_route_15`, d2bbb9a) missed the top's sign-off by 0.73 ps of setup on
four input-pin registers. The verdicts so far:

| Item | Result |
|---|---|
| `cc_slice` sign-off | SIGNOFF PASS, 28 passed (top_route_8 and top_route_14 from clean checkouts; slice_mirror_1) |
| `cc_slice` `signoff run --release` | SIGNOFF PASS, 28 passed (top_route_8; top_route_14) |
| `cc_top` sign-off | SIGNOFF PASS, 29 passed (top_route_13); SIGNOFF PASS, 30 passed (eco3_margin_1); top_route_15 (clean checkout): `slack` failed, setup -0.73 ps, the rest unfinished at landing; top_route_8: SIGNOFF FAIL, 26 passed |
| `cc_top` `signoff run --release` | not run: no release candidate |
| `make targets-signoff` | every target passed (top_route_13; eco3_margin_1) |
| `make scan` | SCAN PASS on both levels (top_route_13; eco3_margin_1) |
| `make flat-timing` | failed on FF hold into the slices, -4.50 ps (top_route_13); passed in both modes at SS and FF (eco3_margin_1; top_route_15 on a separate extraction) |
| `make views`, `make views-check` | 19 views, 773,265,950 bytes, check passed (top_route_8) |
| `make test` (CI trial, 25efd0d) | 7 passed, 0 failed, 24m04s |

The following stay open:

- A clean-checkout `make signoff` of one commit that passes every step,
  then `make views` and `signoff run --release` of both levels on it.
- Surviving mutants argued unobservable instead of tested, listed in
  *Zippeite-TOE congestion-control tests* (`tests/README.rst`), section 2.
- The egress bench run `egress_stall`, which sign-off does not count at a
  release because it is an extra bench.
- The SRAMs are the kit's `fakeram` models with a typical timing view only
  and an assumed power, so every figure through them is an estimate
  (integration notes, section 9).
