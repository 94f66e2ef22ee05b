# Route guide area over the slices' interiors, by layer
#
# openroad -python -exit scripts/guide_layers.py DATABASE GUIDES
# Only M7 may cross a slice, so guide area on a lower layer over a slice marks
# a route that the detailed router cannot follow.
import sys
from collections import Counter

import odb

database, guides = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Slice interiors, 0.6 um inside each edge to leave the pins' own gcells out
margin = int(0.6 * dbu)
slices = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        slices.append((box.xMin() + margin, box.yMin() + margin, box.xMax() - margin, box.yMax() - margin))
if not slices:
    sys.exit("no slice instance in %s" % database)

area = Counter()
rectangles = 0
with open(guides) as lines:
    for line in lines:
        fields = line.split()
        if len(fields) != 5:
            continue
        x0, y0, x1, y1 = map(int, fields[:4])
        rectangles += 1
        for sx0, sy0, sx1, sy1 in slices:
            dx = min(x1, sx1) - max(x0, sx0)
            dy = min(y1, sy1) - max(y0, sy0)
            if dx > 0 and dy > 0:
                area[fields[4]] += dx * dy / dbu / dbu
if rectangles == 0:
    sys.exit("no guide in %s" % guides)

print("guide area over the slices (um2):")
for layer in sorted(area):
    print("  %-3s %10.0f" % (layer, area[layer]))
