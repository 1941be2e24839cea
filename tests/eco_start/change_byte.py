# ----------------------------------------------------------------------
# change_byte.py: copy of a layout with one byte changed
# ----------------------------------------------------------------------

import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: change_byte.py LAYOUT COPY")
    with open(sys.argv[1], "rb") as handle:
        data = bytearray(handle.read())
    if not data:
        sys.exit(f"change_byte: {sys.argv[1]} is empty")

    # The lowest bit of the middle byte, which keeps a digit a digit
    middle = len(data) // 2
    data[middle] ^= 1
    with open(sys.argv[2], "wb") as handle:
        handle.write(data)
    print(f"change_byte: byte {middle} of {len(data)} changed in {sys.argv[2]}")


if __name__ == "__main__":
    main()
