# ----------------------------------------------------------------
# stream.py  -  GDS of the final DEF with cell layouts merged
# ----------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
args = parser.parse_args()

# The SRAM LEFs name bit-cell views that have no layout of their own
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# ----------------------------------------------------------------
# DEF with LEFs by absolute path
# ----------------------------------------------------------------

config = db.LEFDEFReaderConfiguration()
config.lef_files = [os.path.abspath(name) for name in args.lef]
config.map_file = os.path.abspath(args.map)
config.read_lef_with_def = False
config.dbu = 0.001
config.produce_net_names = True
config.produce_inst_names = True
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_via_geometry = True
config.produce_pins = True
config.produce_lef_pins = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_labels = True
config.produce_lef_labels = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_fills = True
options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top_index = layout.cell(args.top).cell_index()

# Cell views from LEF are emptied and filled again from the GDS libraries
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

final = db.Layout()
final.dbu = layout.dbu
top = final.create_cell(args.top)
top.copy_tree(layout.cell(args.top))

# ----------------------------------------------------------------
# Checks on the streamed layout
# ----------------------------------------------------------------

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1

# Signal vias are instances of the VIA_ cells in the top cell
via_instances = 0
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        via_instances += instance.size()

# Every via that the DEF's wiring names must be in the GDS
via_names = {cell.name[len("VIA_"):] for cell in final.each_cell() if cell.name.startswith("VIA_")}
with open(args.def_file) as stream:
    text = stream.read()
wiring = text[text.find("\nSPECIALNETS"):text.find("\nEND NETS")]
def_vias = sum(1 for token in re.findall(r"\)\s+(\S+)", wiring) if token in via_names)
print(f"stream: {via_instances} via instances in {args.top}, {def_vias} vias in the DEF's wiring")
if via_instances == 0 or via_instances < def_vias:
    print("stream: the GDS lacks vias of the DEF")
    errors += 1

final.write(args.out)
print(f"stream: wrote {args.out}")
sys.exit(1 if errors else 0)
