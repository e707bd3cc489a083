# ==============================================================================
# settings.py   Reads the plain settings of a flow config.mk
# ==============================================================================

import re

ASSIGNMENT = re.compile(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$")


def read_settings(path):
    """Name to value for each assignment, joined over continued lines.

    Values that refer to other variables are returned as written.
    """
    settings = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        found = ASSIGNMENT.match(line)
        if found:
            settings[found.group(1)] = " ".join(found.group(2).split())
    return settings
