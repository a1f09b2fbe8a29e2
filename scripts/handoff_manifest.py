import argparse
import hashlib
import os
import sys

import klayout.db as db


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def is_empty(layout, cell):
    if cell.child_cells() > 0:
        return False
    return all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes())


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def digest(layout, cell, known):
    """Digest of a cell and its tree: shapes by layer and datatype, and
    instances by cell name and placement. A merge adds the shapes of cells of
    the same name in both layouts into one cell, so a shape that comes twice
    counts once."""
    if cell.cell_index() in known:
        return known[cell.cell_index()]
    text = []
    layers = sorted(layout.layer_indexes(), key=lambda layer: (layout.get_info(layer).layer, layout.get_info(layer).datatype))
    for layer in layers:
        shapes = cell.shapes(layer)
        if shapes.is_empty():
            continue
        info = layout.get_info(layer)
        text.append(f"layer {info.layer}/{info.datatype}")
        text += sorted(set(str(shape) for shape in shapes.each()))
    placements = []
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        placements.append(f"{child.name} {digest(layout, child, known)} {instance.dcplx_trans} "
                          f"{instance.a} {instance.b} {instance.na} {instance.nb}")
    text += sorted(placements)
    known[cell.cell_index()] = hashlib.sha256("\n".join(text).encode()).hexdigest()
    return known[cell.cell_index()]


def differences(cell_a, cell_b):
    """Cells of the first tree that the second holds otherwise, deepest first."""
    layout_a, layout_b = cell_a.layout(), cell_b.layout()
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        return [f"database unit {layout_a.dbu} against {layout_b.dbu}"]
    known_a, known_b = {}, {}
    if digest(layout_a, cell_a, known_a) == digest(layout_b, cell_b, known_b):
        return []
    found = []
    for index in known_a:
        cell = layout_a.cell(index)
        other = cell_b if index == cell_a.cell_index() else layout_b.cell(cell.name)
        if other is None:
            found.append(f"{cell.name} missing")
        elif known_a[index] != digest(layout_b, other, known_b):
            found.append(cell.name)
    return found


def check_gds(path, layouts, black_boxes):
    layout = layouts[path]
    faults = []
    notes = []
    tops = layout.top_cells()
    if len(tops) != 1:
        faults.append(f"{path}: {len(tops)} top cells")
        return faults, notes
    empty = sorted(cell.name for cell in layout.each_cell() if cell.cell_index() != tops[0].cell_index()
                   and is_empty(layout, cell))
    boxes = [name for name in empty if name in black_boxes]
    faults += [f"{path}: cell {name} is referenced and empty" for name in empty if name not in black_boxes]
    if boxes:
        notes.append(f"{path}: SRAM cells without layout in the kit: {' '.join(boxes)}")

    # a block of the set placed in this layout must hold that block's own layout
    for other, block in layouts.items():
        if other == path:
            continue
        name = block.top_cells()[0].name
        placed = layout.cell(name)
        if placed is None or name in empty:
            continue
        found = differences(block.top_cells()[0], placed)
        if found:
            faults.append(f"{path}: cell {name} differs from {other}, in {' '.join(found[:5])}")
        else:
            notes.append(f"{path}: cell {name} equals {other}")
    return faults, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("root")
    parser.add_argument("manifest")
    parser.add_argument("--black-box", default="", help="cells that may be empty, separated by spaces")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    black_boxes = set(arguments.black_box.split())

    if os.path.exists(arguments.manifest):
        os.remove(arguments.manifest)
    faults = []
    rows = []
    for path in arguments.files:
        if not os.path.isfile(path):
            faults.append(f"{path}: missing")
            continue
        size = os.path.getsize(path)
        if size == 0:
            faults.append(f"{path}: empty")
            continue
        rows.append((size, checksum(path), os.path.relpath(path, arguments.root)))

    notes = []
    layouts = {path: read_gds(path) for path in arguments.files if path.endswith(".gds") and os.path.isfile(path)
               and os.path.getsize(path) > 0}
    for path in layouts:
        found, noted = check_gds(path, layouts, black_boxes)
        faults += found
        notes += noted

    for note in notes:
        print(note)
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        sys.exit(1)

    with open(arguments.manifest + ".tmp", "w") as out:
        out.write(f"{'bytes':>12}  {'sha256':64}  file\n")
        for size, digest, name in sorted(rows, key=lambda row: row[2]):
            out.write(f"{size:>12}  {digest}  {name}\n")
    os.replace(arguments.manifest + ".tmp", arguments.manifest)
    print(f"manifest of {len(rows)} files in {arguments.manifest}")


if __name__ == "__main__":
    main()
