# -----------------------------------------------------------------------------
# test_flat_interfaces.py   the interface summary on good and bad reports
# -----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
MODES = ("func", "shift")
CORNERS = ("ss", "ff")
SLICES = [f"u_slice{index}" for index in range(6)]


def row(section, name, setup="120.00", hold="40.00", endpoints=7, extra=""):
    count = 0 if setup == "none" else endpoints
    line = f"{section} {name} setup_ps {setup} hold_ps {hold} endpoints {count}"
    return f"{line} {extra}".rstrip()


def sections(mode):
    lines = {
        "frontend": [row("frontend", name, extra="latest_ps 707.13 earliest_ps 108.20 "
                         "clock_early_ps 55.53 clock_late_ps 67.06") for name in ("samples", "gain")],
        "broadcast": [row("broadcast", name) for name in SLICES],
        "merge": [row("merge", name) for name in SLICES],
        "ring": [row("ring", name) for name in ["ring_in"] + SLICES + ["ring_out"]],
        "link": [row("link", "trk_out", extra="budget_ps 380 sdc_setup_ps 72.25 sdc_hold_ps 80.05 "
                     "valid_ps 490.20 change_ps 138.29 clock_early_ps 424.29 clock_late_ps 479.09"),
                 row("link", "trk_ready", extra="budget_ps 380 sdc_setup_ps 270.88 sdc_hold_ps 84.20 "
                     "port_setup_ps 227.99 port_hold_ps -112.46"),
                 row("link", "tmark", extra="budget_ps 480 sdc_setup_ps 188.69 sdc_hold_ps 54.05 "
                     "port_setup_ps 230.87 port_hold_ps -86.28")],
    }
    if mode == "func":
        groups = ("core_in", "core_out", "chain_in", "chain_out", "ring_in", "ring_out")
    else:
        groups = ("chain_in", "chain_out", "data_in", "data_out")
        hops = ["scan_in"] + [f"{name}_in" for name in SLICES] + [f"{name}_out" for name in SLICES] + ["scan_out"]
        lines["scan"] = [row("scan", name) for name in hops]
    lines["slice_ports"] = [row("slice_ports", name, extra="budget_ps 300") for name in groups]
    return lines


def write_reports(folder, skip=(), drop=(), replace=None, extra=()):
    """Good reports of every mode and corner, with shift/ff edited."""
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) in skip:
                continue
            lines = [f"flat_interfaces mode {mode} corner {corner}"]
            for section, rows in sections(mode).items():
                if (mode, corner) == ("shift", "ff"):
                    if section in drop:
                        continue
                    rows = [replace[1] if replace and item.startswith(replace[0]) else item for item in rows]
                lines += [item for item in rows if item]
            if (mode, corner) == ("shift", "ff"):
                lines += list(extra)
            lines.append("end")
            (folder / f"interfaces_{mode}_{corner}.rpt").write_text("\n".join(lines) + "\n")


def run_assembler(folder):
    result = subprocess.run([sys.executable, str(ROOT / "checks" / "flat_interfaces.py"), str(folder)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


# -----------------------------------------------------------------------------
# Passing reports
# -----------------------------------------------------------------------------

def test_writes_summary_of_good_reports(tmp_path):
    write_reports(tmp_path)
    code, output = run_assembler(tmp_path)
    assert code == 0, output
    assert output.splitlines()[-1] == "flat interfaces: PASS"
    summary = (tmp_path / "interfaces.rst").read_text()
    assert "7. Slice port budgets" in summary
    assert "trk_out    valid after the edge (ps)" in summary
    assert "490.20" in summary


def test_accepts_idle_ports_in_shift(tmp_path):
    write_reports(tmp_path, replace=("link tmark", "link tmark setup_ps none hold_ps none endpoints 0 "
                                     "budget_ps 480 sdc_setup_ps 5296.49 sdc_hold_ps none"))
    code, output = run_assembler(tmp_path)
    assert code == 0, output
    assert "untimed" in (tmp_path / "interfaces.rst").read_text()


# -----------------------------------------------------------------------------
# Failing reports
# -----------------------------------------------------------------------------

def test_fails_on_missing_section(tmp_path):
    write_reports(tmp_path, drop=("scan",))
    (tmp_path / "interfaces.rst").write_text("stale\n")
    code, output = run_assembler(tmp_path)
    assert code == 1
    assert "FAIL shift/ff: section scan missing" in output
    assert output.splitlines()[-1] == "flat interfaces: FAIL"
    assert not (tmp_path / "interfaces.rst").exists()


def test_fails_on_unparsed_line(tmp_path):
    write_reports(tmp_path, extra=["Error: flat_interfaces.tcl, 120"])
    code, output = run_assembler(tmp_path)
    assert code == 1
    assert "FAIL shift/ff: cannot parse interfaces_shift_ff.rpt:" in output


def test_fails_on_garbled_figure(tmp_path):
    write_reports(tmp_path, replace=("merge u_slice3", row("merge", "u_slice3", hold="4O.0")))
    code, output = run_assembler(tmp_path)
    assert code == 1
    assert "FAIL shift/ff: cannot parse" in output
    assert "hold_ps '4O.0'" in output


def test_fails_on_missing_row(tmp_path):
    write_reports(tmp_path, replace=("broadcast u_slice5", ""))
    code, output = run_assembler(tmp_path)
    assert code == 1
    assert "FAIL shift/ff: row broadcast u_slice5 missing" in output


def test_fails_on_negative_slack(tmp_path):
    write_reports(tmp_path, replace=("ring u_slice2", row("ring", "u_slice2", hold="-2.50")))
    code, output = run_assembler(tmp_path)
    assert code == 1
    assert "FAIL shift/ff: ring u_slice2 hold_ps -2.50 ps" in output


def test_fails_on_untimed_hop(tmp_path):
    write_reports(tmp_path, replace=("scan u_slice4_out", row("scan", "u_slice4_out", setup="none", hold="none")))
    code, output = run_assembler(tmp_path)
    assert code == 1
    assert "FAIL shift/ff: scan u_slice4_out timed no path for setup_ps" in output


def test_fails_on_report_cut_short(tmp_path):
    write_reports(tmp_path)
    path = tmp_path / "interfaces_func_ss.rpt"
    path.write_text(path.read_text().replace("end\n", ""))
    code, output = run_assembler(tmp_path)
    assert code == 1
    assert "FAIL func/ss: report has no end line" in output


def test_fails_on_missing_report(tmp_path):
    write_reports(tmp_path, skip={("func", "ff")})
    code, output = run_assembler(tmp_path)
    assert code == 1
    assert "FAIL func/ff: missing report" in output
