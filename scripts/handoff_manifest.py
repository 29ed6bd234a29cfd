#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re
import subprocess
import sys


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


# what each view is written from, by its name
def sources(level, name):
    database = f"build/{level}/12_final.odb"
    corner = re.search(r"_(slow|typical|fast)\.(lib|sdc)$", name)
    if corner:
        return [database, f"build/{level}/{level}_{corner.group(1)}.spef"]
    return [database]


def kind(name):
    if name.endswith("_power.v"):
        return "netlist, supply pins"
    return {
        ".gds": "layout",
        ".lef": "abstract",
        ".lib": "timing",
        ".v": "netlist",
        ".spef": "parasitics",
        ".sdc": "constraints",
    }[pathlib.Path(name).suffix]


parser = argparse.ArgumentParser()
parser.add_argument("folder", type=pathlib.Path)
options = parser.parse_args()

commit = git("rev-parse", "HEAD").strip()
changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
print(f"commit {commit}")
print(f"tree {'clean' if not changed else f'modified, {len(changed)} paths'}")
for line in changed:
    print(f"  {line}")

views = sorted(path for path in options.folder.rglob("*") if path.is_file() and path.name != "MANIFEST")
if not views:
    sys.exit(f"no views in {options.folder}")
used = {}
rows = []
for path in views:
    level = path.parent.name
    for source in sources(level, path.name):
        used.setdefault(source, None)
    rows.append((str(path.relative_to(options.folder)), kind(path.name), md5(path), " ".join(sources(level, path.name))))

print()
print("sources")
for source in used:
    print(f"  {md5(source)}  {source}")

print()
print("views")
width = max(len(row[0]) for row in rows)
for name, view, digest, source in rows:
    print(f"  {digest}  {name:<{width}}  {view:<22}  {source}")
