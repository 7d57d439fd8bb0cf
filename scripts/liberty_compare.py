#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# liberty_compare.py    SRAM power view against the kit's Liberty
# ------------------------------------------------------------------------------
"""Compare an SRAM Liberty view without power against the kit's file.

usage: liberty_compare.py KIT.lib VIEW.lib

Both files are parsed into groups and attributes and compared item by item.
The only differences allowed are the internal_power groups, which the view
must not have, and the cell leakage, which it must give as 0. Every other
attribute, pin, timing arc and table must be equal.
"""

import re
import sys

POWER_GROUPS = {"internal_power", "leakage_power"}
LEAKAGE = "cell_leakage_power"

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def stop(message):
    print(f"FAIL  liberty-compare: {message}")
    sys.exit(1)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.items = []


def tokens(text, path):
    position = 0
    out = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            stop(f"unparsed text in {path} at offset {position}")
        word = match.group(0)
        position = match.end()
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        out.append(word)
    return out


def parse(path):
    words = tokens(open(path).read(), path)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(words):
            stop(f"{path} ends inside a group")
        word = words[index]
        if expected and word != expected:
            stop(f"{path}: expected '{expected}', found '{word}' at token {index}")
        index += 1
        return word

    def peek():
        if index >= len(words):
            stop(f"{path} ends inside a group")
        return words[index]

    def arguments():
        values = []
        take("(")
        while peek() != ")":
            if peek() == ",":
                take()
                continue
            values.append(take())
        take(")")
        return tuple(values)

    def body(group):
        while True:
            word = take()
            if word == "}":
                return group
            following = peek()
            if following == ":":
                take(":")
                value = []
                while peek() != ";":
                    value.append(take())
                take(";")
                group.items.append(("attribute", word, tuple(value)))
            elif following == "(":
                values = arguments()
                if peek() == "{":
                    take("{")
                    group.items.append(("group", word, body(Group(word, values))))
                else:
                    if peek() == ";":
                        take(";")
                    group.items.append(("complex", word, values))
            else:
                stop(f"{path}: cannot read '{word} {following}' at token {index}")

    kind = take()
    values = arguments()
    take("{")
    root = body(Group(kind, values))
    if index != len(words):
        stop(f"{path}: text after the library group")
    return root


def number(word):
    try:
        return float(word.strip('"'))
    except ValueError:
        return None


def compare(kit, view, where, differences, counts):
    kit_items = [item for item in kit.items if not (item[0] == "group" and item[1] in POWER_GROUPS)]
    removed = len(kit.items) - len(kit_items)
    counts["power groups"] += removed
    for item in view.items:
        if item[0] == "group" and item[1] in POWER_GROUPS:
            differences.append(f"{where}: the view keeps a {item[1]} group")
    view_items = [item for item in view.items if not (item[0] == "group" and item[1] in POWER_GROUPS)]
    if len(kit_items) != len(view_items):
        differences.append(f"{where}: {len(kit_items)} items outside power groups in the kit's file, "
                           f"{len(view_items)} in the view")
    for kit_item, view_item in zip(kit_items, view_items):
        kind, name, value = kit_item
        label = f"{where}/{name}"
        if kind != view_item[0] or name != view_item[1]:
            differences.append(f"{label}: the view has {view_item[0]} {view_item[1]} in its place")
            continue
        if kind == "group":
            if value.name != view_item[2].name:
                differences.append(f"{label}: group {value.name} against {view_item[2].name}")
                continue
            compare(value, view_item[2], f"{label}({','.join(value.name)})", differences, counts)
            counts["groups"] += 1
        elif name == LEAKAGE:
            counts["leakage"] += 1
            if number(view_item[2][0]) != 0.0:
                differences.append(f"{label}: the view gives {view_item[2][0]}, not 0")
        elif value != view_item[2]:
            differences.append(f"{label}: {' '.join(value)} against {' '.join(view_item[2])}")
        else:
            counts["attributes"] += 1


if len(sys.argv) != 3:
    sys.exit(__doc__)
kit = parse(sys.argv[1])
view = parse(sys.argv[2])
differences = []
counts = {"groups": 0, "attributes": 0, "power groups": 0, "leakage": 0}
if kit.kind != view.kind or kit.name != view.name:
    differences.append(f"library {kit.name} against {view.name}")
compare(kit, view, kit.name[0], differences, counts)
if counts["power groups"] == 0:
    differences.append("the kit's file has no power group to leave out")
if counts["leakage"] != 1:
    differences.append(f"{counts['leakage']} cell leakage attributes, expected 1")

label = f"liberty-compare: {sys.argv[2]}"
print(f"info  {label}: {counts['groups']} groups and {counts['attributes']} attributes equal, "
      f"{counts['power groups']} power groups left out, cell leakage 0")
for difference in differences[:20]:
    print(f"FAIL  {label}: {difference}")
if differences:
    print(f"FAIL  {label}: {len(differences)} differences outside the power groups")
    sys.exit(1)
print(f"PASS  {label}: equal to {sys.argv[1]} outside the power groups")
