#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_rst.py    Parser errors and warnings of the reStructuredText documents
# ------------------------------------------------------------------------------

import argparse
import io
import os

from check_common import Verdicts

parser = argparse.ArgumentParser()
parser.add_argument("paths", nargs="*", default=["doc", "runs"], help="folders or .rst files")
options = parser.parse_args()

verdicts = Verdicts("rst-check")

try:
    import docutils.core
    from docutils import nodes
except ImportError:
    verdicts.abort("docutils cannot be imported (Debian package python3-docutils)")

# ==============================================================================
# Documents
# ==============================================================================

files = []
for path in options.paths:
    if os.path.isdir(path):
        files += sorted(os.path.join(path, name) for name in os.listdir(path) if name.endswith(".rst"))
    elif os.path.isfile(path):
        files.append(path)
    else:
        verdicts.abort(f"{path} does not exist")
if not files:
    verdicts.abort(f"no .rst file in {' '.join(options.paths)}")

# ==============================================================================
# Parse
# ==============================================================================

# Every message from a warning up is kept in the tree, and none stops the
# parse. Code blocks are left unhighlighted, so no highlighter is needed.
SETTINGS = {
    "report_level": 2,
    "halt_level": 5,
    "syntax_highlight": "none",
    "input_encoding": "utf-8",
    "_disable_config": True,
}

messages = 0
for path in files:
    stream = io.StringIO()
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
        tree = docutils.core.publish_doctree(text, source_path=path,
                                             settings_overrides=dict(SETTINGS, warning_stream=stream))
    except Exception as error:
        verdicts.line("document parsed", False, f"{path}: {type(error).__name__}: {error}")
        messages += 1
        continue

    found = []
    for message in tree.findall(nodes.system_message):
        if message["level"] < 2:
            continue
        found.append(message.astext().splitlines()[0])
    for entry in found:
        verdicts.line("no parser message", False, entry)
    messages += len(found)

    # The parser printed something that the tree does not hold
    if stream.getvalue().strip() and not found:
        verdicts.line("no parser message", False, f"{path}: {stream.getvalue().strip().splitlines()[0]}")
        messages += 1

verdicts.line("documents without a message", messages == 0,
              f"{len(files)} files, {messages} messages")
verdicts.finish()
