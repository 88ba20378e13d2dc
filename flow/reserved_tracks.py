import sys

import pya

# Globals from the command line (klayout -rd): layout_file, and for a LEF abstract lef_tech.
# Every third M7 track from the first must be free of metal from the bottom edge to the top, in
# the streamed layout (drawing and pin layers) and in the abstract (obstructions and pins alike).

M7_LAYERS = [(70, 0), (70, 251)]
TRACK_OFFSET = 0.016
TRACK_PITCH = 0.064
HALF_WIRE = 0.016

layout = pya.Layout()
if layout_file.endswith(".lef"):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = [lef_tech]
    config.produce_obstructions = True
    config.obstructions_suffix = ""
    config.obstructions_datatype = 0
    config.produce_pins = True
    config.pins_suffix = ""
    config.pins_datatype = 251
    config.produce_lef_pins = True
    config.lef_pins_suffix = ""
    config.lef_pins_datatype = 251
    config.layer_map = pya.LayerMap.from_string("M7 : 70/0\nM7.PIN : 70/251\nOUTLINE : 235/0")
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    layout.read(layout_file, options)
else:
    layout.read(layout_file)

top = layout.top_cells()[0]
metal = pya.Region()
for number, datatype in M7_LAYERS:
    index = layout.find_layer(number, datatype)
    if index is not None:
        metal += pya.Region(top.begin_shapes_rec(index))
metal.merge()

box = top.dbbox()
if layout_file.endswith(".lef"):
    outline = layout.find_layer(235, 0)
    if outline is not None and not top.bbox_per_layer(outline).empty():
        box = top.dbbox_per_layer(outline)

# RESERVED TRACKS
tracks = pya.Region()
count = 0
x = TRACK_OFFSET
while x <= box.right:
    if x >= box.left:
        tracks.insert(pya.DBox(x - HALF_WIRE, box.bottom, x + HALF_WIRE, box.top).to_itype(layout.dbu))
    count += 1
    x += 3 * TRACK_PITCH
blocked = tracks.interacting(metal & tracks)
print(f"TRACKS: {layout_file}: {tracks.count()} reserved M7 tracks, {blocked.count()} blocked")
for track in list(blocked.each())[:20]:
    print(f"TRACKS: blocked at x {track.bbox().center().x * layout.dbu:.3f}")
sys.exit(1 if blocked.count() or not tracks.count() else 0)
