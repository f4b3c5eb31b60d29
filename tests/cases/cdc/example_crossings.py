from cdc_crossings import crossing, fifo, sync

DOMAINS = {
    "a_clk": (r"(^|\.)a_clk$", 75.0),
    "b_clk": (r"(^|\.)b_clk$", 100.0),
}

CROSSINGS = (
    fifo("forward", "u_forward", "a_clk", "b_clk", 4, False, "le_cdc_example", "u_forward")
    + fifo("backward", "u_backward", "b_clk", "a_clk", 9, True, "le_cdc_example", "u_backward")
    + [
        sync("word toggle", "toggle", "a_clk", "b_clk", "u_toggle_sync", 1, rtl=["le_cdc_example.u_toggle_sync"]),
        crossing("word", "data", "a_clk", "b_clk", r"^taken", start=r"^held", request="word toggle"),
        crossing("inputs into a", "interface", "async", "a_clk", r".", start=r"^pin:"),
        crossing("inputs into b", "interface", "async", "b_clk", r".", start=r"^pin:"),
    ]
)
