#!/usr/bin/env python3
"""Fan-in cones of the ECO's new and changed registers, taken from the patched synthesis."""

import argparse
import json
import pathlib
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";").upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path, directions):
    """Cells with their pin connections, and each net's driver and loads."""
    text = pathlib.Path(path).read_text()
    cells = {}
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", text, re.M):
        kind, width, name = match.groups()
        name = unescape(name)
        if width:
            high, low = [int(v) for v in re.findall(r"\d+", width)]
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = kind
        else:
            ports[name] = kind
    if re.search(r"^\s*assign\s", text, re.M):
        raise SystemExit(f"{path}: assign statements are not expected in a mapped netlist")
    cell_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in cell_pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        if master not in directions:
            raise SystemExit(f"{path}: no LEF for cell {master} of {name}")
        pins = {}
        for pin, net in pin_pattern.findall(body):
            pins[pin] = unescape(net)
        cells[unescape(name)] = {"master": master, "pins": pins}
    drivers = {}
    loads = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            direction = directions[cell["master"]].get(pin)
            if direction is None:
                raise SystemExit(f"{path}: {cell['master']} has no pin {pin}")
            if direction == "OUTPUT":
                if net in drivers:
                    raise SystemExit(f"{path}: net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for port, kind in ports.items():
        if kind == "input":
            drivers[port] = ("", port)
    return cells, drivers, loads, ports


def register_name(cell_name):
    """A flop's register name, without the cell-type suffix that Yosys appends."""
    return cell_name.split("$", 1)[0]


def vector_name(register):
    """A register's name with its bit indices taken out, which its vector's other bits share."""
    return re.sub(r"\[\d+\]", "[]", register)


def is_register(cell):
    return re.match(r"^(DFF|SDF)", cell["master"]) is not None


def is_constant(net):
    return re.fullmatch(r"1'b[01]", net) is not None


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="release 1.1 synthesized netlist")
    parser.add_argument("--new", required=True, help="patched synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", required=True,
                        help="file of regular expressions, one a line, for the registers of release 1.1 "
                             "whose fan-in changes")
    parser.add_argument("--out", required=True, help="JSON description of the patch")
    args = parser.parse_args(argv)

    directions = read_directions(args.lef)
    old_cells, _, _, old_ports = read_netlist(args.old, directions)
    new_cells, new_drivers, _, new_ports = read_netlist(args.new, directions)
    if old_ports != new_ports:
        raise SystemExit("the patched netlist has other ports than release 1.1")

    old_registers = {register_name(n): n for n, c in old_cells.items() if is_register(c)}
    new_registers = {register_name(n): n for n, c in new_cells.items() if is_register(c)}
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    if removed:
        raise SystemExit(f"registers of release 1.1 missing from the patch: {removed[:10]}")

    expressions = [line.strip() for line in pathlib.Path(args.changed).read_text().splitlines() if line.strip()]
    patterns = [re.compile(p) for p in expressions]
    changed = sorted(r for r in old_registers if any(p.fullmatch(r) for p in patterns))
    for pattern, text in zip(patterns, expressions):
        if not any(pattern.fullmatch(r) for r in old_registers):
            raise SystemExit(f"{text} matches no register")

    # CONES
    # Each target register's D input is traced back through combinational cells to register
    # outputs, ports, macro outputs and clock gates, which the layout already has. Every cell on
    # the way is copied.
    targets = added + changed
    cone_cells = {}
    leaves = {}
    stack = []
    for register in targets:
        cell = new_cells[new_registers[register]]
        stack.append(cell["pins"]["D"])
    seen_nets = set()
    while stack:
        net = stack.pop()
        if net in seen_nets or is_constant(net):
            continue
        seen_nets.add(net)
        if net not in new_drivers:
            raise SystemExit(f"net {net} has no driver in the patched netlist")
        driver, pin = new_drivers[net]
        if driver == "":
            leaves[net] = {"port": pin}
            continue
        cell = new_cells[driver]
        master = cell["master"]
        if SEQUENTIAL.match(master) or master not in directions or master.startswith("fake"):
            if SEQUENTIAL.match(master) and register_name(driver) in added:
                leaves[net] = {"new_register": register_name(driver), "pin": pin}
            else:
                leaves[net] = {"instance": old_registers.get(register_name(driver), driver), "pin": pin}
            continue
        cone_cells[driver] = cell
        for input_pin, input_net in cell["pins"].items():
            if directions[master][input_pin] != "OUTPUT":
                stack.append(input_net)

    # Registers of release 1.1 on each clock net of a new register: the new one joins the clock
    # leaf of the nearest of them.
    peers = {}
    for name, cell in new_cells.items():
        if is_register(cell) and register_name(name) in old_registers:
            peers.setdefault(cell["pins"].get("CLK"), []).append(old_registers[register_name(name)])

    registers = []
    for register in targets:
        name = new_registers[register]
        cell = new_cells[name]
        clock_net = cell["pins"]["CLK"]
        clock_driver = new_drivers.get(clock_net)
        if clock_driver is None:
            raise SystemExit(f"{register}: clock net {clock_net} has no driver")
        registers.append({
            "register": register,
            "cell": name if register in added else old_registers[register],
            "master": cell["master"],
            "new": register in added,
            "d": cell["pins"]["D"],
            "q": {pin: net for pin, net in cell["pins"].items() if directions[cell["master"]][pin] == "OUTPUT"},
            "clock_net": clock_net,
            "clock_driver": {"instance": clock_driver[0], "pin": clock_driver[1]},
            "clock_peers": sorted(peers.get(clock_net, [])) if register in added else [],
            "siblings": sorted(old_registers[r] for r in old_registers
                               if register in added and vector_name(r) == vector_name(register)),
        })
        if register in added and not peers.get(clock_net):
            raise SystemExit(f"{register}: no register of release 1.1 shares its clock net {clock_net}")

    patch = {
        "registers": registers,
        "cells": {name: cell for name, cell in sorted(cone_cells.items())},
        "leaves": leaves,
    }
    pathlib.Path(args.out).write_text(json.dumps(patch, indent=1) + "\n")
    masters = {}
    for cell in cone_cells.values():
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print(f"CONES: {len(added)} new registers, {len(changed)} changed, {len(cone_cells)} cone cells, "
          f"{len(leaves)} leaf nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
