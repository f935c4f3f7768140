#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/flat_timing.tcl"
BOUNDARY_HOLD_PS = 6.0


def slice_instances(netlist):
    text = netlist.read_text(errors="replace")
    return sorted(set(re.findall(r"^\s*rae_slice\s+(\S+)\s*\(", text, re.M)))


# SPEF NAMES
# The layouts' SPEF files divide with '|' and keep the flat names' '/' as is,
# while OpenSTA's Verilog reader stores those names with the '/' escaped, so
# that none of them is found. Each file is copied with '/' as the divider and
# every '/' in a name escaped.
SLASH = re.compile(r"(?<!\\)/")
SPEF_LOCK = threading.Lock()


def spef_copy(source, folder):
    with SPEF_LOCK:
        return spef_copy_locked(source, folder)


def spef_copy_locked(source, folder):
    source = Path(source).resolve()
    if not source.is_file():
        raise FileNotFoundError(f"no parasitics file {source}")
    divider = None
    with open(source, errors="replace") as stream:
        for _, line in zip(range(200), stream):
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
                break
    if divider is None:
        raise ValueError(f"{source} has no *DIVIDER line in its header")
    if divider == "/":
        return source
    if divider != "|":
        raise ValueError(f"{source}: divider {divider} is not handled")

    folder.mkdir(parents=True, exist_ok=True)
    target = folder / f"{hashlib.sha1(str(source).encode()).hexdigest()[:12]}_{source.name}"
    if target.is_file() and target.stat().st_mtime >= source.stat().st_mtime:
        return target
    partial = target.with_suffix(".part")
    with open(source, errors="replace") as stream, open(partial, "w") as copy:
        for line in stream:
            if line.startswith("*DIVIDER"):
                copy.write("*DIVIDER /\n")
            else:
                copy.write(SLASH.sub(r"\\/", line))
    partial.replace(target)
    return target


def run_session(args, corner, mode, instances):
    out = args.out / f"{mode}_{corner}"
    out.mkdir(parents=True, exist_ok=True)
    spef_folder = args.out / "spef"
    spefs = []
    try:
        for instance in instances:
            spefs += [instance, str(spef_copy(args.slice_spef.format(corner=corner, instance=instance), spef_folder))]
        top_spef = spef_copy(args.top_spef.format(corner=corner), spef_folder)
    except (OSError, ValueError) as error:
        return {"corner": corner, "mode": mode, "figures": {}, "problem": f"parasitics not prepared ({error})",
                "seconds": 0.0, "log": out / "sta.log"}
    env = dict(os.environ, FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_OUT=str(out.resolve()),
               FLAT_TOP_NETLIST=str(args.top_netlist.resolve()), FLAT_SLICE_NETLIST=str(args.slice_netlist.resolve()),
               FLAT_TOP_SPEF=str(top_spef), FLAT_SLICE_SPEFS=" ".join(spefs),
               FLAT_BOUNDARY_HOLD_PS=str(BOUNDARY_HOLD_PS))
    (out / "summary.tsv").unlink(missing_ok=True)
    log = out / "sta.log"
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            code = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)],
                                  stdout=stream, stderr=subprocess.STDOUT, env=env, timeout=args.timeout).returncode
            problem = None if code == 0 else f"sta exited with {code}"
        except subprocess.TimeoutExpired:
            problem = f"timed out after {args.timeout} s"
        except OSError as error:
            problem = f"sta could not start ({error})"
    seconds = time.monotonic() - start

    figures = {}
    summary = out / "summary.tsv"
    if summary.is_file():
        for line in summary.read_text().splitlines():
            name, _, value = line.partition("\t")
            figures[name] = value
    text = log.read_text(errors="replace")
    if problem is None and f"FLAT TIMING DONE {corner} {mode}" not in text:
        problem = "the session did not finish"
    if problem:
        errors = [line for line in text.splitlines() if line.startswith("Error")]
        problem += f" ({errors[-1]})" if errors else ""
    return {"corner": corner, "mode": mode, "figures": figures, "problem": problem, "seconds": seconds, "log": log}


def value(figures, name):
    try:
        return float(figures[name])
    except (KeyError, ValueError):
        return None


def judge(result):
    figures, faults = result["figures"], []
    if result["problem"]:
        return [result["problem"]]
    unannotated = value(figures, "unannotated_loaded_drivers")
    if unannotated is None:
        faults.append("no annotation count")
    elif unannotated > 0:
        faults.append(f"{unannotated:.0f} loaded nets without parasitics")
    for check in ("setup", "hold"):
        slack = value(figures, f"{check}_wns_ps")
        if slack is None:
            faults.append(f"no {check} slack")
        elif slack < 0:
            faults.append(f"{check} WNS {slack:.1f} ps")
    # The plan keeps 6 ps of hold at the slice boundary.
    for name, text in figures.items():
        if re.fullmatch(r"hold_(into|from)_.+_ps", name) and not text.startswith(">="):
            slack = value(figures, name)
            if slack is None:
                faults.append(f"{name} unread: {text}")
            elif slack < BOUNDARY_HOLD_PS:
                count = figures.get(name[:-3] + "_under_margin", "?")
                faults.append(f"{name} {slack:.1f} ps, under the boundary's {BOUNDARY_HOLD_PS:.0f} ps "
                              f"({count} endpoints under it, listed in hold_*_under_margin.tsv)")
    if result["mode"] == "func":
        unclocked = value(figures, "clock_unclocked_registers")
        if unclocked is None:
            faults.append("no clock arrivals")
        elif unclocked > 0:
            faults.append(f"{unclocked:.0f} registers without a clock arrival")
    return faults


def show(figures, name):
    return figures.get(name, "-")


def main():
    parser = argparse.ArgumentParser(description="Flat timing of rae_top with its four slices in OpenSTA.")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--top-netlist", type=Path, default=ROOT / "build/signoff/rae_top/layout/final.v")
    parser.add_argument("--slice-netlist", type=Path, default=ROOT / "build/signoff/rae_slice/layout/final.v")
    parser.add_argument("--top-spef", default=str(ROOT / "build/signoff/rae_top/parasitics/{corner}.spef"))
    parser.add_argument("--slice-spef", default=str(ROOT / "build/signoff/rae_slice/parasitics/{corner}.spef"),
                        help="may name {corner} and {instance}")
    parser.add_argument("--out", type=Path, default=ROOT / "build/stachk/flat")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=5400, help="seconds for one session")
    args = parser.parse_args()

    missing = [path for path in (args.top_netlist, args.slice_netlist) if not path.is_file()]
    if missing:
        print(f"FAIL no netlist at {', '.join(map(str, missing))}")
        return 1
    instances = slice_instances(args.top_netlist)
    if not instances:
        print(f"FAIL {args.top_netlist} instantiates no rae_slice")
        return 1

    # SESSIONS
    sessions = [(corner, mode) for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(max(1, args.jobs)) as pool:
        results = list(pool.map(lambda session: run_session(args, *session, instances), sessions))

    # SUMMARY
    failures = []
    print(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12} "
          f"{'unannotated':>11} {'time s':>7}")
    for result in results:
        figures = result["figures"]
        print(f"{result['mode']:<6} {result['corner']:<6} {show(figures, 'setup_wns_ps'):>10} "
              f"{show(figures, 'setup_tns_ps'):>12} {show(figures, 'hold_wns_ps'):>10} {show(figures, 'hold_tns_ps'):>12} "
              f"{show(figures, 'unannotated_loaded_drivers'):>11} {result['seconds']:7.0f}")
        failures += [f"{result['mode']} {result['corner']}: {fault} (see {result['log']})" for fault in judge(result)]

    print()
    print("Worst slack in ps of the paths that enter or leave each slice (>=X: none among the first paths found)")
    print(f"{'mode':<6} {'corner':<6} {'instance':<10} {'setup in':>10} {'setup out':>10} {'hold in':>10} {'hold out':>10}")
    for result in results:
        figures = result["figures"]
        for instance in instances:
            print(f"{result['mode']:<6} {result['corner']:<6} {instance:<10} "
                  + " ".join(f"{show(figures, f'{check}_{side}_{instance}_ps'):>10}"
                             for check in ("setup", "hold") for side in ("into", "from")))

    print()
    print("Clock arrivals in ps at the registers, mode func: mean insertion, spread, slice mean minus top mean")
    print(f"{'corner':<6} {'group':<10} {'registers':>9} {'insertion':>10} {'spread':>8} {'offset':>8}")
    for result in results:
        if result["mode"] != "func":
            continue
        figures = result["figures"]
        for group in ["top"] + instances:
            print(f"{result['corner']:<6} {group:<10} {show(figures, f'clock_{group}_registers'):>9} "
                  f"{show(figures, f'clock_{group}_insertion_ps'):>10} {show(figures, f'clock_{group}_spread_ps'):>8} "
                  f"{show(figures, f'clock_{group}_offset_ps'):>8}")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS flat timing: no negative setup or hold slack, {BOUNDARY_HOLD_PS:.0f} ps of hold at the slice boundary, "
          "every register clocked, every loaded net annotated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
