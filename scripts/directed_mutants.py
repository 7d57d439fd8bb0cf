#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# directed_mutants.py    Directed mutants of the keyed fault clear
# ------------------------------------------------------------------------------
"""Usage: directed_mutants.py --design design.json --mutants tests/mutants/fault_clear.txt --work DIR [--only NAME...]

Sign-off draws its mutants over the whole design, so few land on the keyed
fault clear, a small part of it. Each mutant of the list changes one line of
the RTL, and the bench runs of the design description, the fault clear's own
run first, must fail on it. The unchanged design must pass every run first. The check fails on a
survivor that the list does not mark as equivalent, and on one so marked
that a run catches."""

import argparse
import json
import os
import shlex
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import SRAM_MODELS, Verdicts, cell_models, environment, simulate  # noqa: E402

FIRST_RUN = "+test=fault_clear"


def read_mutants(path):
    """Blocks of '== NAME FILE [equivalent: reason]', then '- old' and '+ new' lines."""
    mutants = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            if line.startswith("== "):
                head, _, note = line[3:].partition(" equivalent: ")
                name, file_name = head.split()
                mutants.append({"name": name, "file": file_name, "old": [], "new": [], "equivalent": note})
            elif line.startswith("- ") or line.startswith("+ "):
                if not mutants:
                    raise SystemExit(f"{path}:{number}: a change before the first '==' line")
                mutants[-1]["old" if line[0] == "-" else "new"].append(line[2:])
            else:
                raise SystemExit(f"{path}:{number}: cannot read {line!r}")
    for mutant in mutants:
        if not mutant["old"] or not mutant["new"]:
            raise SystemExit(f"{path}: mutant {mutant['name']} needs old and new lines")
    return mutants


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--mutants", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--only", nargs="*", default=[])
    options = parser.parse_args()

    verdicts = Verdicts("directed-mutants")
    command = environment("CHECK_SIMULATION", verdicts)
    description = json.load(open(options.design))
    design_files = [name for name in description["files"] if not name.startswith("macros/")]
    bench = description["bench"]
    runs = sorted(bench["plusargs"], key=lambda run: run != FIRST_RUN)
    if runs[0] != FIRST_RUN:
        verdicts.abort(f"{options.design} has no run {FIRST_RUN}")
    mutants = read_mutants(options.mutants)
    if options.only:
        mutants = [mutant for mutant in mutants if mutant["name"] in options.only]
    os.makedirs(options.work, exist_ok=True)
    models = cell_models(options.work, verdicts)

    def run_all(files, label, stop_at_failure):
        failed = []
        for run in runs:
            log = os.path.join(options.work, f"{label}_{run.split('=')[1].split()[0]}.log")
            code, output = simulate(command, bench["top"], [models] + SRAM_MODELS + files + bench["files"],
                                    shlex.split(run), log)
            if code != 0 or "BENCH PASS" not in output or "BENCH FAIL" in output:
                failed.append(run)
                if stop_at_failure:
                    break
        return failed

    failed = run_all(design_files, "unchanged", False)
    verdicts.line("unchanged design passes every run", not failed,
                  "every run passes" if not failed else f"fails {', '.join(failed)}")
    if failed:
        verdicts.finish()

    for mutant in mutants:
        folder = os.path.join(options.work, mutant["name"])
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        source = next((name for name in design_files if name.endswith("/" + mutant["file"])
                       or name == mutant["file"]), None)
        if source is None:
            verdicts.line(f"{mutant['name']} applies", False, f"{mutant['file']} is not a design file")
            continue
        text = open(source).read()
        old, new = "\n".join(mutant["old"]), "\n".join(mutant["new"])
        if text.count(old) != 1:
            verdicts.line(f"{mutant['name']} applies", False, f"its old text occurs {text.count(old)} times")
            continue
        changed = os.path.join(folder, os.path.basename(source))
        with open(changed, "w") as handle:
            handle.write(text.replace(old, new))
        files = [changed if name == source else name for name in design_files]
        failed = run_all(files, os.path.join(mutant["name"], "run"), True)
        if mutant["equivalent"]:
            verdicts.line(f"{mutant['name']} survives as equivalent", not failed,
                          f"survived ({mutant['equivalent']})" if not failed else f"caught by {failed[0]}")
        else:
            verdicts.line(f"{mutant['name']} caught", bool(failed),
                          f"by {failed[0]}" if failed else f"survived all {len(runs)} runs")
    verdicts.finish()


if __name__ == "__main__":
    main()
