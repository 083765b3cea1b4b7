#!/usr/bin/env python3
"""Congestion at the macro pins and M6 crossings over the macro row, read from the
global route guides (write_guides) of a routed database."""
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import plan  # noqa: E402

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
DBU = 1000


def read_guides(path):
    guides = collections.defaultdict(list)
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] == "(":
                continue
            if words[0] == ")":
                name = None
            elif name is None:
                name = words[0]
            else:
                x0, y0, x1, y1 = (int(word) / DBU for word in words[:4])
                guides[name].append((x0, y0, x1, y1, words[4]))
    if not guides:
        sys.exit(f"grt_report: no guides in {path}")
    return guides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=6)
    parser.add_argument("guides")
    args = parser.parse_args()
    geometry = plan.plan(args.lanes)
    guides = read_guides(args.guides)
    row_low, row_high = geometry["row"]

    # gcell demand in each channel beside the macro pins
    gcell = None
    demand = collections.Counter()
    for boxes in guides.values():
        seen = set()
        for x0, y0, x1, y1, layer in boxes:
            gcell = gcell or round(min(x1 - x0, y1 - y0), 4)
            for i in range(round(x0 / gcell), round(x1 / gcell)):
                for j in range(round(y0 / gcell), round(y1 / gcell)):
                    seen.add((layer, i, j))
        demand.update(seen)
    tracks = {layer: gcell / pitch for layer, pitch in PITCH.items()}
    print(f"grt_report: gcell {gcell:g} um, {len(guides)} nets")
    print("channel  layer  gcells  mean use  95th pct  max use")
    for lane in range(args.lanes):
        low, high = geometry["lane"][lane]["channel"]
        for layer in ("M2", "M3", "M4", "M5"):
            uses = sorted(demand[(layer, i, j)] / tracks[layer]
                          for i in range(int(low / gcell), int(high / gcell) + 1)
                          for j in range(int(row_low / gcell), int(row_high / gcell) + 1))
            print(f"lane {lane}   {layer}    {len(uses):6d}  {100 * sum(uses) / len(uses):7.1f}%  "
                  f"{100 * uses[int(0.95 * len(uses))]:7.1f}%  {100 * uses[-1]:6.1f}%")

    # nets crossing each slice boundary on M6 over the macro row
    m6_tracks = (row_high - row_low) / PITCH["M6"]
    print(f"boundary  x (um)  M6 nets over the row  share of {m6_tracks:.0f} tracks")
    for lane in range(1, args.lanes):
        x = geometry["lane"][lane]["slice"][0]
        nets = sum(1 for boxes in guides.values()
                   if any(layer == "M6" and x0 < x < x1 and y1 > row_low and y0 < row_high
                          for x0, y0, x1, y1, layer in boxes))
        print(f"{lane - 1}|{lane}       {x:6.1f}  {nets:6d}                {100 * nets / m6_tracks:5.1f}%")


if __name__ == "__main__":
    main()
