# ============================================================================
# gate_sim.py : Icarus build and run steps for the gate-level checks
# ============================================================================
import gzip
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
GATE_DIR = ROOT / "tests" / "gate"

SRAM_MODELS = [
    ROOT / "tb" / "sram_fault_pkg.sv",
    ROOT / "tb" / "models" / "fakeram_256x64.v",
    ROOT / "tb" / "models" / "fakeram_256x128.v",
]

LIBERTY_FILES = [
    "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
]

KIT_MODEL_FILES = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]

PHYSICAL_CELL = re.compile(r"(TAPCELL|FILLER|DECAP)")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CELL_USE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(", re.M)


class CheckError(Exception):
    pass


def verdict_fail(tag, message):
    print(f"{tag} FAIL: {message}", flush=True)
    sys.exit(1)


def project_path(name):
    path = Path(name)
    return path if path.is_absolute() else ROOT / path


def require_file(path, what):
    if not Path(path).is_file():
        raise CheckError(f"{what} not found: {path}")


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the ASAP7 cell data cannot be found")
    return Path(flow_home) / "platforms" / "asap7"


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------
# Each cell's inputs, output functions and whether it holds state, by base
# name. The RVT typical files serve every threshold, since the LVT and SLVT
# cells have the same functions.
def read_liberty():
    cells = {}
    lib_dir = platform_dir() / "lib" / "NLDM"
    for name in LIBERTY_FILES:
        path = lib_dir / name
        require_file(path, "ASAP7 Liberty file")
        opener = gzip.open if name.endswith(".gz") else open
        depth = 0
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                if depth == 1:
                    match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                    if match:
                        cell = {"inputs": [], "outputs": {}, "sequential": False}
                        cells[CELL_SUFFIX.sub("", match.group(1))] = cell
                elif depth == 2 and cell is not None:
                    match = re.match(r"\s*(pin|ff|latch|statetable)\s*\(\s*\"?(\w*)", line)
                    if match and match.group(1) == "pin":
                        pin = match.group(2)
                    elif match:
                        cell["sequential"] = True
                elif depth == 3 and pin is not None:
                    direction = re.match(r"\s*direction\s*:\s*(\w+)", line)
                    function = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                    if direction and direction.group(1) == "input":
                        cell["inputs"].append(pin)
                    elif direction and direction.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    elif function and pin in cell["outputs"]:
                        cell["outputs"][pin] = function.group(1)
                depth += line.count("{") - line.count("}")
                if depth < 3:
                    pin = None
    return cells


def verilog_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(\w+)'", r"(~\1)", expression)
    return re.sub(r"\b([01])\b", r"1'b\1", expression)


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit's models carry timing gates and a UDP network in every flip-flop,
# which makes Icarus slow on a full netlist. Each cell that the netlists use
# gets a lean four-state model instead: the Liberty function for logic, and
# small UDPs for flip-flops, latches and clock gates. A sequential cell
# without a lean model keeps the kit's text. Flip-flop and latch outputs get
# 10 ps, because zero-delay flops behind a clock buffer or gate would
# otherwise take the new value of a flop on an earlier clock branch.
PRIMITIVES = """
primitive gate_dff_rise (q, clk, d);
  output q;
  reg q;
  input clk, d;
  table
    (01) 0 : ? : 0;
    (01) 1 : ? : 1;
    (0x) 0 : 0 : 0;
    (0x) 1 : 1 : 1;
    (x1) 0 : 0 : 0;
    (x1) 1 : 1 : 1;
    (?0) ? : ? : -;
    (1x) ? : ? : -;
    ?    * : ? : -;
  endtable
endprimitive

primitive gate_latch (q, open, d);
  output q;
  reg q;
  input open, d;
  table
    1 0 : ? : 0;
    1 1 : ? : 1;
    0 ? : ? : -;
    x 0 : 0 : 0;
    x 1 : 1 : 1;
  endtable
endprimitive
"""

LEAN_SEQUENTIAL = [
    (re.compile(r"DFFHQNx\d+$"), """
  output QN;
  input D, CLK;
  wire q;
  gate_dff_rise #(0.01) state (q, CLK, D);
  not (QN, q);"""),
    (re.compile(r"SDFHx\d+$"), """
  output QN;
  input D, SE, SI, CLK;
  wire q;
  wire d = SE ? SI : D;
  gate_dff_rise #(0.01) state (q, CLK, d);
  not (QN, q);"""),
    (re.compile(r"DLLx\d+$"), """
  output Q;
  input D, CLK;
  gate_latch #(0.01) state (Q, ~CLK, D);"""),
    (re.compile(r"DHLx\d+$"), """
  output Q;
  input D, CLK;
  gate_latch #(0.01) state (Q, CLK, D);"""),
    (re.compile(r"ICGx\w+$"), """
  output GCLK;
  input ENA, SE, CLK;
  wire open;
  gate_latch #(0.01) state (open, ~CLK, ENA | SE);
  and (GCLK, CLK, open);"""),
]


def used_cells(netlists):
    names = set()
    for path in netlists:
        names.update(CELL_USE.findall(Path(path).read_text()))
    return sorted(names)


def kit_modules():
    model_dir = platform_dir() / "verilog" / "stdcell"
    primitives = {}
    modules = {}
    for name in KIT_MODEL_FILES:
        require_file(model_dir / name, "ASAP7 cell model")
        text = (model_dir / name).read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\n", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule\n", text, re.M | re.S):
            modules[CELL_SUFFIX.sub("", match.group(1))] = match.group(0)
    return "\n".join(primitives.values()), modules


def cell_library(out_dir, netlists):
    liberty = read_liberty()
    kit_primitives, kit_text = None, None
    text = ["`timescale 1ns / 1ps", PRIMITIVES]
    fallback = []
    for cell in used_cells(netlists):
        base = CELL_SUFFIX.sub("", cell)
        if PHYSICAL_CELL.match(base):
            text.append(f"module {cell} ();\nendmodule\n")
            continue
        if base not in liberty:
            raise CheckError(f"cell {cell} is not in the ASAP7 Liberty files")
        inputs = liberty[base]["inputs"]
        outputs = liberty[base]["outputs"]
        sequential = liberty[base]["sequential"]
        lean = next((body for pattern, body in LEAN_SEQUENTIAL if pattern.match(base)), None)
        if sequential and lean is not None:
            ports = list(outputs) + inputs
            text.append(f"module {cell} ({', '.join(ports)});{lean}\nendmodule\n")
        elif sequential:
            if kit_text is None:
                kit_primitives, kit_text = kit_modules()
            if base not in kit_text:
                raise CheckError(f"sequential cell {cell} has neither a lean nor a kit model")
            fallback.append(kit_text[base].replace(f"{base}_ASAP7_75t_R", cell, 1))
        else:
            ports = list(outputs) + inputs
            lines = [f"module {cell} ({', '.join(ports)});"]
            if inputs:
                lines.append(f"  input {', '.join(inputs)};")
            for output, function in outputs.items():
                if function is None:
                    raise CheckError(f"output {output} of {cell} has no Liberty function")
                lines.append(f"  output {output};")
                lines.append(f"  assign {output} = {verilog_expression(function)};")
            lines.append("endmodule\n")
            text.append("\n".join(lines))
    if fallback:
        text.append("`timescale 1ns / 10ps")
        text.append(kit_primitives)
        text += fallback
    path = Path(out_dir) / "asap7_cells.v"
    path.write_text("\n".join(text) + "\n")
    return path


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
def run_logged(command, log_path, timeout):
    started = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join(str(part) for part in command) + "\n")
        log.flush()
        try:
            result = subprocess.run([str(part) for part in command], cwd=ROOT, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"time-out after {timeout} s, see {log_path}")
    print(f"{Path(log_path).name}: {time.monotonic() - started:.0f} s", flush=True)
    return result.returncode, Path(log_path).read_text()


def compile_bench(out_dir, name, top, sources, defines=(), timeout=600):
    image = Path(out_dir) / f"{name}.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-o", image, "-s", top, "-I", GATE_DIR]
    command += [f"-D{define}" for define in defines]
    command += sources
    log_path = Path(out_dir) / f"{name}_compile.log"
    code, text = run_logged(command, log_path, timeout)
    if code != 0 or not image.is_file():
        errors = [line for line in text.splitlines()[1:]
                  if "error" in line.lower() or "sorry: Subroutine" in line or "syntax" in line]
        shown = "\n".join(list(dict.fromkeys(errors))[:12])
        raise CheckError(f"compile error in {name}, see {log_path}\n{shown}")
    return image


def run_bench(out_dir, name, image, plusargs=(), timeout=1800):
    log_path = Path(out_dir) / f"{name}.log"
    code, text = run_logged(["vvp", "-n", image] + list(plusargs), log_path, timeout)
    if code != 0:
        raise CheckError(f"simulator exited with {code}, see {log_path}")
    return text
