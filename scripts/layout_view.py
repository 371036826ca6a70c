# Pieces that the placed and routed views (placement_image.py, routed_image.py)
# share: the SRAMs' labels, instance outlines and the image writer.
import re

import klayout.db as db
import klayout.lay as lay

SRAM_MASTER = re.compile(r"^RM_IHPSG13_")
# Banks: the base's u_bankrd_P.u_sram_S (B0 to B7, bank 2P+S), the four-bank
# derivative's u_bankrd_Q.u_sram (B0 to B3)
BANK_NAME = re.compile(r"^u_bankrd_(\d+)\.u_sram(?:_(\d+))?\.")
GRID_NAME = re.compile(r"^u_input\.u_grid_sram\.")


def sram_labels(components):
    """Label B0 to B7 (the base) or B0 to B3 (the derivative) or G of each SRAM
    instance; raises ValueError on any other SRAM or where one set is not all
    there."""
    labels = {}
    for name, (master, *_) in components.items():
        if not SRAM_MASTER.match(master):
            continue
        plain = name.replace("\\", "")
        bank = BANK_NAME.match(plain)
        if bank and bank.group(2) is not None:
            labels[name] = f"B{2 * int(bank.group(1)) + int(bank.group(2))}"
        elif bank:
            labels[name] = f"B{int(bank.group(1))}"
        elif GRID_NAME.match(plain):
            labels[name] = "G"
        else:
            raise ValueError(f"SRAM {plain} has no label")
    found = sorted(labels.values())
    if found not in (sorted([f"B{index}" for index in range(count)] + ["G"]) for count in (8, 4)):
        raise ValueError(f"expected SRAMs B0 to B7 and G, or B0 to B3 and G, found {found}")
    return labels


def instance_box(component, sizes, dbu):
    """Outline of a placed instance (master, x, y, orientation) in database units."""
    master, x, y, orientation = component
    width, height = (round(size * dbu) for size in sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def save_view(layout, layer_styles, out_file, width, height, view_box):
    """Write a PNG of layout inside view_box (database units); layer_styles holds
    (layer index, fill colour, frame colour, line width, dither pattern)."""
    view = lay.LayoutView()
    for option, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                          ("text-lazy-rendering", "false"), ("default-font-size", "2"), ("cell-box-visible", "false")):
        view.set_config(option, value)
    view.show_layout(layout, False)
    view.clear_layers()
    for index, fill, frame, line_width, dither in layer_styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(index).layer}/0@1"
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = dither
        node.width = line_width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.save_image_with_options(out_file, width, height, 0, 2, 0, view_box.to_dtype(layout.dbu), False)
