# Base-layer check of a metal-only change

import argparse
import hashlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers of the kit below M1, by their names in the kit's layer properties. Each has to stand in
# one of the two layouts at least.
BASE_LAYERS = ["well", "fin", "Active", "Gate", "GCut", "Nselect", "Pselect", "SLVT", "LVT",
               "LIG", "LISD", "V0"]
REPORT_LIMIT = 10


class Failed(Exception):
    pass


def progress(message):
    print("check_metal_only: %s" % message, flush=True)


# Read the statements of one DEF section, each up to its semicolon.
def read_section(path, name):
    statements = []
    inside = False
    found = False
    pending = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:1] == [name]:
                    inside = True
                    found = True
                continue
            if words[:2] == ["END", name]:
                break
            pending.extend(words)
            if pending and pending[-1] == ";":
                statements.append(pending)
                pending = []
    if not found:
        raise Failed("%s has no %s section" % (path, name))
    if pending:
        raise Failed("%s: unfinished statement in %s: %s" % (path, name, " ".join(pending[:8])))
    return statements


# Give each component's master, placement status, location and orientation.
def read_components(path):
    components = {}
    for words in read_section(path, "COMPONENTS"):
        if words[0] != "-" or len(words) < 3:
            raise Failed("%s: unparsed component '%s'" % (path, " ".join(words[:8])))
        name, master = words[1], words[2]
        placement = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                if word == "UNPLACED":
                    placement = (word,)
                elif words[index + 1] == "(" and words[index + 4] == ")":
                    placement = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
                else:
                    raise Failed("%s: unparsed placement of %s" % (path, name))
        if placement is None:
            raise Failed("%s: component %s has no placement" % (path, name))
        if name in components:
            raise Failed("%s: component %s is listed twice" % (path, name))
        components[name] = (master,) + placement
    return components


# Give each pin's statement, shapes and placement included.
def read_pins(path):
    pins = {}
    for words in read_section(path, "PINS"):
        if words[0] != "-" or len(words) < 2:
            raise Failed("%s: unparsed pin '%s'" % (path, " ".join(words[:8])))
        pins[words[1]] = " ".join(words[2:])
    return pins


def compare_components(base_def, eco_def):
    progress("reading the components of %s" % base_def)
    base = read_components(base_def)
    progress("reading the components of %s" % eco_def)
    eco = read_components(eco_def)
    faults = []
    for name in sorted(set(base) - set(eco)):
        faults.append("component %s (%s) is missing from the change" % (name, base[name][0]))
    for name in sorted(set(eco) - set(base)):
        faults.append("component %s (%s) is new in the change" % (name, eco[name][0]))
    for name in sorted(set(base) & set(eco)):
        before, after = base[name], eco[name]
        if before[0] != after[0]:
            faults.append("component %s changed master from %s to %s" % (name, before[0], after[0]))
        elif before != after:
            faults.append("component %s moved from %s to %s" % (name, " ".join(map(str, before[1:])),
                                                                " ".join(map(str, after[1:]))))
    progress("components: %d in the base, %d in the change, %d differences" % (len(base), len(eco), len(faults)))
    return faults


def compare_pins(base_def, eco_def):
    base = read_pins(base_def)
    eco = read_pins(eco_def)
    faults = []
    for name in sorted(set(base) | set(eco)):
        if name not in eco:
            faults.append("pin %s is missing from the change" % name)
        elif name not in base:
            faults.append("pin %s is new in the change" % name)
        elif base[name] != eco[name]:
            faults.append("pin %s changed its shapes or placement" % name)
    progress("pins: %d in the base, %d in the change, %d differences" % (len(base), len(eco), len(faults)))
    return faults


# Read the layer numbers of the kit's layer properties, by name, for the drawing purpose.
def read_layer_names(properties):
    numbers = {}
    tree = ElementTree.parse(properties)
    for entry in tree.iter("properties"):
        source = entry.findtext("source") or ""
        name = entry.findtext("name") or ""
        match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\w+)\s*", name)
        found = re.match(r"\s*(\d+)/(\d+)", source)
        if match and found and match.group(4) == "drawing":
            numbers[match.group(3)] = (int(found.group(1)), int(found.group(2)))
    if not numbers:
        raise Failed("no drawing layers named in %s" % properties)
    return numbers


# Read the layer numbers of the kit's layer map that carry M1 and above and their cuts.
def read_routing_numbers(technology):
    text = open(technology).read()
    numbers = set()
    for kind, level, layer in re.findall(r"'([MV])(\d+)(?:\.\w+)?\s*:\s*(\d+)/\d+'", text):
        if kind == "M" or int(level) >= 1:
            numbers.add(int(layer))
    if 19 not in numbers:
        raise Failed("no M1 in the layer map of %s" % technology)
    return numbers


def read_gds(path):
    started = time.time()
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failed("%s has %d top cells" % (path, len(tops)))
    progress("read %s (%s) in %.1f s" % (path, tops[0].name, time.time() - started))
    return layout, tops[0]


def compare_base_layers(base_gds, eco_gds, properties, technology, threads):
    names = read_layer_names(properties)
    missing_names = [name for name in BASE_LAYERS if name not in names]
    if missing_names:
        raise Failed("%s names no layer %s" % (properties, " ".join(missing_names)))
    routing = read_routing_numbers(technology)
    base, base_top = read_gds(base_gds)
    eco, eco_top = read_gds(eco_gds)
    if base_top.name != eco_top.name:
        raise Failed("top cells differ: %s and %s" % (base_top.name, eco_top.name))

    # Take the named layers, then every other layer of the files that carries no routing.
    wanted = [(name, names[name]) for name in BASE_LAYERS]
    present = set()
    for layout in (base, eco):
        for info in layout.layer_infos():
            present.add((info.layer, info.datatype))
    named = set(number for _, number in wanted)
    for number in sorted(present - named):
        if number[0] not in routing:
            wanted.append(("%d/%d" % number, number))

    store = db.DeepShapeStore()
    store.threads = threads
    faults = []
    started = time.time()
    for name, (layer, datatype) in wanted:
        base_index = base.find_layer(layer, datatype)
        eco_index = eco.find_layer(layer, datatype)
        if base_index is None and eco_index is None:
            raise Failed("layer %s (%d/%d) is in neither layout" % (name, layer, datatype))
        if base_index is None or eco_index is None:
            faults.append("layer %s (%d/%d) is in one layout alone" % (name, layer, datatype))
            continue
        base_region = db.Region(base_top.begin_shapes_rec(base_index), store)
        eco_region = db.Region(eco_top.begin_shapes_rec(eco_index), store)
        difference = base_region ^ eco_region
        if difference.is_empty():
            progress("layer %-8s %3d/%-3d XOR empty (%.1f s)" % (name, layer, datatype, time.time() - started))
        else:
            box = difference.bbox()
            faults.append("layer %s (%d/%d) differs, %d shapes of XOR within %s" % (
                name, layer, datatype, difference.count(), box.to_dtype(base.dbu)))
    progress("base layers: %d compared by XOR in %.1f s with %d threads" % (len(wanted), time.time() - started, threads))
    return faults, base, eco


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Give a digest of a cell tree, its shapes by layer number and its placements by cell name, so
# that two layouts compare whatever their cell and layer order.
def tree_digest(cell, memo=None):
    memo = {} if memo is None else memo
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    layout = cell.layout()
    digest = hashlib.sha256(cell.name.encode())
    for index in sorted(layout.layer_indexes(), key=lambda index: str(layout.get_info(index))):
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            digest.update(str(layout.get_info(index)).encode())
            for text in shapes:
                digest.update(text.encode())
    placements = []
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        array = "%s %s %d %d" % (instance.a, instance.b, instance.na, instance.nb) if instance.is_regular_array() else ""
        placements.append("%s %s %s" % (tree_digest(child, memo), instance.cplx_trans, array))
    for text in sorted(placements):
        digest.update(text.encode())
    memo[cell.cell_index()] = digest.hexdigest()
    return memo[cell.cell_index()]


def same_cell(first_cell, second_cell):
    return tree_digest(first_cell) == tree_digest(second_cell)


def compare_engine(base, eco, engine, base_engine_gds, eco_engine_gds):
    faults = []
    if sha256(base_engine_gds) != sha256(eco_engine_gds):
        faults.append("the engine's GDS %s differs from the base's %s" % (eco_engine_gds, base_engine_gds))
    else:
        progress("engine GDS file unchanged (%s)" % eco_engine_gds)
    base_cell = base.cell(engine)
    eco_cell = eco.cell(engine)
    if base_cell is None or eco_cell is None:
        raise Failed("cell %s is missing from a top layout" % engine)
    if not same_cell(base_cell, eco_cell):
        faults.append("cell %s as merged into the top differs from the base's" % engine)
    else:
        progress("engine as merged into the top unchanged")
    own, own_top = read_gds(eco_engine_gds)
    if own_top.name != engine:
        raise Failed("%s holds %s, not %s" % (eco_engine_gds, own_top.name, engine))
    if not same_cell(eco_cell, own_top):
        faults.append("cell %s in the top differs from the engine's own GDS" % engine)
    else:
        progress("engine in the top equal to the engine's own GDS")
    return faults


def compare_text(base_path, eco_path, what):
    base = open(base_path).read().splitlines()
    eco = open(eco_path).read().splitlines()
    if not base:
        raise Failed("%s is empty" % base_path)
    for number, (before, after) in enumerate(zip(base, eco), 1):
        if before != after:
            return ["%s differs at line %d: '%s' against '%s'" % (what, number, before.strip(), after.strip())]
    if len(base) != len(eco):
        return ["%s differs in length: %d lines against %d" % (what, len(base), len(eco))]
    progress("%s unchanged (%d lines)" % (what, len(base)))
    return []


def main():
    parser = argparse.ArgumentParser(description="Check that a metal-only change left the base layers alone")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--base-engine-gds")
    parser.add_argument("--eco-engine-gds")
    parser.add_argument("--engine", default="fec_engine")
    parser.add_argument("--no-engine", action="store_true", help="the level holds no engine")
    parser.add_argument("--base-lef", required=True)
    parser.add_argument("--eco-lef", required=True)
    parser.add_argument("--properties", required=True, help="the kit's layer properties")
    parser.add_argument("--technology", required=True, help="the kit's technology file with the layer map")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    engine_files = [args.base_engine_gds, args.eco_engine_gds]
    if args.no_engine and any(engine_files):
        parser.error("--no-engine takes no engine GDS")
    if not args.no_engine and not all(engine_files):
        parser.error("--base-engine-gds and --eco-engine-gds are needed, or --no-engine")

    started = time.time()
    faults = []
    try:
        faults += compare_components(args.base_def, args.eco_def)
        faults += compare_pins(args.base_def, args.eco_def)
        layer_faults, base, eco = compare_base_layers(args.base_gds, args.eco_gds, args.properties,
                                                      args.technology, args.threads)
        faults += layer_faults
        if args.no_engine:
            progress("engine: none at this level, so no engine GDS compared")
        else:
            faults += compare_engine(base, eco, args.engine, args.base_engine_gds, args.eco_engine_gds)
        faults += compare_text(args.base_lef, args.eco_lef, "top abstract")
    except Exception as error:
        print("CANNOT RUN check_metal_only: %s" % error)
        return 2
    for fault in faults[:REPORT_LIMIT]:
        print("FAIL %s" % fault)
    if len(faults) > REPORT_LIMIT:
        print("FAIL and %d more differences" % (len(faults) - REPORT_LIMIT))
    verdict = "FAIL" if faults else "PASS"
    print("%s check_metal_only: %d differences from the base after %.1f s" % (verdict, len(faults), time.time() - started))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
