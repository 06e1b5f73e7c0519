#!/usr/bin/env python3
"""Ring the named cells of a DEF on a picture of its whole die, for the README."""

import argparse
import re
import subprocess
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--names", type=Path, required=True, help="one instance name a line")
    parser.add_argument("--image", type=Path, required=True, help="picture of exactly the die area")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    names = {line.strip().replace("\\", "") for line in args.names.read_text().splitlines() if line.strip()}
    text = args.def_file.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    places = {}
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        name = name.replace("\\", "")
        if name in names:
            places[name] = (int(x), int(y))
    missing = names - set(places)
    if missing:
        raise SystemExit(f"{len(missing)} cells not placed in {args.def_file}, such as {sorted(missing)[0]}")

    width, height = (int(value) for value in subprocess.run(
        ["identify", "-format", "%w %h", str(args.image)], check=True, capture_output=True, text=True).stdout.split())
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])
    draw = []
    for x, y in places.values():
        column = (x - die[0]) * scale_x
        row = height - (y - die[1]) * scale_y
        draw.append(f"circle {column:.0f},{row:.0f} {column + 5:.0f},{row:.0f}")
    subprocess.run(["convert", str(args.image), "-fill", "none", "-stroke", "#ffffff", "-strokewidth", "2",
                    "-draw", " ".join(draw), str(args.out)], check=True)
    print(f"{len(places)} cells ringed on {args.out}")


if __name__ == "__main__":
    main()
