#!/usr/bin/env python3
"""Copies of the fault patches that touch the RTL, for the older releases.

The patches in tests/faults name rtl/, which holds release 1.5. Releases 1.0
to 1.3 are built from the frozen RTL in frozen/rtl, and release 1.4's RTL is
a copy of it under build/eco_r14 with eco/bank_enables.patch applied, so
their sign-off configurations plant these copies. Run from the repository
root:
    python3 scripts/release_faults.py
"""
import pathlib
import re

FAULTS = pathlib.Path("tests/faults")
# folder of the copies, the RTL's folder and the release it serves
TARGETS = [("frozen", "frozen", "the frozen RTL of releases 1.0 to 1.3"),
           ("release_1.4", "build/eco_r14", "release 1.4's RTL")]
# The scan fault plants its bug in the RTL that the layout is built from,
# which is the frozen RTL for release 1.4 too.
LAYOUT_FAULTS = {"s5_gate_test_enable_off.patch"}


def main():
    pattern = re.compile(r"^(---|\+\+\+) ([ab])/(rtl/\S+)$")
    for folder, source_dir, release in TARGETS:
        target = FAULTS / folder
        target.mkdir(exist_ok=True)
        for source in sorted(FAULTS.glob("*.patch")):
            lines = source.read_text().splitlines()
            if not any(pattern.match(line) for line in lines):
                continue
            if source.name in LAYOUT_FAULTS and folder != "frozen":
                continue
            first_diff = next(i for i, line in enumerate(lines) if line.startswith("--- "))
            description = lines[:first_diff]
            while description and not description[-1].strip():
                description.pop()
            note = ["This copy was written by scripts/release_faults.py from %s, for" % source,
                    "%s in %s." % (release, source_dir)]
            body = [pattern.sub(r"\1 \2/%s/\3" % source_dir, line) for line in lines[first_diff:]]
            (target / source.name).write_text("\n".join(description + note + [""] + body) + "\n")
            print("wrote", target / source.name)


if __name__ == "__main__":
    main()
