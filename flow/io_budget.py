#!/usr/bin/env python3
"""Timing budgets of the SPI register port and the LVDS link from two routed images.

usage: io_budget.py L2_ROUTE FLOW_ROUTE    (each a route's path without .sdf)
       io_budget.py --self-test

Prints every routed figure of both routes, the budget tables of the specification with the
worse of the two, and fails on a missing net or cell, an unparsed SDF line, a missing database
figure, or a shell figure that differs between the routes."""

import argparse
import json
import math
import os
import re
import sys
import tempfile
from pathlib import Path

import check_pins
from check_cdc import ROOT, Fault
from check_hold import Sdf

SPEED = "speed_7"

# assumed until a board and a host are chosen, in ns
ASSUMED = {
    "board trace": 0.8,
    "board skew, SCLK to MOSI or CS#": 0.2,
    "host SCLK out, min": 0.0,
    "host SCLK out, max": 1.0,
    "host MOSI and CS# after its SCLK edge, max": 1.0,
    "host MISO setup": 1.5,
    "host MISO hold": 0.5,
    "global clock insertion, min": 0.0,
    "global clock insertion, max": 1.5,
    "input delay step": 0.025,
    "transmit pin skew, each side of the clock": 0.160,
    "board skew, lane to clock": 0.1,
    "host LVDS setup": 0.25,
    "host LVDS hold": 0.25,
}

SPI_PERIOD = 20.0
BIT = 1e3 / 480.0
WORD = 4 * BIT
HALF_BIT_STEPS = 42
DELAY_STEPS = 128
# IDDRX2F lanes that word alignment lines up: recorded cycles within three consecutive ones
ALIGN_WORDS = 2

SPI = "u_shell.u_regs.spi."
PAD = "{}$tr_io"
PASS_THROUGH = {"DCCA": "CLKI", "ECLKSYNCB": "ECLKI", "TRELLIS_ECLKBUF": "ECLKI", "CLKDIVF": "CLKI",
                "ECLKBRIDGECS": "CLK0"}


def package_lanes():
    text = (ROOT / "rtl" / "le_pkg.sv").read_text()
    lanes = {}
    for name in ("RX_LANES", "TX_LANES"):
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not match:
            raise Fault(f"{name} not found in rtl/le_pkg.sv")
        lanes[name] = int(match.group(1))
    return lanes["RX_LANES"], lanes["TX_LANES"]


class Database:
    def __init__(self, folder=None):
        if folder is None:
            try:
                folder = check_pins.trellis_db() / "ECP5" / "timing" / SPEED
            except check_pins.Fault as fault:
                raise Fault(str(fault))
        try:
            self.cells = json.loads((Path(folder) / "cells.json").read_text())
        except (OSError, ValueError) as error:
            raise Fault(f"timing database {folder}/cells.json cannot be read: {error}")

    def entries(self, kind):
        if kind not in self.cells:
            raise Fault(f"timing database has no {kind}")
        return self.cells[kind]

    def path(self, kind, source, sink):
        for entry in self.entries(kind):
            if entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink:
                values = entry["rising"] + entry["falling"]
                return min(values) / 1000.0, max(values) / 1000.0
        raise Fault(f"timing database has no {kind} arc {source} to {sink}")

    def check(self, kind, pin, clock, what):
        for entry in self.entries(kind):
            if entry["type"] == "SetupHold" and entry["pin"] == pin and entry["clock"][1] == clock:
                return max(entry[what]) / 1000.0
        raise Fault(f"timing database has no {kind} {what} of {pin} against {clock}")

    def figures(self):
        return {
            "LVCMOS33 input buffer": self.path("PIO:IOTYPE=LVCMOS33", "PAD", "PADDI"),
            "LVCMOS33 output buffer": self.path("PIO:IOTYPE=LVCMOS33", "PADDO", "PAD"),
            "LVDS input buffer": self.path("PIO:IOTYPE=LVDS", "PAD", "PADDI"),
            "LVDS output buffer": self.path("PIO:IOTYPE=LVDS", "PADDO", "PAD"),
            "ODDRX2F ECLK to output": self.path("IOLOGIC:MODE=ODDRX2F", "ECLK", "IOLDO"),
            "IDDRX2F setup": (self.check("IOLOGIC:MODE=IDDRX2F", "DI", "ECLK", "setup"),) * 2,
            "IDDRX2F hold": (self.check("IOLOGIC:MODE=IDDRX2F", "DI", "ECLK", "hold"),) * 2,
            "flop DI setup": (self.check("SLOGICB", "DI0", "CLK", "setup"),) * 2,
            "flop DI hold": (self.check("SLOGICB", "DI0", "CLK", "hold"),) * 2,
            "flop LSR setup": (self.check("SLOGICB", "LSR", "CLK", "setup"),) * 2,
            "flop LSR hold": (self.check("SLOGICB", "LSR", "CLK", "hold"),) * 2,
        }


def driver(sdf, load):
    if load not in sdf.driver:
        raise Fault(f"no net drives {load[0]}/{load[1]}")
    return sdf.driver[load]


def cell_type(sdf, name):
    if name not in sdf.cells:
        raise Fault(f"no cell {name}")
    return sdf.cells[name]


def clock_path(sdf, load, stop=None):
    """Routed delay from a clock source to a clock pin, back through the clock buffers, with the
    cells passed whose own delay nextpnr does not give."""
    low = high = 0.0
    passed = []
    while True:
        (cell, port), net_low, net_high = driver(sdf, load)
        low, high = low + net_low, high + net_high
        kind = cell_type(sdf, cell)
        if kind == stop or kind not in PASS_THROUGH:
            return (low, high), cell, passed
        arcs = [(a, b) for into, _, a, b in sdf.arcs[cell] if into == PASS_THROUGH[kind]]
        if arcs:
            low, high = low + min(a for a, _ in arcs), high + max(b for _, b in arcs)
        else:
            passed.append(kind)
        load = (cell, PASS_THROUGH[kind])


def spi_clocked(sdf, cell, dcc):
    return cell_type(sdf, cell) == "TRELLIS_FF" and driver(sdf, (cell, "CLK"))[0][0] == dcc


def forward(sdf, source, dcc):
    """Arrivals from an input pad at every flop pin clocked by the SPI clock, through LUTs."""
    found, other = {}, set()
    stack = [(source, 0.0, 0.0, 0)]
    while stack:
        pin, low, high, depth = stack.pop()
        if depth > 16:
            raise Fault(f"combinational path from {source[0]} deeper than 16 cells")
        for load, _ in sdf.loads.get(pin, []):
            _, net_low, net_high = sdf.driver[load]
            cell, port = load
            kind = cell_type(sdf, cell)
            if kind == "TRELLIS_COMB":
                for into, out, arc_low, arc_high in sdf.arcs[cell]:
                    if into == port:
                        stack.append(((cell, out), low + net_low + arc_low, high + net_high + arc_high, depth + 1))
            elif spi_clocked(sdf, cell, dcc):
                old = found.get(load, (math.inf, -math.inf))
                found[load] = (min(old[0], low + net_low), max(old[1], high + net_high))
            else:
                other.add(cell)
    return found, other


def backward(sdf, load, depth=0):
    """Every flop that reaches a pin through LUTs, with its arrival there from its clock edge."""
    if depth > 16:
        raise Fault(f"combinational path into {load[0]} deeper than 16 cells")
    (cell, port), net_low, net_high = driver(sdf, load)
    kind = cell_type(sdf, cell)
    if kind == "TRELLIS_FF":
        arcs = [(a, b) for into, out, a, b in sdf.arcs[cell] if into == "CLK" and out == port]
        if not arcs:
            raise Fault(f"no clock-to-output arc for {cell}")
        return {cell: (net_low + arcs[0][0], net_high + arcs[0][1])}
    if kind != "TRELLIS_COMB":
        raise Fault(f"{cell} ({kind}) drives {load[0]}/{load[1]} and is neither a LUT nor a flop")
    arrivals = {}
    for into, out, arc_low, arc_high in sdf.arcs[cell]:
        if out != port:
            continue
        for start, (low, high) in backward(sdf, (cell, into), depth + 1).items():
            old = arrivals.get(start, (math.inf, -math.inf))
            arrivals[start] = (min(old[0], low + arc_low + net_low), max(old[1], high + arc_high + net_high))
    if not arrivals:
        raise Fault(f"{cell} has no arc to {port}")
    return arrivals


def span(values):
    values = list(values)
    if not values:
        raise Fault("a figure has no paths")
    return min(v[0] for v in values), max(v[1] for v in values)


def spi_figures(sdf):
    figures = {}
    sclk_pad = PAD.format("spi_sclk")
    loads = [load for load, _ in sdf.loads.get((sclk_pad, "O"), [])]
    dccs = [cell for cell, _ in loads if cell_type(sdf, cell) == "DCCA"]
    if len(dccs) != 1 or len(loads) != 1:
        raise Fault(f"{sclk_pad} should drive one DCCA and nothing else, drives {loads}")
    dcc = dccs[0]
    figures["spi sclk pin to clock buffer"] = driver(sdf, (dcc, "CLKI"))[1:]
    flops = [cell for cell, kind in sdf.cells.items() if kind == "TRELLIS_FF" and cell.startswith(SPI)]
    if not flops:
        raise Fault(f"no flops under {SPI}")
    for cell in flops:
        source = driver(sdf, (cell, "CLK"))[0][0]
        if source != dcc:
            raise Fault(f"{cell} is clocked from {source}, not from the SPI clock buffer")

    for name in ("spi_mosi", "spi_cs_n"):
        found, _ = forward(sdf, (PAD.format(name), "O"), dcc)
        data = {load: value for load, value in found.items() if load[1] != "LSR"}
        resets = {load: value for load, value in found.items() if load[1] == "LSR"}
        if name == "spi_mosi":
            figures["spi mosi pin to flop data"] = span(data.values())
        else:
            figures["spi cs_n pin to flop reset"] = span(resets.values())

    # miso: the select (first_bit) and the shift register on the output LUT, the ready logic
    # behind its other inputs
    pad = (PAD.format("spi_miso"), "I")
    (lut, out), pad_low, pad_high = driver(sdf, pad)
    if cell_type(sdf, lut) != "TRELLIS_COMB":
        raise Fault(f"{lut} drives {pad[0]} and is not a LUT")
    select = shift = None
    ready = {}
    for into, port_out, arc_low, arc_high in sdf.arcs[lut]:
        if port_out != out:
            continue
        source = driver(sdf, (lut, into))[0][0]
        arrivals = backward(sdf, (lut, into))
        at_pad = {start: (low + arc_low + pad_low, high + arc_high + pad_high) for start, (low, high) in arrivals.items()}
        if source.startswith(SPI + "first_bit"):
            select = (arrivals[source], at_pad[source])
        elif source.startswith(SPI + "out_shift"):
            shift = at_pad[source]
        else:
            for start, (low, high) in arrivals.items():
                if spi_clocked(sdf, start, dcc):
                    ready.setdefault("at its LUT", []).append((low, high))
                    ready.setdefault("at the pad", []).append(at_pad[start])
                else:
                    ready.setdefault("static", set()).add(start)
    if select is None or shift is None:
        raise Fault(f"the MISO LUT {lut} has no input straight from first_bit or from out_shift")
    if "at its LUT" not in ready:
        raise Fault(f"the MISO LUT {lut} shows no ready logic clocked by the SPI clock")
    figures["spi miso select at its LUT"] = select[0]
    figures["spi miso from first_bit"] = select[1]
    figures["spi miso from out_shift"] = shift
    figures["spi miso ready logic at its LUT"] = span(ready["at its LUT"])
    figures["spi miso from the ready logic"] = span(ready["at the pad"])
    return figures, sorted(ready.get("static", ()))


def rx_figures(sdf, lanes):
    figures = {}
    clocks = set()
    for lane in range(lanes):
        iol = PAD.format(f"rx_data_pad[{lane}]") + "$IOL"
        cell_type(sdf, iol)
        delayed = driver(sdf, (iol, "DI"))
        if delayed[0] != (iol, "INDD"):
            raise Fault(f"{iol}/DI is not fed from its own input delay but from {delayed[0]}")
        pad = driver(sdf, (iol, "PADDI"))
        if pad[0] != (PAD.format(f"rx_data_pad[{lane}]"), "O"):
            raise Fault(f"{iol}/PADDI is not fed from its pad")
        inside = [(a, b) for into, out, a, b in sdf.arcs[iol] if into == "PADDI" and out == "INDD"]
        low = pad[1] + delayed[1] + (inside[0][0] if inside else 0.0)
        high = pad[2] + delayed[2] + (inside[0][1] if inside else 0.0)
        figures[f"rx lane {lane} pin to IDDRX2F"] = (low, high)
        delay, source, passed = clock_path(sdf, (iol, "ECLK"))
        if source != PAD.format("rx_clk_pad"):
            raise Fault(f"{iol}/ECLK traces to {source}, not to the receive clock pin")
        figures[f"rx lane {lane} clock pin to IDDRX2F"] = delay
        clocks.update(passed)
    return figures, sorted(clocks)


def tx_figures(sdf, lanes):
    figures = {}
    clocks = set()
    names = [f"tx_data_pad[{lane}]" for lane in range(lanes)] + ["tx_clk_pad"]
    for name in names:
        iol = PAD.format(name) + "$IOL"
        cell_type(sdf, iol)
        delay, source, passed = clock_path(sdf, (iol, "ECLK"), stop="ECLKSYNCB")
        if cell_type(sdf, source) != "ECLKSYNCB":
            raise Fault(f"{iol}/ECLK traces to {source}, not to an edge clock")
        out = driver(sdf, (PAD.format(name), "IOLDO"))
        if out[0] != (iol, "IOLDO"):
            raise Fault(f"{PAD.format(name)}/IOLDO is not fed from its own I/O logic")
        figures[f"tx {name} edge clock to ODDRX2F"] = delay
        figures[f"tx {name} ODDRX2F to pin"] = out[1:]
        clocks.update(passed)
    return figures, sorted(clocks)


def route_figures(path, rx_lanes, tx_lanes):
    sdf = Sdf(f"{path}.sdf")
    figures, static = spi_figures(sdf)
    rx, rx_clocks = rx_figures(sdf, rx_lanes)
    tx, tx_clocks = tx_figures(sdf, tx_lanes)
    figures.update(rx)
    figures.update(tx)
    notes = {"static MISO inputs": static, "receive clock cells without a delay": rx_clocks,
             "transmit clock cells without a delay": tx_clocks}
    return figures, notes


def worst(routes):
    names = routes[0][1].keys()
    return {name: (min(r[1][name][0] for r in routes), max(r[1][name][1] for r in routes)) for name in names}


def spi_budget(f, d, a):
    half = SPI_PERIOD / 2
    clock_min = a["board trace"] + d["LVCMOS33 input buffer"][0] + f["spi sclk pin to clock buffer"][0] \
        + a["global clock insertion, min"]
    clock_max = a["board trace"] + d["LVCMOS33 input buffer"][1] + f["spi sclk pin to clock buffer"][1] \
        + a["global clock insertion, max"]
    lead_max = a["host MOSI and CS# after its SCLK edge, max"] + a["board skew, SCLK to MOSI or CS#"]
    lead_min = -a["board skew, SCLK to MOSI or CS#"]
    ibuf = d["LVCMOS33 input buffer"]
    mosi, cs_n = f["spi mosi pin to flop data"], f["spi cs_n pin to flop reset"]

    # the select settles at the output LUT before the ready logic can change there
    masked = f["spi miso select at its LUT"][1] < f["spi miso ready logic at its LUT"][0]
    launch = [f["spi miso from first_bit"], f["spi miso from out_shift"]]
    if not masked:
        launch.append(f["spi miso from the ready logic"])
    miso = span(launch)
    obuf = d["LVCMOS33 output buffer"]
    out_min = a["host SCLK out, min"] + a["board trace"] + ibuf[0] + f["spi sclk pin to clock buffer"][0] \
        + a["global clock insertion, min"] + miso[0] + obuf[0] + a["board trace"]
    out_max = a["host SCLK out, max"] + a["board trace"] + ibuf[1] + f["spi sclk pin to clock buffer"][1] \
        + a["global clock insertion, max"] + miso[1] + obuf[1] + a["board trace"]

    rows = [
        ("MOSI setup at the shift flops", half + clock_min - (lead_max + a["board trace"] + ibuf[1] + mosi[1]),
         d["flop DI setup"][1], "D"),
        ("MOSI hold at the shift flops", half + lead_min + a["board trace"] + ibuf[0] + mosi[0] - clock_max,
         d["flop DI hold"][1], "D"),
        ("CS# falling, recovery before the first rising SCLK edge",
         half + clock_min - (lead_max + a["board trace"] + ibuf[1] + cs_n[1]), d["flop LSR setup"][1], "D"),
        ("CS# rising, after the last rising SCLK edge",
         half + lead_min + a["board trace"] + ibuf[0] + cs_n[0] - clock_max, d["flop LSR hold"][1], "D"),
        ("MISO setup at the host, launched on the rising edge", SPI_PERIOD - out_max, a["host MISO setup"], "A"),
        ("MISO hold at the host, launched on the rising edge", out_min, a["host MISO hold"], "A"),
        ("MISO setup at the host, launched on the falling edge", half - out_max, a["host MISO setup"], "A"),
    ]
    extra = {
        "ready logic masked by first_bit": masked,
        "MISO launch to its pad": miso,
        "MISO at the host after its rising edge": (out_min, out_max),
        "largest global clock insertion for MISO setup":
            a["global clock insertion, max"] + SPI_PERIOD - out_max - a["host MISO setup"],
    }
    return rows, extra


# The MISO path is judged in each route alone and the worse row taken, since whether the select
# masks the ready logic is a matter of one route's arrivals, and mixing the ready logic left
# unmasked in one route with a longer ready path that another masks describes neither.
def spi_worst(routes, database):
    budgets = [spi_budget(figures, database, ASSUMED) for _, figures, _ in routes]
    rows = [(name, min(rows[index][1] for rows, _ in budgets), required, mark)
            for index, (name, _, required, mark) in enumerate(budgets[0][0])]
    extras = [extra for _, extra in budgets]
    extra = {
        "ready logic masked by first_bit": all(e["ready logic masked by first_bit"] for e in extras),
        "ready logic masked per route": ", ".join(f"{label} {e['ready logic masked by first_bit']}"
                                                  for (label, _, _), e in zip(routes, extras)),
        "MISO launch to its pad": span(e["MISO launch to its pad"] for e in extras),
        "MISO at the host after its rising edge": span(e["MISO at the host after its rising edge"] for e in extras),
        "largest global clock insertion for MISO setup":
            min(e["largest global clock insertion for MISO setup"] for e in extras),
    }
    return rows, extra


def rx_budget(f, d, a, lanes):
    step = a["input delay step"]
    skews = [(f[f"rx lane {n} pin to IDDRX2F"][0] - f[f"rx lane {n} clock pin to IDDRX2F"][1],
              f[f"rx lane {n} pin to IDDRX2F"][1] - f[f"rx lane {n} clock pin to IDDRX2F"][0]) for n in range(lanes)]
    lane_data = [f[f"rx lane {n} pin to IDDRX2F"] for n in range(lanes)]
    skew = max(s[1] for s in lane_data) - min(s[0] for s in lane_data)
    aperture = d["IDDRX2F setup"][1] + d["IDDRX2F hold"][1]
    centre = HALF_BIT_STEPS * step
    # the edge is found at the near side of the lane's transition zone, so the worse side of the
    # sampling point is a bit less the offset, less one step of resolution, less the zone
    side = min(centre, BIT - centre) - step
    zone = side - max(d["IDDRX2F setup"][1], d["IDDRX2F hold"][1])
    rows = [
        ("input delay range, 127 steps", (DELAY_STEPS - 1) * step, BIT + step, "A"),
        ("sampling point from the edge found, 42 steps", centre, BIT / 2, "A"),
        ("worse side of the sampling point, less a step", side, max(d["IDDRX2F setup"][1], d["IDDRX2F hold"][1]), "D"),
        ("lane skew removed by word alignment", ALIGN_WORDS * WORD, skew, "R"),
    ]
    extra = {
        "lane to clock skew at the IDDRX2F": (min(s[0] for s in skews), max(s[1] for s in skews)),
        "lane to lane skew at the IDDRX2F": skew,
        "IDDRX2F aperture": aperture,
        "transition zone a lane may show": zone,
        "eye needed at the pins": BIT - zone,
    }
    return rows, extra


def tx_budget(f, d, a, lanes):
    names = [f"tx_data_pad[{n}]" for n in range(lanes)]

    def pin(name, corner):
        return f[f"tx {name} edge clock to ODDRX2F"][corner] + d["ODDRX2F ECLK to output"][corner] \
            + f[f"tx {name} ODDRX2F to pin"][corner] + d["LVDS output buffer"][corner]

    skews = [pin(name, corner) - pin("tx_clk_pad", corner) for name in names for corner in (0, 1)]
    routed = max(abs(s) for s in skews)
    edge = routed + a["transmit pin skew, each side of the clock"]
    side = BIT / 2 - edge - a["board skew, lane to clock"]
    rows = [
        ("data valid window at the pins", BIT - 2 * edge, 0.0, "A"),
        ("host setup, sampling half a bit after the clock edge", side, a["host LVDS setup"], "A"),
        ("host hold, sampling half a bit after the clock edge", side, a["host LVDS hold"], "A"),
    ]
    extra = {"routed lane to clock skew at the pins": routed,
             "data change from a clock edge at the pins": edge}
    return rows, extra


def report(routes, database, rx_lanes, tx_lanes, out):
    failed = []
    names = list(routes[0][1])
    for _, figures, _ in routes[1:]:
        if list(figures) != names:
            failed.append("the routes give different sets of figures")
    out.write("routed figures, ns (min max per route)\n")
    for name in names:
        values = [r[1][name] for r in routes]
        line = "  ".join(f"{low:7.3f} {high:7.3f}" for low, high in values)
        same = all(abs(v[0] - values[0][0]) < 5e-4 and abs(v[1] - values[0][1]) < 5e-4 for v in values)
        out.write(f"  {name:44s} {line}{'' if same else '  differs'}\n")
        if not same:
            failed.append(f"shell figure differs between the routes: {name}")
    for label, _, notes in routes:
        for key, value in notes.items():
            out.write(f"{label}: {key}: {', '.join(value) if value else 'none'}\n")
    out.write("database figures, ns (D)\n")
    for name, (low, high) in database.items():
        out.write(f"  {name:44s} {low:7.3f} {high:7.3f}\n")
    out.write("assumed figures, ns (A)\n")
    for name, value in ASSUMED.items():
        out.write(f"  {name:44s} {value:7.3f}\n")

    figures = worst(routes)
    for title, (rows, extra) in (("SPI register port", spi_worst(routes, database)),
                                 ("LVDS receive", rx_budget(figures, database, ASSUMED, rx_lanes)),
                                 ("LVDS transmit", tx_budget(figures, database, ASSUMED, tx_lanes))):
        out.write(f"{title}, worse of the routes\n")
        for name, result, required, mark in rows:
            out.write(f"  {name:58s} result {result:8.3f} required {required:8.3f} ({mark}) "
                      f"margin {result - required:8.3f}\n")
        for name, value in extra.items():
            if isinstance(value, tuple):
                value = f"{value[0]:.3f} {value[1]:.3f}"
            elif isinstance(value, float):
                value = f"{value:.3f}"
            out.write(f"  {name}: {value}\n")
    for line in failed:
        out.write(f"FAIL {line}\n")
    return failed


def run(paths, database_folder=None, lanes=None, out=sys.stdout):
    rx_lanes, tx_lanes = lanes or package_lanes()
    database = Database(database_folder).figures()
    routes = []
    for path in paths:
        figures, notes = route_figures(path, rx_lanes, tx_lanes)
        routes.append((os.path.basename(path), figures, notes))
    return report(routes, database, rx_lanes, tx_lanes, out)


def sample_sdf(rx_lanes=2, tx_lanes=2):
    """A small routed design with the pins, clocks and SPI cells the figures are taken from."""
    ff = [("CLK", "Q", 379, 460)]
    def lut(pins):
        return [(pin, "F", 176, 208) for pin in pins]

    cells = [("DCCA", "$gbuf$spi_sclk", [("CLKI", "CLKO", 0, 0)]), ("DCCA", "$gbuf$mgmt_clk", [("CLKI", "CLKO", 0, 0)]),
             ("ECLKBRIDGECS", "u_shell.rx_bridge", []), ("ECLKSYNCB", "u_shell.rx_eclk", []),
             ("TRELLIS_ECLKBUF", "u_shell.rx_eclk$buffer", []), ("EHXPLLL", "u_shell.pll_t", []),
             ("ECLKSYNCB", "u_shell.tx_eclk", []), ("TRELLIS_ECLKBUF", "u_shell.tx_eclk$buffer", [])]
    cells += [("TRELLIS_IO", f"{name}$tr_io", []) for name in ("spi_sclk", "spi_mosi", "spi_cs_n", "spi_miso", "rx_clk_pad")]
    cells += [("TRELLIS_FF", SPI + name, ff) for name in ("first_bit", "out_shift", "handed", "shift")]
    cells += [("TRELLIS_FF", name, ff) for name in ("u_shell.u_regs.port_ready", "u_shell.u_regs.spi_sync")]
    cells += [("TRELLIS_COMB", "u_shell.miso", lut("BCD")), ("TRELLIS_COMB", "u_shell.ready", lut("AB")),
              ("TRELLIS_COMB", SPI + "shift$in", lut("A"))]
    nets = [("spi_sclk$tr_io/O", "$gbuf$spi_sclk/CLKI", 250, 250),
            ("spi_mosi$tr_io/O", SPI + "shift$in/A", 5000, 6000), (SPI + "shift$in/F", SPI + "shift/DI", 0, 0),
            ("spi_cs_n$tr_io/O", SPI + "first_bit/LSR", 5500, 6500),
            ("spi_cs_n$tr_io/O", "u_shell.u_regs.spi_sync/DI", 6000, 7000),
            (SPI + "first_bit/Q", "u_shell.miso/B", 500, 800), (SPI + "out_shift/Q", "u_shell.miso/C", 600, 700),
            (SPI + "handed/Q", "u_shell.ready/A", 600, 700), ("u_shell.u_regs.port_ready/Q", "u_shell.ready/B", 700, 900),
            ("u_shell.ready/F", "u_shell.miso/D", 1200, 1500), ("u_shell.miso/F", "spi_miso$tr_io/I", 6000, 7000),
            ("$gbuf$mgmt_clk/CLKO", "u_shell.u_regs.port_ready/CLK", 0, 0),
            ("$gbuf$mgmt_clk/CLKO", "u_shell.u_regs.spi_sync/CLK", 0, 0),
            ("rx_clk_pad$tr_io/O", "u_shell.rx_bridge/CLK0", 250, 250),
            ("u_shell.rx_bridge/ECSOUT", "u_shell.rx_eclk/ECLKI", 50, 50),
            ("u_shell.rx_eclk/ECLKO", "u_shell.rx_eclk$buffer/ECLKI", 200, 200),
            ("u_shell.pll_t/CLKOP", "u_shell.tx_eclk/ECLKI", 100, 100),
            ("u_shell.tx_eclk/ECLKO", "u_shell.tx_eclk$buffer/ECLKI", 100, 100)]
    nets += [("$gbuf$spi_sclk/CLKO", f"{SPI}{name}/CLK", 0, 0) for name in ("first_bit", "out_shift", "handed", "shift")]
    for lane in range(rx_lanes):
        pad = f"rx_data_pad[{lane}]$tr_io"
        cells += [("TRELLIS_IO", pad, []), ("IOLOGIC", pad + "$IOL", [("CLK", "RXDATA0", 500, 500)])]
        nets += [(pad + "/O", pad + "$IOL/PADDI", 50, 50), (pad + "$IOL/INDD", pad + "$IOL/DI", 100, 100),
                 ("u_shell.rx_eclk$buffer/ECLKO", pad + "$IOL/ECLK", 0, 0)]
    for name in [f"tx_data_pad[{lane}]" for lane in range(tx_lanes)] + ["tx_clk_pad"]:
        pad = f"{name}$tr_io"
        cells += [("TRELLIS_IO", pad, []), ("IOLOGIC", pad + "$IOL", [])]
        nets += [(pad + "$IOL/IOLDO", pad + "/IOLDO", 100, 100), ("u_shell.tx_eclk$buffer/ECLKO", pad + "$IOL/ECLK", 0, 0)]

    def escape(name):
        return re.sub(r"([$\[\]])", r"\\\1", name)

    lines = ["(DELAYFILE", '(SDFVERSION "3.0")', '(DESIGN "top")', '(VENDOR "nextpnr")', '(PROGRAM "nextpnr")',
             "(DIVIDER /)", "(TIMESCALE 1ps)", "(CELL", '(CELLTYPE "top")', "(INSTANCE )", "(DELAY", "(ABSOLUTE"]
    lines += [f"(INTERCONNECT {escape(a)} {escape(b)} ({low}:{low}:{high}) ({low}:{low}:{high}))"
              for a, b, low, high in nets]
    lines += [")", ")", ")"]
    for kind, name, arcs in cells:
        lines += ["(CELL", f'(CELLTYPE "{kind}")', f"(INSTANCE {escape(name)})"]
        if arcs:
            lines += ["(DELAY", "(ABSOLUTE"]
            lines += [f"(IOPATH {a} {b} ({low}:{low}:{high}) ({low}:{low}:{high}))" for a, b, low, high in arcs]
            lines += [")", ")"]
        lines.append(")")
    lines.append(")")
    return "\n".join(lines) + "\n"


def self_test():
    import io
    base = sample_sdf()
    miso_net = next(line for line in base.splitlines() if "spi_miso\\$tr_io/I" in line)
    cases = [
        ("identical routes", base, True, None),
        ("a shell route that differs", base.replace("(5000:5000:6000)", "(5000:5000:6100)"), False, "differs"),
        ("the MISO pad's net missing", base.replace(miso_net + "\n", ""), None, "no net drives spi_miso"),
        ("an unparsed line", base.replace("(TIMESCALE 1ps)", "(TIMESCALE 1ps)\n(SKEW 5)"), None, "unparsed"),
        ("a receive lane missing", base.replace("(INSTANCE rx_data_pad\\[1\\]\\$tr_io\\$IOL)", "(INSTANCE spare)"),
         None, "no cell rx_data_pad[1]"),
        ("an SPI flop on another clock", base.replace("$gbuf\\$spi_sclk/CLKO u_shell.u_regs.spi.handed",
                                                      "$gbuf\\$mgmt_clk/CLKO u_shell.u_regs.spi.handed"),
         None, "not from the SPI clock buffer"),
    ]
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        reference = os.path.join(folder, "l2")
        Path(reference + ".sdf").write_text(base)
        for name, text, passes, message in cases:
            other = os.path.join(folder, "flow")
            Path(other + ".sdf").write_text(text)
            out = io.StringIO()
            try:
                problems = run([reference, other], lanes=(2, 2), out=out)
                verdict, said = not problems, " ".join(problems)
            except Fault as fault:
                verdict, said = None, str(fault)
            ok = verdict == passes and (message is None or message in said)
            if passes:
                text = out.getvalue()
                ok = ok and "spi mosi pin to flop data                      5.176   6.208" in text \
                    and "ready logic masked by first_bit: True" in text
            if not ok:
                failed += 1
                print(f"io_budget self-test: {name}: expected {passes} with '{message}', got {verdict}: {said}")
            else:
                print(f"io_budget self-test: {name}: {'passes' if verdict else 'fails'} as it must"
                      f"{': ' + said if said else ''}")
    # the ready logic unmasked in one route and masked, behind a longer path, in the other: the
    # MISO launch is that of the first route alone
    late_select = base.replace("first_bit/Q u_shell.miso/B (500:500:800) (500:500:800)",
                               "first_bit/Q u_shell.miso/B (2500:2500:3000) (2500:2500:3000)")
    long_ready = base.replace("ready/F u_shell.miso/D (1200:1200:1500) (1200:1200:1500)",
                              "ready/F u_shell.miso/D (4000:4000:5000) (4000:4000:5000)")
    with tempfile.TemporaryDirectory() as folder:
        for name, text in (("l2", late_select), ("flow", long_ready)):
            Path(os.path.join(folder, name + ".sdf")).write_text(text)
        out = io.StringIO()
        run([os.path.join(folder, "l2"), os.path.join(folder, "flow")], lanes=(2, 2), out=out)
        text = out.getvalue()
        if "MISO launch to its pad: 7.055 10.668" in text and "ready logic masked per route: l2 False, flow True" in text:
            print("io_budget self-test: the MISO launch taken per route, 10.668 ns, not mixed across the routes")
        else:
            failed += 1
            launch = [line for line in text.splitlines() if "MISO launch" in line]
            print(f"io_budget self-test: the MISO launch mixed across the routes: {launch}")
    print(f"io_budget self-test: {len(cases) + 1 - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    if sys.argv[1:] == ["--self-test"]:
        return self_test()
    parser = argparse.ArgumentParser(description="SPI and LVDS timing budgets from an L2 and a flow route")
    parser.add_argument("l2", help="the L2 route, without .sdf")
    parser.add_argument("flow", help="the flow route, without .sdf")
    args = parser.parse_args()
    try:
        problems = run([args.l2, args.flow])
    except Fault as fault:
        print(f"io_budget: FAIL {fault}")
        return 1
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
