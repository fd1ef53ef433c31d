# Zippeite-TOE congestion-control subsystem

The congestion-control subsystem of a TCP load-test ASIC turns parsed ACK
descriptors from two 400GbE receive ports into send allowances for 4,096
emulated client connections. It is built in ASAP7 at 937.5 MHz as one top
level, `cc_top`, holding a spine and eight placed copies of one hardened
slice, `cc_slice`, with six SRAMs a slice (48 in all). The behaviour follows
RFC 5681, RFC 6298 and RFC 6675 in fixed point.

![Routed slice of run slice_route_5: macros grey, units in colour, pins red](runs/slice_route_5.png)

![Routed top of run top_route_6: slices light grey, fill dark grey, units in colour](runs/cc_top/top_route_6.png)

The specification, *Zippeite-TOE congestion-control subsystem*
(`doc/spec.rst`), gives the behaviour, floorplan and budgets. The ports,
formats and registers are in *Zippeite-TOE congestion-control interfaces*
(`doc/interface.rst`), the integration notes in *Zippeite-TOE
congestion-control integration notes* (`doc/integration.rst`), the slice port
budgets in *cc_slice port budgets* (`doc/budgets.rst`) and the review findings
with the tests that cover them in *Zippeite-TOE congestion-control design
review* (`doc/design_review.rst`). The Python reference model is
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
| Top rate, both ports (`bench_ack_rate_mps`) | at least 1,190 M/s | 1,846.1 | cc_top bench, workload (CI trial) | 737fba8 |
| Ingress pin to egress pin latency | at most 27 cycles | 22 | cc_top bench, latency (CI trial) | 737fba8 |
| One row 3 slice alone (design review R2) | at least 468 M/s | 468.7 | cc_top bench, row3_rate (CI trial) | 737fba8 |
| Mutants caught, slice (all / control) | 85% / 70% | 96.7% / 95% | cc_slice mutants | 4353ec2 |
| Mutants caught, top (all / control) | 85% / 70% | 93.3% / 100% | cc_top mutants (CI trial) | 737fba8 |
| Coverage, slice (lines / branches) | 90% / 90% | 100% / 98.8% | cc_slice coverage | 68343c9 |
| Coverage, top (lines / branches) | 90% / 90% | 99.9% / 98.9% | cc_top coverage (CI trial) | 737fba8 |
| Slice cells | planned 26,000 | 37,868 synthesised | slice_route_5 | c6a38d1 |
| Slice setup, all modes and corners | not negative | +12.4 ps | slice_route_5 sign-off | c6a38d1 |
| Slice hold, all modes and corners | not negative | +12.0 ps | slice_route_5 sign-off | c6a38d1 |
| Slice router markers | none | 0 | slice_route_5 sign-off | c6a38d1 |
| Slice power, TT workload | recorded | 42.9 mW | slice_route_5 sign-off | c6a38d1 |
| Slice clock-pin slew at TT | at most 60 ps | pass (81.6 ps on 16 pins before c6a38d1) | slice_route_5 sign-off | c6a38d1 |
| Slice port budgets | rebudgeted once from flat timing | done, *cc_slice port budgets*, section 5 | flat timing of top_route_3 | a32a1ab |
| Slice SLVT share | at most 32% | 0.56% | slice_route_5, `make target-slvt-slice` | c6a38d1 |
| Slice utilisation at the start | 53% | 51.5% (core 142.8 x 175.2 um) | slice_route_5, `make target-utilisation` | c6a38d1 |
| Slice clock slew (SRAM clock pin) | recorded | 129.9 ps | slice_route_5, `make target-clock-slew-slice` | c6a38d1 |
| Slice scan shift | every chain | 8 chains, 7,573 flops, pass | slice_route_5, `make scan-slice` | c6a38d1 |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed | slice_route_5 sign-off | c6a38d1 |
| Top cells, own logic | planned 17,000 | 35,813 synthesised | top_route_6 sign-off | a42dcce |
| Top global routing overflow | none | 0 | top_route_6 | a42dcce |
| Top detailed routing | no marker | 0 after 8 passes (33 min), 0 after each ECO round, no DRT-1231 | top_route_6 | a42dcce |
| Top setup, extracted, SS | not negative | -18.4 ps at func/SS, 135 endpoints (-11.1 ps in top_route_5) | top_route_6 sign-off | a42dcce |
| Top hold, every mode and corner | not negative | -6.4 ps at FF on 5 endpoints (-2.8 ps in top_route_5) | top_route_6 sign-off | a42dcce |
| Top DRC and LVS | no class beyond a stock block's | pass, pass (drc 118 min) | top_route_6 sign-off | a42dcce |
| Top slew | Liberty's 0.32 ns | 1 pin over, 0.361 ns (none in top_route_5) | top_route_6 sign-off | a42dcce |
| Top clock-pin slew at TT | at most 60 ps | 52.5 ps, pass | top_route_6 sign-off | a42dcce |
| Top IR drop, VDD / VSS | at most 2% each | 1.844% / 1.889% | top_route_6 sign-off | a42dcce |
| Top power, TT workload | recorded | 371.4 mW | top_route_6 sign-off | a42dcce |
| Clock spread at the eight slices | at most 30 ps | 23.8 ps SS / 23.8 ps FF, insertion 888.3 ps | top_route_6, `make targets-signoff` | a42dcce |
| Flat timing, both levels | no violation | func setup -17.7 ps at SS, hold -6.4 ps at FF (top paths; every slice port meets) | top_route_6, `make flat-timing` | a42dcce |
| Top SLVT share | at most 32% | 2.87% | top_route_6, `make targets-signoff` | a42dcce |
| Top row channels | at most 10 um | 4.05 um | top_route_6, `make targets-signoff` | a42dcce |
| Top pin window | all pins south, at the spine | 115.8 um, all south | top_route_6, `make targets-signoff` | a42dcce |
| Top scan shift | every chain | 16 chains, 70,777 flops, pass | top_route_6, `make scan-top` | a42dcce |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 25 passed; open: slack, clocks (port skew 61.6 ps against 53.3 ps), electrical; failed: ir and record, on rows renewed since (see Status) | top_route_6 sign-off | a42dcce |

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
levels and the project's own checks: the target checks on the parasitics
that sign-off extracted (`make targets-signoff`; alone, `make targets`
estimates them from the placement), the
scan shift simulation (`make scan`) and flat timing (`make flat-timing`). It
takes hours and runs outside CI. `build/` is a working folder and is not
committed.

## Hand-off views

`make views` writes the hand-off views of both levels into `build/views/`
from the databases that `make signoff` leaves in `build/`, and `make
views-check` checks them. For the slice they are the GDS, the abstract LEF,
a Liberty timing abstract at SS, TT and FF (each written in a session of its
own, from the slice SDC without a driving cell on the clock), the netlist,
the SPEF of each corner, the SDC of each mode (`func`, `shift`) and the
port budgets; for the top, the GDS with all eight slices, the netlist, the
SPEF of each corner and the SDC of each mode. `build/views/MANIFEST` gives
each view's size and sha256. The check compares the views with the manifest,
checks the top GDS, and loads each level's netlist, Liberty, SPEF and SDC in
OpenSTA at SS, failing on any error, unlinked cell or loaded net without
parasitics; `make views-check-bad` shows it failing on a missing SPEF. Built
from the databases of run `top_route_6`, the views came to 19 files and
808,631,638 bytes, and the check passed (the top loaded at -16.4 ps of setup
at SS, as its own report read). The views of the current flow have not been
built, since it has not yet been through `make signoff`.

## Status

The design is not signed off: the top's last sign-off (`top_route_6`) missed
setup, hold, port skew and slew, and the changes made for those misses have
been judged only up to global routing. They are the egress output buffer
(RTL, 88b3211), scan chains ordered by clock branch with lockup latches
(8b20901) and the flow changes of 737fba8 (pin registers held at the foot,
repair margins, delay cells for hold off the budgeted pins, the SDC read on
the balanced tree, the tree's clustering ratio, three ECO rounds with port
registers left out of the clock delays, and repeatable synthesis and
mirroring). At global routing, run `top_grt_6` reads -31.8 ps of setup
(TNS -1,263 ps) and -15.9 ps of hold, against -73.3 ps (TNS -8,480 ps) and
-16.4 ps for `top_route_6`, with 6,412 hold cells against 17,138
(run record top_grt). Routed on (run `top_route_7`, not a clean
checkout), it reads -31.8 ps of setup and -32.6 ps of hold at FF on its
extracted parasitics before the ECO (`top_route_6`: -110.0 ps and -22.0 ps),
after the first ECO round -15.8 ps of setup (TNS -254.5 ps) and -1.2 ps of
hold at FF, and after the second -8.8 ps of setup (TNS -47.2 ps), +2.4 ps
of hold at FF and a port-register spread of 50.0 ps at SS, in the flow's own
figures (run record top_route_7). Round 3 was not run. A clean-checkout
`make signoff` of the current commit has not been run.

The slice is signed off on the port budgets of its one rebudget. `make
signoff` from a clean checkout of a42dcce (run `top_route_6`) ran every
step to its end: it rebuilt the slice (SIGNOFF PASS) and the top to GDS, ran
both levels' whole `signoff run`, the target checks, the scan shift
simulation and flat timing, and failed on the top's sign-off and flat
timing. The top's sign-off and flat timing still miss;
each miss is in `signoff/pending` with its figure and listed under Open.

The slice port budgets were rebudgeted once, from the flat timing of
`top_route_3`'s final layout (*cc_slice port budgets*, section 5). That
document is generated by `scripts/slice_budgets.py`, which also writes the
budgets that sign-off checks the slice SDC against. The slice built on them (run
`slice_route_5`) meets setup (+12.4 ps) and hold (+12.0 ps) in both modes at
every corner, routes with no marker, and its whole `signoff run
signoff/cc_slice.toml` gave SIGNOFF PASS with 28 checks passed
(run record slice_route_5). The clean-checkout rebuilds of `top_route_5`
and `top_route_6` gave the same slice figures as each other (288,703 um of
wire, SIGNOFF PASS with 28 checks passed, setup +13.4 ps, hold +11.6 ps);
`slice_route_5`, an in-place build of c6a38d1, had 288,665 um. The slice
stages of a42dcce were run again one at a time from synthesis to the views
in a clone of their own, and every database, DEF, netlist and view equalled
that of `top_route_6` (sha1; the SPEF and GDS differ only in their date
fields). The slice limits now carry the frozen outline as a goal (die area
at most 25,711 um2). The die of 144.94 x 177.39 um is 25,710 um2; the
slice's sign-off has not been run since the goal was added.

The top of `top_route_6` (run record top_route_6) routes with no
overflow and no router marker after detailed routing and after each ECO
round. Its whole `signoff run
signoff/cc_top.toml` gave SIGNOFF FAIL with 25 checks passed. Two checks
failed on the project's own files, both renewed since: `ir` passed both
drops (VDD 1.844%, VSS 1.889%) but failed on the pending row of
`top_route_3`, which had no miss under it any more, and `record` failed
because the figures moved from those recorded for `top_route_3`; the row is
removed, and the cc_top rows of `runs/signoff.csv` were renewed from the same
layout with `signoff run ... --record`. The whole top sign-off has not
been run again on the renewed files, so its verdict with them is not
measured. Three checks stay open on the
pending list: `slack` (setup, and hold at FF), `clocks` (the port skew of
`core_clk`) and `electrical` (one slew pin). The target checks on sign-off's parasitics all pass (clock spread at
the slices 23.8 ps at SS and FF), the scan shift simulation passes on every
chain, and flat timing shows the same misses as the top's sign-off, on top
paths, with every slice port met. Run `top_route_5` (43d2ea1, the same flow)
gave -11.1 ps of setup, -2.8 ps of hold at FF and no slew miss in its
sign-off; the two runs part before detailed routing.

The ECO stage of the earlier clean-checkout run `top_route_4` stopped on
DRT-1231 (no access point for the SE pin of `u_ingress/pin_desc[211]`).
From 88ea11b each ECO round destroyed the wires of every signal net after
its edits and routed the whole top again from the kept guides; `top_route_5`
and `top_route_6` came through both rounds with no DRT-1231 and no marker
(run record top_route_5, section 1, gives the trials). There are
now three rounds, and every one still routes the whole top again: trials of
a third round that routed only its changed nets stopped on DRT-1231 on
`top_route_6`, and a second route in the same session did not converge
(run record top_grt, section 5).

### RTL freeze

The RTL was frozen at commit 48c9188 (the top's timestamp subtraction and
egress merge, asked for by the placed top's worst paths in
run record scan_fix). From there an RTL change needs a reason from a
report, a review or a failing test. Two have been made since, and the slice
RTL is unchanged. 0a4d6d8 gates the core chains' `scan_out` pins by
`scan_en`, because the functional-mode false path to those pins had no proof
or bench assertion behind it. 88b3211 gives each egress stream a two-entry
output buffer whose write side does not read `upd*_ready`, because the top's
sign-off of `top_route_6` missed setup by 18.4 ps on `upd0_ready` into the
192-bit output-data select (design review C7). The RTL now stands at
88b3211. The slice outline derived at the
53% starting utilisation of the specification, with the synthesis of that
commit, is a core of 142.78 x 175.23 um (25,019 um2) inside a die of
144.94 x 177.39 um (25,710 um2), figures of the sign-off run of
`slice_route_2`. This outline is fixed in the slice flow (`frozen_core_width`
in `flow/slice/settings.tcl`); the width derived from later synthesis is
only reported. The top built on it is 358.56 x 767.61 um.

### Open

Each sign-off miss stands in `signoff/pending` with its figure; the top's
are those of `top_route_6`, the last top signed off. The changes of the
closure round (88b3211, 8b20901, 737fba8) were judged at placement, tree and
global route in runs `top_grt_1` to `top_grt_6` (run record top_grt)
and have not been through routing, the ECO, sign-off, flat timing or the
scan shift simulation in a full run. A clean-checkout `make signoff` of the
current commit is the next step.

- Top setup: -18.4 ps at func/SS in sign-off of `top_route_6`, from the
  `upd*_ready` pins into the egress output-data select. The egress output
  buffer (88b3211) takes those pins off the select; the new flow's figure
  before routing is in run record top_grt (run `top_grt_6`).
- Top hold at FF: -6.4 ps on 5 endpoints in sign-off of `top_route_6`. The
  ECO's third round now repairs hold alone on the extracted result of round
  2 and mends the endpoints left inside the margin with a delay cell where
  setup allows. Routing only what it changed stopped on DRT-1231 in two
  trials on `top_route_6`'s final top (an untouched egress flop's SE pin),
  and the detailed route run again in the same session ended with 27 and 893
  markers (run record top_grt, section 5), so the round routes the
  whole top again. That route moves wires that the repair was sized on, so
  the 4 to 6 ps that flat timing reads worse than a level alone may still be
  lost.
- Port skew (`clocks`): 61.6 ps against 53.3 ps at func/SS in `top_route_6`,
  on input registers that ECO round 1 delayed. The ECO now leaves every
  register on a port out of its clock delays; the flow read 50.0 ps at SS
  and 37.4 ps at FF after round 2 of `top_route_7`, and sign-off's figures
  at SS, TT and FF are not measured.
- Slew: one pin over at SS in `top_route_6`, the D pin of
  `g_row[3].u_station/south_upd_data[157]` at 0.361 ns against 0.32 ns.
  Repair at placement now keeps a 20% slew and capacitance margin; not yet
  measured on a routed top.
- Flat timing: `make flat-timing` on `top_route_6` fails with func setup
  -17.7 ps at SS and hold -6.4 ps at FF, the top paths above; every slice
  port meets, so the one rebudget stands.
- Hold cells: the tree stage of `top_route_6` inserted 14,207 hold buffers
  and detailed placement 2,931. Ordering the chains by clock branch with
  lockup latches, delay cells and a tree without far-hung foot registers are
  in the flow; the counts of `top_grt_6` are in its record. Part of what
  remains is on the budgeted input pins, where the SDC's input delays count
  from a reference register whose clock path gets no reconvergence credit
  against the capturing register, so the 5% derate on both clock paths must
  be made up with delay on each pin.
- Repeatability: top synthesis and the mirroring step repeat since 737fba8;
  two 5_detail runs with mirroring removed still differed in 81 bytes of
  database tables (not in the DEF), which was not traced further, and no
  stage after 5_detail was compared.
- Egress bench run `egress_stall` (design review C7) is listed as an extra
  bench, since the design file holds the twelve runs that sign-off allows;
  sign-off runs it in the coverage and mutant checks, not in the bench check,
  and does not count it at a release.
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
  and the top to 35,813 (`top_route_6`) (planned 17,000), within the sign-off size limits.
- Timing-driven global placement of the top stops with RSZ-2008 and is off.
- The specification gives no limit for the insertion delay at the slice
  ports; `make targets` reports it only.
- Surviving mutants with an argument instead of a test are listed in
  *Zippeite-TOE congestion-control tests* (`tests/README.rst`), section 2
  (two a level).
