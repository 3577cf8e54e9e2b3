import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]


def run_check(def_file):
    result = subprocess.run([sys.executable, str(ROOT / "scripts/check_floorplan.py"), "--def", str(def_file),
                             "--config", str(ROOT / "flow/config.mk"), "--floorplan", str(ROOT / "flow/floorplan.py")],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


@pytest.fixture(scope="module")
def good_def(tmp_path_factory):
    work = tmp_path_factory.mktemp("floorplan")
    path = work / "good.def"
    result = subprocess.run(["openroad", "-python", "-exit", "-no_splash", "-no_init",
                             str(ROOT / "tests/cases/floorplan_case.py"), str(path)], capture_output=True, text=True)
    assert result.returncode == 0 and path.is_file(), (result.stdout + result.stderr)[-3000:]
    return path


def test_planned_floorplan_passes(good_def):
    code, output = run_check(good_def)
    assert code == 0, output
    assert "chains: 16 traced" in output


def test_phy_pin_on_north_edge_fails(good_def, tmp_path):
    text = good_def.read_text()
    height = int(re.search(r"DIEAREA \( 0 0 \) \( \d+ (\d+) \)", text).group(1))
    pin = re.compile(r"(- phy1_tx_valid .*?\+ (?:FIXED|PLACED) \( \d+ )(\d+)", re.S)
    match = pin.search(text)
    assert match
    broken = tmp_path / "phy_pin_north.def"
    broken.write_text(pin.sub(rf"\g<1>{height - int(match.group(2))}", text, count=1))
    code, output = run_check(broken)
    assert code == 1
    assert "port phy1_tx_valid is on the north edge, the plan puts it south" in output


def test_unmirrored_page_buffer_fails(good_def, tmp_path):
    text = good_def.read_text()
    bank = r"(- gen_channel\\\[2\\\]\.u_page_buffer\.g_buffer\\\[{}\\\]\.u_sram\.u_macro fakeram_256x64 \+ (?:FIXED|PLACED) \( \d+ \d+ \) )(\w+)"
    east = re.search(bank.format(1), text)
    assert east
    broken = tmp_path / "unmirrored.def"
    broken.write_text(re.sub(bank.format(0), rf"\g<1>{east.group(2)}", text, count=1))
    code, output = run_check(broken)
    assert code == 1
    assert "channel 2: the page buffer pins do not face each other" in output
