import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/hold_estimate"


def run(*arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts/hold_estimate.py"), *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_differences_by_corner():
    code, output = run(CASES / "estimate.csv", CASES / "extracted.csv")
    assert code == 0, output
    assert "fast: 3 endpoints in both files, 2 estimated under 20 ps" in output
    assert "under 20 ps: extracted minus estimate at 1% -2.0" in output
    assert "slow: 1 endpoints in both files, 0 estimated under 20 ps" in output


def test_unparsed_slack_fails(tmp_path):
    broken = tmp_path / "broken.csv"
    broken.write_text((CASES / "extracted.csv").read_text().replace("13.00", "n/a"))
    code, output = run(CASES / "estimate.csv", broken)
    assert code == 1
    assert "slack 'n/a' is no number" in output


def test_disjoint_files_fail(tmp_path):
    other = tmp_path / "other.csv"
    other.write_text("corner,pin,slack_ps\nfast,z/D,1.0\n")
    code, output = run(CASES / "estimate.csv", other)
    assert code == 1
    assert "no endpoint at fast is in both files" in output


def test_missing_header_fails(tmp_path):
    bare = tmp_path / "bare.csv"
    bare.write_text("fast,a/D,1.0\n")
    code, output = run(bare, CASES / "extracted.csv")
    assert code == 1
    assert "not corner,pin,slack_ps" in output
