# Draws the routed eam_chip as a small PNG in which the SRAMs, the standard
# cells of each unit, the pad ring and the keep-out can be told apart.
# Run as: klayout -zz -r flow/scripts/placement_picture.py -rd def_file=IN.def -rd png_file=OUT.png
import glob
import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef")]
lefs += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "*_bm_bist.lef")))

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.instance_property_name = "name"
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_via_geometry = False

chip = pya.Layout()
chip.read(def_file, options)
top = chip.top_cell()

# Units by the second level of the instance name, each with its colour
units = [
    ("lanes", ("u_lane",), "#2f7fd0"),
    ("sync", ("u_sync",), "#e0a020"),
    ("demodulator", ("u_fft", "u_equalizer", "u_demapper"), "#d04040"),
    ("decoder", ("u_deinterleaver", "u_viterbi", "u_sis_check"), "#40a040"),
    ("memory wrappers and BIST", ("u_ring", "u_fft_bank", "u_estimates", "u_deint", "u_survivors", "u_mbist"), "#a050c0"),
    ("host and ADC", ("u_regs", "u_spi", "u_alerts", "u_agc", "u_adc"), "#20a0a0"),
]
other_colour = "#909090"
sram_colour = "#4a2a60"
pad_colour = "#c8c8c8"

picture = pya.Layout()
picture.dbu = chip.dbu
picture_top = picture.create_cell("picture")
layer_of = {}


def layer(name):
    if name not in layer_of:
        layer_of[name] = picture.layer(len(layer_of) + 1, 0, name)
    return layer_of[name]


def unit_of(name):
    parts = name.split("/")
    if len(parts) < 3 or parts[0] != "u_core":
        return None
    block = parts[1].split("\\[")[0].split("[")[0]
    for unit, prefixes, _ in units:
        if block.startswith(prefixes):
            return unit
    return "other logic"


core_box = pya.Box()
for instance in top.each_inst():
    cell_name = instance.cell.name
    box = instance.bbox()
    if cell_name.startswith("RM_IHPSG13"):
        picture_top.shapes(layer("SRAM")).insert(box)
        continue
    if cell_name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "bondpad", "sg13g2_Filler")):
        picture_top.shapes(layer("pads")).insert(box)
        continue
    if cell_name.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        continue
    unit = unit_of(instance.property("name") or "")
    if unit is None:
        unit = "other logic"
    picture_top.shapes(layer(unit)).insert(box)
    core_box += box

# Die, and the keep-out at the core's south-east corner (300 um square)
die = top.bbox()
picture_top.shapes(layer("die")).insert(die)
keepout_size = int(round(300.0 / chip.dbu))
keepout = pya.Box(core_box.right - keepout_size, core_box.bottom, core_box.right, core_box.bottom + keepout_size)
picture_top.shapes(layer("keep-out")).insert(keepout)

drawing = os.path.splitext(png_file)[0] + ".oas"
picture.write(drawing)

view = pya.LayoutView()
view.load_layout(drawing, False)
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

colours = {unit: colour for unit, _, colour in units}
colours.update({"other logic": other_colour, "SRAM": sram_colour, "pads": pad_colour})
for name, index_in_layout in layer_of.items():
    properties = pya.LayerPropertiesNode()
    info = picture.get_info(index_in_layout)
    properties.source = "%d/%d" % (info.layer, info.datatype)
    if name in ("die", "keep-out"):
        properties.frame_color = 0x000000 if name == "die" else 0xd00000
        properties.fill_color = 0xffffff
        properties.dither_pattern = 1
        properties.width = 2
    else:
        colour = int(colours[name][1:], 16)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(png_file, 600, 600)
os.remove(drawing)
print("picture layers: " + ", ".join(sorted(layer_of)))
