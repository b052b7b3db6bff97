"""Bad input for the mask list, one inverter moved by a site: break_masks.py IN OUT"""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.startswith('sg13g2_inv_'):
        trans = instance.trans
        instance.trans = db.Trans(trans.rot, trans.is_mirror(), trans.disp.x + 480, trans.disp.y)
        print(f'moved one {name} by 0.48 um')
        break
else:
    raise SystemExit('no inverter placed in the top cell')
layout.write(sys.argv[2])
