# A cell that nextpnr made itself has a numbered name that changes with the
# rest of the design, so it is known by the names of the nets on its ports.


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


def read_placement(path):
    """cell key to bel, with keys that occur more than once left out"""
    places, repeated = {}, set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.rstrip("\n").rsplit(" ", 1)
            if len(parts) != 2 or not parts[1]:
                raise ValueError("%s:%d: unparsed line" % (path, number))
            if parts[0] in places:
                repeated.add(parts[0])
            places[parts[0]] = parts[1]
    for key in repeated:
        del places[key]
    return places
