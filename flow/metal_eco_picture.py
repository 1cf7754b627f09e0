# Picture of the metal-only ECO: rerouted nets and used spares over the layout

import re
import sys

import klayout.db as db
import klayout.lay as lay

from spare_picture import read_sizes

# Marks: rerouted wires, used spares, other spares
WIRE_LAYER = (1001, 0)
USED_LAYER = (1002, 0)
SPARE_LAYER = (1003, 0)
# M2 and M4 of the kit's layer map, drawn faint under the marks
BASE_LAYERS = {(20, 0): 0x505050, (40, 0): 0x304868}


# Read the routed segments of the named nets from the DEF, in um
def net_segments(text, nets, scale):
    body = text[text.index('\nNETS '):]
    segments = []
    for net in nets:
        match = re.search(r'\n\s+- ' + re.escape(net) + r' (.*?);\n', body, re.S)
        if not match:
            raise SystemExit(f'metal eco picture: net {net} not in the DEF')
        for piece in re.split(r'\+ ROUTED|\bNEW\b', match.group(1))[1:]:
            points = []
            for x, y in re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', piece):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == '*' else int(x) / scale, last[1] if y == '*' else int(y) / scale))
            segments += [(points[i], points[i + 1]) for i in range(len(points) - 1)]
    return segments


def main():
    gds, def_file, net_list, spare_table, image, window = sys.argv[1:7]
    lef_files = sys.argv[7:]
    with open(def_file) as handle:
        text = handle.read()
    scale = float(re.search(r'^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text, re.M).group(1))
    with open(net_list) as handle:
        nets = handle.read().split()
    with open(spare_table) as handle:
        used = {line.split('\t')[2] for line in handle.read().splitlines()[1:] if line.strip()}

    # Mark the rerouted wires, the used spares and the spares left
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    wires = layout.layer(*WIRE_LAYER)
    for start, end in net_segments(text, nets, scale):
        if start != end:
            top.shapes(wires).insert(db.DPath([db.DPoint(*start), db.DPoint(*end)], 0.12))
    sizes = read_sizes(lef_files)
    pattern = r'^\s*-\s+(spare_c\d+_\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)'
    for name, master, x, y in re.findall(pattern, text, re.M):
        width, height = sizes[master]
        box = db.DBox(int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
        top.shapes(layout.layer(*(USED_LAYER if name in used else SPARE_LAYER))).insert(box)

    # Draw the window: base layers faint, marks solid
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    marks = [(WIRE_LAYER, 0xff3030), (USED_LAYER, 0xffd000), (SPARE_LAYER, 0x30c0ff)]
    for (layer, datatype), colour in list(BASE_LAYERS.items()) + marks:
        properties = lay.LayerPropertiesNode()
        properties.source = f'{layer}/{datatype}@1'
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if (layer, datatype) in dict(marks) else 2
        view.insert_layer(view.end_layers(), properties)
    view.set_config('background-color', '#000000')
    left, bottom, right, top_edge = (float(value) for value in window.split(','))
    view.zoom_box(db.DBox(left, bottom, right, top_edge))
    width = 1600
    view.save_image(image, width, int(width * (top_edge - bottom) / (right - left)))
    print(f'metal eco picture: {len(nets)} nets and {len(used)} used spares in {image}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
