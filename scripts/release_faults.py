#!/usr/bin/env python3
"""Copies of the RTL fault patches for a release whose RTL is a written copy.

The patches in tests/faults name rtl/, which holds releases 1.5 and 1.6, and
those in tests/faults/frozen name frozen/rtl, the frozen RTL of releases 1.0
to 1.3. Release 1.4's RTL is a copy of the frozen RTL under build/eco_r14
with eco/bank_enables.patch applied, and release 2.0's a copy of rtl/ under
build/l64 with the top's LANES default at 64, so their sign-off
configurations plant copies of the patches there. Run from the repository
root:
    python3 scripts/release_faults.py 1.4
    python3 scripts/release_faults.py 2.0
"""
import pathlib
import re
import sys

RELEASES = {
    "1.4": (pathlib.Path("tests/faults/frozen"), "frozen/", "build/eco_r14"),
    "2.0": (pathlib.Path("tests/faults"), "", "build/l64"),
}
# The scan fault plants its bug in the RTL that the layout is built from,
# which the release's own make target copies again.
LAYOUT_FAULTS = {"s5_gate_test_enable_off.patch"}


def main():
    release = sys.argv[1]
    source_dir, prefix, copy_dir = RELEASES[release]
    target = pathlib.Path("tests/faults/release_" + release)
    target.mkdir(exist_ok=True)
    pattern = re.compile(r"^(---|\+\+\+) ([ab])/%s(rtl/\S+)$" % re.escape(prefix))
    for source in sorted(source_dir.glob("*.patch")):
        if source.name in LAYOUT_FAULTS:
            continue
        lines = source.read_text().splitlines()
        if not any(pattern.match(line) for line in lines):
            continue
        first_diff = next(i for i, line in enumerate(lines) if line.startswith("--- "))
        description = [line for line in lines[:first_diff] if not line.startswith("This patch plants it")]
        while description and not description[-1].strip():
            description.pop()
        note = ["This copy was written by scripts/release_faults.py from %s, for" % source,
                "release %s's RTL in %s." % (release, copy_dir)]
        body = [pattern.sub(r"\1 \2/%s/\3" % copy_dir, line) for line in lines[first_diff:]]
        (target / source.name).write_text("\n".join(description + note + [""] + body) + "\n")
        print("wrote", target / source.name)


if __name__ == "__main__":
    main()
