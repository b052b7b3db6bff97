"""Masks that differ between two GDS files of one block: mask_list.py OLD NEW LYP REPORT"""
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# The metal stack: routing layers and the cuts between them
METAL_LAYERS = ['Metal1', 'Via1', 'Metal2', 'Via2', 'Metal3', 'Via3', 'Metal4', 'Via4', 'Metal5',
                'TopVia1', 'TopMetal1', 'TopVia2', 'TopMetal2']


def layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter('properties'):
        name = entry.findtext('name')
        source = entry.findtext('source')
        match = re.match(r'(\d+)/(\d+)', source or '')
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name
    return names


def cell_layers(layout, cell):
    """Every layer with a shape in the cell or below it."""
    found = set()
    for index in layout.layer_indexes():
        if not cell.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def instances(layout, cell):
    placed = {}
    for instance in cell.each_inst():
        key = (layout.cell(instance.cell_index).name, str(instance.cplx_trans), str(instance.cell_inst))
        placed[key] = placed.get(key, 0) + 1
    return placed


def layer_shapes(layout, cell, layer):
    index = layout.find_layer(layer[0], layer[1])
    if index is None:
        return db.Region(), []
    shapes = cell.shapes(index)
    texts = sorted(str(shape.text) for shape in shapes.each(db.Shapes.STexts))
    return db.Region(shapes), texts


def main():
    old_path, new_path, properties, report = sys.argv[1:5]
    names = layer_names(properties)
    old = db.Layout()
    old.read(old_path)
    new = db.Layout()
    new.read(new_path)
    old_top = old.top_cell()
    new_top = new.top_cell()
    if old_top.name != new_top.name or old.dbu != new.dbu:
        raise SystemExit('mask list: the two files hold different top cells or units')

    changed = {}

    # Cells placed differently: every layer in them changes
    old_placed = instances(old, old_top)
    new_placed = instances(new, new_top)
    moved = {key for key in set(old_placed) | set(new_placed) if old_placed.get(key) != new_placed.get(key)}
    for name, _, _ in moved:
        layout = new if new.cell_by_name(name) is not None else old
        for layer in cell_layers(layout, layout.cell(name)):
            changed.setdefault(layer, []).append(f'cell {name} placed differently')

    # Cells whose own drawing differs
    for cell in new.each_cell():
        if cell.cell_index() == new_top.cell_index():
            continue
        other = old.cell(cell.name)
        if other is None:
            continue
        for index in new.layer_indexes():
            info = new.get_info(index)
            layer = (info.layer, info.datatype)
            old_region, old_texts = layer_shapes(old, other, layer)
            new_region, new_texts = layer_shapes(new, cell, layer)
            if not (old_region ^ new_region).is_empty() or old_texts != new_texts:
                changed.setdefault(layer, []).append(f'cell {cell.name} drawn differently')

    # Shapes of the top cell, layer by layer
    rows = []
    layers = set()
    for layout in (old, new):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    for layer in sorted(layers):
        old_region, old_texts = layer_shapes(old, old_top, layer)
        new_region, new_texts = layer_shapes(new, new_top, layer)
        difference = old_region ^ new_region
        area = difference.area() * old.dbu * old.dbu
        name = names.get(layer, f'{layer[0]}/{layer[1]}')
        if not difference.is_empty() or old_texts != new_texts:
            changed.setdefault(layer, []).append(
                f'top cell: {difference.count()} polygons, {area:.2f} um2 differ, {len(set(old_texts) ^ set(new_texts))} labels')
        rows.append((layer, name))

    # A metal-only change must leave every layer below Metal1 as it was
    base = []
    with open(report, 'w') as channel:
        channel.write(f'Masks of {new_path} against {old_path}\n\n')
        channel.write(f'{"layer":<24s} {"GDS":>7s}  {"differs":<8s} where\n')
        for layer, name in rows:
            reasons = changed.get(layer, [])
            mask = name.split('.')[0]
            if reasons and mask not in METAL_LAYERS:
                base.append(name)
            channel.write(f'{name:<24s} {layer[0]:>3d}/{layer[1]:<3d}  {"yes" if reasons else "no":<8s} '
                          f'{"; ".join(sorted(set(reasons))[:3])}\n')
        masks = sorted({names.get(layer, str(layer)).split('.')[0] for layer in changed},
                       key=lambda mask: METAL_LAYERS.index(mask) if mask in METAL_LAYERS else -1)
        channel.write(f'\nMasks that differ: {", ".join(masks) if masks else "none"}\n')
        if base:
            channel.write(f'FAIL layers below Metal1 differ: {", ".join(base)}\n')
        else:
            channel.write('MASK LIST PASSED: no layer below Metal1 differs\n')
    print(open(report).read())
    return 1 if base else 0


sys.exit(main())
