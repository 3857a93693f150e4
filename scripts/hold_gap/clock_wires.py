# RXLL routed clock wire lengths

import csv
import sys

import odb

path, output = sys.argv[1], sys.argv[2]
print(f"hold_gap: reading {path}", flush=True)
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Write every clock net's routed length
count = 0
with open(output, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["net", "routed_um"])
    for net in block.getNets():
        if net.getSigType() != "CLOCK":
            continue
        wire = net.getWire()
        writer.writerow([net.getName().replace("\\", ""), "" if wire is None else wire.getLength() / dbu])
        count += 1
print(f"hold_gap: {count} clock nets written to {output}", flush=True)
if not count:
    sys.exit("hold_gap: the database has no clock net")
