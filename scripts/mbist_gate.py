#!/usr/bin/env python3
# ============================================================================
# mbist_gate.py : March C- memory test on a netlist
# ============================================================================
import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "tests" / "gate"))
import gate_sim  # noqa: E402

TAG = "MBIST_GATE"
SEQUENCE = Path("tests/cases/test_procedures/mbist_top.seq")
DONE_BIT = 16

# At the top, fail bit 3p + k is memory k of u_port p and 12 + b is tag bank
# b. At the partition, bit 0 is u_state, 1 u_hdr_a and 2 u_hdr_b.
RUNS = {
    "srp_top": {
        "clean":       {"path": "",                "row": 0,   "bit": 0,   "value": 0, "expect": 0x0000},
        "state_port0": {"path": "u_port0.u_state", "row": 255, "bit": 63,  "value": 1, "expect": 0x0001},
        "hdr_b_port2": {"path": "u_port2.u_hdr_b", "row": 37,  "bit": 100, "value": 1, "expect": 0x0100},
        "tag_bank1":   {"path": "u_bank1",         "row": 200, "bit": 5,   "value": 0, "expect": 0x2000},
    },
    "srp_port": {
        "clean":       {"path": "",                "row": 0,   "bit": 0,   "value": 0, "expect": 0x0},
        "state":       {"path": "u_state",         "row": 0,   "bit": 0,   "value": 1, "expect": 0x1},
        "hdr_a":       {"path": "u_hdr_a",         "row": 128, "bit": 127, "value": 0, "expect": 0x2},
    },
}
# The self-test injects one of these faults but expects no fail bit, and
# passes only if the check then reports that memory.
SELFTEST_RUN = {"srp_top": "hdr_b_port2", "srp_port": "hdr_a"}
BENCHES = {"srp_top": "mbist_gate_tb", "srp_port": "mbist_port_tb"}


def run_one(out_dir, image, name, settings, sequence, timeout):
    plusargs = [f"+fault_row={settings['row']}", f"+fault_bit={settings['bit']}",
                f"+fault_value={settings['value']}"]
    if sequence is None:
        plusargs.append(f"+expect_fail={settings['expect']:x}")
    else:
        plusargs += [f"+sequence={sequence}", f"+expect_result={(1 << DONE_BIT) | settings['expect']:x}"]
    if settings["path"]:
        plusargs.insert(0, f"+fault_path={settings['path']}")
    log = gate_sim.run_bench(out_dir, f"mbist_{name}", image, plusargs, timeout=timeout)
    lines = [line for line in log.splitlines() if line.startswith(TAG)]
    verdicts = [line for line in lines if line.startswith((f"{TAG} PASS", f"{TAG} FAIL"))]
    verdict = verdicts[-1] if verdicts else f"{TAG} FAIL: no verdict, see {out_dir}/mbist_{name}.log"
    return lines, verdict


def main():
    parser = argparse.ArgumentParser(description="March C- memory test on a netlist")
    parser.add_argument("--top", choices=sorted(BENCHES), default="srp_top")
    parser.add_argument("--netlist", type=Path, required=True, help="netlist of the design given by --top")
    parser.add_argument("--port-netlist", type=Path, help="srp_port netlist, when the top netlist lacks it")
    parser.add_argument("--out", type=Path, required=True, help="output folder")
    parser.add_argument("--sequence", type=Path, default=SEQUENCE, help="TAP sequence file of the top")
    parser.add_argument("--selftest", action="store_true", help="expect no fail bit with a fault injected")
    # Each run of the top's netlist of run T20b took more than 1,200 s.
    parser.add_argument("--run-timeout", type=int, default=3600, help="time-out of each run, in seconds")
    args = parser.parse_args()

    out_dir = gate_sim.project_path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    runs = RUNS[args.top]
    selftest_path = runs[SELFTEST_RUN[args.top]]["path"]
    if args.selftest:
        runs = {"selftest": dict(runs[SELFTEST_RUN[args.top]], expect=0)}
    try:
        netlist = gate_sim.project_path(args.netlist)
        gate_sim.require_file(netlist, "netlist")
        sources = [netlist]
        if not re.search(rf"^module {args.top}\b", netlist.read_text(), re.M):
            raise gate_sim.CheckError(f"{netlist} has no module {args.top}")
        if args.top == "srp_top" and not re.search(r"^module srp_port\b", netlist.read_text(), re.M):
            if args.port_netlist is None:
                raise gate_sim.CheckError("the top netlist has no srp_port, so --port-netlist is needed")
            port_netlist = gate_sim.project_path(args.port_netlist)
            gate_sim.require_file(port_netlist, "partition netlist")
            sources.append(port_netlist)

        sequence = None
        if args.top == "srp_top":
            sequence = gate_sim.project_path(args.sequence)
            gate_sim.require_file(sequence, "TAP sequence")

        cells = gate_sim.cell_library(out_dir, sources)
        bench = gate_sim.SRAM_MODELS + [gate_sim.GATE_DIR / f"{BENCHES[args.top]}.sv", cells] + sources
        image = gate_sim.compile_bench(out_dir, "mbist", BENCHES[args.top], bench)

        with ThreadPoolExecutor(max_workers=2) as pool:
            futures = {name: pool.submit(run_one, out_dir, image, name, settings, sequence, args.run_timeout)
                       for name, settings in runs.items()}
            results = {name: future.result() for name, future in futures.items()}
    except gate_sim.CheckError as error:
        gate_sim.verdict_fail(TAG, str(error))

    failed = []
    for name, (lines, verdict) in results.items():
        print(f"--- {name}")
        for line in lines:
            print(line)
        if not verdict.startswith(f"{TAG} PASS"):
            failed.append(name)

    if args.selftest:
        lines, verdict = results["selftest"]
        flagged = any(selftest_path in line and "NOT AS EXPECTED" in line for line in lines)
        if failed and flagged:
            print(f"{TAG} SELFTEST PASS: the unexpected fail bit of {selftest_path} was reported")
            return 0
        gate_sim.verdict_fail(f"{TAG} SELFTEST", f"a fault in {selftest_path} went unreported")
    if failed:
        gate_sim.verdict_fail(TAG, f"runs {', '.join(failed)} failed")
    print(f"{TAG} PASS: clean run and {len(runs) - 1} injected faults as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
