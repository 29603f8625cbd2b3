#!/usr/bin/env python3
"""Compares a patched DEF with the DEF it was made from: only the nets of the change list may differ."""
import argparse
import re
import sys
import time
from collections import Counter

UNNAMED = {"BLOCKAGES", "FILLS", "SLOTS"}
LIST_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
                 "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES", "PROPERTYDEFINITIONS"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SUMMARY = ("DIEAREA", "ROW", "TRACKS", "VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
SHOWN = 12


class Unreadable(Exception):
    pass


def lines_to_statements(path):
    # a statement ends on a line ending in ';', and section headers and END lines stand alone
    parts = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not parts:
                stripped = line.strip()
                if not stripped or stripped[0] == "#":
                    continue
                if stripped.startswith("END ") or stripped == "PROPERTYDEFINITIONS":
                    yield number, stripped
                    continue
                start = number
            parts.append(line)
            if ";" not in line:
                continue
            stripped = line.rstrip()
            if not stripped.endswith(";") or stripped.count(";") != 1:
                raise Unreadable(f"{path}:{number}: cannot split statements at '{stripped[:80]}'")
            yield start, " ".join("".join(parts).split())
            parts = []
    if parts:
        raise Unreadable(f"{path}:{start}: statement without ';' at the end of the file")


def statements(path):
    # (section, key, text) with whitespace normalised; the top level is section ""
    section = ""
    ordinals = Counter()
    for number, text in lines_to_statements(path):
        words = text.split(" ", 2)
        if section:
            if text == f"END {section}":
                yield section, "END", text
                section = ""
            elif text.startswith("END "):
                raise Unreadable(f"{path}:{number}: '{text}' inside {section}")
            elif words[0] == "-" and section not in UNNAMED:
                yield section, words[1], text
            else:
                ordinals[section] += 1
                yield section, f"#{ordinals[section]}", text
        elif words[0] in LIST_SECTIONS:
            section = words[0]
            yield section, "", text
        elif words[0] == "ROW":
            yield "ROW", words[1], text
        elif text == "END DESIGN":
            yield "", "END DESIGN", text
        else:
            ordinals[words[0]] += 1
            yield words[0], f"#{ordinals[words[0]]}", text
    if section:
        raise Unreadable(f"{path}: section {section} has no END")


def read_technology(paths):
    routing, cuts, order, vias = set(), set(), [], {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
            if kind and kind.group(1) in ("ROUTING", "CUT") and name not in order:
                order.append(name)
                (routing if kind.group(1) == "ROUTING" else cuts).add(name)
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            vias[name] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
    return routing, cuts, order, vias


def def_vias(texts):
    vias = {}
    for text in texts:
        name = text.split(" ", 2)[1]
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        vias[name] = set(layers.groups()) if layers else set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text))
    return vias


def connections(text):
    words = text.split(" ")
    found = []
    index = 2
    while index < len(words) and words[index] not in ("+", ";"):
        if words[index] != "(":
            raise Unreadable(f"net {words[1]}: unexpected '{words[index]}' among the connections")
        close = words.index(")", index)
        found.append(" ".join(words[index + 1:close]))
        index = close + 1
    return found


def wiring(text, technology):
    # length in DEF units per layer, and every layer drawn (wires, rects, all layers of each via)
    routing, cuts, order, vias = technology
    words = text.split(" ")
    name = words[1]
    length = Counter()
    layers = set()
    layer = point = None
    joined = False
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and words[index + 1] in WIRING:
            layer, point, joined = words[index + 2], None, True
            index += 3
            continue
        if word == "NEW" and layer:
            layer, point, joined = words[index + 1], None, True
            index += 2
            continue
        if word in ("+", ";"):
            layer = None
            index += 1
            continue
        if layer is None:
            index += 1
            continue
        if layer not in routing:
            raise Unreadable(f"net {name}: wire on '{layer}', which is no routing layer of the LEF")
        if word == "(":
            x, y = words[index + 1], words[index + 2]
            close = words.index(")", index)
            if point is None and "*" in (x, y):
                raise Unreadable(f"net {name}: '*' without a point before it on {layer}")
            x = point[0] if x == "*" else int(x)
            y = point[1] if y == "*" else int(y)
            if point is not None and joined:
                length[layer] += abs(x - point[0]) + abs(y - point[1])
            layers.add(layer)
            point, joined = (x, y), True
            index = close + 1
        elif word == "VIRTUAL":
            joined = False
            index += 1
        elif word == "RECT":
            layers.add(layer)
            index = words.index(")", index) + 1
        elif word in ("TAPER", "MASK", "STYLE", "TAPERRULE"):
            index += 1 if word == "TAPER" else 2
        elif word in ORIENTATIONS:
            index += 1
        elif word in vias:
            metals = sorted(vias[word] & routing, key=order.index)
            layers |= vias[word]
            others = [metal for metal in metals if metal != layer]
            if len(metals) != 2 or len(others) != 1:
                raise Unreadable(f"net {name}: via {word} on {layer} joins {metals}")
            layer = others[0]
            index += 1
        else:
            raise Unreadable(f"net {name}: cannot read '{word}' in its wiring")
    return length, layers


def difference(old, new, words=14):
    # connections apart, then the wire statements removed and added
    notes = []
    if old.startswith("- ") and " ( " in old.split(" + ", 1)[0]:
        before, after = connections(old), connections(new)
        notes += [f"connection ( {pin} ) removed" for pin in before if pin not in after]
        notes += [f"connection ( {pin} ) added" for pin in after if pin not in before]
        if not notes and before != after:
            notes.append("connections reordered")
    old_pieces = Counter(re.split(r" (?=NEW |\+ )", old)[1:])
    new_pieces = Counter(re.split(r" (?=NEW |\+ )", new)[1:])
    removed, added = old_pieces - new_pieces, new_pieces - old_pieces
    if not notes and not removed and not added:
        return "the same statements in another order"

    def shorten(piece):
        split = piece.split(" ")
        return " ".join(split[:words]) + (" ..." if len(split) > words else "")

    notes += [f"removed '{shorten(piece)}'" for piece in list(removed)[:2]]
    notes += [f"added '{shorten(piece)}'" for piece in list(added)[:2]]
    more = sum(removed.values()) - min(len(removed), 2) + sum(added.values()) - min(len(added), 2)
    return ", ".join(notes) + (f" and {more} more wire statements" if more > 0 else "")


def component_difference(old, new):
    pattern = re.compile(r"- (\S+) (\S+)(?: \+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?)?")
    before, after = pattern.match(old), pattern.match(new)
    if not before or not after:
        return f"'{old}' became '{new}'"
    notes = []
    if before.group(2) != after.group(2):
        notes.append(f"master {before.group(2)} -> {after.group(2)}")
    if before.group(3) != after.group(3):
        notes.append(f"status {before.group(3)} -> {after.group(3)}")
    if before.group(4, 5) != after.group(4, 5):
        notes.append(f"origin ( {before.group(4)} {before.group(5)} ) -> ( {after.group(4)} {after.group(5)} )")
    if before.group(6) != after.group(6):
        notes.append(f"orientation {before.group(6)} -> {after.group(6)}")
    return ", ".join(notes) or f"'{old}' became '{new}'"


def microns(units, scale):
    return f"{units / scale:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the DEF that the change starts from")
    parser.add_argument("--patched", required=True, help="the DEF with the change spliced in")
    parser.add_argument("--nets", required=True, help="the change list, one DEF net name a line")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, for layers and vias")
    parser.add_argument("--forbid-layer", action="append", default=[], help="a layer that no changed net may use")
    parser.add_argument("--allow-unchanged", action="store_true", help="let a listed net be unchanged")
    args = parser.parse_args()
    began = time.time()

    try:
        with open(args.nets) as handle:
            listed = [line.strip() for line in handle if line.strip() and not line.lstrip().startswith("#")]
        technology = read_technology(args.lef)
    except OSError as error:
        sys.exit(f"def compare: cannot read {error.filename}: {error.strerror}")
    duplicates = sorted(name for name, count in Counter(listed).items() if count > 1)
    if duplicates:
        sys.exit(f"def compare: listed more than once in {args.nets}: {' '.join(duplicates)}")
    routing, cuts, order, vias = technology
    if not routing or not cuts:
        sys.exit(f"def compare: no routing or cut layers in {' '.join(args.lef)}")
    unknown = [layer for layer in args.forbid_layer if layer not in routing | cuts]
    if unknown:
        sys.exit(f"def compare: forbidden layer {' '.join(unknown)} is not a layer of the LEF")
    listed_set = set(listed)

    faults = {}
    net_counts = None
    compared = Counter()
    changed = {}

    def fault(section, message):
        faults.setdefault(section, []).append(message)

    try:
        start = {}
        for section, key, text in statements(args.start):
            if (section, key) in start:
                raise Unreadable(f"{args.start}: {section} {key} appears twice")
            start[(section, key)] = text
        if ("NETS", "") not in start:
            raise Unreadable(f"{args.start}: no NETS section")
        vias.update(def_vias(text for (section, key), text in start.items() if section == "VIAS" and text[0] == "-"))
        units = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", start.get(("UNITS", "#1"), ""))
        if not units:
            raise Unreadable(f"{args.start}: no UNITS DISTANCE MICRONS")
        scale = int(units.group(1))

        seen = set()
        for section, key, text in statements(args.patched):
            if (section, key) in seen:
                raise Unreadable(f"{args.patched}: {section} {key} appears twice")
            seen.add((section, key))
            old = start.pop((section, key), None)
            label = f"{section} {key}".strip() if key and key[0] != "#" else section or key
            if old is None and section == "NETS" and key in listed_set:
                changed[key] = (f"- {key} ;", text)
                continue
            if old is None:
                fault(section or key, f"{label}: added")
                continue
            if section == "NETS" and key == "" and old != text:
                net_counts = (old, text)
                continue
            if key not in ("", "END", "END DESIGN"):
                compared[section] += 1
            if section == "NETS" and key in listed_set:
                if old == text:
                    changed[key] = None
                else:
                    changed[key] = (old, text)
            elif old != text:
                if section == "COMPONENTS":
                    fault(section, f"component {key} moved: {component_difference(old, text)}")
                elif section == "NETS":
                    use = re.search(r"\+ USE (\S+)", old)
                    kind = f"{use.group(1).lower()} net" if use else "net"
                    fault(section, f"{kind} {key} moved, and it is not in the change list: {difference(old, text)}")
                elif section in ("SPECIALNETS", "PINS"):
                    fault(section, f"{label} differs: {difference(old, text)}")
                else:
                    fault(section or key, f"{label} differs: '{old[:100]}' became '{text[:100]}'")
        for section, key in start:
            label = f"{section} {key}".strip() if key and key[0] != "#" else section or key
            fault(section or key, f"{label}: removed")
        # the count of nets grows by the new nets of the change alone
        if net_counts:
            new_nets = sum(1 for key, value in changed.items() if value and value[0] == f"- {key} ;")
            before, after = (int(re.search(r"\d+", text).group()) for text in net_counts)
            if after - before != new_nets:
                fault("NETS", f"the net count went from {before} to {after}, with {new_nets} new nets listed")

        for name in listed:
            if name not in changed:
                fault("change list", f"listed net {name} is in neither DEF's NETS, or not in both")
            elif changed[name] is None and not args.allow_unchanged:
                fault("change list", f"listed net {name} did not change, so the list may be stale")

        report = []
        for name in listed:
            if not changed.get(name):
                continue
            old, new = changed[name]
            before, after = connections(old), connections(new)
            old_length, old_layers = wiring(old, technology)
            new_length, new_layers = wiring(new, technology)
            report.append((name, before, after, old_length, new_length, old_layers, new_layers))
            forbidden = sorted(set(args.forbid_layer) & new_layers, key=order.index)
            if forbidden:
                fault("change list", f"changed net {name} uses the forbidden layer {' '.join(forbidden)}")
    except Unreadable as error:
        sys.exit(f"def compare: {error}")
    except OSError as error:
        sys.exit(f"def compare: cannot read {error.filename}: {error.strerror}")

    # summary
    counts = ", ".join(f"{compared.pop(section, 0)} {section.lower()}" for section in SUMMARY)
    print(f"def compare: {args.patched} against {args.start}")
    print(f"compared: {counts}, {sum(compared.values())} other statements")
    print(f"change list: {len(listed)} nets, {sum(1 for value in changed.values() if value)} changed")
    for name, before, after, old_length, new_length, old_layers, new_layers in report:
        added = [pin for pin in after if pin not in before]
        removed = [pin for pin in before if pin not in after]
        print(f"  net {name}")
        print(f"    connections {len(before)} -> {len(after)}"
              + "".join(f", removed ( {pin} )" for pin in removed) + "".join(f", added ( {pin} )" for pin in added))
        print(f"    old: " + ", ".join(f"( {pin} )" for pin in before))
        print(f"    new: " + ", ".join(f"( {pin} )" for pin in after))
        metals = sorted(set(old_length) | set(new_length), key=order.index)
        print("    length um: " + ", ".join(
            f"{metal} {microns(old_length[metal], scale)} -> {microns(new_length[metal], scale)}" for metal in metals)
            + f", total {microns(sum(old_length.values()), scale)} -> {microns(sum(new_length.values()), scale)}")
        print(f"    layers: {' '.join(sorted(new_layers, key=order.index))}"
              f" (before: {' '.join(sorted(old_layers, key=order.index))})")
    for section, messages in faults.items():
        for message in messages[:SHOWN]:
            print(f"FAIL {message}")
        if len(messages) > SHOWN:
            print(f"FAIL ... and {len(messages) - SHOWN} more in {section}")
    total = sum(len(messages) for messages in faults.values())
    print(f"def compare: {'FAIL, %d faults' % total if total else 'pass'} in {time.time() - began:.0f} s")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
