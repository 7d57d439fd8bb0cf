#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# rst_check_selftest.sh    Document check on broken tables and an unknown role
# ------------------------------------------------------------------------------
set -uo pipefail

work=${CHECK_WORK:-build/checks}/selftest/rst_check
python=${RST_PYTHON:-/usr/bin/python3}
rm -rf "$work"
mkdir -p "$work"

# Each case is a copy of the release note with one broken part appended.
cp doc/release.rst "$work/clean.rst"
length=$(wc -l < "$work/clean.rst")

{ cat doc/release.rst; cat <<'RST'

9 Broken simple table
=====================

==========  ==========  ==========
Item        Figure      Cause
==========  ==========  ==========
Toggle      11.4% against 30%   Register budget
==========  ==========  ==========
RST
} > "$work/simple.rst"

{ cat doc/release.rst; cat <<'RST'

9 Broken grid table
===================

+------------+------------+
| Item       | Figure     |
+============+============+
| Toggle     | 11.4%        |
+------------+------------+
RST
} > "$work/grid.rst"

{ cat doc/release.rst; cat <<'RST'

9 Unknown role
==============

The toggle is open (:pending:`toggle-rate`).
RST
} > "$work/role.rst"

run_case() {
    "$python" scripts/check_rst.py "$work/$1.rst" > "$work/$1.log" 2>&1
}

# The message must name the file and a line of the appended part
failed=0
if run_case clean && grep -q "^PASS  rst-check: documents without a message .* 0 messages" "$work/clean.log"; then
    echo "PASS  clean copy passes"
else
    echo "FAIL  clean copy does not pass, see $work/clean.log"; failed=1
fi
for case in simple:"Malformed table" grid:"Malformed table" role:"Unknown interpreted text role"; do
    name=${case%%:*}
    text=${case#*:}
    if run_case "$name"; then
        echo "FAIL  $name case passed"; failed=1
    elif ! grep -q "^FAIL  rst-check: no parser message .*$work/$name.rst:[0-9]*: .*$text" "$work/$name.log"; then
        echo "FAIL  $name case failed, but not on '$text', see $work/$name.log"; failed=1
    else
        line=$(grep -m1 "$text" "$work/$name.log" | sed -E "s#.*$name\.rst:([0-9]+): .*#\1#")
        if [ "$line" -gt "$length" ]; then
            echo "PASS  $name case fails on '$text' at line $line"
        else
            echo "FAIL  $name case reports line $line, before the broken part"; failed=1
        fi
    fi
done
exit $failed
