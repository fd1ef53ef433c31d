# ==============================================================================
# test_settings.py
# Settings files as the flow checks read them
# ==============================================================================

import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

from flow_settings import SettingsError, read_settings  # noqa: E402

# Keys that the GDS, floorplan and target checks read
TOP_KEYS = ("design_name", "slice_name", "slice_count", "row_count", "row_channel")


@pytest.mark.parametrize("name", ["top", "slice"])
def test_every_line_reads(name):
    settings = read_settings(ROOT / "flow" / name / "settings.tcl")
    assert settings


def test_top_values():
    settings = read_settings(ROOT / "flow" / "top" / "settings.tcl")
    for key in TOP_KEYS:
        assert key in settings, key
    assert settings["design_name"] == "cc_top"
    assert int(settings["slice_count"]) == 8
    assert settings["slice_corners"] == "ss ff"


def test_nested_list_fails():
    with pytest.raises(SettingsError, match="bad_nested.tcl:3: unparsed line"):
        read_settings(ROOT / "tests" / "cases" / "settings" / "bad_nested.tcl")


def test_missing_file_fails():
    with pytest.raises(SettingsError, match="missing settings file"):
        read_settings(ROOT / "tests" / "cases" / "settings" / "absent.tcl")
