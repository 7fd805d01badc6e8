#!/usr/bin/env python3
"""Find every SRAM macro of the netlists and the BIST compare flag of each, for the gate-level BIST bench."""

import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)")
END = re.compile(r"^\s*endmodule\b")
INPUT = re.compile(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
OUTPUT_PIN = re.compile(r"\.(QN|Q)\s*\(")
MACRO = re.compile(r"^fakeram\w*?_(\d+)x(\d+)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}

# The compare flags of the march engines, named by the RTL, and the macro that each reads:
# the slice's strike engine takes bank b, way w as macro 4 * b + w, and each composer
# engine takes way w of its own bank.
FLAGS = [
    (re.compile(r"^u_strike_bist\.miscompare\[(\d+)\]"), lambda m: f"u_strike_b{m // 4}_w{m % 4}.u_ram"),
    (re.compile(r"^u_expiry_bist\.miscompare\[(\d+)\]"), lambda m: f"u_expiry{m}.u_ram"),
    (re.compile(r"^g_bist\[(\d+)\]\.u_bist\.miscompare\[(\d+)\]"), lambda b, m: f"u_root_b{b}_w{m}.u_ram"),
]


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.instances = []
        self.flags = {}


def logical(name):
    return name[1:] if name.startswith("\\") else name


def reference(name):
    return f"{name} " if name.startswith("\\") else name


def read_netlists(paths):
    modules = {}
    for path in paths:
        module = None
        flag = None
        with open(path) as netlist:
            for line in netlist:
                if flag is None:
                    match = MODULE.match(line)
                    if match:
                        module = Module(match.group(1))
                        modules[module.name] = module
                        continue
                    if module is None:
                        continue
                    if END.match(line):
                        module = None
                        continue
                    match = INPUT.match(line)
                    if match:
                        module.inputs.add(match.group(1))
                        continue
                    match = INSTANCE.match(line)
                    if not match or match.group(1) in KEYWORDS:
                        continue
                    module.instances.append(match.groups())
                    if "miscompare" not in match.group(2):
                        continue
                    flag = (match.group(2), [])

                # a flag's connections may run over several lines
                flag[1].append(line)
                if ");" in line:
                    pin = OUTPUT_PIN.search("".join(flag[1]))
                    if pin is None:
                        sys.exit(f"{path}: flag {logical(flag[0])} has no Q or QN pin")
                    module.flags[flag[0]] = pin.group(1)
                    flag = None
    return modules


def flag_macro(name):
    for pattern, macro in FLAGS:
        match = pattern.match(logical(name))
        if match:
            return macro(*(int(group) for group in match.groups()))
    return None


def collect(modules, module, path, found, problems):
    flags = {}
    for name, pin in module.flags.items():
        macro = flag_macro(name)
        if macro is None:
            continue
        if macro in flags:
            problems.append(f"{'.'.join(path) or module.name}: two flags for {macro}")
        flags[macro] = (name, pin)

    for cell, name in module.instances:
        shape = MACRO.match(cell)
        if shape:
            key = logical(name)
            if "bist_mode" not in module.inputs:
                problems.append(f"{module.name} holds {key} but has no bist_mode input")
                continue
            if key not in flags:
                problems.append(f"{'.'.join(path)}.{key}: no compare flag")
                continue
            flag, pin = flags.pop(key)
            found.append({
                "path": path + [name],
                "scope": path,
                "name": ".".join([logical(part) for part in path] + [key.rsplit(".u_ram", 1)[0]]),
                "cell": cell,
                "rows": int(shape.group(1)),
                "width": int(shape.group(2)),
                "flag": flag,
                "pin": pin,
            })
        elif cell in modules:
            collect(modules, modules[cell], path + [name], found, problems)
    for macro in flags:
        problems.append(f"{'.'.join(path)}: flag for {macro}, which is not there")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", type=Path)
    parser.add_argument("--top", default="sidx_top")
    parser.add_argument("--dut", default="dut")
    parser.add_argument("--include", type=Path, required=True)
    args = parser.parse_args()

    modules = read_netlists(args.netlists)
    if args.top not in modules:
        sys.exit(f"no module {args.top} in {' '.join(map(str, args.netlists))}")
    found = []
    problems = []
    collect(modules, modules[args.top], [], found, problems)
    for problem in problems:
        print(f"FAIL {problem}")
    if problems or not found:
        sys.exit(f"{len(problems)} problems, {len(found)} macros")

    found.sort(key=lambda macro: macro["name"])
    lines = []
    for index, macro in enumerate(found):
        scope = ".".join([args.dut] + [reference(part) for part in macro["scope"]])
        ram = ".".join([args.dut] + [reference(part) for part in macro["path"]])
        flag = f"{scope}.{reference(macro['flag'])}.{macro['pin']}"
        lines += [
            f"sidx_march_watch #(.NAME(\"{macro['name']}\"), .ROWS({macro['rows']}), .WIDTH({macro['width']}),",
            f"                   .FLAG_INVERTED(1'b{int(macro['pin'] == 'QN')})) u_watch_{index} (",
            f"  .clk       ({ram}.clk),",
            f"  .bist_mode ({scope}.bist_mode),",
            f"  .ce        ({ram}.ce_in),",
            f"  .we        ({ram}.we_in),",
            f"  .addr      ({ram}.addr_in),",
            f"  .wdata     ({ram}.wd_in),",
            f"  .rdata     ({ram}.rd_out),",
            f"  .flag      ({flag})",
            ");",
            "",
        ]
        print(f"{macro['name']:28} {macro['cell']:16} {macro['rows']:4} x {macro['width']:3}  flag {logical(macro['flag'])}.{macro['pin']}")
    args.include.write_text("\n".join(lines))
    print(f"{len(found)} macros, each with its compare flag")


if __name__ == "__main__":
    main()
