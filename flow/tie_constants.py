import json
import os

# nextpnr hook before packing. the packer puts its one constant driver in a
# slice with the first flip-flop of constant data that it meets, which is a
# different shell flip-flop in each image, so every flip-flop that the shell
# itself gives constant data gets a constant LUT of its own. a flip-flop whose
# constant comes from the core keeps it.
with open(os.environ["SHELL_NETLIST"]) as handle:
    shell = json.load(handle)["modules"]["le_shell"]["cells"]
constant = {}
for name, cell in shell.items():
    data = cell["connections"].get("DI", [])
    if cell["type"] == "TRELLIS_FF" and len(data) == 1 and data[0] in ("0", "1"):
        constant["u_shell." + name] = data[0]

tied = []
for name, cell in ctx.cells:
    if name in constant:
        tied.append(name)
missing = sorted(set(constant) - set(tied))
if missing:
    raise RuntimeError("tie: %d flip-flops of the shell netlist not found, first %s" % (len(missing), missing[0]))

for name in tied:
    lut = ctx.createCell(name + "$tie", "LUT4")
    for port in ("A", "B", "C", "D"):
        lut.addInput(port)
    lut.addOutput("Z")
    lut.setParam("INIT", constant[name] * 16)
    net = ctx.createNet(name + "$tie_Z")
    ctx.disconnectPort(name, "DI")
    ctx.connectPort(net.name, lut.name, "Z")
    ctx.connectPort(net.name, name, "DI")
print("tie: %d shell flip-flops of constant data given a LUT of their own" % len(tied))
