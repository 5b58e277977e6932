#!/usr/bin/env python3
"""Scan chain lengths from gate-level netlists."""

import argparse
import sys

from netlist import NetlistError, is_constant, read_directions, read_netlist

FLOP_CELLS = ("SDFH",)
BUFFER_CELLS = ("BUF", "HB")
INVERTER_CELLS = ("INV", "CKINV")


class Design:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = dict(directions)
        for module in modules.values():
            self.directions[module.name] = module.direction
        self.drivers = {}
        self.segments = {}

    def driver_index(self, module):
        """Driver of every net of a module: an instance pin, an input port or an assignment."""
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}

        def add(net, source):
            if net is None or is_constant(net):
                return
            if net in drivers:
                raise NetlistError(f"{module.name}: net {net} has two drivers")
            drivers[net] = source

        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in module.port_bits(port):
                    add(bit, ("port", bit))
        for left, right in module.assigns:
            add(left, ("assign", right))
        for instance in module.instances:
            pins = self.directions.get(instance.cell)
            if pins is None:
                raise NetlistError(f"{module.name}: no model of cell {instance.cell} ({instance.name})")
            for pin, bits in instance.pins.items():
                if pins.get(pin) == "output":
                    for index in range(len(bits)):
                        add(instance.bit(pin, index), ("pin", instance, pin, index))
        self.drivers[module.name] = drivers
        return drivers

    def trace(self, module, net):
        """Walk back from a net to an input port: flops, inversions, port bit and any fault."""
        drivers = self.driver_index(module)
        flops = 0
        inversions = 0
        seen = set()
        load = net
        while True:
            if net is None:
                return flops, inversions, None, f"{load} is open"
            if is_constant(net):
                return flops, inversions, None, f"{load} is tied to {net}"
            if net in seen:
                return flops, inversions, None, f"loop through {net}"
            seen.add(net)
            source = drivers.get(net)
            if source is None:
                return flops, inversions, None, f"net {net} has no driver"
            if source[0] == "port":
                return flops, inversions, source[1], None
            if source[0] == "assign":
                net = source[1]
                continue
            _, instance, pin, index = source
            cell = instance.cell
            if cell in self.modules:
                inner = self.modules[cell]
                length, inverted, origin, fault = self.segment(inner, f"{pin}[{index}]" if pin in inner.ranges else pin)
                flops += length
                inversions += inverted
                if fault:
                    return flops, inversions, None, f"{instance.name}: {fault}"
                port, _, rest = origin.partition("[")
                load = f"{instance.name}/{origin}"
                net = instance.bit(port, int(rest[:-1]) if rest else 0)
            elif cell.startswith(FLOP_CELLS) and pin == "QN":
                flops += 1
                inversions += 1
                load = f"{instance.name}/SI"
                net = instance.bit("SI")
            elif cell.startswith(BUFFER_CELLS) or cell.startswith(INVERTER_CELLS):
                if cell.startswith(INVERTER_CELLS):
                    inversions += 1
                load = f"{instance.name}/A"
                net = instance.bit("A")
            else:
                return flops, inversions, None, f"{net} is driven by {cell} {instance.name}/{pin}"

    def segment(self, module, port_bit):
        key = (module.name, port_bit)
        if key not in self.segments:
            self.segments[key] = self.trace(module, port_bit)
        return self.segments[key]

    def flop_count(self, module):
        count = 0
        for instance in module.instances:
            if instance.cell in self.modules:
                count += self.flop_count(self.modules[instance.cell])
            elif instance.cell.startswith(FLOP_CELLS):
                count += 1
        return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro model files")
    parser.add_argument("--chains", type=int, required=True, help="number of scan chains from scan_in to scan_out")
    parser.add_argument("--top-chains", type=int, default=0,
                        help="number of chains from scan_in_top to scan_out_top, numbered after the others")
    parser.add_argument("--table", required=True, help="output: chain, length, inversions, first scan_in bit")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    # Read netlists and models
    modules = {}
    try:
        for path in args.netlists:
            modules.update(read_netlist(path))
        directions = read_directions(args.models)
    except (NetlistError, OSError) as error:
        print(f"scan_chains: FAIL, {error}")
        return 1
    if args.top not in modules:
        print(f"scan_chains: FAIL, no module {args.top} in {' '.join(args.netlists)}")
        return 1
    design = Design(modules, directions)
    top = modules[args.top]
    print(f"scan_chains: {args.top}, {len(top.instances)} instances, {len(modules)} modules")

    # Trace each chain back
    faults = 0
    on_chains = 0
    rows = []
    ports = [("scan_in", "scan_out", bit) for bit in range(args.chains)]
    ports += [("scan_in_top", "scan_out_top", bit) for bit in range(args.top_chains)]
    firsts = {f"{scan_in}[{bit}]": chain for chain, (scan_in, _, bit) in enumerate(ports)}
    for chain, (scan_in, scan_out, bit) in enumerate(ports):
        try:
            length, inversions, origin, fault = design.trace(top, f"{scan_out}[{bit}]")
        except NetlistError as error:
            length, inversions, origin, fault = 0, 0, None, str(error)
        if fault is None and origin != f"{scan_in}[{bit}]":
            fault = f"starts at {origin}"
        if fault:
            faults += 1
            print(f"scan_chains: chain {chain} ({scan_out}[{bit}]) {fault}")
        else:
            on_chains += length
        rows.append(f"{chain} {length} {inversions % 2} {firsts.get(origin, -1)}")

    # Write the table for a faulty netlist too, so that the simulation also judges it.
    with open(args.table, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    lengths = [int(row.split()[1]) for row in rows]
    print(f"scan_chains: lengths {min(lengths)} to {max(lengths)}, wrote {args.table}")

    # Check flop coverage
    total = design.flop_count(top)
    print(f"scan_chains: {on_chains} of {total} scan flops on whole chains")
    if faults or on_chains != total:
        print(f"scan_chains: FAIL, {faults} chains faulty, {total - on_chains} flops off the chains")
        return 1
    print("scan_chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
