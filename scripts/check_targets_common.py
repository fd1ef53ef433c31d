# ==============================================================================
# check_targets_common.py
# Settings, databases and verdicts for the target checks
# ==============================================================================

import pathlib
import re
import sys

import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import flow_settings

ROOT = pathlib.Path(__file__).resolve().parent.parent
SETTINGS = {
    "cc_slice": ROOT / "flow" / "slice" / "settings.tcl",
    "cc_top": ROOT / "flow" / "top" / "settings.tcl",
}

# ------------------------------------------------------------------------------
# Specification limits
# ------------------------------------------------------------------------------

SLVT_SHARE_LIMIT = 0.32
SLICE_START_UTILISATION = 0.53
ROW_CHANNEL_LIMIT_UM = 10.0

EXCLUDED_CLASSES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")
EXCLUDED_PREFIXES = ("FILLER", "DECAP", "TAPCELL")


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

def read_settings(design):
    path = SETTINGS.get(design)
    if path is None:
        raise InputError(f"no settings file for a design named {design}")
    try:
        return flow_settings.read_settings(path)
    except flow_settings.SettingsError as error:
        raise InputError(str(error))


def setting(settings, key, kind=str):
    if key not in settings:
        raise InputError(f"no setting {key}")
    try:
        return kind(settings[key])
    except ValueError:
        raise InputError(f"setting {key} = {settings[key]} is not a {kind.__name__}")


# ------------------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------------------

def open_block(path, designs=("cc_slice", "cc_top")):
    if not path or not pathlib.Path(path).is_file():
        raise InputError(f"missing database {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None or database.getChip() is None:
        raise InputError(f"unreadable database {path}")
    block = database.getChip().getBlock()
    if block.getName() not in designs:
        raise InputError(f"{path} holds {block.getName()}, expected {' or '.join(designs)}")
    return block


def is_standard_cell(master):
    if master.isBlock() or master.getType() in EXCLUDED_CLASSES:
        return False
    return not master.getName().startswith(EXCLUDED_PREFIXES)


def signal_terms(block):
    return [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]


def term_boxes(term):
    return [box for pin in term.getBPins() for box in pin.getBoxes()]


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

class Target:
    def __init__(self, script):
        self.script = script
        self.failures = []
        self.figures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition

    def figure(self, name, value):
        self.figures.append((name, value))

    def finish(self):
        for failure in self.failures:
            print(f"FAIL {failure}")
        for name, value in self.figures:
            print(f"FIGURE {name} {value}")
        print(f"{self.script}: {'failed' if self.failures else 'passed'}")
        return 1 if self.failures else 0


def run(script, check, *arguments):
    target = Target(script)
    try:
        check(target, *arguments)
    except InputError as error:
        print(f"FAIL input: {error}")
        print(f"{script}: failed")
        return 2
    return target.finish()


def main(script, check, names):
    arguments = sys.argv[1:]
    if len(arguments) != len(names) or not all(arguments):
        print(f"usage: {script} {' '.join(names)}")
        return 2
    return run(script, check, *arguments)
