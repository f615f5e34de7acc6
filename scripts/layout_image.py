import os
import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.load_layout(os.environ["LAYOUT_GDS"])
view.max_hier()

# Signal metals M2 to M7 and the cell boundaries only. Wells, implants and the M8 and M9 power mesh
# would cover everything else.
shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (235, 0)}
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    props.visible = (props.source_layer, props.source_datatype) in shown
    view.set_layer_properties(node, props)
    node.next()

view.zoom_fit()
view.save_image(os.environ["LAYOUT_IMAGE"], 800, 600)
