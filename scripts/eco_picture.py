#!/usr/bin/env python3
"""A level's layout after an ECO as a PNG picture, with the cells that the ECO added, resized, moved or removed
against the frozen layout marked.

  eco_picture.py --frozen DEF --eco DEF --lef LEF.. -o OUT.png [--title TEXT]
"""
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import InputError, read_lef  # noqa: E402

try:
    from PIL import Image, ImageDraw, ImageFont
    from PIL.PngImagePlugin import PngInfo
except ImportError:
    sys.exit("eco_picture: Pillow is missing, run it with the project's venv (make build/venv/bin/python)")

FILL_MASTERS = ("FILLER", "TAPCELL")
ROTATED = {"E", "W", "FE", "FW"}
COMPONENT = re.compile(r"- (\S+) (\S+)(.*);$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b")
UNPLACED = re.compile(r"\+ UNPLACED\b")

# Picture geometry, in pixels
PLOT_WIDTH = 1220
PANEL_WIDTH = 380
MARGIN = 24
TITLE_HEIGHT = 50
FOOT_HEIGHT = 60
LEGEND_HEIGHT = 420
TILE = 4
TILE_UM = 1.08
MARKER = 6

BACKGROUND = (255, 255, 255)
DIE_OUTLINE = (0, 0, 0)
BLOCK_FILL = (222, 222, 222)
BLOCK_OUTLINE = (96, 96, 96)
BLOCK_TEXT = (40, 40, 40)
DENSITY_DARKEST = 175
ADDED = (214, 39, 40)
RESIZED = (31, 119, 180)
DISPLACED = (148, 0, 211)
NOTE = (90, 90, 90)

FONT_FILES = ("/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf", "DejaVuSans.ttf")
BOLD_FONT_FILES = ("/usr/share/fonts/truetype/dejavu/DejaVuSans-Bold.ttf", "DejaVuSans-Bold.ttf")


def font(size, bold=False):
    for path in BOLD_FONT_FILES if bold else FONT_FILES:
        try:
            return ImageFont.truetype(path, size)
        except OSError:
            continue
    return ImageFont.load_default()


class Layout:
    """Design name, die, units and the placed components of a DEF; the reading stops at END COMPONENTS."""

    def __init__(self, path):
        self.path = path
        self.design = None
        self.scale = None
        self.die = None
        self.components = {}
        self.read()

    def fail(self, number, text):
        raise InputError(f"{self.path}:{number}: {text}")

    def read(self):
        if not os.path.isfile(self.path):
            raise InputError(f"{self.path} is missing")

        # The tail first, so that a file cut short in NETS, which is never read, still fails.
        with open(self.path, "rb") as handle:
            handle.seek(max(0, os.path.getsize(self.path) - 4096))
            if b"END DESIGN" not in handle.read():
                raise InputError(f"{self.path}: no END DESIGN at its end (cut short?)")

        declared = None
        statement = []
        statement_line = 0
        inside = False
        closed = False
        with open(self.path, errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if not inside:
                    self.header(text, number)
                    match = re.fullmatch(r"COMPONENTS (\d+) ;", text)
                    if match:
                        declared = int(match.group(1))
                        inside = True
                    continue
                if not text or text.startswith("#"):
                    continue
                if text == "END COMPONENTS":
                    if statement:
                        self.fail(statement_line, f"statement without ';' '{statement[0][:80]}'")
                    closed = True
                    break
                if not statement:
                    if not text.startswith("- "):
                        self.fail(number, f"unparsed COMPONENTS line '{text[:80]}'")
                    statement_line = number
                elif text.startswith("- "):
                    self.fail(statement_line, f"statement without ';' '{statement[0][:80]}'")
                statement.append(text)
                if text.endswith(";"):
                    self.component(" ".join(statement), statement_line)
                    statement = []

        if self.scale is None:
            raise InputError(f"{self.path}: no UNITS DISTANCE MICRONS before COMPONENTS")
        if self.die is None:
            raise InputError(f"{self.path}: no DIEAREA before COMPONENTS")
        if declared is None:
            raise InputError(f"{self.path}: no COMPONENTS section")
        if not closed:
            raise InputError(f"{self.path}: ends inside COMPONENTS (cut short?)")
        if len(self.components) != declared:
            raise InputError(f"{self.path}: COMPONENTS declares {declared}, {len(self.components)} read")

    def header(self, text, number):
        if text.startswith("DESIGN "):
            self.design = text.split()[1]
        elif text.startswith("UNITS "):
            match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text)
            if not match:
                self.fail(number, f"unparsed UNITS line '{text}'")
            self.scale = float(match.group(1))
        elif text.startswith("DIEAREA "):
            points = re.findall(r"\( (-?\d+) (-?\d+) \)", text)
            if len(points) < 2 or not text.endswith(";"):
                self.fail(number, f"unparsed DIEAREA line '{text[:80]}'")
            if self.scale is None:
                self.fail(number, "DIEAREA before UNITS")
            xs = [int(x) for x, _ in points]
            ys = [int(y) for _, y in points]
            self.die = tuple(value / self.scale for value in (min(xs), min(ys), max(xs), max(ys)))

    def component(self, text, number):
        match = COMPONENT.match(text)
        if not match:
            self.fail(number, f"unparsed COMPONENTS line '{text[:80]}'")
        name, master, rest = match.groups()
        if name in self.components:
            self.fail(number, f"component {name} given twice")
        place = PLACEMENT.search(rest)
        if not place:
            if UNPLACED.search(rest):
                self.fail(number, f"component {name} is unplaced")
            self.fail(number, f"unparsed placement of {name} '{text[:80]}'")
        if master.startswith(FILL_MASTERS):
            self.components[name] = None
            return
        x = int(place.group(2)) / self.scale
        y = int(place.group(3)) / self.scale
        self.components[name] = (master, x, y, place.group(4))

    def cells(self):
        """Components other than fillers and taps: name to master, place and orientation."""
        return {name: row for name, row in self.components.items() if row is not None}


def outline(row, masters, path, name):
    master, x, y, orientation = row
    if master not in masters:
        raise InputError(f"{path}: master {master} of {name} is in no LEF given")
    size = masters[master]["size"]
    if size is None:
        raise InputError(f"master {master} of {name} has no SIZE in the LEFs given")
    width, height = size
    if orientation in ROTATED:
        width, height = height, width
    return x, y, x + width, y + height


def compare(frozen, eco):
    """Names of the cells added, resized, moved and removed by the ECO."""
    added = sorted(set(eco) - set(frozen))
    removed = sorted(set(frozen) - set(eco))
    kept = set(frozen) & set(eco)
    resized = sorted(name for name in kept if eco[name][0] != frozen[name][0])
    moved = sorted(name for name in kept if eco[name][1:] != frozen[name][1:])
    return added, resized, moved, removed


class Canvas:
    def __init__(self, die):
        self.die = die
        width_um = die[2] - die[0]
        height_um = die[3] - die[1]
        self.pixels_per_um = PLOT_WIDTH / width_um
        self.plot_height = math.ceil(height_um * self.pixels_per_um)
        body = max(self.plot_height, LEGEND_HEIGHT)
        self.left = MARGIN
        self.top = TITLE_HEIGHT
        self.width = MARGIN + PLOT_WIDTH + MARGIN + PANEL_WIDTH
        self.height = TITLE_HEIGHT + body + FOOT_HEIGHT
        self.image = Image.new("RGB", (self.width, self.height), BACKGROUND)
        self.draw = ImageDraw.Draw(self.image)

    def point(self, x, y):
        return (self.left + (x - self.die[0]) * self.pixels_per_um,
                self.top + self.plot_height - (y - self.die[1]) * self.pixels_per_um)

    def box(self, x1, y1, x2, y2):
        left, bottom = self.point(x1, y1)
        right, top = self.point(x2, y2)
        return left, top, right, bottom

    def density(self, boxes):
        """Cell area over tile area, as shades of grey under everything else."""
        # Tiles of whole pixels and at least four rows high, or the row pattern shows through as stripes
        tile = max(TILE, round(TILE_UM * self.pixels_per_um))
        columns = math.ceil(PLOT_WIDTH / tile)
        rows = math.ceil(self.plot_height / tile)
        tile_um = tile / self.pixels_per_um
        area = [0.0] * (columns * rows)
        for x1, y1, x2, y2 in boxes:
            column = min(columns - 1, max(0, int(((x1 + x2) / 2 - self.die[0]) / tile_um)))
            row = min(rows - 1, max(0, int((self.die[3] - (y1 + y2) / 2) / tile_um)))
            area[row * columns + column] += (x2 - x1) * (y2 - y1)
        full = tile_um * tile_um
        shades = bytes(255 - round((255 - DENSITY_DARKEST) * min(1.0, value / full)) for value in area)
        grid = Image.frombytes("L", (columns, rows), shades)
        grid = grid.resize((columns * tile, rows * tile), Image.NEAREST)
        grid = grid.crop((0, 0, PLOT_WIDTH, self.plot_height)).convert("RGB")
        self.image.paste(grid, (self.left, self.top))
        return tile_um

    def block(self, name, master, x1, y1, x2, y2):
        left, top, right, bottom = self.box(x1, y1, x2, y2)
        self.draw.rectangle((left, top, right, bottom), fill=BLOCK_FILL, outline=BLOCK_OUTLINE, width=2)
        label = name.replace("\\", "")
        parts = [part + "." for part in label.split(".")]
        parts[-1] = parts[-1][:-1]
        room = (right - left - 6, bottom - top - 6)

        # The largest label that fits, level or turned upright: name and master, the name alone, the name
        # broken at its hierarchy dots
        for size in (18, 16, 14, 12, 11, 10, 9, 8):
            face = font(size)
            small = font(max(8, size - 3))
            for lines in ([(label, face, BLOCK_TEXT), (master, small, NOTE)], [(label, face, BLOCK_TEXT)],
                          [(part, face, BLOCK_TEXT) for part in parts]):
                strip = self.label_strip(lines)
                if strip.width <= room[0] and strip.height <= room[1]:
                    break
                turned = strip.rotate(90, expand=True)
                if turned.width <= room[0] and turned.height <= room[1]:
                    strip = turned
                    break
            else:
                continue
            break
        self.image.paste(strip, (round((left + right - strip.width) / 2), round((top + bottom - strip.height) / 2)),
                         strip)

    def label_strip(self, lines):
        """Lines of text, centred one under the other, on a clear ground."""
        widths = [math.ceil(self.draw.textlength(text, font=face)) for text, face, _ in lines]
        heights = [face.size + 3 for _, face, _ in lines]
        strip = Image.new("RGBA", (max(widths) + 2, sum(heights)), (0, 0, 0, 0))
        pen = ImageDraw.Draw(strip)
        y = 0
        for (text, face, colour), height in zip(lines, heights):
            pen.text((strip.width / 2, y), text, fill=colour + (255,), font=face, anchor="ma")
            y += height
        return strip

    def marker(self, shape, colour, x1, y1, x2, y2):
        left, top, right, bottom = self.box(x1, y1, x2, y2)
        if right - left >= MARKER and bottom - top >= MARKER:
            self.draw.rectangle((left, top, right, bottom), fill=colour)
            return
        centre_x = (left + right) / 2
        centre_y = (top + bottom) / 2
        self.symbol(shape, colour, centre_x, centre_y)

    def symbol(self, shape, colour, centre_x, centre_y, size=MARKER):
        half = size / 2
        if shape == "circle":
            self.draw.ellipse((centre_x - half, centre_y - half, centre_x + half, centre_y + half), fill=colour)
        elif shape == "square":
            self.draw.rectangle((centre_x - half, centre_y - half, centre_x + half, centre_y + half), fill=colour)
        else:
            half += 1.5
            self.draw.polygon(((centre_x, centre_y - half), (centre_x + half, centre_y), (centre_x, centre_y + half),
                               (centre_x - half, centre_y)), fill=colour)

    def scale_bar(self):
        width_um = self.die[2] - self.die[0]
        length = 10 ** math.floor(math.log10(width_um / 5))
        for factor in (5, 2, 1):
            if factor * length <= width_um / 5:
                length *= factor
                break
        pixels = length * self.pixels_per_um
        x = self.left
        y = self.top + self.plot_height + 18
        self.draw.rectangle((x, y, x + pixels, y + 6), fill=(0, 0, 0))
        self.draw.rectangle((x + pixels / 2, y + 1, x + pixels - 1, y + 5), fill=BACKGROUND)
        face = font(12)
        self.draw.text((x, y + 10), "0", fill=(0, 0, 0), font=face)
        self.draw.text((x + pixels, y + 10), f"{length:g} um", fill=(0, 0, 0), font=face, anchor="ma")


def shortened(path, face, draw, width):
    if draw.textlength(path, font=face) <= width:
        return path
    while path and draw.textlength("..." + path, font=face) > width:
        path = path[1:]
    return "..." + path


def picture(arguments, frozen_layout, eco_layout, masters):
    frozen = frozen_layout.cells()
    eco = eco_layout.cells()
    added, resized, moved, removed = compare(frozen, eco)
    changed = set(added) | set(resized) | set(moved)

    # Sizes of every cell drawn, so that a master without one fails before any drawing
    eco_boxes = {name: outline(row, masters, arguments.eco, name) for name, row in eco.items()}
    removed_boxes = [outline(frozen[name], masters, arguments.frozen, name) for name in removed]
    moved_from = [outline(frozen[name], masters, arguments.frozen, name) for name in moved]
    blocks = sorted(name for name, row in eco.items() if masters[row[0]]["class"].startswith(("BLOCK", "PAD", "RING")))
    standard = [eco_boxes[name] for name in eco if name not in changed and name not in blocks]

    canvas = Canvas(eco_layout.die)
    tile_um = canvas.density(standard)
    for name in blocks:
        canvas.block(name, eco[name][0], *eco_boxes[name])
    canvas.draw.rectangle(canvas.box(*eco_layout.die), outline=DIE_OUTLINE, width=2)

    # Markers, the rarest on top
    for name in resized:
        canvas.marker("square", RESIZED, *eco_boxes[name])
    for name in added:
        canvas.marker("circle", ADDED, *eco_boxes[name])
    for name, before in zip(moved, moved_from):
        start = canvas.point((before[0] + before[2]) / 2, (before[1] + before[3]) / 2)
        after = eco_boxes[name]
        end = canvas.point((after[0] + after[2]) / 2, (after[1] + after[3]) / 2)
        canvas.draw.line((start, end), fill=DISPLACED, width=1)
        canvas.marker("diamond", DISPLACED, *after)
    for box in removed_boxes:
        canvas.marker("diamond", DISPLACED, *box)

    # Title and legend
    draw = canvas.draw
    title = arguments.title or f"{eco_layout.design} after the ECO, changed cells against the frozen layout"
    draw.text((MARGIN, 14), title, fill=(0, 0, 0), font=font(20, bold=True))
    x = MARGIN + PLOT_WIDTH + MARGIN
    y = TITLE_HEIGHT
    heading = font(14, bold=True)
    face = font(13)
    small = font(11)
    draw.text((x, y), "Cells the ECO changed", fill=(0, 0, 0), font=heading)
    rows = (("circle", ADDED, f"added ({len(added):,})"),
            ("square", RESIZED, f"resized ({len(resized):,})"),
            ("diamond", DISPLACED, f"moved or removed ({len(moved) + len(removed):,})"))
    for shape, colour, text in rows:
        y += 24
        canvas.symbol(shape, colour, x + 8, y + 8, size=9)
        draw.text((x + 24, y), text, fill=(0, 0, 0), font=face)
    y += 22
    draw.text((x + 24, y), f"{len(moved):,} moved, {len(removed):,} removed", fill=NOTE, font=small)
    y += 16
    draw.text((x + 24, y), "fillers and taps are never counted", fill=NOTE, font=small)

    y += 34
    draw.text((x, y), "Unchanged", fill=(0, 0, 0), font=heading)
    y += 24
    for step in range(5):
        shade = 255 - round((255 - DENSITY_DARKEST) * (step + 1) / 5)
        draw.rectangle((x + step * 18, y + 1, x + step * 18 + 16, y + 14), fill=(shade, shade, shade),
                       outline=(180, 180, 180))
    draw.text((x + 100, y), f"standard cells ({len(standard):,})", fill=(0, 0, 0), font=face)
    y += 20
    draw.text((x + 24, y), f"cell area per {tile_um:.2f} um tile, 20 to 100 %", fill=NOTE, font=small)
    y += 24
    draw.rectangle((x, y + 1, x + 16, y + 14), fill=BLOCK_FILL, outline=BLOCK_OUTLINE, width=2)
    draw.text((x + 24, y), f"blocks and macros ({len(blocks)})", fill=(0, 0, 0), font=face)

    y += 34
    draw.text((x, y), "Cells and blocks, fillers and taps aside", fill=(0, 0, 0), font=heading)
    for label, value in (("frozen", len(frozen)), ("after the ECO", len(eco))):
        y += 22
        draw.text((x, y), label, fill=(0, 0, 0), font=face)
        draw.text((x + PANEL_WIDTH - MARGIN, y), f"{value:,}", fill=(0, 0, 0), font=face, anchor="ra")

    y += 34
    draw.text((x, y), "Layouts", fill=(0, 0, 0), font=heading)
    for label, path in (("frozen", arguments.frozen), ("ECO", arguments.eco)):
        y += 20
        draw.text((x, y), label, fill=(0, 0, 0), font=small)
        y += 15
        draw.text((x, y), shortened(path, small, draw, PANEL_WIDTH - MARGIN), fill=NOTE, font=small)
    y += 22
    die = eco_layout.die
    draw.text((x, y), f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um", fill=NOTE, font=small)

    canvas.scale_bar()
    return canvas, (added, resized, moved, removed, frozen, eco)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--frozen", required=True, help="the frozen level's final DEF")
    parser.add_argument("--eco", required=True, help="the same level's DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and block LEF files with SIZE lines")
    parser.add_argument("-o", "--output", required=True, help="PNG file")
    parser.add_argument("--title", help="title over the picture")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        frozen_layout = Layout(arguments.frozen)
        eco_layout = Layout(arguments.eco)
        if frozen_layout.design != eco_layout.design:
            raise InputError(f"the frozen DEF holds {frozen_layout.design}, the ECO's {eco_layout.design}")
        if frozen_layout.die != eco_layout.die:
            raise InputError(f"the ECO's die {eco_layout.die} is not the frozen one {frozen_layout.die}")
        canvas, (added, resized, moved, removed, frozen, eco) = picture(arguments, frozen_layout, eco_layout,
                                                                        masters)
    except InputError as error:
        print(f"eco_picture: {error}", file=sys.stderr)
        return 1

    folder = os.path.dirname(arguments.output)
    if folder:
        os.makedirs(folder, exist_ok=True)
    info = PngInfo()
    info.add_text("Description", f"Generated by scripts/eco_picture.py from {arguments.frozen} and {arguments.eco}")
    canvas.image.save(arguments.output, pnginfo=info)

    print(f"{eco_layout.design}: {len(frozen):,} frozen cells and blocks, {len(eco):,} after the ECO "
          f"(fillers and taps aside)")
    for label, names in (("added", added), ("resized", resized), ("moved", moved), ("removed", removed)):
        shown = " ".join(name.replace("\\", "") for name in names[:4]) + (" ..." if len(names) > 4 else "")
        print(f"  {label:<8} {len(names):7,}  {shown}".rstrip())
    print(f"{arguments.output}: {canvas.width} x {canvas.height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
