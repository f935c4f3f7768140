#!/usr/bin/env python3
import argparse
import json
import sys
import time
from collections import Counter

import eco_netlist as eco
from eco_patch import Patch, check, write


def read_patch(patch, path):
    """Cell edits written by hand (N, I, C and R lines, as eco_patch.py
    writes them)."""
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "N" and len(fields) == 2:
                patch.nets.append(fields[1])
            elif fields[0] == "I" and len(fields) == 5:
                name, master = fields[1], fields[2]
                if master not in patch.library.pins:
                    eco.fail(f"new cell {name} is a {master}, which no Liberty file has")
                patch.cells[name] = {"master": master, "pins": {}, "x": int(fields[3]), "y": int(fields[4]),
                                     "anchor": None}
            elif fields[0] == "C" and len(fields) == 4:
                patch.connect(fields[1], fields[2], fields[3])
            elif fields[0] == "R" and len(fields) == 2:
                if fields[1] not in patch.database.cells:
                    eco.fail(f"the patch removes {fields[1]}, which is not in the database")
                patch.removed.append(fields[1])
            else:
                eco.fail(f"unread patch line {line.strip()!r}")


def main():
    parser = argparse.ArgumentParser(description="Check of hand-written cell edits against the patched netlist.")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--patched-json", required=True)
    parser.add_argument("--compare", required=True)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--scan-ports", nargs="*", default=[])
    parser.add_argument("--patch", required=True, help="the edits, read and written back in order")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    sys.setrecursionlimit(100000)

    started = time.time()
    library = eco.Library(options.liberty)
    patched = eco.load_json(options.patched_json, options.top, library)
    database = eco.load_dump(options.dump, library)
    with open(options.compare) as handle:
        compare = json.load(handle)
    if compare["new_registers"] or compare["removed_registers"]:
        eco.fail("hand edits add and remove no registers; use the generated patch")
    patched_eval = eco.Evaluation(patched)
    database_eval = eco.Evaluation(database)
    swept = patched_eval.sweep(database_eval)
    changed = {tuple(key) for key in compare["changed"]}
    patched_points, _ = eco.endpoints(patched, options.scan_ports)

    patch = Patch("hand", database, patched, database_eval, patched_eval)
    read_patch(patch, options.patch)
    failing, _, _, proved = check(patch, patched_points, changed, options.scan_ports)
    if failing:
        eco.fail(f"{len(failing)} endpoints of the edited database differ from the patched netlist, "
                 f"first {'/'.join(failing[0])}")
    patch.counts["proofs of the check"] = proved
    patch.counts["swept"] = swept
    write(patch, options, Counter(), compare, time.time() - started)


if __name__ == "__main__":
    eco.main_guard(main)
