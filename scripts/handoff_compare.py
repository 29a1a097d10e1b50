#!/usr/bin/env python3
import argparse
import re
import sys

GROUPS = [
    ("stream inputs", "input", re.compile(r"(in_data|in_side)\[\d+\]|in_valid|out_ready$")),
    ("stream outputs", "output", re.compile(r"(out_data|out_side)\[\d+\]|out_valid|in_ready$")),
    ("register inputs", "input", re.compile(r"(reg_addr|reg_wdata)\[\d+\]|reg_req|reg_write$")),
    ("register outputs", "output", re.compile(r"reg_rdata\[\d+\]|reg_ack$")),
]
KINDS = {"input": ("setup", "hold"), "output": ("max", "min")}
LINE = re.compile(r"^(\S+) (setup|hold|max|min) (model|derated|plain) (none|-?\d+(\.\d+)?)$")


class Failure(Exception):
    pass


def read_figures(path, bases):
    figures = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"{path} not read: {error}")
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        match = LINE.match(line)
        if not match or match.group(3) not in bases:
            raise Failure(f"{path}:{number}: line not understood: {line}")
        port, kind, basis, value = match.group(1, 2, 3, 4)
        figures[(port, kind, basis)] = None if value == "none" else float(value)
    if not figures:
        raise Failure(f"{path} holds no figures")
    return figures


def group_of(port):
    for name, direction, pattern in GROUPS:
        if pattern.fullmatch(port):
            return name, direction
    return None, None


def worse(kind, values):
    return min(values) if kind == "min" else max(values)


def optimism(kind, model, flat):
    # how far the model is kinder than the flat design; positive is optimistic
    return model - flat if kind == "min" else flat - model


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True, action="append")
    parser.add_argument("--arrival", help="mean clock arrival at the registers, from the model session")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = []

    def say(text):
        lines.append(text)
        print(text)

    try:
        flat = read_figures(args.flat, {"derated", "plain"})
        models = [read_figures(path, {"model"}) for path in args.model]
    except Failure as error:
        print(f"FAIL  {error}")
        return 1

    model = models[0]
    for path, other in zip(args.model[1:], models[1:]):
        if set(other) != set(model):
            failures.append(f"{path} and {args.model[0]} time different ports")
            continue
        for key, value in model.items():
            if (value is None) != (other[key] is None) or (value is not None and abs(value - other[key]) > 0.05):
                failures.append(f"{path} gives {other[key]} for {' '.join(key[:2])}, {args.model[0]} {value}")

    ports = sorted({key[0] for key in model})
    missing = sorted({key[0] for key in flat} - set(ports))
    if missing:
        failures.append(f"{len(missing)} ports of the flat figures not in the model run: {', '.join(missing[:5])}")
    for name, direction, pattern in GROUPS:
        if not any(pattern.fullmatch(port) for port in ports):
            failures.append(f"no {name} in the model figures")

    rows = {}
    without = []
    for port in ports:
        group, direction = group_of(port)
        if group is None:
            failures.append(f"port {port} belongs to no interface")
            continue
        for kind in KINDS[direction]:
            if (port, kind, "model") not in model:
                failures.append(f"no {kind} figure for {port} in the model run")
                continue
            if (port, kind, "derated") not in flat or (port, kind, "plain") not in flat:
                failures.append(f"no flat {kind} figure for {port}")
                continue
            value = model[(port, kind, "model")]
            derated = flat.get((port, kind, "derated"))
            plain = flat.get((port, kind, "plain"))
            if value is None and derated is None:
                without.append(f"{port} {kind}")
                continue
            if value is None:
                failures.append(f"missing arc: {kind} of {port} is timed flat ({derated:.1f} ps) but not in the model")
                continue
            if derated is None or plain is None:
                failures.append(f"model arc {kind} of {port} ({value:.1f} ps) has no flat path")
                continue
            rows.setdefault((group, kind), []).append((port, value, derated, plain))

    say(f"Liberty model at {args.corner} against flat timing, ps from the clock edge at the block's pin")
    say("")
    say(f"{'ports':<17} {'figure':<7} {'count':>5} {'model':>8} {'flat':>8} {'flat 5%':>8} {'model-flat':>22} {'optimism 5%':>12}")
    for name, direction, pattern in GROUPS:
        for kind in KINDS[direction]:
            entries = rows.get((name, kind), [])
            if not entries:
                failures.append(f"no {kind} figures for {name}")
                continue
            differences = [value - plain for port, value, derated, plain in entries]
            optimistic = max(optimism(kind, value, derated) for port, value, derated, plain in entries)
            say(f"{name:<17} {kind:<7} {len(entries):>5} "
                f"{worse(kind, [entry[1] for entry in entries]):>8.1f} "
                f"{worse(kind, [entry[3] for entry in entries]):>8.1f} "
                f"{worse(kind, [entry[2] for entry in entries]):>8.1f} "
                f"{min(differences):>10.1f} to {max(differences):>7.1f} {optimistic:>12.1f}")
    say("")
    say("model, flat: worst figure of the group (largest setup, hold and latest output, earliest output);")
    say("flat 5%: flat with the sign-off derates; model-flat: range over the ports against flat without derates;")
    say("optimism 5%: most that the model is kinder than flat with derates.")
    if args.arrival:
        try:
            with open(args.arrival) as handle:
                arrivals = [line.split() for line in handle.read().splitlines() if line.strip()]
            text = ", ".join(f"{clock} {float(value):.1f} ps" for clock, value in arrivals)
        except (OSError, ValueError) as error:
            failures.append(f"mean clock arrivals not read: {error}")
        else:
            say(f"mean clock arrival at the registers, which the port budgets count from: {text}")
    if without:
        say(f"no arc in the model nor the flat design (unread or constant ports): {len(without)}, " + ", ".join(without))

    for failure in failures:
        say(f"FAIL  {failure}")
    say(f"load test {args.corner}: " + ("passed" if not failures else f"{len(failures)} failures"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
