#!/usr/bin/env python3
"""Timing model ports against the port budgets"""

import argparse
import fnmatch
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
LIMITS = ROOT / "signoff" / "stream_engine.limits.toml"
CONFIG = ROOT / "signoff" / "stream_engine.toml"

# Interfaces by port pattern, with the clock each is timed on
INTERFACES = {"m_axi_*": ("fabric", "clk_core"), "link*": ("links", "clk_port"), "reg_*": ("registers", "clk_reg")}


def budgets():
    """Period, uncertainties, port delays and load of each interface, from the locked limits."""
    limits = tomllib.loads(LIMITS.read_text())
    clocks = {clock["name"]: clock for clock in limits["timing"]["clock"]}
    ports = {port["name"]: port for port in limits["timing"]["port"]}
    found = {}
    for pattern, (label, clock) in INTERFACES.items():
        if pattern not in ports or clock not in clocks:
            raise SystemExit(f"port_budgets: no limits for {pattern} or {clock} in {LIMITS}")
        port = ports[pattern]
        hold_uncertainty, setup_uncertainty = clocks[clock]["uncertainty_ns"]
        found[pattern] = {
            "label": label, "clock": clock, "period": 1000 * clocks[clock]["period_ns"],
            "setup_uncertainty": 1000 * setup_uncertainty, "hold_uncertainty": 1000 * hold_uncertainty,
            "input_min": 1000 * port["input_ns"][0], "input_max": 1000 * port["input_ns"][1],
            "output_max": 1000 * port["output_ns"][1], "load": port["load_ff"],
        }
    return found


def constant_outputs():
    """Outputs that the sign-off configuration lists as constant, bit by bit or by bus."""
    config = tomllib.loads(CONFIG.read_text())
    names = []
    for entry in config.get("allow", []):
        if entry.get("what") == "constant_output":
            names += entry["names"]
    return names


def is_constant(port, names):
    return port in names or re.sub(r"\[\d+\]$", "", port) in names


def values(body, group):
    """The values of one table or scalar group as floats, with its index if it has one."""
    match = re.search(group + r"\([^)]*\)\s*\{(.*?)\}", body, re.S)
    if not match:
        return None, None
    index = re.search(r'index_1\("([^"]+)"\)', match.group(1))
    numbers = re.search(r'values\("([^"]+)"\)', match.group(1))
    parse = lambda text: [float(value) for value in text.split(",")]  # noqa: E731
    return (parse(index.group(1)) if index else None), parse(numbers.group(1))


def at_load(index, table, load):
    """Interpolate a delay table at a load, extrapolating past its ends."""
    if index is None:
        return table[0]
    for position in range(1, len(index)):
        if load <= index[position] or position == len(index) - 1:
            low, high = index[position - 1], index[position]
            return table[position - 1] + (table[position] - table[position - 1]) * (load - low) / (high - low)
    return table[0]


def read_model(path, loads):
    """Mean clock arrivals and, for each port, its worst setup, hold and clock-to-output values."""
    text = path.read_text()
    comment = re.search(r'comment\s*:\s*"([^"]*)"', text)
    means = dict((name, float(value)) for name, value in re.findall(r"(clk_\w+) ([-\d.]+)", comment.group(1))) \
        if comment else {}
    ports = {}
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        name, body = match.groups()
        direction = re.search(r"direction : (\w+);", body).group(1)
        port = {"direction": direction}
        for timing in body.split("timing() {")[1:]:
            kind = re.search(r"timing_type : (\w+);", timing)
            related = re.search(r'related_pin : "([^"]+)"', timing)
            if not kind or not related or related.group(1) != "clk_core":
                continue
            kind = kind.group(1)
            if kind in ("setup_rising", "hold_rising"):
                worst = max(max(values(timing, group)[1] or [float("-inf")])
                            for group in ("rise_constraint", "fall_constraint"))
                key = "setup" if kind == "setup_rising" else "hold"
                port[key] = max(port.get(key, worst), worst)
            elif kind == "rising_edge":
                load = next(loads[pattern] for pattern in loads if fnmatch.fnmatch(name, pattern)) \
                    if any(fnmatch.fnmatch(name, pattern) for pattern in loads) else 0.0
                worst = max(at_load(*values(timing, group), load) for group in ("cell_rise", "cell_fall"))
                port["output"] = max(port.get("output", worst), worst)
        ports[name] = port
    return means, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", type=pathlib.Path, help="Liberty timing models, one for each corner")
    arguments = parser.parse_args()

    limits = budgets()
    constants = constant_outputs()
    loads = {pattern: limit["load"] for pattern, limit in limits.items()}
    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    print("Each arc is moved to the interface clock's mean arrival at the registers, where the budgets count from:")
    print("setup is the arc plus the mean, hold and clock-to-output the arc less the mean (ps).")
    print(f"{'model':<24} {'interface':<10} {'mean':>6}  {'setup':>7} {'limit':>6}  {'hold':>7} {'limit':>6}  "
          f"{'output':>7} {'limit':>6}  worst ports (setup, hold, output)")
    for path in arguments.models:
        if not path.exists():
            fail(f"no model {path}")
            continue
        means, ports = read_model(path, loads)
        for pattern, limit in limits.items():
            label, clock = limit["label"], limit["clock"]
            if clock not in means:
                fail(f"{path.name}: no mean arrival of {clock} in the library's comment")
                continue
            mean = means[clock]
            names = [name for name in ports if fnmatch.fnmatch(name, pattern)]
            inputs = [name for name in names if ports[name]["direction"] == "input"]
            outputs = [name for name in names if ports[name]["direction"] == "output"]
            if not inputs or not outputs:
                fail(f"{path.name}: {label}: no {'input' if not inputs else 'output'} ports")
                continue

            # Find each side's worst port, and the ports with no arc
            for name in inputs:
                for key in ("setup", "hold"):
                    if key not in ports[name]:
                        fail(f"{path.name}: {label}: input {name} has no {key} arc")
            timed_outputs = []
            for name in outputs:
                if "output" in ports[name]:
                    timed_outputs.append(name)
                elif not is_constant(name, constants):
                    fail(f"{path.name}: {label}: output {name} has no clock-to-output arc")
            setup_port = max((name for name in inputs if "setup" in ports[name]), key=lambda n: ports[n]["setup"])
            hold_port = max((name for name in inputs if "hold" in ports[name]), key=lambda n: ports[n]["hold"])
            output_port = max(timed_outputs, key=lambda n: ports[n]["output"])
            setup = ports[setup_port]["setup"] + mean
            hold = ports[hold_port]["hold"] - mean
            output = ports[output_port]["output"] - mean
            setup_limit = limit["period"] - limit["input_max"] - limit["setup_uncertainty"]
            hold_limit = limit["input_min"] - limit["hold_uncertainty"]
            output_limit = limit["period"] - limit["output_max"] - limit["setup_uncertainty"]
            print(f"{path.name:<24} {label:<10} {mean:6.1f}  {setup:7.1f} {setup_limit:6.0f}  {hold:7.1f} {hold_limit:6.0f}  "
                  f"{output:7.1f} {output_limit:6.0f}  {setup_port}, {hold_port}, {output_port}")
            for side, value, bound, port in (("setup", setup, setup_limit, setup_port),
                                             ("hold", hold, hold_limit, hold_port),
                                             ("output", output, output_limit, output_port)):
                if value > bound:
                    fail(f"{path.name}: {label}: {side} {value:.1f} ps at {port}, over the limit of {bound:.0f} ps")
            skipped = len(outputs) - len(timed_outputs)
            if skipped:
                print(f"{'':<24} {label:<10} {skipped} constant outputs without an arc, as the sign-off configuration lists")

    print(f"port budgets: {len(failures)} failures in {len(arguments.models)} models")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
