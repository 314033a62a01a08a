"""Hand-off GDS read-back"""

import sys

import klayout.db as db


def fail(message):
    print(f"handoff_gds: FAIL, {message}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} not read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    print(f"handoff_gds: {path} read, top cells {', '.join(tops)}, {layout.cells()} cells")
    return layout, tops


top_path, partition_path = sys.argv[1:3]

# Check the top cells of both files
top_layout, top_cells = read(top_path)
if top_cells != ["rxss_top"]:
    fail(f"{top_path} has top cells {top_cells}, expected rxss_top alone")
partition_layout, partition_cells = read(partition_path)
if partition_cells != ["rxss_chain"]:
    fail(f"{partition_path} has top cells {partition_cells}, expected rxss_chain alone")

# Check that the merged GDS places the partition eight times, with its own layout
merged = top_layout.cell("rxss_chain")
if merged is None:
    fail(f"{top_path} holds no rxss_chain cell")
placements = sum(1 for instance in top_layout.cell("rxss_top").each_inst()
                 if instance.cell_index == merged.cell_index())
if placements != 8:
    fail(f"rxss_top places rxss_chain {placements} times, expected 8")
partition = partition_layout.cell("rxss_chain")
merged_box = merged.dbbox()
partition_box = partition.dbbox()
if merged_box != partition_box:
    fail(f"rxss_chain in {top_path} spans {merged_box}, in {partition_path} {partition_box}")

# Compare the partition's own shapes and the cells below it, layer by layer
def own_shapes(layout):
    cell = layout.cell("rxss_chain")
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = cell.shapes(index).size()
        if count:
            counts[(info.layer, info.datatype)] = count
    return counts, len(cell.called_cells())


merged_counts = own_shapes(top_layout)
partition_counts = own_shapes(partition_layout)
if merged_counts != partition_counts:
    fail(f"rxss_chain in {top_path} differs from {partition_path}: "
         f"{merged_counts[1]} and {partition_counts[1]} cells below it")
print(f"handoff_gds: rxss_chain placed 8 times in rxss_top, {merged_box.width():.3f} x {merged_box.height():.3f} um, "
      f"{sum(partition_counts[0].values())} shapes of its own on {len(partition_counts[0])} layers "
      f"and {partition_counts[1]} cells below it, as in {partition_path}")
print("handoff_gds: PASS")
