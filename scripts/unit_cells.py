#!/usr/bin/env python3
# ==============================================================================
# unit_cells.py
# Standard cells and area of each unit
# ==============================================================================

import argparse
import os
import pathlib
import re
import subprocess
import sys
import tempfile

GENERATOR = "scripts/unit_cells.py"

# Units in table order: pattern on the unit's instance path, row label. The
# label None puts the cells into the module's own logic.
UNITS = {
    "cc_slice": [
        (r"u_issue", "u_issue"),
        (r"u_rtt", "u_rtt"),
        (r"u_scoreboard", "u_scoreboard"),
        (r"u_window", "u_window"),
        (r"u_divider", "u_divider"),
        (r"u_recovery", "u_recovery"),
        (r"u_output", "u_output"),
        (r"g_stage_gate\[\d+\]\.u_gate", None),
    ],
    "cc_top": [
        (r"u_ingress", "u_ingress"),
        (r"u_timestamp", "u_timestamp"),
        (r"u_core_reset_sync", "u_core_reset_sync"),
        (r"u_spine_north", "u_spine_north"),
        (r"u_spine_south", "u_spine_south"),
        (r"g_row\[0\]\.u_station", "g_row[0].u_station"),
        (r"g_row\[1\]\.u_station", "g_row[1].u_station"),
        (r"g_row\[2\]\.u_station", "g_row[2].u_station"),
        (r"g_row\[3\]\.u_station", "g_row[3].u_station"),
        (r"u_egress", "u_egress"),
        (r"u_counters", "u_counters"),
        (r"u_ahb_regs", "u_ahb_regs"),
    ],
}

# Cells added by the flow, by instance name
FLOW_GROUPS = [
    ("Clock tree", r"clkbuf_.*|clkload\d+|delaybuf_\d+_.*|\w+_clk_(tree|gate|block|eco)_delay_[\d_]+"
                   r"|\w+_clk_block_(isolate|trim)_\d+"
                   r"|\w+_clk_skew_\d+_\d+|clock_slew_\w*\d+|sram_clock_\d+_\d+|u_slice\d+_clock_driver"),
    ("Hold cells", r"hold\d+|hold_mend_\d+"),
    ("Port buffers", r"input\d+|output\d+"),
    ("Repair buffers", r"(place|rebuffer|wire|load_slew|split|max_length|clone|fanout)\d*"),
    ("Scan stitching", r"scan_lockup_\d+_\d+|scan_(in|out)_\d+_buffer"),
]
TIE_GROUP = "Tie cells"
PHYSICAL_GROUPS = ["Taps", "Row ends", "Decap", "Fill"]
MODULE_SUFFIX = " module"

LOGIC, PHYSICAL, MACRO = "logic", "physical", "macro"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "parameter",
            "localparam", "supply0", "supply1", "tri", "defparam", "specify", "endspecify", "function",
            "endfunction", "task", "endtask", "initial", "always", "integer", "genvar", "generate",
            "endgenerate"}


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

def platform_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise Failure("FLOW_HOME is not set")
    lef_dir = pathlib.Path(home) / "platforms" / "asap7" / "lef"
    lefs = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted(lef_dir.glob("fakeram_*.lef"))
    if not lefs:
        raise Failure(f"no ASAP7 cell LEF in {lef_dir}")
    return lefs


def read_lef(path, masters):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read LEF {path}: {error}")
    name = None
    for line in lines:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if name is None:
            if words[0] == "MACRO" and len(words) == 2:
                name, kind, size = words[1], None, None
            continue
        if words[0] == "END" and words[1:2] == [name]:
            if size is None:
                raise Failure(f"{path}: MACRO {name} has no SIZE")
            masters.setdefault(name, (kind or "CORE", size[0], size[1]))
            name = None
        elif words[0] == "CLASS" and kind is None:
            kind = "_".join(word for word in words[1:] if word != ";")
        elif words[0] == "SIZE" and size is None and len(words) >= 4 and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
    return masters


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def read_netlist(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"missing netlist {path}")
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = {}
    for match in re.finditer(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)^\s*endmodule\b", text, re.S | re.M):
        cells = []
        header = r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\("
        for cell in re.finditer(header, match.group(2), re.M):
            if cell.group(1) not in KEYWORDS:
                cells.append((cell.group(2).lstrip("\\"), cell.group(1).lstrip("\\")))
        modules[match.group(1).lstrip("\\")] = cells
    if not modules:
        raise Failure(f"{path}: no module")

    used = {master for cells in modules.values() for _, master in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Failure(f"{path}: {len(tops)} top modules ({' '.join(tops)})")
    design = tops[0]
    nested = sorted(master for _, master in modules[design] if master in modules)
    if nested:
        raise Failure(f"{path}: hierarchical netlist, {design} instantiates module {nested[0]}")
    if not modules[design]:
        raise Failure(f"{path}: module {design} has no cells")
    return design, modules[design]


# ------------------------------------------------------------------------------
# Database, read inside OpenROAD
# ------------------------------------------------------------------------------

def dump_database(database, out):
    import odb

    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, database)
    except Exception as error:
        sys.exit(f"unit_cells.py: cannot read {database}: {error}")
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"unit_cells.py: no block in {database}")
    block = db.getChip().getBlock()
    dbu = db.getTech().getDbUnitsPerMicron()

    def box(rect):
        return "\t".join(str(value / dbu) for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    masters = {}
    with open(out, "w") as stream:
        stream.write(f"# Generated by {GENERATOR} from {database}\n")
        stream.write(f"design\t{block.getName()}\n")
        stream.write(f"die\t{box(block.getDieArea())}\n")
        stream.write(f"core\t{box(block.getCoreArea())}\n")
        for blockage in block.getBlockages():
            kind = "soft" if blockage.isSoft() else "hard"
            stream.write(f"blockage\t{kind}\t{box(blockage.getBBox())}\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            masters[master.getName()] = master
            line = f"inst\t{inst.getName()}\t{master.getName()}\t{inst.getSourceType()}"
            if master.isBlock():
                line += f"\t{box(inst.getBBox())}"
            stream.write(line + "\n")
        for name, master in sorted(masters.items()):
            stream.write(f"master\t{name}\t{master.getType()}\t{master.getWidth() / dbu}\t"
                         f"{master.getHeight() / dbu}\n")
        stream.write("end\n")


def read_database(path, threads, timeout):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"missing database {path}")
    with tempfile.TemporaryDirectory(prefix="unit_cells_") as work:
        dump = pathlib.Path(work) / "cells.tsv"
        log = pathlib.Path(work) / "openroad.log"
        env = dict(os.environ, UNIT_CELLS_DB=str(path.resolve()), UNIT_CELLS_DUMP=str(dump))
        command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
                   str(pathlib.Path(__file__).resolve())]
        try:
            with open(log, "w") as stream:
                done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env, timeout=timeout)
        except FileNotFoundError:
            raise Failure("openroad not found")
        except subprocess.TimeoutExpired:
            raise Failure(f"openroad took over {timeout} s on {path}")
        lines = dump.read_text().splitlines() if dump.is_file() else []
        if done.returncode != 0 or not lines or lines[-1] != "end":
            output = log.read_text(errors="replace").splitlines()
            errors = [line.strip() for line in output if re.search(r"what\(\)|ERROR|Error|unit_cells\.py", line)]
            detail = "\n".join(errors or output[-10:])
            raise Failure(f"cannot read database {path} (openroad exit {done.returncode}):\n{detail}")

    result = {"design": None, "cells": [], "masters": {}, "blockages": [], "blocks": []}
    for line in lines[1:-1]:
        fields = line.split("\t")
        if fields[0] == "design":
            result["design"] = fields[1]
        elif fields[0] in ("die", "core"):
            result[fields[0]] = tuple(float(value) for value in fields[1:5])
        elif fields[0] == "blockage":
            result["blockages"].append((fields[1], tuple(float(value) for value in fields[2:6])))
        elif fields[0] == "inst":
            result["cells"].append((fields[1].replace("\\", ""), fields[2], fields[3]))
            if len(fields) == 8:
                result["blocks"].append(tuple(float(value) for value in fields[4:8]))
        elif fields[0] == "master":
            result["masters"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
    if not result["cells"]:
        raise Failure(f"database {path} has no cells")
    core = result["core"]
    if core[2] <= core[0] or core[3] <= core[1]:
        raise Failure(f"database {path} has no core area")
    return result


# ------------------------------------------------------------------------------
# Classification
# ------------------------------------------------------------------------------

def split_path(name):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char in "./" and depth == 0:
            parts.append(name[start:index])
            start = index + 1
    parts.append(name[start:])
    return parts


def classify(design, name, master, kind, source):
    """Return (category, group) of one instance, or raise Failure."""
    if kind == "BLOCK":
        return MACRO, master
    if kind.startswith("CORE_SPACER") or kind.startswith("ENDCAP") or kind.startswith("CORE_WELLTAP"):
        if master.startswith("DECAP"):
            return PHYSICAL, "Decap"
        if kind.startswith("CORE_SPACER"):
            return PHYSICAL, "Fill"
        if kind.startswith("ENDCAP") or name.startswith("PHY_EDGE_ROW_"):
            return PHYSICAL, "Row ends"
        return PHYSICAL, "Taps"
    if kind.startswith("CORE_TIE") or master.startswith("TIE"):
        return LOGIC, TIE_GROUP
    for group, pattern in FLOW_GROUPS:
        if re.fullmatch(pattern, name):
            return LOGIC, group

    # The unit is the path down to the first instance below any generate
    # scopes, so g_row[1].u_station is one unit and g_tag[9].tag[3] is not.
    parts = split_path(name)
    unit = None
    for index, part in enumerate(parts[:-1]):
        if part.startswith("u_"):
            unit = ".".join(parts[:index + 1])
            break
        if not re.fullmatch(r"g_\w+(\[\d+\])?", part):
            raise Failure(f"cannot classify {name} ({master}): {part} is neither a unit nor a generate scope")
    if unit is None:
        if source in ("NONE", "NETLIST", "netlist") and re.fullmatch(r"_\d+_|.*\$.*", parts[-1]):
            return LOGIC, design + MODULE_SUFFIX
        raise Failure(f"cannot classify {name} ({master}, source {source})")
    for pattern, label in UNITS[design]:
        if re.fullmatch(pattern, unit):
            return LOGIC, label or design + MODULE_SUFFIX
    raise Failure(f"cannot classify {name} ({master}): unit {unit} is not a unit of {design}")


def count(design, cells, masters, where):
    groups = {}
    for name, master, source in cells:
        if master not in masters:
            raise Failure(f"{where}: no LEF size for cell {master} of {name} (give its LEF with --lef)")
        kind, width, height = masters[master]
        category, group = classify(design, name, master, kind, source)
        entry = groups.setdefault((category, group), [0, 0.0])
        entry[0] += 1
        entry[1] += width * height
    return groups


# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

def union_area(boxes, clip):
    boxes = [(max(x0, clip[0]), max(y0, clip[1]), min(x1, clip[2]), min(y1, clip[3])) for x0, y0, x1, y1 in boxes]
    boxes = [box for box in boxes if box[2] > box[0] and box[3] > box[1]]
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def summary(database, groups):
    core = database["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    totals = {category: sum(area for (kind, _), (_, area) in groups.items() if kind == category)
              for category in (LOGIC, PHYSICAL, MACRO)}
    taps = sum(area for (kind, group), (_, area) in groups.items()
               if kind == PHYSICAL and group in ("Taps", "Row ends"))
    blocked = union_area(database["blocks"] + [box for kind, box in database["blockages"] if kind == "hard"], core)
    free = core_area - blocked
    return [
        ("Die (um)", "{:.3f} x {:.3f}".format(database["die"][2] - database["die"][0],
                                              database["die"][3] - database["die"][1])),
        ("Core (um)", f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f}"),
        ("Core area (um2)", f"{core_area:,.1f}"),
        ("Macro area (um2)", f"{totals[MACRO]:,.1f}"),
        ("Logic cell area (um2)", f"{totals[LOGIC]:,.1f}"),
        ("Tap and row-end area (um2)", f"{taps:,.1f}"),
        ("Utilisation", f"{(totals[LOGIC] + taps + totals[MACRO]) / core_area:.3f}"),
        ("Area free of macros and hard blockages (um2)", f"{free:,.1f}"),
        ("Density in the free area", f"{(totals[LOGIC] + taps) / free:.3f}" if free > 0 else "n/a"),
    ]


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        return " ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def row_order(design, groups):
    present = {group for counts in groups for (_, group) in counts}
    logic = [label for _, label in UNITS[design] if label] + [design + MODULE_SUFFIX]
    logic += [group for group, _ in FLOW_GROUPS] + [TIE_GROUP]
    macros = sorted(group for counts in groups for (kind, group) in counts if kind == MACRO)
    order = [(LOGIC, group) for group in logic if group in present]
    order += [(PHYSICAL, group) for group in PHYSICAL_GROUPS if group in present]
    order += [(MACRO, group) for group in dict.fromkeys(macros)]
    return order


def unit_table(design, labels, groups):
    header = ["Unit"]
    for label in labels:
        header += [f"{label} cells", f"{label} (um2)"]
    order = row_order(design, groups)

    def values(selection):
        row = []
        for counts in groups:
            number = sum(counts.get(key, (0, 0.0))[0] for key in selection)
            area = sum(counts.get(key, (0, 0.0))[1] for key in selection)
            row += [f"{number:,}", f"{area:,.1f}"] if number else ["", ""]
        return row

    rows = []
    for category, title in ((LOGIC, "Logic cells"), (PHYSICAL, "Physical cells"), (MACRO, "Macros")):
        keys = [key for key in order if key[0] == category]
        if not keys:
            continue
        rows += [[group] + values([(category, group)]) for _, group in keys]
        rows.append([title] + values(keys))
    return rst_table(header, rows)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    if os.environ.get("UNIT_CELLS_DUMP"):
        dump_database(os.environ["UNIT_CELLS_DB"], os.environ["UNIT_CELLS_DUMP"])
        return 0

    parser = argparse.ArgumentParser(description="Standard cells and area of each unit, as an RST table")
    parser.add_argument("--netlist", help="synthesised netlist (Verilog)")
    parser.add_argument("--odb", action="append", default=[],
                        help="placed or routed database as [LABEL=]PATH, repeatable")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a cell outside the kit, repeatable")
    parser.add_argument("--run", required=True, help="run that made the inputs")
    parser.add_argument("--out", help="RST file to write besides standard output")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if not args.netlist and not args.odb:
        parser.error("give --netlist, --odb or both")

    try:
        lef_masters = {}
        for lef in platform_lefs() + [pathlib.Path(path) for path in args.lef]:
            if not lef.is_file():
                raise Failure(f"missing LEF {lef}")
            read_lef(lef, lef_masters)

        design, labels, groups, databases = None, [], [], []
        if args.netlist:
            design, cells = read_netlist(args.netlist)
            sources = [(args.netlist, [(name, master, "netlist") for name, master in cells], {})]
            labels.append("Synth.")
        else:
            sources = []
        for value in args.odb:
            label, path = value.split("=", 1) if "=" in value else (pathlib.Path(value).stem, value)
            labels.append(label)
            database = read_database(path, args.threads, args.timeout)
            if design is None:
                design = database["design"]
            if database["design"] != design:
                raise Failure(f"{path} holds {database['design']}, not {design}")
            sources.append((path, database["cells"], database["masters"]))
            databases.append((label, database))
        if design not in UNITS:
            raise Failure(f"no unit table for design {design} (known: {' '.join(UNITS)})")

        # Kit LEF sizes first. A database master outside the kit (the
        # hardened slice) supplies its own size, and fills the netlist's too.
        outside = {}
        for _, _, masters in sources:
            for name, (kind, width, height) in masters.items():
                if name in lef_masters:
                    lef_width, lef_height = lef_masters[name][1:]
                    if abs(lef_width - width) > 1e-3 or abs(lef_height - height) > 1e-3:
                        raise Failure(f"{name} is {width} x {height} um in the database, "
                                      f"{lef_width} x {lef_height} um in its LEF")
                else:
                    outside.setdefault(name, (kind, width, height))
        sizes = dict(outside, **lef_masters)

        for path, cells, _ in sources:
            groups.append(count(design, cells, sizes, path))
    except Failure as error:
        print(f"unit_cells.py: {error}", file=sys.stderr)
        return 1

    text = [f".. Generated by {GENERATOR} for run {args.run}, design {design}"]
    text += [f".. {label} {path}" for label, (path, _, _) in zip(labels, sources)]
    text += ["", f"Cells and area by unit of {design} (run {args.run}).", "", unit_table(design, labels, groups)]
    if databases:
        columns = [summary(database, counts) for (_, database), counts in zip(databases, groups[-len(databases):])]
        rows = [[item] + [column[index][1] for column in columns] for index, (item, _) in enumerate(columns[0])]
        text += ["", f"Area and utilisation of {design} (run {args.run}).", "",
                 rst_table(["Item"] + [label for label, _ in databases], rows)]
    report = "\n".join(text) + "\n"
    print(report, end="")
    if args.out:
        out = pathlib.Path(args.out)
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text(report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
