#!/usr/bin/env python3
# ==============================================================================
# flat_timing.py
# Flat timing runs across both levels, judged from their results
# ==============================================================================

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TCL = ROOT / "scripts" / "flat_timing.tcl"
CORNERS = ("SS", "FF")

# Warnings that the run expects. Any other warning or error line fails it.
EXPECTED_WARNINGS = {
    # A cell with no Liberty view becomes a black box. The Tcl script fails
    # on any such cell with connected pins, so only taps and fill remain.
    "198": re.compile(r"module \S+ not found\. Creating black box for "),
}

# OpenSTA takes the condition of the ICG's gated fall arc as true when scan
# enable is held at 1, and then disables the unconditional arc, which alone
# carries the rising clock edge. Every flop behind a gate loses its clock in
# shift mode. The run-time copies drop that condition from the fall arc.
GATED_FALL = ('timing_type : combinational_fall;', 'when : "(ENA) + (!ENA * SE)";')

PORT_KEYS = ("direction", "bits", "timed", "fed_by", "setup", "hold", "pin_time", "slack_plus_pin_time")
RESULT_KEYS = ("mode", "corner", "propagated_clocks", "period_ps", "slices", "setup", "hold",
               "top_ports", "clock_reference_ps", "ports", "problems")
TOP_PORT_KEYS = ("inputs", "outputs", "names", "setup", "hold")

# A placed database stands in for a final one while none exists. The wire
# estimate comes from placement, and one file serves both corners.
EXPORT = """\
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_db {odb}
source {platform}/setRC.tcl
write_verilog {out}/layout/final.v
estimate_parasitics -placement -spef_file {out}/parasitics/SS.spef
"""


def fail(message):
    print(f"flat_timing.py: {message}", file=sys.stderr)
    sys.exit(1)


def platform():
    home = os.environ.get("FLOW_HOME")
    if not home:
        fail("FLOW_HOME is not set")
    return pathlib.Path(home) / "platforms" / "asap7"


def export(args):
    odb = pathlib.Path(args.odb)
    if not odb.is_file():
        fail(f"missing database {odb}")
    out = pathlib.Path(args.out)
    (out / "layout").mkdir(parents=True, exist_ok=True)
    (out / "parasitics").mkdir(parents=True, exist_ok=True)

    nldm = platform() / "lib" / "NLDM"
    libs = []
    for vt in ("LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            libs += sorted(nldm.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib.gz"))
        libs.append(nldm / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
    libs += [nldm / "fakeram_256x128.lib", nldm / "fakeram_256x64.lib"]
    missing = [str(lib) for lib in libs if not lib.is_file()]
    if missing:
        fail("missing Liberty " + " ".join(missing))

    script = out / "export.tcl"
    script.write_text(EXPORT.format(libs=" ".join(str(lib) for lib in libs), odb=odb,
                                    platform=platform(), out=out))
    log = out / "export.log"
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), str(script)]
    run_logged(command, log, args.timeout, os.environ)

    spef = out / "parasitics" / "SS.spef"
    netlist = out / "layout" / "final.v"
    for path in (netlist, spef):
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} was not written, see {log}")
    (out / "parasitics" / "FF.spef").write_bytes(spef.read_bytes())
    print(f"written: {netlist}, {spef} and FF.spef")


def sequential_copies(lib_dir, corner):
    nldm = platform() / "lib" / "NLDM"
    lib_dir.mkdir(parents=True, exist_ok=True)
    for vt in ("LVT", "SLVT"):
        name = f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"
        source = nldm / name
        copy = lib_dir / name
        if not source.is_file():
            fail(f"missing Liberty {source}")
        if copy.is_file() and copy.stat().st_mtime >= source.stat().st_mtime:
            continue
        lines = source.read_text().split("\n")
        dropped = 0
        for index in range(1, len(lines)):
            if lines[index].strip() == GATED_FALL[1] and lines[index - 1].strip() == GATED_FALL[0]:
                lines[index] = ""
                dropped += 1
        if not dropped:
            fail(f"{source}: no gated fall arc condition found")
        copy.write_text("\n".join(lines))
    return lib_dir


def run_logged(command, log, timeout, env):
    try:
        with open(log, "w") as stream:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"time-out after {timeout} s, see {log}")
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    if done.returncode != 0:
        tail = log.read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail), file=sys.stderr)
        fail(f"{command[0]} exited with {done.returncode}, see {log}")


def unexpected_lines(log):
    found = []
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"(Warning|Error)\s*(\d*)\s*:\s*(.*)", line)
        if not match:
            continue
        kind, number, text = match.groups()
        pattern = EXPECTED_WARNINGS.get(number) if kind == "Warning" else None
        if pattern is None or not pattern.search(text):
            found.append(line)
    return found


def check_result(result, path):
    for key in RESULT_KEYS:
        if key not in result:
            fail(f"{path}: no '{key}'")
    for key in TOP_PORT_KEYS:
        if key not in result["top_ports"]:
            fail(f"{path}: top_ports has no '{key}'")
    for name, record in result["ports"].items():
        for key in PORT_KEYS:
            if key not in record:
                fail(f"{path}: port {name} has no '{key}'")


def judge(args):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    stem = out / f"{args.mode}_{args.corner}"
    json_path = stem.with_suffix(".json")
    log = stem.with_suffix(".log")
    if json_path.exists():
        json_path.unlink()

    env = dict(os.environ)
    env.update({
        "FLAT_MODE": args.mode,
        "FLAT_CORNER": args.corner,
        "FLAT_SLICE_OUT": str(pathlib.Path(args.slice_out).resolve()),
        "FLAT_TOP_OUT": str(pathlib.Path(args.top_out).resolve()),
        "FLAT_JSON": str(json_path),
        "FLAT_SLICES": str(args.slices),
        "FLAT_PROPAGATED": "0" if args.ideal else "1",
        "ROOT_DIR": str(ROOT),
        "FLAT_SEQ_DIR": str(sequential_copies(pathlib.Path(args.lib_dir), args.corner)),
    })
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(TCL)]
    run_logged(command, log, args.timeout, env)

    failures = [f"log: {line}" for line in unexpected_lines(log)]
    if not json_path.is_file():
        fail(f"no result written, see {log}")
    result = json.loads(json_path.read_text())
    check_result(result, json_path)
    if result["mode"] != args.mode or result["corner"] != args.corner:
        fail(f"{json_path}: written for {result['mode']} {result['corner']}")

    failures += [f"problem: {problem}" for problem in result["problems"]]
    for check in ("setup", "hold"):
        wns = result[check]["wns"]
        if wns is None:
            failures.append(f"{check}: no constrained path")
        elif wns < 0:
            failures.append(f"{check}: WNS {wns:.2f} ps, TNS {result[check]['tns']:.2f} ps")
    if not result["propagated_clocks"]:
        print(f"{args.mode} {args.corner}: ideal clocks, for development only")

    print(f"{args.mode} {args.corner}: setup WNS {format_ps(result['setup']['wns'])}, "
          f"hold WNS {format_ps(result['hold']['wns'])}, {len(result['ports'])} slice ports, {log}")
    top = result["top_ports"]
    worst = {key: "none" if top[key] is None else f"{top[key]['value']:.2f} ps at {top[key]['endpoint']}"
             for key in ("setup", "hold")}
    print(f"  top-only port paths ({top['inputs']} inputs, {top['outputs']} outputs; judged by the top's "
          f"sign-off, not here): setup {worst['setup']}, hold {worst['hold']}")
    for line in failures:
        print(f"  {line}")
    return 1 if failures else 0


def format_ps(value):
    return "none" if value is None else f"{value:.2f} ps"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="one mode and corner in sta")
    run.add_argument("--mode", required=True, choices=["func", "shift"])
    run.add_argument("--corner", required=True, choices=CORNERS)
    run.add_argument("--slice-out", required=True, help="the slice's sign-off folder")
    run.add_argument("--top-out", required=True, help="the top's sign-off folder")
    run.add_argument("--out", required=True, help="folder of the results")
    run.add_argument("--slices", type=int, default=8)
    run.add_argument("--threads", type=int, default=2)
    run.add_argument("--timeout", type=int, default=3600)
    run.add_argument("--ideal", action="store_true", help="ideal clocks, for placed databases")
    run.add_argument("--lib-dir", default=str(ROOT / "build" / "flat_work" / "lib"),
                     help="folder of the run-time Liberty copies")

    stand_in = commands.add_parser("export", help="netlist and estimated SPEF of a placed database")
    stand_in.add_argument("--odb", required=True)
    stand_in.add_argument("--out", required=True)
    stand_in.add_argument("--threads", type=int, default=2)
    stand_in.add_argument("--timeout", type=int, default=1800)

    args = parser.parse_args()
    if args.command == "export":
        export(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
