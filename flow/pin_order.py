# ============================================================================
# pin_order.py : pin order document from the final DEFs
# ============================================================================
import argparse
import re
import sys
import textwrap

TOP_GROUPS = [
    (r"rx(\d)_(i|q|valid)", "Receiver {0}"),
    (r"frame_sync", "Frame sync"),
    (r"h\w+", "AHB-Lite"),
    (r"m_axis_\w+", "AXI4-Stream"),
    (r"clk|rst_n", "Core clock and reset"),
    (r"scan_en|test_mode|scan_in|scan_out", "Scan and test"),
]

PARTITION_GROUPS = [
    (r"smp_\w+|frm_start", "Samples"),
    (r"cfg_\w+", "Configuration bus"),
    (r"clk|rst_n", "Clock and reset"),
    (r"scan_en|test_mode|scan_in|scan_out", "Scan and test"),
    (r"sts_\w+", "Status"),
    (r"ro_\w+", "Readout"),
]

DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


def fail(message):
    sys.exit(f"pin_order: {message}")


def interface(name, groups):
    base = re.sub(r"\[\d+\]$", "", name)
    for pattern, label in groups:
        match = re.fullmatch(pattern, base)
        if match:
            return label.format(*match.groups())
    fail(f"pin {name} belongs to no interface")


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    units = None
    die = None
    declared = None
    statements = []
    current = None
    with handle:
        for line in handle:
            if declared is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[2:4]
                elif line.startswith("PINS "):
                    declared = int(line.split()[1])
                continue
            if line.startswith("END PINS"):
                break
            text = line.strip()
            if text.startswith("- "):
                current = [text]
                statements.append(current)
            elif current is not None:
                current.append(text)
        else:
            fail(f"{path}: no complete PINS section")
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA ahead of the PINS section")
    if len(statements) != declared:
        fail(f"{path}: PINS declares {declared} pins and holds {len(statements)}")

    signals = []
    supplies = {}
    for statement in statements:
        text = " ".join(statement)
        head = re.match(r"- (\S+) \+ NET \S+", text)
        if not head:
            fail(f"{path}: unparsed pin statement: {text[:80]}")
        name = head.group(1)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if "USE POWER" in text or "USE GROUND" in text:
            layers = supplies.setdefault(name, {})
            for shape in shapes:
                layers[shape[0]] = layers.get(shape[0], 0) + 1
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if len(shapes) != 1 or not direction or not placed:
            fail(f"{path}: pin {name} is not one placed shape with a direction")
        layer, x1, y1, x2, y2 = shapes[0]
        if placed.group(3) != "N":
            fail(f"{path}: pin {name} has orientation {placed.group(3)}")
        x = (int(placed.group(1)) + (int(x1) + int(x2)) / 2) / units
        y = (int(placed.group(2)) + (int(y1) + int(y2)) / 2) / units
        signals.append({
            "name": name,
            "direction": DIRECTIONS[direction.group(1)],
            "layer": layer,
            "x": x,
            "y": y,
            "length": max(abs(int(x2) - int(x1)), abs(int(y2) - int(y1))) / units,
        })
    return {"units": units, "die": [value / units for value in die], "signals": signals, "supplies": supplies}


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def summary(pins, key):
    rows = []
    for pin in pins:
        if rows and rows[-1][0] == pin["interface"]:
            rows[-1][1] += 1
            rows[-1][3] = f"{pin[key]:.3f}"
        else:
            rows.append([pin["interface"], 1, f"{pin[key]:.3f}", f"{pin[key]:.3f}"])
    return rows


def paragraph(text, prefix=""):
    return textwrap.wrap(text, width=76, initial_indent=prefix, subsequent_indent=prefix)


def supply_rows(supplies):
    rows = []
    for name in sorted(supplies):
        layers = supplies[name]
        rows.append([f"``{name}``", ", ".join(f"{layer} ({count})" for layer, count in sorted(layers.items()))])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for run in (args.top_run, args.partition_run):
        if not re.fullmatch(r"R\d+", run):
            fail(f"run {run!r} is not a run number of the run table (R18, for example)")

    top = read_def(args.top_def)
    partition = read_def(args.partition_def)

    # Top pins, all on the south edge
    for pin in top["signals"]:
        if pin["y"] - pin["length"] / 2 > 0.0005:
            fail(f"top pin {pin['name']} is not on the south edge (y {pin['y']:.3f} um)")
        pin["interface"] = interface(pin["name"], TOP_GROUPS)
    top_pins = sorted(top["signals"], key=lambda pin: pin["x"])

    # Partition pins, all on the east edge
    width = partition["die"][0]
    for pin in partition["signals"]:
        if abs(pin["x"] + pin["length"] / 2 - width) > 0.0005:
            fail(f"partition pin {pin['name']} is not on the east edge (x {pin['x']:.3f} um)")
        pin["interface"] = interface(pin["name"], PARTITION_GROUPS)
    partition_pins = sorted(partition["signals"], key=lambda pin: -pin["y"])

    top_width, top_height = top["die"]
    rx_width, rx_height = partition["die"]
    top_rows = [[index, f"``{pin['name']}``", pin["direction"], pin["layer"], f"{pin['x']:.3f}", pin["interface"]]
                for index, pin in enumerate(top_pins, 1)]
    rx_rows = [[index, f"``{pin['name']}``", pin["direction"], pin["layer"], f"{pin['y']:.3f}", pin["interface"]]
               for index, pin in enumerate(partition_pins, 1)]
    top_lengths = sorted({f"{pin['length']:.3f}" for pin in top_pins})
    rx_lengths = sorted({f"{pin['length']:.3f}" for pin in partition_pins})

    lines = [
        ".. " + "=" * 76,
        ".. pin_order.rst : pin order of both levels, from the final DEFs",
        ".. " + "=" * 76,
        "",
        *paragraph(f"Generated by flow/pin_order.py (make pin-order) from the final DEFs of "
                   f"runs {args.top_run} and {args.partition_run}. Do not edit by hand.", ".. "),
        "",
        "=========================",
        "Goshenite-COR pin order",
        "=========================",
        "",
        *paragraph(f"The top, ``goshenite_cor``, has all its signal pins on the south edge, "
                   f"and its partition, ``cor_rx``, on the east edge, which faces the spine. "
                   f"The pins below are read from the final DEF of each level, run "
                   f"{args.top_run} for the top and run {args.partition_run} for the partition. "
                   f"Positions are pin centres in um from the lower left corner of the die, "
                   f"with the level in its own orientation (R0)."),
        "",
        "1. Top",
        "======",
        "",
        *paragraph(f"The die is {top_width:.3f} x {top_height:.3f} um. All {len(top_pins)} "
                   f"signal pins are on the south edge, where each reaches up from y = 0, and "
                   f"alternate between M5 and M7. They are {' and '.join(top_lengths)} um long. "
                   f"The interfaces lie along the edge as given in the following table."),
        "",
        *table(["Interface", "Pins", "First x (um)", "Last x (um)"], summary(top_pins, "x")),
        "",
        *paragraph("The supply pins are given in the following table, with the number of "
                   "shapes on each layer."),
        "",
        *table(["Net", "Layers (shapes)"], supply_rows(top["supplies"])),
        "",
        "1.1 Pins from west to east",
        "--------------------------",
        "",
        "The signal pins are listed from west to east in the following table.",
        "",
        *table(["No.", "Pin", "Dir", "Layer", "x (um)", "Interface"], top_rows),
        "",
        "2. Partition",
        "============",
        "",
        *paragraph(f"The partition is {rx_width:.3f} x {rx_height:.3f} um. All "
                   f"{len(partition_pins)} signal pins are on the east edge, which faces the "
                   f"spine in ``u_rx0`` to ``u_rx3``. The east column of the top (``u_rx4`` to "
                   f"``u_rx7``) is mirrored (MY), so there the same pins face west at the same "
                   f"heights. They alternate between M4 and M6 and are "
                   f"{' and '.join(rx_lengths)} um long. The interfaces lie along the edge as "
                   f"given in the following table."),
        "",
        *table(["Interface", "Pins", "First y (um)", "Last y (um)"], summary(partition_pins, "y")),
        "",
        "The supply pins are given in the following table.",
        "",
        *table(["Net", "Layers (shapes)"], supply_rows(partition["supplies"])),
        "",
        "2.1 Pins from north to south",
        "----------------------------",
        "",
        "The signal pins are listed from north to south in the following table.",
        "",
        *table(["No.", "Pin", "Dir", "Layer", "y (um)", "Interface"], rx_rows),
        "",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"pin_order: {args.out}, {len(top_pins)} top pins ({args.top_run}), "
          f"{len(partition_pins)} partition pins ({args.partition_run})")


if __name__ == "__main__":
    main()
