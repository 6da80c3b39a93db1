# usage: python3 scripts/route_markers.py build/flow/route_drc.rpt [tile_um]
import collections
import re
import sys

report = sys.argv[1]
tile = float(sys.argv[2]) if len(sys.argv) > 2 else 20.0

markers = []
kind = None
sources = ""
for line in open(report):
    found = re.match(r"violation type: (\S+)", line)
    if found:
        kind = found.group(1)
        continue
    found = re.match(r"\s*srcs: (.*)", line)
    if found:
        sources = found.group(1)
        continue
    found = re.match(r"\s*bbox = \(([\d.-]+), ([\d.-]+)\) - \(([\d.-]+), ([\d.-]+)\) on Layer (\S+)", line)
    if found:
        x0, y0, x1, y1 = (float(v) for v in found.groups()[:4])
        markers.append((kind, found.group(5), (x0 + x1) / 2, (y0 + y1) / 2, sources))
        continue
    if line.strip():
        sys.exit(f"route_markers: unparsed line: {line.rstrip()}")
if not markers:
    sys.exit("route_markers: no markers read")

print(f"{len(markers)} markers in {report}")

# by type and layer
by_kind = collections.Counter((kind, layer) for kind, layer, *_ in markers)
for (kind, layer), count in by_kind.most_common(12):
    print(f"  {kind:28s} {layer:4s} {count:7d}")

# what the markers touch
touches = collections.Counter()
for *_, sources in markers:
    for source in sources.split():
        touches[source.split(":")[0]] += 1
print("sources: " + ", ".join(f"{name} {count}" for name, count in touches.most_common()))

# map of markers per tile, north at the top
columns = int(max(x for _, _, x, _, _ in markers) // tile) + 1
rows = int(max(y for _, _, _, y, _ in markers) // tile) + 1
counts = collections.Counter((int(x // tile), int(y // tile)) for _, _, x, y, _ in markers)
print(f"markers per {tile:g} um tile, west to east, north row first")
for row in reversed(range(rows)):
    print(f"{row * tile:6.0f} " + " ".join(f"{counts[(column, row)]:5d}" for column in range(columns)))
