# Feed points of the assumed bump array, as [power] sources for signoff/rjd_top.toml
# openroad -python -no_init -exit scripts/bump_sources.py DATABASE
#
# Each rail has a bump every 50 um in both directions, the two arrays offset
# by half a pitch. A bump is a 16 um pad, so it feeds every strap of its rail
# on M9 that passes under the pad, at points 4 um apart along the strap.
import sys

import odb

PITCH = 50.0
PAD = 16.0
STEP = 4.0

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.xMax() / micron
height = die.yMax() / micron


def straps(net_name):
    found = []
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M9":
                continue
            found.append(((box.xMin() + box.xMax()) / 2 / micron, box.yMin() / micron, box.yMax() / micron))
    if not found:
        sys.exit(f"bump_sources: {net_name} has no M9 strap")
    return found


def feed_points(net_name, offset):
    points = []
    columns = int((width - offset) // PITCH) + 1
    rows = int((height - offset) // PITCH) + 1
    for column in range(columns):
        for row in range(rows):
            x = offset + column * PITCH
            y = offset + row * PITCH
            for strap_x, bottom, top in straps(net_name):
                if abs(strap_x - x) > PAD / 2:
                    continue
                steps = int(PAD // STEP)
                for step in range(steps + 1):
                    point_y = y - PAD / 2 + step * STEP
                    if bottom <= point_y <= top:
                        points.append((strap_x, point_y))
    return columns * rows, points


for net_name, offset in (("VDD", PITCH / 4), ("VSS", 3 * PITCH / 4)):
    bumps, points = feed_points(net_name, offset)
    print(f"# {net_name}: {bumps} bumps, {len(points)} feed points")
    print(f"sources.{net_name} = [")
    for x, y in points:
        print(f'    ["M9", {x:.3f}, {y:.3f}],')
    print("]")
