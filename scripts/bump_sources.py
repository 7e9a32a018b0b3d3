#!/usr/bin/env python3

import argparse
import re
import sys


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and not line.lstrip().startswith("#"):
            settings[match.group(1)] = match.group(2)
    return settings


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = tuple(int(value) / scale for value in die.groups())
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    straps = {}
    for entry in section.split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        found = straps.setdefault(name.group(1), [])
        # vertical wires on the layer: x of the centre line, half width and the y range
        for width, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW)\s+M9\s+(\d+)[^()]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", entry
        ):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 == x1 and y0 != y1:
                low, high = sorted((int(y0), int(y1)))
                found.append((int(x0) / scale, int(width) / scale / 2, low / scale, high / scale))
    return die, straps


def bumps(origin, pitch, pad, die, offset):
    # centres of one net's bumps whose pad lies wholly on the die
    x0, y0 = origin[0] + offset, origin[1] + offset
    half = pad / 2
    centres = []
    y = y0
    while y + half <= die[3] + 1e-6:
        x = x0
        while x + half <= die[2] + 1e-6:
            if x - half >= die[0] - 1e-6 and y - half >= die[1] - 1e-6:
                centres.append((x, y))
            x += pitch
        y += pitch
    return centres


def sources(centres, straps, pad, points):
    half = pad / 2
    step = pad / points
    found = []
    for x, y in centres:
        under = [strap for strap in straps if strap[0] - strap[1] >= x - half - 1e-6 and strap[0] + strap[1] <= x + half + 1e-6]
        if not under:
            raise SystemExit(f"no M9 strap lies under the pad at ({x:.3f}, {y:.3f})")
        for centre, _, low, high in under:
            for index in range(points):
                point = y - half + step * (index + 0.5)
                if low <= point <= high:
                    found.append((centre, point))
    return found


def main():
    parser = argparse.ArgumentParser(description="Print the supply sources under the bump pads, as lines for the [power] table of a sign-off configuration.")
    parser.add_argument("--config", required=True, help="the top's flow settings (config.mk) with BUMP_ORIGIN, BUMP_PITCH and BUMP_PAD")
    parser.add_argument("--def", dest="def_file", required=True, help="a DEF of the top with its supply grid")
    parser.add_argument("--points", type=int, default=4, help="points along each strap under a pad")
    options = parser.parse_args()

    settings = read_config(options.config)
    origin = tuple(float(value) for value in settings["BUMP_ORIGIN"].split())
    pitch = float(settings["BUMP_PITCH"])
    pad = float(settings["BUMP_PAD"])
    die, straps = read_def(options.def_file)

    # VSS bumps lie half a pitch from the VDD bumps in both directions
    for net, offset in (("VDD", 0.0), ("VSS", pitch / 2)):
        centres = bumps(origin, pitch, pad, die, offset)
        found = sources(centres, straps.get(net, []), pad, options.points)
        print(f"# {net}: {len(centres)} bumps, {len(found)} points", file=sys.stderr)
        text = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in found)
        print(f"sources.{net} = [{text}]")


if __name__ == "__main__":
    main()
