"""Compare two GDS files layer by layer."""

import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

BACK_END = {
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
    "TopVia1", "TopMetal1", "TopVia2", "TopMetal2",
}
TILE_SIZE = 200.0
FLAT_PLACEMENTS = 20000
FLAT_POLYGONS = 200000
MERGE_POLYGONS = 100000


def say(message):
    print(f"compare_gds: {message}", flush=True)


def fail(message):
    say(f"error: {message}")
    sys.exit(2)


def counted(labels, noun):
    if not labels:
        return f"no {noun}"
    return f"{len(labels)} {noun}{'s' if len(labels) > 1 else ''} ({' '.join(labels)})"


def read_layer_names(path):
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer map {path}: {error}")
    for properties in root.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not name or not source:
            continue
        layer, _, datatype = source.split("@")[0].partition("/")
        if not (layer.strip().isdigit() and datatype.strip().isdigit()):
            fail(f"layer map {path}: cannot parse source {source} of {name}")
        names[(int(layer), int(datatype))] = name.strip()
    if not names:
        fail(f"layer map {path} names no layer")
    return names


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, one expected")
    return layout, tops[0]


def placement(instance):
    return (instance.cell.name, str(instance.cplx_trans), str(instance.a), str(instance.b),
            instance.na, instance.nb)


def text_key(text):
    return (text.string, str(text.trans), text.size)


def own_region(cell, index):
    return db.Region(cell.shapes(index)) if index is not None else db.Region()


def own_texts(cell, index):
    if index is None:
        return collections.Counter()
    return collections.Counter(text_key(shape.text) for shape in cell.shapes(index).each(db.Shapes.STexts))


def flat_texts(cell, index, area=None):
    texts = []
    if index is None:
        return texts
    shapes = cell.begin_shapes_rec(index) if area is None else cell.begin_shapes_rec_touching(index, area)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        texts.append(shapes.shape().text.transformed(shapes.trans()))
        shapes.next()
    return texts


def alike_cells(layout_a, layout_b, layers, top_name):
    """Name the cells whose flattened content is the same in both layouts, children first."""
    alike = {}
    for cell_index in layout_a.each_cell_bottom_up():
        cell_a = layout_a.cell(cell_index)
        cell_b = layout_b.cell(cell_a.name)
        if cell_a.name == top_name or cell_b is None:
            alike[cell_a.name] = False
            continue
        children_a = collections.Counter(placement(instance) for instance in cell_a.each_inst())
        children_b = collections.Counter(placement(instance) for instance in cell_b.each_inst())
        same = children_a == children_b and all(alike[key[0]] for key in children_a)
        for _, index_a, index_b in layers:
            if not same:
                break
            same = (own_region(cell_a, index_a) ^ own_region(cell_b, index_b)).is_empty() and \
                own_texts(cell_a, index_a) == own_texts(cell_b, index_b)
        alike[cell_a.name] = same
    return alike


def top_placements(top, alike):
    """Count the top cell's placements of alike cells, and list the placements of all others."""
    counts = collections.Counter()
    arrays = {}
    others = []
    for instance in top.each_inst():
        if alike.get(instance.cell.name):
            key = placement(instance)
            counts[key] += 1
            arrays.setdefault(key, instance.cell_inst)
        else:
            others.append(instance.cell_inst)
    return counts, arrays, others


class Flattener:
    """Flatten placements of one layout layer by layer, each cell read once."""

    def __init__(self, layout, placements):
        self.layout = layout
        self.placements = placements
        self.regions = {}
        self.texts = {}

    def region(self, index):
        region = db.Region()
        if index is None:
            return region
        for array in self.placements:
            key = (array.cell_index, index)
            if key not in self.regions:
                self.regions[key] = db.Region(self.layout.cell(array.cell_index).begin_shapes_rec(index))
            if self.regions[key].is_empty():
                continue
            for trans in array.each_cplx_trans():
                region.insert(self.regions[key].transformed(trans))
        return region

    def text_list(self, index):
        texts = []
        if index is None:
            return texts
        for array in self.placements:
            key = (array.cell_index, index)
            if key not in self.texts:
                self.texts[key] = flat_texts(self.layout.cell(array.cell_index), index)
            for trans in array.each_cplx_trans():
                texts.extend(text.transformed(trans) for text in self.texts[key])
        return texts


def queue_flat(processor, tag, top_a, index_a, top_b, index_b, inputs):
    """Queue the XOR of a layer over the whole of both layouts."""
    empty = db.Region()
    inputs.append(empty)
    processor.input(f"a{tag}", top_a.begin_shapes_rec(index_a) if index_a is not None else empty)
    processor.input(f"b{tag}", top_b.begin_shapes_rec(index_b) if index_b is not None else empty)
    processor.queue(f"_output(o{tag}, _tile ? (_tile & (a{tag} ^ b{tag})) : (a{tag} ^ b{tag}))")


def missing_texts(candidates, top, index):
    """Count the candidate texts that the other layout's flattened layer lacks."""
    missing = 0
    for text in candidates:
        spot = db.Box(text.trans.disp.x - 1, text.trans.disp.y - 1, text.trans.disp.x + 1, text.trans.disp.y + 1)
        if text_key(text) not in {text_key(found) for found in flat_texts(top, index, spot)}:
            missing += 1
    return missing


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="The exit status is 0 when no base layer differs, "
                                     "1 when one does, and 2 when the files cannot be compared.")
    parser.add_argument("released", help="GDS of the released layout")
    parser.add_argument("revision", help="GDS of the revision")
    parser.add_argument("--out", help="file for the list of layers")
    parser.add_argument("--layer-map", default=os.path.join(
        os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp"))
    parser.add_argument("--threads", type=int, default=min(8, os.cpu_count() or 1))
    parser.add_argument("--flat", action="store_true",
                        help="XOR every layer flat over the whole layout instead of where placements differ")
    args = parser.parse_args()
    threads = max(1, min(8, args.threads))
    start = time.time()

    # Read the layer names and both layouts
    names = read_layer_names(args.layer_map)
    say(f"read {len(names)} layer names from {args.layer_map}")
    layout_a, top_a = read_layout(args.released)
    say(f"read {args.released}: top cell {top_a.name}, {layout_a.cells()} cells")
    layout_b, top_b = read_layout(args.revision)
    say(f"read {args.revision}: top cell {top_b.name}, {layout_b.cells()} cells")
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        fail(f"database units differ ({layout_a.dbu} against {layout_b.dbu} um)")
    if top_a.name != top_b.name:
        say(f"note: top cells are named {top_a.name} and {top_b.name}")
    dbu = layout_a.dbu

    # Pair the layers of both files by layer and datatype
    numbers = set()
    for layout in (layout_a, layout_b):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            numbers.add((info.layer, info.datatype))
    if not numbers:
        fail("neither file holds a layer")
    layers = []
    for layer, datatype in sorted(numbers):
        index_a = layout_a.find_layer(layer, datatype)
        index_b = layout_b.find_layer(layer, datatype)
        layers.append(((layer, datatype), index_a, index_b))
    unnamed = [f"{layer}/{datatype}" for (layer, datatype), _, _ in layers if (layer, datatype) not in names]
    say(f"{len(layers)} layers in either file" + (f", {' '.join(unnamed)} not in the layer map" if unnamed else ""))

    # Find the top-level placements that only one file holds
    # Where many differ, marking them costs more than a flat XOR, so every layer is then compared flat.
    flat = args.flat
    if not flat:
        alike = alike_cells(layout_a, layout_b, layers, top_a.name)
        differing = sorted(name for name, same in alike.items() if not same and name != top_a.name)
        differing += sorted(cell.name for cell in layout_b.each_cell()
                            if cell.name != top_b.name and layout_a.cell(cell.name) is None)
        say(f"{sum(alike.values())} cells alike in both files" +
            (f", {len(differing)} differ or are in one file only: {' '.join(differing[:8])}" if differing else "") +
            f" ({time.time() - start:.1f} s)")
        counts_a, arrays_a, others_a = top_placements(top_a, alike)
        counts_b, arrays_b, others_b = top_placements(top_b, alike)
        only_a = [arrays_a[key] for key in counts_a - counts_b] + others_a
        only_b = [arrays_b[key] for key in counts_b - counts_a] + others_b
        say(f"{sum((counts_a & counts_b).values())} top-level placements in common, {len(only_a)} only in the "
            f"released file, {len(only_b)} only in the revision ({time.time() - start:.1f} s)")
        flat = len(only_a) + len(only_b) > FLAT_PLACEMENTS
        flat_a = Flattener(layout_a, only_a)
        flat_b = Flattener(layout_b, only_b)
    if flat:
        say("every layer is compared flat")

    # Compare the texts of each layer and queue its XOR
    # Texts are not polygons to an XOR, so they are compared by string, position and size. The processor
    # gives no tile to a script whose inputs fit in one, so each script also takes the whole input. It
    # does not own a region input, which is therefore kept referenced in inputs until it has run.
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(TILE_SIZE, TILE_SIZE)
    processor.dbu = dbu
    results = {}
    inputs = []
    queued = 0
    for number, index_a, index_b in layers:
        result = {"region": db.Region(), "texts": 0}
        results[number] = result
        label = f"{number[0]}/{number[1]}"
        tag = f"l{number[0]}_{number[1]}"
        processor.output(f"o{tag}", result["region"])

        # Compare flat
        if flat:
            texts_a = collections.Counter(text_key(text) for text in flat_texts(top_a, index_a))
            texts_b = collections.Counter(text_key(text) for text in flat_texts(top_b, index_b))
            result["texts"] = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
            queue_flat(processor, tag, top_a, index_a, top_b, index_b, inputs)
            queued += 1
            continue

        # Compare the texts where placements or top-level texts differ
        texts_a = [shape.text for shape in top_a.shapes(index_a).each(db.Shapes.STexts)] if index_a is not None else []
        texts_b = [shape.text for shape in top_b.shapes(index_b).each(db.Shapes.STexts)] if index_b is not None else []
        texts_a += flat_a.text_list(index_a)
        texts_b += flat_b.text_list(index_b)
        keys_a = {text_key(text) for text in texts_a}
        keys_b = {text_key(text) for text in texts_b}
        texts_a = [text for text in texts_a if text_key(text) not in keys_b]
        texts_b = [text for text in texts_b if text_key(text) not in keys_a]
        result["texts"] = missing_texts(texts_a, top_b, index_b) + missing_texts(texts_b, top_a, index_a)

        # Mark where the layer can differ, and XOR it flat if that is most of it
        candidate = own_region(top_a, index_a) ^ own_region(top_b, index_b)
        if candidate.count() > FLAT_POLYGONS:
            say(f"layer {label}: {candidate.count()} top-level polygons differ, compared flat")
            queue_flat(processor, tag, top_a, index_a, top_b, index_b, inputs)
            queued += 1
            continue
        candidate += flat_a.region(index_a) + flat_b.region(index_b)
        candidate.merge()
        if candidate.is_empty():
            continue

        # Copy every shape that touches the marked area, and XOR them only inside it
        # The shapes are copied, since a region made from an iterator reads it again for every tile.
        part_a = db.Region()
        part_b = db.Region()
        if index_a is not None:
            part_a.insert(db.RecursiveShapeIterator(layout_a, top_a, index_a, candidate, False))
        if index_b is not None:
            part_b.insert(db.RecursiveShapeIterator(layout_b, top_b, index_b, candidate, False))
        inputs += [part_a, part_b, candidate]
        processor.input(f"a{tag}", part_a)
        processor.input(f"b{tag}", part_b)
        processor.input(f"c{tag}", candidate)
        difference = f"(c{tag} & (a{tag} ^ b{tag}))"
        processor.queue(f"_output(o{tag}, _tile ? (_tile & {difference}) : {difference})")
        queued += 1
    say(f"texts compared, {queued} layer{'s' if queued != 1 else ''} to XOR on {threads} threads "
        f"in {TILE_SIZE:.0f} um tiles ({time.time() - start:.1f} s)")

    # XOR the layers
    if queued:
        processor.execute("compare_gds")
    say(f"XOR done ({time.time() - start:.1f} s)")

    # Sort the layers into changed and equal
    # A polygon that crosses tiles is counted once in each unless the result is merged, which is left out
    # above MERGE_POLYGONS pieces because it takes minutes. The tiles do not overlap, so the area is exact.
    rows = []
    base_changed = []
    back_end_changed = []
    for number, _, _ in layers:
        result = results[number]
        region = result["region"]
        region.merged_semantics = False
        if region.count() <= MERGE_POLYGONS:
            region.merge()
        name = names.get(number, "-")
        kind = "back-end" if name.split(".")[0] in BACK_END else "base"
        label = f"{number[0]}/{number[1]}"
        changed = not region.is_empty() or result["texts"] > 0
        if changed:
            (base_changed if kind == "base" else back_end_changed).append(label)
            rows.append(("changed", label, name, kind, str(region.count()),
                         f"{region.area() * dbu * dbu:.3f}", str(result["texts"])))
            say(f"{kind} layer {label} {name} differs: {region.count()} polygon{'s' if region.count() != 1 else ''}, "
                f"{region.area() * dbu * dbu:.3f} um2, {result['texts']} texts")
        else:
            rows.append(("equal", label, name, kind, "0", "0.000", "0"))
    rows.sort(key=lambda row: row[0] != "changed")

    # Write the list
    verdict = f"{counted(base_changed, 'base layer')} and {counted(back_end_changed, 'back-end layer')} changed"
    header = ("state", "layer", "name", "class", "polygons", "area_um2", "texts")
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines = [f"Layers of {args.revision} against {args.released}", ""]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines += ["", f"result: {verdict}"]
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as listing:
            listing.write("\n".join(lines) + "\n")
        say(f"wrote {args.out}")
    equal = [row[1] for row in rows if row[0] == "equal"]
    say(f"{counted(equal, 'layer')} equal")
    say(f"{verdict} ({time.time() - start:.1f} s)")
    sys.exit(1 if base_changed else 0)


if __name__ == "__main__":
    # Exit with 2 on a crash, since 1 means that a base layer differs
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
