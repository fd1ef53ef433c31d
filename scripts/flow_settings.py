# ==============================================================================
# flow_settings.py
# Reader for the flows' settings files
# ==============================================================================

import pathlib
import re

# A value is one word, a quoted string or a braced list without nesting.
SET_LINE = re.compile(r'set\s+(\w+)\s+("[^"]*"|\{[^{}]*\}|[^\s"{}]+)')


class SettingsError(Exception):
    pass


def read_settings(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise SettingsError(f"missing settings file {path}")
    settings = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = SET_LINE.fullmatch(line)
        if not match:
            raise SettingsError(f"{path}:{number}: unparsed line: {line}")
        value = match.group(2)
        settings[match.group(1)] = value[1:-1] if value[0] in '"{' else value
    return settings
