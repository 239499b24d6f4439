"""Draw the global-route congestion of the routed layout."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Share of each gcell's tracks in use, held-back tracks counted as used: lower bound of each band and its colour
# Above 1.0 the demand exceeds the held-back capacity.
BANDS = [
    (0.80, "#2c7bb6"),
    (0.90, "#00a6ca"),
    (1.00, "#f9d057"),
    (1.10, "#f29e2e"),
    (1.20, "#e34a33"),
    (1.30, "#99000d"),
]


def read_grid(path):
    die, layers, macros, gcells = None, [], [], []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "die":
                    die = (float(words[1]), float(words[2]))
                elif words[0] == "layers":
                    layers = [word.split(":") for word in words[1:]]
                elif words[0] == "macro":
                    macros.append((words[1], *map(float, words[2:6])))
                elif words[0] == "gcell":
                    box = tuple(map(float, words[1:5]))
                    values = list(map(int, words[5:]))
                    if len(values) != 2 * len(layers):
                        raise ValueError(f"{len(values)} values for {len(layers)} layers")
                    gcells.append((box, values))
                else:
                    raise ValueError(f"unknown record {words[0]}")
            except (IndexError, ValueError) as error:
                sys.exit(f"congestion_picture: {path} line {number}: {error}")
    if die is None or not layers or not gcells:
        sys.exit(f"congestion_picture: {path} has no die, layers or gcells")
    return die, layers, macros, gcells


# Take the fuller direction of each gcell, each direction summed over its layers
def ratio(layers, values):
    sums = {}
    for index, (name, direction) in enumerate(layers):
        capacity, usage = values[2 * index], values[2 * index + 1]
        total = sums.setdefault(direction, [0, 0])
        total[0] += capacity
        total[1] += usage
    fractions = [usage / capacity for capacity, usage in sums.values() if capacity > 0]
    return max(fractions) if fractions else None


def overflow_in(layers, gcells, area):
    x_low, y_low, x_high, y_high = area
    counts = {name: 0 for name, _ in layers}
    for (gx_low, gy_low, gx_high, gy_high), values in gcells:
        if not (x_low <= (gx_low + gx_high) / 2 < x_high and y_low <= (gy_low + gy_high) / 2 < y_high):
            continue
        for index, (name, _) in enumerate(layers):
            counts[name] += max(0, values[2 * index + 1] - values[2 * index])
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grid", required=True, help="gcell file written by flow/congestion.tcl")
    parser.add_argument("--png", required=True)
    parser.add_argument("--height", type=int, default=1000, help="picture height, pixels")
    parser.add_argument("--area", action="append", default=[], metavar="NAME:X0,Y0,X1,Y1",
                        help="area in um whose overflow is printed")
    args = parser.parse_args()
    die, layers, macros, gcells = read_grid(args.grid)
    print(f"congestion_picture: {len(gcells)} gcells, {len(macros)} macros, layers {' '.join(n for n, _ in layers)}")

    # Count the overflow of the die and of each named area
    areas = [("die", (0.0, 0.0, *die))]
    for item in args.area:
        name, _, corners = item.partition(":")
        try:
            areas.append((name, tuple(float(value) for value in corners.split(","))))
        except ValueError:
            sys.exit(f"congestion_picture: cannot read the area {item}")
        if len(areas[-1][1]) != 4:
            sys.exit(f"congestion_picture: the area {item} needs four corners")
    for name, area in areas:
        counts = overflow_in(layers, gcells, area)
        listed = ", ".join(f"{layer} {count}" for layer, count in counts.items())
        print(f"congestion_picture: {name}: {sum(counts.values())} tracks over the held-back capacity ({listed})")

    # Draw the bands, the macros and the die in a layout of their own
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    band_layers = [layout.layer(100 + index, 0) for index in range(len(BANDS))]
    macro_layer = layout.layer(1, 0)
    die_layer = layout.layer(2, 0)
    drawn = 0
    for (x_low, y_low, x_high, y_high), values in gcells:
        value = ratio(layers, values)
        if value is None or value < BANDS[0][0]:
            continue
        band = max(index for index, (low, _) in enumerate(BANDS) if value >= low)
        top.shapes(band_layers[band]).insert(db.DBox(x_low, y_low, x_high, y_high))
        drawn += 1
    for _, x_low, y_low, x_high, y_high in macros:
        top.shapes(macro_layer).insert(db.DBox(x_low, y_low, x_high, y_high))
    top.shapes(die_layer).insert(db.DBox(0, 0, *die))
    if drawn == 0:
        sys.exit("congestion_picture: no gcell reaches the lowest band, so there is nothing to draw")

    # Render with solid bands and outlined macros
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, True)
    view.max_hier()
    view.clear_layers()
    for (_, colour), layer in zip(BANDS, band_layers):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    for layer, fill, frame in ((macro_layer, 0xd0d0d0, 0x606060), (die_layer, None, 0x000000)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.frame_color = frame
        if fill is None:
            properties.dither_pattern = 1
        else:
            properties.fill_color = fill
            properties.dither_pattern = 0
        properties.width = 2
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(-5, -5, die[0] + 5, die[1] + 5))
    width = round(args.height * (die[0] + 10) / (die[1] + 10))
    view.save_image_with_options(args.png, width, args.height, 0, 1, 0, db.DBox(-5, -5, die[0] + 5, die[1] + 5), False)
    print(f"congestion_picture: {drawn} gcells at {BANDS[0][0]:.0%} or more of their tracks")
    print(f"congestion_picture: wrote {args.png} ({width} x {args.height} px)")


if __name__ == "__main__":
    main()
