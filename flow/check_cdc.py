#!/usr/bin/env python3
import argparse
import importlib.util
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# largest fabric flop setup in nextpnr's speed 7 model is 0.36 ns (LSR), so every endpoint gets 0.4 ns
SETUP_NS = 0.4
MARGIN_NS = 1.0

# nextpnr has no timing arc from a PLL lock output or from a LUT RAM's write clock to its read data
UNTIMED_KINDS = {"pll", "memory"}

JUDGED = {"gray", "level", "toggle", "handshake", "data", "phase"}
SYNCHRONIZERS = {"gray", "level", "toggle", "handshake"}

COMBINATIONAL = {"LUT4", "CCU2C", "DELAYF", "PFUMX", "L6MUX21"}
CLOCKING = {"EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCCA", "DCSC", "ECLKBRIDGECS"}
PASSIVE = COMBINATIONAL | CLOCKING | {"TRELLIS_IO", "$scopeinfo"}


class Fault(Exception):
    pass


def load_inventory(path):
    spec = importlib.util.spec_from_file_location("cdc_inventory", path)
    inventory = importlib.util.module_from_spec(spec)
    sys.path.insert(0, str(ROOT / "flow"))
    try:
        spec.loader.exec_module(inventory)
    except (OSError, SyntaxError) as error:
        raise Fault(f"inventory {path} cannot be read: {error}")
    finally:
        sys.path.pop(0)
    for name in ("DOMAINS", "CROSSINGS"):
        if not hasattr(inventory, name):
            raise Fault(f"inventory {path} defines no {name}")
    names = [row["name"] for row in inventory.CROSSINGS]
    for row in inventory.CROSSINGS:
        if names.count(row["name"]) > 1:
            raise Fault(f"inventory names crossing '{row['name']}' twice")
        for domain in row["source"] + (row["dest"],):
            if domain != "async" and domain not in inventory.DOMAINS:
                raise Fault(f"crossing '{row['name']}' names unknown domain {domain}")
        if row["method"] in ("data", "memory") and row["request"] not in names:
            raise Fault(f"crossing '{row['name']}' names no known request")
        if row["method"] == "phase" and not row["budget"]:
            raise Fault(f"crossing '{row['name']}' has no phase budget")
    return inventory


def parameter(value):
    text = str(value).strip()
    return int(text, 2) if re.fullmatch(r"[01]+", text) else int(text)


class Netlist:
    def __init__(self, path, domains):
        try:
            data = json.loads(Path(path).read_text())
        except (OSError, ValueError) as error:
            raise Fault(f"netlist {path} cannot be read: {error}")
        modules = data.get("modules", {})
        tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise Fault(f"netlist {path} has {len(tops)} top modules, expected one")
        module = modules[tops[0]]
        self.cells = module["cells"]
        self.domains = [(name, re.compile(pattern)) for name, (pattern, _) in domains.items()]

        self.names = defaultdict(set)
        for name, net in module["netnames"].items():
            bits = net["bits"]
            for i, bit in enumerate(bits):
                if isinstance(bit, int):
                    self.names[bit].add(name)
                    if len(bits) > 1 or net.get("offset", 0):
                        index = net.get("offset", 0) + (len(bits) - 1 - i if net.get("upto") else i)
                        self.names[bit].add(f"{name}[{index}]")

        self.driver = {}
        self.pin_of = {}
        self.pins = set()
        for name, port in module["ports"].items():
            for i, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{i}]"
                self.pins.add(label)
                if isinstance(bit, int):
                    self.pin_of[bit] = label
                    if port["direction"] == "input":
                        self.driver[bit] = ("pin", label)

        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                for bit in cell["connections"].get(port, []):
                    if isinstance(bit, int):
                        if direction == "output":
                            self.driver[bit] = (name, port)
                        else:
                            self.loads[bit].append((name, port))
        self.cones = {}
        self.clocks = {}

    def domain(self, bit):
        if bit not in self.clocks:
            names = self.names.get(bit, set())
            found = {domain for domain, pattern in self.domains for name in names if pattern.search(name)}
            if len(found) != 1:
                raise Fault(f"unknown clock: net {sorted(names)[:3]} matches {len(found)} domains")
            self.clocks[bit] = found.pop()
        return self.clocks[bit]

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits else None

    def edge(self, cell):
        return "negedge" if self.cells[cell]["parameters"].get("CLKMUX", "CLK").strip() == "INV" else "posedge"

    def ebr_clock(self, cell, port):
        # at 36 bits a DP16KD is pseudo dual port, written through A and read through B on both buses
        parameters = self.cells[cell]["parameters"]
        wide = any(parameter(parameters.get(f"DATA_WIDTH_{side}", "0")) == 36 for side in "AB")
        if wide and port.startswith("DO"):
            return "CLKB"
        if wide and port.startswith("DI"):
            return "CLKA"
        return "CLK" + re.match(r"[A-Z]+?([AB])\d*$", port).group(1)

    def launch(self, cell, port):
        kind = self.cells[cell]["type"]
        if kind == "TRELLIS_FF" and port == "Q":
            return (cell, self.domain(self.bit(cell, "CLK")), self.edge(cell), "flop")
        if kind == "DP16KD" and port.startswith("DO"):
            return (cell, self.domain(self.bit(cell, self.ebr_clock(cell, port))), "posedge", "ebr")
        if kind in ("IDDRX2F", "IDDRX1F") and port.startswith("Q"):
            return (cell, self.domain(self.bit(cell, "SCLK")), "posedge", "gearbox")
        if kind == "EHXPLLL" and port == "LOCK":
            return ("pll:" + cell, "async", None, "pll")
        if kind == "TRELLIS_IO" and port == "O":
            return ("pin:" + self.pin_of.get(self.bit(cell, "B"), cell), "async", None, "pin")
        if kind in CLOCKING:
            return ("clock:" + cell, "clock", None, "clock")
        return None

    def cone(self, bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in self.cones:
            if self.cones[bit] is None:
                raise Fault(f"combinational loop through net {sorted(self.names.get(bit, {bit}))[:2]}")
            return self.cones[bit]
        self.cones[bit] = None
        driver = self.driver.get(bit)
        starts = set()
        inputs = []
        if driver and driver[0] == "pin":
            starts.add(("pin:" + driver[1], "async", None, "pin"))
        elif driver:
            cell, port = driver
            info = self.cells[cell]
            start = self.launch(cell, port)
            if start:
                starts.add(start)
            elif info["type"] == "DELAYF":
                # the control inputs step the delay line and carry no data to its output
                inputs = ["A"]
            elif info["type"] in COMBINATIONAL:
                inputs = [name for name, direction in info["port_directions"].items() if direction == "input"]
            elif info["type"] == "TRELLIS_DPR16X4" and port == "DO":
                starts.add((cell, self.domain(self.bit(cell, "WCK")), "posedge", "memory"))
                inputs = ["RAD"]
            else:
                raise Fault(f"unparsed netlist cell {cell} of type {info['type']} drives data from port {port}")
            for name in inputs:
                for source in info["connections"].get(name, []):
                    starts |= self.cone(source)
        self.cones[bit] = frozenset(starts)
        return self.cones[bit]

    def endpoints(self):
        for name, info in self.cells.items():
            kind = info["type"]
            connections = info["connections"]
            if kind == "TRELLIS_FF":
                domain = self.domain(connections["CLK"][0])
                for port in ("DI", "CE", "LSR"):
                    if port in connections:
                        yield name, port, domain, connections[port][0]
            elif kind == "DP16KD":
                for port, bits in connections.items():
                    if re.match(r"(DI|AD|CE|OCE|WE|CS|RST)[AB]\d*$", port):
                        yield name, port, self.domain(connections[self.ebr_clock(name, port)][0]), bits[0]
            elif kind == "TRELLIS_DPR16X4":
                domain = self.domain(connections["WCK"][0])
                for port in ("WAD", "DI"):
                    for i, bit in enumerate(connections.get(port, [])):
                        yield name, f"{port}{i}", domain, bit
                yield name, "WRE", domain, connections["WRE"][0]
            elif kind in ("IDDRX2F", "IDDRX1F"):
                yield name, "D", self.domain(connections.get("ECLK", connections["SCLK"])[0]), connections["D"][0]
                yield name, "RST", self.domain(connections["SCLK"][0]), connections["RST"][0]
            elif kind in ("ODDRX2F", "ODDRX1F"):
                for port in ("D0", "D1", "D2", "D3", "RST"):
                    if port in connections:
                        yield name, port, self.domain(connections["SCLK"][0]), connections[port][0]
            elif kind not in PASSIVE:
                raise Fault(f"unparsed netlist cell {name} of type {kind}")

    def report_keys(self, cell, port):
        # the packer renames M for DI, and moves registers beside a pad into its I/O logic
        info = self.cells[cell]
        keys = [(cell, port)]
        if info["type"] == "TRELLIS_FF":
            if port == "DI":
                keys.append((cell, "M"))
            for load, load_port in self.loads.get(info["connections"]["Q"][0], []):
                if self.cells[load]["type"] == "TRELLIS_IO":
                    if port == "DI" and load_port in ("I", "T"):
                        keys.append((load + "$IOL", "TXDATA0" if load_port == "I" else "TSDATA0"))
                    elif port in ("LSR", "CE"):
                        keys.append((load + "$IOL", port))
            pad = self.driver.get(info["connections"]["DI"][0])
            if pad and pad[0] in self.cells and self.cells[pad[0]]["type"] == "TRELLIS_IO" and port in ("LSR", "CE"):
                keys.append((pad[0] + "$IOL", port))
        if info["type"] == "TRELLIS_DPR16X4":
            keys += [(f"{cell}$DPRAM_COMB{i}", port) for i in range(4)]
        return keys


def clock_name(event):
    if event == "<async>":
        return None
    edge, _, name = event.partition(" ")
    if edge not in ("posedge", "negedge") or not name:
        raise Fault(f"unparsed report event '{event}'")
    return re.sub(r"\$TRELLIS_IO_IN$", "", re.sub(r"^\$glbnet\$", "", name))


def load_report(path, domains):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Fault(f"report {path} cannot be read: {error}")
    if "detailed_net_timings" not in report:
        raise Fault(f"report {path} has no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    nets = report["detailed_net_timings"]
    if not isinstance(nets, list) or not nets:
        raise Fault(f"report {path} has an empty detailed_net_timings section")
    patterns = [(name, re.compile(pattern)) for name, (pattern, _) in domains.items()]

    def domain_of(event):
        name = clock_name(event)
        if name is None:
            return "async"
        found = [domain for domain, pattern in patterns if pattern.search(name)]
        if len(found) != 1:
            raise Fault(f"unknown clock '{name}' in the report")
        return found[0]

    # Each endpoint is listed once per launch domain, but the launch is named only for the whole
    # net and only from its first row, so launches are taken from the netlist instead.
    rows = defaultdict(list)
    for index, net in enumerate(nets):
        try:
            if not isinstance(net["endpoints"], list) or not isinstance(net["driver"], str):
                raise TypeError
            for end in net["endpoints"]:
                low, high = (float(value) for value in end["delay"])
                if not (math.isfinite(low) and math.isfinite(high)) or not 0 <= low <= high:
                    raise ValueError
                rows[(end["cell"], end["port"])].append((low, high, domain_of(end["event"])))
        except (KeyError, TypeError, ValueError):
            raise Fault(f"unparsed report entry {index}: {json.dumps(net)[:160]}")

    constraints = {}
    for clock, figures in report.get("fmax", {}).items():
        found = [domain for domain, pattern in patterns if pattern.search(clock_name("posedge " + clock))]
        if len(found) == 1:
            constraints[found[0]] = float(figures["constraint"])
    return rows, constraints


def base_cell(name):
    while True:
        shorter = re.sub(r"\$(IOL|tr_io|DPRAM_COMB\d|RAMW_SLICE|CCU2_COMB\d)$", "", name)
        if shorter == name:
            return name
        name = shorter


def matches(row, start, cell, port, net_names, source):
    return (start[1] in row["source"]
            and (not row["start"] or re.search(row["start"], start[0]))
            and re.search(row["end"], cell)
            and (not row["port"] or re.fullmatch(row["port"], port))
            and (not row["net"] or any(re.search(row["net"], name) for name in net_names))
            and (not row["src"] or re.search(row["src"], source))
            and (not row["start_edge"] or start[2] == row["start_edge"]))


def rtl_instances(root):
    found = set()
    for path in sorted(Path(root).rglob("*.sv")):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        module = re.search(r"\bmodule\s+(\w+)", text)
        if not module:
            continue
        for use in re.finditer(r"\b(le_sync|le_async_fifo|le_reset_sync)\b", text[module.end():]):
            rest = text[module.end() + use.end():]
            if re.match(r"\s*#\s*\(", rest):
                depth, i = 0, rest.index("(")
                while True:
                    depth += {"(": 1, ")": -1}.get(rest[i], 0)
                    i += 1
                    if depth == 0 or i == len(rest):
                        break
                rest = rest[i:]
            name = re.match(r"\s*(\w+)\s*\(", rest)
            if name:
                found.add(f"{module.group(1)}.{name.group(1)}")
    return found


def check(netlist_path, report_path, inventory_path, rtl_root=None, quiet=False):
    inventory = load_inventory(inventory_path)
    netlist = Netlist(netlist_path, inventory.DOMAINS)
    rows, constraints = load_report(report_path, inventory.DOMAINS)
    faults = []

    strangers = sorted({cell for cell, _ in rows
                        if base_cell(cell) not in netlist.cells and base_cell(cell) not in netlist.pins})
    if strangers:
        faults.append(f"report and netlist differ: {len(strangers)} report cells are not in the netlist "
                      f"(first {strangers[0]})")

    periods = {}
    for domain, (_, mhz) in inventory.DOMAINS.items():
        periods[domain] = 1000.0 / mhz
        if domain in constraints and abs(constraints[domain] - mhz) > 0.005 * mhz:
            faults.append(f"clock constraint of {domain} is {constraints[domain]:.2f} MHz in the report, "
                          f"{mhz:.2f} MHz in the inventory")

    # crossings in the netlist, each path given to the first inventory row that matches it
    paths = defaultdict(list)
    cones = {}
    unlisted = set()
    for cell, port, domain, bit in netlist.endpoints():
        cone = netlist.cone(bit)
        foreign = [start for start in cone if start[1] != domain]
        if not foreign:
            continue
        cones[(cell, port)] = (domain, cone)
        source = netlist.cells[cell].get("attributes", {}).get("src", "")
        for start in foreign:
            if start[1] == "clock":
                faults.append(f"clock used as data: {start[0]} reaches {cell}.{port}")
                continue
            for index, row in enumerate(inventory.CROSSINGS):
                if row["dest"] == domain and matches(row, start, cell, port, netlist.names.get(bit, ()), source):
                    paths[index].append((start, cell, port))
                    break
            else:
                unlisted.add((start[1], domain, start[0], cell, port, source.split("|")[0]))
    for source, dest, start, cell, port, line in sorted(unlisted):
        faults.append(f"unlisted crossing {source} -> {dest}: {start} -> {cell}.{port} ({line})")

    # routed figures of each crossing
    results = []
    figures = {}
    for index, row in enumerate(inventory.CROSSINGS):
        found = paths.get(index, [])
        ends = sorted({(cell, port) for _, cell, port in found})
        label = f"'{row['name']}'"
        low = high = None
        note = ""
        if not found:
            note = "absent" if row["count"] and row["count"][0] == 0 else "missing"
            if note == "missing":
                faults.append(f"missing crossing {label}: no {'/'.join(row['source'])} -> {row['dest']} "
                              f"path in the netlist")
            results.append((row, 0, low, high, note))
            continue
        if row["count"] and not row["count"][0] <= len(ends) <= row["count"][1]:
            low_count, high_count = row["count"]
            want = low_count if low_count == high_count else f"{low_count} to {high_count}"
            faults.append(f"crossing {label} expects {want} endpoints, found {len(ends)}")

        if row["method"] in SYNCHRONIZERS:
            for cell, port in ends:
                cone = cones[(cell, port)][1]
                if len(cone) != 1 and not row["logic"]:
                    faults.append(f"logic in front of synchronizer in {label}: {cell}.{port} is fed by "
                                  f"{len(cone)} startpoints ({', '.join(sorted(s[0] for s in cone)[:3])})")
        if row["method"] == "gray" and len({start[0] for start, _, _ in found}) != len(ends):
            faults.append(f"crossing {label}: {len(ends)} pointer bits come from "
                          f"{len({start[0] for start, _, _ in found})} flops")

        # Rows of every launch are used, own domain included, which can only raise the figure.
        untimed = []
        for cell, port in ends:
            domain, cone = cones[(cell, port)]
            timed = [timing for key in netlist.report_keys(cell, port) for timing in rows.get(key, [])]
            launches = {(start[1], start[2]) for start in cone if start[3] not in UNTIMED_KINDS}
            foreign = {launch for launch in launches if launch[0] != domain}
            if not timed or not foreign or len(timed) < len(launches):
                untimed.append(cell)
                continue
            for timing in timed:
                if timing[2] != domain:
                    faults.append(f"report captures {cell}.{port} on {timing[2]}, the netlist on {domain}")
            low = min([timing[0] for timing in timed] + ([low] if low is not None else []))
            high = max([timing[1] for timing in timed] + ([high] if high is not None else []))
        if untimed and not row["untimed"] and row["method"] in JUDGED:
            faults.append(f"crossing {label}: {len(untimed)} endpoints not in the routed timing "
                          f"(first {untimed[0]})")
        if untimed:
            note = f"{len(untimed)} untimed"
        figures[row["name"]] = (low, high)
        results.append((row, len(ends), low, high, note))

    # bounds
    table = []
    for row, count, low, high, note in results:
        method = row["method"]
        worst = limit = None
        if method == "gray" and low is not None:
            worst = high - low
            limit = periods[row["source"][0]] - SETUP_NS - MARGIN_NS
        elif method in ("level", "toggle", "handshake") and high is not None:
            worst = high
            limit = periods[row["dest"]] - SETUP_NS - MARGIN_NS
        elif method == "data" and high is not None:
            request = figures[row["request"]][0]
            if request is None:
                faults.append(f"crossing '{row['name']}' has no timed request '{row['request']}'")
            else:
                worst = high - request
                limit = periods[row["dest"]] - SETUP_NS - MARGIN_NS
        elif method == "phase" and high is not None:
            worst = high
            limit = row["budget"] - SETUP_NS - MARGIN_NS
        elif high is not None:
            worst = high

        if note in ("missing", "absent"):
            verdict = note
        elif limit is not None:
            verdict = "pass" if worst <= limit else "FAIL"
            if verdict == "FAIL":
                faults.append(f"crossing '{row['name']}' exceeds its bound: {worst:.2f} ns against {limit:.2f} ns")
        else:
            verdict = "untimed" if worst is None else "reported"
        if note and note not in ("missing", "absent"):
            verdict += f" ({note})"
        table.append((row["name"], method, "/".join(row["source"]), row["dest"], count, worst, limit, verdict))

    # inventory against the RTL
    if rtl_root:
        listed = {name for row in inventory.CROSSINGS for name in row["rtl"]}
        present = rtl_instances(rtl_root)
        for name in sorted(present - listed):
            faults.append(f"RTL synchronizer or FIFO {name} is not in the inventory")
        for name in sorted(listed - present):
            faults.append(f"inventory names {name}, which the RTL does not contain")

    if not quiet:
        print_table(table)
    return faults, table


def print_table(table):
    lines = [("crossing", "method", "from", "to", "ends", "worst ns", "limit ns", "result")]
    for name, method, source, dest, count, worst, limit, verdict in table:
        lines.append((name, method, source, dest, str(count), "-" if worst is None else f"{worst:.2f}",
                      "-" if limit is None else f"{limit:.2f}", verdict))
    widths = [max(len(line[i]) for line in lines) for i in range(len(lines[0]))]
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser(description="Check every clock crossing of a routed design against its bound.")
    parser.add_argument("netlist", nargs="?", help="the synthesized netlist (yosys JSON) that nextpnr routed")
    parser.add_argument("report", nargs="?", help="nextpnr --report file written with --detailed-timing-report")
    parser.add_argument("--inventory", default=str(ROOT / "flow" / "cdc_crossings.py"))
    parser.add_argument("--rtl", help="RTL folder whose synchronizers and FIFOs the inventory must cover")
    parser.add_argument("--self-test", action="store_true", help="route a small example and plant faults in it")
    parser.add_argument("--build", default=str(ROOT / "build" / "cdc" / "self-test"))
    args = parser.parse_args()

    if args.self_test:
        from cdc_selftest import run
        sys.exit(run(Path(args.build)))
    if not args.netlist or not args.report:
        parser.error("a netlist and a report are needed")

    try:
        rtl = args.rtl
        if rtl is None:
            root = getattr(load_inventory(args.inventory), "RTL_ROOT", None)
            rtl = str(ROOT / root) if root else None
        faults, _ = check(args.netlist, args.report, args.inventory, rtl)
    except Fault as fault:
        faults = [str(fault)]
    finish(faults)


def finish(faults):
    for fault in faults:
        print(f"FAULT: {fault}")
    print(f"{len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
