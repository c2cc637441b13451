import re

ASSIGNMENT = re.compile(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$")


def read_config(path, overrides=()):
    """Literal assignments of a make fragment, with NAME=VALUE overrides applied last."""
    settings = {}
    with open(path) as lines:
        for line in lines:
            match = ASSIGNMENT.match(line.split("#", 1)[0])
            if match:
                settings[match.group(1)] = match.group(2)
    for item in overrides:
        name, value = item.split("=", 1)
        settings[name.strip()] = value.strip()
    return settings
