#!/usr/bin/env python3
"""Copy a DEF with the first instance of one macro mirrored in place (N <-> FN, FN <-> N)."""
import re
import sys

source, master, target = sys.argv[1:4]
flip = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
pattern = re.compile(r"^(\s*-\s+\S+\s+" + re.escape(master) + r"\b.*\+\s*(?:FIXED|PLACED)\s*\(\s*\S+\s+\S+\s*\)\s*)(\w+)(.*)$")
turned = None
with open(source) as infile, open(target, "w") as outfile:
    for line in infile:
        match = pattern.match(line)
        if turned is None and match:
            line = match.group(1) + flip[match.group(2)] + match.group(3) + "\n"
            turned = line.split()[1]
        outfile.write(line)
if turned is None:
    sys.exit(f"no placed {master} in {source}")
print(f"turned {turned}")
