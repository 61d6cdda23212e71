#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_damage.py : netlist copy with scan chain faults
# ------------------------------------------------------------------

import argparse
import re
import sys

from scan_chains import Graph, Netlist, read_models, trace


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("faults")
    parser.add_argument("output")
    parser.add_argument("models", nargs="+")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()
    graph = Graph(Netlist(options.netlist), read_models(options.models))

    faults = []
    with open(options.faults) as handle:
        for line in handle:
            fields = line.split("#")[0].split()
            if fields:
                faults.append(tuple(fields[:3]))
    if not faults:
        sys.exit("scan_damage: no faults listed")

    for first, second, fault in faults:
        if first == "gate":
            flop = second
        else:
            chain, position = int(first), int(second)
            flops, _, problem = trace(graph, chain)
            if problem is not None or position >= len(flops):
                sys.exit(f"scan_damage: chain {chain} has no flop {position} to damage")
            flop = flops[position]

        # The instance statement, named plainly or as an escaped identifier
        name = re.escape(flop) if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", flop) else re.escape("\\" + flop) + r"\s"
        statement = re.search(r"\s" + name + r"\s*\((.*?)\);", text, re.S)
        if statement is None:
            sys.exit(f"scan_damage: instance {flop} not found in the text")
        body = statement.group(0)

        # A scan input left open drives no scan data, so the rest of the chain
        # shifts a constant.
        if fault == "open_si" and first != "gate":
            damaged = re.sub(r"\.SI\s*\([^)]*\)", ".SI()", body, count=1)
            if damaged == body:
                sys.exit(f"scan_damage: {flop} has no SI connection")

        # A clock gate whose test enable follows scan_en opens in shift.
        elif fault == "se_scan_en" and first == "gate":
            damaged = re.sub(r"\.SE\s*\([^)]*\)", ".SE(scan_en)", body, count=1)
            if damaged == body:
                sys.exit(f"scan_damage: {flop} has no SE connection")
        else:
            sys.exit(f"scan_damage: fault {fault} does not apply to {first} {second}")
        text = text[:statement.start()] + damaged + text[statement.end():]
        print(f"{first} {second} ({flop}): {fault}")

    with open(options.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
