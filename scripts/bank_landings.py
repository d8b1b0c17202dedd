# Feed points of a bank where the top's mesh lands on it, as [power] sources for signoff/rjd_bank.toml
# openroad -python -no_init -exit scripts/bank_landings.py TOP_DATABASE [INSTANCE]
#
# The top's M8 straps cross the bank's M5 supply straps, and the stack of vias
# between them is where current enters the bank. Each crossing of a strap
# with one of its own net gives a point at the middle of the crossing, in the
# bank's own coordinates. The bank must stand R0 or MX.
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
name = sys.argv[2] if len(sys.argv) > 2 else "g_bank\\[0\\].u_bank"
bank = block.findInst(name)
if bank is None:
    sys.exit(f"bank_landings: no instance {name}")
origin_x, origin_y = bank.getLocation()
height = bank.getMaster().getHeight()
orient = bank.getOrient()
if orient not in ("R0", "MX"):
    sys.exit(f"bank_landings: {name} stands {orient}, only R0 and MX are handled")


def to_die(x, y):
    return origin_x + x, origin_y + (height - y if orient == "MX" else y)


def to_bank(x, y):
    return x - origin_x, (height - (y - origin_y) if orient == "MX" else y - origin_y)


def mesh_straps(net_name):
    found = []
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M8":
                found.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not found:
        sys.exit(f"bank_landings: {net_name} has no M8 strap")
    return found


def bank_straps(net_name):
    found = []
    for terminal in bank.getMaster().getMTerms():
        if terminal.getName() != net_name:
            continue
        for pin in terminal.getMPins():
            for box in pin.getGeometry():
                if box.getTechLayer().getName() == "M5":
                    x0, y0 = to_die(box.xMin(), box.yMin())
                    x1, y1 = to_die(box.xMax(), box.yMax())
                    found.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if not found:
        sys.exit(f"bank_landings: the bank has no M5 pin for {net_name}")
    return found


for net_name in ("VDD", "VSS"):
    points = []
    for strap in bank_straps(net_name):
        for mesh in mesh_straps(net_name):
            left, bottom = max(strap[0], mesh[0]), max(strap[1], mesh[1])
            right, top = min(strap[2], mesh[2]), min(strap[3], mesh[3])
            if left < right and bottom < top:
                x, y = to_bank((left + right) // 2, (bottom + top) // 2)
                points.append((x / micron, y / micron))
    print(f"# {net_name}: {len(points)} landings")
    print(f"sources.{net_name} = [")
    for x, y in sorted(points):
        print(f'    ["M5", {x:.3f}, {y:.3f}],')
    print("]")
