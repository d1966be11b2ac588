"""Icarus gate-level simulation of a netlist on the kit's cell and SRAM models."""

import os
import re
import subprocess
import sys
import time

import netlist as nl

# The kit comes from PDK_ROOT; without it no model file is found and the check does not run.
PDK = os.environ.get("PDK_ROOT", "")
CELL_DIR = os.path.join(PDK, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
SRAM_DIR = os.path.join(PDK, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
# The SRAM wrappers build on these cores: one-port and two-port, byte mask and BIST.
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# The kit's cell models have zero delay, and a clock buffer or a clock gate
# adds one zero-delay step per stage. A flop behind a deeper clock path then
# samples its neighbour's new Q in the same time step and a shifted bit is
# lost. 100 ps on every flop and latch output (never on a clock gate's
# output) puts each Q change after the whole clock tree has switched.
Q_DELAY_NS = 0.1
SEQUENTIAL = re.compile(r"\bihp_(dff|latch)\w*\s*\(")
MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)

# Exit codes of every gate-level check: 1 the check failed, 2 it could not run.
FAILED, BROKEN = 1, 2


def cell_library(folder):
    """A copy of the kit's cell models with a Q delay on sequential cells; returns (path, cells edited)."""
    source = os.path.join(CELL_DIR, "sg13g2_stdcell.v")
    with open(source) as handle:
        text = handle.read()
    edited = []

    def delay(match):
        name, body = match.group(1), match.group(3)
        outputs = set()
        for declared in re.findall(r"^\s*output\s+([^;]*);", body, re.M):
            outputs.update(re.findall(r"\w+", declared))
        if not SEQUENTIAL.search(body) or "GCLK" in outputs:
            return match.group(0)
        count = [0]

        def one(m):
            count[0] += 1
            return f"{m.group(1)} #({Q_DELAY_NS}) ({m.group(2)},"

        body = re.sub(r"^(\s*buf)\s*\((\s*(?:%s)\s*)," % "|".join(sorted(outputs)), one, body, flags=re.M)
        if count[0] == 0:
            raise nl.NetlistError(f"cell model {name}: no output buffer to delay")
        edited.append(name)
        return match.group(0).replace(match.group(3), body)

    text = MODULE.sub(delay, text)
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "sg13g2_stdcell_qdelay.v")
    with open(path + ".part", "w") as handle:
        handle.write(text)
    os.replace(path + ".part", path)
    return path, edited


def models(folder, cells):
    """Model files for the cells in use: the delayed cell copy, the kit's primitives, the SRAMs."""
    library, edited = cell_library(folder)
    files = [library, os.path.join(CELL_DIR, "sg13g2_udp.v")]
    macros = sorted(cell for cell in cells if cell.startswith("RM_IHPSG13_"))
    for macro in macros:
        files.append(os.path.join(SRAM_DIR, macro + ".v"))
    if macros:
        files += [os.path.join(SRAM_DIR, core) for core in SRAM_CORES]
    missing = [f for f in files if not os.path.exists(f)]
    if missing:
        raise nl.NetlistError(f"missing model files: {', '.join(missing)}")
    return files, edited


def model_outputs(cells):
    paths = [os.path.join(CELL_DIR, "sg13g2_stdcell.v")]
    paths += [os.path.join(SRAM_DIR, c + ".v") for c in sorted(cells) if c.startswith("RM_IHPSG13_")]
    return nl.model_outputs(paths)


def load(path, folder):
    """A netlist from a Verilog file, or from a database written to Verilog in folder first."""
    if not os.path.exists(path):
        raise nl.NetlistError(f"netlist {path} does not exist")
    if path.endswith(".odb"):
        stem = os.path.splitext(os.path.basename(path))[0]
        path = nl.from_database(path, os.path.join(folder, stem + ".v"))
    netlist = nl.Netlist(path)
    cells = {i.cell for i in netlist.instances.values()}
    netlist.connect(model_outputs(cells))
    return netlist


def compile_and_run(folder, name, sources, netlist, plusargs=(), includes=(), timeout=3600):
    """Compile with iverilog and run with vvp; returns the simulator's output lines."""
    cells = {i.cell for i in netlist.instances.values()}
    files, edited = models(os.path.join(folder, "lib"), cells)
    image = os.path.join(folder, name + ".vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", image, "-s", name]
    command += [f"-I{path}" for path in includes]
    command += list(sources) + [netlist.path] + files
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    with open(os.path.join(folder, name + ".compile.log"), "w") as log:
        log.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if re.search(r":\s*(syntax )?error\b", line, re.I)]
    if result.returncode != 0 or errors:
        raise nl.NetlistError(f"iverilog failed ({result.returncode}):\n" + "\n".join(errors[:20]))
    compiled = time.time() - started
    started = time.time()
    try:
        result = subprocess.run(["vvp", "-n", image, *plusargs], capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise nl.NetlistError(f"vvp ran past the {timeout} s time-out")
    with open(os.path.join(folder, name + ".sim.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    ran = time.time() - started
    print(f"{name}: {len(edited)} sequential cell models with {Q_DELAY_NS} ns on Q; "
          f"compile {compiled:.0f} s, simulation {ran:.0f} s")
    if result.returncode != 0:
        raise nl.NetlistError(f"vvp exited {result.returncode}:\n{result.stderr[-2000:]}")
    return result.stdout.splitlines()


def broken(message):
    print(f"could not run: {message}", file=sys.stderr)
    print("RESULT: FAIL (check did not run)")
    sys.exit(BROKEN)


def run(main):
    """A check's main: a time-out or any other stop before its verdict is a failure, never a pass."""
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        broken(f"{type(error).__name__}: {error}")
