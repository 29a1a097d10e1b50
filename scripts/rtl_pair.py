#!/usr/bin/env python3
"""Run one unit's RTL and its synthesized netlist side by side on random inputs and compare them."""

import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import ROOT, Failure, run, tool, write_cell_models  # noqa: E402


def netlist_module(path, instance):
    """The netlist's module of one instance, which Yosys names RTLMODULE$TOP.INSTANCE."""
    with open(path) as handle:
        text = handle.read()
    pattern = r"^module \\(\w+)\$\w+\." + re.escape(instance) + r" \(.*?^endmodule"
    match = re.search(pattern, text, flags=re.S | re.M)
    if match is None:
        raise Failure(f"{path}: no module for instance {instance}")
    return match.group(1), match.group(0)


def read_ports(module):
    ports = []
    for direction, high, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+);", module, flags=re.M):
        ports.append((direction, int(high) + 1 if high else 1, name))
    return ports


def register_bits(module, registers):
    """Flip-flops named after the given RTL registers, as (instance, register, indices)."""
    bits = []
    for cell, instance in re.findall(r"^\s*(\w+)\s+(\\\S+)\s*\(", module, flags=re.M):
        if "DFF" not in cell:
            continue
        base = instance[1:].split("$")[0]
        match = re.match(r"([A-Za-z_]\w*)((?:\[\d+\])+)$", base)
        if match and match.group(1) in registers:
            bits.append((instance, match.group(1), [int(index) for index in re.findall(r"\d+", match.group(2))]))
    return bits


def write_bench(path, rtl_module, instance, ports, bits, registers, cycles, seed, holds):
    inputs = [(name, width) for direction, width, name in ports if direction == "input" and name not in ("clk", "rst")]
    outputs = [(name, width) for direction, width, name in ports if direction == "output"]
    lines = ["`timescale 1ns/1ps", "", "module rtl_pair_tb;", "", "  logic clk = 1'b0;", "  logic rst = 1'b1;"]
    for name, width in inputs:
        lines.append(f"  logic [{width - 1}:0] {name};")
    for name, width in outputs:
        lines.append(f"  logic [{width - 1}:0] rtl_{name};")
        lines.append(f"  logic [{width - 1}:0] net_{name};")

    connections = ", ".join([".clk(clk)", ".rst(rst)"] + [f".{name}({name})" for name, _ in inputs])
    lines.append(f"  {rtl_module} u_rtl ({connections}, "
                 + ", ".join(f".{name}(rtl_{name})" for name, _ in outputs) + ");")
    lines.append(f"  \\{rtl_module}$netlist  u_net ({connections}, "
                 + ", ".join(f".{name}(net_{name})" for name, _ in outputs) + ");")

    # flat views of packed registers, so that a flip-flop's single index selects its bit
    widths = {}
    for _, register, indices in bits:
        if len(indices) == 1:
            widths[register] = max(widths.get(register, 0), indices[0] + 1)
    for register, width in widths.items():
        lines.append(f"  logic [{width - 1}:0] flat_{register};")
        lines.append(f"  assign flat_{register} = {width}'(u_rtl.{register});")

    lines += ["", "  always #1 clk = ~clk;", "", "  int output_errors = 0;", "  int register_errors = 0;",
              "  int compared = 0;", "", "  initial begin", f"    void'($urandom({seed}));",
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin", "      @(negedge clk);",
              "      rst = cycle < 3 || $urandom_range(0, 999) == 0;"]
    for name, width in inputs:
        if name in holds:
            lines.append(f"      {name} = {width}'({holds[name]});")
        else:
            words = (width + 31) // 32
            lines.append(f"      {name} = {width}'({{" + ", ".join(["$urandom()"] * words) + "});")
    lines += ["      #0.5;", "      if (cycle >= 4) begin", "        compared++;"]
    if outputs:
        rtl = ", ".join(f"rtl_{name}" for name, _ in outputs)
        net = ", ".join(f"net_{name}" for name, _ in outputs)
        lines += [f"        if ({{{rtl}}} !== {{{net}}}) begin", "          output_errors++;",
                  "          if (output_errors <= 5) begin",
                  f"            $display(\"ERROR cycle %0d: outputs differ, RTL %h, netlist %h\", cycle, {{{rtl}}}, {{{net}}});",
                  "          end", "        end"]
    for flop, register, indices in bits:
        rtl = f"flat_{register}[{indices[0]}]" if len(indices) == 1 else \
            f"u_rtl.{register}" + "".join(f"[{index}]" for index in indices)
        name = register + "".join(f"[{index}]" for index in indices)
        lines += [f"        if ({rtl} !== ~u_net.{flop} .IQN) begin", "          register_errors++;",
                  "          if (register_errors <= 5) begin",
                  f"            $display(\"ERROR cycle %0d: register {name} differs\", cycle);", "          end",
                  "        end"]
    lines += ["      end", "    end",
              f"    $display(\"RESULT {instance} cycles %0d outputs %0d registers {len(bits)} output_errors %0d "
              f"register_errors %0d\", compared, {sum(width for _, width in outputs)}, output_errors, register_errors);",
              "    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="hierarchical netlist written by synthesis")
    parser.add_argument("--instance", required=True, help="instance path below the top, such as u_enc.u_tree")
    parser.add_argument("--registers", nargs="*", default=[], help="RTL registers compared flip-flop by flip-flop")
    parser.add_argument("--hold", nargs="*", default=[], help="inputs held at a value, NAME=VALUE")
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "rtl_pair"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    rtl_module, module = netlist_module(args.netlist, args.instance)
    module = re.sub(r"^module \\\S+", f"module \\\\{rtl_module}$netlist", module, count=1, flags=re.M)
    netlist = os.path.join(args.work, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write(module + "\n")

    ports = read_ports(module)
    bits = register_bits(module, set(args.registers))
    for register in args.registers:
        if not any(name == register for _, name, _ in bits):
            raise Failure(f"no flip-flop of {args.instance} is named after {register}")
    if any(name == "rst" for _, _, name in ports) is False:
        raise Failure(f"{args.instance} has no rst input")
    cells = {cell for cell in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", module, flags=re.M)}
    models = write_cell_models(cells, args.work, args.timeout)

    # Verilator starts the RTL's registers at 0, and the flip-flops' inverted state must match it,
    # because registers without a reset are compared from the first cycle after reset.
    with open(models) as handle:
        text = handle.read()
    text = re.sub(r"(module DFF\w+\(.*?endmodule)",
                  lambda match: re.sub(r"^(\s*)reg (\w+);", r"\1reg \2 = 1'b1;", match.group(1), flags=re.M),
                  text, flags=re.S)
    with open(models, "w") as handle:
        handle.write(text)
    holds = dict(item.split("=", 1) for item in args.hold)

    bench = os.path.join(args.work, "rtl_pair_tb.sv")
    write_bench(bench, rtl_module, args.instance, ports, bits, args.registers, args.cycles, args.seed, holds)
    with open(os.path.join(ROOT, "design.json")) as handle:
        sources = [os.path.join(ROOT, path) for path in json.load(handle)["files"]]

    build = os.path.join(args.work, "obj")
    command = [tool("verilator"), "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-PINMISSING", "-Wno-TIMESCALEMOD",
               "--top-module", "rtl_pair_tb", "--Mdir", build, "-j", "4", "-CFLAGS", "-O0",
               os.path.join(ROOT, "tb", "scan", "asap7_icg.sv"), models, netlist] + sources + [bench]
    status, seconds = run(command, os.path.join(args.work, "verilator.log"), args.timeout)
    if status != 0:
        raise Failure(f"verilator could not build the bench (log {args.work}/verilator.log)")

    log = os.path.join(args.work, "run.log")
    status, seconds = run([os.path.join(build, "Vrtl_pair_tb")], log, args.timeout)
    with open(log) as handle:
        text = handle.read()
    for line in text.splitlines():
        if line.startswith("ERROR"):
            print(line)
    result = re.search(r"RESULT (\S+) cycles (\d+) outputs (\d+) registers (\d+) output_errors (\d+) "
                       r"register_errors (\d+)", text)
    if status != 0 or result is None:
        raise Failure(f"the bench did not finish (log {log})")
    instance, cycles, outputs, registers, output_errors, register_errors = result.groups()
    print(f"{instance}: {cycles} cycles, {outputs} output bits, {registers} register bits, "
          f"{output_errors} output errors, {register_errors} register errors ({time.time() - started:.0f} s)")
    if int(output_errors) or int(register_errors) or int(cycles) == 0:
        print(f"FAIL  {instance}: the netlist differs from the RTL")
        return 1
    print(f"PASS  {instance}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL  {failure}")
        sys.exit(1)
