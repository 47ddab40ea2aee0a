# -----------------------------------------------------------------------------
# test_checks.py   the project's own checks on good and bad inputs
# -----------------------------------------------------------------------------

import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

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


# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

# The open simulator stands in here, so that the tests need none of the
# team's tools; the make target runs the check with the team's simulator.
OPEN_SIMULATOR = ("verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN"
                  " -Wno-TIMESCALEMOD -f {files} --top-module {top} --Mdir obj > build.log && obj/V{top}")


def scan_block(second_enable="scan_en", third_input="q1n", third_clock="clk", frontend=False,
               gain="6'b100000", loose_flop=None):
    """Two chains: three flops across a clock gate with an inverter between
    them, and two flops with a buffer and a lockup latch between them.  With
    a front-end macro, its samples feed the first flop's data pin.  A loose
    flop has every input on a tie cell and stands in no chain."""
    macro = ""
    if loose_flop:
        macro += f"""
 wire tied_low;
 TIELOx1_ASAP7_75t_R {loose_flop}_tielo (.L(tied_low));
 SDFHx1_ASAP7_75t_L {loose_flop} (.CLK(tied_low), .D(tied_low), .SE(tied_low), .SI(tied_low), .QN());"""
    first_data = "data_in"
    if frontend:
        macro += f"""
 wire fe_clk;
 wire [1:0] fe_i;
 wire [1:0] fe_q;
 wire fe_strobe;
 rf_frontend u_frontend (.clk_out(fe_clk), .sample_i(fe_i), .sample_q(fe_q), .sample_strobe(fe_strobe), .gain({gain}));"""
        first_data = "fe_i[0]"
    return f"""module scan_block (clk, ring_clk, rst_n, test_mode, scan_en, data_in, scan_in, scan_out);
 input clk;
 input ring_clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input data_in;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gclk;
 wire q0;
 wire q1;
 wire q1n;
 wire q2;
 wire q3;
 wire q3b;
 wire l0;
 wire q4;{macro}

 ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(rst_n), .SE(test_mode), .GCLK(gclk));
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D({first_data}), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 SDFHx1_ASAP7_75t_L f1 (.CLK(gclk), .D(data_in), .SE({second_enable}), .SI(q0), .QN(q1));
 INVx1_ASAP7_75t_R i0 (.A(q1), .Y(q1n));
 SDFHx1_ASAP7_75t_R f2 (.CLK({third_clock}), .D(data_in), .SE(scan_en), .SI({third_input}), .QN(q2));
 SDFHx1_ASAP7_75t_R f3 (.CLK(gclk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
 BUFx2_ASAP7_75t_R b0 (.A(q3), .Y(q3b));
 DLLx1_ASAP7_75t_R lockup (.CLK(gclk), .D(q3b), .Q(l0));
 SDFHx1_ASAP7_75t_R f4 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(l0), .QN(q4));
 assign scan_out[0] = q2;
 assign scan_out[1] = q4;
endmodule
"""


# A front-end whose samples never change, as one that is held in reset.
STILL_FRONTEND = """module rf_frontend (output logic clk_out, output logic [1:0] sample_i, output logic [1:0] sample_q,
                   output logic sample_strobe, input logic [5:0] gain);
  assign clk_out = 1'b0;
  assign sample_i = 2'b00;
  assign sample_q = 2'b00;
  assign sample_strobe = 1'b0;
endmodule
"""


def chain_table(chains, design="scan_block"):
    """A chain table of the hand-off's format; each chain is a list of
    (kind, inverters before, instance, master, input, output, bits) with
    the inverters before scan_out last."""
    lines = [f"design {design}", "shift_clock clk ring_clk", "mode shift test_mode 1 scan_en 1",
             "mode capture test_mode 1 scan_en 0", f"chains {len(chains)}", "spare_cells 0"]
    for index, (elements, end) in enumerate(chains):
        length = sum(element[6] for element in elements)
        lockups = sum(element[0] == "lockup" for element in elements)
        inversions = end + sum(element[1] + (element[5] == "QN") for element in elements)
        lines.append(f"chain {index}  scan_in[{index}]  scan_out[{index}]  clock clk  length {length}"
                     f"  lockups {lockups}  inversions {inversions}")
        for position, element in enumerate(elements, 1):
            lines.append(f"  {position} " + " ".join(str(field) for field in element))
        lines.append(f"  end port {end} scan_out[{index}]")
    return "\n".join(lines) + "\n"


SCAN_BLOCK_CHAINS = [
    ([("flop", 0, "f0", "SDFHx1_ASAP7_75t_R", "SI", "QN", 1),
      ("flop", 0, "f1", "SDFHx1_ASAP7_75t_L", "SI", "QN", 1),
      ("flop", 1, "f2", "SDFHx1_ASAP7_75t_R", "SI", "QN", 1)], 0),
    ([("flop", 0, "f3", "SDFHx1_ASAP7_75t_R", "SI", "QN", 1),
      ("lockup", 0, "lockup", "DLLx1_ASAP7_75t_R", "D", "Q", 0),
      ("flop", 0, "f4", "SDFHx1_ASAP7_75t_R", "SI", "QN", 1)], 0)]


def run_scan_shift(tmp_path, netlist, models=(), gain_in_test=32, chains=SCAN_BLOCK_CHAINS):
    (tmp_path / "block.v").write_text(netlist)
    (tmp_path / "chains.txt").write_text(chain_table(chains))
    (tmp_path / "design.json").write_text(
        json.dumps({"clocks": [{"port": "clk"}, {"port": "ring_clk"}], "reset": {"port": "rst_n", "active": "low"}}))
    model_options = [option for model in models for option in ("--model", model)]
    gain_options = ["--gain-in-test", gain_in_test] if gain_in_test is not None else []
    return run_check("scan_shift.py", tmp_path / "block.v", "--design", tmp_path / "design.json",
                     "--chains", tmp_path / "chains.txt",
                     "--work", tmp_path / "run", "--simulator", OPEN_SIMULATOR, *model_options,
                     *gain_options)


def test_scan_shift_passes_on_good_chains(tmp_path):
    code, output = run_scan_shift(tmp_path, scan_block())
    assert code == 0, output
    assert "chain 0:     3 flops  0 latches, true" in output
    assert "chain 1:     2 flops  1 latches, true" in output
    assert "PASS, 2 chains of 2 to 3 flops" in output


def test_scan_shift_fails_on_flop_without_scan_enable(tmp_path):
    code, output = run_scan_shift(tmp_path, scan_block(second_enable="1'b0"))
    assert code == 1
    assert "FAIL chain 0:" in output and "bits wrong" in output
    assert "chain 1:     2 flops  1 latches, true       258 of   258 bits on time" in output


def test_scan_shift_fails_on_chain_across_clocks(tmp_path):
    code, output = run_scan_shift(tmp_path, scan_block(third_clock="ring_clk"))
    assert code == 1
    assert "FAIL chain 0 changes clock inside scan_block: clk, ring_clk" in output


def test_scan_shift_passes_with_changing_frontend_samples(tmp_path):
    models = [ROOT / "tb" / "frontend_pkg.sv", ROOT / "sim" / "rf_frontend.sv"]
    code, output = run_scan_shift(tmp_path, scan_block(frontend=True), models)
    assert code == 0, output
    assert "front-end sample changes during the shift: sample_i[0] " in output
    assert "front-end gain during the shift: 100000 at the first of " in output
    assert ", 100000 at the last, 0 changes" in output
    assert "PASS, 2 chains of 2 to 3 flops" in output


def test_scan_shift_fails_when_frontend_samples_stand_still(tmp_path):
    (tmp_path / "still_frontend.sv").write_text(STILL_FRONTEND)
    models = [ROOT / "tb" / "frontend_pkg.sv", tmp_path / "still_frontend.sv"]
    code, output = run_scan_shift(tmp_path, scan_block(frontend=True), models)
    assert code == 1
    assert "FAIL the front-end's sample_i[0] never changed during the shift" in output


def test_scan_shift_fails_on_broken_chain(tmp_path):
    code, output = run_scan_shift(tmp_path, scan_block(third_input="data_in"))
    assert code == 1
    assert "FAIL chain 0 is broken: q1 reaches nothing" in output
    assert "1 of 5 scan flops are in no chain, such as f2" in output


def test_scan_shift_passes_with_spare_flop_off_the_chains(tmp_path):
    code, output = run_scan_shift(tmp_path, scan_block(loose_flop="spare_g00_flop"))
    assert code == 0, output
    assert "5 scan flops, 5 on 2 chains" in output and "2 spare cells passed over" in output
    assert "PASS, 2 chains of 2 to 3 flops" in output


def test_scan_shift_fails_on_spare_flop_on_a_chain(tmp_path):
    netlist = scan_block().replace(" f1 (", " spare_g00_flop (")
    chains = [([step[:2] + ("spare_g00_flop",) + step[3:] if step[2] == "f1" else step for step in chain], polarity)
              for chain, polarity in SCAN_BLOCK_CHAINS]
    code, output = run_scan_shift(tmp_path, netlist, chains=chains)
    assert code == 1
    assert "FAIL 1 spare flops stand on a chain, such as spare_g00_flop" in output, output


def test_scan_shift_fails_on_other_flop_off_the_chains(tmp_path):
    code, output = run_scan_shift(tmp_path, scan_block(loose_flop="u_loose"))
    assert code == 1
    assert "FAIL 1 of 6 scan flops are in no chain, such as u_loose" in output, output


def test_scan_shift_fails_on_chain_table_out_of_order(tmp_path):
    first, second, third = SCAN_BLOCK_CHAINS[0][0]
    swapped = [([second, first, third], 0), SCAN_BLOCK_CHAINS[1]]
    code, output = run_scan_shift(tmp_path, scan_block(), chains=swapped)
    assert code == 1
    assert "FAIL chain 0 holds f0 at position 1, the table f1" in output


def test_scan_shift_fails_on_unreadable_chain_table(tmp_path):
    (tmp_path / "block.v").write_text(scan_block())
    (tmp_path / "design.json").write_text(json.dumps({"clocks": [{"port": "clk"}]}))
    (tmp_path / "chains.txt").write_text(chain_table(SCAN_BLOCK_CHAINS).replace("  2 flop", "  2 flip"))
    code, output = run_check("scan_shift.py", tmp_path / "block.v", "--design", tmp_path / "design.json",
                             "--chains", tmp_path / "chains.txt", "--work", tmp_path / "run",
                             "--simulator", OPEN_SIMULATOR)
    assert code == 1
    assert "FAIL chain table:" in output and "unparsed line" in output


# -----------------------------------------------------------------------------
# Scan capture
# -----------------------------------------------------------------------------

def capture_block(scan=True, enable="enable_in", spare=False):
    """One built clock gate on an input enable, two flops behind it and a
    chain across a lockup latch.  Without scan, the block is the netlist as
    synthesized: plain flops, the gate's test enable tied low."""
    def flop(name, clock, data, serial, output):
        if scan:
            return (f" SDFHx1_ASAP7_75t_R {name} (.CLK({clock}), .D({data}), .SE(scan_en), .SI({serial}),"
                    f" .QN({output}));\n")
        return f" DFFHQNx1_ASAP7_75t_R {name} (.CLK({clock}), .D({data}), .QN({output}));\n"
    test_enable = "scan_en" if scan else "1'b0"
    text = ["module scan_block (clk, ring_clk, rst_n, test_mode, scan_en, data_in, enable_in, scan_in, scan_out);\n"
            " input clk;\n input ring_clk;\n input rst_n;\n input test_mode;\n input scan_en;\n"
            " input data_in;\n input enable_in;\n input [1:0] scan_in;\n output [1:0] scan_out;\n"
            " wire gclk;\n wire q0;\n wire q1;\n wire q1n;\n wire q2;\n wire q3;\n wire q3b;\n wire l0;\n"
            " wire q4;\n wire d4;\n",
            f" ICGx1_ASAP7_75t_R \\clockgate$_1  (.CLK(clk), .ENA({enable}), .SE({test_enable}), .GCLK(gclk));\n",
            flop("f0", "clk", "data_in", "scan_in[0]", "q0"),
            flop("f1", "gclk", "q0", "q0", "q1"),
            " INVx1_ASAP7_75t_R i0 (.A(q1), .Y(q1n));\n",
            flop("f2", "gclk", "q1n", "q1n", "q2"),
            flop("f3", "clk", "q2", "scan_in[1]", "q3"),
            " XOR2x1_ASAP7_75t_R x0 (.A(q3), .B(q0), .Y(d4));\n"]
    if scan:
        text.append(" BUFx2_ASAP7_75t_R b0 (.A(q3), .Y(q3b));\n")
        text.append(" DLLx1_ASAP7_75t_R lockup (.CLK(clk), .D(q3b), .Q(l0));\n")
    if spare:
        text.append(" SDFHx1_ASAP7_75t_R spare_flop_0 (.CLK(1'b0), .D(1'b0), .SE(1'b0), .SI(1'b0), .QN());\n")
    text.append(flop("f4", "clk", "d4", "l0", "q4"))
    text.append(" assign scan_out[0] = q2;\n assign scan_out[1] = q4;\nendmodule\n")
    return "".join(text)


CAPTURE_BLOCK_CHAINS = [
    ([("flop", 0, "f0", "SDFHx1_ASAP7_75t_R", "SI", "QN", 1),
      ("flop", 0, "f1", "SDFHx1_ASAP7_75t_R", "SI", "QN", 1),
      ("flop", 1, "f2", "SDFHx1_ASAP7_75t_R", "SI", "QN", 1)], 0),
    ([("flop", 0, "f3", "SDFHx1_ASAP7_75t_R", "SI", "QN", 1),
      ("lockup", 0, "lockup", "DLLx1_ASAP7_75t_R", "D", "Q", 0),
      ("flop", 0, "f4", "SDFHx1_ASAP7_75t_R", "SI", "QN", 1)], 0)]


def run_scan_capture(tmp_path, netlist, chains=CAPTURE_BLOCK_CHAINS):
    (tmp_path / "block.v").write_text(netlist)
    (tmp_path / "reference.v").write_text(capture_block(scan=False))
    (tmp_path / "chains.txt").write_text(chain_table(chains))
    (tmp_path / "design.json").write_text(
        json.dumps({"clocks": [{"port": "clk"}, {"port": "ring_clk"}], "reset": {"port": "rst_n", "active": "low"}}))
    return run_check("scan_capture.py", tmp_path / "block.v", "--reference", tmp_path / "reference.v",
                     "--chains", tmp_path / "chains.txt", "--design", tmp_path / "design.json",
                     "--work", tmp_path / "run", "--simulator", OPEN_SIMULATOR, "--patterns", 8)


def test_scan_capture_passes_on_good_block(tmp_path):
    code, output = run_scan_capture(tmp_path, capture_block(spare=True))
    assert code == 0, output
    assert "5 chained flops on 2 chains of 2 to 3, 0 registers outside the chains, 1 spare cells" in output
    assert "flop captures: 40 compared, 40 matched, 0 unpredictable" in output
    assert "    built, on clk " in output
    assert "PASS, 40 flop captures matched" in output


def test_scan_capture_fails_on_gated_register_capturing_while_its_gate_is_shut(tmp_path):
    code, output = run_scan_capture(tmp_path, capture_block(enable="1'b1"))
    assert code == 1
    assert "flop captures differ from the reference" in output
    assert "f1 captured" in output or "f2 captured" in output


def test_scan_capture_fails_on_chain_table_that_differs_from_the_layout(tmp_path):
    first, second, third = CAPTURE_BLOCK_CHAINS[0][0]
    swapped = [([second, first, third], 0), CAPTURE_BLOCK_CHAINS[1]]
    code, output = run_scan_capture(tmp_path, capture_block(), chains=swapped)
    assert code == 1
    assert "FAIL chain 0 holds f0 at position 1, the table f1" in output
    assert "flop captures differ from the reference" in output


# -----------------------------------------------------------------------------
# Start-up unknowns
# -----------------------------------------------------------------------------

def startup_log(unknown=None, slices=6, finished=True):
    lines = []
    for index in range(slices):
        for name, samples in (("rpt_valid", 5423), ("ring_out_valid", 517), ("ring_out_rst_n", 517)):
            count = 12 if unknown == (index, name) else 0
            lines.append(f"WATCH startup_tb.dut.u_slice{index}.u_watch_{name} {name} samples {samples}"
                         f" unknown {count} first_ns {250.5 if count else 0:.3f}")
    for name, samples in (("trk_valid", 5423), ("ring_out_valid", 517)):
        lines.append(f"WATCH startup_tb.u_watch_{name} {name} samples {samples} unknown 0 first_ns 0.000")
    if finished:
        lines.insert(0, "STARTUP reset released at 203.300 ns, 518 ring edges, 3 ring bytes out, 5635 core edges")
    return "\n".join(lines) + "\n"


def test_startup_unknowns_passes_on_known_outputs(tmp_path):
    (tmp_path / "simulation.log").write_text(startup_log())
    code, output = run_check("startup_unknowns.py", tmp_path / "simulation.log")
    assert code == 0, output
    assert "PASS, 20 control outputs known" in output


def test_startup_unknowns_fails_on_unknown_report_valid(tmp_path):
    (tmp_path / "simulation.log").write_text(startup_log(unknown=(4, "rpt_valid")))
    code, output = run_check("startup_unknowns.py", tmp_path / "simulation.log")
    assert code == 1
    assert "FAIL u_slice4.rpt_valid was unknown 12 times from 250.500 ns" in output


def test_startup_unknowns_fails_on_short_run(tmp_path):
    (tmp_path / "simulation.log").write_text(startup_log(slices=5, finished=False))
    code, output = run_check("startup_unknowns.py", tmp_path / "simulation.log")
    assert code == 1
    assert "FAIL the log holds 5 slices, not 6" in output
    assert "FAIL the simulation did not reach its end" in output


# -----------------------------------------------------------------------------
# Top floorplan
# -----------------------------------------------------------------------------

FLOORPLAN_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
""" + "".join(f"""
LAYER M{number}
  TYPE ROUTING ;
  WIDTH {width} ;
END M{number}
""" for number, width in ((1, 0.018), (2, 0.018), (3, 0.018), (4, 0.024), (5, 0.024), (6, 0.032),
                          (7, 0.032), (8, 0.04), (9, 0.04))) + """
MACRO BUFx2_ASAP7_75t_R
  SIZE 0.324 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_R

MACRO rf_frontend
  SIZE 150.000 BY 110.000 ;
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 149.000 97.164 150.000 97.236 ;
    END
  END clk_out
  PIN sample_strobe
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 149.000 104.364 150.000 104.436 ;
    END
  END sample_strobe
  PIN AVDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 87.000 7.000 103.000 23.000 ;
        RECT 47.000 47.000 63.000 63.000 ;
    END
  END AVDD
  PIN AVSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 47.000 7.000 63.000 23.000 ;
        RECT 87.000 47.000 103.000 63.000 ;
    END
  END AVSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 150.000 110.000 ;
  END
END rf_frontend

MACRO acq_slice
  SIZE 155.736 BY 194.4 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 127.968 194.316 127.992 194.4 ;
    END
  END scan_in[0]
  OBS
""" + "".join(f"""    LAYER M{number} ;
     RECT 0 0 155.736 194.4 ;
""" for number in range(1, 7)) + """  END
END acq_slice

END LIBRARY
"""

SLICE_PLACES = {0: (180144, 207360, "FS"), 1: (346032, 207360, "FS"), 2: (511920, 207360, "FS"),
                3: (511920, 2160, "N"), 4: (346032, 2160, "N"), 5: (180144, 2160, "N")}


def floorplan_def(die_width=676080, frontend=(10000, 10000), cell=(300000, 200000), orients=None,
                  link_pin=(676038, 199788), extra_analog_pin=False, strap_y=140000, open_layer=None,
                  extra_wire=""):
    """The top's floorplan in miniature: the macro and its keep-out, six
    slices, one cell, a few pins, the supply and two routed nets."""
    slices = dict(SLICE_PLACES)
    for index, orient in (orients or {}).items():
        slices[index] = slices[index][:2] + (orient,)
    components = [f"    - u_frontend rf_frontend + FIXED ( {frontend[0]} {frontend[1]} ) N ;",
                  f"    - u_cell BUFx2_ASAP7_75t_R + PLACED ( {cell[0]} {cell[1]} ) N ;"]
    components += [f"    - u_slice{index} acq_slice + FIXED ( {x} {y} ) {orient} ;"
                    for index, (x, y, orient) in sorted(slices.items())]

    analog = []
    for net, places in (("AVDD", [(105000, 25000), (65000, 65000)]), ("AVSS", [(65000, 25000), (105000, 65000)])):
        if extra_analog_pin and net == "AVDD":
            places = places + [(300000, 300000)]
        ports = "".join(f"\n      + PORT\n        + LAYER M9 ( -8000 -8000 ) ( 8000 8000 )"
                        f"\n        + FIXED ( {x} {y} ) N" for x, y in places)
        analog.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE POWER{ports} ;")
    pins = analog + [
        "    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER\n      + PORT\n"
        "        + LAYER M9 ( -2000 -8000 ) ( 2000 8000 )\n        + FIXED ( 225000 345000 ) N ;",
        f"    - trk_valid + NET trk_valid + DIRECTION OUTPUT + USE SIGNAL\n"
        f"      + LAYER M4 ( -42 -12 ) ( 42 12 )\n      + PLACED ( {link_pin[0]} {link_pin[1]} ) N ;",
        "    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL\n"
        "      + LAYER M5 ( -12 -42 ) ( 12 42 )\n      + PLACED ( 20000 403878 ) N ;"]

    blockages = []
    for layer in range(1, 8):
        if layer == open_layer:
            continue
        boxes = [(0, 0, 10000, 130000), (0, 120000, 170000, 130000), (10000, 0, 160000, 10000)]
        boxes += ([(160000, 0, 170000, 107116), (160000, 107284, 170000, 114316), (160000, 114484, 170000, 120000)]
                  if layer == 4 else [(160000, 0, 170000, 120000)])
        blockages += [f"    - LAYER M{layer} RECT ( {x0} {y0} ) ( {x1} {y1} ) ;" for x0, y0, x1, y1 in boxes]
    blockages.append("    - PLACEMENT RECT ( 0 0 ) ( 170000 130000 ) ;")

    special = [
        "    - AVDD ( PIN AVDD ) ( * AVDD ) + USE POWER\n"
        "      + ROUTED M9 16000 + SHAPE STRIPE ( 105000 17000 ) ( 105000 33000 )\n"
        "      NEW M9 16000 + SHAPE STRIPE ( 65000 57000 ) ( 65000 73000 ) ;",
        "    - AVSS ( PIN AVSS ) ( * AVSS ) + USE GROUND\n"
        "      + ROUTED M9 16000 + SHAPE STRIPE ( 65000 17000 ) ( 65000 33000 )\n"
        "      NEW M9 16000 + SHAPE STRIPE ( 105000 57000 ) ( 105000 73000 ) ;",
        "    - VDD ( PIN VDD ) ( * VDD ) + USE POWER\n"
        f"      + ROUTED M7 544 + SHAPE STRIPE ( 100000 {strap_y} ) ( 676080 {strap_y} )\n"
        "      NEW M6 0 + SHAPE STRIPE ( 326700 192597 ) via6_7 ;"]
    nets = [
        "    - sample_strobe ( u_frontend sample_strobe ) ( u_cell A ) + USE SIGNAL\n"
        "      + ROUTED M4 ( 160000 114400 ) ( 172000 * ) ;",
        "    - trk_valid ( u_cell Y ) ( PIN trk_valid ) + USE SIGNAL\n"
        "      + ROUTED M4 ( 300200 199800 ) ( 676038 * )\n"
        f"      NEW M7 ( 400000 199800 ) ( * 300000 ){extra_wire} ;",
        "    - scan_link ( u_cell Y ) ( u_slice0 scan_in[0] ) + USE SIGNAL\n"
        "      + ROUTED M5 ( 308124 200000 ) ( * 207400 ) ;"]

    return "\n".join([
        "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN lindyhop_acq ;",
        "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {die_width} 403920 ) ;",
        "TRACKS Y 12 DO 8400 STEP 48 LAYER M4 ;", "TRACKS X 32 DO 14000 STEP 48 LAYER M5 ;",
        "VIAS 1 ;", "    - via6_7 + RECT M6 ( -197 -144 ) ( 197 144 ) + RECT M7 ( -272 -107 ) ( 272 107 ) ;",
        "END VIAS",
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"PINS {len(pins)} ;", *pins, "END PINS",
        f"BLOCKAGES {len(blockages)} ;", *blockages, "END BLOCKAGES",
        f"SPECIALNETS {len(special)} ;", *special, "END SPECIALNETS",
        f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""])


PIN_TABLE = """set pin_pitch 0.096
set pin_depth 0.084
set pin_groups {
    link   east   M4  199.788  {trk_valid}
    test   north  M5   20.000  {scan_in[*]}
}
"""


PIN_LIST = """# reference places
trk_valid M4 676.038 199.788
scan_in[0] M5 20.000 403.878
"""


def run_floorplan(tmp_path, text, pin_table=PIN_TABLE, pin_list=PIN_LIST):
    (tmp_path / "cells.lef").write_text(FLOORPLAN_LEF)
    (tmp_path / "top.def").write_text(text)
    (tmp_path / "floorplan.tcl").write_text(pin_table)
    (tmp_path / "pins.tsv").write_text(pin_list)
    return run_check("floorplan_top.py", tmp_path / "top.def", "--lef", tmp_path / "cells.lef",
                     "--floorplan", tmp_path / "floorplan.tcl", "--pin-list", tmp_path / "pins.tsv")


def test_floorplan_top_passes_on_planned_floorplan(tmp_path):
    code, output = run_floorplan(tmp_path, floorplan_def())
    assert code == 0, output
    assert "aspect 1.674" in output
    assert "slices: spine 10.800 um, channels 10.152 10.152 10.152 10.152 um" in output
    assert "analog supply: 4 bump pins of AVDD and AVSS" in output
    assert "routing: 4 signal shapes, 0 nets above M7, 0 nets off M7 over a slice" in output
    assert ("pin places: 2 of 2 pins at the places of the pin table, 2 of 2 at their reference places, "
            "0 off track") in output
    assert "top floorplan: PASS" in output


@pytest.mark.parametrize("change, message", [
    ({"die_width": 780000}, "FAIL aspect 1.931 is not within 15% of 1.5"),
    ({"frontend": (12000, 10000)}, "FAIL u_frontend is not 10 um inside the southwest corner"),
    ({"cell": (165000, 60000)}, "FAIL 1 cells stand in the keep-out, such as u_cell"),
    ({"strap_y": 125000}, "FAIL 1 core supply straps, vias or bumps enter the keep-out"),
    ({"open_layer": 2}, "FAIL 5600.00 um2 of the keep-out ring are open to top routing"),
    ({"extra_wire": "\n      NEW M3 ( 165000 50000 ) ( * 60000 )"},
     "FAIL 1 top nets are routed in the keep-out, such as trk_valid"),
    ({"extra_analog_pin": True}, "FAIL AVDD and AVSS have 5 bump pins, not 4"),
    ({"orients": {3: "FS"}}, "FAIL u_slice3 in the south row is MX, not R0"),
    ({"link_pin": (600000, 403878)}, "FAIL pin trk_valid is not on the east edge"),
    ({"link_pin": (676038, 199884)},
     "FAIL pin trk_valid stands at M4 (676.038, 199.884), not at its planned M4 (676.038, 199.788)"),
    ({"extra_wire": "\n      NEW M5 ( 400000 250000 ) ( * 260000 )"},
     "FAIL 1 nets cross a slice off M7, such as trk_valid"),
])
def test_floorplan_top_fails_on_each_target(tmp_path, change, message):
    code, output = run_floorplan(tmp_path, floorplan_def(**change))
    assert code == 1
    assert message in output, output


@pytest.mark.parametrize("pin_table, message", [
    (PIN_TABLE.replace("{trk_valid}", "{trk_valid trk_ready}"), "FAIL pin group link: no pin matches trk_ready"),
    (PIN_TABLE.replace("{scan_in[*]}", ""), "FAIL unreadable pin group line: test   north  M5   20.000"),
    (PIN_TABLE.replace("set pin_pitch 0.096\n", ""), "sets no pin_pitch"),
    (PIN_TABLE.replace("    link   east   M4  199.788  {trk_valid}\n", ""),
     "FAIL pin trk_valid is in no planned pin group"),
])
def test_floorplan_top_fails_on_pin_table(tmp_path, pin_table, message):
    code, output = run_floorplan(tmp_path, floorplan_def(), pin_table)
    assert code == 1
    assert message in output, output


def test_floorplan_top_fails_when_the_table_moves_a_pin(tmp_path):
    code, output = run_floorplan(tmp_path, floorplan_def(link_pin=(676038, 199884)),
                                 PIN_TABLE.replace("199.788", "199.884"))
    assert code == 1
    assert "pins at the places of the pin table" in output and "FAIL pin trk_valid stands at M4 (676.038, " \
        "199.884), not at its reference place M4 (676.038, 199.788)" in output, output


def test_floorplan_top_fails_on_a_pin_off_track(tmp_path):
    code, output = run_floorplan(tmp_path, floorplan_def(link_pin=(676038, 199800)),
                                 PIN_TABLE.replace("199.788", "199.800"), PIN_LIST.replace("199.788", "199.800"))
    assert code == 1
    assert "FAIL pin trk_valid at 199.800 um stands off the M4 tracks" in output, output


def test_floorplan_top_fails_on_an_unreadable_pin_list(tmp_path):
    code, output = run_floorplan(tmp_path, floorplan_def(), pin_list="trk_valid M4 676.038\n")
    assert code == 1
    assert "is not 'pin layer x y'" in output, output


SLICE_TECH_LEF = "".join(f"LAYER M{number}\n  TYPE ROUTING ;\n  WIDTH 0.024 ;\nEND M{number}\n" for number in (4, 5))


def slice_pin_def(scan_x=124716):
    pins = [("clk", 54636), ("scan_in[0]", scan_x), ("scan_in[1]", scan_x + 96)]
    lines = [f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
             f"      + LAYER M5 ( -12 -42 ) ( 12 42 )\n      + FIXED ( {x} 188418 ) N ;" for name, x in pins]
    return "\n".join(["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN acq_slice ;",
                      "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 152064 188460 ) ;",
                      "TRACKS X 12 DO 3168 STEP 48 LAYER M5 ;",
                      f"PINS {len(pins)} ;", *lines, "END PINS", "END DESIGN", ""])


@pytest.mark.parametrize("scan_x, failures", [(124716, 0), (124812, 4)])
def test_slice_pin_places(tmp_path, scan_x, failures):
    sys.path.insert(0, str(ROOT / "flow"))
    import check_floorplan
    (tmp_path / "lef").mkdir()
    (tmp_path / "lef" / "tech.lef").write_text(SLICE_TECH_LEF)
    (tmp_path / "slice.def").write_text(slice_pin_def(scan_x))
    (tmp_path / "floorplan.tcl").write_text("set pin_pitch 0.096\nset pin_depth 0.084\nset pin_groups {\n"
                                            "    clocks  north  M5   54.636  {clk}\n"
                                            "    test    north  M5  124.716  {scan_in[*]}\n}\n")
    (tmp_path / "pins.tsv").write_text("clk M5 54.636 188.418\nscan_in[0] M5 124.716 188.418\n"
                                       "scan_in[1] M5 124.812 188.418\n")
    found = []
    check_floorplan.check_pin_places(tmp_path / "slice.def", tmp_path / "lef", tmp_path / "floorplan.tcl",
                                     tmp_path / "pins.tsv", found)
    assert len(found) == failures, found
    if failures:
        assert "pin scan_in[0] stands at M5 (124.812, 188.418), not at its planned M5 (124.716, 188.418)" in found
        assert "pin scan_in[0] stands at M5 (124.812, 188.418), not at its reference place M5 (124.716, 188.418)" \
            in found


# -----------------------------------------------------------------------------
# Link valid through a core reset
# -----------------------------------------------------------------------------

LINK_GATE = "assign trk_valid = link_valid & link_rst_n;"
LINK_CLEAR = "always_ff @(posedge clk or negedge rst_n) begin"


# The reset synchronizer's bypass is built of kit cells
CELL_MODELS = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")) / "verilog" / "stdcell"
LINK_CELL_MODELS = ("asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v")


def run_link_reset(tmp_path, old="", new=""):
    files = [str(CELL_MODELS / name) for name in LINK_CELL_MODELS]
    for model in files:
        assert Path(model).is_file(), model
    for name in ("rtl/reset_sync.sv", "rtl/top/merge_queue.sv", "rtl/top/merge_stage.sv",
                 "rtl/top/peak_merge.sv", "checks/link_reset/link_reset_tb.sv"):
        text = (ROOT / name).read_text()
        if old and name.endswith("peak_merge.sv"):
            assert old in text
            text = text.replace(old, new)
        (tmp_path / Path(name).name).write_text(text)
        files.append(Path(name).name)
    (tmp_path / "files.f").write_text("\n".join(files) + "\n")
    command = OPEN_SIMULATOR.format(files="files.f", top="link_reset_tb")
    result = subprocess.run(command, shell=True, cwd=tmp_path, capture_output=True, text=True)
    return result.stdout


def test_link_reset_passes_on_the_design(tmp_path):
    assert "link reset: PASS" in run_link_reset(tmp_path)


@pytest.mark.parametrize("old, new", [
    (LINK_GATE, "assign trk_valid = link_valid;"),
    (LINK_CLEAR, "always_ff @(posedge clk) begin"),
])
def test_link_reset_fails_when_valid_waits_for_an_edge(tmp_path, old, new):
    output = run_link_reset(tmp_path, old, new)
    for mode in (0, 1):
        assert (f"FAIL trk_valid is 1 0.1 ns after core_rst_n fell, before the next clock edge, test_mode {mode}"
                in output), output
    assert "link reset: PASS" not in output


def test_link_reset_fails_when_the_stage_never_releases(tmp_path):
    output = run_link_reset(tmp_path, "      link_rst_n <= 1'b1;", "      link_rst_n <= 1'b0;")
    assert "FAIL trk_valid is 0 after the reset with a new report, test_mode 0" in output, output
    assert "link reset: PASS" not in output


# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------

def threshold_netlist(module, counts, slices=0):
    """A netlist with the given number of buffers of each threshold and,
    for the top, instances of the slice."""
    lines = [f"module {module} (a);", " input a;"]
    for suffix, number in counts.items():
        for index in range(number):
            lines.append(f" BUFx2_ASAP7_75t_{suffix} b_{suffix}_{index} (.A(a), .Y());")
    for index in range(slices):
        lines.append(f" acq_slice u_slice{index} (.clk(a));")
    lines.append(" TAPCELL_ASAP7_75t_SL tap_0 ();")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def test_slvt_share_passes_under_limit(tmp_path):
    (tmp_path / "top.v").write_text(threshold_netlist("lindyhop_acq", {"SL": 10, "L": 40, "R": 50}, slices=6))
    (tmp_path / "slice.v").write_text(threshold_netlist("acq_slice", {"SL": 25, "L": 25, "R": 50}))
    code, output = run_check("slvt_share.py", tmp_path / "top.v", tmp_path / "slice.v")
    assert code == 0, output
    assert "PASS, 22.9% overall" in output


def test_slvt_share_fails_over_limit(tmp_path):
    (tmp_path / "top.v").write_text(threshold_netlist("lindyhop_acq", {"SL": 10, "L": 40, "R": 50}, slices=6))
    (tmp_path / "slice.v").write_text(threshold_netlist("acq_slice", {"SL": 30, "L": 20, "R": 50}))
    code, output = run_check("slvt_share.py", tmp_path / "top.v", tmp_path / "slice.v")
    assert code == 1
    assert "FAIL acq_slice has 30.0% SLVT cells" in output
    assert "FAIL 27.1% of all cells are SLVT" not in output


def test_slvt_share_fails_without_slice_instances(tmp_path):
    (tmp_path / "top.v").write_text(threshold_netlist("lindyhop_acq", {"L": 40, "R": 50}))
    (tmp_path / "slice.v").write_text(threshold_netlist("acq_slice", {"L": 50, "R": 50}))
    code, output = run_check("slvt_share.py", tmp_path / "top.v", tmp_path / "slice.v")
    assert code == 1
    assert "FAIL the top holds no instance of acq_slice" in output


def test_scan_shift_fails_when_gain_follows_the_chain(tmp_path):
    models = [ROOT / "tb" / "frontend_pkg.sv", ROOT / "sim" / "rf_frontend.sv"]
    netlist = scan_block(frontend=True, gain="{ 1'b1, 3'b000, q1, q0 }")
    code, output = run_scan_shift(tmp_path, netlist, models)
    assert code == 1
    assert "FAIL the front-end's gain changed" in output


def test_scan_shift_fails_on_another_gain_in_test(tmp_path):
    models = [ROOT / "tb" / "frontend_pkg.sv", ROOT / "sim" / "rf_frontend.sv"]
    code, output = run_scan_shift(tmp_path, scan_block(frontend=True, gain="6'b000000"), models)
    assert code == 1
    assert "FAIL the front-end's gain reads 000000 at the first edge of the shift, not 100000" in output


def test_scan_shift_fails_without_gain_in_test(tmp_path):
    models = [ROOT / "tb" / "frontend_pkg.sv", ROOT / "sim" / "rf_frontend.sv"]
    code, output = run_scan_shift(tmp_path, scan_block(frontend=True), models, gain_in_test=None)
    assert code == 1
    assert "FAIL no gain in test mode was given" in output
