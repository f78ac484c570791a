#!/usr/bin/env python3
"""Wire capacitance per um of each routing layer, fitted to an extraction.

usage: layer_caps.py NETS.tsv DESIGN.spef
NETS.tsv comes from flow/common/net_layers.tcl on the same routed database. Nets under 200 um are
left out, since their pin and via capacitance would dominate the fit.
"""
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
MIN_LENGTH_UM = 200.0


def spef_caps(path):
    names = {}
    caps = {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if line.startswith("*D_NET"):
                in_map = False
                _, key, total = line.split()
                caps[names.get(key, key).replace("\\", "")] = float(total)
            elif in_map and line.startswith("*"):
                if line.startswith("*PORTS"):
                    in_map = False
                else:
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
    return caps


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    caps = spef_caps(sys.argv[2])
    rows = []
    totals = []
    with open(sys.argv[1]) as nets:
        for line in nets:
            fields = line.rstrip("\n").split("\t")
            lengths = dict(zip(fields[1::2], map(float, fields[2::2])))
            cap = caps.get(fields[0].replace("\\", ""))
            if cap is None or sum(lengths.values()) < MIN_LENGTH_UM:
                continue
            rows.append([lengths.get(layer, 0.0) for layer in LAYERS])
            totals.append(cap)
    if len(rows) < 100:
        sys.exit(f"only {len(rows)} nets over {MIN_LENGTH_UM} um found in both files")
    lengths = numpy.array(rows)
    measured = numpy.array(totals)
    fit, *_ = numpy.linalg.lstsq(lengths, measured, rcond=None)
    error = numpy.median(abs(lengths @ fit - measured) / measured)
    print(f"{len(rows)} nets, median error {100 * error:.1f}%")
    for layer, cap in zip(LAYERS, fit):
        print(f"{layer:10s} {cap:.3E} pF/um")


if __name__ == "__main__":
    main()
