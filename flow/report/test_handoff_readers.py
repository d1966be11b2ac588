"""Readers of the hand-off tables, each on a good input and on a broken one.

Requirement under test: every input that is missing, and every report
section or line that cannot be read, stops the tables; no figure is printed
in place of one that could not be read. Run: python3 -m pytest -q flow/report
"""

import json
import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import handoff_tables  # noqa: E402
import lef_read  # noqa: E402
import liberty_read  # noqa: E402
import netlist_read  # noqa: E402
import reports_read  # noqa: E402
import sdc_read  # noqa: E402
import signoff_read  # noqa: E402
from rst import Missing  # noqa: E402


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


PORTS = {"clk": "INPUT", "rst_n": "INPUT", "d[0]": "INPUT", "d[1]": "INPUT", "q": "OUTPUT"}
MODE = """# CLOCKS
create_clock -name clk -period 7.5 [get_ports clk]
source flow/sdc/env.tcl
set_input_delay -clock clk -max 3.2 [get_ports {d[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {d[*]}]
set_output_delay -clock clk -max 3.8 [get_ports q]
set_output_delay -clock clk -min 0.0 [get_ports q]
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
"""
ENV = """set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
"""


# PORT BUDGETS: every port has a budget or an explanation in the SDC.

def test_budgets_read_from_the_sdc(tmp_path):
    write(tmp_path, "func.sdc", MODE)
    write(tmp_path, "env.tcl", ENV)
    mode = sdc_read.read_mode(str(tmp_path), "func", PORTS)
    assert handoff_tables.budget(mode, "d[1]", "INPUT") == ("clk (edge)", "in 3.2 / 0.0")
    assert handoff_tables.budget(mode, "clk", "INPUT") == ("clk", "clock, period 7.5 ns")
    assert handoff_tables.budget(mode, "rst_n", "INPUT")[1].startswith("asynchronous, at most 7.5 ns")
    assert handoff_tables.drive(mode, "q", "OUTPUT") == "load 0.020 pF"


def test_port_without_budget_stops(tmp_path):
    write(tmp_path, "func.sdc", MODE.replace("set_output_delay -clock clk -max 3.8 [get_ports q]\n", "")
          .replace("set_output_delay -clock clk -min 0.0 [get_ports q]\n", ""))
    write(tmp_path, "env.tcl", ENV)
    mode = sdc_read.read_mode(str(tmp_path), "func", PORTS)
    with pytest.raises(Missing, match="port q has neither"):
        handoff_tables.budget(mode, "q", "OUTPUT")


def test_unknown_sdc_command_stops(tmp_path):
    write(tmp_path, "func.sdc", MODE + "set_input_transition 0.1 [all_inputs]\n")
    write(tmp_path, "env.tcl", ENV)
    with pytest.raises(Missing, match="command the reader does not know: set_input_transition"):
        sdc_read.read_mode(str(tmp_path), "func", PORTS)


def test_pattern_matching_no_port_stops(tmp_path):
    write(tmp_path, "func.sdc", MODE.replace("[get_ports q]", "[get_ports qq]"))
    write(tmp_path, "env.tcl", ENV)
    with pytest.raises(Missing, match="get_ports qq matches no port"):
        sdc_read.read_mode(str(tmp_path), "func", PORTS)


# FLOW REPORTS: each line in the writer's format, or the tables stop.

CLOCKS = """Clock insertion delay and skew: final database, slow_1p08V_125C, extracted, final_slow.spef
Arrival of the rising edge, midway between early and late paths, in ns.

clk, period 7.500000 ns
  registers     9075 pins   insertion min 1.715  mean 1.819  max 1.976   skew 0.260
  SRAM pins       10 pins   insertion min 1.779  mean 1.833  max 1.885   skew to the register mean -0.040 to +0.066
    u_bank_a.g_macros.u_ht0/A_CLK                    +0.005
"""


def test_clock_report_reads(tmp_path):
    report = reports_read.clocks(write(tmp_path, "c.rpt", CLOCKS))
    assert report["clocks"]["clk"]["registers"]["skew"] == pytest.approx(0.26)
    assert report["clocks"]["clk"]["srams"]["high"] == pytest.approx(0.066)


def test_clock_report_unknown_line_stops(tmp_path):
    with pytest.raises(Missing, match="line not understood"):
        reports_read.clocks(write(tmp_path, "c.rpt", CLOCKS.replace("skew 0.260", "skew n/a")))


def test_scan_chain_count_checked(tmp_path):
    good = "chain 0 clk scan_in[0] scan_out[0] 2\n  a\n  b\n"
    assert reports_read.scan_chains(write(tmp_path, "s.txt", good)) == [(0, "clk", "scan_in[0]", "scan_out[0]", 2)]
    with pytest.raises(Missing, match="its header says 2"):
        reports_read.scan_chains(write(tmp_path, "s.txt", good.replace("  b\n", "")))


TARGETS = """Flight ECO targets: e.odb against b.odb
PASS changed: 341 added and 807 resized of 108491 base instances: 1.06% (under 3.0%)
PASS removed: 0 base instances removed (none allowed)
PASS moved: 311 base instances moved, farthest 8.16 um (at most 20.0 um)
PASS macros: 0 macros moved (none allowed)
PASS hold_area: hold buffers 12623 um2 of 1580624 um2 standard-cell area: 0.80% (under 8.0%)
added: 341, resized: 807, moved: 311, removed: 0
PASS
"""


def test_flight_targets_read(tmp_path):
    targets = reports_read.flight_targets(write(tmp_path, "t.rpt", TARGETS))
    assert (targets["added"], targets["resized"], targets["farthest"], targets["hold_pct"]) == (341, 807, 8.16, 0.8)


def test_flight_targets_without_hold_line_stop(tmp_path):
    cut = "\n".join(line for line in TARGETS.splitlines() if "hold_area" not in line) + "\n"
    with pytest.raises(Missing, match="0 lines for target 'hold_area'"):
        reports_read.flight_targets(write(tmp_path, "t.rpt", cut))


# SIGN-OFF REPORT: every key named, none guessed.

def report(tmp_path, **changes):
    data = {"verdict": "PASS", "not_run": [], "figures": {"power_mw": 90.0},
            "checks": {"ir": {"status": "pass", "items": [
                {"name": "drop/VDD", "status": "pass", "text": "0.05 % (at most 3), 0.602 mV at x (1, 2)"}]}}}
    data.update(changes)
    return signoff_read.Report(write(tmp_path, "report.json", json.dumps(data)))


def test_signoff_figures_read(tmp_path):
    assert report(tmp_path).figure("power_mw") == 90.0
    assert report(tmp_path).ir_drop() == {"VDD": (0.05, 0.602, 3.0)}


def test_signoff_missing_key_stops(tmp_path):
    with pytest.raises(Missing, match="figures has no 'clock_power_mw'"):
        report(tmp_path).figure("clock_power_mw")
    with pytest.raises(Missing, match="checks has no 'power'"):
        report(tmp_path).power_run()


def test_signoff_missing_file_stops(tmp_path):
    with pytest.raises(Missing, match="cannot read"):
        signoff_read.Report(str(tmp_path / "none.json"))


# VIEWS: the LEF's pins and the Liberty's clock insertion.

LEF = """MACRO top
  SIZE 100 BY 50 ;
  PIN a
    DIRECTION INPUT ;
    PORT
      LAYER Metal3 ;
        RECT 0 10 1 10.2 ;
    END
  END a
END top
"""


def test_lef_pin_without_shape_stops(tmp_path):
    assert lef_read.block(write(tmp_path, "t.lef", LEF), "top").pins["a"].shapes == [("Metal3", 0, 10, 1, 10.2)]
    with pytest.raises(Missing, match="pin a has no shape"):
        lef_read.block(write(tmp_path, "t.lef", LEF.replace("        RECT 0 10 1 10.2 ;\n", "")), "top")


LIB = """library (top_slow) {
  time_unit : "1ns";
  cell ("top") {
    area : 10.0
    pin("clk") {
      direction : input;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("1.41090");
        }
        cell_fall(scalar) {
          values("1.38577");
        }
      }
    }
  }
}
"""


def test_liberty_clock_tree_path_read(tmp_path):
    paths = liberty_read.clock_tree_paths(write(tmp_path, "t.lib", LIB), "top")
    assert paths == {"clk": {"min": {"rise": 1.4109, "fall": 1.38577}}}


def test_liberty_table_not_scalar_stops(tmp_path):
    with pytest.raises(Missing, match="not one scalar value"):
        liberty_read.clock_tree_paths(write(tmp_path, "t.lib", LIB.replace('"1.41090"', '"1.4, 1.5"')), "top")


# SIZE: every instance counts under a unit or a named kind.

NETLIST = """module top (a, y);
 input a;
 output y;
 sg13g2_buf_1 fanout12 (.A(a), .X(n1));
 sg13g2_inv_1 _000001_ (.A(n1), .Y(n2));
 sg13g2_inv_1 \\u_core.r$_DFF_ (.A(n2), .Y(y));
endmodule
"""
CELLS = {"sg13g2_buf_1": (5.0, {"A": "input", "X": "output"}), "sg13g2_inv_1": (3.0, {"A": "input", "Y": "output"})}


def test_numbered_gate_counts_in_the_unit_it_feeds(tmp_path):
    netlist = netlist_read.read(write(tmp_path, "n.v", NETLIST))
    rows = netlist_read.classify(netlist, {"u_core"}, CELLS, {})
    rows, rules = netlist_read.attribute(netlist, rows, {"u_core"}, CELLS, {})
    assert rows["_000001_"] == ("unit", "u_core")
    assert rows["fanout12"][0] == "kind"


def test_instance_no_rule_places_stops(tmp_path):
    netlist = netlist_read.read(write(tmp_path, "n.v", NETLIST.replace("fanout12", "mystery7")))
    with pytest.raises(Missing, match="no counting rule places"):
        netlist_read.classify(netlist, {"u_core"}, CELLS, {})
