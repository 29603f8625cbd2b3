#!/usr/bin/env python3
"""Holds every net outside a change list as special wiring for the router, and splices the routed nets back."""
import argparse
import os
import re
import sys
import tempfile
import time
from collections import Counter
from pathlib import Path

WIRING = {"ROUTED", "FIXED", "COVER"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SPECIAL_ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "FIXEDBUMP", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "PROPERTY"}


class Unreadable(Exception):
    pass


def read_lef(paths):
    # default widths of the routing layers, and the layers of each via
    widths, routing, vias = {}, [], {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M) and name not in widths:
                width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
                if not width:
                    raise Unreadable(f"{path}: routing layer {name} has no WIDTH")
                widths[name] = round(float(width.group(1)) * 1000)
                routing.append(name)
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            vias[name] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
    if not widths:
        raise Unreadable(f"no routing layers in {' '.join(paths)}")
    return widths, routing, vias


def read_names(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip() and not line.lstrip().startswith("#")]
    repeated = sorted(name for name, count in Counter(names).items() if count > 1)
    if repeated:
        raise Unreadable(f"{path}: listed more than once: {' '.join(repeated)}")
    if not names:
        raise Unreadable(f"{path}: no nets listed")
    return names


def sections(path):
    # (section, lines of one statement); statements of NETS and SPECIALNETS are whole entries
    section = ""
    entry = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if entry:
                entry.append(line)
                if stripped.endswith(";"):
                    yield section, entry
                    entry = []
                continue
            if section in ("NETS", "SPECIALNETS") and stripped.startswith("- "):
                entry = [line]
                if stripped.endswith(";"):
                    yield section, entry
                    entry = []
                continue
            words = stripped.split()
            if words and words[0] in ("NETS", "SPECIALNETS", "NONDEFAULTRULES", "VIAS") and not section:
                section = words[0]
            elif section and stripped == f"END {section}":
                yield section, [line]
                section = ""
                continue
            elif section in ("NETS", "SPECIALNETS") and stripped and not stripped.startswith("#"):
                raise Unreadable(f"{path}:{number}: unexpected line in {section}: '{stripped[:80]}'")
            yield section, [line]
    if entry or section:
        raise Unreadable(f"{path}: ends inside {section}")


def entry_name(lines):
    return lines[0].split()[1]


def read_rules(lines):
    # NONDEFAULTRULES: rule -> layer -> width
    rules = {}
    rule = None
    for words in (line.split() for line in lines):
        if words[:1] == ["-"]:
            rule = rules.setdefault(words[1], {})
        elif words[:2] == ["+", "LAYER"] and rule is not None:
            rule[words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


def def_vias(lines):
    vias = {}
    for line in lines:
        words = line.split()
        if words[:1] != ["-"]:
            continue
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
        vias[words[1]] = set(layers.groups()) if layers else set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", line))
    return vias


def split_net(tokens):
    # name, connection tokens, attributes as (keyword, tokens)
    if tokens[0] != "-" or tokens[-1] != ";":
        raise Unreadable(f"cannot read the entry '{' '.join(tokens[:6])}'")
    name = tokens[1]
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        index = tokens.index(")", index) + 1
    connections = tokens[2:index]
    attributes = []
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise Unreadable(f"net {name}: unexpected '{tokens[index]}'")
        end = index + 1
        # SHAPE, STYLE and MASK belong to the special wire that they follow
        while tokens[end] != ";" and (tokens[end] != "+" or tokens[end + 1] in ("SHAPE", "STYLE", "MASK")):
            end += 1
        attributes.append((tokens[index + 1], tokens[index + 2:end]))
        index = end
    return name, connections, attributes


def pin_set(connections):
    pins = []
    index = 0
    while index < len(connections):
        close = connections.index(")", index)
        pins.append(" ".join(connections[index + 1:close]))
        index = close + 1
    return Counter(pins)


def same_pins(written, expected):
    # The router writes a special net's connection as ( * PIN ) when every instance with that pin is on the net.
    expected = Counter(expected)
    for pin, count in written.items():
        if pin.startswith("* "):
            matching = [each for each in expected if each.split(" ", 1)[1:] == [pin[2:]]]
            if not matching:
                return False
            for each in matching:
                del expected[each]
        elif expected[pin] != count:
            return False
        else:
            del expected[pin]
    return not +expected


class Technology:
    def __init__(self, widths, routing, vias, rules):
        self.widths = widths
        self.routing = routing
        self.vias = vias
        self.rules = rules

    def other_layer(self, name, via, layer):
        layers = [each for each in self.vias.get(via, ()) if each in self.widths]
        if via not in self.vias:
            raise Unreadable(f"net {name}: via {via} is defined neither in the LEF nor in the DEF")
        if layer not in layers or len(layers) != 2:
            raise Unreadable(f"net {name}: via {via} does not join {layer} to one other metal")
        return layers[0] if layers[1] == layer else layers[1]


def point(tokens, index, last, name):
    # ( x y [ext] ) with '*' for the last coordinate; returns x, y, ext or None, next index
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise Unreadable(f"net {name}: cannot read the point '( {' '.join(values)} )'")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return x, y, extension, close + 1


def regular_shapes(name, attributes, technology):
    # the shapes of a regular net's wiring: ("wire", layer, width, start, end) with start and end as (x, y, ext),
    # ("via", layer, via, x, y) and ("rect", layer, x1, y1, x2, y2)
    rule = None
    for keyword, tokens in attributes:
        if keyword == "NONDEFAULTRULE":
            if tokens[0] not in technology.rules:
                raise Unreadable(f"net {name}: rule {tokens[0]} is not in the DEF's NONDEFAULTRULES")
            rule = technology.rules[tokens[0]]
    shapes = []
    for keyword, tokens in attributes:
        if keyword in ("NONDEFAULTRULE", "USE"):
            continue
        if keyword not in WIRING:
            raise Unreadable(f"net {name}: cannot hold the attribute '+ {keyword}'")
        index = 0
        while index < len(tokens):
            layer = tokens[index]
            if layer not in technology.widths:
                raise Unreadable(f"net {name}: '{layer}' is no routing layer")
            index += 1
            width = rule.get(layer, technology.widths[layer]) if rule else technology.widths[layer]
            if tokens[index] == "TAPER":
                width = technology.widths[layer]
                index += 1
            elif tokens[index] == "TAPERRULE":
                width = technology.rules[tokens[index + 1]].get(layer, technology.widths[layer])
                index += 2
            if tokens[index] != "(":
                raise Unreadable(f"net {name}: cannot read '{tokens[index]}' after {layer}")
            x, y, extension, index = point(tokens, index, None, name)
            last = (x, y, extension)
            while index < len(tokens) and tokens[index] != "NEW":
                word = tokens[index]
                if word == "(":
                    x, y, extension, index = point(tokens, index, last, name)
                    if (x, y) == last[:2]:
                        raise Unreadable(f"net {name}: zero-length wire at ( {x} {y} )")
                    if x != last[0] and y != last[1]:
                        raise Unreadable(f"net {name}: diagonal wire to ( {x} {y} )")
                    shapes.append(("wire", layer, width, last, (x, y, extension)))
                    last = (x, y, extension)
                elif word == "VIRTUAL":
                    x, y, extension, index = point(tokens, index + 1, last, name)
                    last = (x, y, extension)
                elif word == "RECT":
                    close = tokens.index(")", index)
                    dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
                    shapes.append(("rect", layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                    index = close + 1
                elif word in technology.vias:
                    shapes.append(("via", layer, word, last[0], last[1]))
                    layer = technology.other_layer(name, word, layer)
                    width = rule.get(layer, technology.widths[layer]) if rule else technology.widths[layer]
                    index += 1
                    if index < len(tokens) and tokens[index] in ORIENTATIONS:
                        raise Unreadable(f"net {name}: rotated via {word} cannot be held")
                else:
                    raise Unreadable(f"net {name}: cannot hold '{word}' in its wiring")
            index += 1
    return shapes


def wire_box(layer, width, start, end, default):
    # the rectangle of one wire, as the DEF reader of the router draws it
    if width % 2:
        raise Unreadable(f"odd width {width} on {layer}")
    half = width // 2
    first = start[2] if start[2] is not None else default
    second = end[2] if end[2] is not None else default
    if start[1] == end[1]:
        low, high = sorted([(start[0], first), (end[0], second)])
        return ("box", layer, low[0] - low[1], start[1] - half, high[0] + high[1], start[1] + half)
    low, high = sorted([(start[1], first), (end[1], second)])
    return ("box", layer, start[0] - half, low[0] - low[1], start[0] + half, high[0] + high[1])


def patch_rects(layer, x1, y1, x2, y2):
    # The router's DEF reader refuses a special rectangle whose sides are both odd, so such a patch is held as two
    # rectangles, each one unit shorter, that overlap to cover it exactly.
    x1, x2 = sorted((x1, x2))
    y1, y2 = sorted((y1, y2))
    if (x2 - x1) % 2 == 0 or (y2 - y1) % 2 == 0:
        return [(x1, y1, x2, y2)]
    if x2 - x1 > 1:
        return [(x1, y1, x2 - 1, y2), (x1 + 1, y1, x2, y2)]
    if y2 - y1 > 1:
        return [(x1, y1, x2, y2 - 1), (x1, y1 + 1, x2, y2)]
    raise Unreadable(f"a patch of one unit on {layer} at ( {x1} {y1} ) cannot be held")


def shape_boxes(shapes):
    boxes = Counter()
    for shape in shapes:
        if shape[0] == "wire":
            boxes[wire_box(shape[1], shape[2], shape[3], shape[4], shape[2] // 2)] += 1
        elif shape[0] == "rect":
            for rect in patch_rects(*shape[1:]):
                boxes[("box", shape[1], *rect)] += 1
        else:
            boxes[("via", shape[2], shape[3], shape[4])] += 1
    return boxes


def special_boxes(name, attributes, technology):
    # the shapes of special wiring; a wire has no extension unless its points give one
    boxes = Counter()
    for keyword, tokens in attributes:
        if keyword in SPECIAL_ATTRIBUTES:
            continue
        if keyword == "RECT":
            layer = tokens[0]
            x1, y1, x2, y2 = int(tokens[2]), int(tokens[3]), int(tokens[6]), int(tokens[7])
            boxes[("box", layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))] += 1
            continue
        if keyword == "SHIELD":
            tokens = tokens[1:]
        elif keyword not in WIRING:
            raise Unreadable(f"special net {name}: cannot read the attribute '+ {keyword}'")
        index = 0
        while index < len(tokens):
            layer, width = tokens[index], int(tokens[index + 1])
            index += 2
            while tokens[index] == "+":
                if tokens[index + 1] not in ("SHAPE", "STYLE"):
                    raise Unreadable(f"special net {name}: cannot read '+ {tokens[index + 1]}'")
                index += 3
            x, y, extension, index = point(tokens, index, None, name)
            last = (x, y, extension)
            while index < len(tokens) and tokens[index] != "NEW":
                word = tokens[index]
                if word == "(":
                    x, y, extension, index = point(tokens, index, last, name)
                    if (x, y) == last[:2]:
                        raise Unreadable(f"special net {name}: zero-length wire at ( {x} {y} )")
                    boxes[wire_box(layer, width, (last[0], last[1], last[2] or 0), (x, y, extension or 0), 0)] += 1
                    last = (x, y, extension)
                elif word in technology.vias:
                    index += 1
                    if index < len(tokens) and tokens[index] in ORIENTATIONS:
                        raise Unreadable(f"special net {name}: cannot read the rotated via {word}")
                    if index < len(tokens) and tokens[index] == "DO":
                        columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                        step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                        index += 7
                    else:
                        columns, rows, step_x, step_y = 1, 1, 0, 0
                    for column in range(columns):
                        for row in range(rows):
                            boxes[("via", word, last[0] + column * step_x, last[1] + row * step_y)] += 1
                    layer = technology.other_layer(name, word, layer)
                else:
                    raise Unreadable(f"special net {name}: cannot read '{word}' in its wiring")
            index += 1
    return boxes


def special_entry(name, connections, attributes, shapes):
    # a held net written as special wiring, one statement a shape
    head = " ".join(["    -", name, *connections])
    uses = [f"+ USE {tokens[0]}" for keyword, tokens in attributes if keyword == "USE"]
    lines = [" ".join([head, *uses]) + "\n"]
    statements = []
    patches = []
    for shape in shapes:
        if shape[0] == "wire":
            _, layer, width, start, end = shape
            default = width // 2
            first = start[2] if start[2] is not None else default
            second = end[2] if end[2] is not None else default
            statements.append(f"{layer} {width} ( {start[0]} {start[1]} {first} ) ( {end[0]} {end[1]} {second} )")
        elif shape[0] == "via":
            _, layer, via, x, y = shape
            statements.append(f"{layer} 0 ( {x} {y} ) {via}")
        else:
            for x1, y1, x2, y2 in patch_rects(*shape[1:]):
                patches.append(f"+ RECT {shape[1]} ( {x1} {y1} ) ( {x2} {y2} )")
    for number, statement in enumerate(statements):
        lines.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {statement}\n")
    lines.extend(f"      {patch}\n" for patch in patches)
    lines.append("    ;\n")
    return lines


def technology_of(path, lefs):
    widths, routing, vias = read_lef(lefs)
    rules = {}
    for section, lines in sections(path):
        if section == "NONDEFAULTRULES":
            rules.update(read_rules(lines))
        elif section == "VIAS":
            vias.update(def_vias(lines))
        elif section in ("SPECIALNETS", "NETS"):
            break
    return Technology(widths, routing, vias, rules)


def hold(args):
    listed = read_names(args.nets)
    technology = technology_of(args.design, args.lef)
    wanted = set(listed)
    found = set()
    held = 0
    shapes = Counter()
    directory = Path(args.output).resolve().parent
    keep_out = {}
    for item in args.clock_keep_out or []:
        layer, distance = item.split("=")
        keep_out[layer] = round(float(distance) * 1000)
    blockages = []

    # held nets as special wiring, into a temporary file
    with tempfile.TemporaryFile("w+", dir=directory) as special:
        for section, lines in sections(args.design):
            if section != "NETS" or not lines[0].lstrip().startswith("- "):
                continue
            tokens = "".join(lines).split()
            name, connections, attributes = split_net(tokens)
            if name in wanted:
                found.add(name)
                continue
            net_shapes = regular_shapes(name, attributes, technology)
            if ["CLOCK"] in [words for keyword, words in attributes if keyword == "USE"]:
                for shape in net_shapes:
                    if shape[0] == "wire" and shape[1] in keep_out:
                        box = wire_box(*shape[1:], shape[2] // 2)
                        margin = keep_out[shape[1]]
                        blockages.append((shape[1], box[2] - margin, box[3] - margin, box[4] + margin, box[5] + margin))
            for shape in net_shapes:
                shapes[shape[0]] += 1
            special.writelines(special_entry(name, connections, attributes, net_shapes))
            held += 1
        missing = [name for name in listed if name not in found]
        if missing:
            raise Unreadable(f"listed nets not in {args.design}: {' '.join(missing)}")

        # the scratch DEF, with the clock keep-outs among its blockages
        keep_out_lines = [f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;\n"
                          for layer, x1, y1, x2, y2 in blockages]
        blocked = False
        special.seek(0)
        with open(args.output, "w") as out:
            for section, lines in sections(args.design):
                first = lines[0].split()
                if not section and first[:1] == ["BLOCKAGES"] and blockages:
                    out.write(f"BLOCKAGES {int(first[1]) + len(blockages)} ;\n")
                    blocked = True
                elif not section and first == ["END", "BLOCKAGES"] and blockages:
                    out.writelines(keep_out_lines)
                    out.writelines(lines)
                elif section == "SPECIALNETS" and first[:1] == ["SPECIALNETS"]:
                    if blockages and not blocked:
                        out.write(f"BLOCKAGES {len(blockages)} ;\n")
                        out.writelines(keep_out_lines)
                        out.write("END BLOCKAGES\n")
                    out.write(f"SPECIALNETS {int(first[1]) + held} ;\n")
                elif section == "SPECIALNETS" and first == ["END", "SPECIALNETS"]:
                    for line in special:
                        out.write(line)
                    out.writelines(lines)
                elif section == "NETS" and first[:1] == ["NETS"]:
                    out.write(f"NETS {len(listed)} ;\n")
                elif section == "NETS" and first[:1] == ["-"]:
                    if entry_name(lines) not in wanted:
                        continue
                    tokens = "".join(lines).split()
                    name, connections, attributes = split_net(tokens)
                    kept = [f"+ {keyword} {' '.join(words)}" for keyword, words in attributes
                            if keyword not in WIRING]
                    out.write(" ".join(["    -", name, *connections, *kept, ";"]) + "\n")
                else:
                    out.writelines(lines)
    print(f"change route def: held {held} nets as special wiring ({shapes['wire']} wires, {shapes['via']} vias, "
          f"{shapes['rect']} patches), {len(listed)} nets left to route, {len(blockages)} clock keep-outs, "
          f"in {args.output}")


def splice(args):
    listed = read_names(args.nets)
    wanted = set(listed)
    technology = technology_of(args.design, args.lef)
    routed_technology = technology_of(args.routed, args.lef)
    faults = []

    # the routed scratch DEF
    routed_nets = {}
    routed_special = {}
    for section, lines in sections(args.routed):
        if section not in ("NETS", "SPECIALNETS") or not lines[0].lstrip().startswith("- "):
            continue
        tokens = "".join(lines).split()
        name, connections, attributes = split_net(tokens)
        if section == "NETS":
            routed_nets[name] = (lines, connections, attributes)
        else:
            routed_special[name] = (pin_set(connections), special_boxes(name, attributes, routed_technology),
                                    [tokens[0] for keyword, tokens in attributes if keyword == "USE"])
    for name in listed:
        if name not in routed_nets:
            faults.append(f"listed net {name} is not among the routed DEF's nets")
            continue
        lines, connections, attributes = routed_nets[name]
        # a net left with its driver alone, such as a tie whose loads all moved, needs no wiring
        if not regular_shapes(name, attributes, routed_technology) and len(pin_set(connections)) > 1:
            faults.append(f"listed net {name} has no wiring in the routed DEF")
        for shape in regular_shapes(name, attributes, routed_technology):
            if shape[0] == "via" and shape[2] not in technology.vias:
                faults.append(f"listed net {name} uses via {shape[2]}, which the patched DEF does not define")
    for name in sorted(set(routed_nets) - wanted):
        faults.append(f"net {name} is routed as a regular net but is not listed")

    # held nets and the supply against the patched DEF
    held = supply = 0
    for section, lines in sections(args.design):
        if section not in ("NETS", "SPECIALNETS") or not lines[0].lstrip().startswith("- "):
            continue
        tokens = "".join(lines).split()
        name, connections, attributes = split_net(tokens)
        if section == "NETS" and name in wanted:
            if name in routed_nets and pin_set(routed_nets[name][1]) != pin_set(connections):
                faults.append(f"listed net {name} has other connections in the routed DEF")
            continue
        if name not in routed_special:
            faults.append(f"held net {name} is missing from the routed DEF's special nets")
            continue
        pins, boxes, uses = routed_special.pop(name)
        if section == "NETS":
            expected = shape_boxes(regular_shapes(name, attributes, technology))
        else:
            expected = special_boxes(name, attributes, technology)
        if not same_pins(pins, pin_set(connections)):
            faults.append(f"held net {name} has other connections in the routed DEF")
        if uses != [tokens[0] for keyword, tokens in attributes if keyword == "USE"]:
            faults.append(f"held net {name} has another USE in the routed DEF")
        if boxes != expected:
            lost, gained = expected - boxes, boxes - expected
            example = next(iter(lost or gained))
            faults.append(f"held net {name} moved in the routed DEF: {sum(lost.values())} shapes lost, "
                          f"{sum(gained.values())} gained, such as {'lost' if lost else 'gained'} {example}")
        if section == "NETS":
            held += 1
        else:
            supply += 1
    for name in routed_special:
        faults.append(f"special net {name} of the routed DEF is not in the patched DEF")

    if faults:
        for fault in faults[:20]:
            print(f"FAIL {fault}")
        if len(faults) > 20:
            print(f"FAIL ... and {len(faults) - 20} more")
        raise Unreadable(f"{len(faults)} faults, nothing written")

    # the patched DEF, with the routed entries of the listed nets
    replaced = 0
    partial = args.output + ".partial"
    with open(partial, "w") as out:
        for section, lines in sections(args.design):
            if section == "NETS" and lines[0].lstrip().startswith("- ") and entry_name(lines) in wanted:
                out.writelines(routed_nets[entry_name(lines)][0])
                replaced += 1
            else:
                out.writelines(lines)
    os.replace(partial, args.output)
    print(f"change route def: {replaced} routed nets spliced into {args.output}; {held} held nets and {supply} "
          f"special nets unchanged in the routed DEF")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("hold", "splice"):
        sub = commands.add_parser(command)
        sub.add_argument("--def", dest="design", required=True, help="the patched DEF with the changed nets unrouted")
        sub.add_argument("--nets", required=True, help="the change list, one DEF net name a line")
        sub.add_argument("--lef", action="append", help="technology LEF (default: $TECH_LEF)")
        sub.add_argument("-o", dest="output", required=True)
        if command == "splice":
            sub.add_argument("--routed", required=True, help="the routed scratch DEF")
        else:
            sub.add_argument("--clock-keep-out", action="append", metavar="LAYER=UM",
                             help="a routing blockage this far beside the clock wires on a layer")
    args = parser.parse_args()
    if not args.lef:
        if not os.environ.get("TECH_LEF"):
            parser.error("no --lef given and TECH_LEF is not set")
        args.lef = [os.environ["TECH_LEF"]]
    began = time.time()
    try:
        hold(args) if args.command == "hold" else splice(args)
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"change route def: {args.command} failed: {error}")
        return 1
    print(f"change route def: {args.command} took {time.time() - began:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
