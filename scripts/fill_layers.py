#!/usr/bin/env python3
"""Write a copy of the platform's KLayout technology whose layer map puts metal fill on the kit's fill layers."""

import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lyt", required=True, type=Path, help="the platform's .lyt")
    parser.add_argument("--fill", required=True, type=Path, help="the platform's fill rules (fill.json)")
    parser.add_argument("--out", required=True, type=Path, help="the copy to write")
    args = parser.parse_args()

    text = args.lyt.read_text()
    layers = json.loads(args.fill.read_text())["layers"]

    suffix = re.search(r"<special-fills-suffix-string>(.*?)</special-fills-suffix-string>", text)
    datatype = re.search(r"<special-fills-datatype-string>(\d+)</special-fills-datatype-string>", text)
    if not suffix or not datatype:
        sys.exit(f"fill_layers: {args.lyt} sets no fill suffix or datatype")

    # The DEF reader names fill shapes LAYER.FILL and, finding no such name in the map, gives
    # them new layer numbers, so the GDS would carry them on layers that no deck reads.
    entries = []
    for name, rule in sorted(layers.items()):
        key = f"{name}{suffix.group(1)}"
        if f"'{key} :" in text:
            sys.exit(f"fill_layers: {args.lyt} already maps {key}")
        entries.append(f"'{key} : {rule['layer']}/{datatype.group(1)}'")
    if not entries:
        sys.exit(f"fill_layers: {args.fill} names no layer")

    lefdef = re.search(r"<lefdef>.*?</lefdef>", text, re.S)
    if not lefdef:
        sys.exit(f"fill_layers: {args.lyt} has no LEF/DEF reader options")
    block, count = re.subn(r"<layer-map>layer_map\((.*?)\)</layer-map>",
                           lambda match: f"<layer-map>layer_map({match.group(1)};{';'.join(entries)})</layer-map>",
                           lefdef.group(0), count=1, flags=re.S)
    if count != 1 or "'met1" not in block:
        sys.exit(f"fill_layers: the LEF/DEF layer map of {args.lyt} has no metal layers")
    mapped = text[:lefdef.start()] + block + text[lefdef.end():]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(mapped)
    print("\n".join(entry.strip("'") for entry in entries))


if __name__ == "__main__":
    main()
