# ----------------------------------------------------------------------
# eco_design.py: design description of the patched copy
# ----------------------------------------------------------------------

import json
import sys

COPIED = ("rtl/", "tb/", "tests/", "model/")


def into_copy(path, copy):
    return f"{copy}/{path}" if path.startswith(COPIED) else path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design.py DESIGN_JSON COPY_DIR")
    source, copy = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
        design = json.load(handle)

    design["files"] = [into_copy(path, copy) for path in design["files"]]
    design["inc"] = [into_copy(path, copy) for path in design["inc"]]
    design["model"] = into_copy(design["model"], copy)
    bench = design["bench"]
    bench["files"] = [into_copy(path, copy) for path in bench["files"]]
    bench["inc"] = [into_copy(path, copy) for path in bench["inc"]]

    # The benches open their cases by paths from the project's root, so
    # the data folder stays the checkout's own
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
