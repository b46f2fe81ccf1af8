"""Cell fill of a layout database: in given windows, and in bins of 20 um over the whole core.

Run with OpenROAD's Python:

    openroad -python scripts/spot_fill.py DATABASE.odb [X1 Y1 X2 Y2 ...]

For each window (um) it prints the area of the standard cells that overlap it over the window's
area, as the run records "Runs a29 and b05" and "Runs a29-eco1, a31, a32 and b05" give it. For
the bins it counts those whose rows cover at least 90% of the bin and whose cells cover more than
70%, 80% and 90% of those rows, and lists the fullest. Macros are left out. It fails on a window
that is not four numbers or has no area.
"""
import collections
import sys

import odb


def main(argv):
    if len(argv) < 2 or (len(argv) - 2) % 4:
        sys.exit("usage: spot_fill.py DATABASE.odb [X1 Y1 X2 Y2 ...]")
    db = odb.dbDatabase.create()
    odb.read_db(db, argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cells = [inst.getBBox() for inst in block.getInsts() if not inst.getMaster().isBlock()]

    for k in range(2, len(argv), 4):
        x1, y1, x2, y2 = [float(value) * dbu for value in argv[k:k + 4]]
        if x2 <= x1 or y2 <= y1:
            sys.exit(f"window {argv[k:k + 4]} has no area")
        area = 0.0
        for box in cells:
            dx = min(box.xMax(), x2) - max(box.xMin(), x1)
            dy = min(box.yMax(), y2) - max(box.yMin(), y1)
            if dx > 0 and dy > 0:
                area += dx * dy
        print(f"window {' '.join(argv[k:k + 4])} um: cells cover {100 * area / ((x2 - x1) * (y2 - y1)):.0f}%")

    size = 20 * dbu
    rows = collections.Counter()
    fill = collections.Counter()

    def add(counter, x1, y1, x2, y2):
        for bx in range(x1 // size, (x2 - 1) // size + 1):
            for by in range(y1 // size, (y2 - 1) // size + 1):
                dx = min(x2, (bx + 1) * size) - max(x1, bx * size)
                dy = min(y2, (by + 1) * size) - max(y1, by * size)
                if dx > 0 and dy > 0:
                    counter[(bx, by)] += dx * dy

    for row in block.getRows():
        box = row.getBBox()
        add(rows, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for box in cells:
        add(fill, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    full = [key for key, area in rows.items() if area >= 0.9 * size * size]
    if not full:
        sys.exit("no bin of 20 um is covered by rows")
    counts = {limit: sum(1 for key in full if fill[key] / rows[key] > limit) for limit in (0.7, 0.8, 0.9)}
    print(f"bins of 20 um with rows: {len(full)}; over 70%, 80%, 90% full: "
          f"{counts[0.7]}, {counts[0.8]}, {counts[0.9]}")
    fullest = sorted(((fill[key] / rows[key], key) for key in full), reverse=True)[:12]
    print("fullest (percent, x um, y um):",
          ", ".join(f"{100 * share:.0f} {key[0] * 20} {key[1] * 20}" for share, key in fullest))


if __name__ == "__main__":
    main(sys.argv)
