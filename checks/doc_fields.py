#!/usr/bin/env python3
# ============================================================================
# doc_fields.py : no unfilled field left in the documents
# ============================================================================
# A figure that was to be filled in later stands as a capitalised field name
# (IDLE_FIGURE, SETUP_VALUE) or as TODO, TBD or XXX. Each such word in the
# README, the documents and the run records fails, with its place. Files to
# read may be given; by default README.rst, doc/*.rst and runs/*.rst.

import glob
import os
import re
import sys

FIELD = re.compile(r"\b(?:[A-Z][A-Z0-9_]*_(?:FIGURE|VALUE|NUMBER|RUN|COMMIT|DATE)|TODO|TBD|XXX)\b")


def main(paths):
    os.chdir(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    paths = paths or (["README.rst"] + sorted(glob.glob("doc/*.rst")) + sorted(glob.glob("runs/*.rst")))
    found = 0
    for path in paths:
        if not os.path.isfile(path):
            print(f"FAIL  doc_fields  {path}  missing")
            found += 1
            continue
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                for match in FIELD.finditer(line):
                    print(f"FAIL  doc_fields  {path}:{number}  unfilled field {match.group(0)}")
                    found += 1
    print(f"doc_fields: {len(paths)} files read, {found} unfilled fields")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
