import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

STAT = """19. Printing statistics.

=== ahb_regs$jihlava_nfc.u_ahb_regs ===

        +----------Local Count, excluding submodules.
        |        +-Local Area, excluding submodules.
        |        |
       28        - ports
        5    1.000 cells
        3    0.500   AND2x2_ASAP7_75t_R
        2    0.500   DFFHQNx1_ASAP7_75t_L

=== operation_queue$jihlava_nfc.gen_channel[0].u_operation_queue ===

       10        - ports
        1        - submodules
        1        -   crossing_fifo$jihlava_nfc.gen_channel[0].u_operation_queue.u_fifo

=== crossing_fifo$jihlava_nfc.gen_channel[0].u_operation_queue.u_fifo ===

        4    1.000 cells
        1    0.250   DFFHQNx1_ASAP7_75t_L
        3    0.750   OR2x2_ASAP7_75t_R

=== jihlava_nfc ===

        2    0.100 cells
        2    0.100   BUFx2_ASAP7_75t_L
        2        - submodules
        1        -   ahb_regs$jihlava_nfc.u_ahb_regs
        1        -   operation_queue$jihlava_nfc.gen_channel[0].u_operation_queue

=== design hierarchy ===

       11    2.100 jihlava_nfc
        5    1.000 ahb_regs$jihlava_nfc.u_ahb_regs
"""


def run(tmp_path, text):
    path = tmp_path / "synth_stat.txt"
    path.write_text(text)
    return subprocess.run([sys.executable, str(ROOT / "scripts/unit_stat.py"), str(path)],
                          capture_output=True, text=True)


def test_sums_cells_and_flops_by_unit(tmp_path):
    result = run(tmp_path, STAT)
    assert result.returncode == 0, result.stdout + result.stderr
    rows = {line.split()[0]: line.split()[-3:] for line in result.stdout.splitlines()[1:]}
    assert rows["ahb_regs"] == ["5", "2", "0"]
    assert rows["operation_queue"] == ["4", "1", "0"]
    assert rows["total"] == ["11", "3", "0"]


def test_fails_when_the_units_miss_the_hierarchy_total(tmp_path):
    result = run(tmp_path, STAT.replace("       11    2.100 jihlava_nfc", "       12    2.100 jihlava_nfc"))
    assert result.returncode != 0
    assert "hierarchy total is 12" in result.stderr


def test_fails_on_a_module_of_no_unit(tmp_path):
    result = run(tmp_path, STAT.replace("jihlava_nfc.u_ahb_regs ===", "jihlava_nfc.u_stranger ==="))
    assert result.returncode != 0
    assert "belongs to no unit" in result.stderr


def test_fails_without_statistics(tmp_path):
    result = run(tmp_path, "nothing here\n")
    assert result.returncode != 0
