#!/usr/bin/env python3
"""Prove the stash with one bit of the tail's wrap compare forced to 1 equal to the stash as written."""

import argparse
import glob
import json
import os
import subprocess
import sys
from pathlib import Path

TOP = "sidx_composer_stash"
SOURCE = Path("rtl/sidx_composer_stash.sv")
WRAP = ("  function automatic logic [ENTRY_BITS-1:0] wrap(logic [ENTRY_BITS:0] position);\n"
        "    return ENTRY_BITS'(position >= (ENTRY_BITS + 1)'(STASH_DEPTH) ? "
        "position - (ENTRY_BITS + 1)'(STASH_DEPTH) : position);\n"
        "  endfunction\n")
TAIL = "tail <= wrap((ENTRY_BITS + 1)'(tail) + 1'b1);"


def fail(message):
    sys.exit(f"mutant_equiv: {message}")


def mutant(text, bit):
    """The source with a copy of wrap for the tail alone, whose compare reads the position with the bit set."""
    if text.count(WRAP) != 1 or text.count(TAIL) != 1:
        fail(f"{SOURCE} no longer holds the wrap function and the tail line as expected")
    forced = WRAP.replace("wrap(", "wrap_tail(").replace(
        "position >=", f"(position | (ENTRY_BITS + 1)'({1 << bit})) >=")
    return text.replace(WRAP, WRAP + forced).replace(TAIL, TAIL.replace("wrap(", "wrap_tail("))


def liberty_files():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
        found = sorted(glob.glob(str(folder / f"asap7sc7p5t_{group}_RVT_SS_nldm_*.lib*")))
        if len(found) != 1:
            fail(f"expected one RVT SS library of {group} in {folder}, found {len(found)}")
        files += found
    return [os.path.realpath(name) for name in files]


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None
        except FileNotFoundError:
            fail(f"{command[0]} not found")


def job(golden, candidate, liberty, name, budget):
    libraries = ", ".join(f"'{library}'" for library in liberty)
    return (f"input_paths:\n"
            f"  - ['in/{golden}', 'in/{golden}.boxes']\n"
            f"  - ['in/{candidate}', 'in/{golden}.boxes']\n"
            f"verilog_design1_top: '{TOP}'\n"
            f"verilog_design2_top: '{TOP}'\n"
            f"liberty_files: [{libraries}]\n"
            f"mode: reset\n"
            f"golden_x: dont_care\n"
            f"coarse_cells: true\n"
            f"clock: ['clk']\n"
            f"reset: {{flush: 1}}\n"
            f"reset_cycles: 4\n"
            f"budget_wall_s: {budget}\n"
            f"threads: 4\n"
            f"report_json: '{name}.json'\n"
            f"log_file: '{name}.log'\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bit", type=int, default=0, help="the bit of the compare's input that is forced to 1")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--budget", type=int, default=300, help="wall-clock seconds for each proof")
    args = parser.parse_args()
    if not 0 <= args.bit <= 5:
        fail("the compare's input has bits 0 to 5")

    folder = Path(args.folder).resolve()
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    (inputs / "mutant.sv").write_text(mutant(SOURCE.read_text(), args.bit))
    files = json.loads(Path("designs/sidx_composer.json").read_text())["files"]
    if str(SOURCE) not in files:
        fail(f"{SOURCE} is not among the composer's files")
    mutant_files = [str(inputs / "mutant.sv") if name == str(SOURCE) else name for name in files]
    liberty = liberty_files()
    libraries = [word for library in liberty for word in ("--lib", library)]

    # references of both, and a netlist of the mutant
    steps = (
        ("golden_ref", ["gatesyn", "ref", "--top", TOP, *libraries, "--threads", "4",
                        "--findings", str(inputs / "golden.findings"), "-o", str(inputs / "golden.v"), *files]),
        ("mutant_ref", ["gatesyn", "ref", "--top", TOP, *libraries, "--threads", "4",
                        "--findings", str(inputs / "mutant.findings"), "-o", str(inputs / "mutant.v"), *mutant_files]),
        ("mutant_synth", ["gatesyn", "--top", TOP, *libraries, "--threads", "4", "--same-polarity", "--provable",
                          "-o", str(inputs / "mutant_net.v"), *mutant_files]),
    )
    for name, command in steps:
        if run(command, folder / f"{name}.log") != 0:
            fail(f"{name} failed, see {folder / name}.log")

    # Only the golden of a proof may hold word-level cells, so the mutant is compared through its netlist,
    # once against the original RTL and once against its own. The references hold x where a read can pass
    # the last entry, and such an x may take any value.
    passed = True
    for name, golden, against in (("original", "golden.v", "the original RTL"), ("mutant", "mutant.v", "its own RTL")):
        (folder / f"{name}.yaml").write_text(job(golden, "mutant_net.v", liberty, name, args.budget))
        report = folder / f"{name}.json"
        report.unlink(missing_ok=True)
        status = run(["eqcheck", "--config", f"{name}.yaml"], folder / f"{name}.out", cwd=folder,
                     timeout=args.budget + 120)
        verdicts = [line for line in (folder / f"{name}.out").read_text().splitlines() if "Verdict:" in line]
        verdict = verdicts[-1][verdicts[-1].index("Verdict:"):] if verdicts else "no verdict"
        print(f"bit {args.bit}, mutant netlist against {against}: exit {status}, {verdict}")
        if status == 1 and report.exists():
            print(f"  {json.loads(report.read_text()).get('why', '')}")
        passed = passed and status == 0
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
