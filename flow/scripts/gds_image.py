# klayout -z -nc -rx -rd gds=IN.gds -rd out=OUT.png -rd width=W -rd height=H -r gds_image.py
import klayout.lay as lay

view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, int(width), int(height))
