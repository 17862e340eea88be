"""Merge the routed DEF of hamadan_fde with the layouts of its cells and SRAMs into one GDS."""

import os
import sys

import klayout.db as db

SRAM_1P = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_2P = "RM_IHPSG13_2P_256x32_c2_bm_bist"


def kit_files():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
    platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/ihp-sg13g2"
    # the same LEF files as the layout, so that every via and cell of the DEF is known
    lefs = [
        f"{platform}/lef/sg13g2_tech.lef",
        f"{platform}/lef/sg13g2_stdcell.lef",
        f"{platform}/lef/{SRAM_1P}.lef",
        f"{pdk}/sg13g2_sram/lef/{SRAM_2P}.lef",
    ]
    layouts = [
        f"{pdk}/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
        f"{pdk}/sg13g2_sram/gds/{SRAM_1P}.gds",
        f"{pdk}/sg13g2_sram/gds/{SRAM_2P}.gds",
    ]
    return lefs, layouts, f"{platform}/sg13g2.map"


def main():
    def_path, gds_path = sys.argv[1:3]
    lefs, layouts, layer_map = kit_files()

    # Cells come in as empty placeholders, filled below from the kit's own layouts.
    config = db.LEFDEFReaderConfiguration()
    config.map_file = layer_map
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    for path in layouts:
        layout.read(path)

    # Only the design's top cell and what it places are written.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    empty = sorted(layout.cell(index).name for index in top.called_cells()
                   if layout.cell(index).is_ghost_cell())
    if empty:
        sys.exit(f"no layout for {len(empty)} cells: {' '.join(empty[:10])}")

    layout.write(gds_path)
    print(f"wrote {gds_path}: top {top.name}, {len(list(top.called_cells()))} cells")


if __name__ == "__main__":
    main()
