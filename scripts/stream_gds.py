"""GDS stream of the final layout"""

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db

# Words of the wiring that follow a point but name no via, and the orientations a via may take
WIRING_WORDS = {"RECT", "VIRTUAL"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TOKEN = re.compile(r"[()]|[^\s()]+")
started = time.time()


def progress(text):
    print(f"stream_gds: [{time.time() - started:6.1f} s] {text}", flush=True)


def lef_via_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*VIA\s+(\S+)", handle.read(), re.M))
    return names


def read_def(path):
    """The DEF's text, its design name and the span of each section"""
    with open(path) as handle:
        text = handle.read()
    spans = {}
    for match in re.finditer(r"^(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+\s*;.*?^END\s+\1", text, re.M | re.S):
        spans[match.group(1)] = match.span()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    return text, (design.group(1) if design else None), spans


def section_matches(pattern, text, spans, name):
    if name not in spans:
        return iter(())
    return re.compile(pattern, re.M).finditer(text, *spans[name])


def count_def_vias(text, spans):
    """Via placements in the wiring of the DEF, each element of a via array counted"""
    counts = collections.Counter()
    for name in ("NETS", "SPECIALNETS"):
        if name not in spans:
            continue
        tokens = TOKEN.findall(text, *spans[name])

        # Take every via after a point, and every via that follows another at the same point
        after_point = False
        index = 0
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token == ")":
                after_point = True
            elif token in ("(", "NEW", "+", ";") or token in WIRING_WORDS:
                after_point = False
            elif after_point and token == "MASK":
                index += 1
            elif after_point:
                placed = 1
                if index < len(tokens) and tokens[index] in ORIENTATIONS:
                    index += 1
                if index + 3 < len(tokens) and tokens[index] == "DO" and tokens[index + 2] == "BY":
                    placed = int(tokens[index + 1]) * int(tokens[index + 3])
                    index += 4
                    if index < len(tokens) and tokens[index] == "STEP":
                        index += 3
                counts[token] += placed
    for match in section_matches(r"\+\s+VIA\s+(\S+)", text, spans, "PINS"):
        counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="cell and macro layouts to merge")
    parser.add_argument("--black-box", nargs="*", default=[], help="macros that may have no layout")
    args = parser.parse_args()

    # Remove an earlier stream, so that a failed run leaves none behind
    if os.path.exists(args.out):
        os.remove(args.out)

    errors = []
    for path in [args.def_file, args.lyt, *args.lef, *args.gds]:
        if not os.path.isfile(path):
            errors.append(f"missing input {path}")
    if not errors:
        with open(args.lef[0]) as handle:
            if not re.search(r"^\s*TYPE\s+ROUTING\s*;", handle.read(), re.M):
                errors.append(f"{args.lef[0]} defines no routing layer, so it is not the technology LEF")
    if errors:
        for error in errors:
            print(f"stream_gds: ERROR {error}", flush=True)
        return 1

    # Count what the DEF holds
    progress(f"reading {args.def_file}")
    text, design, spans = read_def(args.def_file)
    if design != args.top:
        print(f"stream_gds: ERROR the DEF's design is {design}, not {args.top}", flush=True)
        return 1
    components = collections.Counter(match.group(1) for match in
                                     section_matches(r"^\s*-\s+\S+\s+(\S+)", text, spans, "COMPONENTS"))
    pins = {match.group(1) for match in section_matches(r"^\s*-\s+(\S+)", text, spans, "PINS")}
    def_vias = count_def_vias(text, spans)
    defined = lef_via_names(args.lef) | {match.group(1) for match in section_matches(r"^\s*-\s+(\S+)", text, spans, "VIAS")}
    del text
    for via in sorted(set(def_vias) - defined):
        errors.append(f"via {via} is placed {def_vias[via]} times but defined in neither the DEF nor the LEF files")
    progress(f"DEF has {sum(components.values())} components of {len(components)} masters, {len(pins)} pins, "
             f"{sum(def_vias.values())} vias of {len(def_vias)} kinds")

    # Name every LEF with its absolute path, since the kit's .lyt counts its LEF paths from the DEF's folder
    technology = db.Technology()
    technology.load(os.path.abspath(args.lyt))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    via_prefix = lefdef.via_cellname_prefix
    options.lefdef_config = lefdef
    options.warn_level = 1

    # Read the DEF with the layer mapping of the kit
    progress(f"reading the DEF with {len(args.lef)} LEF files")
    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        print(f"stream_gds: ERROR the DEF reader made no cell {args.top}", flush=True)
        return 1
    top_index = layout.cell(args.top).cell_index()
    progress(f"layout has {layout.cells()} cells, database unit {layout.dbu:g} um")

    # Empty the LEF views of the cells, so that their layouts take their place
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith(via_prefix):
            cell.clear()

    # Merge the cell and macro layouts
    for path in args.gds:
        progress(f"merging {path}")
        layout.read(path)

    # Keep the tree below the top cell alone
    progress("copying the design's tree")
    final = db.Layout()
    final.dbu = layout.dbu
    top = final.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))
    del layout

    # Check every placed cell for a layout
    allowed = set(args.black_box)
    empty_allowed = []
    for cell in final.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if cell.name in allowed:
            empty_allowed.append(cell.name)
        else:
            errors.append(f"cell {cell.name} has no layout in any GDS file")
    for name in sorted(empty_allowed):
        progress(f"macro {name} has no layout and stays a black box of its LEF")
    for cell in final.each_cell():
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            errors.append(f"orphan cell {cell.name}")

    # Count instances and vias in the top cell against the DEF
    gds_vias = collections.Counter()
    placed = collections.Counter()
    for instance in top.each_inst():
        name = final.cell(instance.cell_index).name
        copies = instance.cell_inst.size()
        if name.startswith(via_prefix):
            gds_vias[name[len(via_prefix):]] += copies
        else:
            placed[name] += copies
    progress(f"GDS has {sum(placed.values())} cell instances of {len(placed)} masters, "
             f"{sum(gds_vias.values())} vias of {len(gds_vias)} kinds")
    for master in sorted(set(components) | set(placed)):
        if components[master] != placed[master]:
            errors.append(f"{master} is placed {components[master]} times in the DEF and {placed[master]} times in the GDS")
    for via in sorted(set(def_vias) | set(gds_vias)):
        if def_vias[via] != gds_vias[via]:
            errors.append(f"via {via} is placed {def_vias[via]} times in the DEF and {gds_vias[via]} times in the GDS")

    # Check that every port has its label
    labels = set()
    for index in final.layer_indexes():
        for text in db.Texts(top.shapes(index)).each():
            labels.add(text.string)
    unlabelled = sorted(pins - labels)
    if unlabelled:
        errors.append(f"{len(unlabelled)} of {len(pins)} ports have no label, first {unlabelled[0]}")
    else:
        progress(f"all {len(pins)} ports have their label")

    if errors:
        for error in errors[:40]:
            print(f"stream_gds: ERROR {error}", flush=True)
        if len(errors) > 40:
            print(f"stream_gds: ERROR and {len(errors) - 40} more", flush=True)
        print(f"stream_gds: FAILED with {len(errors)} errors, no GDS written", flush=True)
        return 1

    # Write the stream
    progress(f"writing {args.out}")
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    save.gds2_write_timestamps = False
    top.write(args.out, save)
    progress(f"done, {os.path.getsize(args.out) / 1e6:.1f} MB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
