#!/usr/bin/env python3
"""Check the placed top against its floorplan and scan targets."""

import argparse
import fnmatch
import math
import re
import sys

from check_floorplan import edge_of
from check_scan import PASS_CELLS, Netlist, check_chains, package_chains
from defread import Layout, read_settings

BANK_MASTER = "hkc_bank"
BANK_COUNT = 8
WIDEST_CHANNEL = 12.0
ASPECT_RANGE = (4.0, 4.5)
TOP_LAYER = "M7"
MAX_CHAIN_FLOPS = 800

# Inputs of the strip's outline as derived for the floorplan (um)
OUTLINE_INPUTS = {
    "bank_count": 8,
    "bank_channel": 10.0,
    "end_space": 15.0,
    "north_band": 100.0,
    "south_band": 56.0,
}

PORT_EDGES = [
    ("north", ["lkp*", "rsp*"]),
    ("south", ["lease*", "time_base*"]),
    ("west", ["core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "ring_in_*",
              "scan_en", "scan_in*", "mbist_mode", "mbist_start"]),
    ("east", ["ring_out_*", "scan_out*", "mbist_done", "mbist_fail"]),
]

# Compare positions to one DEF unit, so that rounding of the micron figures never counts.
POSITION_TOLERANCE = 0.001

# Legalization after stitching moves flops a few sites, and a chain may swap its
# last two flops to avoid ending on a synchronizer. A step back shorter than one
# channel is that local reorder; doubling back along the strip spans a bank pitch.
LOCAL_REORDER = 10.0

SHOWN = 5


class TopNetlist(Netlist):
    def scan_loads(self, net):
        """SI pins, bank scan inputs and scan_out ports that a net reaches through buffers."""
        found, nets, seen = [], [net], set()
        while nets:
            current = nets.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in self.layout.nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append((inst, pin))
                elif pin == "SI" or (pin.startswith("scan_in[") and self.master(inst) == BANK_MASTER):
                    found.append((inst, pin))
                elif pin == "A" and self.master(inst).startswith(PASS_CELLS):
                    nets.append(self.net_of.get((inst, "Y")))
        return found


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-6) * grid


def bit(pin):
    match = re.search(r"\[(\d+)\]$", pin)
    return int(match.group(1)) if match else None


class Results:
    def __init__(self):
        self.failed = 0

    def step(self, name, problems, summary):
        print(f"check_top: {name}: {summary}")
        for problem in problems[:SHOWN]:
            print(f"check_top: FAIL, {problem}")
        if len(problems) > SHOWN:
            print(f"check_top: FAIL, {len(problems) - SHOWN} more {name} problems")
        if problems:
            self.failed += 1
        else:
            print(f"check_top: {name}: pass")


def check_banks(layout, bank_size, results):
    width, height = bank_size
    banks = {name: location for name, (master, location) in layout.components.items() if master == BANK_MASTER}
    problems = []
    wanted = [f"u_bank_{index}" for index in range(BANK_COUNT)]
    if sorted(banks) != sorted(wanted):
        problems.append(f"bank instances {sorted(banks)}, wanted u_bank_0 .. u_bank_{BANK_COUNT - 1}")
    placed = sorted(((location[0], name, location) for name, location in banks.items() if location),
                    key=lambda item: item[:2])
    if len(placed) < len(banks):
        problems.append(f"{len(banks) - len(placed)} banks have no place")

    # order, row and orientation
    west_to_east = [name for _, name, _ in placed]
    if west_to_east != wanted:
        problems.append(f"banks stand west to east as {', '.join(west_to_east)}")
    rows = sorted({location[1] for _, _, location in placed})
    if len(rows) > 1:
        problems.append(f"banks stand on {len(rows)} rows, at y {rows}")
    orientations = sorted({location[2] for _, _, location in placed})
    if len(orientations) > 1:
        problems.append(f"banks in orientations {orientations}")

    # channels between neighbours
    channels = []
    for (west_x, west, _), (east_x, east, _) in zip(placed, placed[1:]):
        channel = east_x - west_x - width
        channels.append(channel)
        if channel < -POSITION_TOLERANCE:
            problems.append(f"{east} overlaps {west} by {-channel:.3f} um")
        elif channel > WIDEST_CHANNEL + POSITION_TOLERANCE:
            problems.append(f"channel of {channel:.3f} um between {west} and {east}, over {WIDEST_CHANNEL:.0f}")

    summary = f"{len(banks)} banks of {width:.3f} x {height:.3f} um in orientations {orientations}"
    if channels:
        summary += f", channels {min(channels):.3f} to {max(channels):.3f} um"
    results.step("banks", problems, summary)
    return {name: x + width / 2 for x, name, _ in placed}


def check_outline(layout, settings, bank_size, results):
    problems = []
    for name, value in OUTLINE_INPUTS.items():
        found = settings.get(name)
        if found is None or float(found) != value:
            problems.append(f"setup sets {name} to {found}, the outline is derived with {value}")

    # repeat the floorplan's sizing of the strip
    width, height = bank_size
    count = int(settings["bank_count"])
    x_grid = float(settings["bank_x_grid"])
    pitch = snap_up(width + float(settings["bank_channel"]), x_grid)
    left = snap_up(float(settings["end_space"]), x_grid)
    bottom = snap_up(float(settings["south_band"]), float(settings["bank_y_grid"]))
    outline_width = snap_up(2 * left + (count - 1) * pitch + width, float(settings["site_width"]))
    outline_height = snap_up(bottom + height + float(settings["north_band"]), float(settings["row_height"]))

    die_width = layout.die[2] - layout.die[0]
    die_height = layout.die[3] - layout.die[1]
    if die_width > outline_width + POSITION_TOLERANCE or die_height > outline_height + POSITION_TOLERANCE:
        problems.append(f"die of {die_width:.3f} x {die_height:.3f} um is larger than the outline "
                        f"of {outline_width:.3f} x {outline_height:.3f} um")
    aspect = die_width / die_height
    if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        problems.append(f"aspect ratio {aspect:.2f}:1 is outside {ASPECT_RANGE[0]}:1 to {ASPECT_RANGE[1]}:1")
    results.step("outline", problems, f"die {die_width:.3f} x {die_height:.3f} um ({aspect:.2f}:1), "
                 f"outline {outline_width:.3f} x {outline_height:.3f} um")


def check_ports(layout, results):
    problems = []
    counts = {edge: 0 for edge, _ in PORT_EDGES}
    for port, (layers, location, _) in sorted(layout.pins.items()):
        if port in ("VDD", "VSS"):
            continue
        wanted = next((edge for edge, patterns in PORT_EDGES
                       if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)), None)
        found = edge_of(location, layout.die) if location else None
        if wanted is None:
            problems.append(f"port {port} has no edge assigned")
        elif found != wanted:
            problems.append(f"port {port} is on the {found} edge at {location}, wanted {wanted}")
        else:
            counts[found] += 1
        high = [layer for layer in layers if int(layer[1:]) > int(TOP_LAYER[1:])]
        if high:
            problems.append(f"port {port} on {sorted(high)}, above {TOP_LAYER}")
    summary = ", ".join(f"{edge} {count}" for edge, count in counts.items())
    results.step("ports", problems, f"ports in place: {summary}")


def check_layers(settings, results):
    problems = []
    if settings.get("max_layer") != TOP_LAYER:
        problems.append(f"the flow routes up to {settings.get('max_layer')}, not {TOP_LAYER}")
    results.step("layers", problems, f"signals route {settings.get('min_layer')} to {settings.get('max_layer')}")


def bank_segments(bank_def, core_chains, ring_chains, results):
    print(f"check_top: reading {bank_def}")
    bank = Layout(bank_def)
    lengths, problems = check_chains(bank, MAX_CHAIN_FLOPS, core_chains, ring_chains)
    results.step("bank segments", problems,
                 f"{len(lengths)} segments of {min(lengths.values())} to {max(lengths.values())} flops")
    return bank, lengths


def check_chains_through(layout, centres, segment_lengths, core_chains, ring_chains, results):
    netlist = TopNetlist(layout)
    problems = []
    stitched = set()
    totals = {}
    top_counts = {}
    walks = {}
    bank_order = [f"u_bank_{index}" for index in range(BANK_COUNT)]

    # follow every chain from scan_in to scan_out
    for index in range(core_chains + ring_chains):
        domain = "core_clk" if index < core_chains else "ring_clk"
        net = netlist.net_of.get(("PIN", f"scan_in[{index}]"))
        banks, flops, walk = [], [], []
        ended = False
        while net is not None:
            loads = netlist.scan_loads(net)
            if len(loads) != 1:
                after = walk[-1][1] if walk else "scan_in"
                problems.append(f"chain {index}: {len(loads)} scan loads after {after}")
                break
            inst, pin = loads[0]
            if inst == "PIN":
                if bit(pin) != index:
                    problems.append(f"chain {index}: ends on {pin}")
                ended = True
                break

            if netlist.master(inst) == BANK_MASTER:
                if bit(pin) != index:
                    problems.append(f"chain {index}: enters {inst} on {pin}")
                if len(banks) >= BANK_COUNT or inst != bank_order[len(banks)]:
                    problems.append(f"chain {index}: reaches {inst} after {banks[-1] if banks else 'scan_in'}")
                    break
                banks.append(inst)
                if inst in centres:
                    walk.append((centres[inst], inst, None))
                net = netlist.net_of.get((inst, f"scan_out[{bit(pin)}]"))
            else:
                if inst in stitched:
                    problems.append(f"chain {index}: {inst} is stitched twice")
                    break
                stitched.add(inst)
                flops.append(inst)
                walk.append((layout.components[inst][1][0], inst, len(banks)))
                net = netlist.net_of.get((inst, "QN"))

        if not ended and net is None:
            problems.append(f"chain {index}: breaks after {walk[-1][1] if walk else 'scan_in'}")
        if banks != bank_order:
            problems.append(f"chain {index}: passes {len(banks)} banks, not all {BANK_COUNT} in order")

        clocks = {netlist.clock_port(flop) for flop in flops}
        if clocks - {domain}:
            problems.append(f"chain {index}: top flops of {sorted(map(str, clocks))} on a {domain} chain")

        top_counts[index] = len(flops)
        totals[index] = len(flops) + len(banks) * segment_lengths.get(index, 0)
        if totals[index] > MAX_CHAIN_FLOPS:
            problems.append(f"chain {index}: {totals[index]} flops ({len(flops)} top, "
                            f"{len(banks)} x {segment_lengths.get(index, 0)} bank), over {MAX_CHAIN_FLOPS}")
        walks[index] = walk

    scan_flops = {name for name, (master, _) in layout.components.items() if master.startswith("SDF")}
    loose = scan_flops - stitched
    if loose:
        problems.append(f"{len(loose)} top scan flops on no chain, such as {sorted(loose)[0]}")

    core = [totals[index] for index in range(core_chains)]
    ring = [totals[index] for index in range(core_chains, core_chains + ring_chains)]
    longest = max(totals, key=totals.get)
    results.step("scan chains", problems,
                 f"{core_chains} core chains of {min(core)} to {max(core)} flops, "
                 f"{ring_chains} ring chains of {min(ring)} to {max(ring)} flops, "
                 f"longest chain {longest} ({top_counts[longest]} top flops), "
                 f"{len(stitched)} of {len(scan_flops)} top scan flops stitched")
    return walks


def check_chain_order(walks, centres, results):
    """Every top flop lies between the banks that it sits between on its chain, and no step runs west."""
    bounds = [-math.inf] + [centres.get(f"u_bank_{index}", math.nan) for index in range(BANK_COUNT)] + [math.inf]
    problems = []
    outside = []
    steps_back = []
    for index, walk in walks.items():
        for x, inst, segment in walk:
            if segment is None:
                continue
            beyond = max(bounds[segment] - x, x - bounds[segment + 1])
            if beyond > LOCAL_REORDER:
                outside.append(beyond)
                west = f"u_bank_{segment - 1}" if segment else "the west edge"
                east = f"u_bank_{segment}" if segment < BANK_COUNT else "the east edge"
                problems.append(f"chain {index}: {inst} at x {x:.3f} lies {beyond:.3f} um outside its span "
                                f"between {west} and {east}")
        farthest = -math.inf
        backs = []
        for x, inst, _ in walk:
            if x < farthest - LOCAL_REORDER:
                backs.append((farthest - x, inst, x))
            farthest = max(farthest, x)
        if backs:
            back, inst, x = max(backs)
            steps_back.append((back, len(backs)))
            count = f"{len(backs)} step" if len(backs) == 1 else f"{len(backs)} steps"
            problems.append(f"chain {index}: {count} back west, the largest {back:.3f} um to {inst} at x {x:.3f}")

    summary = "every top flop between its banks"
    if outside:
        summary = f"{len(outside)} top flops outside their span between banks, by up to {max(outside):.3f} um"
    if steps_back:
        summary += (f", {sum(count for _, count in steps_back)} steps back west in {len(steps_back)} chains, "
                    f"by up to {max(back for back, _ in steps_back):.3f} um")
    else:
        summary += f", no step back west beyond {LOCAL_REORDER:.0f} um"
    results.step("scan order", problems, summary)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", default="flow/hkc_top/setup.tcl")
    parser.add_argument("--bank-def", default="build/hkc_bank/place/hkc_bank.def")
    parser.add_argument("def_file")
    args = parser.parse_args()

    results = Results()
    settings = read_settings(args.setup)
    core_chains, ring_chains = package_chains()

    # bank outline and its chain segments
    bank, segment_lengths = bank_segments(args.bank_def, core_chains, ring_chains, results)
    bank_size = (bank.die[2] - bank.die[0], bank.die[3] - bank.die[1])

    # top layout
    print(f"check_top: reading {args.def_file}")
    layout = Layout(args.def_file)
    centres = check_banks(layout, bank_size, results)
    check_outline(layout, settings, bank_size, results)
    check_ports(layout, results)
    check_layers(settings, results)
    walks = check_chains_through(layout, centres, segment_lengths, core_chains, ring_chains, results)
    check_chain_order(walks, centres, results)

    if results.failed:
        print(f"check_top: FAIL, {results.failed} of the checks failed")
        return 1
    print("check_top: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
