#!/usr/bin/env python3
"""Route a change's nets around wires that stay: hold the others as special nets, then splice the new routes back."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="hold: write a copy of a DEF in which every net but the changed ones is "
                                 "a special net with its wires as special wiring, so that the router takes them "
                                 "as fixed shapes. splice: copy the routing of the changed nets from the routed "
                                 "copy into the DEF whose other wires never left the database.")
parser.add_argument("mode", choices=["hold", "splice", "free"])
parser.add_argument("--def", dest="def_file", help="DEF of the change, its changed nets unrouted (hold, splice)")
parser.add_argument("--nets", required=True, help="changed nets, one a line")
parser.add_argument("--lef", help="technology LEF, for the layers' widths and the vias' layers (hold)")
parser.add_argument("--routed", help="routed copy from the router (splice)")
parser.add_argument("--free", help="held nets that the router may route again, one a line (read by hold and splice, "
                    "extended by free)")
parser.add_argument("--drc", help="the router's violation report (free)")
parser.add_argument("--output", help="DEF to write (hold, splice)")
args = parser.parse_args()


def fail(text):
    sys.exit(f"held-wires: {text}")


def read(path):
    with open(path) as file:
        return file.read()


# Cut a DEF section into its entries, each from '- NAME' to its closing ';'
def section(text, name):
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not start or not end:
        fail(f"no {name} section")
    body = text[start.end():end.start()]
    entries = re.findall(r"^\s*- \S+.*?;\s*$", body, re.M | re.S)
    if len(entries) != int(start.group(1)):
        fail(f"{name} counts {start.group(1)} entries and holds {len(entries)}")
    return start, end, entries


def entry_name(entry):
    return entry.split()[1]


changed = set(read(args.nets).split())
freed = set(read(args.free).split()) if args.free else set()


# Layer widths and via layers from the technology LEF and the DEF's own vias
def layer_widths(lef):
    widths = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", lef, re.M | re.S):
        if re.search(r"TYPE ROUTING", body):
            width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
            if not width:
                fail(f"routing layer {name} has no WIDTH")
            widths[name] = float(width.group(1))
    return widths


def via_layers(lef, text, widths):
    layers = {}
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", lef, re.M | re.S):
        layers[name] = [layer for layer in re.findall(r"^\s*LAYER (\S+) ;", body, re.M) if layer in widths]
    vias = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    for name, rule in re.findall(r"^\s*- (\S+)(.*?);", vias.group(1) if vias else "", re.M | re.S):
        found = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", rule)
        if found:
            layers[name] = [found.group(1), found.group(2)]
    return layers


# Write the wiring of a regular net as special wiring
# Each wire gets its layer's width and the half-width extension that regular wiring has at its ends; a
# via ends the path and the next one starts on the via's other layer; a patch becomes a RECT.
def special_wiring(name, routing, widths, vias, units):
    tokens = re.findall(r"\(|\)|[^\s()]+", routing)
    paths, rects = [], []
    index = 0
    layer = None
    points = []
    x = y = None

    def flush():
        if layer and points and (len(points) > 1 or points[-1][2]):
            width = round(widths[layer] * units)
            if len(points) > 1:
                text = " ".join(f"( {px} {py} {width // 2} )" for px, py, _ in points)
            else:
                text = f"( {points[0][0]} {points[0][1]} )"
            via = points[-1][2]
            paths.append(f"{layer} {width} {text}" + (f" {via}" if via else ""))

    while index < len(tokens):
        token = tokens[index]
        if token in ("+", "NEW"):
            if token == "+" and tokens[index + 1] != "ROUTED":
                fail(f"net {name}: unexpected + {tokens[index + 1]}")
            flush()
            points = []
            index += 2 if token == "+" else 1
            layer = tokens[index]
            if layer not in widths:
                fail(f"net {name}: unknown layer {layer}")
            index += 1
            if tokens[index] == "TAPER":
                index += 1
            elif tokens[index] == "TAPERRULE":
                index += 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) != 2:
                fail(f"net {name}: point with an extension or mask: {' '.join(values)}")
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            points.append([x, y, None])
            index = close + 1
            continue
        if token == "RECT":
            close = tokens.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
            rects.append(f"+ RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
            index = close + 1
            continue
        if token in vias:
            if not points:
                fail(f"net {name}: via {token} without a point")
            points[-1][2] = token
            flush()
            other = [candidate for candidate in vias[token] if candidate != layer]
            if len(other) != 1:
                fail(f"net {name}: via {token} does not join {layer} to one other layer")
            layer = other[0]
            points = [[x, y, None]]
            index += 1
            continue
        fail(f"net {name}: unexpected {token}")
    flush()
    lines = [f"+ ROUTED {paths[0]}"] + [f"NEW {path}" for path in paths[1:]] if paths else []
    return lines + rects


if args.mode != "free" and not args.def_file:
    fail(f"{args.mode} needs --def")
if args.mode == "hold":
    if not args.lef:
        fail("hold needs --lef")
    text = read(args.def_file)
    lef = read(args.lef)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    widths = layer_widths(lef)
    vias = via_layers(lef, text, widths)
    start, end, entries = section(text, "NETS")
    kept, held = [], []
    missing = set(changed)
    for entry in entries:
        name = entry_name(entry)
        missing.discard(name)
        if name in changed:
            if "+ ROUTED" in entry:
                fail(f"changed net {name} still has wires")
            kept.append(entry)
            continue
        if name in freed:
            kept.append(entry.rstrip().rstrip(";").partition("+ ROUTED")[0].rstrip() + " ;")
            continue
        head, _, routing = entry.rstrip().rstrip(";").partition("+ ROUTED")
        head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head).rstrip()
        wiring = special_wiring(name, "+ ROUTED" + routing, widths, vias, units) if routing else []
        held.append("\n".join([head] + [f"      {line}" for line in wiring]) + " ;")
    if missing:
        fail(f"changed nets not in the DEF: {' '.join(sorted(missing))}")
    special_start, special_end, specials = section(text, "SPECIALNETS")
    output = (text[:special_start.start()] + f"SPECIALNETS {len(specials) + len(held)} ;\n" +
              text[special_start.end():special_end.start()].rstrip("\n") + "\n" + "\n".join(held) + "\n" +
              text[special_end.start():start.start()] + f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\n" +
              text[end.start():])
    with open(args.output, "w") as file:
        file.write(output)
    print(f"held-wires: {len(held)} nets held as special wiring, {len(kept)} left to route ({len(freed)} of them freed)")
elif args.mode == "free":
    if not args.drc or not args.free:
        fail("free needs --drc and --free")
    blocking = set()
    for line in read(args.drc).splitlines():
        if line.strip().startswith("srcs:"):
            blocking |= {source[4:] for source in line.split()[1:] if source.startswith("net:")}
    new = sorted(blocking - changed - freed)
    if not new:
        fail("the violations name no held net to free")
    with open(args.free, "a") as file:
        file.write("".join(f"{name}\n" for name in new))
    print(f"held-wires: freed {' '.join(new)}")
else:
    if not args.routed:
        fail("splice needs --routed")
    routes = {}
    for entry in section(read(args.routed), "NETS")[2]:
        name = entry_name(entry)
        _, found, routing = entry.rstrip().rstrip(";").partition("+ ROUTED")
        routes[name] = found + routing.rstrip() if found else ""
    text = read(args.def_file)
    start, end, entries = section(text, "NETS")
    spliced = []
    count = 0
    for entry in entries:
        name = entry_name(entry)
        if name in changed or name in freed:
            if name not in routes:
                fail(f"net {name} is not in the routed copy")
            if name in changed and "+ ROUTED" in entry:
                fail(f"changed net {name} already has wires")
            entry = entry.rstrip().rstrip(";").partition("+ ROUTED")[0].rstrip() + " ;"
            if routes[name]:
                entry = entry.rstrip().rstrip(";").rstrip() + "\n      " + routes[name] + " ;"
                count += 1
        spliced.append(entry)
    with open(args.output, "w") as file:
        file.write(text[:start.end()] + "\n".join(spliced) + "\n" + text[end.start():])
    print(f"held-wires: routes of {count} nets spliced, {len(freed)} of them freed")
