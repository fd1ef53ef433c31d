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
simulation and flat timing. The CI trial is `.ci/run` on a clean clone of
db8c657 with an empty HOME.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Slice rate (`bench_slice_ack_rate_mps`) | at least 468 M/s | 468.74 | top_route_8, slice sign-off | b0285b7 |
| Slice port-to-port latency | at most 20 cycles | 16 | top_route_8, slice sign-off | b0285b7 |
| Same-connection re-read | at most 16 cycles | 12 | top_route_8, slice sign-off | b0285b7 |
| Top rate, both ports (`bench_ack_rate_mps`) | at least 1,190 M/s | 1,846.1 | top_route_8, top sign-off | b0285b7 |
| Ingress pin to egress pin latency | at most 27 cycles | 22 | top_route_8, top sign-off | b0285b7 |
| One row 3 slice alone (design review R2) | at least 468 M/s | 468.7 | top_route_8, top sign-off | b0285b7 |
| Mutants caught, slice (all / control) | 85% / 70% | 96.7% / 95% | top_route_8, slice sign-off | b0285b7 |
| Mutants caught, top (all / control) | 85% / 70% | 93.3% / 100% | top_route_8, top sign-off | b0285b7 |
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
| Top hold cells | well under 2,000 | 7,419 routed (2,953 before the ECO) | top_route_8, `make unit-cells` | b0285b7 |
| Top global routing overflow | none | 0 | top_route_8 | b0285b7 |
| Top detailed routing | no marker | 0 after 7 passes, 0 after each ECO round, no DRT-1231 | top_route_8 | b0285b7 |
| Top setup before the ECO, SS | within about 20 ps | -33.2 ps (flow's figure) | top_route_8 | b0285b7 |
| Top setup, extracted, SS | not negative | -15.2 ps at func/SS, 15 endpoints, TNS -61.4 ps | top_route_8, top sign-off | b0285b7 |
| Top hold, every mode and corner | not negative | pass | top_route_8, top sign-off | b0285b7 |
| Top slew | Liberty's 0.32 ns | pass | top_route_8, top sign-off | b0285b7 |
| Top port skew of `core_clk` | at most 53.3 ps | 67.9 ps SS, 62.0 ps TT, 58.5 ps FF | top_route_8, top sign-off | b0285b7 |
| Top DRC and LVS | no class beyond a stock block's | pass (0 judged, 250,121 markers in 17 rules that stock blocks break too, 555 of 2,772 windows), pass | top_route_8, top sign-off | b0285b7 |
| Top IR drop, VDD / VSS | at most 2% each | 1.845% / 1.501% | top_route_8, top sign-off | b0285b7 |
| Top power, TT workload | recorded | 370.9 mW | top_route_8, top sign-off | b0285b7 |
| Clock spread at the eight slices | at most 30 ps | 30.2 ps at SS, insertion 881.3 ps | top_route_8, `make targets-signoff` | b0285b7 |
| Flat timing, both levels | no violation | func setup -28.85 ps at SS (input `ack0_valid` into `u_ingress/ready[0]`), hold -0.23 ps at FF (into `u_slice5/u_issue.port_desc[80]`) | top_route_8, `make flat-timing` | b0285b7 |
| Top SLVT share | at most 32% | 2.44% | top_route_8, `make targets-signoff` | b0285b7 |
| Top row channels | at most 10 um | 4.05 um | top_route_8, `make targets-signoff` | b0285b7 |
| Top pin window | all pins south, at the spine | 115.8 um, all south | top_route_8, `make targets-signoff` | b0285b7 |
| Top scan shift | every chain | 16 chains, 70,993 flops, 60 lockup latches, SCAN PASS (Verilator) | top_route_8, `make scan` | b0285b7 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 26 passed; open: `slack`, `clocks`; failed: `electrical` on a stale pending row only and `record` on two figures recorded from `top_route_6` (both renewed since) | top_route_8 | b0285b7 |
| `make test` | passes | 7 passed, 0 failed, 25m43s | CI trial | db8c657 |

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
committed.

Other targets read the databases that a run leaves in `build/`, and each
has a case that must fail on a bad input:

| Target | Writes | Bad input |
|---|---|---|
| `make views` | hand-off views (below) | `make views-check-bad` |
| `make unit-cells` | cells and area by unit, synthesised, placed and routed | `make unit-cells-check-bad` |
| `make unit-pictures` | die pictures with the cells coloured by unit | `make unit-pictures-bad` |
| `make integration-figures` | clock insertion by corner, pin map, chains | `make integration-bad` |
| `make flat-ports` | each slice port's flat slacks beside the rebudget | a missing result folder |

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

The design is not signed off. The slice is: its whole sign-off in run
`top_route_8` gave SIGNOFF PASS with 28 checks passed, and so did a
`signoff run --release` of the same layout. The top's sign-off in that run
gave SIGNOFF FAIL with 26 checks passed. `slack` (setup) and `clocks` (port skew) are open on their pending rows. `electrical` failed only on the pending row of `top_route_6`, under which nothing failed any more, and `record` failed because the cell area and the timed endpoints had moved from the figures recorded for `top_route_6`. The pending row is removed and the cc_top rows of `runs/signoff.csv` renewed from this layout with `signoff run ... --record` (run record top_route_8, section 6), but the whole top sign-off has not been run again with them, so a verdict of SIGNOFF OPEN is not measured. Its misses stand in `signoff/pending` with their figures,
and the causes found so far are given in run record top_route_8, section 4.

Against the last clean-checkout run before it (`top_route_6`, a42dcce), run
`top_route_8` closed the following:

- Hold: met in every mode and corner at sign-off, where `top_route_6` missed
  by 6.4 ps at FF.
- Slew: no pin over the limit, where `top_route_6` had one at 0.361 ns.
  Repair at placement keeps a 20% slew and capacitance margin.
- The egress output buffer (88b3211) took `upd*_ready` off the 192-bit data
  select, which set the worst setup path of `top_route_6` (-18.4 ps on 135
  endpoints, TNS -709 ps). Setup now misses by 15.2 ps on 15 endpoints (TNS
  -61.4 ps) on another path.
- Hold cells before the ECO fell from 17,138 to 2,953 (scan chains by clock
  branch with lockup latches, delay cells off the budgeted pins, the tree's
  clustering ratio).

The following stay open:

- Top setup, -15.2 ps at func/SS. The worst paths run from the ingress skid
  at the foot to the north spine stage beside row 2, whose clock the tree
  delivers 120 to 150 ps before the foot registers', and into the row 1
  station's `slice_ack_desc` inputs. The routed top read -33.2 ps before the
  ECO, 13 ps beyond the goal of about 20 ps.
- Port skew of `core_clk`, 67.9 ps at SS, 62.0 ps at TT and 58.5 ps at FF
  against 53.3 ps. Every port register over the limit is a flop of the egress
  output buffer, whose entries sit behind clock gates that the tree leaves up
  to 86 ps apart. The ECO leaves port registers out of its clock delays and
  does not balance them either.
- Flat timing: func setup -28.85 ps at SS on the input `ack0_valid` into
  `u_ingress/ready[0]`, where flat timing counts the input delay from the
  mean of every register including the slices' (854.5 ps against 777.7 ps
  for the top alone), and hold -0.23 ps at FF into a pin register of
  `u_slice5`, the 4 to 6 ps that flat timing reads worse than the slice
  alone. Each slice port's flat slacks are in run record top_route_8 beside
  the rebudget, which stands.
- The slice clock pins spread 30.2 ps at SS on sign-off's parasitics, over
  the 30 ps of the specification (`make targets-signoff`).
- Hold cells: 7,419 in the routed top, 4,466 of them from the three ECO
  rounds. At global routing of run `top_grt_6`, 3,085 of 6,412 hold cells
  were buffer chains on the budgeted input pins, where the SDC's input
  delays count from a reference register whose clock path gets no
  reconvergence credit, so the 5% derate on both clock paths must be made
  up with delay on each pin (run record top_grt). The cells of
  `top_route_8` were not split so.
- The ECO's round 3 now routes only its changed nets and the scan-enable
  nets (db8c657, run record eco3_trial_1). On the database of `top_route_7`
  after round 2 this kept FF hold at -0.1 ps, where a full reroute left
  -2.5 ps. `top_route_8` ran before that change, with a full reroute in every
  round, and no clean-checkout run has used it.
- Repeatability: the top stages of b0285b7 built a second time from the
  same synthesis gave byte-equal databases up to placement, and equal DEF
  (routed wires included), guides and instance and pin order through
  detailed routing, with the same markers in every routing pass. From
  detailed placement on the databases differ in 64 to 66 bytes of one table
  that DEF does not show, which was not traced, and the ECO rounds were not
  built twice (run record top_route_8, section 5).
- Run time: `make signoff` reached the top's sign-off after 220 minutes, where `top_route_6` took 328 minutes to the same point. The whole run still took 379 minutes against 357, because its three ECO rounds each routed the whole top again (32 to 35 minutes each) and the top's `drc` check took 133 minutes.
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
  26,000) and the top to 36,253 (planned 17,000), within the sign-off size
  limits.
- Timing-driven global placement of the top stops with RSZ-2008 and is off.
- The specification gives no limit for the insertion delay at the slice
  ports. `make targets` reports it only (881.3 ps at SS in `top_route_8`).
- Surviving mutants with an argument instead of a test are listed in
  *Zippeite-TOE congestion-control tests* (`tests/README.rst`), section 2.

### RTL freeze

The RTL was frozen at commit 48c9188. From there an RTL change needs a
reason from a report, a review or a failing test. Two have been made since,
and the slice RTL is unchanged. 0a4d6d8 gates the core chains' `scan_out`
pins by `scan_en`, because the functional-mode false path to those pins had
no proof or bench assertion behind it. 88b3211 gives each egress stream a
two-entry output buffer whose write side does not read `upd*_ready`,
because the top's sign-off of `top_route_6` missed setup by 18.4 ps on
`upd0_ready` into the 192-bit output-data select (design review C7). The
slice outline is fixed at a core of 142.78 x 175.23 um inside a die of
144.94 x 177.39 um (`frozen_core_width` in `flow/slice/settings.tcl`), and
the top built on it is 358.56 x 767.61 um (the specification, section 9).

## Release 1.0

Release 1.0 has not been made, because the top is not signed off. The
release candidate is commit b0285b7, built and judged by run
`top_route_8` (`make signoff` from a clean checkout, 16:18 to 22:37, ending with
`make signoff: failed: signoff-top targets-signoff flat-timing`). The commits after it (up to this README's) change
documents, records, `signoff/pending`, `runs/signoff.csv`, the tools that
read a finished run (`make unit-cells`, `make unit-pictures`, `make
integration-figures`, `make flat-ports`) and the ECO's round 3 (db8c657),
which no clean-checkout run has used. The verdicts of the candidate are
given in the following table.

| Item | Result |
|---|---|
| `cc_slice` sign-off | SIGNOFF PASS, 28 passed |
| `cc_slice` `signoff run --release` | SIGNOFF PASS, 28 passed |
| `cc_top` sign-off | SIGNOFF FAIL, 26 passed; open: `slack`, `clocks`; failed: `electrical`, `record` (project files, renewed since) |
| `cc_top` `signoff run --release` | not run: a release run allows no open item, and the top's sign-off has three |
| `make targets-signoff` | failed on the slice clock spread (30.2 ps against 30 ps), every other target passed |
| `make scan` | SCAN PASS on both levels |
| `make flat-timing` | failed: func setup -28.85 ps at SS, hold -0.23 ps at FF |
| `make views`, `make views-check` | 19 views, 773,265,950 bytes, check passed |
| `make test` (CI trial, db8c657) | 7 passed, 0 failed |

The following stay open at the candidate:

- Top setup (`cc_top:slack`), port skew (`cc_top:clocks`), flat timing and
  the slice clock spread, each with its figure in `signoff/pending` and its
  cause under Status.
- The top's `--release` run, which was not started.
- Surviving mutants argued unobservable instead of tested, listed in
  *Zippeite-TOE congestion-control tests* (`tests/README.rst`), section 2.
- The egress bench run `egress_stall`, which sign-off does not count at a
  release because it is an extra bench.
- The SRAMs are the kit's `fakeram` models with a typical timing view only
  and an assumed power, so every figure through them is an estimate
  (integration notes, section 9).
