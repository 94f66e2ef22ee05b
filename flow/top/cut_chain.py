# Copy of a placed top with chain 33 cut at its first flop and one output
# register moved out of the east strip, for the floorplan check's failing run
import sys

import odb

database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = database.getChip().getBlock()
net = block.findBTerm("scan_in[33]").getNet()
while True:
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    inst = loads[0].getInst()
    if not inst.getMaster().getName().startswith("BUF"):
        break
    net = inst.findITerm("Y").getNet()
scan_input = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI"][0]
scan_input.disconnect()
print("cut chain 33 at %s" % scan_input.getInst().getName())
for inst in block.getInsts():
    if inst.getName().startswith("u_output_stage.vec_ports"):
        inst.setLocation(block.getDieArea().xMax() // 4, inst.getLocation()[1])
        print("moved %s out of the east strip" % inst.getName())
        break
odb.write_db(database, sys.argv[2])
