#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from scan_shift_sim import INSTANCE, plain_name


def main():
    parser = argparse.ArgumentParser(description="netlist copy with one pin of one instance tied to a constant")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True, help="start of the instance name")
    parser.add_argument("--pin", default="RESET_B")
    parser.add_argument("--value", choices=["0", "1"], default="1")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    matches = [match for match in INSTANCE.finditer(text) if plain_name(match.group(2)).startswith(arguments.instance)]
    if len(matches) != 1:
        sys.exit(f"xprop tie: {len(matches)} instances start with {arguments.instance}, expected one")
    match = matches[0]

    pin = re.compile(r"(\.\s*" + re.escape(arguments.pin) + r"\s*\()\s*.*?\s*(\))", re.S)
    connections, count = pin.subn(lambda found: found.group(1) + "1'b" + arguments.value + found.group(2),
                                  match.group(3), count=1)
    if count != 1:
        sys.exit(f"xprop tie: {plain_name(match.group(2))} has no pin {arguments.pin}")
    start, end = match.span(3)
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text[:start] + connections + text[end:])
    print(f"xprop tie: {arguments.pin} of {plain_name(match.group(2))} ({match.group(1)}) tied to {arguments.value}")


if __name__ == "__main__":
    main()
