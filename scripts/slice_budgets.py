#!/usr/bin/env python3
# ==============================================================================
# slice_budgets.py
# cc_slice port budgets, written as Tcl and RST
# ==============================================================================

import argparse
import fnmatch
import json
import math
import pathlib
import sys

PERIODS = {"func": 1066.67, "shift": 10000.0}
SETUP_UNCERTAINTY = 32.0
SETUP_CORNER = "SS"

# Slice ports of the interface document, section 2, the clock aside.
SLICE_PORTS = {
    "rst_n": "input", "ack_valid": "input", "ack_desc": "input", "ack_credit": "output",
    "upd_valid": "output", "upd_data": "output", "upd_credit": "input",
    "cfg_mss": "input", "cfg_mss_recip": "input", "cfg_mss_sq": "input", "cfg_init_cwnd": "input",
    "cfg_init_ssthresh": "input", "cfg_rto_init": "input", "cfg_rto_min": "input", "cfg_rto_max": "input",
    "evt_ack": "output", "evt_rxt": "output", "evt_timeout": "output",
    "scan_en": "input", "test_mode": "input", "scan_in": "input", "scan_out": "output",
}

# Port group, direction, ports, share of the period outside the slice, reason.
GROUPS = [
    ("ingress", "input", ["ack_valid", "ack_desc[*]"], 0.64,
     "Driven by the row-station register of the top, a few micrometres from "
     "the channel. The top spends its clock-to-output time and the channel "
     "wire, and the slice registers both ports at the pin."),
    ("egress credit", "input", ["upd_credit"], 0.64,
     "Driven on rows 0 and 1 by the egress credit flip-flop at the foot, "
     "across the spine, and on rows 2 and 3 by the north spine stage. No "
     "row-station register stands between."),
    ("reset", "input", ["rst_n"], 0.60,
     "Last stage of the reset pipeline at the row station. The slice takes "
     "it into one pin register before the fan-out, so the in-slice part is "
     "short."),
    ("configuration", "input", ["cfg_*"], 0.60,
     "Quasi-static copies held by row-station registers and timed as normal "
     "synchronous inputs. No exception is taken on them."),
    ("credit return", "output", ["ack_credit"], 0.64,
     "Captured by the ingress credit register of the row station. The slice "
     "drives it from a flip-flop next to the pin."),
    ("updates", "output", ["upd_valid", "upd_data[*]"], 0.64,
     "Captured by the row-station update register. Output flip-flops sit at "
     "the pin, so only clock-to-output and the port wire are inside."),
    ("events", "output", ["evt_ack", "evt_rxt", "evt_timeout"], 0.60,
     "Captured by the counter pipeline register of the row station, which "
     "is allowed a longer wire than the update bus."),
    ("scan enable", "input", ["scan_en", "test_mode"], 0.60,
     "Static while a mode is in force. They carry a budget so that no path "
     "from them is left unconstrained where a mode lets them switch."),
    ("scan data in", "input", ["scan_in[*]"], 0.60,
     "Chain heads, fed by a scan_in port of the top or by the scan_out pin "
     "of the slice chain ahead, with no flip-flop between."),
    ("scan data out", "output", ["scan_out[*]"], 0.60,
     "Chain tails, captured by the next chain head through the top."),
]

MIN_DELAY = 0.0
REBUDGET_TITLE = "5 Rebudget"
PORT_HEADERS = ["Port", "Mode", "Budget before", "Budget after", "Flat slack", "Instance",
                "Top before", "Top after", "Slice before", "Slice after"]
LINK_HEADERS = ["Mode", "From output", "To input"]


class BudgetError(Exception):
    pass


def base_delay(share, mode):
    return round(share * PERIODS[mode], 1)


def group_of(port):
    for group in GROUPS:
        for pattern in group[2]:
            if fnmatch.fnmatchcase(port, pattern.removesuffix("[*]")):
                return group
    raise BudgetError(f"unknown slice port {port}")


def group_ports(group):
    return [port for port in SLICE_PORTS if group_of(port) is group]


# ------------------------------------------------------------------------------
# Rebudget
# ------------------------------------------------------------------------------

def tenth(value):
    return None if value is None else round(value, 1)


def read_flat(paths):
    """Port rows and slice-to-slice links of each mode, from flat timing results."""
    rows = {}
    links = set()
    for path in paths:
        try:
            result = json.loads(pathlib.Path(path).read_text())
        except (OSError, ValueError) as error:
            raise BudgetError(f"{path}: {error}")
        try:
            mode = result["mode"]
            if mode not in PERIODS:
                raise BudgetError(f"{path}: unknown mode {mode}")
            if result["corner"] != SETUP_CORNER:
                raise BudgetError(f"{path}: corner {result['corner']}, budgets take {SETUP_CORNER}")
            if any(key[1] == mode for key in rows):
                raise BudgetError(f"{path}: a second result for mode {mode}")
            if abs(result["period_ps"] - PERIODS[mode]) > 0.01:
                raise BudgetError(f"{path}: period {result['period_ps']} ps, expected {PERIODS[mode]}")
            if not result["propagated_clocks"]:
                raise BudgetError(f"{path}: ideal clocks, not a result from extracted layouts")
            if result["problems"]:
                raise BudgetError(f"{path}: the run reported problems: {result['problems'][0]}")
            ports = result["ports"]
            unknown = [port for port in ports if port not in SLICE_PORTS]
            if unknown:
                raise BudgetError(f"{path}: unknown slice port {', '.join(unknown)}")
            missing = [port for port in SLICE_PORTS if port not in ports]
            if missing:
                raise BudgetError(f"{path}: no result for slice ports {', '.join(missing)}")
            for port, record in ports.items():
                if record["direction"] != SLICE_PORTS[port]:
                    raise BudgetError(f"{path}: {port} is an {record['direction']}")
                rows[port, mode] = port_row(port, mode, record)
                for source in record["fed_by"]:
                    if SLICE_PORTS.get(source) != "output":
                        raise BudgetError(f"{path}: {port} fed by {source}, not a slice output")
                    links.add((mode, source, port))
        except (KeyError, TypeError) as error:
            raise BudgetError(f"{path}: malformed result ({error})")
    missing = [mode for mode in PERIODS if not any(key[1] == mode for key in rows)]
    if missing:
        raise BudgetError(f"no flat result for mode {', '.join(missing)}")
    return rows, sorted(links), None


def port_row(port, mode, record):
    """Flat slack of a port and its split at the pin, against the starting budget."""
    if record["setup"] is None:
        return {"flat": None, "instance": None, "top": None, "slice": None}
    budget = base_delay(group_of(port)[3], mode)
    period = PERIODS[mode]
    latest = record["pin_time"]["value"]
    least = record["slack_plus_pin_time"]["value"]
    if SLICE_PORTS[port] == "input":
        top = budget - latest
        inside = least - budget
    else:
        inside = period - SETUP_UNCERTAINTY - budget - latest
        top = least - period + SETUP_UNCERTAINTY + budget
    return {"flat": tenth(record["setup"]["value"]), "instance": record["setup"]["instance"],
            "top": tenth(top), "slice": tenth(inside)}


def rebudget(rows, links):
    """New delays of each group and mode from the recorded port rows."""
    delays = {}
    for mode in PERIODS:
        for group in GROUPS:
            name, _, _, share, _ = group
            delay = base_delay(share, mode)
            timed = [rows[port, mode] for port in group_ports(group) if rows[port, mode]["top"] is not None]
            if timed:
                worst_top = min(row["top"] for row in timed)
                worst_slice = min(row["slice"] for row in timed)
                delay = round(delay + (worst_slice - worst_top) / 2, 1)
            delays[name, mode] = min(max(delay, 0.0), PERIODS[mode])

    # A top path between two slice ports leaves each end's slice its period
    # less the budget, and the two shares must fit in one period.
    for _ in range(len(links) + 1):
        changed = False
        for mode, source, sink in links:
            out_name = group_of(source)[0]
            in_name = group_of(sink)[0]
            excess = PERIODS[mode] - delays[out_name, mode] - delays[in_name, mode]
            if excess > 0:
                raise_by = math.ceil(excess / 2 * 10) / 10
                delays[out_name, mode] = round(delays[out_name, mode] + raise_by, 1)
                if in_name != out_name:
                    delays[in_name, mode] = round(delays[in_name, mode] + raise_by, 1)
                changed = True
        if not changed:
            return delays
    raise BudgetError("the slice-to-slice links leave no consistent budgets")


# ------------------------------------------------------------------------------
# Rebudget record in doc/budgets.rst
# ------------------------------------------------------------------------------

def number(value):
    return "none" if value is None else f"{value:.1f}"


def parse_number(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise BudgetError(f"{where}: '{text}' is not a number")


def table_rows(lines, headers, where):
    """Rows of the generated table whose header row starts with these headers."""
    for index, line in enumerate(lines):
        if line.split() == " ".join(headers).split() and index > 0 and lines[index - 1].startswith("="):
            rule = lines[index - 1]
            if lines[index + 1] != rule:
                raise BudgetError(f"{where}: table '{headers[0]}' has no rule under its header")
            rows = []
            for row in lines[index + 2:]:
                if row == rule:
                    return rows
                rows.append(row.split())
            raise BudgetError(f"{where}: table '{headers[0]}' is not closed")
    raise BudgetError(f"{where}: no table '{headers[0]}'")


SOURCE_LEAD = "The flat result used is that of "


def read_record(path):
    """The rebudget already applied, or None while the budgets are the starting ones."""
    if not path.exists():
        return None
    lines = path.read_text().splitlines()
    if REBUDGET_TITLE not in lines:
        return None
    section = lines[lines.index(REBUDGET_TITLE):]
    if not any(line.startswith("The following table gives each port's budget") for line in section):
        return None
    rows = {}
    for fields in table_rows(section, PORT_HEADERS, path):
        if len(fields) != 10:
            raise BudgetError(f"{path}: unread row '{' '.join(fields)}'")
        port, mode = fields[0], fields[1]
        group_of(port)
        if mode not in PERIODS:
            raise BudgetError(f"{path}: unknown mode {mode}")
        rows[port, mode] = {"flat": parse_number(fields[4], path),
                            "instance": None if fields[5] == "none" else fields[5],
                            "top": parse_number(fields[6], path),
                            "slice": parse_number(fields[8], path)}
    missing = [f"{port} {mode}" for port in SLICE_PORTS for mode in PERIODS if (port, mode) not in rows]
    if missing:
        raise BudgetError(f"{path}: no rebudget row for {', '.join(missing)}")
    links = []
    for fields in table_rows(section, LINK_HEADERS, path):
        if fields == ["none"]:
            continue
        if len(fields) != 3 or fields[0] not in PERIODS:
            raise BudgetError(f"{path}: unread row '{' '.join(fields)}'")
        links.append(tuple(fields))
    sources = [line[len(SOURCE_LEAD):] for line in section if line.startswith(SOURCE_LEAD)]
    if len(sources) != 1 or not sources[0].endswith("."):
        raise BudgetError(f"{path}: no line '{SOURCE_LEAD}...' naming the flat run")
    return rows, sorted(links), sources[0][:-1]


# ------------------------------------------------------------------------------
# Tcl
# ------------------------------------------------------------------------------

def tcl_text(delays):
    lines = [
        "# " + "=" * 78,
        "# cc_slice_budgets.tcl",
        "# cc_slice port delays per mode",
        "# " + "=" * 78,
        "# Generated by scripts/slice_budgets.py. Edit that script and run it again.",
        "",
        "# Sourced by cc_slice.sdc after the clock, case analysis and loads are set,",
        "# with core_arrival holding the words from at_mean_arrival.",
        "",
    ]
    for mode in PERIODS:
        keyword = "if" if mode == "func" else "} elseif"
        lines.append(f'{keyword} {{$slice_mode eq "{mode}"}} {{')
        for name, direction, ports, _, _ in GROUPS:
            delay = delays[name, mode]
            command = f"set_{direction}_delay"
            selection = f"[get_ports {{{' '.join(ports)}}}]"
            lines.append(f"    # {name}")
            lines.append(f"    {command} {{*}}$core_arrival -max {delay:8.1f} {selection}")
            lines.append(f"    {command} {{*}}$core_arrival -min {MIN_DELAY:8.1f} {selection}")
        lines.append("")
    lines[-1] = "} else {"
    lines.append('    error "cc_slice_budgets.tcl: unknown mode $slice_mode"')
    lines.append("}")
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------------------
# Sign-off port budgets
# ------------------------------------------------------------------------------

def toml_text(delays):
    """The [[timing.port]] entries that sign-off checks the slice SDC against."""
    lines = [
        "# " + "-" * 78,
        "# cc_slice_budgets.toml",
        "# cc_slice port budgets per mode, for the sdc check of sign-off",
        "# " + "-" * 78,
        "# Generated by scripts/slice_budgets.py. Edit that script and run it again.",
        "",
    ]
    for mode in PERIODS:
        for name, direction, ports, _, _ in GROUPS:
            names = ", ".join(f'"{port.removesuffix("[*]")}"' for port in ports)
            key = "input_ns" if direction == "input" else "output_ns"
            lines += [
                f"# {name}, {mode}",
                "[[timing.port]]",
                f"name  = [{names}]",
                f'modes = ["{mode}"]',
                f"{key} = [{MIN_DELAY / 1000:.4f}, {delays[name, mode] / 1000:.4f}]",
                "",
            ]
    return "\n".join(lines)


# ------------------------------------------------------------------------------
# RST
# ------------------------------------------------------------------------------

def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(str(h).ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        out.append(" ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    out.append(rule)
    return out


def rst_text(delays, record):
    func = PERIODS["func"]
    shift = PERIODS["shift"]
    out = [
        ".. " + "=" * 76,
        ".. budgets.rst",
        ".. cc_slice port budgets",
        ".. " + "=" * 76,
        "",
        "=" * 28,
        "cc_slice port budgets",
        "=" * 28,
        "",
        "This file is generated by ``scripts/slice_budgets.py``.",
        "",
        "1 Basis",
        "=======",
        "",
        "Every input of ``cc_slice`` other than ``upd_credit`` and the scan and",
        "test ports is driven by a row-station flip-flop of ``cc_top``, and every",
        "output other than ``scan_out`` is captured by one. Both sides register",
        "within a few micrometres of the pin, so such a port path is the top's",
        "clock-to-output time, at most a few tens of micrometres of wire in the",
        "10 um channel, and the slice's own pin register. ``upd_credit`` is",
        "driven on rows 0 and 1 by the egress credit flip-flop at the foot,",
        "across the spine, and on rows 2 and 3 by the north spine stage.",
        "``scan_in`` comes from a ``scan_in`` port of the top or from the",
        "``scan_out`` pin of the slice chain ahead, with no flip-flop between.",
        "The budget is the part of the period given to the top, counted from the",
        "mean ``core_clk`` arrival at the slice's registers (``at_mean_arrival``).",
        "The top is given 60 to 64% of the period, which leaves the slice's",
        "port-register paths at least a third of it.",
        "",
        "The slice keeps the remainder less the setup uncertainty of 32 ps. In",
        f"functional mode (period {func} ps) that is {func * 0.36 - 32:.0f} ps at a",
        f"64% budget and {func * 0.40 - 32:.0f} ps at 60%, against well under",
        "100 ps for a port buffer and one flip-flop at the slow corner.",
        "",
        "2 Budgets",
        "=========",
        "",
    ]
    if record is None:
        out += [
            "The following table gives the maximum delay of each port group in both",
            f"modes (func {func} ps, shift {shift:.0f} ps). Every minimum delay is",
            f"{MIN_DELAY:.0f} ps, which leaves the whole hold check to the slice side.",
            "",
        ]
        rows = []
        for name, direction, ports, share, _ in GROUPS:
            rows.append([name, direction, ", ".join(f"``{p}``" for p in ports),
                         f"{share * 100:.0f}%", f"{share * func:.1f}", f"{share * shift:.1f}"])
        out += table(["Group", "Delay", "Ports", "Share", "func (ps)", "shift (ps)"], rows)
    else:
        out += [
            "The following table gives the maximum delay of each port group in both",
            f"modes (func {func} ps, shift {shift:.0f} ps) after the rebudget of",
            f"section 5. Every minimum delay is {MIN_DELAY:.0f} ps, which leaves the whole",
            "hold check to the slice side.",
            "",
        ]
        rows = []
        for name, direction, ports, _, _ in GROUPS:
            rows.append([name, direction, ", ".join(f"``{p}``" for p in ports),
                         f"{delays[name, 'func']:.1f}", f"{delays[name, 'func'] / func * 100:.1f}%",
                         f"{delays[name, 'shift']:.1f}", f"{delays[name, 'shift'] / shift * 100:.1f}%"])
        out += table(["Group", "Delay", "Ports", "func (ps)", "func share", "shift (ps)", "shift share"], rows)
    out += [
        "",
        "3 Reasons",
        "=========",
        "",
        "The following table gives the reason for each group's share.",
        "",
    ]
    out += table(["Group", "Reason"], [[name, reason] for name, _, _, _, reason in GROUPS])
    out += [
        "",
        "4 Modes",
        "=======",
        "",
        "In functional mode ``scan_en`` and ``test_mode`` are held at 0 by case",
        "analysis. In shift mode both are held at 1 and ``core_clk`` runs at",
        "10 ns, so the scan data ports are timed there. No false path or",
        "multicycle path is set on any port.",
        "",
    ]
    out += rebudget_text(delays, record)
    return "\n".join(out)


def rebudget_text(delays, record):
    out = [
        REBUDGET_TITLE,
        "=" * len(REBUDGET_TITLE),
        "",
        "The budgets are rebudgeted once, from the first flat timing of ``cc_top``",
        "with extracted parasitics, in which every slice instance is linked as its",
        "own netlist (``make flat-timing``). Setup at SS in each mode is used.",
        "",
        "Each flat path through a slice port is split at the pin. The top side runs",
        "from the clock to the pin of an input, or from the pin of an output to the",
        "capturing register, and its slack is the budget less the time it takes.",
        "The slice side has the rest, so the two slacks add up to the flat slack.",
        "Times are counted from the mean clock arrival at the registers of the",
        "slice instance, as in the slice's own constraints, and the whole port net",
        "is counted on the top side.",
        "",
        "For each group and mode, the budget moves by half the difference between",
        "the worst slice-side slack and the worst top-side slack of its ports, so",
        "that both levels are left the same worst slack. On a top path from a slice",
        "output to a slice input, the two slices keep the period less the budget",
        "at each end, and these two shares must not add up to more than the",
        "period. Where they would, both budgets are raised by half the excess. A",
        "group without a timed path keeps its budget. The new budgets are rounded",
        "to 0.1 ps and are not changed again.",
        "",
    ]
    if record is None:
        out += [
            "No flat result has been applied yet, so the budgets of section 2 are the",
            "starting ones.",
            "",
        ]
        return out
    rows, links, source = record
    out += [
        SOURCE_LEAD + source + ".",
        "",
        "The following table gives each port's budget before and after the",
        "rebudget, the worst flat setup slack and the instance that set it, and",
        "the worst top-side and slice-side slacks before and after (ps). A port",
        "without a timed path shows none. The flat slack itself changes only when",
        "a level is implemented again against the new budgets.",
        "",
    ]
    body = []
    for group in GROUPS:
        name, _, _, share, _ = group
        for port in group_ports(group):
            for mode in PERIODS:
                row = rows[port, mode]
                before = base_delay(share, mode)
                after = delays[name, mode]
                move = after - before
                top_after = None if row["top"] is None else row["top"] + move
                slice_after = None if row["slice"] is None else row["slice"] - move
                body.append([port, mode, number(before), number(after), number(row["flat"]),
                             row["instance"] or "none", number(row["top"]), number(top_after),
                             number(row["slice"]), number(slice_after)])
    out += table(PORT_HEADERS, body)
    out += [
        "",
        "The following table lists the top paths from a slice output to a slice",
        "input that the flat run found.",
        "",
    ]
    out += table(LINK_HEADERS, [list(link) for link in links] or [["none", "", ""]])
    out.append("")
    return out


def main():
    parser = argparse.ArgumentParser(description="Write the cc_slice port budgets as Tcl and RST.")
    parser.add_argument("--root", default=pathlib.Path(__file__).resolve().parent.parent, type=pathlib.Path)
    parser.add_argument("--check", action="store_true", help="fail when the written files are stale")
    parser.add_argument("--flat", nargs="+", metavar="JSON",
                        help="flat timing results at SS, one per mode, for the one rebudget")
    parser.add_argument("--source", help="the run, layouts and commit that made the flat results")
    args = parser.parse_args()
    tcl_path = args.root / "sdc" / "cc_slice_budgets.tcl"
    rst_path = args.root / "doc" / "budgets.rst"
    toml_path = args.root / "signoff" / "cc_slice_budgets.toml"

    # The rebudget is recorded in doc/budgets.rst, and both files are derived
    # from that record afterwards, so --check needs no flat result.
    try:
        record = read_record(rst_path)
        if args.flat:
            if args.check:
                raise BudgetError("--check takes no flat result")
            if record is not None:
                raise BudgetError(f"{rst_path} already holds the rebudget, which is done once")
            if not args.source:
                raise BudgetError("--flat needs --source, naming the run that made the results")
            rows, links, _ = read_flat(args.flat)
            record = rows, links, args.source.rstrip(".")
        if record is None:
            delays = {(name, mode): base_delay(share, mode) for name, _, _, share, _ in GROUPS for mode in PERIODS}
        else:
            delays = rebudget(*record[:2])
    except BudgetError as error:
        print(f"slice_budgets.py: {error}", file=sys.stderr)
        return 1

    outputs = {
        tcl_path: tcl_text(delays),
        toml_path: toml_text(delays),
        rst_path: rst_text(delays, record),
    }
    stale = []
    for path, text in outputs.items():
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(str(path))
        else:
            path.write_text(text)
    if stale:
        print("stale: " + " ".join(stale), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
