# -----------------------------------------------------------------------------
# test_port_summary.py   port trace summary on good and bad tables
# -----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
HEADER = ("port kind clock x_um y_um setup_ps worst_start worst_path cone_cells startpoints "
          "reset_sources far_sources reset_nets").split()


def row(port, start, slack="338.1", resets="-", far="-", starts=None):
    path = f"{start}(SDFHx1_ASAP7_75t_L)@16.2; _1_(INVx1_ASAP7_75t_R)@8.8; out_1(BUFx2_ASAP7_75t_R)@8.1"
    fields = [port, "data", "clk_core", "665.238", "194.704", slack, start, path, "3",
              starts or f"{start}@16.2", resets, far, "-"]
    return "\t".join(fields)


def link_table():
    lines = ["\t".join(HEADER)]
    for bit in range(4):
        lines.append(row(f"trk_data[{bit}]", f"u_link.out_data[{bit}]$_DFFE_PP_"))
    lines.append(row("trk_valid", "u_sync.sync_stage2$_DFF_PN0_", slack="70.0",
                     resets="u_sync.sync_stage2$_DFF_PN0_@566.5/70.0",
                     starts="u_sync.sync_stage2$_DFF_PN0_@566.5; u_link.out_valid$_SDFFE_PP0P_@14.1"))
    return "\n".join(lines) + "\n"


def run_summary(tmp_path, text):
    table = tmp_path / "top.tsv"
    table.write_text(text)
    out = tmp_path / "summary.rst"
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "port_summary.py"),
                             "--table", f"lindyhop_acq={table}", "--out", str(out)],
                            capture_output=True, text=True)
    return result.returncode, out.read_text() if out.exists() else "", result.stderr


def test_bus_grouped_and_reset_flagged(tmp_path):
    code, text, _ = run_summary(tmp_path, link_table())
    assert code == 0
    assert "5 output ports in 2 groups, 1 groups with a reset or far source" in text
    assert "trk_data[3:0]" in text
    assert "u_link.out_data[*]$_DFFE_PP_" in text
    assert "reset u_sync.sync_stage2$_DFF_PN0_ at 566 um (70.0 ps)" in text


def test_short_row_fails(tmp_path):
    lines = link_table().splitlines()
    lines[2] = "\t".join(lines[2].split("\t")[:-2])
    code, text, error = run_summary(tmp_path, "\n".join(lines) + "\n")
    assert code == 1
    assert "fields" in error
    assert text == ""


def test_unreadable_path_fails(tmp_path):
    lines = link_table().splitlines()
    fields = lines[1].split("\t")
    fields[7] = "u_link.out_data[0] at 16 um"
    lines[1] = "\t".join(fields)
    code, _, error = run_summary(tmp_path, "\n".join(lines) + "\n")
    assert code == 1
    assert "cannot read path item" in error


def test_missing_table_fails(tmp_path):
    out = tmp_path / "summary.rst"
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "port_summary.py"),
                             "--table", f"lindyhop_acq={tmp_path / 'none.tsv'}", "--out", str(out)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert not out.exists()


def test_header_only_fails(tmp_path):
    code, _, error = run_summary(tmp_path, "\t".join(HEADER) + "\n")
    assert code == 1
    assert "no port rows" in error
