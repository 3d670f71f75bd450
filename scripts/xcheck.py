#!/usr/bin/env python3
# ============================================================================
# xcheck.py : four-state control output check after reset
# ============================================================================
import argparse
import json
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "tests" / "gate"))
import gate_sim  # noqa: E402

TAG = "XCHECK"
BENCHES = {"srp_top": "xcheck_tb", "srp_port": "xcheck_port_tb"}
SELFTEST_SIGNALS = {"srp_top": "ing2_ready", "srp_port": "ing_ready"}
RESET_CYCLES = 16


def rtl_sources():
    design = json.loads((gate_sim.ROOT / "design.json").read_text())
    return [gate_sim.project_path(name) for name in design["files"]]


def netlist_sources(top, netlist, port_netlist):
    gate_sim.require_file(netlist, "netlist")
    sources = [netlist]
    if not re.search(rf"^module {top}\b", netlist.read_text(), re.M):
        raise gate_sim.CheckError(f"{netlist} has no module {top}")
    if top == "srp_top" and not re.search(r"^module srp_port\b", netlist.read_text(), re.M):
        if port_netlist is None:
            raise gate_sim.CheckError("the top netlist has no srp_port, so --port-netlist is needed")
        gate_sim.require_file(port_netlist, "partition netlist")
        sources.append(port_netlist)
    return sources


# ----------------------------------------------------------------------------
# Self-test input
# ----------------------------------------------------------------------------
# The design's module is renamed and wrapped. The wrapper ORs an X into one
# ready, so that it reads X whenever the design drives it low.
def faulty_design(top, netlist, out_dir):
    signal = SELFTEST_SIGNALS[top]
    text = netlist.read_text()
    match = re.search(rf"^module {top}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if match is None:
        raise gate_sim.CheckError(f"no module {top} in {netlist}")
    ports = [name.strip() for name in match.group(1).split(",")]
    declarations = re.findall(r"^\s*((?:input|output)\s*(?:\[[^\]]+\])?\s*([\w\\\[\]]+)\s*;)",
                              match.group(2), re.M)
    if signal not in ports:
        raise gate_sim.CheckError(f"{signal} is not a port of {top}")

    lines = [f"module {top} ({', '.join(ports)});"]
    lines += [f"  {declaration}" for declaration, _ in declarations]
    lines.append(f"  wire inner_{signal};")
    connections = [f".{port}({'inner_' + port if port == signal else port})" for port in ports]
    lines.append(f"  {top}_under_test inner (" + ", ".join(connections) + ");")
    lines.append(f"  assign {signal} = inner_{signal} | 1'bx;")
    lines.append("endmodule")

    renamed = text.replace(match.group(0), match.group(0).replace(f"module {top}", f"module {top}_under_test", 1))
    path = Path(out_dir) / f"{top}_faulty.v"
    path.write_text(renamed + "\n" + "\n".join(lines) + "\n")
    return path


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def simulate(out_dir, name, top, design_sources):
    cells = gate_sim.cell_library(out_dir, design_sources)
    bench = BENCHES[top]
    sources = [gate_sim.GATE_DIR / f"{bench}.sv"] + gate_sim.SRAM_MODELS + [cells] + design_sources
    image = gate_sim.compile_bench(out_dir, name, bench, sources)
    log = gate_sim.run_bench(out_dir, name, image, timeout=900)
    for line in log.splitlines():
        if line.startswith(TAG):
            print(line, flush=True)
    verdicts = [line for line in log.splitlines() if line.startswith((f"{TAG} PASS", f"{TAG} FAIL"))]
    if not verdicts:
        raise gate_sim.CheckError(f"the bench gave no verdict, see {out_dir}/{name}.log")
    return verdicts[-1], log


def main():
    parser = argparse.ArgumentParser(description="Four-state check of control outputs after reset")
    parser.add_argument("--top", choices=sorted(BENCHES), default="srp_top")
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL of design.json")
    parser.add_argument("--netlist", type=Path, help="netlist of the design given by --top")
    parser.add_argument("--port-netlist", type=Path, help="srp_port netlist, when the top netlist lacks it")
    parser.add_argument("--out", type=Path, required=True, help="output folder")
    parser.add_argument("--selftest", action="store_true", help="check a netlist with an X on one ready")
    args = parser.parse_args()

    out_dir = gate_sim.project_path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    try:
        if args.rtl == (args.netlist is not None):
            raise gate_sim.CheckError("give exactly one of --rtl and --netlist")
        if args.rtl:
            if args.selftest:
                raise gate_sim.CheckError("--selftest needs a netlist")
            design_sources = rtl_sources()
        else:
            netlist = gate_sim.project_path(args.netlist)
            port_netlist = gate_sim.project_path(args.port_netlist) if args.port_netlist else None
            design_sources = netlist_sources(args.top, netlist, port_netlist)

        if args.selftest:
            signal = SELFTEST_SIGNALS[args.top]
            design_sources[0] = faulty_design(args.top, design_sources[0], out_dir)
            verdict, log = simulate(out_dir, "xcheck_selftest", args.top, design_sources)
            # The wrapped ready is unknown from the first checked cycle, while
            # reset holds every ready low, unlike an unknown of the design's own.
            flagged = re.search(rf"^{TAG}: {signal}\s+unknown in \d+ cycles, from cycle (\d+)", log, re.M)
            if verdict.startswith(f"{TAG} FAIL") and flagged and int(flagged.group(1)) <= RESET_CYCLES:
                print(f"{TAG} SELFTEST PASS: the check failed and named {signal} from cycle {flagged.group(1)}")
                return 0
            gate_sim.verdict_fail(f"{TAG} SELFTEST", f"an X on {signal} was not reported")

        verdict, _ = simulate(out_dir, "xcheck", args.top, design_sources)
    except gate_sim.CheckError as error:
        gate_sim.verdict_fail(TAG, str(error))
    return 0 if verdict.startswith(f"{TAG} PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
