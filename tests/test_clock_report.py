import csv
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SDC = ROOT / "constraints/jihlava_nfc_func.sdc"
CASE = ROOT / "tests/cases/clock_report"


def session_log(clk_h_sinks=None, case="session.log", last_line="SESSION DONE"):
    lines = (CASE / case).read_text().splitlines()
    if clk_h_sinks is not None:
        lines = [line for line in lines if not line.startswith("SINK clk_h ")]
        for index, arrival in enumerate(clk_h_sinks):
            lines.insert(-2, f"SINK clk_h u_h_{index}/CLK SDFHx1_ASAP7_75t_L {arrival * 1e-12:.4e}")
    lines = [line for line in lines if line != "SESSION DONE"]
    return "\n".join(lines + [last_line]) + "\n"


def run_report(work, log_text):
    work.mkdir(exist_ok=True)
    for corner in ("slow", "fast"):
        (work / f"func_{corner}.log").write_text(log_text)
    result = subprocess.run([sys.executable, str(ROOT / "scripts/clock_report.py"), "--logs", "--work", str(work),
                             "--sdc", f"func={SDC}", "--csv", str(work / "clocks.csv")],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def test_sinks_inside_windows_pass(tmp_path):
    code, output = run_report(tmp_path / "good", session_log([380, 390, 400]))
    assert code == 0, output
    assert "clk_core: 3 sinks (1 macros), 315 to 340 ps (window 300 to 350), mean 328 ps" in output
    rows = list(csv.DictReader(open(tmp_path / "good/clocks.csv")))
    assert [(row["corner"], row["clock"]) for row in rows][:3] == [("slow", "clk_core"), ("slow", "clk_h"),
                                                                  ("slow", "clk_q")]
    assert rows[1]["crossing_skew_ps"] == "40.0" and rows[1]["crossing_end"] == "u_h_0"


def test_pairs_name_their_worst_path(tmp_path):
    code, output = run_report(tmp_path / "pairs", session_log())
    assert code == 0, output
    assert "hold clk_core to clk_core: 15.9 ps (hold, clk_div_sync to u_core_b/D)" in output
    assert "hold clk_q to clk_core: 86.0 ps (hold+macro, u_q_a/QN to u_macro/wd_in[60])" in output
    assert "setup clk_q to clk_q: 827.6 ps (recovery+path_delay, rst_q_n to u_q_sync/RESETN)" in output
    assert "setup clk_h to clk_q: no paths" in output


def test_negative_hold_names_its_path(tmp_path):
    log_text = session_log().replace("SLACK clk_h clk_h min 24.257874 hold", "SLACK clk_h clk_h min -2.5 hold")
    code, output = run_report(tmp_path / "negative", log_text)
    assert code == 1
    assert "MISS: func fast: hold slack -2.5 ps from clk_h to clk_h (hold, u_h_1/QN to u_h_2/SI)" in output


def test_late_sink_fails_with_mean_inside(tmp_path):
    # The mean is 390 ps, inside the window, and one sink is late.
    code, output = run_report(tmp_path / "late", session_log([372, 372, 372, 445]))
    assert code == 1
    assert "MISS: clk_h latest sink 445 ps over 420 ps (u_h_3)" in output


def test_slack_without_path_fails(tmp_path):
    # A figure and no path, the form of run full-8's report.
    code, output = run_report(tmp_path / "pathless", session_log(case="slack_without_path.log"))
    assert code == 1
    assert "FAIL: cannot parse 'SLACK clk_core clk_core min 1.01491'" in output


def test_missing_pair_fails(tmp_path):
    code, output = run_report(tmp_path / "missing", session_log(case="missing_pair.log"))
    assert code == 1
    assert "gives no min slack from clk_q to clk_h" in output


def test_cut_session_fails(tmp_path):
    code, output = run_report(tmp_path / "cut", session_log([380, 390], last_line=""))
    assert code == 1
    assert "ends before the session's last line" in output


def test_non_worst_start_over_limit_fails(tmp_path):
    # u_h_2 (400 ps) takes data from u_core_a (340 ps) and u_core_c (312 ps).
    # Its worst path starts at u_core_a, so one path per endpoint sees 60 ps.
    every_start = session_log(case="several_starts.log")
    worst_start = every_start.replace("CROSS clk_core clk_h u_core_c/CLK u_h_2/D\n", "")
    code, output = run_report(tmp_path / "worst", worst_start)
    assert code == 0, output
    assert ("clk_core and clk_h: worst crossing skew 60 ps (u_core_a to u_h_2), 0 of 2 register pairs over 80 ps "
            "(2 from clk_core, 0 from clk_h)") in output

    code, output = run_report(tmp_path / "every", every_start)
    assert code == 1
    assert "  u_core_c to u_h_2 88 ps" in output
    assert ("MISS: func slow: crossing skew 88 ps between clk_core and clk_h (u_core_c to u_h_2), "
            "1 of 3 pairs over 80 ps") in output
    assert "clk_core and clk_q: worst crossing skew -50 ps (u_q_b to u_core_b), 0 of 2 register pairs" in output
    rows = list(csv.DictReader(open(tmp_path / "every/clocks.csv")))
    assert (rows[1]["crossing_pairs"], rows[1]["crossing_over"], rows[1]["crossing_start"]) == ("3", "1", "u_core_c")
