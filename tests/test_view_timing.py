# -----------------------------------------------------------------------------
# test_view_timing.py   the Liberty view check on good and bad inputs
# -----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

LIBERTY = """library (block_ss) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(constraint_2d) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,20");
    index_2("0,20");
  }
  lu_table_template(delay_2d) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("5,15");
  }
  cell (block) {
    pin("clk") {
      direction : input;
    }
    bus(data_in) {
      pin("data_in[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(constraint_2d) {
            values("SETUP,130", "140,150");
          }
          fall_constraint(constraint_2d) {
            values("110,130", "140,150");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(constraint_2d) {
            values("40,30", "50,60");
          }
          fall_constraint(constraint_2d) {
            values("35,30", "50,60");
          }
        }
      }
    }
    pin("data_out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_2d) {
          values("300,400", "320,420");
        }
        cell_fall(delay_2d) {
          values("290,390", "310,410");
        }
      }
    }
  }
}
"""

# The view gives 120 setup, 40 hold and, at 10 fF, 350 ps times 1.05.
TABLE = """# port clock_port kind edge ps
data_in[0]   clk       setup      rise  120.00
data_in[0]   clk       hold       rise   40.00
data_out     clk       output_max rise  367.50
data_out     clk       output_min rise  300.00
data_out     link_clk  output_max rise  210.00
"""


# The port's own wire, 5 fF, as the view's pin capacitance: at 15 fF the
# view gives 400 ps times 1.05.
PIN_LOAD = LIBERTY.replace('pin("data_out") {\n      direction : output;',
                           'pin("data_out") {\n      direction : output;\n      capacitance : 5;')
TABLE_PIN_LOAD = TABLE.replace("367.50", "420.00")


def run_check(tmp_path, liberty=LIBERTY, table=TABLE, setup="120", extra=()):
    view = tmp_path / "block_ss.lib"
    ports = tmp_path / "block_ss_ports.txt"
    report = tmp_path / "view_timing.rpt"
    view.write_text(liberty.replace("SETUP", setup))
    ports.write_text(table)
    result = subprocess.run([sys.executable, str(ROOT / "checks" / "view_timing.py"),
                             f"{view}={ports}", "--report", str(report), *extra],
                            capture_output=True, text=True)
    return result, report.read_text() if report.exists() else ""


def test_matching_view_passes(tmp_path):
    result, report = run_check(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "setup                1     0.00" in report
    assert "clock_to_output      1     0.00" in report
    assert "forwarded clocks, not in the view: 1 (clocks link_clk)" in report


def test_setup_beyond_tolerance_fails(tmp_path):
    result, report = run_check(tmp_path, setup="170")
    assert result.returncode == 1
    assert "FAIL setup data_in[0] / clk rise: Liberty 170.00, block 120.00" in report


def test_difference_within_tolerance_passes(tmp_path):
    result, _ = run_check(tmp_path, setup="128")
    assert result.returncode == 0


def test_clock_to_output_without_derate_fails(tmp_path):
    result, report = run_check(tmp_path, extra=("--derate", "1.0"))
    assert result.returncode == 1
    assert "FAIL clock_to_output data_out / clk rise" in report


def test_arc_missing_from_view_fails(tmp_path):
    table = TABLE + "data_in[0]   clk       setup      fall  125.00\n"
    result, report = run_check(tmp_path, table=table)
    assert result.returncode == 1
    assert "missing from the view" in report


def test_unreadable_view_fails(tmp_path):
    result, report = run_check(tmp_path, liberty=LIBERTY.replace('time_unit : "1ps";', ""))
    assert result.returncode == 1
    assert "FAIL unreadable" in report


def test_empty_table_fails(tmp_path):
    result, report = run_check(tmp_path, table="# port clock_port kind edge ps\n")
    assert result.returncode == 1
    assert "no arcs" in report


def test_share_of_the_figure_widens_the_tolerance(tmp_path):
    result, report = run_check(tmp_path, extra=("--derate", "1.0", "--tolerance-pct", "5"))
    assert result.returncode == 0, report


def test_share_of_the_figure_keeps_small_arcs_at_the_tolerance(tmp_path):
    result, report = run_check(tmp_path, setup="170", extra=("--tolerance-pct", "5"))
    assert result.returncode == 1
    assert "FAIL setup data_in[0] / clk rise: Liberty 170.00, block 120.00, beyond 10.0 ps" in report


def test_output_pin_capacitance_adds_to_the_load(tmp_path):
    assert PIN_LOAD != LIBERTY
    result, report = run_check(tmp_path, liberty=PIN_LOAD, table=TABLE_PIN_LOAD)
    assert result.returncode == 0, report
    assert "clock_to_output      1     0.00" in report


def test_view_without_the_port_wire_fails(tmp_path):
    result, report = run_check(tmp_path, table=TABLE_PIN_LOAD)
    assert result.returncode == 1
    assert "FAIL clock_to_output data_out / clk rise: Liberty 367.50, block 420.00" in report
