"""Spare cells, told apart from the design's own cells by their instance name alone."""

import re

# Anchored, because functional registers such as u_merge.g_input[0].spare_data[0] hold the word too.
SPARE = re.compile(r"^spare_")
PREFIX = "spare_"


def is_spare(name):
    return SPARE.match(name) is not None


# The fault sets pick their flops with a prefix test of their own rather than is_spare, so that a
# wrong pattern in the checks is not shared by the faults that must catch it.
def has_prefix(name):
    return name.startswith(PREFIX)


def unspared(name):
    """The spare's name without its prefix, which no check skips."""
    return name[len(PREFIX):] if has_prefix(name) else name
