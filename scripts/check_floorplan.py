#!/usr/bin/env python3
"""Hold a placed partition and its flow settings to the floorplan targets."""

import argparse
import fnmatch
import sys

from check_scan import check_chains, package_chains
from defread import Layout, read_settings, read_sizes

UTILIZATION_TOLERANCE = 0.05
LEAST_CHANNEL = 15.0
TOP_LAYER = "M6"

# Edge of each port; west and east ports keep to the northern third.
PORT_EDGES = [
    ("north", ["core_clk", "core_rst_n", "req*", "rsp*", "mbist_*", "bank_ready", "bank_idle"]),
    ("south", ["lop_*", "ack_*", "time_base*"]),
    ("west", ["ring_clk", "ring_rst_n", "ring_in_*", "bank_id*", "scan_en", "scan_in*"]),
    ("east", ["ring_out_*", "scan_out*"]),
]

# DEF orientation to the side that holds the macro's pins
PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}


def edge_of(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True)
    parser.add_argument("def_file")
    args = parser.parse_args()

    settings = read_settings(args.setup)
    print(f"check_floorplan: reading {args.def_file}")
    layout = Layout(args.def_file)
    sizes = read_sizes()
    die = layout.die
    problems = []

    # utilization of cells, taps and macros over the core
    core_area = (die[2] - die[0]) * (die[3] - die[1])
    used = 0.0
    for master, _ in layout.components.values():
        if not master.startswith(("FILLER", "DECAP")):
            width, height = sizes.get(master, (0.0, 0.0))
            used += width * height
    target = float(settings["utilization"])
    utilization = used / core_area
    print(f"check_floorplan: utilization {100 * utilization:.1f}% against {100 * target:.0f}%")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        problems.append(f"utilization {100 * utilization:.1f}% is not within "
                        f"{100 * UTILIZATION_TOLERANCE:.0f} points of {100 * target:.0f}%")

    # macro keep-outs and orientation
    # Take off a nanometre, since a cell may abut the keep-out's edge.
    halo = float(settings["macro_halo"]) - 0.001
    macros = {}
    for name, (master, location) in layout.components.items():
        if master.startswith("fakeram"):
            width, height = sizes[master]
            x, y, orientation = location
            macros[name] = (x, y, x + width, y + height, orientation)
    print(f"check_floorplan: {len(macros)} macros")
    for name, (left, bottom, right, top, orientation) in macros.items():
        side = PIN_SIDE.get(orientation)
        if side is None:
            problems.append(f"{name}: orientation {orientation} turns its pins off the long edge")
            continue
        edge = left if side == "west" else right
        gap = edge - die[0] if side == "west" else die[2] - edge
        for other, (other_left, other_bottom, other_right, other_top, _) in macros.items():
            if other == name or other_top <= bottom or other_bottom >= top:
                continue
            if side == "west" and other_right <= left:
                gap = min(gap, left - other_right)
            if side == "east" and other_left >= right:
                gap = min(gap, other_left - right)
        if gap < LEAST_CHANNEL:
            problems.append(f"{name}: its pins face {gap:.1f} um of channel on the {side}, under {LEAST_CHANNEL:.0f}")
    intruders = 0
    for name, (master, location) in layout.components.items():
        if name in macros or location is None:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        x, y, _ = location
        for left, bottom, right, top, _ in macros.values():
            if x < right + halo and x + width > left - halo and y < top + halo and y + height > bottom - halo:
                intruders += 1
                if intruders <= 3:
                    problems.append(f"{name} lies in the keep-out of a macro")
                break
    print(f"check_floorplan: {intruders} cells in macro keep-outs of {settings['macro_halo']} um")

    # port edges and layers
    misplaced = 0
    for port, (layers, location, _) in layout.pins.items():
        if port in ("VDD", "VSS"):
            if layers != {TOP_LAYER}:
                problems.append(f"supply pin {port} on {sorted(layers)}, not {TOP_LAYER} alone")
            continue
        wanted = next((edge for edge, patterns in PORT_EDGES
                       if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)), None)
        found = edge_of(location, die) if location else None
        wrong = found != wanted
        if wanted in ("west", "east") and location and location[1] < die[1] + 2 * (die[3] - die[1]) / 3:
            wrong = True
        if any(int(layer[1:]) > int(TOP_LAYER[1:]) for layer in layers):
            wrong = True
        if wrong:
            misplaced += 1
            if wanted in ("west", "east"):
                wanted += " edge, northern third"
            if misplaced <= 5:
                problems.append(f"port {port} is on the {found} edge at {location} on {sorted(layers)}, wanted {wanted}")
    print(f"check_floorplan: {len(layout.pins)} ports, {misplaced} misplaced")

    # routing layers of the flow and of any wires
    if settings.get("max_layer") != TOP_LAYER:
        problems.append(f"the flow routes up to {settings.get('max_layer')}, not {TOP_LAYER}")
    high = sorted(layer for layer in layout.routed_layers if int(layer[1:]) > int(TOP_LAYER[1:]))
    if high:
        problems.append(f"wires on {high}, above {TOP_LAYER}")

    # scan chains
    core_chains, ring_chains = package_chains()
    lengths, chain_problems = check_chains(layout, int(settings["max_chain_flops"]), core_chains, ring_chains)
    print(f"check_floorplan: {len(lengths)} scan chains, longest {max(lengths.values())} flops")
    problems += chain_problems[:5]

    for problem in problems:
        print(f"check_floorplan: FAIL, {problem}")
    if problems:
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
