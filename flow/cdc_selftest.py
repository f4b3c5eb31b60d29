import copy
import json
import re
import shutil
import subprocess
from pathlib import Path

from check_cdc import ROOT, Fault, check

CASES = ROOT / "tests" / "cases" / "cdc"
INVENTORY = CASES / "example_crossings.py"
COMMON = [ROOT / "rtl" / "common" / "le_sync.sv", ROOT / "rtl" / "common" / "le_async_fifo.sv"]


def run_steps(folder, steps):
    for step in steps:
        if not shutil.which(step[0]):
            raise Fault(f"{step[0]} not found, so the example cannot be routed")
    for step in steps:
        done = subprocess.run(step, capture_output=True, text=True, timeout=600)
        if done.returncode != 0:
            raise Fault(f"{step[0]} failed in {folder}: {(done.stderr or done.stdout).strip()[-300:]}")


def route(folder, design):
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "example.json"
    report = folder / "example.report.json"
    sources = " ".join(str(p) for p in COMMON + [design])
    steps = [
        ["yosys", "-q", "-l", str(folder / "synth.log"), "-p",
         f"read_slang {sources} --top le_cdc_example; synth_ecp5 -nowidelut -top le_cdc_example; "
         f"write_json {netlist}"],
        ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--out-of-context", "--seed", "1",
         "--json", str(netlist), "--pre-pack", str(CASES / "example_clocks.py"),
         "--report", str(report), "--detailed-timing-report", "-l", str(folder / "pnr.log"), "-q"],
    ]
    run_steps(folder, steps)
    return netlist, report


# rows into the cells from a driver outside them, so the first stage of a synchronizer
def endpoints(report, pattern):
    for net in report["detailed_net_timings"]:
        for end in net["endpoints"]:
            if re.search(pattern, end["cell"]) and not re.search(pattern, net["driver"]):
                yield net, end


def delay(pattern, extra):
    def edit(report):
        net, end = next(endpoints(report, pattern))
        end["delay"] = [end["delay"][0] + extra, end["delay"][1] + extra]
    return edit


def drop(pattern):
    def edit(report):
        net, end = next(endpoints(report, pattern))
        net["endpoints"].remove(end)
    return edit


def break_delay(report):
    net, end = next(endpoints(report, r"u_toggle_sync"))
    end["delay"] = [end["delay"][0]]


def no_detail(report):
    del report["detailed_net_timings"]


def rename_cell(report):
    net, end = next(endpoints(report, r"^taken"))
    end["cell"] = end["cell"].replace("taken", "kept")


def slow_clock(report):
    report["fmax"]["b_clk"]["constraint"] = 80.0


def unknown_clock(report):
    net, end = next(endpoints(report, r"u_toggle_sync"))
    end["event"] = "posedge c_clk"


EXTRA_SYNC = """module le_cdc_extra (input logic clk, input logic d, output logic q);
  le_sync u_extra_sync (.clk(clk), .d(d), .q(q));
endmodule
"""

# each planted fault: what the check must print, and one edit of the report, inventory, design or RTL
PLANTED = [
    dict(name="pointer bit 10 ns late", expect="'backward write pointer' exceeds its bound",
         report=delay(r"u_backward\.u_wr_ptr_sync", 10.0)),
    dict(name="pointer bit missing from the report",
         expect="'forward read pointer': 1 endpoints not in the routed timing",
         report=drop(r"u_forward\.u_rd_ptr_sync")),
    dict(name="handshake data 20 ns late", expect="'word' exceeds its bound", report=delay(r"^taken", 20.0)),
    dict(name="report without the detailed section", expect="no detailed_net_timings", report=no_detail),
    dict(name="unparsed delay", expect="unparsed report entry", report=break_delay),
    dict(name="report of another netlist", expect="report and netlist differ", report=rename_cell),
    dict(name="clock constraint changed", expect="clock constraint of b_clk", report=slow_clock),
    dict(name="unknown clock in the report", expect="unknown clock 'c_clk'", report=unknown_clock),
    dict(name="crossing left out of the inventory", expect="unlisted crossing a_clk -> b_clk",
         inventory=["CROSSINGS = [r for r in CROSSINGS if r['name'] != 'word']"]),
    dict(name="inventory crossing not in the design", expect="missing crossing 'spare'",
         inventory=["CROSSINGS.append(sync('spare', 'level', 'b_clk', 'a_clk', 'u_spare_sync', 1))"]),
    dict(name="pointer width wrong in the inventory", expect="'backward read pointer' expects 9 endpoints, found 10",
         inventory=["next(r for r in CROSSINGS if r['name'] == 'backward read pointer')['count'] = (9, 9)"]),
    dict(name="logic in front of a synchronizer", expect="logic in front of synchronizer in 'word toggle'",
         design=(".d(toggle)", ".d(toggle ^ held[0])")),
    dict(name="synchronizer in the RTL but not in the inventory",
         expect="RTL synchronizer or FIFO le_cdc_extra.u_extra_sync is not in the inventory", rtl=EXTRA_SYNC),
]


def judge(case, faults):
    """Print whether a planted fault was caught by its own message, and return 1 if not."""
    hits = [fault for fault in faults if case["expect"] in fault and case.get("detail", "") in fault]
    if hits:
        print(f"pass  {case['name']}: {hits[0]}")
    else:
        print(f"FAIL  {case['name']}: expected '{case['expect']}', got " + ("; ".join(faults[:2]) or "no fault"))
    return 0 if hits else 1


def run(build):
    try:
        base_netlist, base_report = route(build / "clean", CASES / "le_cdc_example.sv")
        rtl = build / "clean" / "rtl"
        rtl.mkdir(exist_ok=True)
        for path in COMMON + [CASES / "le_cdc_example.sv"]:
            shutil.copy(path, rtl)
        faults, _ = check(base_netlist, base_report, INVENTORY, rtl_root=rtl, quiet=True)
    except Fault as fault:
        faults = [str(fault)]
    if faults:
        print("FAIL  clean example:\n  " + "\n  ".join(faults))
        return 1
    print("pass  clean example has no faults")

    report_data = json.loads(Path(base_report).read_text())
    missed = 0
    for index, case in enumerate(PLANTED):
        folder = build / f"planted-{index}"
        folder.mkdir(parents=True, exist_ok=True)
        netlist, report, inventory, rtl_root = base_netlist, base_report, INVENTORY, rtl
        try:
            if "report" in case:
                data = copy.deepcopy(report_data)
                case["report"](data)
                report = folder / "example.report.json"
                report.write_text(json.dumps(data))
            if "inventory" in case:
                inventory = folder / "inventory.py"
                inventory.write_text(f"exec(open({str(INVENTORY)!r}).read())\n" + "\n".join(case["inventory"]) + "\n")
            if "design" in case:
                old, new = case["design"]
                text = (CASES / "le_cdc_example.sv").read_text()
                if old not in text:
                    raise Fault(f"planted edit '{old}' not found in the example")
                design = folder / "le_cdc_example.sv"
                design.write_text(text.replace(old, new))
                netlist, report = route(folder, design)
            if "rtl" in case:
                rtl_root = folder / "rtl"
                shutil.copytree(rtl, rtl_root, dirs_exist_ok=True)
                (rtl_root / "le_cdc_extra.sv").write_text(case["rtl"])
            faults, _ = check(netlist, report, inventory, rtl_root=rtl_root, quiet=True)
        except Fault as fault:
            faults = [str(fault)]
        missed += judge(case, faults)
    print(f"{len(PLANTED) - missed} of {len(PLANTED)} planted faults caught")
    return 1 if missed else 0
