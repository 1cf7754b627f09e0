# Layout picture with the spare clusters marked

import re
import sys

import klayout.db as db
import klayout.lay as lay

MARK_LAYER = (1000, 0)
# M1 and M4 of the kit's layer map, drawn faint under the marks
BASE_LAYERS = {(19, 0): 0x707070, (40, 0): 0x305070}


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'^MACRO\s+(\S+)(.*?)^END\s+\1\b', text, re.M | re.S):
            size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


# Collect each cluster's box from the spare components of the DEF
def cluster_boxes(def_file, sizes):
    with open(def_file) as handle:
        text = handle.read()
    scale = float(re.search(r'^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text, re.M).group(1))
    boxes = {}
    pattern = r'^\s*-\s+spare_c(\d+)_\S+\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)'
    for cluster, master, x, y in re.findall(pattern, text, re.M):
        width, height = sizes[master]
        box = db.DBox(int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
        boxes[cluster] = boxes[cluster] + box if cluster in boxes else box
    return boxes


def main():
    gds, def_file, image, pixels = sys.argv[1:5]
    lef_files = sys.argv[5:]
    boxes = cluster_boxes(def_file, read_sizes(lef_files))
    if not boxes:
        print(f'spare picture: no spare cluster in {def_file}')
        return 1

    # Mark every cluster with a box 2 um larger than its cells
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    mark = layout.layer(*MARK_LAYER)
    for box in boxes.values():
        top.shapes(mark).insert(box.enlarged(2.0, 2.0))

    # Draw the base layers faint and the marks solid
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for (layer, datatype), colour in list(BASE_LAYERS.items()) + [(MARK_LAYER, 0xffd000)]:
        properties = lay.LayerPropertiesNode()
        properties.source = f'{layer}/{datatype}@1'
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if (layer, datatype) == MARK_LAYER else 2
        view.insert_layer(view.end_layers(), properties)
    view.set_config('background-color', '#000000')
    view.zoom_fit()
    bbox = top.dbbox()
    width = int(pixels)
    height = max(1, int(width * bbox.height() / bbox.width()))
    view.save_image(image, width, height)
    print(f'spare picture: {len(boxes)} clusters marked in {image}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
