#!/usr/bin/env python3
# ============================================================================
# def_splice.py : routed nets of one DEF into another
# ============================================================================

import argparse
import re
import sys


def net_statements(text):
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError("no NETS section")
    statements = {}
    for statement in re.findall(r"^    - .*?;\n", section.group(2), re.S | re.M):
        statements[statement.split()[1]] = statement
    return section, statements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--into", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    into = open(arguments.into).read()
    routed = open(arguments.routed).read()
    wanted = set(open(arguments.nets).read().split())
    section, statements = net_statements(into)
    _, routed_statements = net_statements(routed)

    def escaped(name):
        return re.sub(r"([\[\]])", r"\\\1", name)

    spliced = 0
    missing = []
    for name in sorted(wanted):
        key = name if name in statements else escaped(name)
        if key not in statements:
            continue
        if key not in routed_statements:
            missing.append(name)
            continue
        statements[key] = routed_statements[key]
        spliced += 1
    if missing:
        sys.exit(f"not routed in {arguments.routed}: {' '.join(missing[:10])}")
    body = "".join(statements.values())
    text = into[:section.start(2)] + body + into[section.end(2):]
    open(arguments.out, "w").write(text)
    print(f"splice: {spliced} nets routed anew, {len(statements) - spliced} as they were")


if __name__ == "__main__":
    main()
