#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile

COLOURS = {
    "u_dec": (40, 90, 220), "dec_core": (0, 200, 255), "u_enc": (220, 40, 40), "u_cub": (40, 170, 40),
    "u_rq": (150, 220, 60), "u_tok": (240, 160, 0), "u_unpack": (150, 60, 200), "u_pack": (230, 80, 200),
    "u_rc": (120, 70, 20), "u_regs": (0, 0, 0), "u_reg_port": (0, 0, 0),
}
OTHER = (160, 160, 160)
MACRO = (60, 60, 60)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=960)
    args = parser.parse_args()
    if not os.path.exists(args.odb):
        sys.exit(f"missing input: {args.odb}")

    with tempfile.TemporaryDirectory() as work:
        dump = os.path.join(work, "units.txt")
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "unit_map.tcl")
        env = dict(os.environ, UNIT_MAP_ODB=args.odb, UNIT_MAP_OUT=dump)
        result = subprocess.run(["openroad", "-no_splash", "-exit", script], env=env,
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
        if result.returncode != 0 or not os.path.exists(dump):
            sys.exit(f"unit map failed: {result.stderr[-500:]}")
        lines = open(dump).read().split("\n")

    header = lines[0].split()
    if header[:1] != ["DIE"]:
        sys.exit("unit map has no die line")
    die_width, die_height = int(header[1]), int(header[2])
    width = args.width
    height = round(width * die_height / die_width)
    image = [[(255, 255, 255)] * width for _ in range(height)]

    def pixel(x, y):
        return min(width - 1, x * width // die_width), min(height - 1, y * height // die_height)

    counts = {}
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            left, bottom = pixel(int(fields[1]), int(fields[2]))
            right, top = pixel(int(fields[3]), int(fields[4]))
            for row in range(bottom, top):
                for column in range(left, right):
                    image[height - 1 - row][column] = MACRO
            continue
        unit = fields[0]
        counts[unit] = counts.get(unit, 0) + 1
        column, row = pixel(int(fields[1]), int(fields[2]))
        image[height - 1 - row][column] = COLOURS.get(unit, OTHER)
    if sum(counts.values()) == 0:
        sys.exit("unit map holds no cells")

    ppm = args.png + ".ppm"
    with open(ppm, "wb") as handle:
        handle.write(b"P6 %d %d 255\n" % (width, height))
        for row in image:
            handle.write(bytes(value for colour in row for value in colour))
    subprocess.run(["convert", ppm, args.png], check=True)
    os.remove(ppm)
    for unit in sorted(counts, key=counts.get, reverse=True):
        print(f"{unit:12s} {counts[unit]:7d}")


if __name__ == "__main__":
    main()
