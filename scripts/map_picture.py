import klayout.db as db
import klayout.lay as lay

DBU = 0.001


class MapPicture:
    """A map of the die drawn in layers of shapes and saved as a PNG."""

    def __init__(self, name, die, long_side_px, text_px):
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.canvas = self.layout.create_cell(name)
        self.styles = []
        self.scale_um = max(die[2] - die[0], die[3] - die[1]) / (0.85 * long_side_px)
        self.text_um = text_px * self.scale_um
        self.extent = self.box(*die)
        self.texts = None

    def layer(self, fill, frame, dither=0, width=1):
        self.styles.append((fill, frame, dither, width))
        return self.canvas.shapes(self.layout.layer(len(self.styles), 0))

    @staticmethod
    def um(value):
        return int(round(value / DBU))

    def box(self, left, bottom, right, top):
        return db.Box(self.um(left), self.um(bottom), self.um(right), self.um(top))

    def add_text(self, string, x, y, size_um, halign=db.Text.HAlignCenter, valign=db.Text.VAlignCenter):
        if self.texts is None:
            self.texts = self.layer(0x202020, 0x202020)
        text = db.Text(string, db.Trans(db.Vector(self.um(x), self.um(y))))
        text.size = self.um(size_um)
        text.halign = halign
        text.valign = valign
        self.texts.insert(text)
        length = 0.8 * size_um * len(string)
        left = {db.Text.HAlignLeft: x, db.Text.HAlignCenter: x - length / 2, db.Text.HAlignRight: x - length}[halign]
        self.extent += self.box(left, y - size_um, left + length, y + size_um)

    def save(self, path):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-color", "#202020")
        index = view.show_layout(self.layout, False)
        view.clear_layers()
        for number, (fill, frame, dither, width) in enumerate(self.styles):
            node = lay.LayerPropertiesNode()
            node.source = "%d/0@%d" % (number + 1, index + 1)
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = dither
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        frame = self.extent.enlarged(self.um(3 * self.text_um), self.um(3 * self.text_um))
        width_px = int(round(frame.width() * DBU / self.scale_um))
        height_px = int(round(frame.height() * DBU / self.scale_um))
        view.save_image_with_options(path, width_px, height_px, 0, 2, 0, frame.to_dtype(DBU), False)
