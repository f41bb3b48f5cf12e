"""Map of the static drop of VDD and VSS from the IR check's pin voltages, as a PNG."""

import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

SUPPLY = {"VDD": 0.7, "VSS": 0.0}
SCALE = 2.0  # pixels per micron
GAP = 20
TOP = 56
BOTTOM = 70


def read_voltages(path, supply):
    xs, ys, drops, names = [], [], [], []
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(abs(float(row["Voltage"]) - supply) * 1e3)
            names.append(row["Instance"])
    if not drops:
        sys.exit(f"ir map: no pin voltages in {path}")
    return np.array(xs), np.array(ys), np.array(drops), names


def read_macros(path):
    die = None
    macros = []
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            if row["name"] == "die":
                die = box
            else:
                macros.append((row["name"], box))
    if die is None:
        sys.exit(f"ir map: no die outline in {path}")
    return die, macros


def colour(values, full):
    # Blue through green and yellow to red at the limit, magenta above it
    t = np.clip(values / full, 0.0, 1.0)
    stops = np.array([[0.05, 0.05, 0.45], [0.0, 0.55, 0.9], [0.1, 0.8, 0.3], [0.95, 0.9, 0.1], [0.9, 0.1, 0.05]])
    position = t * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    rgb = stops[low] * (1 - weight) + stops[low + 1] * weight
    rgb[values > full] = [0.9, 0.1, 0.9]
    return (rgb * 255).astype(np.uint8)


def panel(die, macros, voltages, full):
    xs, ys, drops, names = voltages
    width = int(np.ceil((die[2] - die[0]) * SCALE))
    height = int(np.ceil((die[3] - die[1]) * SCALE))
    peak = np.full((height, width), -1.0)
    column = ((xs - die[0]) * SCALE).astype(int).clip(0, width - 1)
    row = (height - 1 - ((ys - die[1]) * SCALE).astype(int)).clip(0, height - 1)
    np.maximum.at(peak, (row, column), drops)

    # Pin rows are 0.54 um apart, so the pixel rows between them take their neighbours' drop
    for _ in range(2):
        holes = peak < 0
        padded = np.pad(peak, 1, constant_values=-1.0)
        nearby = np.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        peak[holes] = nearby[holes]

    image = np.full((height, width, 3), 40, dtype=np.uint8)
    covered = peak >= 0
    image[covered] = colour(peak[covered], full)

    # Macros take the drop of their joined supply pins
    drop_of = dict(zip(names, drops))
    for name, (x0, y0, x1, y1) in macros:
        left, right = int((x0 - die[0]) * SCALE), int((x1 - die[0]) * SCALE)
        upper, lower = height - int((y1 - die[1]) * SCALE), height - int((y0 - die[1]) * SCALE)
        if name in drop_of:
            image[upper:lower, left:right] = colour(np.array([drop_of[name]]), full)[0]
        image[upper:lower, [left, right - 1]] = 255
        image[[upper, lower - 1], left:right] = 255

    worst = int(np.argmax(drops))
    cx, cy = column[worst], row[worst]
    for step in range(-6, 7):
        for dx, dy in ((step, 0), (0, step)):
            if 0 <= cy + dy < height and 0 <= cx + dx < width:
                image[cy + dy, cx + dx] = 255
    return image, (drops[worst], names[worst], xs[worst], ys[worst])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="output folder of the IR check")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--power-scale", type=float, default=1.25)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    die, macros = read_macros(args.folder / "macros.csv")
    # Full colour at the drop that reaches the limit at the scaled power
    full = args.limit_pct / 100.0 * SUPPLY["VDD"] / args.power_scale * 1e3
    panels, worst = [], {}
    for net in ("VDD", "VSS"):
        image, worst[net] = panel(die, macros, read_voltages(args.folder / f"{net}.voltage.csv", SUPPLY[net]), full)
        panels.append(image)

    height, width = panels[0].shape[:2]
    canvas = np.full((TOP + height + BOTTOM, 2 * width + 3 * GAP, 3), 255, dtype=np.uint8)
    for index, image in enumerate(panels):
        left = GAP + index * (width + GAP)
        canvas[TOP:TOP + height, left:left + width] = image
    bar_top = TOP + height + 30
    bar = colour(np.linspace(0, full * 1.1, 2 * width + GAP)[None, :].repeat(14, axis=0), full)
    canvas[bar_top:bar_top + 14, GAP:GAP + bar.shape[1]] = bar

    power = ""
    report = args.folder / "report.txt"
    if report.exists():
        match = re.search(r"^Power ([0-9.]+) mW", report.read_text(), re.MULTILINE)
        if match:
            power = f", {match.group(1)} mW"
    ppm = args.out.with_suffix(".ppm")
    with open(ppm, "wb") as file:
        file.write(b"P6 %d %d 255\n" % (canvas.shape[1], canvas.shape[0]))
        file.write(canvas.tobytes())

    text = [(GAP, 20, f"Static drop, mode {args.mode}{power}; colour full at {full:.1f} mV, "
             f"{args.limit_pct:g}% at {args.power_scale:g} times, magenta above")]
    for index, net in enumerate(("VDD", "VSS")):
        drop, name, x, y = worst[net]
        percent = 100.0 * args.power_scale * drop / 1e3 / SUPPLY["VDD"]
        text.append((GAP + index * (width + GAP), 44, f"{net} {drop:.2f} mV ({percent:.2f}%)"))
        text.append((GAP + index * (width + GAP), TOP + height + 20, f"{name} ({x:.1f}, {y:.1f})"[:58]))
    text.append((GAP, bar_top + 32, "0 mV"))
    text.append((GAP + int(bar.shape[1] / 1.1) - 30, bar_top + 32, f"{full:.1f} mV"))
    command = ["convert", str(ppm), "-font", "DejaVu-Sans", "-pointsize", "12", "-fill", "black"]
    for x, y, line in text:
        command += ["-annotate", f"+{x}+{y}", line]
    command.append(str(args.out))
    subprocess.run(command, check=True)
    ppm.unlink()
    print(f"ir map: wrote {args.out}")


if __name__ == "__main__":
    main()
