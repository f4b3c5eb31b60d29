import json
import os

from placement_keys import in_shell

# nextpnr hook before packing. The packer puts a flip-flop in one slice with the
# LUT, carry or LUT RAM output that drives its data, choosing among several such
# flip-flops, and among the flip-flops of constant data for its one constant
# driver, by the order in which it meets them, which differs between images.
# These choices are fixed here, so that the shell packs the same way in every
# image.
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
for name, cell in shell.items():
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
print("pair: %d shell flip-flops of constant data given a constant LUT, %d flip-flops of %d shared outputs "
      "given a LUT of their own" % (len(found), buffered, len(shared)))
