#!/usr/bin/env python3
"""Write the inputs and job files of the two proofs that carry a level's RTL to its last netlist."""

import argparse
import glob
import json
import os
import re
import string
import subprocess
import sys
from pathlib import Path

PARTITIONS = ["sidx_composer", "sidx_slice"]
SRAMS = ["fakeram_256x64", "fakeram_256x128", "fakeram7_64x256"]
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def liberty_files(level):
    """The slow-corner views that synthesis and the layout read."""
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    files = []
    for vt in ("RVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            files += sorted(glob.glob(str(folder / f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")))
    if level == "sidx_top":
        files += sorted(glob.glob(str(folder / "asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*")))
    files += [f"build/sram/{macro}.lib" for macro in SRAMS]
    return [os.path.realpath(name) for name in files]


def without_scan_outputs(text):
    """The netlist with its scan outputs turned into plain wires, as the reference lacks them."""
    start = text.index("(", text.index("module "))
    end = text.index(")", start)
    ports = [port.strip() for port in text[start + 1:end].split(",")]
    kept = [port for port in ports if port != "scan_out"]
    if len(kept) == len(ports):
        sys.exit("eqcheck_job: the netlist has no scan_out port")
    head = text[:start + 1] + ",\n    ".join(kept) + text[end:text.index(";", end) + 1]
    body = text[text.index(";", end) + 1:]
    body, count = re.subn(r"\boutput(\s+\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1)
    if not count:
        sys.exit("eqcheck_job: the netlist does not declare scan_out")
    return head + body


def quoted(items):
    return ", ".join(f"'{item}'" for item in items)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--synth", required=True, help="the synthesized netlist")
    parser.add_argument("--netlist", required=True, help="the last netlist of the layout")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--budget", type=int, default=900, help="wall-clock seconds for each search")
    args = parser.parse_args()

    design_file = Path("design.json") if args.level == "sidx_top" else Path("designs") / f"{args.level}.json"
    design = json.loads(design_file.read_text())
    folder = Path(args.folder)
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    liberty = liberty_files(args.level)

    # reference: the RTL as word-level cells, the partitions as boxes at the top
    command = ["gatesyn", "ref", "--top", design["top"], "--remove-port", "scan_out",
               "--findings", str(inputs / "findings.txt"), "-o", str(inputs / "reference.v")]
    for name in liberty:
        command += ["--lib", name]
    if args.level == "sidx_top":
        for partition in PARTITIONS:
            command += ["--blackbox", partition]
    command += design["files"]
    with open(folder / "reference.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            sys.exit(f"eqcheck_job: the reference of {args.level} was not written, see {folder / 'reference.log'}")

    # an x or an undriven net of the reference may take any value, as the reference tool asks
    kinds = {line.split()[0] for line in (inputs / "findings.txt").read_text().splitlines() if line.strip()}
    loose = sorted(kinds & LOOSE_FINDINGS)
    if loose:
        print(f"eqcheck_job: the reference has {', '.join(loose)}, so its x may take any value")

    (inputs / "synth.v").write_text(without_scan_outputs(Path(args.synth).read_text()))
    (inputs / "netlist.v").write_text(without_scan_outputs(Path(args.netlist).read_text()))

    # two proofs, the synthesized netlist against the RTL and the layout's against the synthesized one,
    # because a direct proof of the placed slice found no relation between the registers in 13 minutes
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]] + design.get("more_resets", [])
    template = string.Template((Path(__file__).parent / "eqcheck_job.yaml").read_text())
    for step, golden, candidate in (("rtl", "reference.v", "synth.v"), ("layout", "synth.v", "netlist.v")):
        (folder / f"{step}.yaml").write_text(template.substitute(
            step=step,
            golden=golden,
            candidate=candidate,
            top=design["top"],
            liberty=quoted(liberty),
            golden_x="dont_care" if loose and step == "rtl" else "free",
            coarse_cells="true" if step == "rtl" else "false",
            clocks=quoted(clocks),
            resets=", ".join(f"{reset['port']}: {0 if reset['active'] == 'low' else 1}" for reset in resets),
            # with several clocks the pulse rule is off, so glitches and crossings go unchecked
            control_rule="off" if len(clocks) > 1 else "on",
            budget=args.budget,
        ))


if __name__ == "__main__":
    main()
