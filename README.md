# Zippeite-TOE congestion-control subsystem

The congestion-control subsystem of a TCP load-test ASIC turns parsed ACK
descriptors from two 400GbE receive ports into send allowances for 4,096
emulated client connections. It is built in ASAP7 at 937.5 MHz as one top
level, `cc_top`, holding a spine and eight placed copies of one hardened
slice, `cc_slice`, with six SRAMs a slice (48 in all). The behaviour follows
RFC 5681, RFC 6298 and RFC 6675 in fixed point.

The slice and the top of run `top_route_25`, the layout of the current
flow, are shown below with their placed cells coloured by unit (`make
unit-pictures`). Tree, hold and repair cells are grey, and fill, taps and
routing are left out.

![Slice of run top_route_25, cells by unit](runs/top_route_25_slice_units.png)

![Top of run top_route_25, cells by unit, slices as outlines](runs/cc_top/top_route_25_units.png)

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

Every figure comes from run `top_route_25` (run record top_route_25):
`make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release` in a clean clone of
db16549 built both levels from an empty `build/` and passed the slice's
release sign-off, the scan simulation and both tree repeats, and stopped at
the top's GDS check, which could not read a braced list in the top's
settings. The same clone, moved to 46989e2, whose flow stages are those of
db16549 and of the current tree, then ran `make top` (the GDS alone, the
other stages kept by their content stamps), the top's release sign-off
(`make signoff-top SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release`), `make
targets-signoff` and `make flat-timing`. `make unit-cells` (with the
script of 478873f), `make hold-loads`, `make unit-pictures` and `make
integration-figures` ran on its databases. The CI row comes from
`.ci/run` on a clean clone of 4e2f1dd with an empty HOME and 8 jobs (CI
trial `ci_21`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Slice rate (`bench_slice_ack_rate_mps`) | at least 468 M/s | 468.74 | slice sign-off |
| Slice port-to-port latency | at most 20 cycles | 16 | slice sign-off |
| Same-connection re-read | at most 16 cycles | 12 | slice sign-off |
| Top rate, both ports (`bench_ack_rate_mps`) | at least 1,190 M/s | 1,846.1 | top sign-off |
| Ingress pin to egress pin latency | at most 27 cycles | 22 | top sign-off |
| One row 3 slice alone (design review R2) | at least 468 M/s | 468.7 | top sign-off |
| Mutants caught, slice (all / control) | 85% / 70% | 96.7% / 95% | slice sign-off |
| Mutants caught, top (all / control) | 85% / 70% | 93.3% / 100% | top sign-off |
| Coverage, slice (lines / branches) | 90% / 90% | 99.3% / 97.3% | slice sign-off |
| Coverage, top (lines / branches) | 90% / 90% | 99.9% / 98.6% | top sign-off |
| Slice cells | planned 26,000 | 38,387 synthesised, 48,348 routed | `make unit-cells` |
| Slice die | at most 25,711 um2 (frozen outline) | 25,710 um2, 144.94 x 177.39 um | slice sign-off |
| Slice setup / hold, all modes and corners | not negative | +8.55 ps / +4.08 ps | slice sign-off |
| Slice router markers | none | 0 | slice sign-off |
| Slice IR drop, VDD / VSS | at most 1% each | 0.746% / 0.523% | slice sign-off |
| Slice power, TT workload | recorded | 43.02 mW | slice sign-off |
| Slice SLVT share | at most 32% | 0.82% | `make targets-signoff` |
| Slice utilisation at the start | 53% | 51.81% | `make targets-signoff` |
| Slice scan shift | every chain | 8 chains, 7,674 flops, SCAN PASS (Verilator and Icarus) | `make scan` |
| Top cells, own logic | planned 17,000 | 36,175 synthesised, 53,586 routed | `make unit-cells` |
| Top hold cells | well under 2,000 | 7,279 routed (903 after placement) | `make hold-loads` |
| Top global routing overflow | none | 0 | flow report |
| Top detailed routing | no marker | 0, and 0 after each ECO round | flow logs |
| Top setup before the ECO, SS | within about 20 ps | -35.9 ps (flow's figure) | flow, ECO round 1 |
| Top setup, every mode and corner | not negative | 0.0 ps at func/SS (`u_slice0/scan_out[3]` to the lockup latch `scan_lockup_0_1`) | top sign-off |
| Top hold, every mode and corner | not negative | +9.45 ps at FF, +21.1 ps at SS | top sign-off |
| Top slew | Liberty's 0.32 ns | pass | top sign-off |
| Top port skew of `core_clk` | at most 53.3 ps | 26.6 ps SS, 20.9 ps TT, 20.0 ps FF | top sign-off |
| Top DRC and LVS | no class beyond a stock block's | pass (0 judged, 251,737 markers in 16 rules that stock blocks break too, 555 of 2,772 windows), pass | top sign-off |
| Top IR drop, VDD / VSS | at most 2% each | 1.849% / 1.486%, VDD worst at the supply pins of `u_slice4` | top sign-off |
| Top power, TT workload | recorded | 371.7 mW | top sign-off |
| Clock spread at the eight slices, SS, TT and FF | at most 30 ps | 16.7 ps SS, 17.3 ps TT, 19.5 ps FF, insertion 911.1 ps at SS | `make targets-signoff` |
| Flat timing, both levels | no violation | met in func and shift at SS and FF: setup 0.00 ps at func/SS, hold +4.07 ps at FF and +4.25 ps at SS; every slice port met; top-port paths, reported apart: -32.02 ps at SS | `make flat-timing` |
| Top SLVT share | at most 32% | 4.07% | `make targets-signoff` |
| Top row channels | at most 10 um | 4.05 um | `make targets-signoff` |
| Top pin window | all pins south, at the spine | 115.8 um, all south | `make targets-signoff` |
| Top scan shift | every chain | 16 chains, 71,806 flops, SCAN PASS (Verilator) | `make scan` |
| Slice sign-off | SIGNOFF PASS | `--release` SIGNOFF PASS, 29 passed | slice sign-off |
| Top sign-off | SIGNOFF PASS | `--release` SIGNOFF PASS, 31 passed | top sign-off |
| `make test` | passes | 9 passed, 0 failed, 17m30s | CI trial `ci_21` |

## Test command

    make test

`make test` is what CI runs (`.ci/run`, which also reports the count of
passed steps). It runs the reference-model tests (pytest), the reader of
the flows' settings files that the GDS, floorplan and target checks use,
with a nested list that it must refuse (`make test-settings`), the four-state
checks of the top's outputs through reset and through SACK recovery traffic
(Icarus on the Yosys-elaborated RTL, `scripts/xcheck.sh`),
the slice clock pin balance of the top flow on a model of pins with a bad
case that must fail (`make test-balance`),
`signoff run --only lock,design,bench,coverage,mutants` on both levels, with
`faults` added on the top (the four planted faults of *Zippeite-TOE
congestion-control tests*, section 1, each of which must fail the top bench
or the four-state traffic check), the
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
corner, and `make top` takes the top through routing, three routed ECO
rounds and the rail-end stage to GDS (`build/cc_top/`). `make signoff` does all of that from a
clean checkout and runs `signoff run` on both levels and the project's own
checks: the target checks on the parasitics that sign-off extracted (`make
targets-signoff`; alone, `make targets` estimates them from the placement),
the scan shift simulation (`make scan`) and flat timing (`make
flat-timing`). The slice's sign-off runs beside the top flow, the top's sign-off
waits for it (its `levels` check reads that run), and the scan simulation
and the repeat of both tree stages run beside the top's sign-off. It runs
outside CI.

A build repeats: both flows mirror cells in database order
(`flow/common/mirror.tcl`, in place of `optimize_mirroring`, whose order
followed memory addresses), and `make signoff` runs each tree stage a
second time from the flow's placement in a folder with a path of another
length and fails unless the database equals the flow's byte for byte
(`make slice-cts-repeat`, `make top-cts-repeat`; `make top-cts-repeat-bad`
shows the comparison failing on a copy with one cell mirrored). The top
balances the slice clock pins at SS and FF at once in its tree stage and
in each ECO round, searching every count of delay buffers a pin on each
pin's measured buffer delay and keeping the best state it measured; the
tree stage, ECO round 3 and the rail-end stage fail
with the pins more than 25 ps apart at SS or FF, the report stage at SS,
TT or FF, and `make targets-signoff` checks the specification's 30 ps at
SS, TT and FF (flow notes, section 7). In run
`top_route_19`, with the slice already built, it took 223 minutes (03:59
to 07:42): 119 for the top's flow and 81 for the top's sign-off at 6 jobs,
80 of them in its `drc` check. On the slower machine of run
`top_route_21` the flows of both levels took five hours from an empty
`build/` (20:29 to 01:29), and the sign-offs, scan, targets and flat
timing took 4 hours 44 minutes more in a second invocation (02:42 to
07:26), 3 hours 12 minutes of it the top's sign-off at 6 jobs. In run
`top_route_25` the flows of both levels took 2 hours 56 minutes from an
empty `build/` (02:22 to 05:18) and the top's sign-off 39 minutes at 12
jobs. `SIGNOFF_FLAGS=--release` gives both sign-offs the release
bars (signoff refuses `--record` beside `--release`). `build/` is a
working folder and is not committed. Each ECO round routes only the nets it changed, and a round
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
databases of run `top_route_25`, the views came to 19 files and
782,807,526 bytes, the check passed and the bad copy failed. How
chip integration uses them is in the integration notes.

## Status

**The current tree's layout is that of run `top_route_25`** (run record
top_route_25), whose steps are given under Targets and results:

- **SIGNOFF PASS cc_slice, 29 passed** (`--release`), in the first
  invocation at db16549.
- **SIGNOFF PASS cc_top, 31 passed** (`--release`), at 46989e2 with the
  flow stages of db16549. The worst VDD drop is 1.849%, at the supply pins
  of `u_slice4`. The rail-end stage after ECO round 3 keeps
  clock cells off the rail stubs at the row ends beyond the grid's last via
  (flow notes, sections 4 and 10).
- `make scan` passed and both tree repeats gave equal databases in the
  first invocation. `make targets-signoff` and `make flat-timing` passed,
  and the views built from its databases passed `make views-check`.
- The top's tree stage and its three ECO rounds balance the slice clock
  pins at SS and FF (flow notes, section 7); the report stage read them
  17.6 ps apart at SS, 16.9 ps at TT and 18.8 ps at FF on its parasitics.
  ECO round 3 repairs setup without buffer removal, which stopped OpenROAD
  with signal 11 in run `top_route_24` (run record top_route_24).

The first invocation of `make signoff` stopped at the top's GDS check, so
the current tree has no single `make signoff` from a clean checkout that
passed every step. The checks fixed since (the settings reader of
6057781, the unit classes of 478873f) do not touch a flow stage.

The following stay open:

- Hold cells (`make hold-loads`): 7,279 in the routed top of
  `top_route_25` (903 after placement), against the goal of well under
  2,000: 2,632 feed input-pin registers, 1,488 scan inputs, 1,626 logic
  inputs and 936 the row station registers behind the slices. Round 3
  took one off each of 200 setup endpoints inside its margin. On the input
  pins the SDC's input delays count from a reference register whose clock path
  gets no reconvergence credit, so the 5% derate on both clock paths is
  made up with delay on each pin (run record top_grt). The tree stage's
  RSZ-0032 lines count fewer cells than it adds (record top_route_13,
  section 6).
- The routed top read -35.9 ps of setup before the ECO in `top_route_25`
  (TNS -3,277.8 ps), beyond the goal of about 20 ps. The three ECO rounds
  closed it to 0.0 ps.
- Flat timing reports the paths between top ports and top registers apart
  (setup -32.02 ps at SS in `top_route_25`), because it counts their input
  delays from the mean clock arrival of every register, the slices'
  included, where the top's sign-off counts them from the top's own
  registers and passes them.
- The ECO's route of changed nets alone stopped on DRT-1231 at kept egress
  flops in earlier runs (three times in `top_route_13`). No round stopped
  so in `top_route_15` to `top_route_21`. In `top_route_24` and
  `top_route_25` round 1 stopped on it at the same three egress flops in
  turn, and its third retry routed with no violation; the retry in a new
  session stays in the flow.
- `runs/signoff.csv` holds the figures that `top_route_13`'s top sign-off
  and `top_route_8`'s slice sign-off recorded, with the slice's wire length
  renewed from `top_route_18`'s slice and the top's exception figures from
  `top_route_17` (`signoff run --record --only routing` and `--only
  exceptions`). Signoff does not record in a release run.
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
- Sizes are over plan: the slice synthesises to 38,387 cells (planned
  26,000) and the top to 36,175 (planned 17,000) in `top_route_25`, within
  the sign-off size limits.
- Timing-driven global placement of the top stops with RSZ-2008 and is off.
- The specification gives no limit for the insertion delay at the slice
  ports. `make targets` reports it only (911.1 ps at SS in
  `top_route_25`).
- Surviving mutants with an argument instead of a test are listed in
  *Zippeite-TOE congestion-control tests* (`tests/README.rst`), section 2.
- The SRAMs are the kit's `fakeram` models with a typical timing view only
  and an assumed power, so every figure through them is an estimate
  (integration notes, section 9).

### RTL freeze

The RTL was frozen at commit 48c9188. From there an RTL change needs a
reason from a report, a review or a failing test. Four have been made
since. The latest repairs four rules of RFC 5681 and RFC 6675 that the
earlier specification broke, together with the reference model, and two
faults beside them (merged at 83e2f0f, tested by the runs named in
*Zippeite-TOE congestion-control tests*, section 1):

- c5a044c: `cc_ahb_regs` derives the initial window by RFC 5681 section
  3.1 (4, 3 or 2 segments by MSS). The old byte bound of 4,380 bytes
  allowed more than three segments of 1,096 to 1,459 bytes.
- 678e634: after an RTO in recovery the slice keeps RecoveryPoint and
  starts no new recovery until an ACK reaches it (RFC 6675 section 5.1).
  SetPipe counts a segment resent but not lost twice (RFC 6675 section 4,
  rule (b)). An ACK that only changes the window is no duplicate (RFC 5681
  section 2, condition (e)), for which the RTT word gains `in_recovery`,
  `rto_hold` and the top byte of the last window, and `recover_off`
  holds the rest of it outside recovery.
- a7c6322: every RTL assertion is off while `scan_en` is high, because
  shift mode opens every clock gate.
- 09a9ddf: a core reset clears the counter-read valid flag only in a cycle
  that changes the acknowledge, so the flag is stable while the fabric side
  loads it.

Of the earlier changes, 0a4d6d8 gates the core chains' `scan_out`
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

Release 1.0 is commit 139b6f1. Run `top_route_16` built it from a clean
checkout with `make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`, then
`make views` (run record top_route_16). The commits after it that touch
the RTL are described in RTL freeze above. Every figure below comes from
that run.

| Item | Result |
|---|---|
| `cc_slice` `signoff run --release` | SIGNOFF PASS, 28 passed (setup +9.98 ps, hold +10.93 ps) |
| `cc_top` `signoff run --release` | SIGNOFF PASS, 30 passed (setup 0.0 ps at func/SS, at a lockup latch, hold +10.0 ps at FF) |
| `make scan` | SCAN PASS on both levels: 8 chains and 7,573 flops in the slice, 16 chains and 70,995 flops in the top |
| `make targets-signoff` | every target passed (slice clock spread 26.1 ps at FF, SLVT 0.55% and 3.76%, channels 4.05 um, pin window 115.8 um) |
| `make flat-timing` | met in func and shift at SS and FF (setup 0.00 ps at func/SS, hold +7.26 ps at FF) |
| `make views`, `make views-check` | 19 views, 771,917,974 bytes; every view listed, matching its checksum and loading |
| `make views-check-bad` | failed the copy without `cc_top_ss.spef`, as it must |
| `make test` (CI trials with an empty HOME) | 7 passed, 0 failed: 19m54s on 139b6f1, 22m16s on c0c2165 |

The release leaves these open, each with its reason in Status above:

- The hold-cell goal (well under 2,000) is not met.
- The routed top before the ECO is 32.6 ps short of setup, beyond the goal
  of about 20 ps.
- Surviving mutants argued unobservable instead of tested, listed in
  *Zippeite-TOE congestion-control tests* (`tests/README.rst`), section 2.
- The egress bench run `egress_stall`, which sign-off does not count at a
  release because it is an extra bench.
- The SRAMs are the kit's `fakeram` models with a typical timing view only
  and an assumed power, so every figure through them is an estimate.
