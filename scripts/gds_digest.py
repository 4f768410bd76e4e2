#!/usr/bin/env python3
"""Digest of a GDS file without its time stamps (BGNLIB and BGNSTR dates), so that two writes of
the same layout compare equal. With --layers, one digest for each layer and datatype of the
boundary, path and box elements, so that a metal-only change shows which layers moved."""
import argparse
import hashlib
import struct
import sys

BGNLIB, BGNSTR, BOUNDARY, PATH, BOX, LAYER, DATATYPE, BOXTYPE, ENDEL = 0x01, 0x05, 0x08, 0x09, 0x2D, 0x0D, 0x0E, 0x2E, 0x11


def records(path):
    data = open(path, "rb").read()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            if length == 0:
                break
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        yield kind, data[position:position + length]
        position += length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="+")
    parser.add_argument("--layers", action="store_true")
    args = parser.parse_args()
    digests = []
    for path in args.gds:
        whole = hashlib.sha256()
        layers = {}
        element, layer, datatype = None, None, None
        for kind, record in records(path):
            if kind in (BGNLIB, BGNSTR):
                record = record[:4]
            whole.update(record)
            if kind in (BOUNDARY, PATH, BOX):
                element, layer, datatype = [record], None, None
            elif element is not None:
                element.append(record)
                if kind == LAYER:
                    layer = struct.unpack(">h", record[4:6])[0]
                elif kind in (DATATYPE, BOXTYPE):
                    datatype = struct.unpack(">h", record[4:6])[0]
                elif kind == ENDEL:
                    key = (layer, datatype)
                    layers.setdefault(key, hashlib.sha256()).update(b"".join(element))
                    element = None
        digests.append(whole.hexdigest())
        print(f"{whole.hexdigest()[:16]}  {path}")
        if args.layers:
            for (layer, datatype), digest in sorted(layers.items(), key=lambda item: (item[0][0] or 0, item[0][1] or 0)):
                print(f"  {layer}/{datatype}  {digest.hexdigest()[:16]}")
    if len(set(digests)) > 1:
        print("GDS DIGESTS DIFFER")
        return 1
    print("GDS DIGESTS EQUAL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
