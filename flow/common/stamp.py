#!/usr/bin/env python3
# ==============================================================================
# stamp.py   Content-hash stamp of a build stage's inputs
# ==============================================================================
"""Write STAMP only when the hash of the inputs has changed.

The stamp's date then moves only with the content of the inputs, so make
reruns a stage that depends on it when an input changes and never because a
file was merely touched or rewritten with the same bytes.
"""

import argparse
import hashlib
import os
import sys


def hash_path(digest, path, label):
    if os.path.isdir(path):
        for folder, subfolders, files in os.walk(path):
            subfolders.sort()
            for name in sorted(files):
                inner = os.path.join(folder, name)
                hash_path(digest, inner, os.path.join(label, os.path.relpath(inner, path)))
        return
    digest.update(label.encode() + b"\0")
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*", help="files or folders")
    parser.add_argument("--text", action="append", default=[],
                        help="settings that count as an input")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for path in args.inputs:
        if not os.path.exists(path):
            sys.exit(f"stamp: missing input {path}")
        hash_path(digest, path, os.path.basename(os.path.normpath(path)))
    value = digest.hexdigest() + "\n"

    if os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            if handle.read() == value:
                return
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(value)
    print(f"stamp: {os.path.basename(args.stamp)} changed")


if __name__ == "__main__":
    main()
