# Routed wire length of every net by layer
import odb, sys

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
print(f'reading {sys.argv[1]}')
out = open(sys.argv[2], 'w')
layers = ['M1','M2','M3','M4','M5','M6','M7']
out.write('net,' + ','.join(layers) + ',vias,clock\n')
for net in block.getNets():
    if net.getSigType() in ('POWER','GROUND'):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    lens = dict((l,0.0) for l in layers)
    vias = 0
    pit = odb.dbWirePathItr()
    pit.begin(wire)
    path = odb.dbWirePath()
    pshape = odb.dbWirePathShape()
    while pit.getNextPath(path):
        while pit.getNextShape(pshape):
            s = pshape.shape
            if s.isVia():
                vias += 1
                continue
            l = pshape.layer.getName()
            if l in lens:
                lens[l] += max(s.getDX(), s.getDY()) / dbu
    out.write(net.getName().replace(',', '_') + ',' + ','.join('%.3f' % lens[l] for l in layers) + ',%d,%d\n' % (vias, net.getSigType() == 'CLOCK'))
out.close()
print(f'wrote {sys.argv[2]}')
