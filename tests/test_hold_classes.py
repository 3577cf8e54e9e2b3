import csv
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/hold_classes"


def copy_cases(work):
    shutil.copytree(CASES, work)
    return work


def run(work, *extra):
    arguments = [sys.executable, str(ROOT / "scripts/hold_classes.py"), "--repair", str(work / "repair.csv"),
                 "--latency", str(work / "latency_fast.csv"), "--latency", str(work / "latency_slow.csv"),
                 "--chains", str(work / "chains.csv"), *extra]
    for trace in ("func_fast.csv", "func_slow.csv", "shift.csv"):
        arguments += ["--trace", str(work / trace)]
    result = subprocess.run(arguments, capture_output=True, text=True)
    return result.returncode, result.stdout


def row(output, label):
    """Buffers, shift-bound, needed, unbuffered, four slack medians and four repair counts of a class."""
    match = re.search(rf"^  {re.escape(label)}((?:\s+-?[\d.]+|\s+-){{12}})$", output, re.M)
    assert match, f"no row {label} in\n{output}"
    return tuple(match.group(1).split())


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


def test_classes_of_a_small_design(tmp_path):
    work = copy_cases(tmp_path / "good")
    code, output = run(work, "--csv", str(tmp_path / "buffers.csv"))
    assert code == 0, output
    assert row(output, "func clk_core -> clk_h, D, crossing FIFO entry") == \
        ("2", "0", "0", "10.0", "30.0", "60.0", "80.0", "120.0", "2", "0", "0", "0")
    # The shift path at FF is worse than the functional one, and misses without its buffer
    assert row(output, "func clk_h -> clk_h, SI, scan hop")[:4] == ("1", "1", "1", "-7.0")
    assert row(output, "shift scan_clk -> scan_clk, D, input port")[:8] == \
        ("1", "1", "1", "-3.0", "-", "-", "6.0", "30.0")
    assert row(output, "none - -> -, SE, untimed") == ("1", "0", "0", "-", "-", "-", "-", "-", "1", "0", "0", "0")
    assert row(output, "func clk_q -> clk_q, clock gate enable, other")[0] == "1"
    assert row(output, "func clk_core -> clk_core, macro input, other")[0] == "1"
    assert row(output, "hold loop")[0] == "1"
    assert row(output, "ECO")[:3] == ("1", "1", "1")
    assert row(output, "total") == ("10", "2", "3", "10.0", "27.5", "55.0", "60.0", "90.0", "3", "2", "1", "4")
    assert "the capture register sits later for 2 of 2 buffers with both registers timed, median 40.0 ps" in output
    assert "40 to 60: 2" in output
    assert re.search(r"u_ahb\.timing -> gen_channel\[\*\]\.u_cg\.wait\s+1\s+25\.0\s+7\.0\s+15\.0", output)
    rows = {line["buffer"]: line for line in csv.DictReader(open(tmp_path / "buffers.csv"))}
    assert rows["hold7"]["repair_slack_ps"] == "15.00"
    assert rows["hold3"]["still_needed"] == "1"


def test_missing_csv_fails(tmp_path):
    work = copy_cases(tmp_path / "missing")
    os.remove(work / "func_slow.csv")
    code, output = run(work)
    assert code == 1
    assert "cannot read" in output and "func_slow.csv" in output


def test_malformed_csv_fails(tmp_path):
    work = copy_cases(tmp_path / "malformed")
    edit(work / "shift.csv", "hold_delay_ps,hold_buffers", "hold_delay_ps")
    code, output = run(work)
    assert code == 1
    assert "shift.csv:2: the header is not" in output


def test_buffer_missing_from_a_csv_fails(tmp_path):
    work = copy_cases(tmp_path / "short")
    lines = (work / "shift.csv").read_text().splitlines(keepends=True)
    (work / "shift.csv").write_text("".join(line for line in lines if not line.startswith("hold5,slow,")))
    code, output = run(work)
    assert code == 1
    assert "1 hold buffers are missing from" in output and "(shift at SS), the first hold5" in output


def test_unparsed_line_fails(tmp_path):
    work = copy_cases(tmp_path / "unparsed")
    edit(work / "func_fast.csv", "hold6,fast,40.00,", "hold6,fast,40 ps,")
    code, output = run(work)
    assert code == 1
    assert "func_fast.csv:8: cannot parse '40 ps' as a number" in output


def test_trace_with_free_scan_enable_fails(tmp_path):
    work = copy_cases(tmp_path / "free")
    edit(work / "func_slow.csv", "scan_free=0", "scan_free=1")
    code, output = run(work)
    assert code == 1
    assert "the scan enable was left free" in output


def test_repair_view_on_extracted_wires_fails(tmp_path):
    work = copy_cases(tmp_path / "extracted")
    edit(work / "repair.csv", "spef= ", "spef=6_final.spef ")
    code, output = run(work)
    assert code == 1
    assert "not a repair view of the tree stage" in output


def test_repair_view_with_the_enable_held_is_named(tmp_path):
    work = copy_cases(tmp_path / "held")
    edit(work / "repair.csv", "scan_free=1", "scan_free=0")
    code, output = run(work)
    assert code == 0, output
    assert "both corners loaded, the func SDC with the scan enable held" in output


@pytest.mark.parametrize("settings, message", [
    ({"TRACE_MODE": "scan"}, "TRACE_MODE must be func or shift, not 'scan'"),
    ({"TRACE_STRIP": "yes"}, "TRACE_STRIP must be 0 or 1, not 'yes'"),
    ({"TRACE_MODE": "shift", "TRACE_SCAN_FREE": "1"}, "TRACE_SCAN_FREE applies to the func mode only"),
    ({"TRACE_DB": "missing.odb"}, "cannot read"),
])
def test_trace_script_refuses_bad_settings(tmp_path, settings, message):
    openroad = shutil.which("openroad")
    assert openroad, "openroad is not on the path"
    environment = dict(os.environ, TRACE_MODE="func", TRACE_DB="6_final.odb", TRACE_CSV=str(tmp_path / "trace.csv"),
                       CORNERS="fast", RESULTS_DIR=str(tmp_path))
    environment.update(settings)
    result = subprocess.run([openroad, "-exit", "-no_init", "-no_splash", str(ROOT / "scripts/hold_trace.tcl")],
                            capture_output=True, text=True, env=environment, timeout=60)
    assert result.returncode == 1
    assert message in result.stdout
