# Layout picture of the final stage and the README: metals and pins above the cells' outlines
import klayout.lay as lay


def save_picture(layout, top_cell, layer_properties, out_png, width):
    """Draws top_cell of layout into out_png, width pixels wide, and returns the height in pixels."""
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
    height = round(width * top_cell.dbbox().height() / top_cell.dbbox().width())
    view.save_image(out_png, width, height)
    return height
