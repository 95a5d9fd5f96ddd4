import klayout.db as db
import klayout.lay as lay

# Font 2 is KLayout's scalable sans font. The default font keeps a fixed pixel size and
# ignores rotation.
TEXT_FONT = 2
TEXT_LAYER = 999


class Canvas:
    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.text_layer = None

    def layer(self, fill, frame=None, hollow=False):
        number = len(self.styles) + 1
        index = self.layout.layer(number, 0)
        self.styles.append((f"{number}/0", fill, fill if frame is None else frame, hollow))
        return index

    def box(self, layer, x1, y1, x2, y2):
        self.top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

    def text(self, string, x, y, size, vertical=False):
        # Text goes on its own layer, last, so that it stays above every fill.
        if self.text_layer is None:
            self.text_layer = self.layout.layer(TEXT_LAYER, 0)
        rotation = db.DTrans.R90 if vertical else db.DTrans.R0
        text = db.DText(string, db.DTrans(rotation, db.DVector(x, y)))
        text.size = size
        text.font = TEXT_FONT
        self.top.shapes(self.text_layer).insert(text)

    def save(self, png, x1, y1, x2, y2, width):
        # The view draws no text on a layout without shapes.
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.max_hier()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-color", "#000000")
        view.clear_layers()
        for source, fill, frame, hollow in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = source
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 1 if hollow else 0
            view.insert_layer(view.end_layers(), node)
        node = lay.LayerPropertiesNode()
        node.source = f"{TEXT_LAYER}/0"
        node.fill_color = 0x000000
        node.frame_color = 0x000000
        # Without this each text gets a dot at its origin.
        node.width = 0
        view.insert_layer(view.end_layers(), node)
        height = round(width * (y2 - y1) / (x2 - x1))
        view.save_image_with_options(png, width, height, 0, 2, 0, db.DBox(x1, y1, x2, y2), False)
        return width, height


def text_width(string, size):
    # The sans font advances 0.75 to 0.97 of the text size a character, wider for names with
    # many m and underscores.
    return 0.97 * size * len(string)


def hex_colour(rgb):
    return int(rgb.lstrip("#"), 16)


def label_macro(canvas, box, instance, master, size, backing=None):
    # A macro is named by its wrapper instance (u_ram_a0 of u_tile_buffer.u_ram_a0.u_macro).
    # The name runs across the macro where it fits at three quarters of the given size, else
    # along it, and the master goes under it in small type where that fits too. Over a heat
    # map the name alone is drawn, on a white ground.
    parts = instance.split(".")
    name = parts[-2] if len(parts) > 1 else instance
    x1, y1, x2, y2 = box
    across, along = x2 - x1, y2 - y1
    vertical = text_width(name, 0.75 * size) > 0.9 * across
    if vertical:
        across, along = along, across
    name_size = min(size, 0.9 * across * size / text_width(name, size))
    master_size = min(0.6 * name_size, 0.9 * across * size / text_width(master, size))
    fits = backing is None and master_size > 0.35 * size and 2.6 * name_size < along
    name_length = text_width(name, name_size)
    if vertical:
        x = (x1 + x2) / 2 + (0.9 * name_size if fits else 0.5 * name_size)
        y = y1 + (y2 - y1 - name_length) / 2
        if backing is not None:
            canvas.box(backing, x - 1.25 * name_size, y - 0.2 * name_size, x + 0.25 * name_size,
                       y + name_length + 0.2 * name_size)
        canvas.text(name, x, y, name_size, True)
        if fits:
            canvas.text(master, x - 1.6 * name_size, y1 + (y2 - y1 - text_width(master, master_size)) / 2,
                        master_size, True)
    else:
        x = x1 + (x2 - x1 - name_length) / 2
        y = (y1 + y2) / 2 - (0.2 * name_size if fits else 0.5 * name_size)
        if backing is not None:
            canvas.box(backing, x - 0.2 * name_size, y - 0.25 * name_size, x + name_length + 0.2 * name_size,
                       y + 1.25 * name_size)
        canvas.text(name, x, y, name_size)
        if fits:
            canvas.text(master, x1 + (x2 - x1 - text_width(master, master_size)) / 2, y - 1.3 * name_size,
                        master_size)
