# ============================================================================
# finish_model.py : input slew limits and clock tree paths of a model
# ============================================================================
# Usage: finish_model.py MODEL LOADS LATENCY LIBERTY...
#
# LOADS holds "port cell pin" for every cell input on an input port's net,
# LATENCY the session's report_clock_latency -include_internal_latency and
# lines "clock NAME PORT". MODEL is rewritten in place.
import re
import sys
import textwrap

model_path, loads_path, latency_path = sys.argv[1:4]
liberty_paths = sys.argv[4:]


def fail(message):
    sys.exit(f"finish_model: {model_path}: {message}")


TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0}

# ----------------------------------------------------------------------------
# Cell pin limits in the kit's Liberty
# ----------------------------------------------------------------------------
limits = {}
for path in liberty_paths:
    text = open(path).read()
    unit = re.search(r"time_unit\s*:\s*\"?(\w+)\"?\s*;", text)
    if not unit or unit.group(1) not in TIME_UNITS:
        fail(f"{path} gives no time unit in ps or ns")
    scale = TIME_UNITS[unit.group(1)]
    default = re.search(r"default_max_transition\s*:\s*([\d.]+)", text)
    default = float(default.group(1)) * scale if default else None
    cell = pin = None
    depth = 0
    cell_depth = pin_depth = -1
    for line in text.splitlines():
        opened = re.match(r"\s*(cell|pin)\s*\(\s*\"?([^\"\s)]+)\"?\s*\)\s*\{", line)
        if opened and opened.group(1) == "cell":
            cell, cell_depth = opened.group(2), depth
        elif opened and cell:
            pin, pin_depth = opened.group(2), depth
            limits.setdefault((cell, pin), default)
        limit = re.match(r"\s*max_transition\s*:\s*([\d.]+)", line)
        if limit and pin:
            limits[(cell, pin)] = float(limit.group(1)) * scale
        depth += line.count("{") - line.count("}")
        if pin and depth <= pin_depth:
            pin = None
        if cell and depth <= cell_depth:
            cell = None

# ----------------------------------------------------------------------------
# Smallest limit on each input's net
# ----------------------------------------------------------------------------
port_limits = {}
for line in open(loads_path):
    words = line.split()
    if len(words) == 1:
        port_limits.setdefault(words[0], None)
        continue
    if len(words) != 3:
        fail(f"{loads_path}: cannot read '{line.strip()}'")
    port, cell, pin = words
    if (cell, pin) not in limits:
        fail(f"{cell}/{pin} is in none of the Liberty files")
    limit = limits[(cell, pin)]
    port_limits.setdefault(port, None)
    if limit is not None and (port_limits[port] is None or limit < port_limits[port]):
        port_limits[port] = limit

text = open(model_path).read()
unset = sorted(port for port, limit in port_limits.items() if limit is None)
for port, limit in port_limits.items():
    if limit is None:
        continue
    pattern = r"(pin\(\"%s\"\)\s*\{\n)((?:[ \t]+(?:direction|clock|capacitance)\s*:[^\n]*\n)+)" % re.escape(port)
    found = re.findall(pattern, text)
    if len(found) != 1:
        fail(f"input {port} is found {len(found)} times")
    indent = re.match(r"[ \t]*", found[0][1]).group(0)
    text = re.sub(pattern, lambda match: f"{match.group(1)}{match.group(2)}{indent}max_transition : {limit:.1f};\n", text)

# ----------------------------------------------------------------------------
# Clock tree paths
# ----------------------------------------------------------------------------
# The writer picks the earliest and latest sink by latency with a macro's
# own tree counted, but writes only the network part. Each value here is
# that whole latency.
latency = {}
ports = {}
clock = edges = None
for line in open(latency_path):
    words = line.split()
    if len(words) == 3 and words[0] == "clock":
        ports[words[1]] = words[2]
    elif len(words) == 2 and words[0] == "Clock":
        clock = words[1]
    elif len(words) == 3 and words[1] == "->":
        edges = (words[0], words[2])
    elif len(words) == 3 and words[2] == "latency" and clock and edges:
        latency[(clock, edges)] = (float(words[0]), float(words[1]))

tree_edges = {
    ("positive_unate", "cell_rise"): ("rise", "rise"),
    ("positive_unate", "cell_fall"): ("fall", "fall"),
    ("negative_unate", "cell_rise"): ("fall", "rise"),
    ("negative_unate", "cell_fall"): ("rise", "fall"),
}
written = []
tree_tables = 0
for clock, port in sorted(ports.items()):
    start = text.find(f"pin(\"{port}\") {{")
    if start < 0:
        fail(f"clock port {port} is not in the model")
    following = re.compile(r"\n    (?:pin|bus)\(").search(text, start + 1)
    end = following.start() if following else len(text)
    block = text[start:end]

    def replace(match):
        group = match.group(0)
        kind = re.search(r"timing_type\s*:\s*(\w+);", group).group(1)
        sense = re.search(r"timing_sense\s*:\s*(\w+);", group)
        if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
            return group
        side = 0 if kind.startswith("min") else 1

        def value(table):
            key = (clock, tree_edges[(sense.group(1) if sense else "positive_unate", table.group(1))])
            if key not in latency:
                fail(f"no {key[1][0]} to {key[1][1]} latency of {clock} for its {kind}")
            written.append(latency[key][side])
            return f"{table.group(1)}(scalar) {{{table.group(2)}values(\"{latency[key][side]:.5f}\")"

        return re.sub(r"(cell_rise|cell_fall)\(scalar\)\s*\{(\s*)values\(\"[-\d.]+\"\)", value, group)

    tree_tables += sum(len(re.findall(r"cell_(?:rise|fall)\(", group))
                       for group in re.findall(r"timing\(\)\s*\{(?:[^{}]|\{[^{}]*\})*\}", block)
                       if re.search(r"timing_type\s*:\s*(?:min|max)_clock_tree_path;", group))
    block = re.sub(r"timing\(\)\s*\{(?:[^{}]|\{[^{}]*\})*\}", replace, block)
    text = text[:start] + block + text[end:]

if tree_tables != len(written):
    fail(f"{len(written)} of {tree_tables} clock tree path tables rewritten")

# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------
limit_values = sorted({limit for limit in port_limits.values() if limit is not None})
tree_note = [
    "Clock tree paths: the earliest and the latest clock arrival at any",
    "register or macro clock pin, with each macro's own tree counted, at this",
    "corner, without derates and with no source latency.",
] if ports else [
    "Clock tree paths: as the writer gives them for an ideal clock.",
]
notes = tree_note + [
    "Input max_transition: the smallest max_transition of the cell pins that",
    "each input's net drives, from the Liberty of this corner"
    + (f" ({', '.join(f'{value:g}' for value in limit_values)} ps)." if limit_values else "."),
]
if unset:
    notes += textwrap.wrap(f"Inputs that drive no cell with a limit: {' '.join(unset)}.", 72)
text = "/*\n" + "".join(f" * {line}\n" for line in notes) + " */\n" + text
open(model_path, "w").write(text)

tree = f"{len(written)} clock tree path values" + (f" ({min(written):.1f} to {max(written):.1f} ps)" if written else "")
print(f"finish_model: {model_path}: max_transition on {len(port_limits) - len(unset)} inputs, {tree}")
