#!/usr/bin/env python3
"""Order the scan flip-flops of a placed design into balanced chains.

Input lines: NAME X Y DOMAIN, positions in micrometres. Output lines: CHAIN NAME, in
shift order.

The order walks a minimum spanning tree of the flip-flops, emitting a node before its
children at even depth and after them at odd depth, so that neighbours in the order
are at most three tree edges apart. Tree edges between clock domains are priced up,
which keeps each domain's flip-flops together and lockup latches few. Distances are
Manhattan, as the scan wires run.
"""
import argparse
import sys
from collections import defaultdict

DOMAIN_PENALTY = 10.0
NEIGHBOURS = 8
BIN = 10.0
HOP_LIMIT = 50.0
ALONE = 30.0


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def read_cells(path):
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 4:
                sys.exit(f"scan_order: {path}:{number}: cannot read '{line.strip()}'")
            cells[words[0]] = (float(words[1]), float(words[2]), words[3])
    return cells


def nearest(points):
    """Index of each point's nearest other point and the distance to it."""
    bins = defaultdict(list)
    for index, (x, y) in enumerate(points):
        bins[(int(x // BIN), int(y // BIN))].append(index)
    found = []
    for index, (x, y) in enumerate(points):
        column, row = int(x // BIN), int(y // BIN)
        best = None
        radius = 1
        while radius < 64:
            for dx in range(-radius, radius + 1):
                for dy in range(-radius, radius + 1):
                    for other in bins.get((column + dx, row + dy), ()):
                        if other != index:
                            distance = manhattan(points[index], points[other])
                            if best is None or distance < best[1]:
                                best = (other, distance)
            # every point within radius - 1 bins has been seen
            if best is not None and best[1] <= (radius - 1) * BIN:
                break
            radius += 1
        found.append(best)
    return found


def spanning_tree(points, domains):
    count = len(points)
    bins = defaultdict(list)
    for index, (x, y) in enumerate(points):
        bins[(int(x // BIN), int(y // BIN))].append(index)

    def cost(a, b):
        distance = manhattan(points[a], points[b])
        return distance + (DOMAIN_PENALTY if domains[a] != domains[b] else 0.0)

    edges = set()
    for index, (x, y) in enumerate(points):
        column, row = int(x // BIN), int(y // BIN)
        found = []
        radius = 1
        while len(found) < NEIGHBOURS and radius < 64:
            found = [other for dx in range(-radius, radius + 1) for dy in range(-radius, radius + 1)
                     for other in bins.get((column + dx, row + dy), ()) if other != index]
            radius += 1
        found.sort(key=lambda other: manhattan(points[index], points[other]))
        for other in found[:2 * NEIGHBOURS]:
            edges.add((min(index, other), max(index, other)))

    parent = list(range(count))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    tree = defaultdict(list)
    joined = 0
    for a, b in sorted(edges, key=lambda edge: cost(*edge)):
        ra, rb = root(a), root(b)
        if ra != rb:
            parent[ra] = rb
            tree[a].append(b)
            tree[b].append(a)
            joined += 1

    # join what the neighbour search left apart, nearest pair first
    while joined < count - 1:
        groups = defaultdict(list)
        for node in range(count):
            groups[root(node)].append(node)
        smallest = min(groups.values(), key=len)
        outside = [node for node in range(count) if root(node) != root(smallest[0])]
        a, b = min(((a, b) for a in smallest for b in outside), key=lambda edge: cost(*edge))
        parent[root(a)] = root(b)
        tree[a].append(b)
        tree[b].append(a)
        joined += 1
    return tree


def walk(tree, points, start):
    order = []
    seen = {start}
    stack = [(start, 0, False)]
    while stack:
        node, depth, done = stack.pop()
        if done:
            order.append(node)
            continue
        if depth % 2 == 0:
            order.append(node)
        else:
            stack.append((node, depth, True))
        children = [child for child in tree[node] if child not in seen]
        seen.update(children)
        children.sort(key=lambda child: manhattan(points[node], points[child]), reverse=True)
        stack.extend((child, depth + 1, False) for child in children)
    return order


def untangle(order, points, limit):
    """2-opt moves on the walk: a segment is reversed wherever that shortens the longer
    of the two hops at its ends, so the walk's long hops give way to short ones."""
    position = {unit: index for index, unit in enumerate(order)}
    bins = defaultdict(list)
    for unit in order:
        x, y = points[unit]
        bins[(int(x // BIN), int(y // BIN))].append(unit)

    def hop(index):
        return manhattan(points[order[index]], points[order[index + 1]])

    def near(unit):
        x, y = points[unit]
        column, row = int(x // BIN), int(y // BIN)
        return [other for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                for other in bins.get((column + dx, row + dy), ()) if other != unit]

    for _ in range(20):
        improved = False
        long_hops = sorted((index for index in range(len(order) - 1) if hop(index) > limit),
                           key=hop, reverse=True)
        for index in long_hops:
            if hop(index) <= limit:
                continue
            a, b = order[index], order[index + 1]
            best = None
            for c in near(a) + near(b):
                other = position[c]
                if other + 1 >= len(order) or other in (index - 1, index, index + 1):
                    continue
                d = order[other + 1]
                old = max(hop(index), manhattan(points[c], points[d]))
                new = max(manhattan(points[a], points[c]), manhattan(points[b], points[d]))
                if new < old and (best is None or new < best[0]):
                    best = (new, other)
            if best is None:
                continue
            other = best[1]
            low, high = (index + 1, other) if other > index else (other + 1, index)
            order[low:high + 1] = order[low:high + 1][::-1]
            for offset in range(low, high + 1):
                position[order[offset]] = offset
            improved = True
        if not improved:
            break
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("chains", type=int)
    parser.add_argument("output")
    parser.add_argument("--moves", help="write here the cells moved beside their nearest scan cell")
    args = parser.parse_args()

    cells = read_cells(args.cells)
    units = sorted(cells)
    points = [cells[name][:2] for name in units]
    domains = [cells[name][2] for name in units]
    if len(units) < args.chains:
        sys.exit(f"scan_order: {len(cells)} scan cells can't fill {args.chains} chains")

    # A flip-flop that the placer left far from every other scan cell (a status register
    # pulled away by its read mux) would take a hop over the limit in any order, so it
    # moves beside its nearest scan cell, and legalization finds it a site there.
    moved = []
    for index, (other, distance) in enumerate(nearest(points)):
        if distance > ALONE:
            x, y = points[other]
            points[index] = (x + 1.0, y)
            moved.append((units[index], x + 1.0, y, distance))
    if args.moves:
        with open(args.moves, "w") as handle:
            for name, x, y, distance in moved:
                handle.write(f"{name} {x:.3f} {y:.3f}\n")
    for name, x, y, distance in moved:
        print(f"scan_order: {name} lay {distance:.1f} um from every other scan cell, moved beside the nearest")
        cells[name] = (x, y, cells[name][2])

    tree = spanning_tree(points, domains)
    # the walk starts at the loneliest cell, which then heads chain 0 and needs no hop into it
    start = max(range(len(units)),
                key=lambda index: min(manhattan(points[index], points[other]) for other in tree[index]))
    order = [units[index] for index in untangle(walk(tree, points, start), points, HOP_LIMIT / 2)]

    # equal chains
    total = len(order)
    chains = []
    begin = 0
    for chain in range(args.chains):
        end = round(total * (chain + 1) / args.chains)
        chains.append(order[begin:end])
        begin = end

    longest = 0.0
    with open(args.output, "w") as handle:
        for chain, members in enumerate(chains):
            for previous, name in zip(members, members[1:]):
                longest = max(longest, manhattan(cells[previous][:2], cells[name][:2]))
            for name in members:
                handle.write(f"{chain} {name}\n")
    sizes = [len(members) for members in chains]
    print(f"scan_order: {total} cells in {len(chains)} chains of {min(sizes)} to {max(sizes)}, "
          f"longest hop {longest:.1f} um")


if __name__ == "__main__":
    main()
