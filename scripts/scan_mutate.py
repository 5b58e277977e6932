#!/usr/bin/env python3
"""Copy a netlist with one scan fault put in."""

import argparse
import re
import sys

from netlist import NetlistError, read_directions, read_netlist
from scan_chains import Design


def chain_flops(design, module, chain):
    """Flops of one chain, from scan_out back to scan_in."""
    flops = []
    net = f"scan_out[{chain}]"
    drivers = design.driver_index(module)
    while True:
        source = drivers.get(net)
        if source is None or source[0] == "port":
            return flops
        if source[0] == "assign":
            net = source[1]
            continue
        instance = source[1]
        if instance.cell.startswith("SDFH"):
            flops.append(instance)
            net = instance.bit("SI")
        elif instance.cell in design.modules:
            raise NetlistError(f"chain {chain} passes through {instance.name}, give the inner netlist")
        else:
            net = instance.bit("A")


def set_scan_input(text, instance, net):
    """Connect the SI pin of one instance to another net, or leave it open."""
    start = re.search(re.escape(instance.name) + r"\s*\(", text)
    if start is None:
        raise NetlistError(f"instance {instance.name} not found in the text")
    end = text.index(";", start.end())
    pin = re.compile(r"\.SI\([^)]*\)")
    found = pin.search(text, start.end(), end)
    if found is None:
        raise NetlistError(f"instance {instance.name} has no SI connection")
    # Keep a space behind an escaped name, since white space ends it.
    if net.startswith("\\"):
        net += " "
    return text[:found.start()] + f".SI({net})" + text[found.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--swap", help="two chains A,B whose middle flops exchange their scan inputs")
    fault.add_argument("--cut", type=int, help="chain whose middle flop is left with an open scan input")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        modules = read_netlist(args.netlist)
        design = Design(modules, read_directions(args.models))
        module = modules[args.top]
        with open(args.netlist) as handle:
            text = handle.read()

        # Pick the middle flops
        chains = [int(word) for word in args.swap.split(",")] if args.swap else [args.cut]
        middles = []
        for chain in chains:
            flops = chain_flops(design, module, chain)
            if len(flops) < 3:
                raise NetlistError(f"chain {chain} has {len(flops)} flops")
            middles.append(flops[len(flops) // 2])

        # Insert the fault
        if args.swap:
            first, second = middles
            first_net, second_net = first.bit("SI"), second.bit("SI")
            text = set_scan_input(text, first, second_net)
            text = set_scan_input(text, second, first_net)
            print(f"scan_mutate: {first.name} (chain {chains[0]}) and {second.name} (chain {chains[1]}) "
                  f"exchange scan inputs {first_net} and {second_net}")
        else:
            text = set_scan_input(text, middles[0], "")
            print(f"scan_mutate: {middles[0].name} (chain {chains[0]}) has an open scan input")
    except (NetlistError, KeyError, ValueError, OSError) as error:
        print(f"scan_mutate: FAIL, {error}")
        return 1

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"scan_mutate: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
