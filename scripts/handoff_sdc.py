#!/usr/bin/env python3
import argparse
import re
import sys

# lines that only the flat comparison leaves out: port budgets, uncertainty and the arrival helper
FLAT_DROPPED = re.compile(r"\s*(set_clock_uncertainty|set_input_delay|set_output_delay|source)\b|\s*set \w+ \[at_mean_arrival ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("output")
    parser.add_argument("--flat-ports", help="wrapper SDC whose port delays replace the budgets")
    args = parser.parse_args()

    try:
        with open(args.sdc) as handle:
            lines = handle.read().splitlines()
        ports = []
        if args.flat_ports:
            with open(args.flat_ports) as handle:
                ports = [line for line in handle.read().splitlines()
                         if re.match(r"(set_input_delay|set_output_delay) ", line)]
    except OSError as error:
        print(f"FAIL  {error}")
        return 1

    if any(line.rstrip().endswith("\\") for line in lines):
        print(f"FAIL  continued lines in {args.sdc}")
        return 1
    if not any(re.match(r"\s*create_clock\b", line) for line in lines):
        print(f"FAIL  no create_clock in {args.sdc}")
        return 1

    # write_timing_model counts a port's driving cell into every arc that starts at the clock port,
    # so the driver is left to the integrator's own constraints.
    kept = [line for line in lines if not re.match(r"\s*set_driving_cell\b", line)]
    dropped = len(lines) - len(kept)
    if dropped == 0:
        print(f"FAIL  no set_driving_cell in {args.sdc}")
        return 1

    if args.flat_ports:
        if not ports:
            print(f"FAIL  no port delays in {args.flat_ports}")
            return 1
        kept = [line for line in kept if not FLAT_DROPPED.match(line)]
        kept += ["", f"# port delays of {args.flat_ports}"] + ports

    with open(args.output, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    print(f"{args.output} written from {args.sdc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
