import os
import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["RC_ODB"])
block = db.getChip().getBlock()
with open(os.environ["RC_CSV"], "w") as out:
    out.write("net,length_um\n")
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("SIGNAL", "CLOCK") and wire is not None:
            out.write(f"{net.getName()},{wire.getLength() / 1000.0}\n")
