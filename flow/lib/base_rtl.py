#!/usr/bin/env python3
# ============================================================================
# base_rtl.py : the base's RTL, the released RTL less a change
# ============================================================================

import argparse
import os
import shutil
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", required=True)
parser.add_argument("--patch", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# The change is taken out of a scratch copy, and only files whose content
# differs are written, so that the build sees no new dates.
with tempfile.TemporaryDirectory() as scratch:
    shutil.copytree(arguments.rtl, os.path.join(scratch, "rtl"))
    result = subprocess.run(["patch", "-s", "-R", "-p1", "-i", os.path.abspath(arguments.patch)],
                            cwd=scratch, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"base_rtl: {arguments.patch} does not come out of {arguments.rtl}: {result.stdout}{result.stderr}")
    for folder, _, files in os.walk(os.path.join(scratch, "rtl")):
        for name in files:
            if name.endswith((".orig", ".rej")):
                continue
            source = os.path.join(folder, name)
            relative = os.path.relpath(source, os.path.join(scratch, "rtl"))
            text = open(source).read()
            if name.endswith(".f"):
                text = "\n".join(os.path.join(arguments.out, line[len("rtl/"):]) if line.startswith("rtl/") else line
                                 for line in text.split("\n"))
            target = os.path.join(arguments.out, relative)
            if os.path.exists(target) and open(target).read() == text:
                continue
            os.makedirs(os.path.dirname(target), exist_ok=True)
            open(target, "w").write(text)
