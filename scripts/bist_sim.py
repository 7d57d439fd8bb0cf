#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bist_sim.py    Memory BIST through the ports of a netlist
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import SRAM_MODELS, Verdicts, cell_models, chosen_netlist, environment, simulate

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="")
parser.add_argument("--placed", default="build/flow/placed.v")
parser.add_argument("--bench", default="tb/gavial_bist_tb.sv")
parser.add_argument("--work", default="build/checks/bist_sim")
options = parser.parse_args()

verdicts = Verdicts("bist-sim")
command = environment("CHECK_SIMULATION", verdicts)
netlist, note = chosen_netlist(options.netlist, options.placed)
verdicts.info("netlist", netlist + note)
for path in (netlist, options.bench):
    if not os.path.isfile(path):
        verdicts.abort(f"{path} is missing")

models = cell_models(os.path.join(options.work, "cells"), verdicts)
log = os.path.join(options.work, "bist_sim.log")
code, output = simulate(command, "gavial_bist_tb", [options.bench, models, netlist] + SRAM_MODELS, [], log)

checks = re.findall(r"^BIST_CHECK (PASS|FAIL) (.+?) \| (.*)$", output, re.M)
for word, what, figure in checks:
    verdicts.line(what, word == "PASS", figure)
ending = re.search(r"^BIST_BENCH (PASS|FAIL) (.*)$", output, re.M)
if ending is None:
    verdicts.line("bench ended", False, f"no end line (exit code {code}), see {log}")
else:
    verdicts.line("bench ended", ending.group(1) == "PASS" and code == 0 and len(checks) >= 16,
                  f"{ending.group(2)}, {len(checks)} checks, exit code {code}")
verdicts.finish()
