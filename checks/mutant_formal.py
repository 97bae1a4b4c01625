#!/usr/bin/env python3
"""Proof that a mutant's module and the original agree at their outputs after a reset, by PDR in SymbiYosys.

The equivalence checker ends these proofs with no verdict, so the open tools stand in for them.
"""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

RESET_CYCLES = 8


def ports(files, module):
    for name in files:
        text = Path(name).read_text()
        found = re.search(r"\bmodule\s+" + module + r"\s*\((.*?)\)\s*;", text, re.S)
        if found:
            result = []
            for line in found.group(1).split("\n"):
                port = re.match(r"\s*(input|output)\s+(?:wire\s+|reg\s+)?(\[[^\]]*\])?\s*(\w+)", line)
                if port:
                    result.append((port.group(1), port.group(2) or "", port.group(3)))
            return result
    sys.exit(f"mutant_formal: no module {module} in {' '.join(files)}")


def proof_top(top, top_ports, front, front_ports, compare):
    front_outputs = {name for direction, _, name in front_ports if direction == "output"}
    inputs = {}
    for direction, width, name in front_ports + top_ports:
        if direction == "input" and name != "rst_n" and name not in front_outputs:
            inputs[name] = width
    outputs = [(width, name) for direction, width, name in top_ports if direction == "output"]

    lines = ["module proof (" + ", ".join(["rst_request"] + list(inputs)) + ");", "    input rst_request;"]
    lines += [f"    input {width} {name};" for name, width in inputs.items()]

    # Reset
    lines += [
        "",
        "    reg [3:0] started = 4'd0;",
        f"    always @(posedge clk) if (started != 4'd{RESET_CYCLES}) started <= started + 4'd1;",
        f"    wire rst_n = (started == 4'd{RESET_CYCLES}) & rst_request;",
    ]

    # Shared inputs
    if front:
        lines.append("")
        lines += [f"    wire {width} {name};" for direction, width, name in front_ports if direction == "output"]
        connections = [f".{name}({name})" for _, _, name in front_ports]
        lines.append(f"    {front} u_front (" + ", ".join(connections) + ");")

    # Original and mutant
    for side in ("gold", "gate"):
        lines.append("")
        lines += [f"    wire {width} {side}_{name};" for width, name in outputs]
        connections = [f".{name}({name})" for direction, _, name in top_ports if direction == "input"]
        connections += [f".{name}({side}_{name})" for _, name in outputs]
        lines.append(f"    {side} u_{side} (" + ", ".join(connections) + ");")

    names = [name for _, name in outputs]
    terms = compare or names
    side_term = lambda side, term: re.sub(r"\b(" + "|".join(names) + r")\b", side + r"_\1", term)
    check = " && ".join(f"(({side_term('gold', term)}) == ({side_term('gate', term)}))" for term in terms)
    lines += ["", f"    always @* if (started == 4'd{RESET_CYCLES}) assert ({check});", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--front", help="FILE:MODULE that drives the inputs of both copies")
    parser.add_argument("--stubs", action="append", default=[], help="models read on both sides; black boxes among them are cut")
    parser.add_argument("--compare", action="append", help="an expression of outputs; all outputs if none")
    parser.add_argument("--expect", choices=["proved", "differs"], default="proved")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    for side in ("gold", "gate"):
        for name in arguments.files:
            target = out / side / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(name, target)
    with open(arguments.patch) as patch:
        subprocess.run(["patch", "-s", "-p1", "-d", str(out / "gate")], stdin=patch, check=True)

    front, front_ports, front_file = "", [], ""
    if arguments.front:
        front_file, front = arguments.front.split(":")
        front_ports = ports([front_file], front)
    top_ports = ports(arguments.files, arguments.top)
    (out / "proof.sv").write_text(proof_top(arguments.top, top_ports, front, front_ports, arguments.compare))

    # One flat copy of each side, renamed, then the proof around both
    stubs = [str(Path(name).resolve()) for name in arguments.stubs]
    script = []
    for side in ("gold", "gate"):
        sources = " ".join(str(out / side / name) for name in arguments.files)
        script += [f"read_verilog -sv {sources} {' '.join(stubs)}", f"hierarchy -top {arguments.top}", "proc",
                   "flatten", f"rename {arguments.top} {side}", f"design -stash {side}"]
    script += ["design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate",
               f"read_verilog -formal proof.sv {str(Path(front_file).resolve()) if front_file else ''} {' '.join(stubs)}",
               "hierarchy -top proof"]
    script.append("cutpoint -blackbox")

    # Registers without a reset power up as 0 in both copies, so that a value that neither ever set
    # is not taken for a difference
    script += ["proc", "flatten", "setundef -zero -init"]
    (out / "proof.sby").write_text("[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\n" + "\n".join(script) +
                                   "\n\n[files]\nproof.sv\n")

    start = time.time()
    try:
        run = subprocess.run(["sby", "-f", "proof.sby"], cwd=out, capture_output=True, text=True,
                             timeout=arguments.timeout)
        log = run.stdout + run.stderr
    except subprocess.TimeoutExpired:
        log = "DONE (TIMEOUT)"
    (out / "sby.log").write_text(log)
    seconds = time.time() - start

    done = re.findall(r"DONE \((\w+)", log)
    verdict = done[-1] if done else "ERROR"
    step = re.search(r"failed assertion .* step (\d+)", log)
    if verdict == "PASS":
        found = "no difference"
    elif verdict == "FAIL":
        found = f"difference at step {step.group(1) if step else '?'}"
    else:
        found = f"no verdict ({verdict})"
    wanted = {"proved": "PASS", "differs": "FAIL"}[arguments.expect]
    result = "PASS" if verdict == wanted else "MISS" if verdict not in ("PASS", "FAIL") else "FAIL"
    print(f"{result} mutant-formal-{arguments.name}: {found}, {seconds:.1f} s, where {arguments.expect} is expected")
    return 0 if result == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
