#!/usr/bin/env python3
import argparse
import re
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/view_gap.tcl"
CORNERS = {"SS": "WC", "FF": "BC"}
DERATE = re.compile(r"^\s*set_timing_derate\s+-early\s+([0-9.]+)\s+-cell_delay\s+\$slice_models\s*$", re.M)


def wrapper(netlist, target):
    text = netlist.read_text(errors="replace")
    found = re.search(r"module\s+rae_slice\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not found:
        raise ValueError(f"{netlist} holds no module rae_slice")
    declarations = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", found.group(2), re.M):
        declarations += [(direction, width, name.strip()) for name in names.split(",")]
    if not declarations:
        raise ValueError(f"{netlist}: rae_slice declares no ports")
    names = [name for _, _, name in declarations]
    lines = [f"module rae_slice_wrapper({', '.join(names)});"]
    lines += [f"  {direction} {width} {name};" for direction, width, name in declarations]
    lines.append(f"  rae_slice u_slice ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    target.write_text("\n".join(lines) + "\n")


def session(args, kind, corner, early, late):
    out = args.out / f"{kind}_{corner}.tsv"
    log = args.out / f"{kind}_{corner}.log"
    out.unlink(missing_ok=True)
    env = {"GAP_KIND": kind, "GAP_CORNER": corner, "GAP_NETLIST": str(args.netlist), "GAP_SPEF": str(args.spef),
           "GAP_VIEW": str(args.views / f"rae_slice_{CORNERS[corner]}.lib"), "GAP_WRAPPER": str(args.out / "wrapper.v"),
           "GAP_OUT": str(out), "GAP_EARLY": str(early), "GAP_LATE": str(late),
           "GAP_INPUT_SLEW": str(args.input_slew)}
    with open(log, "w") as stream:
        try:
            code = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)],
                                  stdout=stream, stderr=subprocess.STDOUT, env={**__import__("os").environ, **env},
                                  timeout=1800).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            return None, f"{kind} {corner}: sta did not run ({error})"
    if code != 0 or f"VIEW GAP DONE {kind} {corner}" not in log.read_text(errors="replace"):
        return None, f"{kind} {corner}: the session failed (see {log})"
    rows = {}
    for line in out.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            return None, f"{kind} {corner}: unparsed line '{line}'"
        try:
            rows[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
        except ValueError:
            return None, f"{kind} {corner}: unparsed slack in '{line}'"
    return rows, None


def main():
    results = ROOT / "build/flow/rae_slice/results/asap7/rae_slice/base"
    parser = argparse.ArgumentParser(description="Earliest output change of the slice's views against its netlist.")
    parser.add_argument("--netlist", type=Path, default=results / "6_final.v")
    parser.add_argument("--spef", type=Path, default=results / "6_final.spef")
    parser.add_argument("--views", type=Path, default=results)
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/rae_top.sdc")
    parser.add_argument("--early", type=float, help="the views' early derate, instead of the one in --sdc")
    parser.add_argument("--input-slew", type=float, default=250.0)
    parser.add_argument("--out", type=Path, default=ROOT / "build/stachk/view_gap")
    args = parser.parse_args()

    early = args.early
    if early is None:
        found = DERATE.findall(args.sdc.read_text()) if args.sdc.is_file() else []
        if len(found) != 1:
            print(f"FAIL {args.sdc} gives no single early derate of the slice's models")
            return 1
        early = float(found[0])
    for path in [args.netlist, args.spef] + [args.views / f"rae_slice_{view}.lib" for view in CORNERS.values()]:
        if not path.is_file():
            print(f"FAIL no file {path}")
            return 1
    args.out.mkdir(parents=True, exist_ok=True)
    try:
        wrapper(args.netlist, args.out / "wrapper.v")
    except ValueError as error:
        print(f"FAIL {error}")
        return 1

    # SESSIONS
    # The netlist takes the block's 5% derates, the view the early derate that the top gives it.
    jobs = [(kind, corner, early if kind == "view" else 0.95, 1.05) for corner in CORNERS for kind in ("flat", "view")]
    with ThreadPoolExecutor(4) as pool:
        runs = list(pool.map(lambda job: session(args, *job), jobs))
    failures = [problem for _, problem in runs if problem]
    if failures:
        for problem in failures:
            print(f"FAIL {problem}")
        return 1
    tables = {(kind, corner): rows for (kind, corner, _, _), (rows, _) in zip(jobs, runs)}

    # COMPARISON
    print(f"views' early derate {early}; flat minus view, ps (negative: the view reads the change later)")
    print(f"{'corner':<6} {'side':<7} {'check':<6} {'pins':>5} {'least':>8} {'median':>8} {'most':>8}")
    late_outputs = []
    for corner in CORNERS:
        flat, view = tables[("flat", corner)], tables[("view", corner)]
        if set(flat) != set(view):
            print(f"FAIL {corner}: the netlist and the view have different ports")
            return 1
        for side in ("output", "input"):
            for index, check in ((1, "hold"), (2, "setup")):
                gaps = []
                for name, row in flat.items():
                    if row[0] != side or abs(row[index]) > 1e6 or abs(view[name][index]) > 1e6:
                        continue
                    gap = row[index] - view[name][index]
                    gaps.append(gap)
                    if side == "output" and check == "hold" and gap < -0.05:
                        late_outputs.append(f"{corner} {name} {gap:.1f} ps")
                if gaps:
                    print(f"{corner:<6} {side:<7} {check:<6} {len(gaps):>5} {min(gaps):8.1f} "
                          f"{statistics.median(gaps):8.1f} {max(gaps):8.1f}")
        if not any(row[0] == "output" and abs(row[1]) < 1e6 for row in flat.values()):
            print(f"FAIL {corner}: no output with a timed path")
            return 1
    if late_outputs:
        print(f"FAIL {len(late_outputs)} outputs change later in the view than in the netlist: "
              + ", ".join(late_outputs[:10]))
        return 1
    print("PASS every output's earliest change in the views is no later than in the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
