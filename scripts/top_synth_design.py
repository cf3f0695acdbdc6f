#!/usr/bin/env python3
"""Write the design description that top synthesis reads: the top's RTL without
the files that only vbs_tile needs, since the tile enters as a black box."""
import json
import re
import sys

top_json, tile_json, out_json = sys.argv[1:4]
top = json.load(open(top_json))
tile_files = json.load(open(tile_json))["files"]

def defined(path):
    return set(re.findall(r"^\s*(?:module|package)\s+(\w+)", open(path).read(), re.M))

def words(path):
    return set(re.findall(r"\w+", open(path).read()))

# start from the top's own files, then add back any tile file that they use
keep = [f for f in top["files"] if f not in tile_files]
used = set().union(*(words(f) for f in keep))
changed = True
while changed:
    changed = False
    for path in tile_files:
        if path in keep or "vbs_tile" in defined(path):
            continue
        if defined(path) & used:
            keep.append(path)
            used |= words(path)
            changed = True

top["files"] = [f for f in top["files"] if f in keep]
json.dump(top, open(out_json, "w"), indent=2)
