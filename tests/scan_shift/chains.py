#!/usr/bin/env python3
# ==============================================================================
# chains.py : trace scan chains through a gate-level netlist
# ==============================================================================

import argparse
import re
import sys

CHAINS = 17
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUTS = {"Y", "Q", "QN", "H", "L", "CON", "SN", "GCLK", "rd_out"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def reference(net):
    # An escaped name ends at white space
    return net + " " if net.startswith("\\") else net


def nets(connection):
    # A bus pin connects a concatenation
    if connection.startswith("{"):
        return re.findall(r"\\\S+|[^\s,{}]+", connection)
    return [connection] if connection else []


def read_netlist_text(text):
    body = text[text.index(");") + 2:]
    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[name] = (master, dict(PIN.findall(pins)))
    return instances


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit("chains: assign statements are not traced")
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        sys.exit("chains: the netlist must hold exactly one module")
    return text, read_netlist_text(text)


def trace(instances):
    # Scan inputs and buffer or inverter inputs, by net
    scan_loads = {}
    cell_loads = {}
    for name, (master, pins) in instances.items():
        if SCAN_FLOP.match(master) and pins.get("SI"):
            scan_loads.setdefault(pins["SI"], []).append(name)
        elif (BUFFER.match(master) or INVERTER.match(master)) and pins.get("A"):
            cell_loads.setdefault(pins["A"], []).append(name)

    # Chain elements reached from a net through buffers and inverters, as
    # (kind, name, inversions)
    def next_elements(net, inversions=0, depth=0):
        found = []
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, inversions))
        for flop in scan_loads.get(net, []):
            found.append(("flop", flop, inversions))
        if depth < 64:
            for cell in cell_loads.get(net, []):
                master, pins = instances[cell]
                output = pins.get("Y")
                if output:
                    step = 1 if INVERTER.match(master) else 0
                    found += next_elements(output, inversions + step, depth + 1)
        return found

    chains = []
    errors = []
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        flops = []
        inversions = 0
        while True:
            found = next_elements(net)
            if len(found) != 1:
                what = "nothing" if not found else ", ".join(f"{kind} {name}" for kind, name, _ in found)
                errors.append(f"chain {index}: net {net} after {len(flops)} flops reaches {what}")
                break
            kind, name, steps = found[0]
            inversions += steps
            if kind == "port":
                if name != f"scan_out[{index}]":
                    errors.append(f"chain {index}: ends on {name}")
                break
            flops.append(name)
            if len(flops) > len(instances):
                errors.append(f"chain {index}: loop")
                break
            inversions += 1
            net = instances[name][1].get("QN", "")
        chains.append((index, flops, inversions))

    scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    members = [flop for _, flops, _ in chains for flop in flops]
    if len(members) != len(set(members)):
        errors.append("a flop stands in more than one chain")
    missing = scan_flops - set(members)
    if missing:
        errors.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    return chains, errors, len(scan_flops)


def cut_link(text, instances, chains, chain):
    # The scan input of the chain's middle flop is moved to its own output
    index, flops, _ = chains[chain]
    flop = flops[len(flops) // 2]
    master, pins = instances[flop]
    start = text.index(f" {flop} ")
    end = text.index(";", start)
    old = f".SI({reference(pins['SI'])})"
    new = f".SI({reference(pins['QN'])})"
    statement = text[start:end]
    if statement.count(old) != 1:
        sys.exit(f"chains: scan input of {flop} not found")
    print(f"cut: chain {index}, flop {len(flops) // 2} ({flop}) shifts its own output")
    return text[:start] + statement.replace(old, new) + text[end:]


def reduce(text, instances):
    # With the scan enable held high, a scan flop ignores D and a clock gate
    # ignores ENA. Both are tied low, and only the cells that drive a scan
    # input, clock, enable or output are kept. A flop or gate whose SE is not
    # the scan enable then captures or stops, so no fault is hidden.
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                driver[net] = name

    inputs = set()
    for line in text.splitlines():
        match = re.match(r"\s*input\s+(?:\[[^]]*\]\s*)?(.*?);", line)
        if match:
            inputs.update(name.strip() for name in match.group(1).split(","))

    keep = set()
    undriven = set()
    pending = [f"scan_out[{index}]" for index in range(CHAINS)]
    for name, (master, pins) in instances.items():
        if SCAN_FLOP.match(master):
            keep.add(name)
            pending += [pins.get(pin, "") for pin in ("SI", "CLK", "SE")]
    visited = set()
    while pending:
        net = pending.pop()
        if not net or net in visited:
            continue
        visited.add(net)
        name = driver.get(net)
        if name is None:
            if net.split("[")[0] not in inputs and not re.fullmatch(r"1'b[01]", net):
                undriven.add(net)
            continue
        if name in keep:
            continue
        keep.add(name)
        master, pins = instances[name]
        for pin, source in pins.items():
            if pin in OUTPUTS or (CLOCK_GATE.match(master) and pin == "ENA"):
                continue
            pending.append(source)

    header = text[:text.index(");") + 2]
    declarations = [line for line in text.splitlines()
                    if re.match(r"\s*(input|output|inout)\b", line)]
    lines = [header] + declarations
    for name in sorted(keep):
        master, pins = instances[name]
        connections = []
        for pin, net in pins.items():
            if (SCAN_FLOP.match(master) and pin == "D") or (CLOCK_GATE.match(master) and pin == "ENA"):
                net = "1'b0"
            connections.append(f".{pin}({reference(net)})")
        lines.append(f" {master} {reference(name)}({', '.join(connections)});")
    lines.append("endmodule")
    print(f"reduced: {len(keep)} of {len(instances)} cells kept")

    # A clock gate or flop whose scan enable, clock or scan input has no
    # driver shifts in simulation, because an x edge counts as an edge there.
    errors = []
    for net in sorted(undriven):
        loads = sorted(f"{cell}.{pin}" for cell in keep for pin, source in instances[cell][1].items()
                       if source == net and pin not in OUTPUTS)
        errors.append(f"net {net} has no driver, read by {len(loads)} pins such as {loads[0]}")
    return "\n".join(lines) + "\n", errors


def complete(text, instances):
    # Taps, fillers and decaps have no signal pin and no model, so they are
    # left out. Every other cell stays, and each input must have a driver.
    physical = {}
    for name, (master, pins) in instances.items():
        if not pins:
            physical[master] = physical.get(master, 0) + 1
    text = re.sub(r"^\s*[A-Za-z_][\w$]*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;[ \t]*\n", "", text, flags=re.M)
    for master, count in sorted(physical.items()):
        print(f"complete: {count} {master} without signal pins left out")

    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, connection in pins.items():
            if pin in OUTPUTS:
                for net in nets(connection):
                    drivers.setdefault(net, []).append(f"{name}.{pin}")

    inputs = set()
    for line in text.splitlines():
        match = re.match(r"\s*input\s+(?:\[[^]]*\]\s*)?(.*?);", line)
        if match:
            inputs.update(name.strip() for name in match.group(1).split(","))

    errors = []
    undriven = {}
    for name, (master, pins) in instances.items():
        for pin, connection in pins.items():
            if pin in OUTPUTS:
                continue
            if not connection:
                errors.append(f"pin {name}.{pin} is not connected")
            for net in nets(connection):
                if net not in drivers and net.split("[")[0] not in inputs and not re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                    undriven.setdefault(net, []).append(f"{name}.{pin}")
    for net, loads in sorted(undriven.items()):
        errors.append(f"net {net} has no driver, read by {len(loads)} pins such as {sorted(loads)[0]}")
    for net, sources in sorted(drivers.items()):
        if len(sources) > 1:
            errors.append(f"net {net} has {len(sources)} drivers, such as {sorted(sources)[0]}")

    kept = len(instances) - sum(physical.values())
    print(f"complete: {kept} of {len(instances)} cells kept")
    return text, errors[:20] + ([f"{len(errors) - 20} more errors"] if len(errors) > 20 else [])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--table", help="chain table to write")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="chain whose middle link is cut")
    parser.add_argument("--cut-netlist", help="netlist copy with the cut link")
    parser.add_argument("--reduce", help="netlist copy reduced to the scan and clock paths")
    parser.add_argument("--complete", help="netlist copy with every logic cell, for simulation")
    arguments = parser.parse_args()

    text, instances = read_netlist(arguments.netlist)
    chains, errors, count = trace(instances)

    for index, flops, inversions in chains:
        clock = instances[flops[0]][1].get("CLK", "?") if flops else "?"
        print(f"chain {index:2d}: {len(flops):5d} flops, {inversions:5d} inversions, first clock net {clock}")
    print(f"{count} scan flops, {sum(len(flops) for _, flops, _ in chains)} in chains")
    for error in errors:
        print(f"error: {error}")

    if errors:
        return 1

    if arguments.table:
        with open(arguments.table, "w") as handle:
            for index, flops, inversions in chains:
                handle.write(f"+length{index}={len(flops)} +invert{index}={inversions % 2}\n")

    if arguments.cut is not None:
        text = cut_link(text, instances, chains, arguments.cut)
        if arguments.cut_netlist:
            with open(arguments.cut_netlist, "w") as handle:
                handle.write(text)
        instances = read_netlist_text(text)

    if arguments.reduce:
        reduced, errors = reduce(text, instances)
        with open(arguments.reduce, "w") as handle:
            handle.write(reduced)
        for error in errors:
            print(f"error: {error}")
        if errors:
            return 1

    if arguments.complete:
        complete_text, errors = complete(text, instances)
        with open(arguments.complete, "w") as handle:
            handle.write(complete_text)
        for error in errors:
            print(f"error: {error}")
        if errors:
            return 1

    return 0


if __name__ == "__main__":
    sys.exit(main())
