import re
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases"


def run(*arguments):
    result = subprocess.run(["openroad", "-python", "-exit", "-no_splash", "-no_init",
                             str(ROOT / "scripts/hold_chains.py"), *[str(argument) for argument in arguments]],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def row(output, *labels):
    pattern = r"\s+".join(re.escape(label) for label in labels)
    match = re.search(rf"^  {pattern}\s+(\d+)$", output, re.M)
    assert match, f"no row {labels} in\n{output}"
    return int(match.group(1))


def test_chains_of_a_small_netlist():
    code, output = run(CASES / "hold_chains_good.v")
    assert code == 0, output
    assert "6 hold buffers in 5 chains, longest 2" in output
    assert row(output, "scan input") == 2
    assert row(output, "logic and scan input") == 1
    assert row(output, "flop data input") == 1
    assert row(output, "macro input") == 1
    # hold5 reaches its gate through the repair buffer place1
    assert row(output, "logic", "input port") == 1
    assert row(output, "flop data input", "logic") == 1


def test_buffers_by_the_stage_that_added_them(tmp_path):
    early = tmp_path / "early.v"
    early.write_text(re.sub(r"\bhold([56])\b", r"place\g<1>0", (CASES / "hold_chains_good.v").read_text()))
    code, output = run(CASES / "hold_chains_good.v", "--stage", f"clock tree={early}")
    assert code == 0, output
    assert row(output, "clock tree") == 4
    assert row(output, "final") == 2


def test_unconnected_hold_buffer_fails():
    code, output = run(CASES / "hold_chains_dangling.v")
    assert code == 1
    assert "hold4 drives net to_d_spare with no load" in output


def test_netlist_without_hold_buffers_fails(tmp_path):
    netlist = tmp_path / "no_hold.v"
    netlist.write_text(re.sub(r"\bhold(\d)", r"delay\1", (CASES / "hold_chains_good.v").read_text()))
    code, output = run(netlist)
    assert code == 1
    assert "no hold buffer" in output
