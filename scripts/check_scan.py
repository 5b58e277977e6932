#!/usr/bin/env python3
"""Trace the scan chains of a placed layout and check them."""

import argparse
import re
import sys

from defread import Layout

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L"}
PASS_CELLS = ("BUF", "INV", "HB")
MACRO_CELLS = ("hkc_bank", "fakeram")


class Netlist:
    def __init__(self, layout):
        self.layout = layout
        self.net_of = {}
        self.pins_of = {}
        self.source_cache = {}
        for net, pins in layout.nets.items():
            for pin in pins:
                self.net_of[pin] = net
                self.pins_of.setdefault(pin[0], []).append(pin[1])

    def master(self, inst):
        return self.layout.components[inst][0]

    def driver(self, net):
        for inst, pin in self.layout.nets.get(net, []):
            if inst == "PIN":
                if self.layout.pins.get(pin, (None, None, ""))[2] == "INPUT":
                    return inst, pin
            elif pin in OUTPUT_PINS or pin.startswith("rd_out"):
                return inst, pin
        return None

    def loads_through_buffers(self, net):
        """SI pins and ports that a net reaches through buffers and inverters."""
        found, nets, seen = [], [net], set()
        while nets:
            current = nets.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.layout.nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append((inst, pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif pin == "A" and self.master(inst).startswith(PASS_CELLS):
                    nets.append(self.net_of.get((inst, "Y")))
        return found

    def clock_port(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            source = self.driver(net)
            if source is None:
                return None
            cell, pin = source
            if cell == "PIN":
                return pin
            for input_pin in ("CLK", "A"):
                if (cell, input_pin) in self.net_of:
                    net = self.net_of[(cell, input_pin)]
                    break
            else:
                return None
        return None

    def sources(self, net, async_inputs):
        """What the logic on a net starts from: flop clocks, 'async' and 'port' pins, or 'macro'."""
        if net in self.source_cache:
            return self.source_cache[net]
        self.source_cache[net] = frozenset()
        found = set()
        source = self.driver(net)
        if source is not None:
            cell, pin = source
            if cell == "PIN":
                found.add("async" if pin in async_inputs else "port")
            elif self.master(cell).startswith("SDF"):
                found.add(self.clock_port(cell))
            elif self.master(cell).startswith(MACRO_CELLS):
                found.add("macro")
            else:
                for input_pin in self.pins_of.get(cell, []):
                    if input_pin not in OUTPUT_PINS:
                        found |= self.sources(self.net_of[(cell, input_pin)], async_inputs)
        self.source_cache[net] = frozenset(found)
        return self.source_cache[net]

    def first_stage(self, inst, async_inputs=()):
        """A synchronizer's first stage: a flop whose data comes only from other clocks or asynchronous pins."""
        sources = self.sources(self.net_of.get((inst, "D")), async_inputs)
        return bool(sources) and not sources & {self.clock_port(inst), "port", "macro"}


def package_chains(path="rtl/hkc_pkg.sv", prefix="SCAN_"):
    with open(path) as handle:
        text = handle.read()
    core = int(re.search(rf"\b{prefix}CORE_CHAINS\s*=\s*(\d+)", text).group(1))
    ring = int(re.search(rf"\b{prefix}RING_CHAINS\s*=\s*(\d+)", text).group(1))
    return core, ring


def check_chains(layout, max_flops, core_chains, ring_chains):
    """Return (chain lengths, problems)."""
    netlist = Netlist(layout)
    problems = []
    lengths = {}
    stitched = set()
    for index in range(core_chains + ring_chains):
        domain = "core_clk" if index < core_chains else "ring_clk"
        net = netlist.net_of.get(("PIN", f"scan_in[{index}]"))
        chain = []
        while True:
            loads = netlist.loads_through_buffers(net) if net else []
            if len(loads) != 1:
                problems.append(f"chain {index}: {len(loads)} scan loads after {chain[-1] if chain else 'scan_in'}")
                break
            inst, pin = loads[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain {index}: ends on {pin}")
                break
            if inst in stitched:
                problems.append(f"chain {index}: {inst} is stitched twice")
                break
            chain.append(inst)
            stitched.add(inst)
            net = netlist.net_of.get((inst, "QN"))
        lengths[index] = len(chain)
        if len(chain) > max_flops:
            problems.append(f"chain {index}: {len(chain)} flops, over {max_flops}")
        clocks = {netlist.clock_port(inst) for inst in chain}
        if clocks - {domain}:
            problems.append(f"chain {index}: flops of {sorted(map(str, clocks))} on a {domain} chain")
        if chain and netlist.first_stage(chain[-1]):
            problems.append(f"chain {index}: ends on a synchronizer's first stage {chain[-1]}")
    flops = {name for name, (master, _) in layout.components.items() if master.startswith("SDF")}
    if flops - stitched:
        problems.append(f"{len(flops - stitched)} scan flops on no chain, such as {sorted(flops - stitched)[0]}")
    return lengths, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--max-flops", type=int, default=800)
    parser.add_argument("--package", default="rtl/hkc_pkg.sv", help="package with the chain counts")
    args = parser.parse_args()

    print(f"check_scan: reading {args.def_file}")
    core_chains, ring_chains = package_chains(args.package)
    lengths, problems = check_chains(Layout(args.def_file), args.max_flops, core_chains, ring_chains)
    core = [lengths[index] for index in range(core_chains)]
    ring = [lengths[index] for index in range(core_chains, core_chains + ring_chains)]
    print(f"check_scan: {core_chains} core chains of {min(core)} to {max(core)} flops, "
          f"{ring_chains} ring chains of {min(ring)} to {max(ring)} flops")
    for problem in problems:
        print(f"check_scan: FAIL, {problem}")
    if problems:
        return 1
    print("check_scan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
