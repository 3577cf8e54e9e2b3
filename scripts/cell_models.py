import os
import re
import sys
from pathlib import Path

PROJECT_MODELS = Path(__file__).resolve().parents[1] / "tb/models"
KEYWORDS = set("""module endmodule input output inout wire reg logic bit int integer genvar assign
    supply0 supply1 localparam parameter typedef import export function task automatic static void
    if else case casez casex unique unique0 priority return begin end for foreach while repeat
    always always_ff always_comb always_latch initial assert assume cover property sequence default
    not and or nand nor xor xnor buf bufif0 bufif1 notif0 notif1""".split())


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def flow_home():
    home = os.environ.get("FLOW_HOME")
    if not home or not Path(home, "platforms/asap7").is_dir():
        fail("FLOW_HOME does not point at an ORFS flow with the asap7 platform")
    return Path(home)


def defined_modules(text):
    return set(re.findall(r"^\s*(?:module|primitive)\s+([A-Za-z_]\w*)", text, re.M))


def instantiated_modules(text):
    found = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(?:\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M | re.S))
    return found - KEYWORDS


def cell_models(netlist_text, work):
    """Write the kit's RVT models once per threshold voltage that the netlist uses.

    The kit ships RVT models only, so the LVT and SLVT copies rename the
    modules. Flop outputs get 10 ps of delay because the models have none, and
    a zero-delay flop behind a longer clock branch would take its neighbor's
    new value during shift.
    """
    stdcell = flow_home() / "platforms/asap7/verilog/stdcell"
    sources = sorted(p for p in stdcell.glob("*.v") if p.name != "dff.v")
    if not sources:
        fail(f"no cell models in {stdcell}")
    text = "\n".join(p.read_text() for p in sources)
    primitive_pattern = re.compile(r"^\s*primitive\b.*?^\s*endprimitive\b", re.M | re.S)
    primitives = {}
    for match in primitive_pattern.finditer(text):
        name = re.search(r"primitive\s+(\w+)", match.group(0)).group(1)
        primitives.setdefault(name, match.group(0))
    cells = primitive_pattern.sub("", text)
    cells = re.sub(r"\bbuf\s*\((QN?),\s*(int_fwire_IQN?)\)", r"buf #0.01 (\1, \2)", cells)

    work.mkdir(parents=True, exist_ok=True)
    files = [work / "primitives.v"]
    files[0].write_text("`timescale 1ns/10ps\n" + "\n".join(primitives.values()) + "\n")
    thresholds = {"R"} | set(re.findall(r"\b\w+_ASAP7_75t_([A-Z]+)\b", netlist_text))
    for vt in sorted(thresholds):
        path = work / f"cells_{vt}.v"
        path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", cells))
        files.append(path)
    return files


def macro_models(design_text, known, extra_models, work, allow_stub=True):
    """Find a model for every module that the design uses and nothing defines.

    Models given on the command line come first, then the project's own in
    tb/models, then the kit's. The kit's empty stubs drive nothing, so a check
    that reads macro outputs refuses them. Icarus cannot parse the edge paths
    in the kit's specify blocks, so its models are copied without them.
    """
    missing = instantiated_modules(design_text) - known
    files = []
    for model in list(extra_models) + sorted(PROJECT_MODELS.glob("*.*v")):
        path = Path(model)
        if not path.is_file():
            fail(f"model {model} does not exist")
        names = defined_modules(path.read_text())
        if names & missing:
            files.append(path)
            missing -= names
    kit = flow_home() / "platforms/asap7/verilog"
    for name in sorted(missing):
        for suffix in (".v", ".sv"):
            path = kit / f"{name}{suffix}"
            if path.is_file():
                text = path.read_text()
                if not allow_stub and "blackbox" in text:
                    fail(f"{path} is an empty stub: give the model of {name} with --model")
                work.mkdir(parents=True, exist_ok=True)
                copy = work / path.name
                copy.write_text(re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.M | re.S))
                files.append(copy)
                break
        else:
            fail(f"no model for module {name}")
    return files


def netlist_ports(text, top):
    match = re.search(rf"^\s*module\s+{top}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        fail(f"netlist has no module {top}")
    ports = []
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 match.group(1), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports.append((direction, name.strip(), width))
    if not ports:
        fail(f"cannot read the ports of {top}")
    return ports
