# Every crossing of le_top. The ends of a crossing are regular expressions over flattened cell
# names (end, start), endpoint port, endpoint net names and the endpoint's RTL source line, and the
# first row that matches a path takes it, so narrow rows come before broad ones.

DOMAINS = {
    "rx_clk":      (r"(^|\.)rx_clk$", 120.0),
    "tx_clk":      (r"(^|\.)tx_clk$", 120.0),
    "sram_clk":    (r"(^|\.)sram_clk$", 120.0),
    "capture_clk": (r"(^|\.)capture_clk$", 120.0),
    "core_clk":    (r"(^|\.)core_clk$", 75.0),
    "mgmt_clk":    (r"(^|\.)mgmt_clk$", 50.0),
    "spi_sclk":    (r"(^|\.)spi_sclk$", 50.0),
    "rx_eclk":     (r"u_link_rx\.u_phy\.(u_clock\.)?eclk$", 240.0),
    "tx_eclk":     (r"u_link_tx\.u_phy\.(u_clock\.)?eclk$", 240.0),
}

# capture_clk trails sram_clk by 4 5/8 cycles of the 600 MHz VCO and falls half a cycle later
SRAM_NS = 1000.0 / 120.0
CAPTURE_LAG_NS = (8 - 4 + 5 / 8) * 1000.0 / 600.0
CAPTURE_FALL_NS = (CAPTURE_LAG_NS + SRAM_NS / 2) % SRAM_NS

PLL_LOCK = "no timing arc from a PLL lock output"
LUT_RAM = "no timing arc from a LUT RAM write clock to its read data"


def crossing(name, method, source, dest, end, start=None, port=None, net=None, src=None, start_edge=None,
             count=None, request=None, budget=None, untimed=None, logic=None, rtl=()):
    if isinstance(count, int):
        count = (count, count)
    return {"name": name, "method": method, "source": (source,) if isinstance(source, str) else tuple(source),
            "dest": dest, "end": end, "start": start, "port": port, "net": net, "src": src,
            "start_edge": start_edge, "count": count, "request": request, "budget": budget,
            "untimed": untimed, "logic": logic, "rtl": tuple(rtl)}


def inside(path):
    return "^" + "".join("\\" + char if char in ".[]" else char for char in path) + r"\." if path else "^"


def fifo(label, path, write, read, depth_log2, block_ram, module, instance):
    rows = [
        crossing(f"{label} write pointer", "gray", write, read, inside(path) + r"u_wr_ptr_sync\.",
                 count=depth_log2 + 1, rtl=["le_async_fifo.u_wr_ptr_sync", f"{module}.{instance}"]),
        crossing(f"{label} read pointer", "gray", read, write, inside(path) + r"u_rd_ptr_sync\.",
                 count=depth_log2 + 1, rtl=["le_async_fifo.u_rd_ptr_sync"]),
        crossing(f"{label} write reset handshake", "level", write, read, inside(path) + r"u_wr_flags_sync\.",
                 count=2, rtl=["le_async_fifo.u_wr_flags_sync"]),
        crossing(f"{label} read reset handshake", "level", read, write, inside(path) + r"u_rd_flags_sync\.",
                 count=2, rtl=["le_async_fifo.u_rd_flags_sync"]),
    ]
    if not block_ram:
        rows.append(crossing(f"{label} storage", "memory", write, read, r".", start=inside(path) + r"mem\b",
                             request=f"{label} write pointer", untimed=LUT_RAM))
    return rows


def sync(name, method, source, dest, path, count, start=None, logic=None, untimed=None, rtl=()):
    return crossing(name, method, source, dest, inside(path), start=start, count=count, logic=logic,
                    untimed=untimed, rtl=rtl)


FIFOS = [
    fifo("receive queue", "u_shell.u_link_rx.u_fabric.u_rxq", "rx_clk", "core_clk", 7, True,
         "le_link_rx_fabric", "u_rxq"),
    fifo("note queue", "u_shell.u_link_rx.u_fabric.u_notes", "rx_clk", "tx_clk", 7, True,
         "le_link_rx_fabric", "u_notes"),
    fifo("reply queue", "u_shell.u_link_tx.u_fabric.u_txq", "core_clk", "tx_clk", 9, True,
         "le_link_tx_fabric", "u_txq"),
] + [
    fifo(f"SRAM {port} {label}", f"u_shell.u_sram_{port.lower()}.{instance}", write, read, depth_log2, False,
         "le_sram_port", instance)
    for port in "AB"
    for label, instance, write, read, depth_log2 in [("requests", "u_request", "core_clk", "sram_clk", 5),
                                                      ("returns", "u_return", "sram_clk", "core_clk", 4)]
]


# the held copy is read a word at a time, through a select beside it into one 32-bit register
def snapshot(label, domain, half, rtl=()):
    path = f"u_shell.{half}.u_fabric.u_snap"
    return [
        sync(f"{label} snapshot request", "toggle", "mgmt_clk", domain, f"{path}.u_request_sync", 1,
             rtl=rtl[:1]),
        sync(f"{label} snapshot answer", "toggle", domain, "mgmt_clk", f"{path}.u_answer_sync", 1, rtl=rtl[1:]),
        crossing(f"{label} counters", "data", domain, "mgmt_clk", inside(path) + "count_word",
                 start=inside(path) + "counts", count=(1, 32), request=f"{label} snapshot answer"),
    ]


def four_phase(label, domain, agent, requester, forward=None, backward=None, rtl=()):
    rows = [
        sync(f"{label} request", "handshake", "mgmt_clk", domain, f"u_shell.u_regs.{agent}.request_sync", 1,
             rtl=rtl[:1]),
        sync(f"{label} acknowledge", "handshake", domain, "mgmt_clk",
             f"u_shell.u_regs.{requester}.acknowledge_sync", 1, rtl=rtl[1:]),
    ]
    if forward:
        name, end, start = forward
        rows.append(crossing(name, "data", "mgmt_clk", domain, end, start=start, request=f"{label} request"))
    if backward:
        name, end, start = backward
        rows.append(crossing(name, "data", domain, "mgmt_clk", end, start=start, request=f"{label} acknowledge"))
    return rows


SYNCS = [
    sync("receive lock state", "level", "rx_clk", "tx_clk", "u_shell.u_link_tx.u_fabric.u_rx_state", 2,
         rtl=["le_link_tx_fabric.u_rx_state"]),
    sync("core reset and drain to receive side", "level", "core_clk", "rx_clk",
         "u_shell.u_link_rx.u_fabric.u_core_state", 2, rtl=["le_link_rx_fabric.u_core_state"]),
    sync("transmit lock to receive side", "level", "tx_clk", "rx_clk", "u_shell.u_link_rx.u_fabric.u_tx_state", 1,
         rtl=["le_link_rx_fabric.u_tx_state"]),
    sync("link epoch to receive side", "gray", "tx_clk", "rx_clk", "u_shell.u_link_rx.u_fabric.u_epoch_sync", 4,
         rtl=["le_link_rx_fabric.u_epoch_sync"]),

    # spi words
    sync("SPI chip select", "level", "async", "mgmt_clk", "u_shell.u_regs.spi_sync", 1,
         start=r"^pin:spi_cs_n$", rtl=["le_regs.spi_sync"]),
    sync("SPI word toggle and length", "toggle", "spi_sclk", "mgmt_clk", "u_shell.u_regs.spi_sync", 2),
    sync("SPI word acknowledge", "toggle", "mgmt_clk", "spi_sclk", "u_shell.u_regs.spi.ack_sync", 1,
         rtl=["le_spi_target.ack_sync"]),
    crossing("SPI word", "data", "spi_sclk", "mgmt_clk", r"^u_shell\.u_regs\.", start=r"^u_shell\.u_regs\.spi\.",
             request="SPI word toggle and length"),
    crossing("SPI reply", "data", "mgmt_clk", "spi_sclk", r"^u_shell\.u_regs\.spi\.out_shift",
             request="SPI word acknowledge"),
    sync("register port reset to SRAM counters", "level", "mgmt_clk", "sram_clk",
         "u_shell.u_regs.sram_reset_sync", 1, rtl=["le_regs.sram_reset_sync"]),

    # status
    sync("status to registers, PLL locks", "level", "async", "mgmt_clk", "u_shell.u_regs.status_sync", 2,
         start=r"^pll:", untimed=PLL_LOCK, rtl=["le_regs.status_sync"]),
    sync("status to registers, core reset", "level", "core_clk", "mgmt_clk", "u_shell.u_regs.status_sync", 1,
         logic="an inverter on core_rst alone"),
    sync("status to registers, link locks", "level", ("rx_clk", "tx_clk"), "mgmt_clk",
         "u_shell.u_regs.status_sync", 2),
    # the core does not read the PLL lock bits yet, so synthesis may remove them
    crossing("status to core, PLL locks", "level", "async", "core_clk", inside("u_shell.u_status_sync"),
             start=r"^pll:", count=(0, 2), untimed=PLL_LOCK, rtl=["le_shell.u_status_sync"]),
    sync("status to core, link locks", "level", ("rx_clk", "tx_clk"), "core_clk", "u_shell.u_status_sync", 2),

    # sram port resets
    sync("SRAM port A reset to core", "level", "sram_clk", "core_clk", "u_shell.u_sram_a.u_port_down", 1,
         rtl=["le_sram_port.u_port_down"]),
    sync("SRAM port B reset to core", "level", "sram_clk", "core_clk", "u_shell.u_sram_b.u_port_down", 1),
    sync("SRAM port A closed", "level", "core_clk", "sram_clk", "u_shell.u_sram_a.u_port_closed", 1,
         rtl=["le_sram_port.u_port_closed"]),
    sync("SRAM port B closed", "level", "core_clk", "sram_clk", "u_shell.u_sram_b.u_port_closed", 1),
    sync("SRAM port A abort done", "level", "sram_clk", "core_clk", "u_shell.u_sram_a.u_port_done", 1,
         rtl=["le_sram_port.u_port_done"]),
    sync("SRAM port B abort done", "level", "sram_clk", "core_clk", "u_shell.u_sram_b.u_port_done", 1),
    # each port registers core_rst in its own primitive first, so both synchronizers are kept
    crossing("core reset to SRAM ports", "level", "core_clk", "sram_clk", r"^u_shell\.u_sram_[ab]\.u_core_down\.",
             start=r"^u_shell\.u_sram_[ab]\.u_core_reset", count=2, rtl=["le_sram_port.u_core_down"]),
]

HANDSHAKES = (
    snapshot("receive", "rx_clk", "u_link_rx", rtl=["le_link_snap.u_request_sync", "le_link_snap.u_answer_sync"])
    + snapshot("transmit", "tx_clk", "u_link_tx")
    + four_phase("command", "core_clk", "command_agent", "command_requester",
                 forward=("command", r".", r"^u_shell\.u_regs\.command_hold"),
                 backward=("command response", r"^u_shell\.u_regs\.", r"^u_shell\.u_regs\.command_agent\.held"),
                 rtl=["le_regs_agent.request_sync", "le_regs_request.acknowledge_sync"])
    # the snapshots and the refused flags are read a word at a time into copy_word, and the stand-in
    # core of flow/shell.sh keeps its snapshot at its own top level
    + four_phase("core counter", "core_clk", "snapshot_agent", "core_requester",
                 backward=("core counters", r"^u_shell\.u_regs\.copy_word",
                           r"^u_core\.(u_counters\.)?snapshot|^u_shell\.u_regs\.(snapshot_agent\.held|core_refused)"))
    + four_phase("SRAM counter", "sram_clk", "sram_agent", "sram_requester",
                 backward=("SRAM counters", r"^u_shell\.u_regs\.copy_word",
                           r"^u_shell\.u_regs\.(sram_counters\.snapshot|sram_agent\.held|sram_refused)"))
)

# The last stage of a reset synchronizer is named after the reset it drives, so the three
# stages, and the core reset's five further copies of the last, are found by their shared arst net.
RESETS = [
    crossing(f"{label} reset synchronizer", "reset", ("async", "mgmt_clk"), domain, r".", port="LSR",
             net=inside(path) + "arst$", src=r"le_reset_sync\.sv", count=flops, rtl=[rtl])
    for label, domain, path, rtl, flops in [
        ("mgmt", "mgmt_clk", "u_shell.u_clocks.u_mgmt_rst", "le_clocks.u_mgmt_rst", 3),
        ("core", "core_clk", "u_shell.u_clocks.u_core_rst", "le_clocks.u_core_rst", 8),
        ("sram", "sram_clk", "u_shell.u_clocks.u_sram_rst", "le_clocks.u_sram_rst", 3),
        ("SRAM port A", "sram_clk", "u_shell.u_clocks.u_sram_a_rst", "le_clocks.u_sram_a_rst", 3),
        ("SRAM port B", "sram_clk", "u_shell.u_clocks.u_sram_b_rst", "le_clocks.u_sram_b_rst", 3),
        ("receive", "rx_clk", "u_shell.u_link_rx.u_rx_rst", "le_link_rx.u_rx_rst", 3),
        ("transmit", "tx_clk", "u_shell.u_link_tx.u_tx_rst", "le_link_tx.u_tx_rst", 3)]
] + [
    crossing("board reset to the reset-request hold", "reset", "async", "mgmt_clk", r".", port="LSR",
             src=r"le_clocks\.sv"),
    crossing("register port start flag clear", "reset", "mgmt_clk", "spi_sclk", r"^u_shell\.u_regs\.spi\.",
             start=r"^u_shell\.u_regs\.port_up", port="LSR"),
]

PHASE = [
    crossing("SRAM write data to the I/O registers", "phase", "sram_clk", "capture_clk", r"\.u_pins\.",
             budget=CAPTURE_LAG_NS),
    crossing("SRAM read data from the capture clock", "phase", "capture_clk", "sram_clk",
             r"\.u_pins\.read_data", start_edge="negedge", budget=SRAM_NS - CAPTURE_FALL_NS),
]

INTERFACE = [
    # synthesis names the bit counter's flops, which cs# clears, after the chip select net
    crossing("SPI data and chip select", "interface", "async", "spi_sclk",
             r"^u_shell\.(u_regs\.spi\.|spi_cs_n_TRELLIS_FF)", start=r"^pin:spi_(mosi|cs_n)$"),
    crossing("SRAM read data pins", "interface", "async", "capture_clk", r"\.u_pins\.", start=r"^pin:s[ab]_dq\["),
    crossing("receive lanes", "interface", "async", "rx_eclk", r"^u_shell\.u_link_rx\.u_phy\.",
             start=r"^pin:rx_data_pad\["),
]

CROSSINGS = [row for group in FIFOS for row in group] + SYNCS + HANDSHAKES + RESETS + PHASE + INTERFACE

RTL_ROOT = "rtl"
