# Usage: klayout -zz -r scripts/spare_map.py -rd GDS=build/inr_slice/7_final.gds -rd DEF=build/inr_slice/7_final.def
#   -rd OUT=runs/inr_slice_spares.png -rd SHOW=60 -rd WIDTH=700 -rd HEIGHT=1150
# SHOW lists the GDS layers drawn under the marks, such as the straps.
import re
import pya
text = open(DEF).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
places = []
for m in re.finditer(r"-\s+(spare_\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
    places.append((float(m.group(3)) / units, float(m.group(4)) / units))
view = pya.LayoutView()
view.load_layout(GDS, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
shown = [int(n) for n in SHOW.split(",")]
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current().dup()
    props.visible = props.source_layer in shown
    view.set_layer_properties(iterator, props)
    iterator.next()
view.zoom_fit()
markers = []
for x, y in places:
    marker = pya.Marker(view)
    marker.set(pya.DBox(x - 1.0, y - 1.0, x + 1.5, y + 1.3))
    marker.color = 0xd00000
    marker.frame_color = 0xd00000
    marker.line_width = 2
    marker.dither_pattern = 0
    markers.append(marker)
view.save_image(OUT, int(WIDTH), int(HEIGHT))
print(f"spare map: {len(places)} spare cells marked")
