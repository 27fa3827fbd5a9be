import argparse
import shutil
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL  {message}")
    print("hand-off GDS: FAIL")
    sys.exit(1)


def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read '{path}': {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        fail(f"'{path}' has the top cells {tops}, not {top_name} alone")
    return layout


def contents(layout, name):
    """Distinct shapes per layer and instances per child of every cell under name."""
    root = layout.cell(name)
    if root is None:
        return None
    found = {}
    for index in [root.cell_index()] + sorted(root.called_cells()):
        cell = layout.cell(index)
        shapes = {}
        repeated = 0
        for layer in layout.layer_indexes():
            drawn = [str(shape) for shape in cell.shapes(layer).each()]
            if drawn:
                info = layout.get_info(layer)
                distinct = set(drawn)
                repeated += len(drawn) - len(distinct)
                shapes[(info.layer, info.datatype)] = hash(tuple(sorted(distinct)))
        children = {}
        for instance in cell.each_inst():
            child = instance.cell.name
            children[child] = children.get(child, 0) + instance.size()
        found[cell.name] = (shapes, children, repeated)
    return found


def differences(ours, theirs):
    names = sorted(set(ours) | set(theirs))
    return [name for name in names if name not in ours or name not in theirs or ours[name][:2] != theirs[name][:2]]


def repeats(found):
    return sorted(name for name, (shapes, children, repeated) in found.items() if repeated)


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--bank", required=True)
parser.add_argument("--top-name", default="salu")
parser.add_argument("--bank-name", default="salu_bank")
parser.add_argument("--bank-count", type=int, default=4)
parser.add_argument("--out-top", required=True)
parser.add_argument("--out-bank", required=True)
arguments = parser.parse_args()

bank_layout = read(arguments.bank, arguments.bank_name)
bank = contents(bank_layout, arguments.bank_name)
bank_children = bank[arguments.bank_name][1]
if not bank_children:
    fail(f"'{arguments.bank}' holds no cells under {arguments.bank_name}")
print(f"PASS  bank layout: {len(bank)} cells, {sum(bank_children.values())} instances in {arguments.bank_name}")

top_layout = read(arguments.top, arguments.top_name)
placed = contents(top_layout, arguments.top_name)[arguments.top_name][1].get(arguments.bank_name, 0)
if placed != arguments.bank_count:
    fail(f"{arguments.top_name} places {placed} copies of {arguments.bank_name}, not {arguments.bank_count}")

# The flow's top GDS normally has the bank's layout merged in. An abstract
# alone (a cell without instances) is replaced by the bank's own layout.
merged = contents(top_layout, arguments.bank_name)
if merged[arguments.bank_name][1]:
    changed = differences(merged, bank)
    if changed:
        fail(f"the bank in '{arguments.top}' differs from '{arguments.bank}' in {len(changed)} cells,"
             f" first {changed[:4]}, so the top was made on another bank layout")
    print(f"PASS  top layout: the {placed} banks hold the bank's layout, all {len(bank)} cells equal")

    # The merge can draw a cell's shapes twice, once from the kit and once
    # from the bank. Shapes that lie exactly on each other are not a fault,
    # but they are counted so that the set says so.
    doubled = repeats(merged)
    print(f"INFO  cells that draw some shapes more than once: {len(doubled)} {doubled[:4]}")
    shutil.copyfile(arguments.top, arguments.out_top)
else:
    print(f"INFO  top layout: {arguments.bank_name} is an abstract, merged from '{arguments.bank}'")
    abstract = top_layout.cell(arguments.bank_name)
    abstract.clear()
    mapping = db.CellMapping()
    mapping.for_single_cell_full(top_layout, abstract.cell_index(), bank_layout,
                                 bank_layout.cell(arguments.bank_name).cell_index())
    layers = db.LayerMapping()
    layers.map_layers(top_layout, bank_layout)
    abstract.copy_tree_shapes(bank_layout.cell(arguments.bank_name), mapping, layers)
    top_layout.cleanup()
    changed = differences(contents(top_layout, arguments.bank_name), bank)
    if changed:
        fail(f"the merged bank differs from '{arguments.bank}' in {len(changed)} cells, first {changed[:4]}")
    top_layout.write(arguments.out_top)
    print(f"PASS  top layout: the bank's {len(bank)} cells merged, written to '{arguments.out_top}'")
shutil.copyfile(arguments.bank, arguments.out_bank)

# the kit ships no layout for the memory macros, so their cells stay empty
empty = sorted(cell.name for cell in top_layout.each_cell() if cell.is_empty())
print(f"INFO  cells without layout: {', '.join(empty) if empty else 'none'}")
print("hand-off GDS: PASS")
