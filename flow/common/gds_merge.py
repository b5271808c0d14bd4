"""GDS of a routed level from its DEF, with the layouts of the kit's cells and RAMs merged in.

Usage: gds_merge.py DEF GDS

EXTRA_LEFS and EXTRA_GDS name further views (a partition at the top), space-separated.
"""

import os
import sys

import klayout.db as db


def kit_files():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    memories = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
    lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(sram, "lef", name + ".lef") for name in memories]
    gds = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
    gds += [os.path.join(sram, "gds", name + ".gds") for name in memories]
    lefs += os.environ.get("EXTRA_LEFS", "").split()
    gds += os.environ.get("EXTRA_GDS", "").split()
    return platform, lefs, gds


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    def_path, gds_path = sys.argv[1:]
    platform, lefs, cell_gds = kit_files()
    for path in [def_path] + lefs + cell_gds:
        if not os.path.isfile(path):
            sys.exit(f"gds_merge: missing {path}")

    # DEF through the kit's layer map, with every LEF named by its full path, since the
    # technology file's own paths count from the DEF's folder.
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # Cells from their own layouts
    # The reader draws each cell from its LEF abstract. Those shapes are cleared, and reading the
    # GDS files then fills the cells of the same names. Vias stay as the DEF made them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in cell_gds:
        layout.read(path)

    empty = []
    used = set()
    for instance in top.each_inst():
        used.add(instance.cell_index)
    for index in sorted(used):
        cell = layout.cell(index)
        if cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds_merge: no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    # No time stamps, so that the same DEF gives the same bytes and a sign-off report stays valid
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(gds_path, save)
    print(f"gds_merge: {top.name} with {len(used)} cell types and {top.child_instances()} instances written to {gds_path}")


main()
