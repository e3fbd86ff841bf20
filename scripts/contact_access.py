"""Router contacts (L1M1 vias in a DEF) that overlap a cell contact missing from the LEF without covering it
exactly, which the DRC deck reports as one over-long contact (rule ct.1_b). CONTACTS is the list that
lef_cell_contacts.py prints. Usage: contact_access.py FINAL.def CONTACTS CELLS.lef"""
import re, sys
def_file, added, cells_lef = sys.argv[1:4]
hidden = {}
for l in open(added):
    m = re.match(r'(\S+) (\S+) \(([\d.]+), ([\d.]+), ([\d.]+), ([\d.]+)\)', l)
    if m: hidden.setdefault(m.group(1), []).append(tuple(float(m.group(i)) for i in range(3, 7)))
W = {}
cur = None
for l in open(cells_lef):
    m = re.match(r'MACRO (\S+)', l)
    if m: cur = m.group(1)
    m = re.match(r'\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', l)
    if m and cur: W[cur] = (float(m.group(1)), float(m.group(2)))
boxes = []  # absolute hidden contact boxes
sec = None; buf = ''
vias = []
for l in open(def_file):
    if l.startswith('COMPONENTS'): sec = 'C'; continue
    if l.startswith('END COMPONENTS'): sec = None; continue
    if l.startswith('NETS'): sec = 'N'; continue
    if l.startswith('END NETS'): sec = None; continue
    if sec == 'C':
        buf += l
        if ';' not in l: continue
        s = buf; buf = ''
        m = re.search(r'- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)', s, re.S)
        if not m or m.group(2) not in hidden: continue
        name, cell, x, y, o = m.groups(); x = int(x)/1000; y = int(y)/1000
        w, h = W[cell]
        for (a, b, c, d) in hidden[cell]:
            if o == 'N': r = (x+a, y+b, x+c, y+d)
            elif o == 'FS': r = (x+a, y+h-d, x+c, y+h-b)
            elif o == 'FN': r = (x+w-c, y+b, x+w-a, y+d)
            elif o == 'S': r = (x+w-c, y+h-d, x+w-a, y+h-b)
            else: continue
            boxes.append((r, name, cell))
    elif sec == 'N':
        for m in re.finditer(r'\( (\d+) (\d+)(?: \d+)? \) (L1M1\S*)', l):
            vias.append((int(m.group(1))/1000, int(m.group(2))/1000))
grid = {}
for r, name, cell in boxes:
    grid.setdefault((int(r[0]), int(r[1])), []).append((r, name, cell))
bad = 0; exact = 0
for vx, vy in vias:
    v = (vx-0.085, vy-0.085, vx+0.085, vy+0.085)
    for gx in (int(vx)-1, int(vx), int(vx)+1):
        for gy in (int(vy)-1, int(vy), int(vy)+1):
            for r, name, cell in grid.get((gx, gy), []):
                if v[0] < r[2]-1e-6 and r[0] < v[2]-1e-6 and v[1] < r[3]-1e-6 and r[1] < v[3]-1e-6:
                    if all(abs(v[i]-r[i]) < 2e-3 for i in range(4)): exact += 1
                    else: bad += 1; print('partial', name, cell, round(vx, 3), round(vy, 3))
print('%d hidden contacts placed, %d router contacts, %d exactly on one, %d partly over one' % (len(boxes), len(vias), exact, bad))
