# -----------------------------------------------------------------------------
# test_ir_total.py   summed IR drop check on small grids
# -----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]

SUPPLY         = 0.7
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
CURRENT_HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,"
                  "Node1 Layer,Node1 X location,Node1 Y location,Current")
COPY_CENTRES   = {"u_slice0": (160.0, 70.0), "u_slice1": (280.0, 70.0)}


# -----------------------------------------------------------------------------
# Synthetic sign-off folders
# -----------------------------------------------------------------------------

def volts(net, drop_mv):
    return drop_mv / 1000 if net.endswith("SS") else SUPPLY - drop_mv / 1000


def write_net(folder, net, voltage_rows, current_rows):
    ir = folder / "ir"
    ir.mkdir(parents=True, exist_ok=True)
    (ir / f"{net}.voltage.csv").write_text("\n".join([VOLTAGE_HEADER, *voltage_rows]) + "\n")
    (ir / f"{net}.current.csv").write_text("\n".join([CURRENT_HEADER, *current_rows]) + "\n")


def slice_net(folder, net, worst_mv=3.0):
    """A slice with two M6 pin straps (x 1 to 99, y 2 and 118) drawing 40 mA
    through the vias below them."""
    voltages = [
        f"u_control.state_reg,{net},M1,10.0000,10.0000,{volts(net, 0.5):.6f}",
        f"u_correlator.u_ram.u_macro,{net},M1,40.0000,50.0000,{volts(net, worst_mv):.6f}",
    ]
    currents = [
        "M6,1.0000,2.0000,M6,50.0000,2.0000,1.0e-12",
        "M6,50.0000,2.0000,M6,99.0000,2.0000,1.0e-12",
        "M6,1.0000,118.0000,M6,99.0000,118.0000,1.0e-12",
        "M5,50.0000,2.0000,M6,50.0000,2.0000,2.0e-02",
        "M5,50.0000,118.0000,M6,50.0000,118.0000,2.0e-02",
        "M1,10.0000,10.0000,M2,10.0000,10.0000,1.0e-05",
    ]
    write_net(folder, net, voltages, currents)


def top_net(folder, net, feed_mv=1.0, worst_mv=5.0, copies=COPY_CENTRES, copy_current=2.0e-02):
    """A top with one cell of its own and a slice copy at each centre, fed
    from M7 through two vias onto its straps."""
    voltages = [f"clkbuf_0_core,{net},M1,20.0000,300.0000,{volts(net, worst_mv):.6f}"]
    currents = ["M8,20.0000,300.0000,M9,20.0000,300.0000,3.0e-03"]
    for number, (name, (x, y)) in enumerate(copies.items()):
        voltages.append(f"{name},{net},M1,{x:.4f},{y:.4f},{volts(net, feed_mv * (1 + number) / len(copies)):.6f}")
        for strap_y in (y - 58.0, y + 58.0):
            currents.append(f"M6,{x - 30:.4f},{strap_y:.4f},M7,{x - 30:.4f},{strap_y:.4f},{copy_current:.3e}")
        currents.append(f"M7,{x - 30:.4f},{y - 58:.4f},M7,{x - 30:.4f},{y + 58:.4f},1.0e-03")
    write_net(folder, net, voltages, currents)


@pytest.fixture
def folders(tmp_path):
    top = tmp_path / "top"
    block = tmp_path / "slice"
    for net in ("VDD", "VSS"):
        top_net(top, net)
        slice_net(block, net)
    return top, block


def run_check(top, block, *extra):
    command = [sys.executable, str(ROOT / "checks" / "ir_total.py"), "--top-out", str(top),
               "--slice-out", str(block), "--supply", str(SUPPLY), "--limit-pct", "3.0", *extra]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


# -----------------------------------------------------------------------------
# Passing case
# -----------------------------------------------------------------------------

def test_good_grids_pass(folders):
    code, output = run_check(*folders)
    assert code == 0, output
    assert output.rstrip().endswith("ir total: PASS")
    lines = output.splitlines()
    for net in ("VDD", "VSS"):
        feed = next(line for line in lines if line.startswith(f"{net}   top at slice"))
        total = next(line for line in lines if line.startswith(f"{net}   total"))
        worst = next(line for line in lines if line.startswith(f"{net}   slice "))
        assert "u_slice1" in feed
        assert total.split()[2] == "4.000"
        assert "u_correlator.u_ram.u_macro" in worst
    assert "FAIL" not in output


def test_nets_option_limits_the_rails(folders):
    code, output = run_check(*folders, "--nets", "VDD")
    assert code == 0, output
    assert not any(line.startswith("VSS") for line in output.splitlines())


# -----------------------------------------------------------------------------
# Failing cases
# -----------------------------------------------------------------------------

def test_sum_over_limit_fails(folders):
    top, block = folders
    slice_net(block, "VSS", worst_mv=15.0)
    top_net(top, "VSS", feed_mv=7.0)
    code, output = run_check(top, block)
    assert code == 1
    assert "FAIL VSS: top 1.0000% at u_slice1 plus slice 2.1429% is 3.1429%, over 3%" in output
    assert "FAIL VDD" not in output
    assert output.rstrip().endswith("ir total: FAIL")


def test_missing_net_fails(folders):
    top, block = folders
    (block / "ir" / "VSS.voltage.csv").unlink()
    code, output = run_check(top, block)
    assert code == 1
    assert "FAIL VSS:" in output and "VSS.voltage.csv is missing" in output


def test_net_not_in_either_run_fails(folders):
    code, output = run_check(*folders, "--nets", "VDD", "AVDD")
    assert code == 1
    assert "FAIL AVDD:" in output


def test_missing_folder_fails(folders):
    top, block = folders
    code, output = run_check(top, block.parent / "absent")
    assert code == 1
    assert "absent/ir is missing" in output
    assert output.rstrip().endswith("ir total: FAIL")


@pytest.mark.parametrize("line", [
    "u_cell,VDD,M1,1.0000,2.0000,0.69x",
    "u_cell,VDD,M1,1.0000,0.690000",
    "u_cell,VDD,M1,1.0000,2.0000,nan",
])
def test_unparsable_voltage_line_fails(folders, line):
    top, block = folders
    path = top / "ir" / "VDD.voltage.csv"
    path.write_text(path.read_text() + line + "\n")
    code, output = run_check(top, block)
    assert code == 1
    assert "FAIL VDD:" in output and "VDD.voltage.csv:" in output


def test_unparsable_current_line_fails(folders):
    top, block = folders
    path = block / "ir" / "VSS.current.csv"
    path.write_text(path.read_text() + "M6,1.0000,2.0000,M6,x,2.0000,1.0e-12\n")
    code, output = run_check(top, block)
    assert code == 1
    assert "FAIL VSS:" in output and "VSS.current.csv:" in output


def test_missing_column_fails(folders):
    top, block = folders
    path = block / "ir" / "VDD.voltage.csv"
    lines = path.read_text().splitlines()
    path.write_text("\n".join(line.rsplit(",", 1)[0] for line in lines) + "\n")
    code, output = run_check(top, block)
    assert code == 1
    assert "has no column Voltage" in output


def test_no_slice_nodes_fails(folders):
    top, block = folders
    top_net(top, "VDD", copies={})
    code, output = run_check(top, block)
    assert code == 1
    assert "has no row for a slice copy" in output


def test_empty_voltage_file_fails(folders):
    top, block = folders
    (block / "ir" / "VDD.voltage.csv").write_text(VOLTAGE_HEADER + "\n")
    code, output = run_check(top, block)
    assert code == 1
    assert "has no rows" in output


def test_top_without_slice_load_fails(folders):
    top, block = folders
    top_net(top, "VDD", copy_current=1.0e-06)
    code, output = run_check(top, block)
    assert code == 1
    assert "leaves out the slice's load" in output
