#!/usr/bin/env python3
"""Writes design.json and designs/<level>.json from the files under rtl/ and tb/."""
import glob
import json
import os

PACKAGES = ["rtl/sidx_pkg.sv", "rtl/sidx_hash_pkg.sv"]
MACROS = ["fakeram_256x64", "fakeram_256x128", "fakeram7_64x256"]
BENCH_FILES = [
    "tb/sidx_fault_pkg.sv",
    "model/sidx_model_pkg.sv",
    "tb/sidx_tb_if.sv",
    "tb/sidx_tb_pkg.sv",
    "tb/sidx_tb.sv",
]
PLUSARGS = [
    "+test=workload",
    "+test=forwarding",
    "+test=one_bank",
    "+test=roots",
    "+test=errors",
    "+test=bist",
    "+test=resets",
    "+test=regs",
    "+test=full",
    "+test=stash",
    "+test=random",
    "+test=scrub",
]


def level_files(prefix):
    files = sorted(glob.glob(f"rtl/{prefix}_*.sv")) + [f"rtl/{prefix}.sv"]
    packages = [name for name in files if name.endswith("_pkg.sv")]
    return packages + [name for name in files if name not in packages]


def shared_files():
    level_prefixes = ("rtl/sidx_top", "rtl/sidx_composer", "rtl/sidx_slice")
    names = sorted(glob.glob("rtl/sidx_*.sv"))
    return [name for name in names if not name.startswith(level_prefixes) and name not in PACKAGES]


def design(top, files, bench_files, instance=None):
    bench = {
        "top": "sidx_tb",
        "files": bench_files,
        "inc": [],
        "data": [],
        "seconds": 40,
        "plusargs": PLUSARGS,
        "timescale": "1ns/1ps",
    }
    if instance:
        bench["instance"] = instance
    return {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": [
            {"port": "clk", "period_ns": 0.6779, "target_ns": 0.6779},
            {"port": "reg_clk", "period_ns": 4.0, "target_ns": 4.0},
        ] if top == "sidx_top" else [{"port": "clk", "period_ns": 0.6779, "target_ns": 0.6779}],
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": False}] if top == "sidx_top" else [],
        "bench": bench,
        "spec": "doc/specification.rst",
        "model": "model/sidx_model_pkg.sv",
        "macros": MACROS + (["sidx_composer", "sidx_slice"] if top == "sidx_top" else []),
        "platform": "asap7",
        "flow": {"config": "flow/flow.mk", "sdc": [f"constraints/{top}.sdc"]},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    shared = PACKAGES + shared_files()
    composer = level_files("sidx_composer")
    slice_files = level_files("sidx_slice")
    top = level_files("sidx_top")
    everything = shared + composer + slice_files + top
    with open("design.json", "w") as handle:
        json.dump(design("sidx_top", everything, BENCH_FILES), handle, indent=2)
        handle.write("\n")
    os.makedirs("designs", exist_ok=True)
    for name, own, instance in (("sidx_composer", composer, "dut.u_composer"), ("sidx_slice", slice_files, "dut.u_slice0")):
        rest = [item for item in composer + slice_files + top if item not in own]
        with open(f"designs/{name}.json", "w") as handle:
            json.dump(design(name, shared + own, rest + BENCH_FILES, instance), handle, indent=2)
            handle.write("\n")


if __name__ == "__main__":
    main()
