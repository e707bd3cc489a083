#!/usr/bin/env python3
# ==============================================================================
# prefix_rtl.py   RTL copy with every design unit name prefixed
# ==============================================================================

import argparse
import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*(?:module|package|interface|program)\s+(?:automatic\s+|static\s+)?(\w+)",
                         re.MULTILINE)
MACRO = re.compile(r"`define\s+(\w+)")


def fail(message):
    print(f"prefix_rtl: {message}", file=sys.stderr)
    sys.exit(1)


def list_entries(list_path, root, source):
    files = []
    for line in list_path.read_text().splitlines():
        entry = line.split("//")[0].strip()
        if not entry or entry.startswith(("#", "+", "-")):
            continue
        path = (root / entry).resolve()
        if path.parent == source:
            files.append(path)
    return files


def main():
    parser = argparse.ArgumentParser(description="Copy RTL files with their modules and packages renamed.")
    parser.add_argument("--list", required=True, help="file list of the source build")
    parser.add_argument("--root", required=True, help="folder that the list's paths are relative to")
    parser.add_argument("--source", required=True, help="RTL folder whose files are copied")
    parser.add_argument("--prefix", required=True, help="prefix for every module and package name")
    parser.add_argument("--out", required=True, help="folder for the copy and its file list")
    args = parser.parse_args()

    root = pathlib.Path(args.root).resolve()
    source = pathlib.Path(args.source).resolve()
    out = pathlib.Path(args.out).resolve()
    prefix = args.prefix

    if not re.fullmatch(r"[A-Za-z_]\w*", prefix):
        fail(f"prefix {prefix!r} is not an identifier")

    # Files of the list that lie in the RTL folder, in list order
    files = list_entries(pathlib.Path(args.list), root, source)
    if not files:
        fail(f"no file of {args.list} lies in {source}")
    on_disk = sorted(path.name for path in source.glob("*.sv"))
    listed = sorted(path.name for path in files)
    if on_disk != listed:
        fail(f"the list and {source} differ: {sorted(set(on_disk) ^ set(listed))}")
    texts = {path: path.read_text() for path in files}

    # Design units and macros
    names = set()
    for path, text in texts.items():
        names.update(DECLARATION.findall(text))
        macros = MACRO.findall(text)
        if macros:
            fail(f"{path.name} defines macros {macros}, which both copies would share")
    if not names:
        fail("no module or package declared")

    collisions = sorted(name for name in names if any(re.search(rf"\b{prefix}{name}\b", text)
                                                      for text in texts.values()))
    if collisions:
        fail(f"names with the prefix exist already: {collisions}")

    # Renaming, references and declarations alike
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    (out / "rtl").mkdir(parents=True, exist_ok=True)
    for stale in (out / "rtl").glob("*.sv"):
        stale.unlink()

    copies = []
    renamed = 0
    for path, text in texts.items():
        copy_text, count = pattern.subn(prefix + r"\1", text)
        if pattern.search(copy_text):
            fail(f"{path.name} still names an unprefixed unit")
        renamed += count
        copy = out / "rtl" / (prefix + path.name)
        copy.write_text(copy_text)
        copies.append(copy)

    # Every declaration now carries the prefix
    declared = set()
    for copy in copies:
        declared.update(DECLARATION.findall(copy.read_text()))
    if declared != {prefix + name for name in names}:
        fail(f"declarations after renaming: {sorted(declared)}")

    (out / "rtl.f").write_text("".join(f"{copy}\n" for copy in copies))
    print(f"prefix_rtl: {len(copies)} files, {len(names)} units, {renamed} names renamed with {prefix} "
          f"into {out / 'rtl'}")


if __name__ == "__main__":
    main()
