#!/usr/bin/env python3
"""Names of the flops of widened small memories, as the RTL spells them.

Synthesis maps each small array of the RTL to a memory, narrows it to the
columns that are read and, when every port of a memory with constant
addresses is as wide as the memory, widens it into one word
(Yosys's opt_mem_widen). The flops then carry the widened word's name and
bit: the header stores of the transmit sender, `stored_header[2]` of 96 bits
narrowed to bits [58:0], become one word of 118 bits, whose flop
`stored_header[0][59]` holds bit 0 of store 1, while the RTL's
`stored_header[0][59]` is an unread bit of store 0. A check that pairs the
netlist's flops with the RTL's registers by name then pairs the wrong ones.

This script reads the memories that synthesis wrote before mapping them
(`mem.json` of the flow's synthesis), finds each one word memory whose word
repeats its write data (an array widened by a factor), and gives for each of
its bits the RTL's element and bit: word bit j of an array of elements of w
bits is element j / w, bit j % w. It stops unless every write data bit j is
bit j % w of one net of the memory's own scope, so that the RTL bit is known
from synthesis and not assumed.

Outputs: a table of old and new instance names of the flops that the
synthesized netlist holds (netlist spelling, without escapes, with the cell
suffix such as `$_DFFE_PP_`), and the scan chains report with the names
replaced.
"""

import argparse
import json
import re
import sys


def fail(message):
    print(f"memory_names: {message}", file=sys.stderr)
    sys.exit(1)


def widened_memories(module):
    """Yield (name, width, element width, [(net, offset)] per word bit)."""
    bit_names = {}
    for net, entry in module.get("netnames", {}).items():
        offset = int(entry.get("offset", 0) or 0)
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, int):
                bit_names.setdefault(bit, []).append((net, index + offset))
    for name, cell in module.get("cells", {}).items():
        if cell["type"] != "$mem_v2":
            continue
        parameters = cell["parameters"]
        size = int(parameters["SIZE"], 2)
        abits = int(parameters["ABITS"], 2)
        width = int(parameters["WIDTH"], 2)
        data = cell["connections"]["WR_DATA"]
        if size != 1 or abits != 0 or len(data) != width:
            continue
        # the smallest element width that the write data repeats with
        element = next((w for w in range(1, width + 1)
                        if width % w == 0 and all(data[j] == data[j % w] for j in range(width))), width)
        if element == width:
            continue
        scope = name.rsplit(".", 1)[0] + "."
        sources = []
        for j in range(element):
            bit = data[j]
            if not isinstance(bit, int):
                fail(f"{name}: write data bit {j} is the constant {bit!r}")
            own = [(net, offset) for net, offset in bit_names.get(bit, [])
                   if net.startswith(scope) and "." not in net[len(scope):]]
            if not own:
                fail(f"{name}: write data bit {j} has no net in {scope[:-1]}")
            sources.append(own)
        yield name, width, element, sources


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--memories", required=True, help="mem.json of the flow's synthesis")
    parser.add_argument("--top", default="stream_engine")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--chains", required=True, help="scan chains report of the stitched database")
    parser.add_argument("--names-out", required=True, help="table of old and new flop names")
    parser.add_argument("--chains-out", required=True, help="scan chains report with the new names")
    args = parser.parse_args()

    try:
        with open(args.memories) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.memories}: {error}")
    module = design.get("modules", {}).get(args.top)
    if module is None:
        fail(f"{args.memories} has no module {args.top}")

    renames = {}
    for name, width, element, sources in widened_memories(module):
        for j, own in enumerate(sources):
            if not any(offset == j for _, offset in own):
                nets = ", ".join(f"{net}[{offset}]" for net, offset in own)
                fail(f"{name}: word bit {j} is written from {nets}, not from bit {j} of a net")
        # a flop of a one bit element keeps the element's name alone, as for any one bit register
        for j in range(width):
            old = f"{name}[0][{j}]"
            new = f"{name}[{j // element}]" + (f"[{j % element}]" if element > 1 else "")
            if old != new:
                renames[old] = new
        print(f"memory_names: {name}: {width} bits, {width // element} elements of {element}")

    # the flops that the netlist holds, by name without the cell suffix
    suffixed = re.compile(r"^\s*\S+\s+\\(\S+?)(\$_[A-Z0-9_]+_)\s")
    flops = {}
    try:
        with open(args.netlist) as handle:
            for line in handle:
                match = suffixed.match(line)
                if match:
                    flops[match.group(1)] = match.group(2)
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error}")
    kept = {old: new for old, new in renames.items() if old in flops}
    if renames and not kept:
        fail(f"no flop of a widened memory is in {args.netlist}")
    taken = [new for new in kept.values() if new in flops]
    if taken:
        fail(f"{len(taken)} new names are taken already, such as {taken[0]}")

    with open(args.names_out, "w") as out:
        out.write("# flops of widened memories: netlist name, RTL name (written by scripts/memory_names.py)\n")
        for old, new in sorted(kept.items()):
            out.write(f"{old}{flops[old]} {new}{flops[old]}\n")

    # the chains report names each flop with its cell's suffix
    pattern = re.compile(r"^(\s+)(\S+?)(\$_[A-Z0-9_]+_)?$")
    replaced = 0
    try:
        lines = open(args.chains).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.chains}: {error}")
    with open(args.chains_out, "w") as out:
        for line in lines:
            match = pattern.match(line)
            if match and match.group(2) in kept:
                line = f"{match.group(1)}{kept[match.group(2)]}{match.group(3) or ''}"
                replaced += 1
            out.write(line + "\n")
    print(f"memory_names: {len(kept)} flops of widened memories to rename ({len(renames) - len(kept)} "
          f"word bits have no flop); {replaced} of them in the scan chains, written to {args.chains_out}")


if __name__ == "__main__":
    main()
