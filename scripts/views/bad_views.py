#!/usr/bin/env python3
"""Deliberately bad copies of the hand-off views, for the negative test of the abstract check."""

import argparse
import re
import sys


def move_pin(source, target, pin, distance):
    # Even layers run horizontally on ASAP7, so the pin moves across its track in y, else in x.
    text = open(source).read()
    match = re.search(r"^\s*PIN " + re.escape(pin) + r"\n(.*?)^\s*END " + re.escape(pin) + r"\n", text, re.S | re.M)
    if not match:
        sys.exit(f"{source}: no pin {pin}")
    layer = re.search(r"LAYER M(\d+)", match[1])
    axis = 1 if int(layer[1]) % 2 == 0 else 0

    def shift(rect):
        values = [float(value) for value in rect[1].split()]
        for index in (axis, axis + 2):
            values[index] = round(values[index] + distance, 4)
        return "RECT  " + " ".join(f"{value:g}" for value in values) + " ;"

    body = re.sub(r"RECT\s+([-\d.\s]+?)\s*;", shift, match[1])
    open(target, "w").write(text[:match.start(1)] + body + text[match.end(1):])
    print(f"moved {pin} on M{layer[1]} by {distance} um in {'xy'[axis]}")


def drop_arc(source, target, pin, timing_type):
    # removes the first timing group of the pin with this timing type
    text = open(source).read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"{source}: no pin {pin}")
    following = text.find("pin(", start + 1)
    found = re.compile(r"timing\(\) \{[^{}]*?timing_type : " + timing_type + r";").search(text, start)
    if not found or 0 <= following < found.start():
        sys.exit(f"{source}: pin {pin} has no {timing_type} arc")
    depth, end = 0, found.start()
    while True:
        end += 1
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
    open(target, "w").write(text[:found.start()] + text[end + 1:])
    print(f"dropped the {timing_type} arc of {pin}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["move-pin", "drop-arc"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("pin")
    parser.add_argument("detail", help="distance in um, or the timing type of the arc")
    args = parser.parse_args()
    if args.kind == "move-pin":
        move_pin(args.source, args.target, args.pin, float(args.detail))
    else:
        drop_arc(args.source, args.target, args.pin, args.detail)


if __name__ == "__main__":
    main()
