#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a DEF or netlist."""

import collections
import pathlib
import re
import sys

LIMIT = 32.0

path = pathlib.Path(sys.argv[1]) if len(sys.argv) == 2 else None
if path is None or not path.is_file():
    print(f"FAIL vt_share no DEF or netlist: {sys.argv[1:]}")
    sys.exit(1)
text = path.read_text()

if path.suffix == ".def":
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        print(f"FAIL vt_share no COMPONENTS section in {path}")
        sys.exit(1)
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section[2], re.M)
    if len(masters) != int(section[1]):
        print(f"FAIL vt_share {len(masters)} components read, the DEF declares {section[1]}")
        sys.exit(1)
else:
    masters = re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M)

# taps, fill and decap are physical only and carry no threshold choice
physical = re.compile(r"^(TAPCELL|FILLER|DECAP|ENDCAP)")
counts = collections.Counter()
others = 0
for master in masters:
    match = re.match(r"\w+_ASAP7_75t_(SL|L|R)$", master)
    if not match:
        others += not master.startswith("fakeram")
        continue
    if not physical.match(master):
        counts[match[1]] += 1

total = sum(counts.values())
if total == 0 or others:
    print(f"FAIL vt_share {total} standard cells and {others} unknown masters in {path}")
    sys.exit(1)
share = 100.0 * counts["SL"] / total
print(f"{'PASS' if share <= LIMIT else 'FAIL'} vt_share {share:.1f} % SLVT ({counts['SL']} of {total} standard cells; "
      f"LVT {counts['L']}, RVT {counts['R']}), {LIMIT:.0f} % at most")
sys.exit(0 if share <= LIMIT else 1)
