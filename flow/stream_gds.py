"""Stream the routed layout to GDS."""

import argparse
import os
import sys

import klayout.db as db


def kit_path(*parts):
    return os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", *parts)


def platform_path(*parts):
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", *parts)


def via_references(def_file, tech_lef):
    names = set()
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0].upper() == "VIA":
                names.add(words[1])
    count = 0
    section = None
    with open(def_file) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "VIAS" and words[0] == "-":
                names.add(words[1])
            elif section in ("NETS", "SPECIALNETS"):
                count += sum(1 for word in words if word in names)
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/layout/final.def")
    parser.add_argument("--gds", default="build/layout/final.gds")
    parser.add_argument("--top", default="zaffre_rda")
    parser.add_argument("--macros", nargs="+", default=[
        "RM_IHPSG13_2P_512x32_c2_bm_bist",
        "RM_IHPSG13_1P_512x16_c2_bm_bist",
        "RM_IHPSG13_2P_256x32_c2_bm_bist",
    ])
    args = parser.parse_args()

    # Name every view by its full path
    # The reader looks for LEF files relative to the DEF's folder, and a via whose LEF
    # it misses is dropped with only a warning, so every path is made absolute.
    tech_lef = platform_path("lef", "sg13g2_tech.lef")
    cell_lef = platform_path("lef", "sg13g2_stdcell.lef")
    macro_lefs = [kit_path("libs.ref", "sg13g2_sram", "lef", f"{name}.lef") for name in args.macros]
    cell_gds = kit_path("libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
    macro_gds = [kit_path("libs.ref", "sg13g2_sram", "gds", f"{name}.gds") for name in args.macros]
    views = [tech_lef, cell_lef, *macro_lefs, cell_gds, *macro_gds, args.def_file]
    missing = [path for path in views if not os.path.isfile(path)]
    if missing:
        sys.exit("stream_gds: missing " + ", ".join(missing))

    # Read the DEF with the cells' own layouts in place of their LEF views
    config = db.LEFDEFReaderConfiguration()
    config.map_file = platform_path("sg13g2.map")
    config.read_all_layers = False
    config.dbu = 0.001
    config.lef_files = [os.path.abspath(path) for path in [tech_lef, cell_lef, *macro_lefs]]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in [cell_gds, *macro_gds]]
    config.macro_resolution_mode = 0
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_net_names = False
    config.produce_inst_names = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    print(f"stream_gds: reading {args.def_file}")
    layout.read(os.path.abspath(args.def_file), options)

    # Check the top cell and that no cell was left without a layout
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1 or tops[0].name != args.top:
        sys.exit(f"stream_gds: top cells {[cell.name for cell in tops]}, expected {args.top}")
    top = tops[0]
    used = set()
    for instance in top.each_inst():
        used.add(instance.cell.name)
    via_cells = [name for name in used if name.startswith("VIA_")]

    # Refuse a cell that kept its LEF view, which has no active area (Activ, 1/0)
    active = layout.find_layer(1, 0)
    if active is None:
        sys.exit("stream_gds: no cell brought any active area")
    empty = []
    for name in sorted(set(used) - set(via_cells)):
        cell = layout.cell(name)
        if cell.is_ghost_cell() or cell.begin_shapes_rec(active).at_end():
            empty.append(name)
    if empty:
        sys.exit("stream_gds: no layout for " + ", ".join(empty))
    print(f"stream_gds: {len(used) - len(via_cells)} kinds of cell placed, each with its own layout")

    # Count the vias against the DEF, since a via whose rule is missed is dropped
    placed_vias = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("VIA_"))
    written_vias = via_references(args.def_file, tech_lef)
    print(f"stream_gds: {placed_vias} vias placed of {written_vias} in the DEF")
    if placed_vias != written_vias or not placed_vias:
        sys.exit("stream_gds: vias were lost in streaming")

    os.makedirs(os.path.dirname(os.path.abspath(args.gds)), exist_ok=True)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.gds, save)
    print(f"stream_gds: wrote {args.gds} ({os.path.getsize(args.gds) / 1e6:.1f} MB)")


if __name__ == "__main__":
    main()
