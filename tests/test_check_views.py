import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests/cases/views"
CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")


def run_check(tmp_path, **replaced):
    files = {kind: CASE / f"jihlava_nfc.{kind}" for kind in ("v", "lef", "lib", "sdc")}
    for kind, (old, new) in replaced.items():
        text = files[kind].read_text()
        assert old in text
        files[kind] = tmp_path / f"damaged.{kind}"
        files[kind].write_text(text.replace(old, new, 1))
    result = subprocess.run([sys.executable, str(ROOT / "scripts/check_views.py"),
                             "--netlist", str(files["v"]), "--lef", str(files["lef"]), "--liberty", str(files["lib"]),
                             "--sdc", str(files["sdc"]),
                             "--cells", str(CELLS / "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"),
                             "--cells", str(CELLS / "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"),
                             "--work", str(tmp_path / "work")], capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def test_matching_views_pass(tmp_path):
    code, output = run_check(tmp_path)
    assert code == 0, output
    assert "jihlava_nfc.lib: 6 pins, 6 ports" in output
    assert "jihlava_nfc.sdc: loads on jihlava_nfc.v with 1 clocks and no message" in output


def test_missing_lef_pin_fails(tmp_path):
    code, output = run_check(tmp_path, lef=("PIN codec_flush\n", "PIN codec_flushed\n"))
    assert code == 1
    assert "MISS: damaged.lef: no pin for port codec_flush" in output


def test_liberty_direction_fails(tmp_path):
    code, output = run_check(tmp_path, lib=('pin("codec_flush") {\n      direction : output;',
                                            'pin("codec_flush") {\n      direction : input;'))
    assert code == 1
    assert "MISS: damaged.lib: pin codec_flush is input, the netlist's port is output" in output


def test_unknown_sdc_port_fails(tmp_path):
    code, output = run_check(tmp_path, sdc=("[get_ports {codec_rx_data[1]}]", "[get_ports {codec_rx_valid}]"))
    assert code == 1
    assert "MISS: damaged.sdc:" in output and "codec_rx_valid" in output


def test_unknown_reference_pin_fails(tmp_path):
    code, output = run_check(tmp_path, sdc=("[get_pins {data_flop_0/CLK}]", "[get_pins {data_flop_2/CLK}]"))
    assert code == 1
    assert "data_flop_2/CLK" in output
