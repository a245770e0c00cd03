"""Stream the routed DEF to GDS with the kit's cell and SRAM layouts."""

import os
import sys

import klayout.db as db

SRAM_MASTERS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]


def kit_files():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
    srams = os.path.join(kit, "libs.ref", "sg13g2_sram")
    lefs = [os.path.join(cells, "lef", "sg13g2_tech.lef"), os.path.join(cells, "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(srams, "lef", master + ".lef") for master in SRAM_MASTERS]
    layouts = [os.path.join(cells, "gds", "sg13g2_stdcell.gds")]
    layouts += [os.path.join(srams, "gds", master + ".gds") for master in SRAM_MASTERS]
    layer_map = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
    for path in lefs + layouts + [layer_map]:
        if not os.path.isfile(path):
            sys.exit(f"merge_gds: {path} is missing")
    return lefs, layouts, layer_map


def cell_names(path):
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: merge_gds.py DESIGN.def OUT.gds")
    def_path, gds_path = sys.argv[1:]
    lefs, layouts, layer_map = kit_files()

    # The LEF files are named with full paths, so the DEF's own folder plays no
    # part and its vias are never lost.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = lefs
    config.map_file = layer_map
    config.macro_layout_files = layouts
    config.macro_resolution_mode = 0
    config.produce_labels = True

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # Every placed master must come from a kit layout, not from its LEF abstract.
    drawn = set()
    for path in layouts:
        drawn |= cell_names(path)
    masters = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
    missing = sorted(name for name in masters if name not in drawn and not name.startswith("VIA_"))
    if missing:
        sys.exit(f"merge_gds: no kit layout for {', '.join(missing)}")

    layout.write(gds_path)
    print(f"merge_gds: {top.name} with {len(masters)} masters written to {gds_path}")


if __name__ == "__main__":
    main()
