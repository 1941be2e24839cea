# ----------------------------------------------------------------------
# splice_def.py: new wire pieces of the scratch route into the ECO DEF
# ----------------------------------------------------------------------

# Nets routed whole take the scratch routing in place of their own. Nets
# that keep their wires lose the stub vias listed by the ECO stage and gain
# the scratch pieces. Every other net is copied as it stands.

import argparse
import re
import sys

NET_ENTRY = re.compile(r"(\n\s*- (\S+) )(.*?)(;)", re.S)


def nets_section(text, path):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"splice_def: {path} has no NETS section")
    return start, end


def split_entry(body):
    """Connections and properties, and the routing elements."""
    index = body.find("+ ROUTED")
    if index < 0:
        return body, []
    head = body[:index]
    routing = body[index + len("+ ROUTED"):]
    if re.search(r"\n\s*\+ (?!ROUTED)", routing):
        sys.exit("splice_def: a property follows the routing of a net")
    elements = [element.strip() for element in re.split(r"\n\s*NEW ", routing)]
    return head, [element for element in elements if element]


def join_entry(head, elements):
    if not elements:
        return head.rstrip() + "\n      "
    lines = ["+ ROUTED " + elements[0]] + ["NEW " + element for element in elements[1:]]
    return head.rstrip() + "\n      " + "\n      ".join(lines) + " "


def read_entries(path):
    text = open(path).read()
    start, end = nets_section(text, path)
    entries = {}
    for match in NET_ENTRY.finditer(text, start, end):
        entries[match.group(2).replace("\\", "")] = match
    return text, start, end, entries


def via_element(element):
    """(layer, x, y, via) of an element that is a via alone."""
    match = re.fullmatch(r"(\w+) \( (-?\d+) (-?\d+) \) (\w+)", element)
    if match and not match.group(4) == "RECT":
        return match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
    return None


def segment(element):
    """(layer, x0, y0, x1, y1) of a plain two-point wire, else None."""
    match = re.fullmatch(r"(\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", element)
    if not match:
        return None
    x0, y0 = int(match.group(2)), int(match.group(3))
    x1 = x0 if match.group(4) == "*" else int(match.group(4))
    y1 = y0 if match.group(5) == "*" else int(match.group(5))
    return match.group(1), min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def covered(piece, old_segments):
    """A new wire that lies on the centre line of an old one of its layer."""
    layer, x0, y0, x1, y1 = piece
    for old_layer, ox0, oy0, ox1, oy1 in old_segments:
        if old_layer != layer:
            continue
        if x0 == x1 == ox0 == ox1 and oy0 <= y0 and y1 <= oy1:
            return True
        if y0 == y1 == oy0 == oy1 and ox0 <= x0 and x1 <= ox1:
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True, help="DEF with the new netlist and the old wires")
    parser.add_argument("--scratch", required=True, help="DEF of the scratch route")
    parser.add_argument("--nets", required=True, help="list of touched nets and how each is routed")
    parser.add_argument("--stubs", required=True, help="stub shapes dropped in the scratch route")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kinds = {}
    for line in open(args.nets):
        kind, name = line.split()
        kinds[name] = kind

    stubs = {}
    for line in open(args.stubs):
        fields = line.split()
        if fields[1] != "via":
            sys.exit(f"splice_def: stub of {fields[0]} is a {fields[1]}, which only a via may be here")
        stubs.setdefault(fields[0], []).append((fields[2], int(fields[3]), int(fields[4])))

    text, start, end, entries = read_entries(args.edited)
    scratch_text, _, _, scratch = read_entries(args.scratch)

    replaced = {}
    overlaps = {}
    for name, kind in kinds.items():
        if name not in entries:
            sys.exit(f"splice_def: {name} is not in {args.edited}")
        head, elements = split_entry(entries[name].group(3))
        new_elements = []
        if name in scratch:
            new_elements = split_entry(scratch[name].group(3))[1]
        if kind == "routed":
            elements = new_elements
        else:
            for via_name, x, y in stubs.get(name, []):
                hits = [i for i, element in enumerate(elements)
                        if (via := via_element(element)) and via[1:3] == (x, y) and via[3] == via_name]
                if len(hits) != 1:
                    sys.exit(f"splice_def: {len(hits)} vias {via_name} at ({x} {y}) in {name}")
                del elements[hits[0]]
            # New pieces that only lie on the old wire at its joint add
            # nothing but overlapping metal
            old_segments = [piece for piece in map(segment, elements) if piece]
            kept = [element for element in new_elements
                    if not ((piece := segment(element)) and covered(piece, old_segments))]
            overlaps[name] = len(new_elements) - len(kept)
            elements = elements + kept
        if not elements and len(re.findall(r"\( \S+ \S+ \)", head)) > 1:
            sys.exit(f"splice_def: {name} has no wire after the splice")
        replaced[name] = join_entry(head, elements)

    out = []
    position = 0
    for match in NET_ENTRY.finditer(text, start, end):
        name = match.group(2).replace("\\", "")
        if name in replaced:
            out.append(text[position:match.start(3)])
            out.append(replaced[name])
            position = match.end(3)
    out.append(text[position:])
    open(args.out, "w").write("".join(out))
    pieces = sum(len(split_entry(scratch[name].group(3))[1]) for name in kinds if name in scratch)
    print(f"splice_def: {len(replaced)} nets spliced, {pieces} new wire pieces, "
          f"{sum(len(v) for v in stubs.values())} stub vias removed, "
          f"{sum(overlaps.values())} pieces on old wires left out; wrote {args.out}")


if __name__ == "__main__":
    main()
