# A cell that nextpnr made itself has a numbered name that changes with the
# rest of the design, so it is known by the names of the nets on its ports.
# A cell packed into a cluster with shell cells (a carry chain, a LUT and its
# flip-flop, a LUT RAM and its write port) is known by its path from the
# cluster's first named shell cell. A core cell in such a cluster is a partner
# of the shell, whose key names the same slice position in every image.

from collections import defaultdict

# driver and user ports of the nets inside a cluster
CLUSTER_PORTS = ({("FCO", "FCI"), ("F", "DI")}
                 | {("WDO%d" % i, "WD") for i in range(4)}
                 | {("WADO%d" % i, "WAD%d" % i) for i in range(4)})


def cell_key(name, cell):
    if not name.startswith("$nextpnr"):
        return name
    parts = []
    # plain loops, because nextpnr's port iterators cannot be iterated twice
    for port, info in cell.ports:
        net = info.net
        if net is None:
            continue
        if not net.name.startswith("$nextpnr"):
            parts.append("%s=%s" % (port, net.name))
            continue
        # a numbered net is known by the named cells on it
        ends = []
        if net.driver.cell is not None and not net.driver.cell.name.startswith("$nextpnr"):
            ends.append("%s.%s" % (net.driver.cell.name, net.driver.port))
        for user in net.users:
            if user.cell is not None and not user.cell.name.startswith("$nextpnr"):
                ends.append("%s.%s" % (user.cell.name, user.port))
        parts.append("%s~%s" % (port, "+".join(sorted(ends))))
    return "@" + ",".join(sorted(parts))


def in_shell(key):
    return key.startswith("u_shell.") or "=u_shell." in key


def is_partner(key):
    return key.startswith("partner:")


def cluster_links(ctx):
    """cell name to {neighbour name: labels of the cluster nets between them}"""
    links = defaultdict(lambda: defaultdict(set))
    for _, net in ctx.nets:
        driver = net.driver
        if driver.cell is None:
            continue
        for user in net.users:
            if user.cell is None or (driver.port, user.port) not in CLUSTER_PORTS:
                continue
            links[driver.cell.name][user.cell.name].add(">%s:%s" % (driver.port, user.port))
            links[user.cell.name][driver.cell.name].add("<%s:%s" % (driver.port, user.port))
    return links


def clusters(ctx, links=None):
    """lists of cell names, one per cluster of two or more cells"""
    links = cluster_links(ctx) if links is None else links
    seen, groups = set(), []
    for start in links:
        if start in seen:
            continue
        seen.add(start)
        group, stack = [], [start]
        while stack:
            name = stack.pop()
            group.append(name)
            for other in links[name]:
                if other not in seen:
                    seen.add(other)
                    stack.append(other)
        groups.append(group)
    return groups


def cell_keys(ctx):
    """cell name to key for every cell"""
    keys = {}
    for name, cell in ctx.cells:
        keys[name] = cell_key(name, cell)
    links = cluster_links(ctx)
    for group in clusters(ctx, links):
        named = sorted(n for n in group if not n.startswith("$nextpnr") and in_shell(n))
        if not named:
            continue
        anchor = named[0]

        # breadth first from the anchor, in the order of the path labels and
        # never of the names, which differ between images
        paths = {anchor: anchor}
        frontier = [anchor]
        while frontier:
            following = []
            for name in frontier:
                steps = sorted((",".join(sorted(labels)), other)
                               for other, labels in links[name].items() if other not in paths)
                for label, other in steps:
                    if other in paths:
                        continue
                    paths[other] = "%s/%s" % (paths[name], label)
                    following.append(other)
            frontier = sorted(following, key=paths.get)
        for name in group:
            if name.startswith("$nextpnr"):
                keys[name] = "%s~%s" % (anchor, paths[name][len(anchor) + 1:])
            elif not in_shell(name):
                keys[name] = "partner:%s~%s" % (anchor, paths[name][len(anchor) + 1:])
    return keys


def read_placement(path):
    """cell key to bel, with keys that occur more than once left out"""
    places, repeated = {}, set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.rstrip("\n").split("\t")
            if len(parts) < 2 or not parts[0] or not parts[1]:
                raise ValueError("%s:%d: unparsed line" % (path, number))
            if parts[0] in places:
                repeated.add(parts[0])
            places[parts[0]] = parts[1]
    for key in repeated:
        del places[key]
    return places
