#!/usr/bin/env python3
# ==============================================================================
# scan_shift_mutate.py
# Scan chain faults for the scan shift's failure cases
# ==============================================================================

"""Write a copy of a netlist with the scan chain fault that a case names.

    scan_shift_mutate.py --case tests/cases/scan/NAME.case --netlist IN.v \
        [--slice-netlist cc_slice.v] --out OUT.v

The case format is described in tests/cases/scan/README.
"""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import scan_shift  # noqa: E402
from scan_shift import CheckError  # noqa: E402

CUT = re.compile(r"cut chain (\d+) flop (\d+)")
CUT_LATCH = re.compile(r"cut chain (\d+) latch (\d+)")
RECLOCK = re.compile(r"reclock chain (\d+) latch (\d+)")
MOVE = re.compile(r"move chain (\d+) flop (\d+) to chain (\d+) flop (\d+)")
UNGATE = re.compile(r"ungate chain (\d+)")


def read_case(path):
    level = None
    faults = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#") or text.startswith("expect "):
            continue
        words = text.split()
        if words[0] == "level" and len(words) == 2 and words[1] in scan_shift.LEVELS:
            level = words[1]
        elif CUT.fullmatch(text):
            faults.append(("cut",) + tuple(int(value) for value in CUT.fullmatch(text).groups()))
        elif CUT_LATCH.fullmatch(text):
            faults.append(("cut latch",) + tuple(int(value) for value in CUT_LATCH.fullmatch(text).groups()))
        elif RECLOCK.fullmatch(text):
            faults.append(("reclock",) + tuple(int(value) for value in RECLOCK.fullmatch(text).groups()))
        elif MOVE.fullmatch(text):
            faults.append(("move",) + tuple(int(value) for value in MOVE.fullmatch(text).groups()))
        elif UNGATE.fullmatch(text):
            faults.append(("ungate", int(UNGATE.fullmatch(text).group(1))))
        else:
            raise CheckError(f"{path}:{number}: unparsed line")
    if level is None or not faults:
        raise CheckError(f"{path}: a case needs a 'level' line and at least one fault")
    return level, faults


def net_text(bit):
    name, index = bit
    text = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "
    return text if index is None else f"{text}[{index}]"


def flop(design, traces, chain, position):
    flops = traces[chain].flops
    if not traces[chain].complete:
        raise CheckError(f"chain {chain} does not trace: {traces[chain].problem}")
    if not 1 <= position <= len(flops):
        raise CheckError(f"chain {chain} has {len(flops)} flops, not {position}")
    return design.instances[flops[position - 1]]


def lockup(design, traces, chain, position):
    """Lockup latch N of a chain, counted from scan_in, and the flop after it."""
    lockups = traces[chain].lockups
    if not traces[chain].complete:
        raise CheckError(f"chain {chain} does not trace: {traces[chain].problem}")
    if not 1 <= position <= len(lockups):
        raise CheckError(f"chain {chain} has {len(lockups)} lockup latches, not {position}")
    latch, _, after = lockups[position - 1]
    return design.instances[latch], design.instances[after]


def output_gate(design, chain):
    """The scan_en gate that drives scan_out[chain], through buffers."""
    bit = ("scan_out", chain)
    for _ in range(64):
        driver = design.drivers.get(bit)
        if driver is None or driver[0] == "port":
            break
        if driver[0] == "assign":
            bit = driver[1]
            continue
        instance = driver[1]
        if instance.master.startswith(scan_shift.SCAN_GATE_PREFIX):
            return instance
        if not instance.master.startswith(scan_shift.BUFFER_PREFIXES):
            break
        bit = design.pin_net(instance, "A")
    raise CheckError(f"scan_out[{chain}] has no {scan_shift.SCAN_GATE_PREFIX} gate behind buffers")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--case", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slice-netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        level, faults = read_case(arguments.case)
        settings = scan_shift.LEVELS[level]
        library = scan_shift.Library()
        reader, modules = scan_shift.read_netlist(arguments.netlist)
        if settings["module"] not in modules:
            raise CheckError(f"{arguments.netlist} has no module {settings['module']}")

        submodules = {}
        slice_traces = None
        if level == "top":
            if not arguments.slice_netlist:
                raise CheckError("the top needs --slice-netlist")
            _, slice_modules = scan_shift.read_netlist(arguments.slice_netlist)
            submodules["cc_slice"] = slice_modules["cc_slice"]
            slice_design = scan_shift.Design(slice_modules["cc_slice"], library, {})
            slice_traces, _, _ = scan_shift.check_level(slice_design, 8, ["core_clk"])
        design = scan_shift.Design(modules[settings["module"]], library, submodules)
        traces, _, _ = scan_shift.check_level(design, settings["chains"], settings["clocks"], slice_traces)

        # Pin edits as (instance, pin, new net or None)
        edits = []
        for fault in faults:
            if fault[0] == "cut":
                _, chain, position = fault
                edits.append((flop(design, traces, chain, position), "SI", None))
                continue
            if fault[0] == "cut latch":
                latch, _ = lockup(design, traces, fault[1], fault[2])
                edits.append((latch, "D", None))
                continue
            if fault[0] == "reclock":
                latch, after = lockup(design, traces, fault[1], fault[2])
                edits.append((latch, "CLK", design.pin_net(after, "CLK")))
                continue
            if fault[0] == "ungate":
                # The gate's scan_en input takes the chain's own net, so the
                # gate still passes the chain in shift mode but no longer
                # holds the pin at 0 outside it.
                gate = output_gate(design, fault[1])
                nets = {pin: design.pin_net(gate, pin) for pin in ("A", "B")}
                enables = [pin for pin, net in nets.items()
                           if net is not None and design.buffered_port(net) == "scan_en"]
                if len(enables) != 1:
                    raise CheckError(f"{gate.name} does not take scan_en on exactly one input")
                other = "B" if enables[0] == "A" else "A"
                edits.append((gate, enables[0], nets[other]))
                continue
            _, chain, position, target_chain, target_position = fault
            moved = flop(design, traces, chain, position)
            if any(launch == moved.name for _, launch, _ in traces[chain].lockups):
                raise CheckError(f"{moved.name} launches a lockup latch, which the move would leave on no chain")
            after = flop(design, traces, chain, position + 1)
            ahead = flop(design, traces, target_chain, target_position)
            moved_in = design.pin_net(moved, "SI")
            moved_out = design.pin_net(moved, "QN")
            if moved_in is None or moved_out is None:
                raise CheckError(f"{moved.name} has an open SI or QN")
            edits.append((after, "SI", moved_in))
            edits.append((moved, "SI", design.pin_net(ahead, "SI")))
            edits.append((ahead, "SI", moved_out))

        text = reader.text
        spans = []
        for instance, pin, net in edits:
            if pin not in instance.pin_spans:
                raise CheckError(f"{instance.name} has no {pin} connection to edit")
            start, end = instance.pin_spans[pin]
            spans.append((start, end, "()" if net is None else f"({net_text(net)})"))
        for start, end, replacement in sorted(spans, reverse=True):
            text = text[:start] + replacement + text[end:]
        out = pathlib.Path(arguments.out)
        out.parent.mkdir(parents=True, exist_ok=True)
        scan_shift.write_if_changed(out, text)
        for instance, pin, net in edits:
            print(f"scan_shift_mutate: {instance.name} {pin} -> "
                  f"{'open' if net is None else scan_shift.bit_name(net)}")
        return 0
    except CheckError as error:
        print(f"scan_shift_mutate: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
