"""GDS of the top from its DEF, with the partitions' GDS and the kit's cells and RAMs merged in.

Usage: gds_merge.py DEF GDS

EXTRA_LEFS names the views of the TDC and the partition, PARTITION_GDS the partition's GDS.
"""

import os
import sys
import tempfile

import klayout.db as db

BLACK_BOXES = ["tdc_4ch"]


def kit_files():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    memories = ["RM_IHPSG13_1P_256x64_c2_bm_bist"]
    lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(sram, "lef", name + ".lef") for name in memories]
    lefs += os.environ.get("EXTRA_LEFS", "").split()
    gds = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
    gds += [os.path.join(sram, "gds", name + ".gds") for name in memories]
    return platform, lefs, gds


def kit_cell(name):
    return name.startswith("sg13g2_") or name.startswith("RM_IHPSG13_")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    def_path, gds_path = sys.argv[1:]
    platform, lefs, kit_gds = kit_files()
    partition_gds = os.environ.get("PARTITION_GDS", "")
    for path in [def_path, partition_gds] + lefs + kit_gds:
        if not os.path.isfile(path):
            sys.exit(f"gds_merge: missing {path or 'PARTITION_GDS'}")

    # DEF through the kit's layer map, with every LEF by its full path, since the technology
    # file's own paths count from the DEF's folder. Every macro is drawn from its LEF, without
    # obstructions: the only cell that keeps this abstract is the TDC, which has no layout of its
    # own, so its pins are drawn for the wires and vias that meet them.
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_obstructions = False
    options.lefdef_config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    # Cells to be filled from their own layouts are emptied and marked as missing. Vias stay as
    # the DEF made them.
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or cell.name in BLACK_BOXES:
            continue
        cell.clear()
        cell.ghost_cell = True

    # Partition first, with its own vias and other cells renamed so that they cannot merge with
    # the top's. Its kit cells fill the missing ones of the same name.
    partition = db.Layout()
    partition.read(partition_gds)
    partition_top = partition.top_cell()
    for cell in partition.each_cell():
        if cell.cell_index() != partition_top.cell_index() and not kit_cell(cell.name):
            cell.name = f"{partition_top.name}_{cell.name}"
    with tempfile.TemporaryDirectory() as scratch:
        renamed = os.path.join(scratch, "partition.gds")
        partition.write(renamed)
        layout.read(renamed)

    # Kit cells and RAMs for what is still missing; cells already filled keep their layout.
    skip = db.LoadLayoutOptions()
    skip.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in kit_gds:
        layout.read(path, skip)

    used = set()
    for instance in top.each_inst():
        used.add(instance.cell_index)
    empty = [layout.cell(index).name for index in sorted(used) if layout.cell(index).bbox().empty()]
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
