# ----------------------------------------------------------------------
# check_start.py: ECO start layout against its release record
# ----------------------------------------------------------------------

import hashlib
import os
import re
import sys

# A row of the record's checksum table: ``design``  file  sha256
ROW = re.compile(r"^``(?P<design>[^`]+)``\s+(?P<file>\S+)\s+(?P<sha>[0-9a-f]{64})\s*$")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_start.py LAYOUT RECORD DESIGN")
    layout, record, design = sys.argv[1:]
    name = os.path.basename(layout)

    recorded = set()
    with open(record) as handle:
        for line in handle:
            match = ROW.match(line.strip())
            if match and match["design"] == design and match["file"] == name:
                recorded.add(match["sha"])
    if not recorded:
        print(f"start FAIL: {record} has no checksum of {name} for {design}")
        return 1
    if len(recorded) > 1:
        print(f"start FAIL: {record} gives {len(recorded)} checksums of {name} for {design}")
        return 1

    expected = recorded.pop()
    found = sha256(layout)
    if found != expected:
        print(f"start FAIL: {layout} has sha256 {found}, and {record} gives {expected} for {design}")
        return 1
    print(f"start PASS: {layout} has sha256 {found}, as {record} gives for {design}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
