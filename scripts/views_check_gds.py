# ============================================================================
# views_check_gds.py : read-back of the GDS view in KLayout
# ============================================================================

import sys

import klayout.db as db

path, top_name = sys.argv[1], sys.argv[2]
WIDTH, HEIGHT = 385.560, 96.390

# ASAP7 GDS numbers: metal drawing, pin label (datatype 2) and boundary
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
LABEL_DATATYPE = 2
BOUNDARY = (235, 0)
REGISTER_FILES = {"fakeregfile_64x64": 12, "fakeregfile_128x64": 4, "fakeregfile_32x46": 4}
LABELS = {"M4": 127, "M5": 436, "M9": 2}


def result(ok, item, text):
    print(f"{'pass' if ok else 'fail'} {item:<22} {text}")


layout = db.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
result(tops == [top_name], "gds_top_cell", f"top cells {tops}")
if tops != [top_name]:
    print("done")
    sys.exit(0)
top = layout.top_cell()

# Outline
boundary = layout.find_layer(*BOUNDARY)
box = top.dbbox_per_layer(boundary) if boundary is not None else db.DBox()
result(abs(box.width() - WIDTH) < 0.001 and abs(box.height() - HEIGHT) < 0.001 and box.left == 0 and box.bottom == 0,
       "gds_outline", f"boundary {box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f})")

# Wiring on every metal
empty = []
for name, number in METALS.items():
    index = layout.find_layer(number, 0)
    if index is None or top.shapes(index).is_empty():
        empty.append(name)
result(not empty, "gds_metals", f"{9 - len(empty)} of 9 metals hold wiring" + (f", not {empty}" if empty else ""))

# Pin labels
names = set()
for metal, wanted in LABELS.items():
    index = layout.find_layer(METALS[metal], LABEL_DATATYPE)
    texts = [shape.text_string for shape in top.shapes(index).each() if shape.is_text()] if index is not None else []
    names.update(texts)
    result(len(texts) == wanted, f"gds_labels_{metal}", f"{len(texts)} pin labels (expected {wanted})")
result({"VDD", "VSS"} <= names, "gds_supply_labels", "VDD and VSS labelled" if {"VDD", "VSS"} <= names else "missing")

# Register files stay empty cells, to be filled by their own layout.
counts = {}
for instance in top.each_inst():
    counts[instance.cell.name] = counts.get(instance.cell.name, 0) + 1
for name, wanted in REGISTER_FILES.items():
    index = layout.cell_by_name(name) if layout.has_cell(name) else None
    empty_cell = index is not None and layout.cell(index).is_empty()
    found = counts.get(name, 0)
    result(found == wanted and empty_cell, f"gds_{name}",
           f"{found} instances (expected {wanted}), cell {'empty' if empty_cell else 'not empty or missing'}")

print("done")
