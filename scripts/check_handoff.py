#!/usr/bin/env python3
"""Hand-off views check"""

import argparse
import csv
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "mbist", "shift")
SIGNAL_OBSTRUCTIONS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
MODE_CASES = {
    "func": {"mbist_mode": "0", "scan_en": "0"},
    "mbist": {"mbist_mode": "1", "scan_en": "0"},
    "shift": {"mbist_mode": "0", "scan_en": "1"},
}


def expected_files():
    files = ["gds/hkc_top.gds", "gds/hkc_bank.gds", "lef/hkc_top.lef", "lef/hkc_bank.lef",
             "verilog/hkc_top.v", "verilog/hkc_bank.v", "pins.tsv", "latency.tsv"]
    for block in ("hkc_top", "hkc_bank"):
        files += [f"lib/{block}_{corner}.lib" for corner in CORNERS]
        files += [f"spef/{block}_{corner}.spef" for corner in CORNERS]
    files += [f"sdc/hkc_top_{mode}.sdc" for mode in MODES]
    return files


def netlist_ports(path):
    """Bits of the module's ports, from its declarations"""
    header = path.read_text()[:200000]
    bits = set()
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", header, re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            bits.update(f"{name}[{index}]" for index in range(low, high + 1))
        else:
            bits.add(name)
    return bits


def read_lef(path, macro):
    """Size, pins (name: use and shapes by layer) and obstruction layers of one macro"""
    size = None
    pins = {}
    obstructions = set()
    section = None
    pin = None
    layer = None
    inside = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section, pin = "pin", words[1]
            pins[pin] = {"use": "SIGNAL", "shapes": []}
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if section == "obs":
                obstructions.add(layer)
        elif words[0] == "RECT" and section == "pin":
            try:
                box = tuple(float(word) for word in words[1:5])
            except ValueError:
                raise ValueError(f"{path}:{number}: unreadable RECT line") from None
            pins[pin]["shapes"].append((layer, box))
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            inside = False
    return size, pins, obstructions


def liberty_pins(path, cell):
    """Names of the cell's signal pins"""
    text = path.read_text()
    start = text.find(f'cell ("{cell}")')
    if start < 0:
        return None
    return set(re.findall(r'^\s*pin\("([^"]+)"\)', text[start:], re.M))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()
    root = args.folder
    faults = []

    # files
    for name in expected_files():
        path = root / name
        if not path.exists():
            faults.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            faults.append(f"{name} is empty")
    print(f"check_handoff: {len(expected_files())} files looked for")

    # ports of the netlist
    ports = set()
    netlist = root / "verilog/hkc_top.v"
    if netlist.exists():
        ports = netlist_ports(netlist)
        if not ports:
            faults.append("verilog/hkc_top.v declares no ports")
    print(f"check_handoff: {len(ports)} port bits in the strip's netlist")

    # strip abstract
    lef = root / "lef/hkc_top.lef"
    if lef.exists():
        try:
            size, pins, obstructions = read_lef(lef, "hkc_top")
        except ValueError as error:
            faults.append(str(error))
            size, pins, obstructions = None, {}, set()
        if size is None:
            faults.append("lef/hkc_top.lef has no SIZE for hkc_top")
        for supply in ("VDD", "VSS"):
            if supply not in pins or not pins[supply]["shapes"]:
                faults.append(f"supply pin {supply} has no shape")
                continue
            for layer in sorted({layer for layer, _ in pins[supply]["shapes"]} - {"M9"}):
                faults.append(f"supply pin {supply} has a shape on {layer}")
        signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        if size is not None:
            width, height = size
            for name, pin in sorted(signals.items()):
                for layer, (left, bottom, right, top) in pin["shapes"]:
                    if not (left <= 0 or bottom <= 0 or right >= width or top >= height):
                        faults.append(f"pin {name} has a shape on {layer} that touches no edge")
        if ports and set(signals) != ports:
            faults.append(f"lef/hkc_top.lef pins differ from the netlist's ports: "
                          f"{len(set(signals) - ports)} extra, {len(ports - set(signals))} missing")
        for layer in sorted(obstructions - set(SIGNAL_OBSTRUCTIONS)):
            faults.append(f"obstruction on {layer}")
        for layer in [layer for layer in SIGNAL_OBSTRUCTIONS if layer.startswith("M")]:
            if layer not in obstructions:
                faults.append(f"no obstruction on {layer}")
        print(f"check_handoff: abstract with {len(signals)} signal pins, obstructions on {' '.join(sorted(obstructions))}")

    # timing views
    for corner in CORNERS:
        path = root / f"lib/hkc_top_{corner}.lib"
        if not path.exists():
            continue
        names = liberty_pins(path, "hkc_top")
        if names is None:
            faults.append(f"lib/hkc_top_{corner}.lib has no cell hkc_top")
        elif ports and names != ports:
            faults.append(f"lib/hkc_top_{corner}.lib pins differ from the netlist's ports: "
                          f"{len(names - ports)} extra, {len(ports - names)} missing")
        if f"library (hkc_top_{corner})" not in path.read_text()[:2000]:
            faults.append(f"lib/hkc_top_{corner}.lib is not the library hkc_top_{corner}")
    print("check_handoff: timing views read")

    # constraints
    for mode in MODES:
        path = root / f"sdc/hkc_top_{mode}.sdc"
        if not path.exists():
            continue
        text = path.read_text()
        for clock in ("core_clk", "ring_clk"):
            if not re.search(rf"^create_clock -name {clock} ", text, re.M):
                faults.append(f"sdc/hkc_top_{mode}.sdc creates no {clock}")
        for port, value in MODE_CASES[mode].items():
            if not re.search(rf"^set_case_analysis {value} \[get_ports {{{port}}}\]", text, re.M):
                faults.append(f"sdc/hkc_top_{mode}.sdc does not hold {port} at {value}")
        if not re.search(r"^set_units -time ps -capacitance fF$", text, re.M):
            faults.append(f"sdc/hkc_top_{mode}.sdc names no units")
    print("check_handoff: constraints read")

    # clock latency
    path = root / "latency.tsv"
    if path.exists():
        latency = {}
        for row in csv.DictReader(path.open(), delimiter="\t"):
            try:
                latency[(row["clock"], row["corner"])] = float(row["mean_arrival_ps"])
            except (KeyError, TypeError, ValueError):
                faults.append(f"latency.tsv: unreadable row {row}")
        for clock in ("core_clk", "ring_clk"):
            values = [latency.get((clock, corner)) for corner in CORNERS]
            if None in values:
                faults.append(f"latency.tsv lacks {clock} at some corner")
            elif not values[0] > values[1] > values[2] > 0:
                faults.append(f"latency.tsv: {clock} does not fall from slow to fast: {values}")
            else:
                print(f"check_handoff: {clock} latency {values[0]:.1f}, {values[1]:.1f}, {values[2]:.1f} ps")

    # pins by edge
    path = root / "pins.tsv"
    if path.exists():
        edges = {}
        for row in csv.DictReader(path.open(), delimiter="\t"):
            if row.get("edge") not in ("north", "south", "east", "west"):
                faults.append(f"pins.tsv: {row.get('pin')} is on no single edge ({row.get('edge')})")
            edges[row.get("edge")] = edges.get(row.get("edge"), 0) + 1
        print("check_handoff: pins by edge " + ", ".join(f"{edge} {count}" for edge, count in sorted(edges.items())))

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"check_handoff: {len(faults)} faults")
        return 1
    print("check_handoff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
