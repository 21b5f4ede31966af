#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHAINS = 16
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def say(message):
    print(f"scan shift: {message}", flush=True)


def read_chains(path):
    """Chains from the stitching stage's chain file: index, domain, length and flop names."""
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) (\w+) (\d+)", line)
        if header:
            chains.append({"index": int(header[1]), "domain": header[2], "length": int(header[3]), "flops": []})
        elif line.startswith("    ") and chains and line.split():
            chains[-1]["flops"].append(line.strip())
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    return chains


def check_chains(chains, netlist_text):
    """Stop on a chain file that does not describe the netlist's scan flops."""
    problems = []
    if [chain["index"] for chain in chains] != list(range(CHAINS)):
        problems.append(f"chains {[chain['index'] for chain in chains]}, expected 0 to {CHAINS - 1}")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            problems.append(f"chain {chain['index']} lists {len(chain['flops'])} flops, length {chain['length']}")
    scan = {name.lstrip("\\") for master, name in INSTANCE.findall(netlist_text) if master.startswith("SDFH")}
    listed = [name for chain in chains for name in chain["flops"]]
    if len(listed) != len(set(listed)):
        problems.append(f"{len(listed) - len(set(listed))} flops listed twice")
    missing = sorted(set(listed) - scan)
    unlisted = sorted(scan - set(listed))
    if missing:
        problems.append(f"{len(missing)} listed flops are not scan flops in the netlist, first {missing[:3]}")
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops of the netlist are in no chain, first {unlisted[:3]}")
    return problems, len(scan)


def break_link(text, chains, case):
    """Apply a broken-link case: 'chain C flop K si VALUE' or 'chain C flop K bypass'."""
    lines = [line for line in case.read_text().splitlines() if line.strip() and not line.startswith("#")]
    match = re.fullmatch(r"chain (\d+) flop (\d+) (si (\S+)|bypass)", lines[0].strip()) if len(lines) == 1 else None
    if match is None:
        raise ValueError(f"{case}: expected one line 'chain C flop K si VALUE' or 'chain C flop K bypass'")
    flops = chains[int(match[1])]["flops"]
    position = int(match[2])

    def scan_input(name):
        escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"\w+", name) else re.escape(name)
        found = re.search(escaped + r"\s*\((.*?);", text, re.S)
        if found is None:
            raise ValueError(f"{case}: flop {name} not found in the netlist")
        pin = re.search(r"\.SI\(([^()]*)\)", found[1])
        return found.start(1) + pin.start(1), found.start(1) + pin.end(1), pin[1]

    if match[4] is not None:
        start, end, _ = scan_input(flops[position])
        value = match[4]
        say(f"case {case.name}: SI of chain {match[1]} flop {position} ({flops[position]}) tied to {value}")
    else:
        start, end, _ = scan_input(flops[position + 1])
        value = scan_input(flops[position])[2]
        say(f"case {case.name}: chain {match[1]} flop {position} ({flops[position]}) bypassed")
    return text[:start] + value + text[end:]


def write_cells(netlist_text, platform, build):
    """Behavioural models of the kit's cells, made from their Liberty functions by Yosys."""
    kit = re.compile(r"_ASAP7_75t_(SL|L|R)$")
    used = {master for master, _ in INSTANCE.findall(netlist_text) if kit.search(master)}
    flavours = sorted({kit.search(master)[1] for master in used})
    libraries = []
    for flavour in flavours:
        libraries += sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{FLAVOURS[flavour]}_TT_nldm_2*"))
    if not libraries:
        raise ValueError("no Liberty files for the netlist's cells")
    cells = build / "cells.v"
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    subprocess.run(["yosys", "-q", "-p", script + f"write_verilog -noattr {cells}"], check=True)
    defined = set(re.findall(r"^module (\w+)", cells.read_text(), re.M))

    # Cells without signal pins (taps) get empty modules, and clock gates, which Yosys's Liberty
    # reader leaves out, a latch model; any other cell without a model stops the run.
    empty = []
    gates = []
    for master in sorted(used - defined):
        if re.match(r"ICGx\w+_ASAP7_75t_(SL|L|R)$", master):
            gates.append(master)
        elif re.search(re.escape(master) + r"\s+\S+\s*\(\s*\)\s*;", netlist_text) and \
                not re.search(re.escape(master) + r"\s+\S+\s*\(\s*\.", netlist_text):
            empty.append(master)
        else:
            raise ValueError(f"no model for {master}")
    with cells.open("a") as out:
        for master in empty:
            out.write(f"module {master} ();\nendmodule\n")
        for master in gates:
            out.write(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                      "    reg enable_latched;\n"
                      "    always_latch if (!CLK) enable_latched = ENA | SE;\n"
                      "    assign GCLK = CLK & enable_latched;\n"
                      "endmodule\n")
    say(f"{len(used)} kit cells modelled from {len(libraries)} Liberty files ({len(empty)} without pins, "
        f"{len(gates)} clock gates)")
    return cells


def directions(paths):
    """Input and output pins of each cell model."""
    pins = {}
    for path in paths:
        for module, body in re.findall(r"^module (\w+)\s*\(.*?\);(.*?)^endmodule", path.read_text(), re.M | re.S):
            pins[module] = {name: kind for kind, names in re.findall(r"^\s*(input|output)\b(?:\s*\[[^]]*\])?([^;]*);",
                                                                     body, re.M)
                            for name in re.findall(r"\w+", names)}
    return pins


def scan_cone(text, pins):
    """The netlist cut down to the cells that can reach a scan_out port while scan_en is high.

    A scan flop whose SE comes from the scan_en port through buffers takes SI alone in shift, so its D
    input is tied low and the logic behind it is dropped. Verilator drops that logic itself once it
    sees scan_en tied high, but takes minutes to do so at this size."""
    header_end = STATEMENT.search(text, text.index(");\n") + 3).start()
    statements = []
    drivers = {}
    for match in STATEMENT.finditer(text, header_end):
        master, name, body = match[1], match[2], match[3]
        if master not in pins:
            raise ValueError(f"no model for {master} ({name.strip()})")
        connections = {pin: net.strip() for pin, net in PIN.findall(body)}
        statements.append((master, connections, match[0]))
        for pin, net in connections.items():
            if pins[master].get(pin) == "output" and net:
                drivers[net] = len(statements) - 1
    assigns = re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\n", text[header_end:], re.M)
    for target, source in assigns:
        statements.append(("assign", {"Y": target, "A": source}, f" assign {target} = {source};\n"))
        drivers[target] = len(statements) - 1
    pins = dict(pins, assign={"A": "input", "Y": "output"})

    enabled = {"scan_en"}
    for master, connections, _ in statements:
        if master.startswith(("BUF", "HB")) and connections.get("A") in enabled:
            enabled.add(connections.get("Y"))
    changed = True
    while changed:
        changed = False
        for master, connections, _ in statements:
            if master.startswith(("BUF", "HB")) and connections.get("A") in enabled \
                    and connections.get("Y") not in enabled:
                enabled.add(connections.get("Y"))
                changed = True

    kept = set()
    pending = [f"scan_out[{index}]" for index in range(CHAINS)]
    seen = set(pending)
    while pending:
        net = pending.pop()
        if net not in drivers or drivers[net] in kept:
            continue
        index = drivers[net]
        kept.add(index)
        master, connections, _ = statements[index]
        shifting = master.startswith("SDFH") and connections.get("SE") in enabled
        for pin, source in connections.items():
            if pins[master].get(pin) != "input" or (shifting and pin == "D") or source in seen:
                continue
            seen.add(source)
            pending.append(source)

    body = []
    for index in sorted(kept):
        master, connections, statement = statements[index]
        if master.startswith("SDFH") and connections.get("SE") in enabled:
            statement = re.sub(r"\.D\([^()]*\)", ".D(1'b0)", statement)
        body.append(statement)
    footer = text[text.rindex("endmodule"):]
    return text[:header_end] + "".join(body) + footer, len(kept), len(statements)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--chains", type=pathlib.Path, required=True, help="chain file of the stitching stage")
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--platform", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")))
    parser.add_argument("--margin", type=int, default=128, help="pattern bits seen at the longest chain's end")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation run")
    parser.add_argument("--case", type=pathlib.Path, help="broken-link case applied to a copy of the netlist")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains):
        if not path.exists():
            say(f"FAIL missing {path}")
            return 1
    arguments.build.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Read the chains and hold them to the netlist
    chains = read_chains(arguments.chains)
    text = arguments.netlist.read_text()
    problems, scan_count = check_chains(chains, text)
    for problem in problems:
        say(f"ERROR {problem}")
    if problems:
        say("FAIL the chain file does not match the netlist")
        return 1
    domains = {}
    for chain in chains:
        domains.setdefault(chain["domain"], []).append(chain["length"])
    for domain, lengths in domains.items():
        say(f"{domain}: {len(lengths)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")
    say(f"{scan_count} scan flops in the netlist, each in exactly one chain")

    # Break one link in a copy of the netlist
    if arguments.case:
        text = break_link(text, chains, arguments.case)

    # Cut the netlist down to the scan paths
    cells = write_cells(text, arguments.platform, arguments.build)
    models = sorted((ROOT / "tb" / "sram").glob("*.v"))
    text, kept, total = scan_cone(text, directions([cells, *models]))
    netlist = arguments.build / "netlist.v"
    netlist.write_text(text)
    say(f"{kept} of {total} cells reach a scan_out port with scan_en high; the rest are left out")

    # Build the simulation
    lengths = arguments.build / "lengths.txt"
    lengths.write_text("".join(f"{chain['index']} {chain['domain']} {chain['length']}\n" for chain in chains))
    sources = [str(cells), *map(str, models), str(netlist),
               str(ROOT / "tb" / "scan_shift_tb.sv")]
    say(f"building with Verilator ({arguments.threads} threads)")
    build_start = time.time()
    log = arguments.build / "build.log"
    with log.open("w") as out:
        status = subprocess.run(
            ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-Wno-PINMISSING", "-j", str(arguments.threads), "--top-module", "scan_shift_tb",
             "-Mdir", str(arguments.build / "obj"), *sources],
            stdout=out, stderr=subprocess.STDOUT).returncode
    if status:
        print(log.read_text()[-3000:])
        say(f"FAIL Verilator build failed, see {log}")
        return 1
    say(f"built in {time.time() - build_start:.0f} s")

    # Shift every chain
    run_start = time.time()
    command = ["timeout", str(arguments.timeout), str(arguments.build / "obj" / "Vscan_shift_tb"),
               f"+chains={lengths}", f"+margin={arguments.margin}"]
    verdict = None
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        print(line, end="", flush=True)
        if line.startswith(("SCAN SHIFT PASS", "SCAN SHIFT FAIL")):
            verdict = line.split(":")[0]
    status = process.wait()
    if status == 124:
        say(f"FAIL no verdict after {arguments.timeout} s")
        return 1
    say(f"ran in {time.time() - run_start:.0f} s, {time.time() - started:.0f} s in all")
    if verdict == "SCAN SHIFT PASS" and status == 0:
        return 0
    say(f"FAIL verdict {verdict or 'missing'}, exit {status}")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, subprocess.CalledProcessError) as error:
        say(f"FAIL {error}")
        sys.exit(1)
