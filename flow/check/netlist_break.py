"""Broken netlist copies that the gate-level checks must reject: a cut chain, two swapped flops, a floating reset."""

import argparse
import os
import re

import gate_sim
import netlist as nl
import scan_flush

SCAN_FLOP = re.compile(r"^sg13g2_s?df")


def pin_edit(instance, pin, text):
    """Replace what a pin connects to."""
    start, end = instance.pin_spans[pin]
    return (start, end, text)


def connection(bits):
    """Verilog text of a one-bit connection; an escaped name ends at a space."""
    net = bits[0]
    return net + " " if net.startswith("\\") else net


# CUT CHAIN
# The middle flop's scan input is left open: the chain is cut there.
def cut(netlist, chains, index):
    flops = chains[index][1]
    victim = netlist.instances[flops[len(flops) // 2]]
    print(f"cut: chain {index}, SCD of {victim.name} (position {len(flops) // 2} of {len(flops)}) left open")
    return [pin_edit(victim, "SCD", "")]


# SWAPPED FLOPS
# Flops a and b change places in the chain: the scan inputs of a, b and of
# the flops after them exchange nets, so length and ends stay the same.
def swap(netlist, chains, index):
    flops = [netlist.instances[name] for name in chains[index][1]]
    a = len(flops) // 3
    b = a + 5
    scd = {p: flops[p].pins["SCD"] for p in (a, a + 1, b, b + 1)}
    new = {a: scd[b], b: scd[a], a + 1: scd[b + 1], b + 1: scd[a + 1]}
    print(f"swap: chain {index}, {flops[a].name} (position {a}) and {flops[b].name} (position {b}) exchanged")
    return [pin_edit(flops[p], "SCD", connection(bits)) for p, bits in new.items()]


# FLOATING RESET
# The reset pin of the flop behind an output port is left open, as if its
# connection were lost: the kit's model reads the open pin as X.
def float_reset(netlist, port):
    net = netlist.port_bit(port)
    for _ in range(16):
        drivers = netlist.drivers.get(netlist.resolve(net), [])
        if len(drivers) != 1:
            break
        instance = drivers[0][0]
        if SCAN_FLOP.match(instance.cell):
            print(f"float-reset: RESET_B of {instance.name} ({instance.cell}), which drives {port}, left open")
            return [pin_edit(instance, "RESET_B", "")]
        if scan_flush.BUFFER.match(instance.cell) and instance.pins.get("A"):
            net = instance.pins["A"][0]
        else:
            break
    raise nl.NetlistError(f"no flop drives {port} through buffers")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["cut", "swap", "float-reset"])
    parser.add_argument("--netlist", required=True, help="gate-level Verilog, or a database (.odb)")
    parser.add_argument("--chains", help="stitch list, for cut and swap")
    parser.add_argument("--chain", type=int, default=3, help="chain to break")
    parser.add_argument("--port", default="cmd_ready", help="output port whose flop loses its reset")
    parser.add_argument("--out", required=True, help="the broken copy")
    args = parser.parse_args()
    try:
        netlist = gate_sim.load(args.netlist, os.path.dirname(os.path.abspath(args.out)))
        if args.kind == "float-reset":
            edits = float_reset(netlist, args.port)
        else:
            chains = scan_flush.stitch_list(args.chains)
            edits = (cut if args.kind == "cut" else swap)(netlist, chains, args.chain)
        netlist.write_edited(args.out, edits)
    except (nl.NetlistError, OSError, KeyError) as error:
        gate_sim.broken(f"netlist_break: {error}")


if __name__ == "__main__":
    gate_sim.run(main)
