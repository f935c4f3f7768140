#!/usr/bin/env python3
import argparse
import json
import os
import time

import eco_netlist as eco


def main():
    parser = argparse.ArgumentParser(description="Endpoint by endpoint comparison of the patched netlist with the start netlist.")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard cell Liberty files")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="Liberty files of macros and blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--start", required=True, help="synthesized netlist of the start revision")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--scan-ports", nargs="*", default=[], help="output ports that scan rewires")
    parser.add_argument("--work", required=True, help="folder for the netlists' JSON")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    started = time.time()
    library = eco.Library(options.liberty)
    netlists = {}
    for role, path in (("start", options.start), ("patched", options.patched)):
        if not os.path.exists(path):
            eco.fail(f"no netlist {path}")
        json_path = os.path.join(options.work, f"6_0_eco_{role}.json")
        eco.yosys_json(path, options.liberty + options.macro_liberty, options.top, json_path)
        netlists[role] = eco.load_json(json_path, options.top, library)
    start, patched = netlists["start"], netlists["patched"]
    start_eval, patched_eval = eco.Evaluation(start), eco.Evaluation(patched)
    merged = patched_eval.sweep(start_eval)
    start_points, start_clocks = eco.endpoints(start, options.scan_ports)
    patched_points, patched_clocks = eco.endpoints(patched, options.scan_ports)

    # ENDPOINTS
    changed = []
    unproved = []
    same = 0
    new_registers = {}
    removed_registers = []
    common = []
    for key in patched_points:
        if key in start_points:
            common.append(key)
        elif key[0] != "register":
            eco.fail(f"{'/'.join(key)} is new; the ECO adds registers only")
    verdicts, proofs = eco.compare_points(start_eval, patched_eval,
                                          [(start_points[key], patched_points[key]) for key in common])
    for key, verdict in zip(common, verdicts):
        if verdict == "same":
            same += 1
        else:
            changed.append(list(key))
            if verdict == "unproved":
                unproved.append(list(key))
    for key in start_points:
        if key not in patched_points:
            if key[0] != "register":
                eco.fail(f"{'/'.join(key)} is gone from the patched netlist; the ECO removes registers only")
            removed_registers.append(key[1])

    # CLOCKS
    for key, net in patched_clocks.items():
        source = eco.clock_source(patched, net)
        if source is None:
            eco.fail(f"no clock source for {'/'.join(key)} in the patched netlist")
        if key in start_clocks:
            if eco.clock_source(start, start_clocks[key]) != source:
                eco.fail(f"the clock of {'/'.join(key)} changed; the ECO keeps every clock")
        elif key[0] == "register":
            new_registers[key[1]] = {"name": patched.registers[key[1]], "clock": list(source)}
        else:
            eco.fail(f"{'/'.join(key)} is a new clock pin")

    result = {
        "changed": changed,
        "unproved": unproved,
        "new_registers": new_registers,
        "removed_registers": removed_registers,
        "endpoints": len(patched_points),
        "unchanged": same,
    }
    with open(options.output, "w") as handle:
        json.dump(result, handle, indent=1)

    with open(options.report, "w") as handle:
        handle.write(f"start netlist    {options.start}\n")
        handle.write(f"patched netlist  {options.patched}\n")
        handle.write(f"cells            {len(start.cells)} start, {len(patched.cells)} patched\n")
        handle.write(f"registers        {len(start.registers)} start, {len(patched.registers)} patched\n")
        handle.write(f"endpoints        {len(patched_points)} patched, {same} unchanged, {len(changed)} changed\n")
        handle.write(f"swept nets       {merged} of the patched netlist proved equal to nets of the start\n")
        handle.write(f"proofs           {len(proofs)} endpoints, {proofs.count(True)} proved equal, "
                     f"{proofs.count(None)} not proved (taken as changed)\n")
        handle.write(f"new registers    {len(new_registers)}\n")
        handle.write(f"removed          {len(removed_registers)}\n")
        for key in changed:
            handle.write(f"changed  {'/'.join(key)}\n")
        for key, entry in new_registers.items():
            handle.write(f"new      {entry['name']} clock {'/'.join(map(str, entry['clock']))}\n")
        for key in removed_registers:
            handle.write(f"removed  {key}\n")
    print(f"eco_compare: {len(changed)} changed endpoints, {len(new_registers)} new and "
          f"{len(removed_registers)} removed registers, {len(proofs)} proofs, {time.time() - started:.0f} s")


if __name__ == "__main__":
    eco.main_guard(main)
