"""Four-state reset check: control outputs of the gate-level netlist after reset, in Icarus."""

import argparse
import os
import re
import sys
import time

import gate_sim
import netlist as nl

OUTPUTS = ["cpl_ready", "dsp_valid", "cmd_ready"]
REQUIREMENTS = ["X1", "R1", "R2", "R3"]
OUTPUT_LINE = re.compile(r"^OUTPUT name=(\w+) clock=(\w+) strobes=(\d+) unknown=(\d+) "
                         r"first_unknown_ns=(-?[\d.]+) value=(\S) rise_cycle=(-?\d+)$")
REQUIREMENT_LINE = re.compile(r"^REQUIREMENT name=(\w+) result=(PASS|FAIL)$")
INFO_LINE = re.compile(r"^INFO (.*)$")
FINAL_LINE = re.compile(r"^XCHECK core_cycles=(\d+) failed=(\d+) result=(PASS|FAIL)$")
TEXT = {"X1": "no control output X or Z after release + 2 synchroniser edges",
        "R1": "dsp_valid low from reset on",
        "R2": "cmd_ready, cpl_ready low during the 260-cycle table write",
        "R3": "cmd_ready, cpl_ready high after the table write"}


def judge(lines):
    """The bench's lines, printed as a table; returns the failing requirements and outputs."""
    outputs, requirements, info, final = {}, {}, [], None
    for line in lines:
        if OUTPUT_LINE.match(line):
            match = OUTPUT_LINE.match(line)
            outputs[match.group(1)] = match.groups()
        elif REQUIREMENT_LINE.match(line):
            name, result = REQUIREMENT_LINE.match(line).groups()
            requirements[name] = result
        elif INFO_LINE.match(line):
            info.append(INFO_LINE.match(line).group(1))
        elif FINAL_LINE.match(line):
            final = FINAL_LINE.match(line).groups()
    if sorted(outputs) != sorted(OUTPUTS) or sorted(requirements) != sorted(REQUIREMENTS) or final is None:
        raise nl.NetlistError(f"the bench reported outputs {sorted(outputs)}, requirements {sorted(requirements)}, "
                              f"final line {final}")
    print(f"{'output':<11}{'clock':<10}{'strobes':>8}{'X/Z':>6}{'first X/Z':>12}{'end':>5}{'rises after':>13}  result")
    bad_outputs = []
    for name in OUTPUTS:
        _, clock, strobes, unknown, first, value, rise = outputs[name]
        ok = int(unknown) == 0 and int(strobes) > 0
        if not ok:
            bad_outputs.append(name)
        first = f"{float(first):.2f} ns" if float(first) >= 0 else "-"
        rise = f"{rise} cycles" if int(rise) >= 0 else "-"
        print(f"{name:<11}{clock:<10}{strobes:>8}{unknown:>6}{first:>12}{value:>5}{rise:>13}  {'PASS' if ok else 'FAIL'}")
    for name in REQUIREMENTS:
        print(f"{name}  {requirements[name]}  {TEXT[name]}")
    for line in info:
        print(f"info: {line}")
    bad = [name for name in REQUIREMENTS if requirements[name] != "PASS"]
    if final[2] != "PASS" and not bad:
        bad.append("bench")
    return bad, bad_outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="gate-level Verilog, or a database (.odb)")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--bench", default="tests/gate/xcheck_tb.sv")
    parser.add_argument("--plusarg", action="append", default=[], help="passed to the bench, e.g. +no_reset")
    parser.add_argument("--expect-fail", metavar="OUTPUT",
                        help="pass only when the check runs and finds this output X or Z")
    parser.add_argument("--timeout", type=int, default=3600, help="s, for compile and for simulation")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.out, exist_ok=True)

    # LOAD
    try:
        netlist = gate_sim.load(args.netlist, args.out)
    except (nl.NetlistError, OSError) as error:
        gate_sim.broken(error)
    print(f"xcheck: netlist {netlist.path}, {len(netlist.instances)} instances"
          + (f"; bench options {' '.join(args.plusarg)}" if args.plusarg else ""))

    # SIMULATION
    try:
        lines = gate_sim.compile_and_run(args.out, "xcheck_tb", [args.bench], netlist,
                                         plusargs=args.plusarg, timeout=args.timeout)
        bad, bad_outputs = judge(lines)
    except (nl.NetlistError, OSError) as error:
        gate_sim.broken(error)
    print(f"xcheck: {time.time() - started:.0f} s in all")

    # VERDICT
    if args.expect_fail is None:
        print(f"RESULT: {'FAIL' if bad else 'PASS'}" + (f" ({', '.join(bad)})" if bad else ""))
        sys.exit(gate_sim.FAILED if bad else 0)
    caught = "X1" in bad and args.expect_fail in bad_outputs
    print(f"RESULT: {'FAIL' if bad else 'PASS'} on the bad input ({', '.join(bad) or 'none'}; X or Z on "
          f"{', '.join(bad_outputs) or 'none'}); X or Z on {args.expect_fail} expected: "
          f"{'seen' if caught else 'NOT SEEN'}")
    sys.exit(0 if caught else gate_sim.FAILED)


if __name__ == "__main__":
    gate_sim.run(main)
