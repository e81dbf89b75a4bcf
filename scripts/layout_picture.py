# Picture of the final layout for the README, drawn from its GDS as the final stage draws it
import klayout.db as db
import klayout.lay as lay

layout = db.Layout()
layout.read(gds_file)
top_cell = layout.cell(top)
if top_cell is None:
    raise SystemExit(f"no cell {top} in {gds_file}")

view = lay.LayoutView()
view.load_layer_props(layer_properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(top_cell.cell_index(), index)
view.add_missing_layers()
view.max_hier()
view.zoom_fit()

width = int(width)
height = round(width * top_cell.dbbox().height() / top_cell.dbbox().width())
view.save_image(out_png, width, height)
print(f"picture: {out_png}, {width} x {height} px of {gds_file}")
