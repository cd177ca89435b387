"""Spare cells, told apart from the design's own cells by their instance name and the ECO's list of used spares."""

import os
import re

# Anchored, because functional registers such as u_merge.g_input[0].spare_data[0] hold the word too.
SPARE = re.compile(r"^spare_")
PREFIX = "spare_"
USED_VARIABLE = "SPARES_USED"

_used = None


def read_used(path):
    """The instance names of a used-spares list: one a line, '#' starts a comment line."""
    names = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if len(text.split()) != 1:
                raise ValueError(f"{path}:{number}: not one instance name")
            names.add(text.replace("\\", ""))
    return names


def write_used(path, names, comment):
    """Writes a used-spares list as an ECO would, a comment line first, and returns its path."""
    with open(path, "w") as handle:
        handle.write(f"# {comment}\n" + "".join(f"{name}\n" for name in sorted(names)))
    return path


def used():
    """The spares that the ECO's list in $SPARES_USED names, or none when the variable is unset or empty.

    A list that is named but cannot be read raises, so the check that asked fails."""
    global _used
    if _used is None:
        path = os.environ.get(USED_VARIABLE, "")
        _used = frozenset(read_used(path)) if path else frozenset()
    return _used


def used_note(names):
    """For a result line: how many of the listed spares the input holds, where a list is given."""
    if not used():
        return ""
    return f", {len(used() & set(names))} of {len(used())} listed spares taken as functional cells"


# A listed spare is a functional cell of the ECO and no longer skipped. The list is read first, so
# that a list that cannot be read fails the check even where no name has the prefix.
def is_spare(name):
    listed = used()
    return SPARE.match(name) is not None and name not in listed


# The fault sets pick their flops with a prefix test of their own rather than is_spare, so that a
# wrong pattern in the checks is not shared by the faults that must catch it.
def has_prefix(name):
    return name.startswith(PREFIX)


def unspared(name):
    """The spare's name without its prefix, which no check skips."""
    return name[len(PREFIX):] if has_prefix(name) else name
