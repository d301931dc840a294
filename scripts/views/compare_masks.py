# Mask list of two GDS releases, layer by layer (klayout -b -r)
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

METAL_ONLY = "M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7"
# On the block's routed layout against itself, every layer took 86 s in
# 5 um tiles, 62 s in 10 um, 56 s in 20 um and 53 s in 40 um. A tile that
# differs costs more the larger it is, so we take 20 um.
TILE_UM = 20.0
started = time.time()
lines = []


def emit(text=""):
    print(text, flush=True)
    lines.append(text)


def finish(verdict):
    emit()
    emit(verdict)
    report = os.environ.get("TXE_MASK_REPORT")
    if report:
        try:
            os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
            with open(report, "w") as stream:
                stream.write("\n".join(lines) + "\n")
        except OSError as error:
            print(f"MASKS FAIL: cannot write {report}: {error}", flush=True)
            sys.exit(1)
    sys.exit(0 if verdict == "MASKS PASS" else 1)


class CannotRun(Exception):
    pass


def elapsed():
    return time.time() - started


def plural(count, singular, many):
    return f"{count} {singular if count == 1 else many}"


def layer_text(key):
    return f"{key[0]}/{key[1]}"


# Layer names

def read_layer_names(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no layer properties file {path}")
    try:
        tree = ElementTree.parse(path)
    except ElementTree.ParseError as error:
        raise CannotRun(f"cannot parse {path}: {error}")
    names = {}
    for node in tree.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", node.findtext("source") or "")
        # The kit's names carry the layer numbers in front ("19 / 0 M1 drawing")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", node.findtext("name") or "").strip()
        if source and name:
            names[(int(source[1]), int(source[2]))] = " ".join(name.split())
    if not names:
        raise CannotRun(f"no named layer in {path}")
    return names


def allowed_layers(tokens, names):
    allowed = set()
    for token in tokens:
        number = re.fullmatch(r"(\d+)/(\d+)", token)
        if number:
            allowed.add((int(number[1]), int(number[2])))
            continue
        matches = {key for key, name in names.items() if name.split()[0].lower() == token.lower()}
        if not matches:
            raise CannotRun(f"allowed layer {token} is not in the layer properties")
        allowed |= matches
    return allowed


# Inputs

def read_layout(path, top_name):
    if not path:
        raise CannotRun("TXE_MASK_OLD and TXE_MASK_NEW must both be set")
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CannotRun(f"{path} has no cell {top_name}")
    return layout, top


def layer_indexes(layout):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[(info.layer, info.datatype)] = index
    return indexes


def occurrences(layout, top):
    # Placements of each cell in the flattened top, arrays counted in full
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            size = instance.na * instance.nb if instance.is_regular_array() else 1
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + count * size
    return counts


def flat_counts(layout, counts, index):
    shapes = 0
    texts = 0
    for cell_index, count in counts.items():
        cell_shapes = layout.cell(cell_index).shapes(index)
        if cell_shapes.is_empty():
            continue
        cell_texts = sum(1 for _ in cell_shapes.each(pya.Shapes.STexts))
        shapes += count * (cell_shapes.size() - cell_texts)
        texts += count * cell_texts
    return shapes, texts


def cell_layers(layout, indexes):
    # Layers that each cell carries, its children's included
    layers = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        own = {key for key, index in indexes.items() if not cell.shapes(index).is_empty()}
        for child in cell.each_child_cell():
            own |= layers[child]
        layers[cell_index] = own
    return {layout.cell(index).name: keys for index, keys in layers.items()}


def differences(old_top, old_index, new_top, new_index, dbu, threads):
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    processor.input("old", old_top.begin_shapes_rec(old_index) if old_index is not None else pya.Region())
    processor.input("new", new_top.begin_shapes_rec(new_index) if new_index is not None else pya.Region())
    only_old = pya.Region()
    only_new = pya.Region()
    processor.output("only_old", only_old)
    processor.output("only_new", only_new)
    # One XOR a tile, split only where it found something, since most tiles are equal
    processor.queue("var both = old ^ new; "
                    "_output(only_old, both.is_empty ? both : both & old); "
                    "_output(only_new, both.is_empty ? both : both & new)")
    processor.execute("mask comparison")
    # Tiles cut a polygon at their edges, and merging joins the pieces again
    return only_old.merged(), only_new.merged()


# Instances of the top cell

# Orientations by the database's names, as the floorplan scripts use them
ORIENTATIONS = {(0, False): "R0", (1, False): "R90", (2, False): "R180", (3, False): "R270",
                (0, True): "MX", (1, True): "MXR90", (2, True): "MY", (3, True): "MYR90"}


def instance_record(layout, instance):
    trans = instance.cplx_trans
    name = instance.property(1)
    array = ()
    if instance.is_regular_array():
        array = (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb)
    key = (instance.cell.name, trans.disp.x, trans.disp.y, trans.angle, trans.is_mirror(),
           trans.mag, array)
    return {"key": key, "name": str(name) if name is not None else None, "cell": instance.cell.name,
            "x": trans.disp.x * layout.dbu, "y": trans.disp.y * layout.dbu,
            "orient": ORIENTATIONS.get((trans.rot() % 4, trans.is_mirror()),
                                       f"{trans.angle:g} deg{' mirrored' if trans.is_mirror() else ''}")}


def fixed_instances(layout, top, fixed_cells):
    # Walking each fixed cell's parents skips the vias, which are most of the instances
    records = []
    for child in top.each_child_cell():
        cell = layout.cell(child)
        if cell.name not in fixed_cells:
            continue
        for parent in cell.each_parent_inst():
            if parent.parent_cell_index() == top.cell_index():
                records.append(instance_record(layout, parent.child_inst()))
    return records


def describe(record):
    label = f"``{record['name']}`` " if record["name"] else ""
    return f"{label}({record['cell']}, {record['orient']} at {record['x']:.3f}, {record['y']:.3f})"


def pair_instances(removed, added):
    changes = []
    by_name = {record["name"]: record for record in added if record["name"]}
    by_place = collections.defaultdict(list)
    for record in added:
        by_place[(record["x"], record["y"])].append(record)
    # The nearest search below grows with the square, so it is left out for
    # more than 2,000 added instances
    unnamed = collections.defaultdict(list)
    for record in added:
        if not record["name"] and len(added) <= 2000:
            unnamed[record["cell"]].append(record)
    left = []
    for old in removed:
        new = by_name.get(old["name"]) if old["name"] else None
        if new is None:
            candidates = [record for record in by_place[(old["x"], old["y"])] if not record.get("taken")]
            new = candidates[0] if candidates else None
        if new is None and not old["name"]:
            # An instance without a name pairs with the nearest free one of its cell
            candidates = [record for record in unnamed[old["cell"]] if not record.get("taken")]
            if candidates:
                new = min(candidates, key=lambda record: abs(record["x"] - old["x"]) + abs(record["y"] - old["y"]))
        if new is None or new.get("taken"):
            left.append(old)
            continue
        new["taken"] = True
        what = []
        if new["name"] != old["name"]:
            what.append(f"replaced by ``{new['name']}`` ({new['cell']})")
        elif new["cell"] != old["cell"]:
            what.append(f"swapped to {new['cell']}")
        if (new["x"], new["y"]) != (old["x"], old["y"]):
            what.append(f"moved by ({new['x'] - old['x']:+.3f}, {new['y'] - old['y']:+.3f}) um")
        if new["orient"] != old["orient"]:
            what.append(f"turned to {new['orient']}")
        changes.append(f"{describe(old)} {', '.join(what) or 'changed in its array'}")
    changes += [f"{describe(record)} removed" for record in left]
    changes += [f"{describe(record)} added" for record in added if not record.get("taken")]
    return changes


# Comparison

def compare():
    old_path = os.environ.get("TXE_MASK_OLD", "")
    new_path = os.environ.get("TXE_MASK_NEW", "")
    top_name = os.environ.get("TXE_MASK_TOP", "txe")
    threads = int(os.environ.get("TXE_MASK_THREADS", "4"))
    tokens = os.environ.get("TXE_MASK_ALLOWED", METAL_ONLY).split()
    flow_home = os.environ.get("FLOW_HOME", "")
    lyp = os.environ.get("TXE_MASK_LYP", os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyp"))

    names = read_layer_names(lyp)
    allowed = allowed_layers(tokens, names)
    old, old_top = read_layout(old_path, top_name)
    new, new_top = read_layout(new_path, top_name)
    if abs(old.dbu - new.dbu) > 1e-12:
        raise CannotRun(f"database units differ ({old.dbu} and {new.dbu} um)")
    dbu = old.dbu
    loaded = elapsed()

    old_indexes = layer_indexes(old)
    new_indexes = layer_indexes(new)
    old_counts = occurrences(old, old_top)
    new_counts = occurrences(new, new_top)

    # Layers
    rows = []
    for key in sorted(set(old_indexes) | set(new_indexes)):
        old_index = old_indexes.get(key)
        new_index = new_indexes.get(key)
        old_shapes, old_texts = flat_counts(old, old_counts, old_index) if old_index is not None else (0, 0)
        new_shapes, new_texts = flat_counts(new, new_counts, new_index) if new_index is not None else (0, 0)
        if old_shapes + old_texts + new_shapes + new_texts == 0:
            continue
        row = {"key": key, "name": names.get(key, ""), "allowed": key in allowed,
               "old": old_shapes + old_texts, "new": new_shapes + new_texts}

        only_old, only_new = differences(old_top, old_index, new_top, new_index, dbu, threads)
        row["only_old"] = only_old.count()
        row["only_new"] = only_new.count()
        row["area_old"] = only_old.area() * dbu * dbu
        row["area_new"] = only_new.area() * dbu * dbu
        extent = only_old.bbox() + only_new.bbox()
        if not extent.empty():
            row["extent"] = extent.to_dtype(dbu)

        # Labels are not polygons, so they are compared as strings at their places
        text_counts = []
        for layout, top, index in ((old, old_top, old_index), (new, new_top, new_index)):
            found = collections.Counter()
            if index is not None and (old_texts or new_texts):
                for text in pya.Texts(top.begin_shapes_rec(index)).each():
                    found[(text.string, text.x, text.y)] += 1
            text_counts.append(found)
        row["texts_old"] = sum((text_counts[0] - text_counts[1]).values())
        row["texts_new"] = sum((text_counts[1] - text_counts[0]).values())

        row["differs"] = any(row[field] for field in ("only_old", "only_new", "texts_old", "texts_new"))
        row["one_file"] = (old_shapes + old_texts == 0) or (new_shapes + new_texts == 0)
        row["only_in"] = "new" if old_shapes + old_texts == 0 else "old"
        rows.append(row)
    layers_done = elapsed()

    # Instances
    old_layers = cell_layers(old, old_indexes)
    new_layers = cell_layers(new, new_indexes)
    # Vias and other routing cells live on allowed layers only and are compared as
    # geometry. A cell with any other layer, or with none (an SRAM abstract), is
    # held to its place.
    fixed_cells = set()
    for layers in (old_layers, new_layers):
        for cell_name, keys in layers.items():
            if cell_name != top_name and (not keys or keys - allowed):
                fixed_cells.add(cell_name)
    old_records = fixed_instances(old, old_top, fixed_cells)
    new_records = fixed_instances(new, new_top, fixed_cells)
    old_keys = collections.Counter(record["key"] for record in old_records)
    new_keys = collections.Counter(record["key"] for record in new_records)
    extra_old = old_keys - new_keys
    extra_new = new_keys - old_keys
    removed = []
    for record in old_records:
        if extra_old[record["key"]]:
            extra_old[record["key"]] -= 1
            removed.append(record)
    added = []
    for record in new_records:
        if extra_new[record["key"]]:
            extra_new[record["key"]] -= 1
            added.append(record)
    changes = pair_instances(removed, added)
    instances_done = elapsed()

    # Report
    emit("Mask comparison")
    emit("===============")
    emit()
    emit(f"Old: ``{old_path}``. New: ``{new_path}``. Top cell ``{top_name}``, database unit {dbu} um.")
    emit(f"Allowed to change: {' '.join(tokens) or 'nothing'}.")
    emit()
    emit("Shapes are counted on the flattened top cell, labels included. The differing shapes of "
         "a file are the merged polygons that the other file does not cover, with their area, "
         "and the labels that the other file lacks.")
    emit()
    emit(".. list-table::")
    emit("   :header-rows: 1")
    emit()
    header = ["layer", "name", "shapes old", "shapes new", "differing old", "differing new",
              "um2 old", "um2 new", "result"]
    emit("   * - " + header[0])
    for title in header[1:]:
        emit("     - " + title)
    for row in rows:
        if row["one_file"]:
            result = "only in one file"
        elif row["differs"]:
            result = "changed" if row["allowed"] else "changed, not allowed"
        else:
            result = "same"
        cells = [layer_text(row["key"]), row["name"] or "(no name)", f"{row['old']:,}", f"{row['new']:,}",
                 f"{row['only_old'] + row['texts_old']:,}", f"{row['only_new'] + row['texts_new']:,}",
                 f"{row['area_old']:.4f}", f"{row['area_new']:.4f}", result]
        emit("   * - " + cells[0])
        for cell in cells[1:]:
            emit("     - " + cell)
    emit()

    changed = [row for row in rows if row["differs"]]
    outside = [row for row in changed if not row["allowed"] or row["one_file"]]
    emit(f"{plural(len(rows), 'layer', 'layers')} compared, {len(changed)} changed. "
         + ("Every layer outside the allowed set is the same in both files." if not outside
            else f"{plural(len(outside), 'layer', 'layers')} outside the allowed set or in one file only."))
    emit()
    for row in changed:
        if "extent" in row:
            box = row["extent"]
            emit(f"- {layer_text(row['key'])} {row['name'] or '(no name)'}: polygons differ within "
                 f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
        else:
            emit(f"- {layer_text(row['key'])} {row['name'] or '(no name)'}: labels differ")
    if changed:
        emit()
    emit(f"Placed instances: {len(old_records):,} old and {len(new_records):,} new of "
         f"{len(fixed_cells)} cells that carry layers outside the allowed set or none. "
         f"{plural(len(changes), 'differs', 'differ')}.")
    for change in changes[:40]:
        emit(f"- {change}")
    if len(changes) > 40:
        emit(f"- and {len(changes) - 40} more")
    emit()
    emit(f"Run time: {loaded:.1f} s to read, {layers_done - loaded:.1f} s for the layers, "
         f"{instances_done - layers_done:.1f} s for the instances, {instances_done:.1f} s in all "
         f"({threads} threads).")

    # Verdict
    faults = []
    for row in rows:
        if row["one_file"]:
            faults.append(f"{layer_text(row['key'])} is only in the {row['only_in']} file")
    forbidden = [layer_text(row["key"]) for row in rows
                 if row["differs"] and not row["allowed"] and not row["one_file"]]
    if forbidden:
        shown = ", ".join(forbidden[:6]) + (" ..." if len(forbidden) > 6 else "")
        faults.append(f"{plural(len(forbidden), 'layer', 'layers')} outside the allowed set "
                      f"{'differs' if len(forbidden) == 1 else 'differ'} ({shown})")
    if changes:
        faults.append(f"{plural(len(changes), 'placed instance differs', 'placed instances differ')} "
                      f"({changes[0]})")
    finish("MASKS FAIL: " + "; ".join(faults) if faults else "MASKS PASS")


try:
    compare()
except CannotRun as error:
    finish(f"MASKS FAIL: cannot run: {error}")
except SystemExit:
    raise
except Exception as error:
    finish(f"MASKS FAIL: cannot run: {type(error).__name__}: {error}")
