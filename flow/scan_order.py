#!/usr/bin/env python3
"""Share the scan flip-flops of a placed design out into balanced chains, each ordered
from its scan_in port to its scan_out port.

Input lines: NAME X Y DOMAIN KIND for the cells (KIND gated behind a register clock gate,
else free) and NAME X Y for the ports, in micrometres.
Output lines: CHAIN NAME in shift order, each chain numbered as its ports.

A chain is ordered by walking a minimum spanning tree rooted at its ports, emitting a
node before its children at even depth and after them at odd depth, so that neighbours
in the order are at most three tree edges apart. The end cells are the free cells of the
chain's own domain nearest its ports, since an end cell is a port register and must keep
its clock near the mean, which a register clock gate's registers do not.
Tree edges between clock domains are priced up, which keeps each domain's flip-flops
together and lockup latches few. Distances are Manhattan, as the scan wires run.
"""
import argparse
import math
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import plan  # noqa: E402

DOMAIN_PENALTY = 10.0
NEIGHBOURS = 8
BIN = 10.0
HOP_LIMIT = 50.0
ALONE = 30.0

# a group of at most this many cells, farther than this from the rest of its chain, is a stray
STRAY = 25.0
STRAY_GROUP = 20

# hops longer than this are taken for crossings of the macro row or of an empty stretch
CROSSING = 40.0

# The first and last cells of a chain must lie within the hop limit of its ports after
# legalization, so an end cell farther than this is moved straight towards the edge.
END_REACH = 44.0
# room left for legalization when a crossing between clusters is mended
LEGALIZATION = 4.0


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def read_cells(path):
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5 or words[4] not in ("gated", "free"):
                sys.exit(f"scan_order: {path}:{number}: cannot read '{line.strip()}'")
            cells[words[0]] = (float(words[1]), float(words[2]), words[3], words[4] == "free")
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

    def near(unit, reach):
        x, y = points[unit]
        column, row = int(x // BIN), int(y // BIN)
        return [other for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1)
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
            # a hop near the limit, such as one across the two macros between lanes, looks
            # for its partners as far away as the limit itself
            reach = 1 if hop(index) < CROSSING else int(HOP_LIMIT // BIN)
            for c in near(a, reach) + near(b, reach):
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


def read_ports(path):
    ports = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3:
                sys.exit(f"scan_order: {path}:{number}: cannot read '{line.strip()}'")
            ports[words[0]] = (float(words[1]), float(words[2]))
    return ports


def split(count, parts):
    return [round(count * (part + 1) / parts) - round(count * part / parts) for part in range(parts)]


def hand_over(donor, receiver, count, points, domains, majority):
    """Move count cells from donor to receiver, each the donor's cell nearest to the
    receiver as it grows, so that the cells handed over lie together at the gap."""
    distance = {index: min(manhattan(points[index], points[other]) for other in receiver) for index in donor}
    for _ in range(min(count, len(donor))):
        chosen = min(distance, key=lambda index: (domains[index] != majority, distance[index], index))
        del distance[chosen]
        donor.remove(chosen)
        receiver.append(chosen)
        for index in distance:
            distance[index] = min(distance[index], manhattan(points[index], points[chosen]))


def share_out(points, domains, majority, geometry, chains):
    """Cells of each chain, chain 0 in the west."""
    lanes = geometry["lanes"]
    if chains % lanes:
        sys.exit(f"scan_order: {chains} chains do not share out over {lanes} lanes")
    per_lane = chains // lanes
    targets = split(len(points), chains)
    wanted = [sum(targets[lane * per_lane:(lane + 1) * per_lane]) for lane in range(lanes)]

    def slice_of(x):
        if x < geometry["west_band"]:
            return 0
        return min(max(int((x - geometry["west_band"]) // geometry["slice"]), 0), lanes - 1)

    # Every cell starts in the lane of its slice, the west band in the first and the east
    # band in the last. The cells of another clock domain stay together in the lane of
    # their median x and go to one chain there, because every visit of a chain to another
    # domain costs two lockup latches.
    median = {}
    for domain in set(domains) - {majority}:
        places = sorted(x for (x, _), own in zip(points, domains) if own == domain)
        median[domain] = places[len(places) // 2]
    groups = [[] for _ in range(lanes)]
    for index, (x, _) in enumerate(points):
        groups[slice_of(median.get(domains[index], x))].append(index)

    # neighbouring lanes even out from west to east
    for lane in range(lanes - 1):
        surplus = len(groups[lane]) - wanted[lane]
        if surplus > 0:
            hand_over(groups[lane], groups[lane + 1], surplus, points, domains, majority)
        elif surplus < 0:
            hand_over(groups[lane + 1], groups[lane], -surplus, points, domains, majority)

    # Within a lane, its own cells below the north band split by x, one part a chain. The
    # rest of the lane (the north band and the cells handed over) is swept from the
    # south-west over the north to the south-east around the top of the cut between the
    # parts, and each chain takes its share in turn, so that every chain's share meets its
    # part of the column at the top of the channel.
    row_top = geometry["row"][1]
    members = []
    for lane, group in enumerate(groups):
        goals = targets[lane * per_lane:(lane + 1) * per_lane]
        others = [index for index in group if domains[index] != majority]
        column = sorted((index for index in group if domains[index] == majority
                         and points[index][1] < row_top and slice_of(points[index][0]) == lane),
                        key=lambda index: points[index])
        if len(column) + len(others) > sum(goals):
            column = column[:sum(goals) - len(others)]
        chosen = set(column) | set(others)
        rest = [index for index in group if index not in chosen]
        sizes = split(len(column), per_lane)
        owner = None
        if others:
            centre = sorted(points[index][0] for index in others)[len(others) // 2]
            bounds = [0]
            for size in sizes:
                bounds.append(bounds[-1] + size)
            owner = min(range(per_lane), key=lambda part: min(
                (abs(points[index][0] - centre) for index in column[bounds[part]:bounds[part + 1]]),
                default=float("inf")))
            excess = sizes[owner] + len(others) - goals[owner]
            if excess > 0:
                sizes[owner] -= excess
                for part in sorted(range(per_lane), key=lambda part: abs(part - owner)):
                    if part != owner:
                        room = min(excess, goals[part] - sizes[part])
                        sizes[part] += room
                        excess -= room
        parts = []
        first = 0
        for part in range(per_lane):
            parts.append(column[first:first + sizes[part]] + (others if part == owner else []))
            first += sizes[part]
        middle = sum(sizes[:per_lane // 2])
        if column:
            top_x = points[column[min(middle, len(column) - 1)]][0]
        else:
            top_x = sum(geometry["lane"][lane]["channel"]) / 2

        def sweep(index):
            angle = math.atan2(points[index][1] - row_top, points[index][0] - top_x)
            return -(angle if angle > -math.pi / 2 else angle + 2 * math.pi)

        rest.sort(key=lambda index: (sweep(index), index))
        for part in range(per_lane):
            share = goals[part] - len(parts[part])
            parts[part].extend(rest[:share])
            rest = rest[share:]
        members.extend(parts)
    return members


def settle(members, points, domains, majority):
    """A small group of cells lying apart from the rest of its chain goes to the chain of
    its nearest neighbour, which gives back as many of its cells nearest the first."""
    owner = {}
    for chain, indices in enumerate(members):
        for index in indices:
            owner[index] = chain
    bins = defaultdict(list)
    for index, (x, y) in enumerate(points):
        bins[(int(x // BIN), int(y // BIN))].append(index)
    reach = int(STRAY // BIN) + 1

    def around(index):
        x, y = points[index]
        column, row = int(x // BIN), int(y // BIN)
        return [other for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1)
                for other in bins.get((column + dx, row + dy), ())
                if other != index and manhattan(points[index], points[other]) <= STRAY]

    for chain in range(len(members)):
        seen = set()
        for start in list(members[chain]):
            if start in seen or owner[start] != chain:
                continue
            group = [start]
            seen.add(start)
            for index in group:
                for other in around(index):
                    if owner[other] == chain and other not in seen:
                        seen.add(other)
                        group.append(other)
            if len(group) > STRAY_GROUP or any(domains[index] != majority for index in group):
                continue
            outside = [(manhattan(points[index], points[other]), other)
                       for index in group for other in around(index) if owner[other] != chain]
            if not outside:
                continue
            receiver = owner[min(outside)[1]]
            for index in group:
                members[chain].remove(index)
                members[receiver].append(index)
                owner[index] = receiver
            for _ in group:
                back = min((index for index in members[receiver]
                            if index not in group and domains[index] == majority),
                           key=lambda index: min(manhattan(points[index], points[other]) for other in members[chain]))
                members[receiver].remove(back)
                members[chain].append(back)
                owner[back] = chain
            print(f"scan_order: {len(group)} cells lay apart from chain {chain} and went to chain {receiver}")
    return members


def order_chain(indices, points, domains, free, entry, exit_):
    """Cell indices in shift order, from a free cell next to the entry to one next to the exit."""
    majority = max(set(domains[index] for index in indices), key=[domains[index] for index in indices].count)
    ends = [index for index in indices if free[index] and domains[index] == majority]
    if len(ends) < 2:
        sys.exit(f"scan_order: a chain of {len(indices)} cells has {len(ends)} free cells for its ends")
    first = min(ends, key=lambda index: manhattan(points[index], entry))
    last = min((index for index in ends if index != first), key=lambda index: manhattan(points[index], exit_))
    inner = [index for index in indices if index not in (first, last)]
    root = ((entry[0] + exit_[0]) / 2, (entry[1] + exit_[1]) / 2)
    local = [points[index] for index in inner] + [root, points[first], points[last]]
    local_domains = [domains[index] for index in inner] + [None]
    count = len(inner)
    tree = spanning_tree(local[:count + 1], local_domains)
    walked = [node for node in walk(tree, local, count) if node != count]
    # the end cells stand at both ends of the walk, where untangling never moves them
    order = untangle([count + 1] + walked + [count + 2], local, HOP_LIMIT / 2)
    return [first] + [inner[node] for node in order[1:-1]] + [last]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("chains", type=int)
    parser.add_argument("output")
    parser.add_argument("--ports", required=True, help="scan port places, NAME X Y")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--moves", help="write here the cells moved beside their nearest scan cell or their ports")
    args = parser.parse_args()

    cells = read_cells(args.cells)
    ports = read_ports(args.ports)
    units = sorted(cells)
    points = [cells[name][:2] for name in units]
    domains = [cells[name][2] for name in units]
    free = [cells[name][3] for name in units]
    if len(units) < args.chains:
        sys.exit(f"scan_order: {len(cells)} scan cells can't fill {args.chains} chains")
    for chain in range(args.chains):
        for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            if port not in ports:
                sys.exit(f"scan_order: {args.ports} gives no place for {port}")

    # A flip-flop that the placer left far from every other scan cell (a status register
    # pulled away by its read mux) would take a hop over the limit in any order, so it
    # moves beside its nearest scan cell, and legalization finds it a site there.
    moved = {}
    for index, (other, distance) in enumerate(nearest(points)):
        if distance > ALONE:
            x, y = points[other]
            points[index] = (x + 1.0, y)
            moved[units[index]] = points[index]
            print(f"scan_order: {units[index]} lay {distance:.1f} um from every other scan cell, moved beside the nearest")

    geometry = plan.plan(args.lanes)
    chains = []
    majority = max(set(domains), key=domains.count)
    shares = settle(share_out(points, domains, majority, geometry, args.chains), points, domains, majority)
    for chain, indices in enumerate(shares):
        entry, exit_ = ports[f"scan_in[{chain}]"], ports[f"scan_out[{chain}]"]
        members = order_chain(indices, points, domains, free, entry, exit_)

        # end cells out of reach of their ports move straight down towards them
        for end, port in ((members[0], entry), (members[-1], exit_)):
            x, y = points[end]
            distance = manhattan((x, y), port)
            if distance <= END_REACH:
                continue
            across = abs(x - port[0])
            if across >= END_REACH:
                sys.exit(f"scan_order: chain {chain} ends at {units[end]}, {across:.1f} um across from its port")
            points[end] = (x, port[1] + END_REACH - across)
            moved[units[end]] = points[end]
            print(f"scan_order: {units[end]} lay {distance:.1f} um from its chain's port, "
                  f"moved {abs(y - points[end][1]):.1f} um towards it")
        # A hop still out of reach, where a chain crosses between two lanes' clusters, has
        # its later cell moved straight up or down towards the earlier one, as the end
        # cells are moved towards their ports.
        for a, b in zip(members, members[1:]):
            distance = manhattan(points[a], points[b])
            across = abs(points[a][0] - points[b][0])
            if distance <= END_REACH or across >= HOP_LIMIT - LEGALIZATION:
                continue
            x, y = points[b]
            step = max(END_REACH - across, 0.0)
            points[b] = (x, points[a][1] + (step if y > points[a][1] else -step))
            moved[units[b]] = points[b]
            print(f"scan_order: {units[b]} lay {distance:.1f} um from the cell before it in chain {chain}, "
                  f"moved {abs(y - points[b][1]):.1f} um towards it")
        chains.append(members)

    if args.moves:
        with open(args.moves, "w") as handle:
            for name, (x, y) in sorted(moved.items()):
                handle.write(f"{name} {x:.3f} {y:.3f}\n")

    with open(args.output, "w") as handle:
        for chain, members in enumerate(chains):
            for index in members:
                handle.write(f"{chain} {units[index]}\n")
    longest = 0.0
    for chain, members in enumerate(chains):
        hops = [manhattan(points[a], points[b]) for a, b in zip(members, members[1:])]
        entry = manhattan(ports[f"scan_in[{chain}]"], points[members[0]])
        exit_ = manhattan(points[members[-1]], ports[f"scan_out[{chain}]"])
        longest = max([longest] + hops)
        print(f"scan_order: chain {chain}: {len(members)} cells, longest hop {max(hops, default=0.0):.1f} um, "
              f"entry {entry:.1f} um, exit {exit_:.1f} um")
    sizes = [len(members) for members in chains]
    print(f"scan_order: {len(units)} cells in {len(chains)} chains of {min(sizes)} to {max(sizes)}, "
          f"longest hop {longest:.1f} um")


if __name__ == "__main__":
    main()
