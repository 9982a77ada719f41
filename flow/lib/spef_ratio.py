#!/usr/bin/env python3
# ============================================================================
# spef_ratio.py : per-net capacitance ratio of two SPEF files
# ============================================================================

import argparse
import statistics
import sys

UNITS = {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    names, cap, res = {}, {}, {}
    cap_unit = res_unit = None
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_unit = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*R_UNIT":
                res_unit = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key[1:].isdigit() and len(words) == 2:
                names[key] = words[1]
            elif section == "map" and key.startswith("*"):
                section = None
            elif key == "*D_NET":
                net = names.get(words[1], words[1])
                cap[net] = float(words[2])
                res[net] = 0.0
                section = "net"
            elif key in ("*CONN", "*CAP"):
                section = key
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                net, section = None, None
            elif section == "res" and net is not None and len(words) >= 4:
                res[net] += float(words[3])
    if cap_unit is None or res_unit is None:
        sys.exit(f"{path}: no C_UNIT or R_UNIT line")
    return ({net: value * cap_unit for net, value in cap.items()},
            {net: value * res_unit for net, value in res.items()})


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description="Per-net ratio of a flow SPEF to a sign-off SPEF")
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--signoff-scale", type=float, default=1.0,
                        help="corner scale already applied to the sign-off file's capacitance")
    parser.add_argument("--table", help="per-net table (TSV) to write")
    args = parser.parse_args()

    flow_cap, flow_res = read_spef(args.flow)
    signoff_cap, signoff_res = read_spef(args.signoff)
    signoff_cap = {net: value / args.signoff_scale for net, value in signoff_cap.items()}

    common = sorted(set(flow_cap) & set(signoff_cap))
    rated = [net for net in common if flow_cap[net] > 0 and signoff_cap[net] > 0]
    if not rated:
        sys.exit("no net with capacitance in both files")
    ratios = [flow_cap[net] / signoff_cap[net] for net in rated]
    resisted = [net for net in rated if flow_res[net] > 0 and signoff_res[net] > 0]
    res_ratios = [flow_res[net] / signoff_res[net] for net in resisted]

    # Summary
    rows = [
        ("nets_flow", len(flow_cap)),
        ("nets_signoff", len(signoff_cap)),
        ("nets_compared", len(rated)),
        ("nets_without_cap", len(common) - len(rated)),
        ("cap_ratio_median", f"{statistics.median(ratios):.4f}"),
        ("cap_ratio_mean", f"{statistics.fmean(ratios):.4f}"),
        ("cap_ratio_p10", f"{percentile(ratios, 0.10):.4f}"),
        ("cap_ratio_p90", f"{percentile(ratios, 0.90):.4f}"),
        ("cap_ratio_min", f"{min(ratios):.4f}"),
        ("cap_ratio_max", f"{max(ratios):.4f}"),
        ("cap_flow_pf", f"{sum(flow_cap[net] for net in rated):.2f}"),
        ("cap_signoff_pf", f"{sum(signoff_cap[net] for net in rated):.2f}"),
        ("inverse_median", f"{1.0 / statistics.median(ratios):.4f}"),
        ("nets_with_res", len(resisted)),
        ("res_ratio_median", f"{statistics.median(res_ratios):.4f}" if res_ratios else "none"),
    ]
    for name, value in rows:
        print(f"{name:<18} {value}")

    if args.table:
        with open(args.table, "w") as handle:
            handle.write("net\tflow_pf\tsignoff_pf\tratio\n")
            for net, ratio in zip(rated, ratios):
                handle.write(f"{net}\t{flow_cap[net]:.6g}\t{signoff_cap[net]:.6g}\t{ratio:.4f}\n")


if __name__ == "__main__":
    main()
