#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# hold_loss.py    Hold slack lost between repair and sign-off
# ------------------------------------------------------------------------------
"""Usage: hold_loss.py --repair T.tsv... --signoff T.tsv... --margin PS --goal PS --out REPORT

Each table holds mode, endpoint and hold slack in ps at the fast corner, as
flow/hold_report.tcl writes them: at the repair stage with placement
estimates, and on the routed layout with sign-off's parasitics. The loss of
an endpoint is its repair slack less its sign-off slack. The endpoints that
the repair margin binds are those repaired to within 10 ps of it, and the
margin that keeps the goal at sign-off is the goal plus the worst loss among
them. The script fails on an empty table, an unread line or no endpoint
common to both stages.
"""

import argparse
import math
import sys

BOUND_PS = 10.0


def read_tables(paths):
    slacks = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            sys.exit(f"hold_loss: {error}")
        if not lines or lines[0].split("\t") != ["mode", "endpoint", "slack_ps"]:
            sys.exit(f"hold_loss: {path} has no table")
        for number, line in enumerate(lines[1:], start=2):
            fields = line.split("\t")
            try:
                slacks[(fields[0], fields[1])] = float(fields[2])
            except (IndexError, ValueError):
                sys.exit(f"hold_loss: line {number} of {path} can't be read: {line!r}")
        if len(lines) < 2:
            sys.exit(f"hold_loss: {path} holds no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--repair", nargs="+", required=True)
    parser.add_argument("--signoff", nargs="+", required=True)
    parser.add_argument("--margin", type=float, required=True, help="repair margin of the run, ps")
    parser.add_argument("--goal", type=float, required=True, help="least hold slack at sign-off, ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    repair = read_tables(args.repair)
    signoff = read_tables(args.signoff)
    common = sorted(set(repair) & set(signoff))
    if not common:
        sys.exit("hold_loss: no endpoint in both stages")

    losses = [(repair[key] - signoff[key], key) for key in common]
    bound = [(loss, key) for loss, key in losses if repair[key] < args.margin + BOUND_PS]
    if not bound:
        sys.exit(f"hold_loss: no endpoint repaired to within {BOUND_PS:.0f} ps of the margin")
    worst_loss, worst_key = max(bound)
    worst_signoff = min(common, key=lambda key: signoff[key])
    margin = math.ceil(args.goal + max(worst_loss, 0.0))

    out = [
        f"endpoints in both stages              {len(common):8d}",
        f"bound by the margin ({args.margin:.0f} ps + {BOUND_PS:.0f})     {len(bound):8d}",
        f"worst loss of those                   {worst_loss:8.2f} ps  {worst_key[0]} {worst_key[1]}",
        f"  repair {repair[worst_key]:.2f} ps, sign-off {signoff[worst_key]:.2f} ps",
        f"worst sign-off slack                  {signoff[worst_signoff]:8.2f} ps  {worst_signoff[0]} {worst_signoff[1]}",
        f"  repair {repair[worst_signoff]:.2f} ps, loss {repair[worst_signoff] - signoff[worst_signoff]:.2f} ps",
        f"margin for {args.goal:.0f} ps at sign-off          {margin:8d} ps",
        "",
        "largest losses among the bound endpoints (loss, repair, sign-off, mode, endpoint)",
    ]
    for loss, key in sorted(bound, reverse=True)[:15]:
        out.append(f"  {loss:7.2f} {repair[key]:7.2f} {signoff[key]:7.2f}  {key[0]}  {key[1]}")
    text = "\n".join(out) + "\n"
    open(args.out, "w").write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
