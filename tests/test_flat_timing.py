# -----------------------------------------------------------------------------
# test_flat_timing.py   the flat timing check on good and bad reports
# -----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
MODES = ("func", "shift")
CORNERS = ("ss", "ff")
GROUPS = ("overall", "frontend", "broadcast", "merge", "scan", "slices")


def group_line(group, setup="25.00", hold="12.50", endpoints=40):
    figures = {"setup": setup, "hold": hold}
    fields = []
    for check in ("setup", "hold"):
        slack = figures[check]
        count = 0 if slack == "none" else endpoints
        failing = 1 if slack != "none" and float(slack) < 0 else 0
        fields += [f"{check}_ps", slack, f"{check}_failing", str(failing), f"{check}_endpoints", str(count)]
    return f"group {group} " + " ".join(fields)


def report(mode, corner, groups=GROUPS, changes=None, extra=()):
    changes = changes or {}
    lines = [f"flat_timing mode {mode} corner {corner}",
             "exception u_slice0 acq_slice_common.sdc:9 applied",
             "exception u_slice1 acq_slice_common.sdc:9 applied"]
    # The front-end times no hold check in shift mode.
    defaults = {group: group_line(group) for group in groups}
    if mode == "shift" and "frontend" in defaults:
        defaults["frontend"] = group_line("frontend", hold="none", endpoints=5)
    lines += [changes.get(group, defaults[group]) for group in groups]
    lines += list(extra)
    lines.append("end")
    return "\n".join(lines) + "\n"


def write_reports(folder, skip=(), **edits):
    """Good reports of every mode and corner, with one of them edited."""
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) in skip:
                continue
            arguments = edits if (mode, corner) == ("shift", "ff") else {}
            (folder / f"{mode}_{corner}.rpt").write_text(report(mode, corner, **arguments))


def run_check(folder):
    result = subprocess.run([sys.executable, str(ROOT / "checks" / "flat_timing.py"), str(folder)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


# -----------------------------------------------------------------------------
# Passing reports
# -----------------------------------------------------------------------------

def test_passes_on_good_reports(tmp_path):
    write_reports(tmp_path)
    code, output = run_check(tmp_path)
    assert code == 0, output
    assert output.splitlines()[-1] == "flat timing: PASS"
    assert "FAIL" not in output
    assert "shift  ff     slices" in output


# -----------------------------------------------------------------------------
# Failing reports
# -----------------------------------------------------------------------------

def test_fails_on_negative_slack(tmp_path):
    write_reports(tmp_path, changes={"broadcast": group_line("broadcast", hold="-3.25")})
    code, output = run_check(tmp_path)
    assert code == 1
    assert "FAIL shift/ff: group broadcast hold slack -3.25 ps, 1 failing endpoints" in output
    assert output.splitlines()[-1] == "flat timing: FAIL"


def test_fails_on_missing_group(tmp_path):
    write_reports(tmp_path, groups=("overall", "frontend", "broadcast", "merge", "slices"))
    code, output = run_check(tmp_path)
    assert code == 1
    assert "FAIL shift/ff: group scan missing" in output


def test_fails_on_group_without_endpoints(tmp_path):
    write_reports(tmp_path, changes={"merge": group_line("merge", hold="none")})
    code, output = run_check(tmp_path)
    assert code == 1
    assert "FAIL shift/ff: group merge timed no hold endpoint" in output


def test_fails_on_missing_corner(tmp_path):
    write_reports(tmp_path, skip={("func", "ff"), ("shift", "ff")})
    code, output = run_check(tmp_path)
    assert code == 1
    assert "FAIL func/ff: missing report" in output
    assert "FAIL shift/ff: missing report" in output


def test_fails_on_garbage_line(tmp_path):
    write_reports(tmp_path, changes={"slices": "group slices setup_ps 1O.0 hold_ps 2.0"})
    code, output = run_check(tmp_path)
    assert code == 1
    assert "FAIL shift/ff: cannot parse" in output


def test_fails_on_unknown_line(tmp_path):
    write_reports(tmp_path, extra=["Error: flat_timing.tcl, 310"])
    code, output = run_check(tmp_path)
    assert code == 1
    assert "FAIL shift/ff: cannot parse shift_ff.rpt:" in output


def test_fails_on_report_cut_short(tmp_path):
    write_reports(tmp_path)
    path = tmp_path / "func_ss.rpt"
    path.write_text(path.read_text().replace("end\n", ""))
    code, output = run_check(tmp_path)
    assert code == 1
    assert "FAIL func/ss: report has no end line" in output


def test_fails_on_unmatched_exception(tmp_path):
    write_reports(tmp_path, extra=["exception u_slice3 acq_slice_shift.sdc:62 unmatched"])
    code, output = run_check(tmp_path)
    assert code == 1
    assert "FAIL shift/ff: slice exception acq_slice_shift.sdc:62 in u_slice3 unmatched" in output


def test_fails_on_empty_folder(tmp_path):
    code, output = run_check(tmp_path / "absent")
    assert code == 1
    assert output.count("missing report") == 4


def test_fails_on_frontend_hold_timed_in_shift(tmp_path):
    write_reports(tmp_path, changes={"frontend": group_line("frontend")})
    code, output = run_check(tmp_path)
    assert code == 1
    assert "FAIL shift/ff: group frontend timed 40 hold endpoints, where it should time none" in output


def test_fails_on_frontend_without_setup_bound_in_shift(tmp_path):
    write_reports(tmp_path, changes={"frontend": group_line("frontend", setup="none", hold="none")})
    code, output = run_check(tmp_path)
    assert code == 1
    assert "FAIL shift/ff: group frontend timed no setup endpoint" in output
