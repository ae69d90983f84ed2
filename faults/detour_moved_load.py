# =============================================================================
# detour_moved_load.py  Fault: a routed net's load moved beside its driver
# =============================================================================
#
# Run with: openroad -python -no_splash -exit faults/detour_moved_load.py LAYOUT.odb
#
# Takes the first two-pin signal net, by name, whose route is 600 um or
# longer and whose load is a placed standard cell, moves that cell beside the
# driver and writes the database back. The route stays as it was, so it is
# far longer than the new pin spread. A deliberate bad input for
# check_detours.py.

import sys

import odb

path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

chosen = None
for net in sorted(block.getNets(), key=lambda net: net.getName()):
    if net.getSigType() in ("POWER", "GROUND") or net.getBTerms() or len(net.getITerms()) != 2:
        continue
    if net.getWire() is None or net.getWire().getLength() < 600 * scale:
        continue
    driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
    load = next((term for term in net.getITerms() if term.isInputSignal()), None)
    if driver is None or load is None or load.getInst().getMaster().isBlock():
        continue
    if load.getInst().getPlacementStatus() != "PLACED":
        continue
    chosen = net
    break

if chosen is None:
    print("detour_moved_load: no two-pin net of 600 um or more with a movable load")
    sys.exit(1)

x, y = driver.getInst().getLocation()
width = driver.getInst().getMaster().getWidth()
load.getInst().setLocation(x + width, y)
odb.write_db(db, path)
print("detour_moved_load: %s moved beside %s on %s (%.0f um of route)"
      % (load.getInst().getName(), driver.getInst().getName(), chosen.getName(),
         chosen.getWire().getLength() / scale))
