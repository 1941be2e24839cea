# ----------------------------------------------------------------------
# check_layers.py: no geometry above M7 in LEF or GDS
# ----------------------------------------------------------------------

import argparse
import gzip
import os
import re
import sys

import klayout.db as db

REMOVED = ["V7", "M8", "V8", "M9", "V9", "Pad"]
LAYER_PROPERTIES = "$FLOW_HOME/platforms/asap7/KLayout/asap7.lyp"


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def check_lef(path):
    """Each line that defines or draws on a removed layer."""
    found = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.split("#", 1)[0]
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match and match[1] in REMOVED:
            found.append(f"{path}:{number}: {line.strip()}")
    return found


def gds_numbers():
    """GDS layer numbers of the removed layers, from the kit's layer properties."""
    text = read_text(os.path.expandvars(LAYER_PROPERTIES))
    numbers = {}
    for layer, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)", text):
        if name in REMOVED:
            numbers[int(layer)] = name
    missing = [name for name in ["V7", "M8", "V8", "M9"] if name not in numbers.values()]
    if missing:
        sys.exit(f"check_layers: {LAYER_PROPERTIES} gives no GDS layer for {', '.join(missing)}")
    return numbers


def check_gds(path):
    """Each removed layer that holds a shape anywhere in the hierarchy, with its count."""
    numbers = gds_numbers()
    layout = db.Layout()
    layout.read(path)
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if count:
            found.append(f"{path}: {count} shapes on {numbers[info.layer]} ({info.layer}/{info.datatype})")
    return found


def main():
    parser = argparse.ArgumentParser(description="Fails if a LEF or GDS file holds a layer above M7.")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    found = []
    for path in arguments.files:
        if not os.path.isfile(path):
            sys.exit(f"check_layers: {path} does not exist")
        name = path.removesuffix(".gz").lower()
        if name.endswith(".lef"):
            found += check_lef(path)
        elif name.endswith((".gds", ".gds2", ".oas")):
            found += check_gds(path)
        else:
            sys.exit(f"check_layers: {path} is neither LEF nor GDS")

    for line in found:
        print(line)
    checked = ", ".join(REMOVED)
    if found:
        print(f"check_layers: FAIL, {len(found)} findings on {checked}")
        return 1
    print(f"check_layers: PASS, nothing on {checked} in {len(arguments.files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
