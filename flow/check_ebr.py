#!/usr/bin/env python3
"""Compare the pins of the bank's hand-instantiated DP16KD with yosys's own mapping.

yosys maps an inferred 512 x 36 memory onto one DP16KD. The same memory is synthesized
here next to le_bank_ebr, and every data and address pin of the two primitives must carry
the same bit of the same signal. The clock enables differ on purpose: le_bank_ebr reads
every cycle, and both of its output registers are on.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

REFERENCE = """
module reference (
  input  logic        clk,
  input  logic        fetch,
  input  logic        write_cycle,
  input  logic [3:0]  ways,
  input  logic [8:0]  address,
  input  logic [35:0] write_data,
  output logic [35:0] read_data
);
  logic [35:0] ram [512];
  logic [3:0]  byte_write;

  assign byte_write = {4{fetch && write_cycle}} & ways;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      if (byte_write[k])
        ram[address][9*k +: 9] <= write_data[9*k +: 9];
    if (fetch && !write_cycle)
      read_data <= ram[address];
  end
endmodule
"""

PIN = re.compile(r"^(DI|DO|AD)[AB]\d+$")
CELLS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "common", "le_ebr_cells.sv")
EXPECTED = {"DATA_WIDTH_A": 36, "DATA_WIDTH_B": 36, "REGMODE_A": "OUTREG", "REGMODE_B": "OUTREG"}


def synthesize(source, top, folder):
    """Synthesize one source and return the pin map and parameters of its DP16KD."""
    out = os.path.join(folder, top + ".json")
    script = ("read_verilog -lib +/ecp5/cells_sim.v; "
              "read_slang -D SYNTHESIS {} {} --top {}; hierarchy -top {}; "
              "synth_ecp5 -nowidelut -top {}; write_json {}").format(CELLS, source, top, top, top, out)
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if run.returncode != 0:
        raise RuntimeError("yosys failed on %s:\n%s" % (top, run.stderr[-2000:]))
    with open(out) as handle:
        module = json.load(handle)["modules"][top]
    names = {}
    for name, net in module["netnames"].items():
        if name not in ("byte_write", "address", "write_data", "read_data"):
            continue
        for index, bit in enumerate(net["bits"]):
            names[bit] = "%s[%d]" % (name, index)
    primitives = [cell for cell in module["cells"].values() if cell["type"] == "DP16KD"]
    if len(primitives) != 1:
        raise RuntimeError("%s: %d DP16KD cells, expected one" % (top, len(primitives)))
    cell = primitives[0]
    pins = {}
    for pin, bits in cell["connections"].items():
        if PIN.match(pin):
            if len(bits) != 1:
                raise RuntimeError("%s: pin %s has %d bits" % (top, pin, len(bits)))
            bit = bits[0]
            pins[pin] = bit if isinstance(bit, str) else names.get(bit, "net %d" % bit)
    parameters = {}
    for key, value in cell["parameters"].items():
        if isinstance(value, str) and re.fullmatch(r"[01]+", value):
            value = int(value, 2)
        parameters[key] = value
    return pins, parameters


def compare(reference, instance, parameters):
    problems = []
    for pin in sorted(set(reference) | set(instance)):
        if reference.get(pin) != instance.get(pin):
            problems.append("%s: yosys gives %s, le_bank_ebr gives %s"
                            % (pin, reference.get(pin), instance.get(pin)))
    if len(reference) != 100:
        problems.append("yosys's primitive has %d data and address pins, expected 100"
                        % len(reference))
    for key, value in EXPECTED.items():
        if parameters.get(key) != value:
            problems.append("%s is %r, expected %r" % (key, parameters.get(key), value))
    return problems


def check(source, folder):
    path = os.path.join(folder, "reference.sv")
    with open(path, "w") as handle:
        handle.write(REFERENCE)
    reference, _ = synthesize(path, "reference", folder)
    instance, parameters = synthesize(source, "le_bank_ebr", folder)
    return compare(reference, instance, parameters)


def self_test(source, folder):
    """Two swapped output pins must be found."""
    with open(source) as handle:
        text = handle.read()
    swapped = text.replace(".DOA1 (read_data[1])", ".DOA1 (read_data[X])")
    swapped = swapped.replace(".DOA0 (read_data[0])", ".DOA0 (read_data[1])")
    swapped = swapped.replace(".DOA1 (read_data[X])", ".DOA1 (read_data[0])")
    if swapped == text:
        raise RuntimeError("self-test: the pins to swap were not found")
    path = os.path.join(folder, "swapped.sv")
    with open(path, "w") as handle:
        handle.write(swapped)
    problems = check(path, folder)
    if len(problems) != 2:
        raise RuntimeError("self-test: two swapped pins gave %d findings" % len(problems))
    print("check_ebr self-test: the swapped pins DOA0 and DOA1 were found")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default="rtl/core/le_bank_ebr.sv")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    with tempfile.TemporaryDirectory() as folder:
        if args.self_test:
            self_test(args.source, folder)
            return 0
        problems = check(args.source, folder)
    for problem in problems:
        print("check_ebr: " + problem)
    if problems:
        return 1
    print("check_ebr: all 100 data and address pins match yosys's mapping, output registers on")
    return 0


if __name__ == "__main__":
    sys.exit(main())
