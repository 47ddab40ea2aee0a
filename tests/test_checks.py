# -----------------------------------------------------------------------------
# test_checks.py   the project's own checks on good and bad inputs
# -----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def run_check(script, *arguments):
    result = subprocess.run([sys.executable, str(ROOT / "checks" / script), *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


# -----------------------------------------------------------------------------
# Broadcast latency
# -----------------------------------------------------------------------------

def flop(name, data, output):
    return f"  DFFHQNx1_ASAP7_75t_L {name} (\n    .QN({output}),\n    .CLK(clock),\n    .D({data})\n  );\n"


def inverter(name, data, output):
    return f"  INVx1_ASAP7_75t_R {name} (\n    .Y({output}),\n    .A({data})\n  );\n"


def broadcast_top(extra_stage_slice=None):
    """Three stages per bit to every slice, like the top's broadcast, with an
    optional fourth stage in front of one slice."""
    text = ["module lindyhop_acq(clock);\n  input clock;\n"]
    text.append("  rf_frontend u_frontend (\n    .clk_out(clock),\n    .sample_i({ si1, si0 }),\n"
                "    .sample_q({ sq1, sq0 }),\n    .sample_strobe(ss),\n    .gain({ g5, g4, g3, g2, g1, g0 })\n  );\n")
    for bit in ("si1", "si0", "sq1", "sq0", "ss"):
        text.append(flop(f"capture_{bit}", bit, f"{bit}_a"))
        text.append(flop(f"west_{bit}", f"{bit}_a", f"{bit}_b"))
    for index in range(6):
        nets = {}
        for bit in ("si1", "si0", "sq1", "sq0", "ss"):
            net = f"{bit}_c{index}"
            text.append(flop(f"column{index}_{bit}", f"{bit}_b", net))
            if index == extra_stage_slice:
                text.append(flop(f"extra{index}_{bit}", net, f"{net}_x"))
                net = f"{net}_x"
            nets[bit] = net
        text.append(f"  acq_slice u_slice{index} (\n    .clk(clock),\n    .bc_valid({nets['ss']}),\n"
                    f"    .bc_i({{ {nets['si1']}, {nets['si0']} }}),\n"
                    f"    .bc_q({{ {nets['sq1']}, {nets['sq0']} }})\n  );\n")
    text.append("endmodule\n")
    return "".join(text)


def broadcast_slice():
    text = ["module acq_slice(clk, bc_valid, bc_i, bc_q);\n  input clk;\n  input bc_valid;\n"
            "  input [1:0] bc_i;\n  input [1:0] bc_q;\n"]
    text.append(inverter("valid_inverter", "bc_valid", "valid_n"))
    text.append(flop("input_valid", "valid_n", "valid_q"))
    for port in ("bc_i", "bc_q"):
        for bit in (0, 1):
            text.append(flop(f"input_{port}_{bit}", f"{port}[{bit}]", f"{port}_q{bit}"))
    text.append("endmodule\n")
    return "".join(text)


def test_broadcast_latency_passes_on_equal_stages(tmp_path):
    (tmp_path / "top.v").write_text(broadcast_top())
    (tmp_path / "slice.v").write_text(broadcast_slice())
    code, output = run_check("broadcast_latency.py", tmp_path / "top.v", tmp_path / "slice.v")
    assert code == 0, output
    assert "PASS, 4 cycles to every slice" in output


def test_broadcast_latency_fails_on_one_longer_slice(tmp_path):
    (tmp_path / "top.v").write_text(broadcast_top(extra_stage_slice=3))
    (tmp_path / "slice.v").write_text(broadcast_slice())
    code, output = run_check("broadcast_latency.py", tmp_path / "top.v", tmp_path / "slice.v")
    assert code == 1
    assert "latencies differ: [4, 5]" in output
