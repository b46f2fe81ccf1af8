# Nets whose routed wires come within MARGIN um of a detailed router violation
# Usage: openroad -python flow/window_nets.py DB DRC_REPORT MARGIN OUT
# Reads a database and the router's -output_drc report, and writes to OUT the names of the signal
# nets with a wire or via shape that overlaps a violation's box grown by MARGIN um on each side.
# Called by detailed_route_in_passes (flow/antenna.tcl) between routing passes; the trial on run a36's
# stalled route is in the record "Runs a35 to a37 and b07 to b08".
import re
import sys

import odb

if len(sys.argv) != 5:
    sys.exit("usage: window_nets.py DB DRC_REPORT MARGIN OUT")
db_path, report, margin, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
with open(report) as handle:
    text = handle.read()
number = r'(-?[\d.]+)'
boxes = [tuple(float(v) for v in m) for m in
         re.findall(r'bbox = \(%s, %s\) - \(%s, %s\)' % (number, number, number, number), text)]
declared = len(re.findall(r'^\s*violation type:', text, re.M))
if len(boxes) != declared:
    sys.exit(f"window_nets.py: {declared} violations but {len(boxes)} boxes read in {report}")
step = 20.0
grid = {}
for (x1, y1, x2, y2) in boxes:
    x1 -= margin; y1 -= margin; x2 += margin; y2 += margin
    for gx in range(int(x1 // step), int(x2 // step) + 1):
        for gy in range(int(y1 // step), int(y2 // step) + 1):
            grid.setdefault((gx, gy), []).append((x1 * dbu, y1 * dbu, x2 * dbu, y2 * dbu))


def near(shape):
    bx1, by1, bx2, by2 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
    for gx in range(int(bx1 / dbu // step), int(bx2 / dbu // step) + 1):
        for gy in range(int(by1 / dbu // step), int(by2 / dbu // step) + 1):
            for (x1, y1, x2, y2) in grid.get((gx, gy), ()):
                if bx2 >= x1 and bx1 <= x2 and by2 >= y1 and by1 <= y2:
                    return True
    return False


names = set()
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    pshape = odb.dbWirePathShape()
    hit = False
    while not hit and itr.getNextPath(path):
        while itr.getNextShape(pshape):
            if near(pshape.shape):
                hit = True
                break
    if hit:
        names.add(net.getName())
with open(out, 'w') as handle:
    handle.write(''.join(name + '\n' for name in sorted(names)))
print(f"{len(boxes)} violations, {len(names)} nets with wires within {margin} um of one")
