#!/usr/bin/env python3
"""Hold one stage of a level's layout to its constraints, from the reports and logs that the flow wrote."""

import argparse
import json
import re
import sys
from pathlib import Path

STAGES = {"place": "3_place", "cts": "4_cts", "route": "5_route", "final": "6_final"}
MODES = ["func", "bist", "shift"]
UNMATCHED = re.compile(r"\[WARNING (STA-\d+)\] (.*(?:not found|does nothing|is dropped|matches nothing).*)")
SLACK = re.compile(r"^worst slack (max|min) (\S+)")
GAP = re.compile(r"^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.")


def read_pending(path):
    """Rows of the project's own checks: a key without a colon, then its reason."""
    rows = {}
    if not path.is_file():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if ":" not in key:
            rows[key] = reason.strip()
    return rows


def read_text(path, missing):
    if not path.is_file():
        missing.append(str(path))
        return ""
    return path.read_text(errors="replace")


def unconstrained(text):
    """Endpoints that check_setup -verbose lists as unconstrained."""
    names = []
    listing = False
    for line in text.splitlines():
        if GAP.match(line):
            listing = True
            continue
        if listing and line.startswith("  "):
            names.append(line.strip())
        else:
            listing = False
    return names


def placement_faults(path, result):
    """The kinds of fault in check_placement's report, with a count and an example of each."""
    if not result or result == "placement passed" or not path.is_file():
        return result or "no result"
    try:
        categories = json.loads(path.read_text())["DPL"]["category"]
    except (ValueError, KeyError):
        return result
    kinds = []
    for kind, body in categories.items():
        faults = body.get("violations", [])
        names = [source.get("name", "") for fault in faults[:1] for source in fault.get("sources", [])]
        kinds.append(f"{kind} {len(faults)}" + (f" ({', '.join(names)})" if names else ""))
    return f"{result}: " + "; ".join(kinds)


def violations(text):
    return sum(1 for line in text.splitlines() if line.strip().lower().startswith("violation type"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True, choices=sorted(STAGES))
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", help="the list of open items (signoff/pending, else tb/pending)")
    args = parser.parse_args()

    folder = Path(args.build) / args.level
    prefix = STAGES[args.stage]
    missing = []
    findings = {}

    # constraints and slack in every mode
    slacks = {"max": {}, "min": {}}
    unmatched = []
    open_in = {}
    bounded = set()
    for mode in MODES:
        log = read_text(folder / f"{prefix}_timing_{mode}.log", missing)
        for line in log.splitlines():
            match = UNMATCHED.search(line)
            if match:
                unmatched.append(f"{mode}: {match.group(2)[:160]}")
            match = SLACK.match(line)
            if match:
                slacks[match.group(1)][mode] = float(match.group(2))
        for name in unconstrained(read_text(folder / f"{prefix}_setup_{mode}.txt", missing)):
            open_in.setdefault(name, set()).add(mode)
        for line in read_text(folder / f"{prefix}_bounded_{mode}.txt", missing).splitlines():
            if line.strip():
                bounded.add(line.split()[0])
        for kind in ("max", "min"):
            if log and mode not in slacks[kind]:
                missing.append(f"{prefix}_timing_{mode}.log: worst slack {kind}")

    # an endpoint counts as unconstrained only if no mode times it and no delay bound covers it
    untimed = sorted(name for name, modes in open_in.items() if len(modes) == len(MODES) and name not in bounded)
    findings["unconstrained"] = (
        not untimed,
        f"{len(untimed)} endpoints untimed in every mode" + (", such as " + ", ".join(untimed[:5]) if untimed else ""))
    findings["sdc"] = (
        not unmatched,
        f"{len(unmatched)} constraints match nothing" + ("; " + "; ".join(unmatched[:4]) if unmatched else ""))
    for kind, name in (("max", "setup"), ("min", "hold")):
        worst = {mode: value for mode, value in slacks[kind].items() if value < 0}
        findings[name] = (
            bool(slacks[kind]) and not worst,
            ", ".join(f"{mode} {value:.1f} ps" for mode, value in sorted(slacks[kind].items())) or "no figure")

    # layout
    summary = {}
    for line in read_text(folder / f"{prefix}_checks.txt", missing).splitlines():
        words = line.split()
        if words:
            summary[" ".join(words[:2]) if words[0] == "grid" else words[0]] = line
    placement = summary.get("placement", "")
    findings["placement"] = (placement == "placement passed", placement_faults(folder / f"{prefix}_placement.rpt", placement))
    grid = [summary.get(f"grid {net}", f"grid {net}: no result") for net in ("VDD", "VSS")]
    findings["grid"] = (all(line.endswith("connected") for line in grid), ", ".join(grid))
    supply = re.match(r"supply pins without a net (\d+)(.*)", summary.get("supply", ""))
    findings["supply"] = (
        bool(supply) and supply.group(1) == "0",
        f"{supply.group(1)} supply pins without a net {supply.group(2).strip()}".strip() if supply else "no result")
    if args.stage in ("route", "final"):
        routed = re.match(r"unrouted nets (\d+)(.*)", summary.get("unrouted", ""))
        findings["unrouted"] = (
            bool(routed) and routed.group(1) == "0",
            f"{routed.group(1)} signal nets without wires {routed.group(2).strip()}".strip() if routed else "no result")
        # the final layout's wires are those of the ECO's last routing where it routed, else the route stage's
        drc = folder / "6_eco_drc.rpt"
        if args.stage == "route" or not drc.is_file():
            drc = folder / "5_route_drc.rpt"
        report = read_text(drc, missing)
        count = violations(report)
        if report.strip() and not count:
            findings["drc"] = (False, f"{drc.name} holds no violation in a known form, so it was not read")
        else:
            findings["drc"] = (count == 0, f"{count} router DRC violations in {drc.name}")

    # a missing report fails the check
    if missing:
        findings["reports"] = (False, "missing: " + ", ".join(missing))

    lists = [Path(args.pending)] if args.pending else [Path("signoff/pending"), Path("tb/pending")]
    pending = read_pending(next((path for path in lists if path.is_file()), lists[0]))
    own = f"flow-{args.level}-{args.stage}-"
    failures = 0
    for name, (passed, detail) in findings.items():
        key = own + name
        if passed:
            print(f"PASS {name}: {detail}")
        elif key in pending:
            print(f"PENDING {name}: {detail} ({key}: {pending[key]})")
        else:
            print(f"FAIL {name}: {detail}")
            failures += 1
    # rows of this stage's checks, the equivalence row aside, must have a miss under them
    for key in sorted(pending):
        if key.startswith(own) and key[len(own):] in findings and findings[key[len(own):]][0]:
            print(f"FAIL pending: nothing fails under {key}, so its row must go")
            failures += 1

    print(f"{args.level} {args.stage}: " + (f"{failures} check(s) failed" if failures else "all checks passed"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
