"""The flow's own reports that the hand-off tables quote: clock insertion,
scan chains and the flight ECO's targets. Each reader takes the format that
its writer prints and stops on any line it does not expect."""

import re

from rst import Missing, need, read_text

NUMBER = r"[-+]?\d+(?:\.\d+)?"


def clocks(path):
    """flow/measure/clocks.tcl's report: {'heading', 'clocks': {clock: {...}}}."""
    lines = read_text(path, "clock report").splitlines()
    need(len(lines) > 2 and lines[0].startswith("Clock insertion delay and skew: "),
         f"{path}: first line is not the clock report's heading")
    need(lines[1].startswith("Arrival of the rising edge, midway between early and late paths"),
         f"{path}: second line does not say how arrivals are taken")
    result = {"heading": lines[0].split(": ", 1)[1], "clocks": {}}
    clock = None
    for number, line in enumerate(lines[2:], 3):
        where = f"{path}:{number}"
        if not line.strip():
            continue
        match = re.match(rf"^(\w+), period ({NUMBER}) ns$", line)
        if match:
            clock = result["clocks"].setdefault(match[1], {"period": float(match[2])})
            continue
        need(clock is not None, f"{where}: line before any clock: {line}")
        match = re.match(rf"^  registers\s+(\d+) pins\s+insertion min ({NUMBER})\s+mean ({NUMBER})\s+max ({NUMBER})"
                         rf"\s+skew ({NUMBER})$", line)
        if match:
            clock["registers"] = dict(zip(("pins", "min", "mean", "max", "skew"),
                                          [int(match[1])] + [float(value) for value in match.groups()[1:]]))
            continue
        match = re.match(rf"^  SRAM pins\s+(\d+) pins\s+insertion min ({NUMBER})\s+mean ({NUMBER})\s+max ({NUMBER})"
                         rf"\s+skew to the register mean ({NUMBER}) to ({NUMBER})$", line)
        if match:
            clock["srams"] = dict(zip(("pins", "min", "mean", "max", "low", "high"),
                                      [int(match[1])] + [float(value) for value in match.groups()[1:]]))
            continue
        if re.match(rf"^    \S+/\w+\s+{NUMBER}$", line):
            continue
        raise Missing(f"{where}: clock report line not understood: {line}")
    need(result["clocks"], f"{path}: no clock in the report")
    for name, clock in result["clocks"].items():
        need("registers" in clock, f"{path}: clock {name} has no registers line")
    return result


def scan_chains(path, flops=None):
    """flow/place/scan_stitch.py's chain list: [(chain, clock, scan_in, scan_out, flops)].

    FLOPS, a list, receives every flop's instance name in chain order, with
    the database's escapes before brackets taken out.
    """
    chains = []
    counted = None
    for number, line in enumerate(read_text(path, "scan chain list").splitlines(), 1):
        where = f"{path}:{number}"
        match = re.match(r"^chain (\d+) (\S+) (\S+) (\S+) (\d+)$", line)
        if match:
            if counted is not None:
                need(counted[0] == counted[1], f"{where}: the chain before lists {counted[1]} flops, "
                     f"its header says {counted[0]}")
            chains.append((int(match[1]), match[2], match[3], match[4], int(match[5])))
            counted = [int(match[5]), 0]
            continue
        need(counted is not None and re.match(r"^  \S+$", line), f"{where}: scan chain line not understood: {line}")
        counted[1] += 1
        if flops is not None:
            flops.append(line.strip().replace("\\[", "[").replace("\\]", "]"))
    need(chains, f"{path}: no chain")
    need(counted[0] == counted[1], f"{path}: last chain lists {counted[1]} flops, its header says {counted[0]}")
    return chains


def flight_targets(path):
    """eco/flight/targets.py's report: counts, farthest move, hold-buffer area."""
    text = read_text(path, "flight target report")
    lines = text.splitlines()
    need(lines and lines[0].startswith("Flight ECO targets: "), f"{path}: first line is not the target report's heading")
    need(not any(line.startswith("Broken copy:") for line in lines), f"{path}: this is a broken copy's report")
    patterns = {
        "changed": rf"^(PASS|FAIL) changed: (\d+) added and (\d+) resized of (\d+) base instances: ({NUMBER})% \(under ({NUMBER})%\)$",
        "removed": r"^(PASS|FAIL) removed: (\d+) base instances removed",
        "moved": rf"^(PASS|FAIL) moved: (\d+) base instances moved, farthest ({NUMBER}) um \(at most ({NUMBER}) um\)$",
        "macros": r"^(PASS|FAIL) macros: (\d+) macros moved",
        "hold_area": rf"^(PASS|FAIL) hold_area: hold buffers ({NUMBER}) um2 of ({NUMBER}) um2 standard-cell area: "
                     rf"({NUMBER})% \(under ({NUMBER})%\)$",
    }
    found = {}
    for key, pattern in patterns.items():
        matches = [re.match(pattern, line) for line in lines if re.match(pattern, line)]
        need(len(matches) == 1, f"{path}: {len(matches)} lines for target '{key}' (expected one)")
        found[key] = matches[0]
    verdict = lines[-1]
    need(verdict == "PASS" or verdict.startswith("FAIL:"), f"{path}: last line is not the verdict: {verdict}")
    changed, moved, hold = found["changed"], found["moved"], found["hold_area"]
    return {
        "verdict": verdict,
        "added": int(changed[2]), "resized": int(changed[3]), "base": int(changed[4]),
        "changed_pct": float(changed[5]), "changed_limit": float(changed[6]),
        "removed": int(found["removed"][2]), "macros_moved": int(found["macros"][2]),
        "moved": int(moved[2]), "farthest": float(moved[3]), "move_limit": float(moved[4]),
        "hold_um2": float(hold[2]), "standard_um2": float(hold[3]), "hold_pct": float(hold[4]),
        "hold_limit": float(hold[5]),
        "status": {key: match[1] for key, match in found.items()},
        "heading": lines[0],
    }
