"""Feed points of the sign-off configuration, one 'NET LAYER X Y' line each."""
import sys
import tomllib


def read(path, points):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.get("include", [])
    for included in [includes] if isinstance(includes, str) else includes:
        read(included, points)
    for net, sources in config.get("power", {}).get("sources", {}).items():
        for layer, x, y in sources:
            points.append((net, layer, float(x), float(y)))


points = []
read(sys.argv[1], points)
if not points:
    sys.exit(f"no [power] sources in {sys.argv[1]} or its includes")
for net, layer, x, y in points:
    print(f"{net} {layer} {x:.3f} {y:.3f}")
