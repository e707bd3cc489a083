#!/usr/bin/env python3
# ==============================================================================
# open_layers.py   Drops whole layers from a LEF abstract's obstructions
# ==============================================================================
"""Copy a LEF, leaving the named layers out of every OBS section."""

import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: open_layers.py LEF OUTPUT LAYER...")
    source, target, layers = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    kept = []
    in_obs = False
    skipping = False
    dropped = 0
    with open(source) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["OBS"]:
                in_obs = True
            elif in_obs and words[:1] == ["END"]:
                in_obs = False
                skipping = False
            elif in_obs and words[:1] == ["LAYER"]:
                skipping = words[1] in layers
                dropped += skipping
            if not skipping:
                kept.append(line)
    if dropped != len(layers):
        sys.exit(f"open_layers: found {dropped} of {len(layers)} layers in the obstructions")
    with open(target, "w") as handle:
        handle.writelines(kept)


if __name__ == "__main__":
    main()
