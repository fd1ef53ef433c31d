#!/usr/bin/env python3
# ==============================================================================
# flat_ports.py
# Slice port flat slacks beside the rebudget
# ==============================================================================

import argparse
import json
import pathlib
import sys

import slice_budgets as budgets

CORNERS = ("SS", "FF")


def fail(message):
    print(f"flat_ports.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_result(folder, mode, corner):
    path = folder / f"{mode}_{corner}.json"
    try:
        result = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    if result.get("mode") != mode or result.get("corner") != corner:
        fail(f"{path}: holds {result.get('mode')} at {result.get('corner')}")
    if not result.get("propagated_clocks"):
        fail(f"{path}: ideal clocks, not a result from extracted layouts")
    if result.get("problems"):
        fail(f"{path}: the run reported problems: {result['problems'][0]}")
    ports = result.get("ports", {})
    missing = [port for port in budgets.SLICE_PORTS if port not in ports]
    if missing:
        fail(f"{path}: no result for slice ports {', '.join(missing)}")
    return path, ports


def split(port, mode, budget, record):
    """Top-side and slice-side slack of a port against its budget."""
    latest = record["pin_time"]["value"]
    least = record["slack_plus_pin_time"]["value"]
    if budgets.SLICE_PORTS[port] == "input":
        return budget - latest, least - budget
    period = budgets.PERIODS[mode]
    inside = period - budgets.SETUP_UNCERTAINTY - budget - latest
    return least - period + budgets.SETUP_UNCERTAINTY + budget, inside


def cell(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Tabulate each slice port's flat slacks beside the rebudget.")
    parser.add_argument("--flat", required=True, type=pathlib.Path, help="folder of make flat-timing results")
    parser.add_argument("--source", required=True, help="the run that made the flat results")
    parser.add_argument("--root", default=pathlib.Path(__file__).resolve().parent.parent, type=pathlib.Path)
    args = parser.parse_args()

    try:
        record = budgets.read_record(args.root / "doc" / "budgets.rst")
        if record is None:
            fail("the budget record holds no rebudget")
        delays = budgets.rebudget(*record[:2])
    except budgets.BudgetError as error:
        fail(str(error))
    rebudget_rows = record[0]

    headers = ["Port", "Mode", "Budget", "Rebudget flat", "Final flat", "Instance",
               "Top side", "Slice side", "Hold FF", "Hold instance"]
    rows = []
    for mode in budgets.PERIODS:
        _, setup_ports = read_result(args.flat, mode, "SS")
        _, hold_ports = read_result(args.flat, mode, "FF")
        for port in budgets.SLICE_PORTS:
            group = budgets.group_of(port)
            budget = delays[group[0], mode]
            setup = setup_ports[port]
            hold = hold_ports[port]["hold"]
            if setup["setup"] is None:
                final, instance, top, inside = None, "none", None, None
            else:
                final = setup["setup"]["value"]
                instance = setup["setup"]["instance"]
                top, inside = split(port, mode, budget, setup)
            rows.append([port, mode, cell(budget), cell(rebudget_rows[port, mode]["flat"]), cell(final),
                         instance, cell(top), cell(inside),
                         cell(None if hold is None else hold["value"]),
                         "none" if hold is None else hold["instance"]])

    widths = [max(len(header), *(len(row[index]) for row in rows)) for index, header in enumerate(headers)]
    rule = " ".join("=" * width for width in widths)
    lines = [f".. Written by scripts/flat_ports.py from the flat results of {args.source}.",
             "", rule, " ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    lines += [" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
