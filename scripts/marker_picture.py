#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

MARKER = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="marker report of detailed routing")
    parser.add_argument("base", help="placement picture of the same die (scripts/unit_picture.py)")
    parser.add_argument("png")
    parser.add_argument("--die", nargs=2, type=float, default=(323.1, 201.9), metavar=("W", "H"))
    args = parser.parse_args()
    for path in (args.report, args.base):
        if not os.path.exists(path):
            sys.exit(f"missing input: {path}")

    size = subprocess.run(["identify", "-format", "%w %h", args.base], capture_output=True, text=True)
    if size.returncode != 0:
        sys.exit(f"identify failed: {size.stderr.strip()}")
    width, height = (int(value) for value in size.stdout.split())
    scale_x = width / args.die[0]
    scale_y = height / args.die[1]

    points = []
    with open(args.report) as report:
        for line in report:
            match = MARKER.search(line)
            if match:
                x0, y0, x1, y1 = (float(match.group(index)) for index in range(1, 5))
                points.append(((x0 + x1) / 2 * scale_x, height - (y0 + y1) / 2 * scale_y))
    if not points:
        sys.exit(f"no markers read from {args.report}")

    # markers in red over the placement, faded to grey
    raw = subprocess.run(["convert", args.base, "-depth", "8", "rgb:-"], capture_output=True)
    if raw.returncode != 0 or len(raw.stdout) != width * height * 3:
        sys.exit(f"convert could not read {args.base}")
    pixels = bytearray(raw.stdout)
    for index in range(0, len(pixels), 3):
        grey = (pixels[index] + pixels[index + 1] + pixels[index + 2]) // 3
        pixels[index:index + 3] = bytes([140 + grey * 115 // 255] * 3)
    for x, y in points:
        for px in range(int(x) - 1, int(x) + 1):
            for py in range(int(y) - 1, int(y) + 1):
                if 0 <= px < width and 0 <= py < height:
                    offset = (py * width + px) * 3
                    pixels[offset:offset + 3] = b"\xd0\x10\x10"
    result = subprocess.run(["convert", "-size", f"{width}x{height}", "-depth", "8", "rgb:-",
                             "-colors", "64", f"PNG8:{args.png}"], input=bytes(pixels),
                            capture_output=True)
    if result.returncode != 0:
        sys.exit(f"convert failed: {result.stderr.decode().strip()}")
    print(f"{len(points)} markers drawn")


if __name__ == "__main__":
    main()
