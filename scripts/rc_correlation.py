#!/usr/bin/env python3
"""Compare the wire parasitics of an estimate with those of an extraction, net by net.

Usage: rc_correlation.py ESTIMATE.spef EXTRACTED.spef [--scale F]

Both files are SPEF as OpenROAD writes them (estimate_parasitics -spef_file, and
extract_parasitics with write_spef). Each net's total capacitance is the one on its
*D_NET line, and its resistance the sum of its *RES entries. The extraction's capacitance
is multiplied by F (1.12 for the slow corner, whose estimate flow/rc.tcl scales by it).
Prints, over the nets that both files carry with a non-zero capacitance, the ratio of the
sums (extracted over estimated) for capacitance and resistance, and the capacitance ratio
by the size of the estimate, and for the nets of 20 fF and more. A file without nets, or with a line that cannot be read,
stops the script with an error.
"""
import argparse
import statistics
import sys

UNITS = {"PF": 1.0, "FF": 1e-3, "OHM": 1e-3, "KOHM": 1.0}


def load(path):
    names = {}
    cap = {}
    res = {}
    cap_unit = res_unit = None
    section = None
    net = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            try:
                if head == "*C_UNIT":
                    cap_unit = float(fields[1]) * UNITS[fields[2].upper()]
                elif head == "*R_UNIT":
                    res_unit = float(fields[1]) * UNITS[fields[2].upper()]
                elif head == "*NAME_MAP":
                    section = "map"
                elif head == "*D_NET":
                    section = "net"
                    net = names.get(fields[1], fields[1]).replace("\\", "")
                    cap[net] = float(fields[2]) * cap_unit
                    res[net] = 0.0
                elif head == "*RES":
                    section = "res"
                elif head in ("*CONN", "*CAP", "*END"):
                    section = "net" if head == "*END" else "other"
                elif head[:1] == "*" and not head[1:2].isdigit():
                    section = "other"
                elif section == "map":
                    names[head] = fields[1]
                elif section == "res":
                    res[net] += float(fields[3]) * res_unit
            except (IndexError, KeyError, ValueError, TypeError) as error:
                sys.exit(f"{path}:{number}: cannot read the line ({error}): {line.strip()}")
    if not cap:
        sys.exit(f"{path}: no nets")
    return cap, res


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    parser.add_argument("--scale", type=float, default=1.0)
    args = parser.parse_args()
    est_cap, est_res = load(args.estimate)
    ext_cap, ext_res = load(args.extracted)
    nets = [n for n in est_cap if n in ext_cap and est_cap[n] > 0 and ext_cap[n] > 0]
    if not nets:
        sys.exit("no net in both files")
    total_est = sum(est_cap[n] for n in nets)
    total_ext = sum(ext_cap[n] for n in nets) * args.scale
    print(f"nets in both: {len(nets)}")
    print(f"capacitance: estimate {total_est:.3f} pF, extraction x{args.scale} {total_ext:.3f} pF, ratio {total_ext / total_est:.3f}")
    res_nets = [n for n in nets if est_res[n] > 0 and ext_res[n] > 0]
    if res_nets:
        ratio = sum(ext_res[n] for n in res_nets) / sum(est_res[n] for n in res_nets)
        print(f"resistance: ratio {ratio:.3f} over {len(res_nets)} nets")
    large = [n for n in nets if est_cap[n] * 1000 >= 20]
    if large:
        ratio = sum(ext_cap[n] for n in large) * args.scale / sum(est_cap[n] for n in large)
        print(f"capacitance, nets of 20 fF and more: ratio {ratio:.3f} over {len(large)} nets")
    print("estimate (fF)   nets  ratio of sums  median ratio")
    for low, high in ((0, 2), (2, 5), (5, 10), (10, 20), (20, 50), (50, float("inf"))):
        group = [n for n in nets if low <= est_cap[n] * 1000 < high]
        if group:
            ratio = sum(ext_cap[n] for n in group) * args.scale / sum(est_cap[n] for n in group)
            median = statistics.median(ext_cap[n] * args.scale / est_cap[n] for n in group)
            print(f"{low:>5}-{high:<6} {len(group):>8}  {ratio:13.3f}  {median:12.3f}")


if __name__ == "__main__":
    main()
