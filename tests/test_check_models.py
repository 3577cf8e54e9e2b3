import gzip
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests/cases/models"


def run_check(tmp_path, model, model_min):
    result = subprocess.run([sys.executable, str(ROOT / "scripts/check_models.py"),
                             "--netlist", str(CASE / "jihlava_nfc_ports.v"),
                             "--model", f"slow={model}", "--model-min", f"slow={model_min}",
                             "--flat", f"slow={CASE / 'full8_flat_slow.txt'}",
                             "--work", str(tmp_path / "work")], capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def damaged(tmp_path, old_pattern, new):
    """The full-8 models with one edit made to both"""
    paths = []
    for name in ("full8_slow", "full8_slow_min"):
        text = gzip.decompress((CASE / f"{name}.lib.gz").read_bytes()).decode()
        changed, count = re.subn(old_pattern, new, text, count=1, flags=re.S)
        assert count == 1
        paths.append(tmp_path / f"damaged_{name}.lib")
        paths[-1].write_text(changed)
    return paths


def test_full8_models_pass(tmp_path):
    code, output = run_check(tmp_path, CASE / "full8_slow.lib.gz", CASE / "full8_slow_min.lib.gz")
    assert code == 0, output
    assert "slow: 2516 port checks compared, 0 misses" in output
    assert output.rstrip().endswith("PASS")


def test_release_1_1_models_fail(tmp_path):
    # Release 1.1 gives one model a corner, with arcs only for the clk_core ports.
    model = CASE / "release11_slow.lib.gz"
    code, output = run_check(tmp_path, model, model)
    assert code == 1
    assert "MISS slow ahb_hrdata[0] setup: no arc in the model" in output
    # Its clk_core ports read up to tens of ps better than flat timing, since
    # write_timing_model leaves the derates out.
    assert re.search(r"codec_tx_data\s+hold\s+64\s+[\d.]+\s+[\d.]+\s+\+[1-9]", output)
    assert output.rstrip().endswith("FAIL")


def test_shifted_setup_arc_fails(tmp_path):
    model, model_min = damaged(tmp_path,
                    r'(pin\("m_axi_rdata\[7\]"\).*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")[-\d.]+',
                    r'\g<1>1500.0')
    code, output = run_check(tmp_path, model, model_min)
    assert code == 1
    assert "MISS slow m_axi_rdata[7] setup" in output


def test_missing_arc_fails(tmp_path):
    model, model_min = damaged(tmp_path,
                    r'(pin\("phy2_tx_data\[3\]"\) \{\n      direction : output;\n      capacitance : [\d.]+;\n)'
                    r'      timing\(\) \{.*?\n      \}\n', r'\g<1>')
    code, output = run_check(tmp_path, model, model_min)
    assert code == 1
    assert "MISS slow phy2_tx_data[3] setup: no arc in the model" in output


def test_model_that_does_not_load_fails(tmp_path):
    model, model_min = damaged(tmp_path, r'cell \("jihlava_nfc"\) \{', 'cell ("jihlava_nfc") {{')
    code, output = run_check(tmp_path, model, model_min)
    assert code == 1
    assert "FAIL" in output
