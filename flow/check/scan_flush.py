"""Scan flush check: traces each chain in the netlist against the stitch list, then shifts it in Icarus."""

import argparse
import os
import re
import sys
import time

import gate_sim
import netlist as nl

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf_|dlygate4sd)")
INVERTER = re.compile(r"^sg13g2_inv_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
HEADER = re.compile(r"^chain (\d+) (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")
CHAIN_LINE = re.compile(r"^CHAIN chain=(\d+) expected=(\d+) measured=(-?\d+) first=(\S) "
                        r"pattern_errors=(\d+) misplaced=(\d+) result=(PASS|FAIL)$")
MISPLACED_LINE = re.compile(r"^MISPLACED chain=(\d+) position=(\d+) arrival=(-?\d+)$")
FINAL_LINE = re.compile(r"^FLUSH chains=(\d+) failed=(\d+) cycles=(\d+) result=(PASS|FAIL)$")


# STITCH LIST
def stitch_list(path):
    """Chains as the stitcher wrote them: index -> (clock, [flop names, scan_in first])."""
    if not os.path.exists(path):
        raise nl.NetlistError(f"stitch list {path} does not exist")
    chains, current = {}, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            if header:
                index, clock, si, so, count = header.groups()
                if not index == si == so:
                    raise nl.NetlistError(f"{path}:{number}: chain {index} on scan_in[{si}], scan_out[{so}]")
                current = int(index)
                chains[current] = (clock, [], int(count))
            elif line.startswith("  ") and current is not None and line.strip():
                chains[current][1].append(nl.plain(line.strip()))
            else:
                raise nl.NetlistError(f"{path}:{number}: unreadable line {line!r}")
    for index, (clock, flops, count) in chains.items():
        if len(flops) != count:
            raise nl.NetlistError(f"{path}: chain {index} lists {len(flops)} flops, its header says {count}")
    if sorted(chains) != list(range(len(chains))) or not chains:
        raise nl.NetlistError(f"{path}: chains are not numbered 0 to N-1")
    return {index: (clock, flops) for index, (clock, flops, _) in chains.items()}


# TRACE
def source_port(netlist, net, through_gates=False):
    """The input port behind a net, through buffers, inverters and (for clocks) clock gates."""
    for _ in range(64):
        net = netlist.resolve(net)
        if net in netlist.inputs:
            return net
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        instance = drivers[0][0]
        if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
            net = instance.pins["A"][0]
        elif through_gates and CLOCK_GATE.match(instance.cell):
            net = instance.pins["CLK"][0]
        else:
            return None
    return None


def trace(netlist, index):
    """Flops of chain index from scan_in to scan_out, following Q to SCD; (flops, inversions, error)."""
    target = netlist.port_bit(f"scan_in[{index}]")
    net = netlist.port_bit(f"scan_out[{index}]")
    flops, inversions, seen = [], 0, set()
    while True:
        net = netlist.resolve(net)
        if net == target:
            return list(reversed(flops)), inversions, None
        if net.startswith("1'b"):
            return list(reversed(flops)), inversions, f"tied to {net} after {len(flops)} flops from scan_out"
        if net in netlist.inputs:
            return list(reversed(flops)), inversions, f"reaches port {net}, not scan_in[{index}]"
        if net in seen:
            return list(reversed(flops)), inversions, f"loops at net {net}"
        seen.add(net)
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            what = "undriven" if not drivers else f"{len(drivers)} drivers"
            return list(reversed(flops)), inversions, f"net {net} {what} after {len(flops)} flops from scan_out"
        instance, pin, _ = drivers[0]
        if SCAN_FLOP.match(instance.cell) and pin == "Q":
            flops.append(instance)
            bits = instance.pins.get("SCD", [])
            if len(bits) != 1:
                return list(reversed(flops)), inversions, f"SCD of {instance.name} is open"
            net = bits[0]
        elif (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)) and instance.pins.get("A"):
            inversions += 1 if INVERTER.match(instance.cell) else 0
            net = instance.pins["A"][0]
        else:
            return list(reversed(flops)), inversions, f"driven by {instance.cell} {instance.name}.{pin}"


def structure(netlist, index, clock, expected):
    """Trace of one chain checked against the stitch list; returns (traced length, [problems])."""
    flops, inversions, error = trace(netlist, index)
    problems = [error] if error else []
    names = [flop.name for flop in flops]
    if not error:
        if inversions % 2:
            problems.append(f"{inversions} inverters between scan_in and scan_out")
        if names != expected:
            wrong = [p for p, (a, b) in enumerate(zip(names, expected)) if a != b]
            where = f"first at position {wrong[0]}" if wrong else "lengths differ"
            problems.append(f"order differs from the stitch list ({len(wrong)} positions, {where})")
    scan_en = netlist.port_bit("scan_en")
    clocks = {"clk_core": netlist.port_bit("clk_core"), "clk_host": netlist.port_bit("clk_host")}
    for flop in flops:
        if source_port(netlist, (flop.pins.get("SCE") or ["?"])[0]) != scan_en:
            problems.append(f"SCE of {flop.name} does not come from scan_en")
            break
        if source_port(netlist, (flop.pins.get("CLK") or ["?"])[0], through_gates=True) != clocks.get(clock):
            problems.append(f"CLK of {flop.name} does not come from {clock}")
            break
    return len(flops), problems


# BENCH
def hierarchical(name):
    """A flat instance name as a Verilog reference, escaped where it must be."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def write_chains(path, netlist_path, chains):
    lengths = [len(chains[index][1]) for index in sorted(chains)]
    lines = [f"// Chains of {os.path.basename(netlist_path)} as stitched, scan_in first.",
             f"localparam integer N_CHAINS = {len(chains)};",
             f"localparam integer MAX_LENGTH = {max(lengths)};",
             "function automatic integer expected_length(input integer chain);",
             "  case (chain)"]
    lines += [f"    {index}: expected_length = {length};" for index, length in enumerate(lengths)]
    lines += ["    default: expected_length = 0;", "  endcase", "endfunction", ""]
    for index in sorted(chains):
        for position, name in enumerate(chains[index][1]):
            lines.append(f"always @(posedge dut.{hierarchical(name)}.Q) arrive({index}, {position});")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# JUDGEMENT
def judge(lines, chains, traced):
    """Per-chain lines from the bench and the trace; returns the failing chains."""
    seen, misplaced, final = {}, {}, None
    for line in lines:
        chain_line, misplaced_line, final_line = CHAIN_LINE.match(line), MISPLACED_LINE.match(line), FINAL_LINE.match(line)
        if chain_line:
            seen[int(chain_line.group(1))] = chain_line.groups()
        elif misplaced_line:
            chain, position, arrival = map(int, misplaced_line.groups())
            misplaced.setdefault(chain, []).append((position, arrival))
        elif final_line:
            final = final_line.groups()
    if sorted(seen) != sorted(chains) or final is None:
        raise nl.NetlistError(f"the bench reported chains {sorted(seen)} and final line {final}")
    failed = [] if final[3] == "PASS" and int(final[1]) == 0 else ["bench"]
    print(f"{'chain':<6}{'clock':<10}{'stitched':>9}{'traced':>8}{'measured':>10}{'pattern_err':>13}{'misplaced':>11}  result")
    for index in sorted(chains):
        clock, flops = chains[index]
        _, expected, measured, first, errors, wrong, result = seen[index]
        length, problems = traced[index]
        ok = result == "PASS" and not problems and int(expected) == len(flops)
        if not ok:
            failed.append(index)
        measured = "none" if int(measured) < 0 else measured
        print(f"{index:<6}{clock:<10}{len(flops):>9}{length:>8}{measured:>10}{errors:>13}{wrong:>11}  "
              f"{'PASS' if ok else 'FAIL'}")
        for problem in problems:
            print(f"      trace: {problem}")
        for position, arrival in misplaced.get(index, []):
            when = f"on shift {arrival}" if arrival >= 0 else "never"
            print(f"      order: {flops[position]} at stitch position {position}, marker arrived {when}")
        if first not in "01":
            print(f"      scan_out[{index}] was {first} where the marker was due")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="gate-level Verilog, or a database (.odb)")
    parser.add_argument("--chains", required=True, help="stitch list: flops of each chain, scan_in first")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--bench", default="tests/gate/flush_tb.sv")
    parser.add_argument("--expect-fail", type=int, metavar="CHAIN",
                        help="pass only when the check runs and fails on this chain alone")
    parser.add_argument("--timeout", type=int, default=3600, help="s, for compile and for simulation")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.out, exist_ok=True)

    # LOAD
    try:
        chains = stitch_list(args.chains)
        netlist = gate_sim.load(args.netlist, args.out)
    except (nl.NetlistError, OSError) as error:
        gate_sim.broken(error)
    print(f"flush: netlist {netlist.path}, {len(netlist.instances)} instances; stitch list {args.chains}")

    # TRACE
    # A flop named in the stitch list but absent from the netlist stops the run:
    # the bench probes every listed flop.
    absent = [name for _, flops in chains.values() for name in flops if name not in netlist.instances]
    if absent:
        gate_sim.broken(f"{len(absent)} stitched flops are not in the netlist, first {absent[0]}")
    traced = {index: structure(netlist, index, clock, flops) for index, (clock, flops) in chains.items()}

    # SIMULATION
    write_chains(os.path.join(args.out, "flush_chains.svh"), netlist.path, chains)
    try:
        lines = gate_sim.compile_and_run(args.out, "flush_tb", [args.bench], netlist,
                                         includes=[args.out], timeout=args.timeout)
        failed = judge(lines, chains, traced)
    except (nl.NetlistError, OSError) as error:
        gate_sim.broken(error)
    print(f"flush: {time.time() - started:.0f} s in all")

    # VERDICT
    chains_failed = [index for index in failed if index != "bench"]
    if args.expect_fail is None:
        print(f"RESULT: {'FAIL' if failed else 'PASS'}" + (f" (chains {chains_failed})" if failed else ""))
        sys.exit(gate_sim.FAILED if failed else 0)
    caught = chains_failed == [args.expect_fail]
    print(f"RESULT: {'FAIL' if failed else 'PASS'} on the broken netlist, failing chains {chains_failed}; "
          f"a failure on chain {args.expect_fail} alone expected: {'seen' if caught else 'NOT SEEN'}")
    sys.exit(0 if caught else gate_sim.FAILED)


if __name__ == "__main__":
    gate_sim.run(main)
