from cdc_crossings import crossing, sync

DOMAINS = {
    "sram_clk":    (r"(^|\.)sram_clk$", 120.0),
    "capture_clk": (r"(^|\.)capture_clk$", 120.0),
    "core_clk":    (r"(^|\.)core_clk$", 75.0),
    "mgmt_clk":    (r"(^|\.)mgmt_clk$", 50.0),
    "side_clk":    (r"(^|\.)side_clk$", 50.0),
}

CROSSINGS = [
    sync("input level to the side clock", "level", "sram_clk", "side_clk", "u_side_sync", 1),
    crossing("results to the side clock", "level", ("sram_clk", "core_clk", "mgmt_clk"), "side_clk", r"^result"),
]
