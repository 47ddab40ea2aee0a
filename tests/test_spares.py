# -----------------------------------------------------------------------------
# test_spares.py   spare group check on good and bad layouts
# -----------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# Cell sizes of the kit; FAx1 is drawn long so that a few logic cells give
# the spares a small share of the area.
CELLS = {"TIELOx1": (0.162, {"L": "OUTPUT"}), "TIEHIx1": (0.162, {"H": "OUTPUT"}),
         "INVx1": (0.162, {"A": "INPUT", "Y": "OUTPUT"}),
         "NAND2x1": (0.324, {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
         "NAND2x2": (0.54, {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
         "SDFHx1": (1.35, {"CLK": "INPUT", "D": "INPUT", "SE": "INPUT", "SI": "INPUT", "QN": "OUTPUT"}),
         "FAx1": (20.0, {"A": "INPUT", "CON": "OUTPUT"})}

SETTINGS = """set spare_vt           LVT
set spare_cells        {inv1 INVx1 nand2 NAND2x1
                        flop SDFHx1}
"""


def lef():
    text = ["VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n"]
    for cell, (width, pins) in CELLS.items():
        text.append(f"MACRO {cell}_ASAP7_75t_L\n  SIZE {width} BY 0.27 ;\n")
        for pin, direction in list(pins.items()) + [("VDD", "INOUT"), ("VSS", "INOUT")]:
            use = {"VDD": "POWER", "VSS": "GROUND"}.get(pin, "SIGNAL")
            text.append(f"  PIN {pin}\n    DIRECTION {direction} ;\n    USE {use} ;\n  END {pin}\n")
        text.append(f"END {cell}_ASAP7_75t_L\n\n")
    text.append("MACRO rf_frontend\n  SIZE 150.000 BY 110.000 ;\nEND rf_frontend\n\nEND LIBRARY\n")
    return "".join(text)


def group(index, x, y):
    """A planned group at (x, y) um: its components, nets and plan lines."""
    prefix = f"spare_g{index:02d}"
    cells = [("tielo", "TIELOx1"), ("tiehi", "TIEHIx1"), ("inv1", "INVx1"), ("nand2", "NAND2x1"),
             ("flop", "SDFHx1")]
    components, plan = {}, []
    offset = 0.0
    for kind, cell in cells:
        name = f"{prefix}_{kind}"
        components[name] = [f"{cell}_ASAP7_75t_L", x + offset, y]
        plan.append(f"{prefix}\t{x:.3f}\t{y:.3f}\t{name}\t{cell}_ASAP7_75t_L")
        offset += CELLS[cell][0]
    nets = {f"{prefix}_low": [(f"{prefix}_tielo", "L"), (f"{prefix}_inv1", "A"), (f"{prefix}_flop", "CLK"),
                              (f"{prefix}_flop", "D"), (f"{prefix}_flop", "SE"), (f"{prefix}_flop", "SI")],
            f"{prefix}_high": [(f"{prefix}_tiehi", "H"), (f"{prefix}_nand2", "A"), (f"{prefix}_nand2", "B")]}
    return components, nets, plan


def layout(groups, logic, regions=None, frontend=None, design="acq_slice"):
    components, nets, plan = {}, {}, []
    for index, (x, y) in enumerate(groups):
        group_components, group_nets, group_plan = group(index, x, y)
        components.update(group_components)
        nets.update(group_nets)
        plan += group_plan
    for index, (cell, x, y) in enumerate(logic):
        components[f"u_logic{index}"] = [f"{cell}_ASAP7_75t_L", x, y]
    if frontend:
        components["u_frontend"] = ["rf_frontend", *frontend]
    nets["logic_chain"] = [("u_logic0", "CON"), ("u_logic1", "A")]
    return {"components": components, "nets": nets, "plan": plan, "regions": regions or {}, "design": design}


def write(tmp_path, case):
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", f"DESIGN {case['design']} ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 700000 400000 ) ;"]
    if case["regions"]:
        lines.append(f"REGIONS {len(case['regions'])} ;")
        for name, (x0, y0, x1, y1) in case["regions"].items():
            lines.append(f"    - {name} ( {x0 * 1000:.0f} {y0 * 1000:.0f} ) ( {x1 * 1000:.0f} {y1 * 1000:.0f} ) ;")
        lines.append("END REGIONS")
    lines.append(f"COMPONENTS {len(case['components'])} ;")
    for name, (master, x, y) in case["components"].items():
        lines.append(f"    - {name} {master} + PLACED ( {x * 1000:.0f} {y * 1000:.0f} ) N ;")
    lines += ["END COMPONENTS", f"NETS {len(case['nets'])} ;"]
    for name, pins in case["nets"].items():
        lines.append(f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    (tmp_path / "level.def").write_text("\n".join(lines))
    (tmp_path / "cells.lef").write_text(lef())
    (tmp_path / "settings.tcl").write_text(SETTINGS)
    (tmp_path / "spares.tsv").write_text("\n".join(["group\tsite_x\tsite_y\tinstance\tmaster"] + case["plan"]) + "\n")


def run(tmp_path, case, level="slice", plan="spares.tsv"):
    write(tmp_path, case)
    result = subprocess.run([sys.executable, str(ROOT / "checks" / "spares.py"), str(tmp_path / "level.def"),
                             "--level", level, "--plan", str(tmp_path / plan), "--lef", str(tmp_path / "cells.lef"),
                             "--settings", str(tmp_path / "settings.tcl")], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# -----------------------------------------------------------------------------
# Slice
# -----------------------------------------------------------------------------

def slice_case():
    """Two groups 60 um apart and long logic cells around them, the
    farthest 27 um from a group."""
    logic = [("FAx1", 10.0, 10.0), ("FAx1", 50.0, 10.0), ("FAx1", 20.0, 28.0), ("FAx1", 80.0, 10.0),
             ("FAx1", 60.0, 20.0), ("FAx1", 0.0, 0.0), ("FAx1", 70.0, 0.0), ("FAx1", 25.0, 0.0)]
    return layout([(20.0, 10.0), (80.0, 10.0)], logic)


def test_spares_pass_on_planned_slice(tmp_path):
    code, output = run(tmp_path, slice_case())
    assert code == 0, output
    assert "2 groups of 5 cells, 10 of 10 present as planned, 14 inputs tied" in output
    assert "slice spares: PASS" in output


def test_spares_fail_on_floating_input(tmp_path):
    case = slice_case()
    case["nets"]["spare_g01_high"].remove(("spare_g01_nand2", "B"))
    code, output = run(tmp_path, case)
    assert code == 1
    assert "FAIL spare_g01_nand2 input B floats" in output


def test_spares_fail_on_flop_on_a_chain(tmp_path):
    case = slice_case()
    case["nets"]["spare_g00_low"].remove(("spare_g00_flop", "SI"))
    case["nets"]["logic_chain"].append(("spare_g00_flop", "SI"))
    code, output = run(tmp_path, case)
    assert code == 1
    assert "FAIL spare flop spare_g00_flop is on a scan chain or logic: SI on logic_chain" in output


def test_spares_fail_on_flop_driving_a_chain(tmp_path):
    case = slice_case()
    case["nets"]["spare_chain"] = [("spare_g01_flop", "QN"), ("u_logic2", "A")]
    code, output = run(tmp_path, case)
    assert code == 1
    assert "FAIL spare flop spare_g01_flop is on a scan chain or logic: QN drives u_logic2/A" in output


def test_spares_fail_on_resized_spare(tmp_path):
    case = slice_case()
    case["components"]["spare_g00_nand2"][0] = "NAND2x2_ASAP7_75t_L"
    code, output = run(tmp_path, case)
    assert code == 1
    assert "FAIL spare_g00_nand2 was resized from NAND2x1_ASAP7_75t_L to NAND2x2_ASAP7_75t_L" in output


def test_spares_fail_on_removed_spare(tmp_path):
    case = slice_case()
    del case["components"]["spare_g01_inv1"]
    case["nets"]["spare_g01_low"].remove(("spare_g01_inv1", "A"))
    code, output = run(tmp_path, case)
    assert code == 1
    assert "FAIL spare_g01_inv1 (INVx1_ASAP7_75t_L) was removed" in output


def test_spares_fail_on_cell_too_far(tmp_path):
    case = slice_case()
    case["components"]["u_logic4"][2] = 45.0
    code, output = run(tmp_path, case)
    assert code == 1
    assert "FAIL 1 standard cells lie more than 30 um from a spare group, such as u_logic4" in output


def test_spares_fail_over_area_share(tmp_path):
    case = slice_case()
    for name in ("u_logic4", "u_logic5", "u_logic6", "u_logic7"):
        del case["components"][name]
    code, output = run(tmp_path, case)
    assert code == 1
    assert "of the cell area, more than 3%" in output


def test_spares_fail_on_group_spread_too_wide(tmp_path):
    case = slice_case()
    case["components"]["spare_g00_nand2"][1] += 25.0
    code, output = run(tmp_path, case)
    assert code == 1
    assert "FAIL spare_g00 is spread over" in output
    assert "more than 10" in output


def test_spares_fail_on_spare_missing_from_plan(tmp_path):
    case = slice_case()
    case["components"]["spare_g00_inv2"] = ["INVx1_ASAP7_75t_L", 21.0, 10.27]
    case["nets"]["spare_g00_low"].append(("spare_g00_inv2", "A"))
    code, output = run(tmp_path, case)
    assert code == 1
    assert "FAIL 1 spare cells are not in the plan, such as spare_g00_inv2" in output


def test_spares_fail_on_mix_that_differs_from_settings(tmp_path):
    case = slice_case()
    case["components"]["spare_g01_nand2"][0] = "NAND2x2_ASAP7_75t_L"
    case["plan"] = [line.replace("spare_g01_nand2\tNAND2x1", "spare_g01_nand2\tNAND2x2") for line in case["plan"]]
    code, output = run(tmp_path, case)
    assert code == 1
    assert "FAIL spare_g01 is planned with 5 cells that differ from the settings' mix" in output
    assert "was resized" not in output


def test_spares_fail_without_plan(tmp_path):
    code, output = run(tmp_path, slice_case(), plan="missing.tsv")
    assert code != 0
    assert "missing.tsv" in output


# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

MERGE_REGIONS = {"spine_0": (245.0, 192.8, 274.2, 203.0), "spine_1": (402.3, 192.8, 441.8, 203.0),
                 "spine_2": (571.6, 192.8, 597.3, 203.0), "link": (645.0, 192.8, 657.1, 203.0)}


def top_case(extra_group=None, regions=MERGE_REGIONS):
    groups = [(259.0, 197.0), (421.0, 197.0), (584.0, 197.0), (650.0, 197.0)]
    if extra_group:
        groups.append(extra_group)
    logic = [("FAx1", 200.0, 197.0), ("FAx1", 640.0, 197.0), ("SDFHx1", 300.0, 197.0), ("SDFHx1", 620.0, 197.0)]
    return layout(groups, logic, regions=dict(regions), frontend=(10.0, 10.0), design="lindyhop_acq")


def test_spares_pass_on_planned_top(tmp_path):
    code, output = run(tmp_path, top_case(), level="top")
    assert code == 0, output
    assert "reach: 2 registers" in output
    assert "top spares: PASS" in output


def test_spares_fail_in_keepout(tmp_path):
    code, output = run(tmp_path, top_case(extra_group=(165.0, 60.0)), level="top")
    assert code == 1
    assert "FAIL 5 spare cells stand in the keep-out, such as spare_g04_tielo" in output


def test_spares_fail_on_merge_region_without_group(tmp_path):
    regions = dict(MERGE_REGIONS, spine_1=(330.0, 192.8, 360.0, 203.0))
    code, output = run(tmp_path, top_case(regions=regions), level="top")
    assert code == 1
    assert "FAIL merge region spine_1 holds no spare group" in output


def test_spares_fail_on_register_too_far(tmp_path):
    case = top_case()
    case["components"]["u_logic2"][1] = 340.0
    code, output = run(tmp_path, case, level="top")
    assert code == 1
    assert "FAIL 1 registers lie more than 60 um from a spare group, such as u_logic2" in output
