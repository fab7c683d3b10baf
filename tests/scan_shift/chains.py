#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and write their lengths and polarities for the shift testbench."""

import argparse
import re
import sys

CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
NOT_INSTANCES = ("module", "endmodule", "input", "output", "inout", "wire", "assign")


def plain(name):
    """Net and instance names without Verilog or DEF escapes."""
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path):
    """Drivers by net: net -> (instance, cell, pins of the instance)."""
    text = open(path).read()
    drivers = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in NOT_INSTANCES:
            if statement.startswith("assign"):
                raise SystemExit(f"assign statements are not traced: {statement[:80]}")
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        for pin in ("Y", "QN", "Q", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = (plain(name), cell, pins)
    return drivers


def read_chain_list(path):
    chains = {}
    current = None
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line.startswith("chain "):
            _, index, clock, length = line.split()
            current = int(index)
            chains[current] = {"clock": clock, "length": int(length), "flops": []}
        else:
            chains[current]["flops"].append(plain(line))
    return chains


def read_frozen(path):
    """Frozen chain table: index -> (clock, polarity)."""
    frozen = {}
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"chain (\d+) (clk|hclk) (true|inverted)", line)
        if not match:
            raise SystemExit(f"{path}: unread line '{line}'")
        frozen[int(match.group(1))] = (match.group(2), match.group(3))
    return frozen


def trace(drivers, index):
    """Flops from scan_in to scan_out, and the count of inverting stages."""
    # Hold repair puts inverter pairs as well as buffers into a chain, so the polarity at scan_out
    # is counted along the netlist rather than taken from the chain's length.
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    source = f"scan_in[{index}]"
    while net != source:
        if net not in drivers:
            raise ValueError(f"net {net} has no driver")
        name, cell, pins = drivers[net]
        if cell.startswith(("BUF", "HB")):
            net = pins["A"]
        elif cell.startswith("INV"):
            net = pins["A"]
            inversions += 1
        elif cell.startswith("SDFH"):
            flops.append(name)
            net = pins["SI"]
            inversions += 1
        else:
            raise ValueError(f"{cell} {name} drives the chain at net {net}")
        if len(flops) > len(drivers):
            raise ValueError("the chain loops")
    flops.reverse()
    return flops, inversions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("chain_list")
    parser.add_argument("plusargs")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--frozen", help="chain table whose clock and polarity every chain must keep")
    parser.add_argument("--write-frozen", help="write the traced chains as a chain table")
    parser.add_argument("--source", default="", help="the layout named in the written table's header")
    options = parser.parse_args()

    drivers = read_netlist(options.netlist)
    listed = read_chain_list(options.chain_list)
    frozen = read_frozen(options.frozen) if options.frozen else None
    traced = {}
    faults = 0
    lines = [f"+chains={options.chains}"]
    for index in range(options.chains):
        if index not in listed:
            print(f"chain {index}: not in the chain list")
            faults += 1
            continue
        try:
            flops, inversions = trace(drivers, index)
        except ValueError as error:
            print(f"chain {index}: {error}")
            faults += 1
            continue
        expected = listed[index]["flops"]
        if flops != expected or len(flops) != listed[index]["length"]:
            first = next((k for k, (a, b) in enumerate(zip(flops, expected)) if a != b), min(len(flops), len(expected)))
            print(f"chain {index}: netlist has {len(flops)} flops, list has {len(expected)}"
                  f" (declared {listed[index]['length']}), first difference at position {first}")
            faults += 1
            continue
        polarity = "inverted" if inversions % 2 else "true"
        print(f"chain {index:2d} {listed[index]['clock']:4s} length {len(flops):5d}"
              f" inverting stages {inversions:5d} scan_out {polarity}")
        traced[index] = (listed[index]["clock"], polarity)
        if frozen is not None and frozen.get(index) != traced[index]:
            kept = " ".join(frozen.get(index, ("none", "none")))
            print(f"chain {index}: {traced[index][0]} scan_out {polarity}, the frozen table has {kept}")
            faults += 1
        lines.append(f"+length_{index}={len(flops)}")
        lines.append(f"+invert_{index}={inversions % 2}")

    if frozen is not None and len(frozen) != options.chains:
        print(f"the frozen table lists {len(frozen)} chains, not {options.chains}")
        faults += 1
    if faults:
        print(f"{faults} chains do not trace or differ from the frozen table")
        return 1
    if options.write_frozen:
        with open(options.write_frozen, "w") as out:
            out.write(f"# generated by make freeze-scan (tests/scan_shift/chains.py) from {options.source}\n")
            out.write("# chain INDEX CLOCK POLARITY: each chain's clock domain and scan_out polarity, which later layouts keep\n")
            for index in sorted(traced):
                out.write(f"chain {index} {traced[index][0]} {traced[index][1]}\n")
    with open(options.plusargs, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
