#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_fault.py    netlist copy with one broken scan chain
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def chain_flops(path, chain):
    flops = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == str(chain):
            flops.append(words[2])
    if len(flops) < 3:
        sys.exit(f"scan_fault: chain {chain} has {len(flops)} flops in {path}")
    return flops


def instance_span(text, name):
    pattern = re.compile(r"(?m)^\s*\w+\s+\\?" + re.escape(name) + r"\s+\((.*?)\);", re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"scan_fault: {len(matches)} instances named {name}")
    return matches[0].span(1)


def scan_input(text, span):
    match = re.search(r"\.SI\(([^()]*)\)", text[span[0]:span[1]])
    if match is None:
        sys.exit("scan_fault: flop without an SI connection")
    return span[0] + match.start(1), span[0] + match.end(1)


def main():
    parser = argparse.ArgumentParser(description="netlist copy with one broken scan chain")
    parser.add_argument("fault", choices=["swap", "tie"])
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=0)
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains):
        if not Path(path).is_file():
            sys.exit(f"scan_fault: {path} not found")
    text = Path(arguments.netlist).read_text()
    flops = chain_flops(arguments.chains, arguments.chain)

    # Swapping the SI nets of two flops cuts the flops between them out of
    # the chain.
    if arguments.fault == "swap":
        first, second = flops[len(flops) // 3], flops[2 * len(flops) // 3]
        a = scan_input(text, instance_span(text, first))
        b = scan_input(text, instance_span(text, second))
        (a, net_a), (b, net_b) = sorted([(a, text[a[0]:a[1]]), (b, text[b[0]:b[1]])])
        text = text[:a[0]] + net_b + text[a[1]:b[0]] + net_a + text[b[1]:]
        print(f"scan_fault: chain {arguments.chain}, SI of {first} and {second} swapped")
    else:
        victim = flops[len(flops) // 2]
        a = scan_input(text, instance_span(text, victim))
        text = text[:a[0]] + "1'b0" + text[a[1]:]
        print(f"scan_fault: chain {arguments.chain}, SI of {victim} tied low")

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)


if __name__ == "__main__":
    main()
