"""Run-time copy of the standard-cell LEF with the contacts (mcon) that the cells' GDS has inside a pin's li1 port
but the LEF leaves out, so that the router sees them. Prints each contact added.

Usage: lef_cell_contacts.py CELLS.lef CELLS.gds OUT.lef"""
import re, sys
import klayout.db as db
lef_in, gds, lef_out = sys.argv[1:4]
ly = db.Layout(); ly.read(gds)
mc = ly.layer(67, 44)
lines = open(lef_in).read().split('\n')
macro = pin = None; port = None; layer = None
ports = []  # (macro, pin, end_line_index, li1 rects, mcon rects)
pinmcon = {}
for i, l in enumerate(lines):
    t = l.split()
    if not t: continue
    if t[0] == 'MACRO': macro = t[1]
    elif t[0] == 'PIN' and macro: pin = t[1]
    elif t[0] == 'PORT' and pin: port = {'li1': [], 'mcon': []}; layer = None
    elif t[0] == 'LAYER' and port is not None: layer = t[1]
    elif t[0] == 'RECT' and port is not None and layer in ('li1', 'mcon'):
        r = tuple(float(v) for v in t[1:5]); port[layer].append(r)
        if layer == 'mcon': pinmcon.setdefault((macro, pin), []).append(r)
    elif t[0] == 'END' and port is not None and len(t) == 1:
        ports.append((macro, pin, i, port)); port = None
    elif t[0] == 'END' and len(t) > 1 and t[1] == pin: pin = None
add = {}
n = 0
for macro, pin, end, port in ports:
    c = ly.cell(macro)
    if c is None or not port['li1']: continue
    for s in c.each_shape(mc):
        b = s.bbox(); r = (round(b.left*ly.dbu, 3), round(b.bottom*ly.dbu, 3), round(b.right*ly.dbu, 3), round(b.top*ly.dbu, 3))
        if any(abs(r[0]-m[0]) < 1e-3 and abs(r[1]-m[1]) < 1e-3 for m in pinmcon.get((macro, pin), [])): continue
        if any(r[0] >= q[0]-1e-6 and r[1] >= q[1]-1e-6 and r[2] <= q[2]+1e-6 and r[3] <= q[3]+1e-6 for q in port['li1']):
            add.setdefault(end, []).append(r); pinmcon.setdefault((macro, pin), []).append(r); n += 1
            print(macro, pin, r)
out = []
for i, l in enumerate(lines):
    if i in add:
        out.append('      LAYER mcon ;')
        out += ['        RECT %.3f %.3f %.3f %.3f ;' % r for r in add[i]]
    out.append(l)
open(lef_out, 'w').write('\n'.join(out))
print('contacts added', n, file=sys.stderr)
