import csv
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SDC = ROOT / "constraints/jihlava_nfc_func.sdc"


def session_log(clk_h_sinks, last_line="SESSION DONE"):
    lines = ["PARASITICS spef", "UNIT 1e-12", "TREE 4", "MACROS fakeram_256x64 fakeram7_64x256",
             "SINK clk_core u_core_a/CLK SDFHx1_ASAP7_75t_L 3.40e-10",
             "SINK clk_core u_core_b/CLK SDFHx1_ASAP7_75t_L 3.30e-10",
             "SINK clk_core u_macro/clk fakeram_256x64 3.15e-10",
             "SINK clk_q u_q_a/CLK SDFHx1_ASAP7_75t_L 3.75e-10",
             "CROSS clk_core clk_h u_core_a/CLK u_h_0/D",
             "CROSS clk_q clk_core u_q_a/CLK u_core_b/D",
             "SLACK clk_core clk_core max 25", "SLACK clk_core clk_core min 12",
             "SLEWS 0"]
    for index, arrival in enumerate(clk_h_sinks):
        lines.append(f"SINK clk_h u_h_{index}/CLK SDFHx1_ASAP7_75t_L {arrival * 1e-12:.4e}")
    return "\n".join(lines + [last_line]) + "\n"


def run_report(work, clk_h_sinks, last_line="SESSION DONE"):
    work.mkdir(exist_ok=True)
    for corner in ("slow", "fast"):
        (work / f"func_{corner}.log").write_text(session_log(clk_h_sinks, last_line))
    result = subprocess.run([sys.executable, str(ROOT / "scripts/clock_report.py"), "--logs", "--work", str(work),
                             "--sdc", f"func={SDC}", "--csv", str(work / "clocks.csv")],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def test_sinks_inside_windows_pass(tmp_path):
    code, output = run_report(tmp_path / "good", [380, 390, 400])
    assert code == 0, output
    assert "clk_core: 3 sinks (1 macros), 315 to 340 ps (window 300 to 350), mean 328 ps" in output
    rows = list(csv.DictReader(open(tmp_path / "good/clocks.csv")))
    assert [(row["corner"], row["clock"]) for row in rows][:3] == [("slow", "clk_core"), ("slow", "clk_h"),
                                                                  ("slow", "clk_q")]
    assert rows[1]["crossing_skew_ps"] == "40.0" and rows[1]["crossing_end"] == "u_h_0"


def test_late_sink_fails_with_mean_inside(tmp_path):
    # The mean is 390 ps, inside the window, and one sink is late.
    code, output = run_report(tmp_path / "late", [372, 372, 372, 445])
    assert code == 1
    assert "MISS: clk_h latest sink 445 ps over 420 ps (u_h_3)" in output


def test_cut_session_fails(tmp_path):
    code, output = run_report(tmp_path / "cut", [380, 390], last_line="")
    assert code == 1
    assert "ends before the session's last line" in output
