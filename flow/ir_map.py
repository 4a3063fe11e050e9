# ============================================================================
# ir_map.py : top voltage map by layer, block load at two attachments
# ============================================================================
# Usage: ir_map.py REPORTS
#
# Each net is solved twice with ngspice from the netlists of flow/ir_map.tcl.
# First each block draws at its terminal node, which the analysis ties to
# the middle of every supply pin. Then it draws evenly from all nodes of its
# pins, as its own grid would. Standard cells draw nothing here, since
# write_pg_spice gives no sinks.
import collections
import os
import re
import subprocess
import sys

reports = sys.argv[1]


def parse_node(name):
    kind, layer, x, y = name.split("_")
    return kind.lower(), layer.upper(), int(x) / 1000, int(y) / 1000


def block_at(blocks, x, y, margin=0.0):
    for name, (x0, y0, x1, y1, _) in blocks.items():
        if x0 + margin <= x <= x1 - margin and y0 + margin <= y <= y1 - margin:
            return name
    return None


def read_raw(path):
    lines = open(path).read().split("\n")
    start = lines.index("Variables:") + 1
    stop = lines.index("Values:")
    names = [line.split()[1] for line in lines[start:stop]]
    values = [float(line.split()[-1]) for line in lines[stop + 1:] if line.split()]
    voltages = {}
    for name, value in zip(names, values):
        match = re.match(r"v\((.*)\)", name)
        if match:
            voltages[match.group(1).lower()] = value
    return voltages


# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------
blocks = {}
for line in open(os.path.join(reports, "ir_blocks.txt")):
    name, *numbers = line.split()
    if name == "supply":
        supply = float(numbers[0])
    elif name == "limit":
        limit_pct = float(numbers[0])
    else:
        blocks[name] = tuple(float(number) for number in numbers)

strip_top = min(block[1] for block in blocks.values())
out = open(os.path.join(reports, "ir_map.txt"), "w")


spread_worst = {}


def say(text=""):
    print(text)
    out.write(text + "\n")


for net in ("VDD", "VSS"):
    target = supply if net == "VDD" else 0.0
    netlist = os.path.join(reports, f"ir_grid_{net}.sp")

    # ------------------------------------------------------------------------
    # Network
    # ------------------------------------------------------------------------
    resistors = []
    bumps = set()
    terminals = collections.defaultdict(set)
    for line in open(netlist):
        if not line.startswith("R"):
            continue
        _, first, second, value = line.split()
        resistors.append((first, second, float(value[2:])))
        for one, other in ((first, second), (second, first)):
            if one.startswith("BPinNode"):
                bumps.add(one)
            if one.startswith("ITermNode"):
                terminals[one].add(other)

    # Each block's terminal node, and the layer and nodes of its pins
    anchors = {}
    pin_nodes = collections.defaultdict(list)
    for terminal, linked in terminals.items():
        _, _, x, y = parse_node(terminal)
        name = block_at(blocks, x, y)
        if name is not None and len(linked) > 1:
            anchors[name] = terminal
    pin_layers = {name: parse_node(next(iter(terminals[anchor])))[1] for name, anchor in anchors.items()}
    seen = set()
    for first, second, _ in resistors:
        for node in (first, second):
            if node in seen or not node.startswith("Node_"):
                continue
            seen.add(node)
            _, layer, x, y = parse_node(node)
            name = block_at(blocks, x, y, margin=0.3)
            if name is not None and pin_layers.get(name) == layer:
                pin_nodes[name].append(node)
    missing = sorted(set(blocks) - set(anchors))
    if missing:
        sys.exit(f"ir_map: no terminal node for {', '.join(missing)}")

    # ------------------------------------------------------------------------
    # Solves
    # ------------------------------------------------------------------------
    # A sink draws from the VDD grid and returns into the VSS grid.
    results = {}
    for mode in ("terminal", "spread"):
        deck = os.path.join(reports, f"ir_map_{net}_{mode}.cir")
        raw = deck.replace(".cir", ".raw")
        with open(deck, "w") as handle:
            handle.write(f"* {net} grid, block load at {mode}\n")
            for index, (first, second, value) in enumerate(resistors):
                handle.write(f"R{index} {first} {second} {value:.6e}\n")
            for index, bump in enumerate(sorted(bumps)):
                handle.write(f"VB{index} {bump} 0 {target}\n")
            count = 0
            for name, anchor in sorted(anchors.items()):
                amps = blocks[name][4] / 1e3 / supply
                sinks = [anchor] if mode == "terminal" else pin_nodes[name]
                for node in sinks:
                    ends = f"{node} 0" if net == "VDD" else f"0 {node}"
                    handle.write(f"IS{count} {ends} {amps / len(sinks):.6e}\n")
                    count += 1
            handle.write(f".options klu\n.control\nset filetype=ascii\nop\nwrite {raw}\n.endc\n.end\n")
        subprocess.run(["ngspice", "-b", deck], check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        results[mode] = read_raw(raw)

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    places = {}
    for node in seen:
        kind, layer, x, y = parse_node(node)
        places[node.lower()] = (kind, layer, x, y, block_at(blocks, x, y))
    layers = sorted({place[1] for place in places.values()}, key=lambda layer: int(layer[1:]))
    for mode, voltages in results.items():
        drop = {node: abs(value - target) * 1e3 for node, value in voltages.items()}
        worst = collections.defaultdict(lambda: (0.0, 0.0, 0.0))
        for node, (kind, layer, x, y, name) in places.items():
            if kind == "node" and name is not None and drop[node] > worst[name, layer][0]:
                worst[name, layer] = (drop[node], x, y)
        if mode == "spread":
            node_drops = [drop[node] for node, place in places.items() if place[0] == "node"]
            spread_worst[net] = max(node_drops) if node_drops else None
        say(f"{net}, block load at {mode}: worst drop by layer in mV")
        say(f"  {'block':8s} {'anchor':>7s} " + " ".join(f"{layer:>6s}" for layer in layers[-4:]) + "   worst pin node")
        for name in sorted(anchors):
            pin = worst[name, pin_layers[name]]
            say(f"  {name:8s} {drop[anchors[name].lower()]:7.1f} "
                + " ".join(f"{worst[name, layer][0]:6.1f}" for layer in layers[-4:])
                + f"   ({pin[1]:.1f}, {pin[2]:.1f})")
        strip = {}
        for node, (kind, layer, x, y, name) in places.items():
            if kind == "node" and y < strip_top and drop[node] > strip.get(layer, (0.0, 0, 0))[0]:
                strip[layer] = (drop[node], x, y)
        say("  south strip: " + ", ".join(f"{layer} {value:.1f} at ({x:.1f}, {y:.1f})"
                                          for layer, (value, x, y) in sorted(strip.items(), key=lambda item: int(item[0][1:]))))

        # Power by layer over the block load gives each layer's share of
        # the mean block drop, and the shares add up to that mean.
        power = collections.Counter()
        for first, second, value in resistors:
            kind_a, layer_a, xa, ya = parse_node(first)
            kind_b, layer_b, xb, yb = parse_node(second)
            place = "over blocks" if block_at(blocks, (xa + xb) / 2, (ya + yb) / 2) else "elsewhere"
            if kind_a != "node" or kind_b != "node":
                group = "attachments"
            elif layer_a == layer_b:
                group = f"{layer_a} {place}"
            else:
                group = f"{min(layer_a, layer_b)}-{max(layer_a, layer_b)} vias {place}"
            power[group] += (voltages[first.lower()] - voltages[second.lower()]) ** 2 / value
        load = sum(block[4] for block in blocks.values()) / 1e3 / supply
        say(f"  mean block drop {sum(power.values()) / load * 1e3:.1f} mV, of which:")
        for group, watts in sorted(power.items(), key=lambda item: -item[1]):
            if watts / load * 1e3 >= 0.1:
                say(f"    {group:24s} {watts / load * 1e3:6.1f}")
        say()

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# With each block drawing evenly from its pins, every grid node of both nets
# stays within the top's limit.
failed = False
for net in ("VDD", "VSS"):
    worst = spread_worst.get(net)
    if worst is None:
        say(f"ir_map: no grid node of {net} was solved")
        failed = True
        continue
    percent = 100.0 * worst / 1e3 / supply
    verdict = "within" if percent <= limit_pct else "over"
    say(f"ir_map: {net} worst drop {worst:.1f} mV ({percent:.2f}%) with the load spread, {verdict} the limit of {limit_pct}%")
    failed = failed or percent > limit_pct
out.close()
sys.exit(1 if failed else 0)
