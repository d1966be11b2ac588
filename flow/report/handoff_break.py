"""Copies of the hand-off tables' inputs with one thing broken, for make handoff-tables-broken.

Each case writes a folder that stands in for one input of handoff_tables.py
and breaks one thing in it; the generator must stop on each. A case that
finds nothing to break fails, so that a broken copy never equals the real one.

  nopower     --signoff DIR: the base's report.json without its power check and power figures
  nobudget    --sdc DIR: the constraints without the set_input_delay and set_output_delay of one port
  noinsertion --views DIR: the base's slow Liberty model without one max_clock_tree_path
  shortchain  --flow DIR: the scan chain list with one flop left out of its first chain
"""

import argparse
import json
import os
import re
import shutil
import sys


def fail(message):
    sys.exit(f"handoff_break: {message}")


def nopower(args):
    for name in (args.design, f"{args.design}_flight"):
        os.makedirs(os.path.join(args.out, name))
        shutil.copy(os.path.join(args.signoff, name, "report.json"), os.path.join(args.out, name, "report.json"))
    path = os.path.join(args.out, args.design, "report.json")
    report = json.load(open(path))
    if "power" not in report.get("checks", {}):
        fail(f"{path} has no power check to remove")
    del report["checks"]["power"]
    power = [key for key in report["figures"] if key.endswith("_power_mw") or key in ("power_mw", "workload_energy_nj")]
    for key in power:
        del report["figures"][key]
    json.dump(report, open(path, "w"), indent=1)
    print(f"handoff_break: {path} without its power check and {len(power)} power figures")


def nobudget(args):
    shutil.copytree(args.sdc, args.out)
    removed = 0
    for name in sorted(os.listdir(args.out)):
        path = os.path.join(args.out, name)
        lines = open(path).read().splitlines(keepends=True)
        kept = [line for line in lines if not (re.match(r"^\s*set_(input|output)_delay\b", line)
                                              and re.search(rf"\[get_ports \{{?{re.escape(args.port)}\}}?\]", line))]
        removed += len(lines) - len(kept)
        open(path, "w").write("".join(kept))
    if not removed:
        fail(f"no set_input_delay or set_output_delay names port {args.port} alone in {args.sdc}")
    print(f"handoff_break: {args.out}: {removed} port delay lines of {args.port} removed")


def noinsertion(args):
    shutil.copytree(args.views, args.out)
    path = os.path.join(args.out, "base", f"{args.design}_slow_1p08V_125C.lib")
    text = open(path).read()
    if "timing_type : max_clock_tree_path;" not in text:
        fail(f"{path} has no max_clock_tree_path")
    open(path, "w").write(text.replace("timing_type : max_clock_tree_path;", "timing_type : combinational;", 1))
    print(f"handoff_break: {path}: one max_clock_tree_path made combinational")


def shortchain(args):
    os.makedirs(os.path.join(args.out, "place"))
    for name in os.listdir(args.flow):
        if name != "place":
            os.symlink(os.path.abspath(os.path.join(args.flow, name)), os.path.join(args.out, name))
    for name in os.listdir(os.path.join(args.flow, "place")):
        if name != "scan_chains.txt":
            os.symlink(os.path.abspath(os.path.join(args.flow, "place", name)), os.path.join(args.out, "place", name))
    lines = open(os.path.join(args.flow, "place", "scan_chains.txt")).read().splitlines(keepends=True)
    if len(lines) < 3 or not lines[0].startswith("chain ") or not lines[1].startswith("  "):
        fail("the scan chain list does not open with a chain and a flop")
    del lines[1]
    open(os.path.join(args.out, "place", "scan_chains.txt"), "w").write("".join(lines))
    print(f"handoff_break: {args.out}/place/scan_chains.txt: the first chain's first flop left out")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("case", choices=("nopower", "nobudget", "noinsertion", "shortchain"))
    parser.add_argument("--out", required=True, help="the broken copy's folder (emptied first)")
    parser.add_argument("--design", required=True)
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--sdc", default="flow/sdc")
    parser.add_argument("--views", default="views")
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--port", default="cmd_ready")
    args = parser.parse_args()
    if os.path.lexists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    if args.case in ("nopower", "shortchain"):
        os.makedirs(args.out)
    globals()[args.case](args)


if __name__ == "__main__":
    main()
