#!/usr/bin/env python3
"""Deliberate test fault: two neighbouring flops of scan chain 5 swap their scan inputs in the routed layout."""

import re
import sys

BUILD = sys.argv[1] if len(sys.argv) > 1 else "build/wme"
DEF = f"{BUILD}/final/wme.def"
CHAIN_LIST = f"{BUILD}/scan_stitch/chains.txt"
CHAIN = 5
POSITION = 100


def chain_flops(path, index):
    flops = []
    inside = False
    for line in open(path):
        if line.startswith("chain "):
            inside = line.split()[1] == str(index)
        elif inside and line.strip() and not line.startswith("#"):
            flops.append(line.strip())
    return flops


flops = chain_flops(CHAIN_LIST, CHAIN)
first, second = flops[POSITION], flops[POSITION + 1]
text = open(DEF).read()
pins = [f"( {first} SI )", f"( {second} SI )"]
if any(text.count(pin) != 1 for pin in pins):
    sys.exit("the scan inputs of the two flops are not found once each")
text = text.replace(pins[0], "\0").replace(pins[1], pins[0]).replace("\0", pins[1])
open(DEF, "w").write(text)
print(f"chain {CHAIN}: {first} and {second} swap scan inputs")
