# Mask list: the GDS layers in which a revision differs from the base, by mask
import os
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import pya

started = time.time()


def fail(message):
    print("mask list: " + message)
    sys.exit(2)


def option(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail("-rd %s=... is missing" % name)
    return value


base_path = option("base")
revision_path = option("revision")
report_path = option("report")
metal_only = option("metal_only", "0") == "1"
full_xor = option("full", "0") == "1"
threads = int(option("threads", "4"))
kit = os.path.join(option("pdk_root", os.environ.get("PDK_ROOT", "/opt/pdk")), "ihp-sg13g2", "libs.tech", "klayout", "tech")

# layer names from the kit's layer properties
try:
    properties = ElementTree.parse(os.path.join(kit, "sg13g2.lyp"))
except (OSError, ElementTree.ParseError) as error:
    fail("cannot read the kit's layer properties: %s" % error)
layer_names = {}
for entry in properties.iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source")
    if name and source and "/" in source:
        layer, datatype = source.split("/", 1)
        layer_names[(int(layer), int(datatype))] = name

# routing and cut layers from the kit's LEF/DEF layer map
metal_layers = set()
try:
    with open(os.path.join(kit, "sg13g2.map")) as layer_map:
        for line in layer_map:
            fields = line.split()
            if len(fields) == 4 and not line.startswith("#"):
                if "NET" in fields[1].split(",") or "VIA" in fields[1].split(","):
                    metal_layers.add(fields[0])
except OSError as error:
    fail("cannot read the kit's layer map: %s" % error)
if not metal_layers:
    fail("the kit's layer map names no routing or via layer")

# The kit names no masks apart from its layers, so a mask takes the layer's
# name. These purposes go into the layer's mask (SG13G2 Layout Rules,
# section 2), and the others (pin, text, res, nofill) do not.
MASK_PURPOSES = {"drawing", "mask", "filler", "slit", "block", "OPC", "iOPC"}

# Layers that no mask is made from (SG13G2 Layout Rules, section 3.1), and
# the substrate and boundary markers
NO_MASK_LAYERS = {"DigiBnd", "DigiSub", "dfpad", "EdgeSeal", "HeatRes", "HeatTrans", "IND", "NoDRC",
                  "NoMetFiller", "NoRCX", "RadHard", "Recog", "RES", "Scribe", "SRAM", "TEXT",
                  "Substrate", "prBoundary"}

# nSD is made as NOT(pSD OR nSD.block) and the p-well as NOT(NWell OR
# PWell.block) (SG13G2 Layout Rules, sections 2 and 5.11), so pSD and NWell
# each change a second mask.
DERIVED_MASKS = {"pSD": ["nSD"], "NWell": ["PWell"]}


def describe(key):
    name = layer_names.get(key, "unknown")
    layer, _, purpose = name.partition(".")
    if name == "unknown":
        return name, ["%d/%d" % key], "base"
    if layer in NO_MASK_LAYERS or purpose not in MASK_PURPOSES:
        return name, [], "no mask"
    masks = [layer] + DERIVED_MASKS.get(layer, [])
    return name, masks, "metal/via" if layer in metal_layers else "base"


# inputs
def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (path, str(error).splitlines()[0]))
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        fail("%s has %d top cells, expected one" % (path, len(tops)))
    return layout, layout.cell(tops[0])


base, base_top = read(base_path)
revision, revision_top = read(revision_path)
if abs(base.dbu - revision.dbu) > 1e-12:
    fail("database units differ: %g and %g um" % (base.dbu, revision.dbu))
read_time = time.time() - started

layers = {}
for layout in (base, revision):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.setdefault((info.layer, info.datatype), {})[id(layout)] = index


def layer_index(layout, key):
    index = layers[key].get(id(layout))
    if index is None:
        index = layout.layer(*key)
        layers[key][id(layout)] = index
    return index


def shape_counter(cell):
    counter = Counter()
    for index in cell.layout().layer_indexes():
        info = cell.layout().get_info(index)
        for shape in cell.shapes(index).each():
            counter[(info.layer, info.datatype, str(shape))] += 1
    return counter


def instance_key(instance, names):
    key = (names[instance.cell_index], str(instance.cplx_trans) if instance.is_complex() else str(instance.trans))
    if instance.is_regular_array():
        key += (str(instance.a), str(instance.b), instance.na, instance.nb)
    return key


# Cells below the top are compared by name: same shapes, same instances and
# same cells below. The top is compared item by item after that.
base_names = {cell.cell_index(): cell.name for cell in base.each_cell()}
revision_names = {cell.cell_index(): cell.name for cell in revision.each_cell()}
same_cells = {}


def same_cell(name):
    if name in same_cells:
        return same_cells[name]
    base_cell = base.cell(name)
    revision_cell = revision.cell(name)
    same = base_cell is not None and revision_cell is not None
    if same:
        same = base_cell.child_instances() == revision_cell.child_instances()
    if same:
        same = shape_counter(base_cell) == shape_counter(revision_cell)
    if same:
        base_instances = Counter(instance_key(i, base_names) for i in base_cell.each_inst())
        revision_instances = Counter(instance_key(i, revision_names) for i in revision_cell.each_inst())
        same = base_instances == revision_instances
    if same:
        same = all(same_cell(base.cell(i).name) for i in base_cell.each_child_cell())
    same_cells[name] = same
    return same


# Every point where the two flat layers differ lies under an item that is in
# one file only, or under an instance of a cell that differs. Such items are
# collected with their bounding boxes per layer, and the layer is compared
# by XOR under those boxes alone. A layer with no such item is the same.
def differing_items(layout, top, names, own, other):
    own_instances, own_shapes = own
    other_instances, other_shapes = other
    boxes = {}
    items = Counter()
    for instance in top.each_inst():
        key = instance_key(instance, names)
        if other_instances[key] >= own_instances[key] and same_cell(key[0]):
            continue
        for index in layout.layer_indexes():
            box = instance.bbox(index)
            if not box.empty():
                info = layout.get_info(index)
                boxes.setdefault((info.layer, info.datatype), []).append(box)
                items[(info.layer, info.datatype)] += 1
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        for shape in top.shapes(index).each():
            text = (info.layer, info.datatype, str(shape))
            if other_shapes[text] < own_shapes[text]:
                boxes.setdefault(key, []).append(shape.bbox())
                items[key] += 1
    return boxes, items


def top_counters(top, names):
    return Counter(instance_key(i, names) for i in top.each_inst()), shape_counter(top)


base_counters = top_counters(base_top, base_names)
revision_counters = top_counters(revision_top, revision_names)
base_boxes, base_items = differing_items(base, base_top, base_names, base_counters, revision_counters)
revision_boxes, revision_items = differing_items(revision, revision_top, revision_names, revision_counters, base_counters)
del base_counters, revision_counters

# XOR per layer. The whole-layout XOR keeps both layers hierarchical, in
# one shape store.
store = None
if full_xor:
    store = pya.DeepShapeStore()
    store.threads = threads


def flat(layout, top, key, region):
    index = layer_index(layout, key)
    if region is None:
        return pya.Region(top.begin_shapes_rec(index), store), None
    iterator = pya.RecursiveShapeIterator(layout, top, index, region)
    polygons = pya.Region(iterator) & region
    texts = pya.Texts(pya.RecursiveShapeIterator(layout, top, index, region)).interacting(region)
    return polygons, Counter((text.string, text.x, text.y) for text in texts.each())


results = []
for key in sorted(layers):
    boxes = base_boxes.get(key, []) + revision_boxes.get(key, [])
    items = base_items.get(key, 0) + revision_items.get(key, 0)
    if not boxes and not full_xor:
        continue
    region = None
    if not full_xor:
        # A point-sized box (a label) is grown by one unit so that it has area.
        region = pya.Region()
        for box in boxes:
            region.insert(box.enlarged(1, 1))
        region.merge()
    base_polygons, base_texts = flat(base, base_top, key, region)
    revision_polygons, revision_texts = flat(revision, revision_top, key, region)
    difference = base_polygons ^ revision_polygons
    area = difference.area() * base.dbu * base.dbu
    polygons = difference.count()
    labels = 0
    if base_texts is not None:
        labels = sum(((base_texts - revision_texts) + (revision_texts - base_texts)).values())
    if area > 0 or labels > 0:
        results.append((key, items, polygons, area, labels))

# report
lines = ["base      %s" % base_path, "revision  %s" % revision_path,
         "method    %s" % ("XOR of every layer over the whole layout" if full_xor else
                           "items in one file only, then XOR under them"), ""]
if results:
    lines.append("%-7s %-20s %-13s %-9s %9s %9s %14s %7s" %
                 ("layer", "name", "mask", "class", "items", "polygons", "area um2", "labels"))
masks = {}
for key, items, polygons, area, labels in results:
    name, layer_masks, kind = describe(key)
    if area == 0:
        layer_masks = []
    for mask in layer_masks:
        masks[mask] = kind if masks.get(mask) != "base" else "base"
    lines.append("%-7s %-20s %-13s %-9s %9d %9d %14.3f %7d" %
                 ("%d/%d" % key, name, ",".join(layer_masks) or "-", kind, items, polygons, area, labels))
if results:
    lines.append("")
lines.append("%d of %d layers differ" % (len(results), len(layers)))
base_masks = sorted(mask for mask, kind in masks.items() if kind == "base")
metal_masks = sorted(mask for mask, kind in masks.items() if kind == "metal/via")
lines.append("base masks: %s" % (" ".join(base_masks) or "none"))
lines.append("metal and via masks: %s" % (" ".join(metal_masks) or "none"))
if metal_only and base_masks:
    summary = "mask list: FAIL, %d masks, %d of them base masks (%s)" % (len(masks), len(base_masks), " ".join(base_masks))
elif metal_only:
    summary = "mask list: PASS, %d masks, metal and via only" % len(masks)
else:
    summary = "mask list: %d masks, %d base and %d metal or via" % (len(masks), len(base_masks), len(metal_masks))
lines.append(summary)

with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
print("mask list: read in %.0f s, compared in %.0f s, peak memory %.0f MB" %
      (read_time, time.time() - started - read_time,
       resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024.0))
sys.exit(1 if metal_only and base_masks else 0)
