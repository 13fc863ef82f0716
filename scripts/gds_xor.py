#!/usr/bin/env python3
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from concurrent.futures import ProcessPoolExecutor

import pya

SETTINGS = ("old", "new", "report", "allowed", "layers", "threads")
KIT_LAYERS = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


class Failure(Exception):
    pass


def settings():
    """Values come from klayout -rd NAME=VALUE, or from NAME=VALUE arguments to python3."""
    values = {name: str(globals()[name]) for name in SETTINGS if name in globals()}
    for argument in sys.argv[1:]:
        name, equals, value = argument.partition("=")
        if equals and name in SETTINGS:
            values[name] = value
    for name in ("old", "new", "report", "allowed"):
        if name not in values:
            raise Failure(f"no value for {name}")
    values.setdefault("layers", os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_LAYERS))
    values.setdefault("threads", "4")
    return values


# KIT LAYER NAMES
def read_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read layer names from {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if match and name:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not names:
        raise Failure(f"no layer names in {path}")
    return names


def mask_names(names):
    masks = {}
    for (layer, datatype), name in sorted(names.items()):
        masks.setdefault(layer, name.split(".")[0])
    return masks


def layer_name(key, names, masks):
    if key in names:
        return names[key]
    if key[0] in masks:
        return f"{masks[key[0]]}.{key[1]}"
    return "-"


def allowed_layers(text, masks):
    numbers = set()
    for word in text.replace(",", " ").split():
        if word.isdigit():
            numbers.add(int(word))
            continue
        found = {layer for layer, name in masks.items() if name == word}
        if not found:
            raise Failure(f"allowed mask {word} is not in the kit's layer names")
        numbers |= found
    if not numbers:
        raise Failure("the allowed set is empty")
    return numbers


# LAYOUTS
def read_layout(path):
    if not os.path.isfile(path):
        raise Failure(f"cannot read {path}: no such file")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells, {sorted(cell.name for cell in tops)[:5]}")
    return layout, tops[0]


def flat_counts(layout, top):
    """Shapes and texts of each layer as the flattened top cell holds them."""
    multiplicity = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if multiplicity[index]:
            for instance in layout.cell(index).each_inst():
                multiplicity[instance.cell_index] += multiplicity[index] * instance.size()
    counts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        shapes = texts = 0
        for index, times in multiplicity.items():
            cell_shapes = layout.cell(index).shapes(layer_index)
            if cell_shapes.is_empty():
                continue
            cell_texts = sum(1 for _ in cell_shapes.each(pya.Shapes.STexts))
            shapes += times * (cell_shapes.size() - cell_texts)
            texts += times * cell_texts
        if shapes or texts:
            counts[(info.layer, info.datatype)] = (shapes, texts, layer_index)
    return counts


# LAYER COMPARISON
# The layouts are read before the workers are forked, so each worker shares them and keeps one
# store, which holds the hierarchy once for all of its layers.
OLD = NEW = STORE = None
SAME_TEXT = pya.PropertyConstraint.SamePropertiesConstraint


def deep_region(side, layer_index, texts):
    global STORE
    if STORE is None:
        STORE = pya.DeepShapeStore()
        STORE.threads = 1
        STORE.text_enlargement = 1
        STORE.text_property_name = "text"
    if layer_index is None:
        return pya.Region()
    layout, top = side
    iterator = top.begin_shapes_rec(layer_index)
    iterator.shape_flags = pya.Shapes.STexts if texts else pya.Shapes.SAll & ~pya.Shapes.STexts
    return pya.Region(iterator, STORE)


def compare_layer(job):
    key, old_index, new_index, has_shapes, has_texts = job
    start = time.time()
    difference = texts = pya.Region()
    if has_shapes:
        difference = deep_region(OLD, old_index, False) ^ deep_region(NEW, new_index, False)

    # Texts become 2 dbu boxes that carry their string, and a box is matched only by one of the
    # same string, so a renamed label differs as much as a moved one.
    if has_texts:
        old_texts = deep_region(OLD, old_index, True)
        new_texts = deep_region(NEW, new_index, True)
        texts = old_texts.not_(new_texts, SAME_TEXT) + new_texts.not_(old_texts, SAME_TEXT)

    box = difference.bbox() + texts.bbox()
    box = None if box.empty() else box
    return key, difference.count(), difference.area(), box, texts.count(), time.time() - start


def compare_layers(jobs, threads):
    if threads <= 1 or len(jobs) <= 1:
        return [compare_layer(job) for job in jobs]
    # A worker that dies stops the pool with an error rather than leaving its layer unanswered.
    context = multiprocessing.get_context("fork")
    with ProcessPoolExecutor(max_workers=min(threads, len(jobs)), mp_context=context) as pool:
        return list(pool.map(compare_layer, jobs))


# REPORT
def micron_box(box, dbu):
    if box is None:
        return "-"
    return f"({box.left * dbu:.3f},{box.bottom * dbu:.3f};{box.right * dbu:.3f},{box.top * dbu:.3f})"


def run(values, lines, problems):
    global OLD, NEW
    start = time.time()
    names = read_names(values["layers"])
    masks = mask_names(names)
    allowed = allowed_layers(values["allowed"], masks)
    threads = int(values["threads"])

    OLD = read_layout(values["old"])
    NEW = read_layout(values["new"])
    (old_layout, old_top), (new_layout, new_top) = OLD, NEW
    lines.append(f"old      {values['old']}")
    lines.append(f"new      {values['new']}")
    lines.append(f"top      {old_top.name} / {new_top.name}")
    lines.append(f"bbox um  {micron_box(old_top.bbox(), old_layout.dbu)} / {micron_box(new_top.bbox(), new_layout.dbu)}")
    lines.append(f"dbu um   {old_layout.dbu:g} / {new_layout.dbu:g}")
    allowed_text = " ".join(f"{masks.get(layer, layer)} ({layer})" for layer in sorted(allowed))
    lines.append(f"allowed  {allowed_text}, every datatype")
    lines.append(f"names    {values['layers']}")
    if old_top.name != new_top.name:
        problems.append(f"top cells differ in name: {old_top.name} and {new_top.name}")
    if abs(old_layout.dbu - new_layout.dbu) > 1e-9:
        raise Failure(f"database units differ: {old_layout.dbu:g} and {new_layout.dbu:g} um")
    if old_top.bbox() != new_top.bbox():
        problems.append("top cells differ in bounding box")

    old_counts = flat_counts(old_layout, old_top)
    new_counts = flat_counts(new_layout, new_top)
    keys = sorted(set(old_counts) | set(new_counts))
    none = (0, 0, None)
    jobs = []
    for key in keys:
        old_shapes, old_texts, old_index = old_counts.get(key, none)
        new_shapes, new_texts, new_index = new_counts.get(key, none)
        jobs.append((key, old_index, new_index, bool(old_shapes or new_shapes), bool(old_texts or new_texts)))
    jobs.sort(key=lambda job: -sum(old_counts.get(job[0], none)[:2]))
    results = {result[0]: result for result in compare_layers(jobs, threads)}
    missing = [key for key in keys if key not in results]
    if missing:
        raise Failure(f"no result for layers {missing}")

    # LAYER TABLE
    area_unit = old_layout.dbu * old_layout.dbu
    lines.append("")
    header = ("layer", "name", "old shapes", "new shapes", "xor polygons", "xor area um2",
              "old texts", "new texts", "texts differing", "seconds", "result")
    rows = [header]
    changed = []
    for key in keys:
        _, polygons, area, box, texts, seconds = results[key]
        old_shapes, old_texts, _ = old_counts.get(key, none)
        new_shapes, new_texts, _ = new_counts.get(key, none)
        name = layer_name(key, names, masks)
        result = "differs" if polygons or texts else "same"
        if key not in old_counts or key not in new_counts:
            side = "new" if key not in old_counts else "old"
            problems.append(f"layer {key[0]}/{key[1]} {name} exists in the {side} file only")
        if result == "differs":
            changed.append((key, name, box))
            if key[0] not in allowed:
                problems.append(f"layer {key[0]}/{key[1]} {name} differs outside the allowed masks")
        rows.append((f"{key[0]}/{key[1]}", name, old_shapes, new_shapes, polygons, f"{area * area_unit:.4f}",
                     old_texts, new_texts, texts, f"{seconds:.1f}", result))
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(header))]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())

    # CHANGED LAYERS AND MASKS
    lines.append("")
    for key, name, box in changed:
        lines.append(f"differs  {key[0]}/{key[1]} {name} within {micron_box(box, old_layout.dbu)}")
    changed_layers = " ".join(f"{name} ({key[0]}/{key[1]})" for key, name, _ in changed) or "none"
    changed_masks = sorted({key[0] for key, _, _ in changed})
    lines.append(f"changed layers: {changed_layers}")
    lines.append("changed masks: " + (" ".join(masks.get(layer, str(layer)) for layer in changed_masks) or "none"))
    lines.append(f"elapsed {time.time() - start:.0f} s with {threads} workers")


def main():
    lines = ["GDS XOR"]
    problems = []
    report = None
    try:
        values = settings()
        report = values["report"]
        run(values, lines, problems)
    except Failure as error:
        problems.append(str(error))
    except Exception as error:
        problems.append(f"comparison stopped: {type(error).__name__}: {error}")

    lines += [f"problem  {problem}" for problem in problems]
    lines.append("FAIL" if problems else "PASS")
    if report:
        try:
            os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
            with open(report, "w") as out:
                out.write("\n".join(lines) + "\n")
        except OSError as error:
            lines.append(f"problem  cannot write {report}: {error.strerror}")
            lines.append("FAIL")
    for line in lines:
        if line.startswith(("changed", "problem", "elapsed", "PASS", "FAIL")):
            print(line)
    sys.exit(1 if lines[-1] == "FAIL" else 0)


main()
