#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_scan_table.py    chain table and cell models for the scan bench
# ---------------------------------------------------------------------------

# The kit has Verilog models of its RVT cells only, so the LVT and SLVT
# cells of the netlist get renamed copies, written under the output folder.

import argparse
import os
import re
import sys
from pathlib import Path

CELL_SUFFIX = re.compile(r"^(.*)_ASAP7_75t_(L|SL)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class SetupError(Exception):
    pass


# ---------------------------------------------------------------------------
# Stitch report
# ---------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
                raise SetupError(f"{path}:{number}: expected 'chain position instance clock'")
            chain, position, instance, clock = int(words[0]), int(words[1]), words[2], words[3]
            entry = chains.setdefault(chain, {"clock": clock, "flops": []})
            if position != len(entry["flops"]):
                raise SetupError(f"{path}:{number}: chain {chain} position {position} out of order")
            if clock != entry["clock"]:
                raise SetupError(f"{path}:{number}: chain {chain} changes clock to {clock}")
            entry["flops"].append(instance)
    if not chains or sorted(chains) != list(range(len(chains))):
        raise SetupError(f"{path}: chains are not numbered 0 to N-1")
    return chains


# ---------------------------------------------------------------------------
# Kit cell models
# ---------------------------------------------------------------------------

def read_kit_models(folder):
    modules, primitives = {}, {}
    files = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        raise SetupError(f"no RVT cell models under {folder}")
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(0)
    return modules, primitives


def output_pins(model):
    pins = set()
    for match in re.finditer(r"^\s*output\s+([^;]+);", model, re.M):
        pins.update(name.strip() for name in match.group(1).split(","))
    return pins


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

def net_name(tokens):
    if not tokens or tokens[0][0].isdigit():
        return None
    name = tokens[0].lstrip("\\")
    if len(tokens) == 1:
        return name
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return f"{name}[{tokens[2]}]"
    return None


def read_netlist(path):
    tokens = [match.group(0) for match in TOKEN.finditer(Path(path).read_text())]
    instances, aliases, ports = {}, {}, set()
    index = 0

    def statement_end(start):
        end = start
        while tokens[end] != ";":
            end += 1
        return end

    try:
        while index < len(tokens):
            word = tokens[index]
            if word in ("module", "wire", "input", "output", "inout"):
                end = statement_end(index)
                if word not in ("module", "wire"):
                    names = [token for token in tokens[index + 1:end] if token != ","]
                    if names and names[0] == "[":
                        low, high = sorted((int(names[1]), int(names[3])))
                        for name in names[5:]:
                            ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                    else:
                        ports.update(names)
                index = end + 1
            elif word == "endmodule":
                index += 1
            elif word == "assign":
                end = statement_end(index)
                equals = tokens.index("=", index)
                left, right = net_name(tokens[index + 1:equals]), net_name(tokens[equals + 1:end])
                if left is not None and right is not None:
                    aliases[left] = right
                index = end + 1
            else:
                master, name = word, tokens[index + 1].lstrip("\\")
                if tokens[index + 2] != "(":
                    raise SetupError(f"{path}: cannot parse the statement at {master} {name}")
                pins = {}
                index += 3
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    if tokens[index] != "." or tokens[index + 2] != "(":
                        raise SetupError(f"{path}: cannot parse a pin of {name}")
                    pin = tokens[index + 1]
                    depth, start = 1, index + 3
                    index = start
                    while depth:
                        depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                        index += 1
                    pins[pin] = net_name(tokens[start:index - 1])
                if tokens[index + 1] != ";":
                    raise SetupError(f"{path}: no ';' after {name}")
                instances[name] = (master, pins)
                index += 2
    except IndexError:
        raise SetupError(f"{path}: ends inside a statement") from None
    return instances, aliases, ports


# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------

# Walks from scan_out back to scan_in. Every flop on the way inverts, since
# the scan flops have QN only, and so does every inverter.
def trace_chain(chain, instances, aliases, drivers):
    net, flops, inverting, steps = f"scan_out[{chain}]", [], 0, 0
    while net != f"scan_in[{chain}]":
        steps += 1
        if steps > len(instances) + len(aliases):
            return flops, inverting, "a loop"
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            return flops, inverting, f"undriven net {net}"
        name, pin = drivers[net]
        master, pins = instances[name]
        base = CELL_SUFFIX.match(master).group(1)
        if base.startswith("SDF") and pin == "QN":
            flops.append(name)
            inverting += 1
            net = pins.get("SI")
        elif base.startswith("INV"):
            inverting += 1
            net = pins.get("A")
        elif base.startswith(("BUF", "HB")):
            net = pins.get("A")
        else:
            return flops, inverting, f"{name} ({master})"
        if net is None:
            return flops, inverting, f"{name} with an unconnected or constant input"
    flops.reverse()
    return flops, inverting, None


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

def write_models(path, masters, modules, primitives):
    text = ["// generated by tb/make_scan_table.py from the kit's RVT cell models",
            "`timescale 1ns/10ps", ""]
    text += [primitives[name] + "\n" for name in sorted(primitives)]
    text.append("`celldefine")
    for master in sorted(masters):
        match = CELL_SUFFIX.match(master)
        model = modules[match.group(1)]
        text.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{match.group(2)}", model, count=1) + "\n")
    text.append("`endcelldefine")
    path.write_text("\n".join(text) + "\n")


def write_table(path, chains, traces, netlist, report):
    count = len(chains)
    lengths = ", ".join(str(len(chains[chain]["flops"])) for chain in range(count))
    clocks = ", ".join(f'"{chains[chain]["clock"]}"' for chain in range(count))
    inverted = ", ".join(str(traces[chain][1] % 2) for chain in range(count))
    traced = ", ".join(str(int(traces[chain][2] is None)) for chain in range(count))
    path.write_text(
        f"// generated by tb/make_scan_table.py from {netlist} and {report}\n"
        f"localparam int    CHAINS              = {count};\n"
        f"localparam int    CHAIN_LENGTH[CHAINS]   = '{{{lengths}}};\n"
        f"localparam string CHAIN_CLOCK[CHAINS]    = '{{{clocks}}};\n"
        f"localparam bit    CHAIN_INVERTED[CHAINS] = '{{{inverted}}};\n"
        f"localparam bit    CHAIN_TRACED[CHAINS]   = '{{{traced}}};\n")


def main():
    parser = argparse.ArgumentParser(description="scan bench chain table and cell models")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains):
        if not os.path.isfile(path):
            raise SetupError(f"{path}: no such file")
    chains = read_chains(arguments.chains)
    modules, primitives = read_kit_models(
        Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog" / "stdcell")
    instances, aliases, ports = read_netlist(arguments.netlist)

    # cells and their drivers
    masters, drivers = set(), {}
    for name, (master, pins) in instances.items():
        match = CELL_SUFFIX.match(master)
        if match is None:
            continue
        if match.group(1) not in modules:
            if pins:
                raise SetupError(f"{master} ({name}) has no model in the kit")
            modules[match.group(1)] = f"module {match.group(1)}_ASAP7_75t_R ();\nendmodule"
        masters.add(master)
        for pin in output_pins(modules[match.group(1)]) & pins.keys():
            if pins[pin] is not None:
                drivers[pins[pin]] = (name, pin)

    for chain in range(len(chains)):
        if f"scan_in[{chain}]" not in ports or f"scan_out[{chain}]" not in ports:
            raise SetupError(f"{arguments.netlist}: no port scan_in[{chain}] or scan_out[{chain}]")

    # chain trace
    traces = {}
    for chain in range(len(chains)):
        flops, inverting, stop = trace_chain(chain, instances, aliases, drivers)
        traces[chain] = (flops, inverting, stop)
        listed = chains[chain]["flops"]
        differ = next((position for position, pair in enumerate(zip(flops, listed))
                       if pair[0] != pair[1]), None)
        if stop is not None:
            note = f"stops at {stop}"
        elif differ is not None:
            note = f"differs from the report at position {differ} ({flops[differ]})"
        elif len(flops) != len(listed):
            note = f"{len(flops)} flops against {len(listed)} in the report"
        else:
            note = "same order as the report"
        print(f"chain {chain:2d}  {len(flops):5d} flops  {inverting:5d} inverting  {note}")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    write_models(out / "cells.v", masters, modules, primitives)
    write_table(out / "scan_chain_table.svh", chains, traces, arguments.netlist, arguments.chains)


if __name__ == "__main__":
    try:
        main()
    except (SetupError, OSError, KeyError, ValueError) as error:
        print(f"make_scan_table: {error}", file=sys.stderr)
        sys.exit(1)
