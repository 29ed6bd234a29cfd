import glob
import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)

entry = design
for key in sys.argv[2].split("."):
    entry = entry[key]

seen = []
for pattern in entry:
    for path in sorted(glob.glob(pattern)) or [pattern]:
        if path not in seen:
            seen.append(path)
print(" ".join(seen))
