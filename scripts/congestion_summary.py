"""Overflow of a global-route congestion report, summed over square tiles."""
import collections
import re
import sys

TILE_UM = 10.0

log, report = sys.argv[1:]
totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$", open(log).read(), re.M)
if not totals:
    sys.exit(f"{log}: no final congestion report")
print(f"total overflow {totals[-1]} ({log})")
if totals[-1] == "0":
    sys.exit(0)
text = open(report).read()
entries = re.findall(r"violation type: (\w+) congestion.*?overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\)",
                     text, re.S)
if text.count("violation type:") != len(entries):
    sys.exit(f"{report}: {text.count('violation type:')} entries, {len(entries)} read")

tiles = collections.Counter()
by_direction = collections.Counter()
for direction, overflow, x, y in entries:
    tile = (int(float(x) // TILE_UM * TILE_UM), int(float(y) // TILE_UM * TILE_UM))
    tiles[tile] += int(overflow)
    by_direction[tile, direction] += int(overflow)

print(f"{len(entries)} congested gcells, overflow {sum(tiles.values())}")
print(f"{'x um':>6} {'y um':>6} {'overflow':>9} {'horizontal':>11} {'vertical':>9}")
for (x, y), overflow in sorted(tiles.items(), key=lambda item: (-item[1], item[0]))[:20]:
    print(f"{x:6d} {y:6d} {overflow:9d} {by_direction[(x, y), 'Horizontal']:11d} "
          f"{by_direction[(x, y), 'Vertical']:9d}")
