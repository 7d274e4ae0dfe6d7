# a picture of a layout for the run records:
#   klayout -zz -r flow/picture.py -rd layout=FILE -rd image=PNG [-rd lefs="A.lef B.lef"] [-rd show="M1 M2"] [-rd width=900]
# a DEF is read with the LEFs named; show lists the layers drawn (by name, or layer/datatype for a GDS)
import pya

options = pya.LoadLayoutOptions()
lefs = globals().get("lefs", "")
if lefs:
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(layout, options, True)
view.max_hier()

shown = globals().get("show", "").split()
if shown:
    layout_db = view.cellview(0).layout()
    for node in view.each_layer():
        index = node.layer_index()
        if index < 0:
            continue
        info = layout_db.get_info(index)
        names = {info.name, f"{info.layer}/{info.datatype}"}
        node.visible = bool(names & set(shown))

width = int(globals().get("width", "900"))
box = view.cellview(0).cell.dbbox().enlarged(2.0, 2.0)
height = max(120, int(width * box.height() / box.width()))
view.zoom_box(box)
view.resize(width, height)
view.zoom_box(box)
view.save_image(image, width, height)
