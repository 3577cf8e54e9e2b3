import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

NETLIST = """module jihlava_nfc (clk_core);
 input clk_core;
 DFFHQNx1_ASAP7_75t_L \\u_axi_master.busy$_DFF_P_  (.CLK(clk_core));
 NAND2xp5_ASAP7_75t_R _1234_ (.A(clk_core));
 BUFx2_ASAP7_75t_R hold17 (.A(clk_core));
 BUFx12_ASAP7_75t_L clkbuf_0_clk_core (.A(clk_core));
 fakeram_256x64 \\gen_channel[0].u_page_buffer.g_buffer[0].u_sram.u_macro  (.clk(clk_core));
endmodule
"""


def run(path):
    return subprocess.run([sys.executable, str(ROOT / "scripts/cell_count.py"), str(path)],
                          capture_output=True, text=True)


def test_groups_of_a_small_netlist(tmp_path):
    path = tmp_path / "good.v"
    path.write_text(NETLIST)
    result = run(path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "5 cells, 1 flops" in result.stdout
    for group in ("axi_master", "synthesized logic, flat", "hold buffers", "clock tree", "SRAM macros"):
        assert group in result.stdout


def test_unknown_cell_name_fails(tmp_path):
    path = tmp_path / "bad.v"
    path.write_text(NETLIST.replace("hold17", "mystery17"))
    result = run(path)
    assert result.returncode == 1 and "of no known group" in result.stdout


def test_netlist_without_cells_fails(tmp_path):
    path = tmp_path / "empty.v"
    path.write_text("module jihlava_nfc;\nendmodule\n")
    result = run(path)
    assert result.returncode != 0 and "no cell found" in result.stderr
