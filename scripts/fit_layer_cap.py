#!/usr/bin/env python3
"""Estimate against extraction, net by net, and each layer's extracted capacitance per um.

    fit_layer_cap.py ROUTED_DEF EXTRACTED ESTIMATE [ESTIMATE ...]

ROUTED_DEF is the routed database's DEF, EXTRACTED and each ESTIMATE the output of
scripts/wire_cap.tcl on the routed database with its SPEF and on the global-route database.
Prints, for bands of half-perimeter, the extracted wire capacitance over the estimated one,
and a least-squares fit of each net's extracted wire capacitance to its routed length on each
layer. Stops on an empty or unmatched input.
"""
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
BANDS = [(0, 10), (10, 30), (30, 100), (100, 300), (300, 1000), (1000, float("inf"))]


def plain(name):
    return name.replace("\\", "")


def read_caps(path):
    caps = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"{path}: unparsed line: {line.strip()}")
            caps[plain(fields[0])] = (float(fields[1]), float(fields[3]))
    if not caps:
        sys.exit(f"{path}: no nets")
    return caps


def routed_lengths(path):
    """Routed length in um of each net on each layer, from the DEF's NETS section."""
    lengths = {}
    units = None
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("NETS "):
                inside = True
            elif text.startswith("END NETS"):
                break
            elif inside and text.startswith("- "):
                name = plain(text.split()[1])
                lengths[name] = {}
            elif inside and name is not None:
                match = re.search(r"\b(?:ROUTED|NEW)\s+(\S+)", text)
                if not match:
                    continue
                points = []
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text):
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
                layer = match.group(1)
                lengths[name][layer] = lengths[name].get(layer, 0.0) + length
    if units is None or not lengths:
        sys.exit(f"{path}: no units or no nets")
    return {name: {layer: value / units for layer, value in layers.items()} for name, layers in lengths.items()}


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    lengths = routed_lengths(sys.argv[1])
    extracted = read_caps(sys.argv[2])
    names = sorted(set(extracted) & set(lengths))
    if len(names) < 0.95 * len(extracted):
        sys.exit(f"only {len(names)} of {len(extracted)} extracted nets found in the DEF")
    for path in sys.argv[3:]:
        estimate = read_caps(path)
        missing = [name for name in names if name not in estimate]
        if missing:
            sys.exit(f"{path}: {len(missing)} nets missing, first {missing[0]}")
        print(f"extracted over estimated wire capacitance, {path}")
        for low, high in BANDS:
            band = [name for name in names if low <= extracted[name][1] < high]
            ext = sum(extracted[name][0] for name in band)
            est = sum(estimate[name][0] for name in band)
            print(f"  half-perimeter {low:>5g} to {high:>5g} um: {len(band):>6} nets, "
                  f"{est / 1000:8.2f} pF estimated, {ext / 1000:8.2f} pF extracted, ratio {ext / est:.3f}")
    matrix = np.array([[lengths[name].get(layer, 0.0) for layer in LAYERS] for name in names])
    wire = np.array([extracted[name][0] for name in names])
    fit, _, _, _ = np.linalg.lstsq(matrix, wire, rcond=None)
    share = matrix.sum(axis=0) / matrix.sum()
    print(f"fit over {len(names)} nets, extracted fF/um by routed length on each layer:")
    for layer, value, part in zip(LAYERS, fit, share):
        print(f"  {layer}: {value:.3f} fF/um, {100 * part:.1f}% of the routed length")


if __name__ == "__main__":
    main()
