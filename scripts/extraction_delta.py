#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# extraction_delta.py  Global-route estimate against extraction, by pin
# ------------------------------------------------------------------------------

import argparse
import math
import sys

WORST_ENDPOINTS = 1000
SLEW_FLOOR = 200.0
SLEW_REPORTED = 300.0
SLEW_LIMIT = 320.0


def read_values(path):
    values = {}
    header = None
    with open(path) as table:
        for line in table:
            if line.startswith("#"):
                header = line[1:].strip()
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"unparsed line in {path}: {line!r}")
            values[fields[0]] = float(fields[1])
    if not values:
        sys.exit(f"no values in {path}")
    return header, values


def percentile(values, fraction):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, math.ceil(fraction * len(ordered)) - 1))
    return ordered[index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--estimated", required=True, help="prefix of the estimated tables")
    parser.add_argument("--extracted", required=True, help="prefix of the extracted tables")
    arguments = parser.parse_args()
    run = arguments.run

    # ------------------------------------------------------------------
    # Setup slack
    # ------------------------------------------------------------------

    estimated_origin, estimated = read_values(arguments.estimated + ".slack")
    extracted_origin, extracted = read_values(arguments.extracted + ".slack")
    print(f"Run {run}")
    print(f"  estimated: {estimated_origin}")
    print(f"  extracted: {extracted_origin}")

    matched = [name for name in extracted if name in estimated]
    missing = len(extracted) - len(matched)
    worst = sorted(matched, key=lambda name: extracted[name])[:WORST_ENDPOINTS]
    if len(worst) < WORST_ENDPOINTS:
        sys.exit(f"only {len(worst)} endpoints matched")

    # Positive differences are estimates more optimistic than extraction.
    differences = [estimated[name] - extracted[name] for name in worst]
    optimistic = max(worst, key=lambda name: estimated[name] - extracted[name])
    print(f"  endpoints timed: {len(estimated)} estimated, {len(extracted)} extracted, "
          f"{missing} extracted without an estimate")
    print(f"  worst {WORST_ENDPOINTS} extracted endpoints, extracted slack "
          f"{extracted[worst[0]]:.1f} to {extracted[worst[-1]]:.1f} ps")
    print(f"  estimated minus extracted slack (ps): mean {sum(differences) / len(differences):+.1f}, "
          f"90th {percentile(differences, 0.90):+.1f}, 99th {percentile(differences, 0.99):+.1f}, "
          f"worst {max(differences):+.1f} ({optimistic}), best {min(differences):+.1f}")
    print(f"  worst slack: estimated {min(estimated.values()):+.1f}, extracted {min(extracted.values()):+.1f}")
    print(f"  endpoints of the worst {WORST_ENDPOINTS} where extraction is worse: "
          f"{sum(1 for value in differences if value > 0)}")

    # A repair margin covers an endpoint when its estimate, less the margin,
    # sits at or below its extracted slack.
    for margin in (0, 5, 10, 15, 20):
        missed = sum(1 for name in worst if estimated[name] - margin > extracted[name])
        failing = sum(1 for name in matched if extracted[name] < 0 and estimated[name] >= margin)
        print(f"  setup margin {margin:2d} ps: {missed:4d} of the worst {WORST_ENDPOINTS} uncovered, "
              f"{failing} failing extracted endpoints that repair would pass")

    # ------------------------------------------------------------------
    # Signal pin slew
    # ------------------------------------------------------------------

    estimated_origin, estimated = read_values(arguments.estimated + ".slew")
    extracted_origin, extracted = read_values(arguments.extracted + ".slew")
    matched = [name for name in extracted if name in estimated]
    high = [name for name in matched if extracted[name] > SLEW_FLOOR]
    print(f"  signal pins: {len(estimated)} estimated, {len(extracted)} extracted, {len(matched)} matched")
    print(f"  max slew: estimated {max(estimated.values()):.1f} ps, extracted {max(extracted.values()):.1f} ps")
    if high:
        ratios = [extracted[name] / estimated[name] for name in high if estimated[name] > 0]
        print(f"  pins above {SLEW_FLOOR:.0f} ps extracted: {len(high)}, extracted / estimated: "
              f"mean {sum(ratios) / len(ratios):.3f}, median {percentile(ratios, 0.5):.3f}, "
              f"90th {percentile(ratios, 0.90):.3f}, 99th {percentile(ratios, 0.99):.3f}, "
              f"worst {max(ratios):.3f}, least {min(ratios):.3f}")
        needed = 100.0 * (1.0 - 1.0 / max(ratios))
        needed_99 = 100.0 * (1.0 - 1.0 / percentile(ratios, 0.99))
        print(f"  slew margin covering the worst ratio: {needed:.1f}%, the 99th: {needed_99:.1f}%")
    else:
        print(f"  no pin above {SLEW_FLOOR:.0f} ps extracted")
    # Repair to the limit less the margin catches a pin whose estimate lies
    # above that.
    failing = [name for name in matched if extracted[name] > SLEW_LIMIT]
    for margin in (10, 15, 20, 25, 30, 35, 40):
        caught = sum(1 for name in failing if estimated[name] > SLEW_LIMIT * (1.0 - margin / 100.0))
        print(f"  slew margin {margin:2d}%: {caught} of {len(failing)} pins over {SLEW_LIMIT:.0f} ps caught")
    over = sorted((name for name in matched if extracted[name] > SLEW_REPORTED),
                  key=lambda name: -extracted[name])
    print(f"  pins above {SLEW_REPORTED:.0f} ps extracted: {len(over)} "
          f"({sum(1 for name in over if extracted[name] > SLEW_LIMIT)} above {SLEW_LIMIT:.0f})")
    for name in over:
        print(f"    {name:60s} extracted {extracted[name]:6.1f}  estimated {estimated[name]:6.1f}  "
              f"ratio {extracted[name] / estimated[name]:.3f}")
    print()


if __name__ == "__main__":
    main()
