import json
import os

from placement_keys import in_shell

# nextpnr hook before packing. the packer puts a flip-flop in one slice with the
# LUT, carry or LUT RAM output that drives its data, and it chooses among several
# such flip-flops, and among the flip-flops of constant data for its one constant
# driver, by the order in which it meets them, which differs between images. the
# choices are fixed here, so that the shell packs the same way in every image.
PAIRED_OUTPUTS = {"LUT4": ("Z",), "CCU2C": ("S0", "S1"),
                  "TRELLIS_DPR16X4": ("DO[0]", "DO[1]", "DO[2]", "DO[3]")}


def insert_lut(flip_flop, suffix, init, source=None):
    lut = ctx.createCell(flip_flop + suffix, "LUT4")
    for port in ("A", "B", "C", "D"):
        lut.addInput(port)
    lut.addOutput("Z")
    lut.setParam("INIT", init)
    net = ctx.createNet(flip_flop + suffix + "_Z")
    ctx.disconnectPort(flip_flop, "DI")
    if source is not None:
        ctx.connectPort(source, lut.name, "A")
    ctx.connectPort(net.name, lut.name, "Z")
    ctx.connectPort(net.name, flip_flop, "DI")


# flip-flops that the shell itself gives constant data, each with a constant LUT
with open(os.environ["SHELL_NETLIST"]) as handle:
    shell = json.load(handle)["modules"]["le_shell"]["cells"]
constant = {}
internal = set()
for name, cell in shell.items():
    for port, bits in cell["connections"].items():
        for index, bit in enumerate(bits):
            if bit in ("0", "1"):
                internal.add(("u_shell." + name, port if len(bits) == 1 else "%s[%d]" % (port, index)))
    data = cell["connections"].get("DI", [])
    if cell["type"] == "TRELLIS_FF" and len(data) == 1 and data[0] in ("0", "1"):
        constant["u_shell." + name] = data[0]
found = []
for name, cell in ctx.cells:
    if name in constant:
        found.append(name)
missing = sorted(set(constant) - set(found))
if missing:
    raise RuntimeError("pair: %d flip-flops of the shell netlist not found, first %s" % (len(missing), missing[0]))
for name in found:
    insert_lut(name, "$tie", constant[name] * 16)

# a constant that the core gives the shell reaches it from a LUT in the core,
# because the packer would fold it into the shell's LUTs and flip-flop modes
tied = []
for _, net in ctx.nets:
    driver = net.driver
    if driver.cell is None or str(driver.cell.type) not in ("VCC", "GND"):
        continue
    for user in net.users:
        if user.cell is not None and in_shell(user.cell.name) and (user.cell.name, user.port) not in internal:
            tied.append((str(driver.cell.type), user.cell.name, user.port))
for kind in ("VCC", "GND"):
    users = [(cell, port) for driver, cell, port in tied if driver == kind]
    if not users:
        continue
    lut = ctx.createCell("shell_input_" + kind.lower(), "LUT4")
    for port in ("A", "B", "C", "D"):
        lut.addInput(port)
    lut.addOutput("Z")
    lut.setParam("INIT", ("1" if kind == "VCC" else "0") * 16)
    net = ctx.createNet("shell_input_" + kind.lower() + "_Z")
    ctx.connectPort(net.name, lut.name, "Z")
    for cell, port in users:
        ctx.disconnectPort(cell, port)
        ctx.connectPort(net.name, cell, port)

# a shell flip-flop whose data comes from outside the shell takes it through a
# shell LUT, so that it shares its slice with the same cell in every image
outside = []
for name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_FF" or not in_shell(name):
        continue
    for port, info in cell.ports:
        if port == "DI" and info.net is not None and info.net.driver.cell is not None \
                and not in_shell(info.net.driver.cell.name):
            outside.append((name, info.net.name))
for name, net in outside:
    insert_lut(name, "$in", "1010101010101010", net)

# a shared output keeps its first shell flip-flop, and every other one takes it
# through a LUT of its own (INIT 0xAAAA passes input A)
shared = []
for _, net in ctx.nets:
    driver = net.driver
    if driver.cell is None or driver.port not in PAIRED_OUTPUTS.get(str(driver.cell.type), ()):
        continue
    users = []
    for user in net.users:
        if user.cell is not None and str(user.cell.type) == "TRELLIS_FF" and user.port == "DI":
            users.append(user.cell.name)
    if len(users) > 1 and (in_shell(driver.cell.name) or any(in_shell(user) for user in users)):
        kept = min(users, key=lambda user: (not in_shell(user), user))
        shared.append((net.name, [user for user in users if user != kept]))
buffered = 0
for net, others in shared:
    for name in others:
        insert_lut(name, "$buf", "1010101010101010", net)
        buffered += 1
print("pair: %d shell flip-flops of constant data given a constant LUT, %d shell inputs tied in the core, "
      "%d shell flip-flops fed from outside given a LUT, %d flip-flops of %d shared outputs given a LUT of their own"
      % (len(found), len(tied), len(outside), buffered, len(shared)))
