# Usage: klayout -zz -r scripts/spare_map.py -rd GDS=build/inr_slice/7_final.gds -rd DEF=build/inr_slice/7_final.def
#   -rd OUT=runs/inr_slice_spares.png -rd SHOW=60 -rd WIDTH=700 -rd HEIGHT=1150 [-rd NETS=nets.txt -rd USED=spares.txt]
#   [-rd BOX=x0,y0,x1,y1]
# SHOW lists the GDS layers drawn under the marks, such as the straps. NETS names a revision's changed nets,
# whose routed wires are drawn, and USED the spares that it connected, which are marked in blue. BOX
# zooms to a window in um.
import re
import pya
text = open(DEF).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
places = []
for m in re.finditer(r"-\s+(spare_\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
    places.append((m.group(1), float(m.group(3)) / units, float(m.group(4)) / units))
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


def names(path):
    if not path:
        return set()
    return {line.split()[0] for line in open(path) if line.strip()}


used = names(globals().get("USED", ""))
changed = names(globals().get("NETS", ""))

markers = []

# SPARES
# A used spare gets a wide open frame, which stays in sight around its cluster and the wires.
for name, x, y in places:
    marker = pya.Marker(view)
    if name in used:
        marker.set(pya.DBox(x - 4.0, y - 4.0, x + 4.5, y + 4.3))
        marker.color = 0x0040ff
        marker.line_width = 3
        marker.dither_pattern = 1
    else:
        marker.set(pya.DBox(x - 1.0, y - 1.0, x + 1.5, y + 1.3))
        marker.color = 0xd00000
        marker.line_width = 2
        marker.dither_pattern = 0
    marker.frame_color = marker.color
    markers.append(marker)

# ROUTED WIRES
# Each routed segment of a changed net, as a path from point to point; '*' repeats the last coordinate.
colours = {"M2": 0x00a000, "M3": 0xe08000, "M4": 0x8000c0}
drawn = 0
nets = text[text.index("\nNETS "):]
for block in re.split(r"\n\s*-\s+", nets)[1:]:
    name = block.split()[0]
    if name not in changed:
        continue
    drawn += 1
    for segment in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\))+)", block):
        layer = segment.group(1)
        points = []
        for px, py in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment.group(2)):
            last = points[-1] if points else (0.0, 0.0)
            points.append((last[0] if px == "*" else float(px) / units, last[1] if py == "*" else float(py) / units))
        if len(points) < 2:
            continue
        marker = pya.Marker(view)
        marker.set(pya.DPath([pya.DPoint(px, py) for px, py in points], 0.6))
        marker.color = colours.get(layer, 0x404040)
        marker.frame_color = marker.color
        marker.dither_pattern = 0
        markers.append(marker)

if changed and drawn != len(changed):
    raise SystemExit(f"spare map: {drawn} of {len(changed)} changed nets found in {DEF}")
if globals().get("BOX"):
    x0, y0, x1, y1 = (float(v) for v in BOX.split(","))
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image(OUT, int(WIDTH), int(HEIGHT))
print(f"spare map: {len(places)} spare cells marked, {len(used)} used, {drawn} changed nets drawn")
