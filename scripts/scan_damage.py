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
                faults.append((int(fields[0]), int(fields[1]), fields[2]))
    if not faults:
        sys.exit("scan_damage: no faults listed")

    for chain, position, fault in faults:
        flops, _, problem = trace(graph, chain)
        if problem is not None or position >= len(flops):
            sys.exit(f"scan_damage: chain {chain} has no flop {position} to damage")
        flop = flops[position]

        # The instance statement, named plainly or as an escaped identifier
        name = re.escape(flop) if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", flop) else re.escape("\\" + flop) + r"\s"
        statement = re.search(r"\s" + name + r"\s*\((.*?)\);", text, re.S)
        if statement is None:
            sys.exit(f"scan_damage: instance {flop} not found in the text")

        # A scan input left open drives no scan data, so the rest of the chain
        # shifts a constant.
        if fault == "open_si":
            body = statement.group(0)
            damaged = re.sub(r"\.SI\s*\([^)]*\)", ".SI()", body, count=1)
            if damaged == body:
                sys.exit(f"scan_damage: {flop} has no SI connection")
            text = text[:statement.start()] + damaged + text[statement.end():]
        else:
            sys.exit(f"scan_damage: unknown fault {fault}")
        print(f"chain {chain} flop {position} ({flop}): {fault}")

    with open(options.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
