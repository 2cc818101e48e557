"""The lines of a clock-figures block, as flat timing and the flow's clock figures write them; a value the flow
does not measure reads '-'."""
import re

PARTITIONS = [f"u_part{index}" for index in range(8)]
CORNERS = ("SS", "FF")
VALUE = r"(-?\d+(?:\.\d+)?|-)"
HEAD = re.compile(r"^clock figures corner (\S+)$")
LINES = {
    "pin": re.compile(rf"^pin (u_part[0-7]) arrival {VALUE} slew {VALUE}$"),
    "registers": re.compile(rf"^registers (u_part[0-7]) count {VALUE} mean {VALUE} min {VALUE} max {VALUE}$"),
    "boundary": re.compile(rf"^boundary (u_part[0-7]) count {VALUE} mean {VALUE} min {VALUE} max {VALUE}$"),
    "input": re.compile(rf"^input count {VALUE} mean {VALUE} min {VALUE} max {VALUE}$"),
    "top": re.compile(rf"^top count {VALUE} mean {VALUE}$"),
    "register": re.compile(rf"^boundary register (\S+) (u_part[0-7]) arrival {VALUE}$"),
}


def match_line(line):
    """the kind of a block line and its fields, or None"""
    for kind, pattern in LINES.items():
        found = pattern.match(line)
        if found:
            return kind, found.groups()
    return None
