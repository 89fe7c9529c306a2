#!/usr/bin/env python3
"""Copy of a SAIF file with every toggle count multiplied, for the power check's bad case."""

import re
import sys

source, target, factor = sys.argv[1], sys.argv[2], int(sys.argv[3])
count = 0
with open(source) as handle, open(target, "w") as out:
    for line in handle:
        line, changed = re.subn(r"\(TC (\d+)\)", lambda match: f"(TC {int(match.group(1)) * factor})", line)
        count += changed
        out.write(line)
if count == 0:
    sys.exit(f"{source}: no toggle counts")
print(f"{count} toggle counts multiplied by {factor}")
