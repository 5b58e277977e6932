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
        """SI pins, bank scan inputs and scan output ports that a net reaches through buffers."""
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
    def __init__(self, shown=SHOWN):
        self.failed = 0
        self.shown = shown

    def step(self, name, problems, summary):
        print(f"check_top: {name}: {summary}")
        for problem in problems[:self.shown]:
            print(f"check_top: FAIL, {problem}")
        if len(problems) > self.shown:
            print(f"check_top: FAIL, {len(problems) - self.shown} more {name} problems")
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


class Strip:
    """Where the banks, bands and scan pins of the placed top lie."""

    def __init__(self, layout, bank, settings):
        self.layout = layout
        self.bank = bank
        origins = [location for master, location in layout.components.values()
                   if master == BANK_MASTER and location]
        height = bank.die[3] - bank.die[1]
        self.bank_bottom = min(location[1] for location in origins) if origins else 0.0
        self.bank_top = self.bank_bottom + height
        self.async_inputs = settings.get("async_pins", [])

    def band(self, y):
        if y >= self.bank_top - POSITION_TOLERANCE:
            return "north"
        if y <= self.bank_bottom + POSITION_TOLERANCE:
            return "south"
        return "bank row"

    def bank_pin(self, inst, pin):
        origin = self.layout.components[inst][1]
        found = self.bank.pins.get(pin)
        if origin is None or found is None or found[1] is None:
            return None
        return origin[0] + found[1][0], origin[1] + found[1][1]


def walk_chain(netlist, strip, start):
    """Stops of one chain from an input port as (kind, name, x, y), and the fault that ended it early."""
    layout = strip.layout
    location = layout.pins.get(start, (None, None, None))[1]
    if location is None:
        return [], f"no placed port {start}"
    stops = [("port", start, *location)]
    net = netlist.net_of.get(("PIN", start))
    seen = set()
    while True:
        loads = netlist.scan_loads(net) if net else []
        if len(loads) != 1:
            return stops, f"{len(loads)} scan loads after {stops[-1][1]}"
        inst, pin = loads[0]
        if inst == "PIN":
            location = layout.pins[pin][1]
            stops.append(("port", pin, *(location or (math.nan, math.nan))))
            return stops, None
        if inst in seen:
            return stops, f"{inst} is reached twice"
        seen.add(inst)
        if netlist.master(inst) == BANK_MASTER:
            out = pin.replace("scan_in", "scan_out")
            for kind, name in (("bank in", pin), ("bank out", out)):
                location = strip.bank_pin(inst, name)
                if location is None:
                    return stops, f"no place for {inst}/{name} in the bank's layout"
                stops.append((kind, f"{inst}/{name}", *location))
            net = netlist.net_of.get((inst, out))
        else:
            x, y, _ = layout.components[inst][1]
            stops.append(("flop", inst, x, y))
            net = netlist.net_of.get((inst, "QN"))


def chain_wire(stops, strip):
    """Wire length outside the banks, and the steps that climb between the bank row and a band."""
    wire, climbs = 0.0, 0
    for (kind, _, x, y), (next_kind, _, next_x, next_y) in zip(stops, stops[1:]):
        if kind == "bank in" and next_kind == "bank out":
            continue
        wire += abs(next_x - x) + abs(next_y - y)
        if (strip.band(y) == "bank row") != (strip.band(next_y) == "bank row") or \
                {strip.band(y), strip.band(next_y)} == {"north", "south"}:
            climbs += 1
    return wire, climbs


def check_bank_chains(netlist, strip, segment_lengths, core_chains, ring_chains, results, table):
    """Every bank chain joins the banks straight, scan_in to bank 0 and bank 7 to scan_out."""
    problems = []
    wires, hops = [], []
    for index in range(core_chains + ring_chains):
        stops, fault = walk_chain(netlist, strip, f"scan_in[{index}]")
        if fault:
            problems.append(f"chain {index}: {fault}")
        wanted = [f"u_bank_{bank}/scan_{side}[{index}]" for bank in range(BANK_COUNT) for side in ("in", "out")]
        flops = [name for kind, name, _, _ in stops if kind == "flop"]
        if flops:
            problems.append(f"chain {index}: {len(flops)} top flops between the banks, such as {flops[0]}")
        joins = [name for kind, name, _, _ in stops if kind.startswith("bank")]
        if not fault and joins != wanted:
            problems.append(f"chain {index}: passes {', '.join(joins[:4])}, not the banks in order on bit {index}")
        if not fault and stops[-1][1] != f"scan_out[{index}]":
            problems.append(f"chain {index}: ends on {stops[-1][1]}")
        length = len(joins) // 2 * segment_lengths.get(index, 0) + len(flops)
        if length > MAX_CHAIN_FLOPS:
            problems.append(f"chain {index}: {length} flops, over {MAX_CHAIN_FLOPS}")
        wire, climbs = chain_wire(stops, strip)
        wires.append(wire)
        for (kind, _, x, y), (next_kind, _, next_x, next_y) in zip(stops, stops[1:]):
            if kind == "bank out" and next_kind == "bank in":
                hops.append(abs(next_y - y))
        clock = "core_clk" if index < core_chains else "ring_clk"
        table.append(f"scan_in[{index}] bank {clock} {length} {wire:.0f} {climbs} 0")
    summary = f"{core_chains + ring_chains} chains through the banks"
    if wires:
        summary += f", {min(wires):.0f} to {max(wires):.0f} um of wire outside the banks"
    if hops:
        summary += f", channel hops off level by up to {max(hops):.3f} um"
    results.step("bank chains", problems, summary)


def check_top_chains(netlist, strip, settings, top_core, top_ring, results, table):
    """Every top chain holds flops of one clock and one band, and runs west to east between its edge pins."""
    problems = []
    stitched = set()
    lengths, wires, backs_all, crossings = [], [], [], 0
    south = {"core_clk": int(settings.get("south_core_chains", 0)), "ring_clk": int(settings.get("south_ring_chains", 0))}
    die = strip.layout.die
    for index in range(top_core + top_ring):
        clock = "core_clk" if index < top_core else "ring_clk"
        local = index if index < top_core else index - top_core
        band = "south" if local < south[clock] else "north"
        stops, fault = walk_chain(netlist, strip, f"scan_in_top[{index}]")
        if fault:
            problems.append(f"top chain {index}: {fault}")
        banks = [name for kind, name, _, _ in stops if kind.startswith("bank")]
        if banks:
            problems.append(f"top chain {index}: passes the bank pin {banks[0]}")
        if not fault and stops[-1][1] != f"scan_out_top[{index}]":
            problems.append(f"top chain {index}: ends on {stops[-1][1]}")

        # pins beside the band, inputs west and outputs east
        for kind, name, x, y in (stops[:1] + stops[-1:]) if stops else []:
            if kind != "port":
                continue
            edge = "west" if name.startswith("scan_in") else "east"
            found = edge_of((x, y), die)
            if found != edge or strip.band(y) != band:
                problems.append(f"top chain {index}: {name} at ({x:.3f}, {y:.3f}) is not on the {edge} edge "
                                f"beside the {band} band")

        # flops of one clock in the band, west to east
        flops = [(name, x, y) for kind, name, x, y in stops if kind == "flop"]
        for name, x, y in flops:
            if name in stitched:
                problems.append(f"top chain {index}: {name} is on another chain too")
            stitched.add(name)
        clocks = {netlist.clock_port(name) for name, _, _ in flops}
        if clocks - {clock}:
            problems.append(f"top chain {index}: flops of {sorted(map(str, clocks))} on a {clock} chain")
        away = [(name, strip.band(y)) for name, _, y in flops if strip.band(y) != band]
        if away:
            problems.append(f"top chain {index}: {len(away)} flops outside the {band} band, "
                            f"such as {away[0][0]} in the {away[0][1]}")
        farthest, backs = -math.inf, []
        for name, x, _ in flops:
            if x < farthest - LOCAL_REORDER:
                backs.append((farthest - x, name, x))
            farthest = max(farthest, x)
        if backs:
            back, name, x = max(backs)
            problems.append(f"top chain {index}: {len(backs)} steps back west, the largest {back:.3f} um to "
                            f"{name} at x {x:.3f}")
            backs_all.append(back)
        if not flops:
            problems.append(f"top chain {index}: holds no flop")
        elif len(flops) > MAX_CHAIN_FLOPS:
            problems.append(f"top chain {index}: {len(flops)} flops, over {MAX_CHAIN_FLOPS}")
        elif netlist.first_stage(flops[-1][0], strip.async_inputs):
            problems.append(f"top chain {index}: ends on a synchronizer's first stage {flops[-1][0]}")

        wire, climbs = chain_wire(stops, strip)
        crossings += climbs
        if climbs:
            problems.append(f"top chain {index}: {climbs} steps between its band and the bank row or the other band")
        lengths.append(len(flops))
        wires.append(wire)
        table.append(f"scan_in_top[{index}] {band} {clock} {len(flops)} {wire:.0f} {climbs} {len(backs)}")

    scan_flops = {name for name, (master, _) in strip.layout.components.items() if master.startswith("SDF")}
    loose = scan_flops - stitched
    if loose:
        problems.append(f"{len(loose)} top scan flops on no top chain, such as {sorted(loose)[0]}")
    summary = f"{top_core} core and {top_ring} ring chains of the top's flops"
    if lengths:
        summary += (f", {min(lengths)} to {max(lengths)} flops, {min(wires):.0f} to {max(wires):.0f} um of wire, "
                    f"{crossings} steps out of their bands, {len(stitched)} of {len(scan_flops)} top scan flops")
    if backs_all:
        summary += f", steps back west by up to {max(backs_all):.3f} um"
    else:
        summary += f", no step back west beyond {LOCAL_REORDER:.0f} um"
    results.step("top chains", problems, summary)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", default="flow/hkc_top/setup.tcl")
    parser.add_argument("--bank-def", default="build/hkc_bank/place/hkc_bank.def")
    parser.add_argument("--package", default="rtl/hkc_pkg.sv", help="package with the chain counts")
    parser.add_argument("--south-chains", help="CORE,RING top chains in the south band, in place of the setup's")
    parser.add_argument("--show", type=int, default=SHOWN, help="problems printed for each check")
    parser.add_argument("--table", help="output: one row a chain with its flops, wire and steps out of place")
    parser.add_argument("def_file")
    args = parser.parse_args()

    results = Results(args.show)
    settings = read_settings(args.setup)
    with open(args.setup) as handle:
        pins = re.search(r"^set async_pins \{([^}]*)\}", handle.read(), re.M)
    settings["async_pins"] = pins.group(1).split() if pins else []
    if args.south_chains:
        settings["south_core_chains"], settings["south_ring_chains"] = args.south_chains.split(",")
    core_chains, ring_chains = package_chains(args.package)
    top_core, top_ring = package_chains(args.package, "SCAN_TOP_")

    # bank outline and its chain segments
    bank, segment_lengths = bank_segments(args.bank_def, core_chains, ring_chains, results)
    bank_size = (bank.die[2] - bank.die[0], bank.die[3] - bank.die[1])

    # top layout
    print(f"check_top: reading {args.def_file}")
    layout = Layout(args.def_file)
    check_banks(layout, bank_size, results)
    check_outline(layout, settings, bank_size, results)
    check_ports(layout, results)
    check_layers(settings, results)
    netlist = TopNetlist(layout)
    strip = Strip(layout, bank, settings)
    table = []
    check_bank_chains(netlist, strip, segment_lengths, core_chains, ring_chains, results, table)
    check_top_chains(netlist, strip, settings, top_core, top_ring, results, table)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("chain band clock flops wire_um climbs steps_back\n" + "\n".join(table) + "\n")
        print(f"check_top: wrote {args.table}")

    if results.failed:
        print(f"check_top: FAIL, {results.failed} of the checks failed")
        return 1
    print("check_top: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
